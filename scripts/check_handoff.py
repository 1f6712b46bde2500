#!/usr/bin/env python3
# =============================================================================
# check_handoff.py : hand-off views read back against their sources
# =============================================================================
"""Usage:
  check_handoff.py --handoff DIR [--source BUILD] [--levels LEVEL,...] [--only SECTION,...]
  check_handoff.py --move-pin PIN MICRONS LEF
  check_handoff.py --move-spare INSTANCE MICRONS CSV

Sections: gds lef netlist lib spef sdc scan spares ir. Exits 1 on any miss,
and on any file, tool run or report line that can't be read. A LEVEL may
name an ECO variant (xcorr_top-NAME): its views carry its level's name,
its sources come from its own build folder, and its spare list must leave
out the spares of its 6_final_spares_used.txt. --move-pin shifts one pin of
a LEF along its edge, and --move-spare one row of a spare list east, for the
fault target.
"""

import argparse
import hashlib
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_DIR = os.path.join(ROOT, "flow")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")

LEVELS = ["xcorr_engine", "xcorr_top"]
CORNERS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C", "1.12"),
           "typ": ("typ_1p20V_25C", "typ_1p20V_25C", "1"),
           "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C", "0.88")}
MODES = ["func", "shift", "capture"]
SECTIONS = ["gds", "lef", "netlist", "lib", "spef", "sdc", "scan", "spares", "ir"]
SPARE_HEADER = "instance,cell,x_um,y_um,orientation,cluster,pins"
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
SDC_CORNER = "slow"
TIMEOUT_S = 1800


class Missing(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text, flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def design_of(level):
    """The level that a variant (xcorr_top-NAME) changes"""
    return level.split("-")[0]


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        raise Missing(f"{path} is missing")


def sha256(path, skip=None):
    """Digest of a file, with lines that match skip left out."""
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            if skip is None:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            else:
                for line in handle:
                    if not skip.match(line):
                        digest.update(line)
    except OSError:
        raise Missing(f"{path} is missing")
    return digest.hexdigest()


def run(command, log, env=None):
    """A tool run with its output in log; a time-out or a missing tool raises."""
    try:
        result = subprocess.run(command, cwd=ROOT, env={**os.environ, **(env or {})}, timeout=TIMEOUT_S,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        raise Missing(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Missing(f"{' '.join(command[:2])} timed out after {TIMEOUT_S} s")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    return result.returncode, result.stdout


# -----------------------------------------------------------------------------
# Database facts
# -----------------------------------------------------------------------------

def spare_prefix():
    text = read_text(os.path.join(FLOW_DIR, "lib", "stage.tcl"))
    found = re.search(r"^set\s+spare_prefix\s+(\S+)\s*$", text, re.M)
    if not found:
        raise Missing("flow/lib/stage.tcl sets no spare_prefix")
    return found.group(1)


def database_facts(level, source, work):
    """Outline, instance counts, spares and ports of the final database."""
    out = os.path.join(work, f"{level}_facts.txt")
    odb = os.path.join(source, level, "6_final.odb")
    if not os.path.isfile(odb):
        raise Missing(f"{odb} is missing")
    if os.path.exists(out):
        os.remove(out)
    status, text = run(["openroad", "-no_splash", "-no_init", "-threads", "2", "-exit", "scripts/handoff_facts.tcl"],
                       os.path.join(work, f"{level}_facts.log"),
                       {"LEVEL": design_of(level), "SOURCE_DB": odb, "OUT": out, "FLOW_DIR": FLOW_DIR,
                        "SPARE_PREFIX": spare_prefix()})
    if status != 0 or not os.path.isfile(out):
        raise Missing(f"reading {odb} failed: {text.strip().splitlines()[-1:]}")
    facts = {"pins": {}, "boxes": {}, "instances": {}, "spares": {}, "used": set()}
    if level != design_of(level):
        facts["used"] = set(read_text(os.path.join(source, level, "6_final_spares_used.txt")).split())
        if not facts["used"]:
            raise Missing(f"{os.path.join(source, level, '6_final_spares_used.txt')} names no spare")
    for line in read_text(out).splitlines():
        fields = line.split()
        if fields[0] == "dbu":
            facts["dbu"] = int(fields[1])
        elif fields[0] == "die":
            facts["die"] = tuple(int(value) for value in fields[1:5])
        elif fields[0] == "instances":
            facts["instances"][fields[1]] = int(fields[2])
        elif fields[0] == "pin":
            facts["pins"][fields[3]] = (fields[1], fields[2])
        elif fields[0] == "box":
            facts["boxes"].setdefault(fields[6], set()).add((fields[1], *(int(value) for value in fields[2:6])))
        elif fields[0] == "spare" and len(fields) >= 6:
            name, cell, x, y, orientation = fields[1:6]
            facts["spares"][name] = (cell, int(x), int(y), orientation, tuple(sorted(fields[6:])))
        else:
            raise Missing(f"{out}: unparsed line '{line}'")
    if "die" not in facts or not facts["pins"] or "all" not in facts["instances"]:
        raise Missing(f"{out} holds no outline, port or instance")
    return facts


# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

def parse_lef(path):
    text = read_text(path)
    dbu = re.search(r"DATABASE MICRONS (\d+)", text)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not dbu or not size:
        raise Missing(f"{path} has no units or size")
    scale = int(dbu.group(1))
    pins, obstructions = {}, set()
    current, layer, section = None, None, None
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "PIN":
            current, section = fields[1], "pin"
            pins[current] = {"direction": None, "use": None, "shapes": set()}
        elif fields[0] == "OBS":
            section = "obs"
        elif fields[0] == "END" and len(fields) == 2 and fields[1] == current:
            current, section = None, None
        elif fields[0] == "DIRECTION" and section == "pin":
            pins[current]["direction"] = fields[1]
        elif fields[0] == "USE" and section == "pin":
            pins[current]["use"] = fields[1]
        elif fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT":
            try:
                box = tuple(int(round(float(value) * scale)) for value in fields[1:5])
            except ValueError:
                raise Missing(f"{path}:{number}: unparsed line '{line.strip()}'")
            if section == "pin":
                pins[current]["shapes"].add((layer, *box))
            elif section == "obs":
                obstructions.add(layer)
    width, height = (int(round(float(value) * scale)) for value in size.groups())
    return scale, (width, height), pins, obstructions


def check_lef(report, level, folder, facts):
    scale, size, pins, obstructions = parse_lef(os.path.join(folder, f"{design_of(level)}.lef"))
    x0, y0, x1, y1 = facts["die"]
    report.check(scale == facts["dbu"] and size == (x1 - x0, y1 - y0),
                 f"{level} lef: size {size[0] / scale:g} x {size[1] / scale:g} um against the die's "
                 f"{(x1 - x0) / facts['dbu']:g} x {(y1 - y0) / facts['dbu']:g} um")
    report.check(set(pins) == set(facts["pins"]),
                 f"{level} lef: {len(pins)} pins against {len(facts['pins'])} ports "
                 f"(missing {sorted(set(facts['pins']) - set(pins))[:3]}, extra {sorted(set(pins) - set(facts['pins']))[:3]})")
    moved, wrong = [], []
    for name, pin in sorted(pins.items()):
        if name not in facts["pins"]:
            continue
        expected = {(layer, a - x0, b - y0, c - x0, d - y0) for layer, a, b, c, d in facts["boxes"].get(name, set())}
        if pin["shapes"] != expected:
            moved.append(name)
        io_type, sig_type = facts["pins"][name]
        if pin["direction"] != io_type or pin["use"] != sig_type:
            wrong.append(f"{name} {pin['direction']}/{pin['use']} against {io_type}/{sig_type}")
    for name in moved[:5]:
        report.check(False, f"{level} lef: pin {name} shapes {sorted(pins[name]['shapes'])[:2]} "
                            f"differ from the database's {sorted(facts['boxes'].get(name, set()))[:2]}")
    report.check(not moved, f"{level} lef: pin shapes and layers equal the database's ({len(moved)} differ)")
    report.check(not wrong, f"{level} lef: directions and uses equal the database's {wrong[:3]}")
    supplies = {name: pin["use"] for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    report.check(sorted(supplies.values()) == ["GROUND", "POWER"] and all(pins[name]["shapes"] for name in supplies),
                 f"{level} lef: supply pins {sorted(supplies)} with shapes")
    report.check(bool(obstructions), f"{level} lef: obstructions on {sorted(obstructions)}")


def verilog_instances(path, level):
    """Instance statements of the level's module, and whether it has supply ports."""
    text = read_text(path)
    module = re.search(rf"^module {re.escape(level)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise Missing(f"{path} has no module {level}")
    keywords = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "supply0", "supply1"}
    count = 0
    for line in module.group(1).splitlines():
        found = re.match(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if found and found.group(1) not in keywords:
            count += 1
    supply = re.search(r"^\s*inout\s+VDD\s*;", module.group(1), re.M) is not None
    return count, supply


def check_netlist(report, level, folder, facts):
    counts = facts["instances"]
    expected = counts["all"] - counts["fill"]
    design = design_of(level)
    for name, with_supply in ((f"{design}.v", False), (f"{design}.pg.v", True)):
        count, supply = verilog_instances(os.path.join(folder, name), design)
        report.check(count == expected,
                     f"{level} netlist: {name} holds {count} instances against {expected} in the database "
                     f"({counts['all']} placed, {counts['fill']} fill left out, {counts['block']} macros counted)")
        report.check(supply == with_supply, f"{level} netlist: {name} {'has' if supply else 'has no'} supply ports")


def liberty_header(path):
    text = read_text(path)[:20000]
    values = {}
    for key in ("nom_voltage", "nom_temperature"):
        found = re.search(rf"^\s*{key}\s*:\s*([-\d.]+)\s*;", text, re.M)
        if not found:
            raise Missing(f"{path} gives no {key}")
        values[key] = float(found.group(1))
    return values


def liberty_pins(path, level):
    text = read_text(path)
    widths = {}
    for found in re.finditer(r'type\s*\("?(\w+)"?\)\s*\{(.*?)\}', text, re.S):
        low = re.search(r"bit_to\s*:\s*(\d+)", found.group(2))
        high = re.search(r"bit_from\s*:\s*(\d+)", found.group(2))
        if not low or not high:
            raise Missing(f"{path}: type {found.group(1)} has no bit range")
        widths[found.group(1)] = (int(high.group(1)), int(low.group(1)))
    cell = re.search(rf'cell\s*\("?{re.escape(level)}"?\)', text)
    if not cell:
        raise Missing(f"{path} has no cell {level}")
    pins = {}
    for found in re.finditer(r'\b(pin|bus)\s*\("?([^")]+)"?\)\s*\{', text[cell.end():]):
        kind, name = found.groups()
        body = text[cell.end() + found.end():cell.end() + found.end() + 400]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            raise Missing(f"{path}: {kind} {name} has no direction")
        if kind == "pin" and re.match(r".*\[\d+\]$", name):
            continue
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", body)
            if not bus_type or bus_type.group(1) not in widths:
                raise Missing(f"{path}: bus {name} has no known bus_type")
            high, low = widths[bus_type.group(1)]
            for bit in range(min(high, low), max(high, low) + 1):
                pins[f"{name}[{bit}]"] = direction.group(1).upper()
        else:
            pins[name] = direction.group(1).upper()
    return pins


def check_lib(report, level, folder, facts):
    ports = {name: io_type for name, (io_type, sig_type) in facts["pins"].items()
             if sig_type not in ("POWER", "GROUND")}
    supplies = sorted(set(facts["pins"]) - set(ports))
    for corner, (suffix, _, _) in CORNERS.items():
        path = os.path.join(folder, f"{design_of(level)}_{corner}.lib")
        header = liberty_header(path)
        kit = liberty_header(os.path.join(PLATFORM, "lib", f"sg13g2_stdcell_{suffix}.lib"))
        report.check(header == kit, f"{level} lib {corner}: {header['nom_voltage']:g} V, "
                                    f"{header['nom_temperature']:g} C as the kit's {suffix}")
        pins = liberty_pins(path, design_of(level))
        # write_timing_model gives the supply ports as plain inputs; each must carry no load and no arc.
        text = read_text(path)
        plain = [name for name in supplies
                 if re.search(rf'pin\("{name}"\)\s*\{{\s*direction : input;\s*capacitance : 0\.0+;\s*\}}', text)]
        signals = {name: direction for name, direction in pins.items() if name not in plain}
        report.check(signals == ports and len(plain) == len(set(pins) - set(signals)),
                     f"{level} lib {corner}: {len(signals)} signal pins with directions against {len(ports)} ports "
                     f"({sorted(set(signals.items()) ^ set(ports.items()))[:3]} differ), "
                     f"supply ports {plain} as plain inputs without load or arc")


def check_spef(report, level, folder, source):
    unit = re.compile(rb"^\*C_UNIT ")
    nominal = os.path.join(source, level, "6_final.spef")
    body = sha256(nominal, unit)
    for corner, (_, _, scale) in CORNERS.items():
        path = os.path.join(folder, f"{design_of(level)}_{corner}.spef")
        header = read_text(path)[:2000] if os.path.isfile(path) else ""
        found = re.search(r"^\*C_UNIT (\S+) PF$", header, re.M)
        if not found:
            raise Missing(f"{path} is missing or has no capacitance unit")
        report.check(found.group(1) == scale and sha256(path, unit) == body,
                     f"{level} spef {corner}: *C_UNIT {found.group(1)} PF (sign-off's {scale}), "
                     f"the rest equal to the nominal extraction")


def check_sdc(report, level, folder, work):
    design = design_of(level)
    suffix, sram_suffix, _ = CORNERS[SDC_CORNER]
    libraries = [os.path.join(PLATFORM, "lib", f"sg13g2_stdcell_{suffix}.lib")]
    libraries += [os.path.join(SRAM_LIB, f"{name}_{sram_suffix}.lib") for name in SRAMS]
    if design == "xcorr_top":
        libraries.append(os.path.join(os.path.dirname(folder), "xcorr_engine", f"xcorr_engine_{SDC_CORNER}.lib"))
    netlist = os.path.join(folder, f"{design}.v")
    spef = os.path.join(folder, f"{design}_{SDC_CORNER}.spef")
    for path in libraries + [netlist, spef]:
        if not os.path.isfile(path):
            raise Missing(f"{path} is missing")
    for mode in MODES:
        sdc = os.path.join(folder, f"{design}_{mode}.sdc")
        text = read_text(sdc)
        outside = sorted(set(re.findall(r"^\s*source\b.*|\$::env|\b(?:constraints|build|flow|scripts|signoff)/\S*|/opt/\S*",
                                        text, re.M)))
        report.check(not outside, f"{level} sdc {mode}: self-contained {outside[:3]}")
        script = os.path.join(work, f"{level}_{mode}_read.tcl")
        with open(script, "w") as handle:
            for path in libraries:
                handle.write(f"read_liberty {{{path}}}\n")
            handle.write(f"read_verilog {{{netlist}}}\nlink_design {design}\nread_spef {{{spef}}}\n")
            handle.write(f"read_sdc {{{sdc}}}\n")
            handle.write('puts "clocks [llength [all_clocks]]"\n')
        status, output = run(["sta", "-no_init", "-threads", "2", "-exit", script],
                             os.path.join(work, f"{level}_{mode}_read.log"))
        flagged = [line for line in output.splitlines() if re.search(r"warning|error", line, re.I)]
        clocks = re.search(r"^clocks (\d+)$", output, re.M)
        report.check(status == 0 and not flagged and clocks is not None and int(clocks.group(1)) > 0,
                     f"{level} sdc {mode}: read with the netlist and the {SDC_CORNER} SPEF, "
                     f"{clocks.group(1) if clocks else 'no'} clocks, {len(flagged)} warnings or errors {flagged[:2]}")


def read_order(path):
    """Chains as (input, output, count) and flop rows as (chain, position, group, clock, name)."""
    chains, flops = {}, []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 5:
            chains[int(fields[1])] = (fields[2], fields[3], int(fields[4]))
        elif fields[0] == "flop" and len(fields) == 6:
            flops.append((int(fields[1]), int(fields[2]), fields[3], fields[4], fields[5]))
        else:
            raise Missing(f"{path}:{number}: unparsed line '{line}'")
    return chains, flops


def flow_order(path):
    """The flow's record: each chain input with its flops in order."""
    chains = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 3 or not fields[1].isdigit():
            raise Missing(f"{path}:{number}: unparsed line '{line}'")
        chains.setdefault(fields[0], []).append(fields[2].replace("\\", ""))
    return chains


def check_scan(report, level, folder, source):
    design = design_of(level)
    chains, flops = read_order(os.path.join(folder, f"{design}_scan_order.txt"))
    record = flow_order(os.path.join(source, level, "6_final_scan_order.txt"))
    groups = {"top", "u_engine1", "u_engine2", "u_engine3", "u_engine4"} if design == "xcorr_top" else {design}
    own = "top" if design == "xcorr_top" else design
    segments = {}
    for chain, position, group, clock, name in flops:
        if group == own:
            segments.setdefault(chain, []).append(name)
    counts = {chain: len([row for row in flops if row[0] == chain]) for chain in chains}
    report.check(all(counts[chain] == entry[2] for chain, entry in chains.items()) and chains,
                 f"{level} scan: {len(chains)} chains, {len(flops)} flops, each chain's count equal to its rows")
    report.check(all(row[2] in groups and row[3] for row in flops),
                 f"{level} scan: every flop has a group of {sorted(groups)} and a shift clock")
    matched = sorted(segments.values()) == sorted(record.values())
    report.check(matched, f"{level} scan: the level's own segments ({sum(map(len, segments.values()))} flops) "
                          f"equal the flow's record ({sum(map(len, record.values()))} flops in {len(record)} chains)")


def read_spares(path):
    """Rows of a spare list by instance: cell, origin in um, orientation,
    cluster and the connected pins."""
    lines = read_text(path).splitlines()
    if not lines or lines[0] != SPARE_HEADER:
        raise Missing(f"{path} has no header {SPARE_HEADER}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            name, cell, x, y, orientation, cluster, pins = fields
            origin = (float(x), float(y))
        except ValueError:
            raise Missing(f"{path}:{number}: unparsed line '{line}'")
        if name in rows:
            raise Missing(f"{path}:{number}: {name} listed twice")
        rows[name] = (cell, *origin, orientation, cluster, tuple(sorted(pins.split())))
    return rows


def check_spares(report, level, folder, facts):
    listed = read_spares(os.path.join(folder, f"{design_of(level)}_spares.csv"))
    used = facts["used"]
    unknown = sorted(used - set(facts["spares"]))
    if used:
        report.check(not unknown, f"{level} spares: {len(used)} used by the ECO, left out of the list "
                                  f"({len(unknown)} no spare of the database {unknown[:3]})")
    placed = {name: row for name, row in facts["spares"].items() if name not in used}
    dbu = facts["dbu"]
    missing = sorted(set(placed) - set(listed))
    extra = sorted(set(listed) - set(placed))
    report.check(placed and not missing and not extra,
                 f"{level} spares: {len(listed)} rows against {len(placed)} spares in the database "
                 f"(missing {missing[:3]}, extra {extra[:3]})")
    pattern = re.compile(rf"^{re.escape(spare_prefix())}(c\d+)_")
    moved, rewired = [], []
    for name in sorted(set(placed) & set(listed)):
        cell, x, y, orientation, pins = placed[name]
        row = listed[name]
        cluster = pattern.match(name)
        if (row[0], round(row[1] * dbu), round(row[2] * dbu), row[3]) != (cell, x, y, orientation) or \
                cluster is None or row[4] != cluster.group(1):
            moved.append(f"{name} {row[:5]} against {(cell, x / dbu, y / dbu, orientation)}")
        if row[5] != pins:
            rewired.append(f"{name} {' '.join(row[5])} against {' '.join(pins)}")
    report.check(placed and not moved,
                 f"{level} spares: cells, origins, orientations and clusters equal the database's "
                 f"({len(moved)} differ {moved[:2]})")
    report.check(placed and not rewired,
                 f"{level} spares: tied pins and tie nets equal the database's ({len(rewired)} differ {rewired[:2]})")


def check_ir(report, level, folder):
    path = os.path.join(folder, f"{design_of(level)}_ir.txt")
    incomplete = os.path.join(folder, f"{design_of(level)}_ir.incomplete.txt")
    if not os.path.isfile(path) and os.path.isfile(incomplete):
        report.check(False, f"{level} ir: {path} is missing, {incomplete} is left")
        path = incomplete
    text = read_text(path)
    rows = {}
    for line in text.splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        try:
            rows[(fields[0], fields[1])] = [float(value) for value in fields[2:7]]
        except (ValueError, IndexError):
            raise Missing(f"{path}: unparsed line '{line}'")
    missing = re.findall(r"^# (\w+): MISSING, (.*)$", text, re.M)
    for workload, reason in missing:
        report.check(False, f"{level} ir {workload}: {reason}")
    for workload in ("functional", "shift"):
        for rail in ("VDD", "VSS"):
            row = rows.get((workload, rail))
            if row is None:
                report.check(False, f"{level} ir {workload} {rail}: no figure")
                continue
            voltage_map = os.path.join(folder, f"{design_of(level)}_ir_{workload}_{rail}.csv")
            lines = read_text(voltage_map).splitlines()
            report.check(lines[:1] and lines[0].endswith(",Voltage") and len(lines) > 1,
                         f"{level} ir {workload} {rail}: {row[1]:.3f} mV ({row[2]:.4f} %) at {row[0]:.3f} mW, "
                         f"drop map of {len(lines) - 1} pins")


# -----------------------------------------------------------------------------
# Fault cases
# -----------------------------------------------------------------------------

def move_pin(name, microns, path):
    """Shift every shape of one LEF pin along y."""
    lines = read_text(path).splitlines(keepends=True)
    inside, moved = False, 0
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:2] == ["PIN", name]:
            inside = True
        elif fields[:2] == ["END", name]:
            inside = False
        elif inside and fields[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in fields[1:5])
            lines[index] = f"        RECT  {x0:g} {y0 + microns:g} {x1:g} {y1 + microns:g} ;\n"
            moved += 1
    if not moved:
        raise SystemExit(f"move_pin: {path} has no pin {name}")
    with open(path, "w") as handle:
        handle.writelines(lines)


def move_spare(name, microns, path):
    """Shift the origin of one row of a spare list along x."""
    lines = read_text(path).splitlines(keepends=True)
    moved = 0
    for index, line in enumerate(lines):
        fields = line.rstrip("\n").split(",")
        if fields[0] == name and len(fields) == 7:
            fields[2] = f"{float(fields[2]) + microns:.3f}"
            lines[index] = ",".join(fields) + "\n"
            moved += 1
    if moved != 1:
        raise SystemExit(f"move_spare: {path} has {moved} rows of {name}")
    with open(path, "w") as handle:
        handle.writelines(lines)


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--handoff")
    parser.add_argument("--source", default=os.path.join(ROOT, "build"))
    parser.add_argument("--levels", default=",".join(LEVELS))
    parser.add_argument("--only", default=",".join(SECTIONS))
    parser.add_argument("--move-pin", nargs=3)
    parser.add_argument("--move-spare", nargs=3)
    options = parser.parse_args()
    if options.move_pin:
        name, microns, path = options.move_pin
        move_pin(name, float(microns), path)
        return 0
    if options.move_spare:
        name, microns, path = options.move_spare
        move_spare(name, float(microns), path)
        return 0
    if not options.handoff:
        parser.error("--handoff is needed")
    sections = options.only.split(",")
    unknown = set(sections) - set(SECTIONS)
    if unknown:
        parser.error(f"unknown sections {sorted(unknown)}")

    report = Report()
    work = os.path.join(options.handoff, "check")
    os.makedirs(work, exist_ok=True)
    for level in options.levels.split(","):
        folder = os.path.join(options.handoff, level)
        facts = None
        for section in sections:
            try:
                if section in ("lef", "netlist", "lib", "spares") and facts is None:
                    facts = database_facts(level, options.source, work)
                if section == "gds":
                    report.check(sha256(os.path.join(folder, f"{design_of(level)}.gds")) ==
                                 sha256(os.path.join(options.source, level, "6_final.gds")),
                                 f"{level} gds: equal to 6_final.gds")
                elif section == "lef":
                    check_lef(report, level, folder, facts)
                elif section == "netlist":
                    check_netlist(report, level, folder, facts)
                elif section == "lib":
                    check_lib(report, level, folder, facts)
                elif section == "spef":
                    check_spef(report, level, folder, options.source)
                elif section == "sdc":
                    check_sdc(report, level, folder, work)
                elif section == "scan":
                    check_scan(report, level, folder, options.source)
                elif section == "spares":
                    check_spares(report, level, folder, facts)
                elif section == "ir":
                    check_ir(report, level, folder)
            except Missing as error:
                report.check(False, f"{level} {section}: {error}")
    print(f"check_handoff: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
