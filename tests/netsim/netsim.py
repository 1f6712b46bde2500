# =============================================================================
# netsim.py : four-state, shift and memory test runs in Icarus
# =============================================================================

# Icarus and the SDF
#
# Icarus 13 applies IOPATH delays to the kit models' specify paths and, with
# -ginterconnect, INTERCONNECT delays to each load pin. Read as OpenSTA writes
# it, the SDF breaks Icarus in three ways: its parser stops for good at the
# "&" of a COND expression, every instance path is split at its dots, escaped
# or not, so no cell or wire of a flattened hierarchy (u_lanes.g_lane[9]...)
# is found, and a min::max triple without a typical value selects nothing.
# The netlist and its SDF are therefore given plain names, one value is kept
# of each triple (max at the slow corner, min at the fast one), and what
# Icarus cannot use is left out and counted in each run's log:
#   COND IOPATHs        Icarus ignores them, so each arc has the delay of its
#                       default (unconditioned) arc; the log gives the largest
#                       difference.
#   TIMINGCHECK         Icarus has no timing checks. A setup or hold miss
#                       shows only as a wrong bit in the streams, never as X.
#   SRAM macro IOPATHs  The functional SRAM model has no specify block, so its
#                       clock-to-output would be zero, and a flop clocked after
#                       the SRAM would take the new word at the capture edge.
#                       Each A_CLK to A_DOUT arc is added to the wires from that
#                       output instead; the other arcs are left out.
#   xcorr_engine arcs   At the top the engine's abstract arcs give way to the
#                       engine netlist, annotated with its own SDF.
#   assigned ports      Icarus puts no wire delay across an assign, which the
#                       netlists use only to tie output ports to constants.
#   antenna diodes      Wires into a diode, which has no output, find no path
#                       in Icarus; the diode's load stays in its driver's delay.
#                       The shift runs also leave the diode instances out of
#                       the netlists that Icarus reads: Icarus seeks a port
#                       bit's wire through the first part-select of that bit
#                       that it meets, and where a diode's came first it found
#                       no path to the cell (scan_in[3], [7], [11], [12], [14]
#                       and [15] on the build of commit 607787c, 12 errors).
#   shared port bits    For the same reason an input port bit that feeds two
#                       cells annotated only one of them (s_axil_wstrb[2] on
#                       the build of commit 12ed3b8, 2 errors). Such a bit is
#                       joined onto one wire by an assign.
# Every annotated delay is rounded to 1 ps. Icarus must report nothing about
# the rewritten SDF; any message fails the run.

import argparse
import collections
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import types

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODEL = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
CELL_PRIMITIVES = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
SRAM_DIR = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_MODELS = [f"{SRAM_DIR}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [
    f"{SRAM_DIR}/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("256x32", "256x48", "256x64")]
CHAINS = 18
# Instance names of the spare cells that the place stage adds
SPARE_PREFIX = "spare_"
ENGINES = ("u_engine1", "u_engine2", "u_engine3", "u_engine4")
PERIOD_PS = 20000

# Clock-to-output of every flop in the reference run. A run with no delay at
# all races: a flop whose clock passes more buffers than its neighbour's
# takes the value that the neighbour has just launched.
UNIT_DELAY_NS = 0.1

# Antenna diodes, loads without a function
DIODE_TYPES = ("sg13g2_antennanp",)

# Cell types whose delays the kit's functional models cannot carry
MACRO_TYPES = re.compile(r"^(RM_IHPSG13_\w+|xcorr_engine)$")
SRAM_TYPES = re.compile(r"^RM_IHPSG13_\w+$")
SRAM_CLOCK = "A_CLK"



class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    return path


def need_tools(*tools):
    for tool in tools:
        if not shutil.which(tool):
            raise Failure(f"missing tool {tool}")


def log_tail(path, lines=15):
    try:
        with open(path, errors="replace") as handle:
            return "".join(handle.readlines()[-lines:])
    except OSError:
        return ""


def run(command, log, timeout):
    """Runs a command into its log; a time-out or a non-zero exit fails."""
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"time-out after {timeout} s: {os.path.basename(command[0])}, log {log}")
    seconds = time.time() - start
    if result.returncode != 0:
        sys.stdout.write(log_tail(log))
        raise Failure(f"{os.path.basename(command[0])} exited with {result.returncode}, log {log}")
    return seconds


# -----------------------------------------------------------------------------
# Kit cell models
# -----------------------------------------------------------------------------

def kit_cells(out_dir):
    """The kit's cell models with their ifnone edge-sensitive paths made
    unconditional, because Icarus refuses ifnone there ("sorry: ifnone with
    an edge-sensitive path is not supported"). Dropping them is wrong: Icarus
    honours the if conditions of the other paths, and where none holds (SCE
    low in sg13g2_sdfrbp_1, A2 high with B1 low in sg13g2_a22oi_1) the output
    moved with no delay. The models' 10 ps precision becomes 1 ps, because
    Icarus rounds every annotated delay to it and most wire delays are a few ps."""
    os.makedirs(out_dir, exist_ok=True)
    out = os.path.join(out_dir, "sg13g2_stdcell.v")
    with open(need(CELL_MODEL)) as handle:
        lines = handle.read().split("\n")
    kept = []
    removed = 0
    skip = False
    for line in lines:
        if "`timescale" in line:
            if line.strip() != "`timescale 1ns/10ps":
                raise Failure(f"unexpected time scale in {CELL_MODEL}: {line.strip()}")
            line = "`timescale 1ns/1ps"
        if skip:
            if not line.strip().startswith("("):
                raise Failure(f"unexpected line after ifnone in {CELL_MODEL}: {line.strip()}")
            skip = False
            removed += 1
        if line.strip() == "ifnone":
            skip = True
            continue
        kept.append(line)
    if removed == 0:
        raise Failure(f"no ifnone path found in {CELL_MODEL}")
    with open(out, "w") as handle:
        handle.write("\n".join(kept))
    return [out, need(CELL_PRIMITIVES)], removed


# -----------------------------------------------------------------------------
# Netlist names
# -----------------------------------------------------------------------------

ESCAPED = re.compile(r"\\(\S+)")
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def plain_names(source, target):
    """Copy of a netlist with every escaped identifier made plain. Icarus
    splits SDF instance paths at every dot, escaped or not, so a cell named
    u_lanes.g_lane[9]... could never be annotated."""
    with open(need(source)) as handle:
        text = handle.read()
    taken = set(PLAIN.findall(ESCAPED.sub(" ", text)))
    names = {}
    for raw in sorted(set(ESCAPED.findall(text))):
        plain = re.sub(r"[^A-Za-z0-9_$]", "_", raw)
        if not re.match(r"[A-Za-z_]", plain):
            plain = "n_" + plain
        candidate = plain
        suffix = 0
        while candidate in taken:
            suffix += 1
            candidate = f"{plain}_{suffix}"
        taken.add(candidate)
        names[raw] = candidate
    with open(target, "w") as handle:
        handle.write(ESCAPED.sub(lambda match: names[match.group(1)], text))
    return names


def drop_diodes(netlist):
    """Takes the antenna diode instances out of a plain netlist in place, and
    returns how many there were. A diode has no function and no arc; its load
    is in its driver's delay in the SDF, which is written from the database."""
    with open(netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"^\s*(?:" + "|".join(DIODE_TYPES) + r")\s+[A-Za-z_][A-Za-z0-9_$]*\s*\([^;]*\);[ \t]*\n", re.M)
    kept, count = pattern.subn("", text)
    left = re.findall(r"^\s*(?:" + "|".join(DIODE_TYPES) + r")\s", kept, re.M)
    if left:
        raise Failure(f"{netlist}: {len(left)} diode instances in a form that could not be taken out")
    with open(netlist, "w") as handle:
        handle.write(kept)
    return count


def join_port_bits(netlist):
    """Puts every input port bit that reaches more than one pin onto one
    scalar wire of a plain netlist in place, and returns those bits. Icarus
    builds one part-select per pin and seeks the bit's wire through the first
    that it meets, so the wire delays to the other pins would find no path."""
    with open(netlist) as handle:
        text = handle.read()
    buses = set()
    for match in re.finditer(r"^\s*input\s*\[\d+:\d+\]\s*([^;]+);", text, re.M):
        buses.update(name.strip() for name in match.group(1).split(","))
    pins = collections.Counter(re.findall(r"\.\w+\(\s*([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]\s*\)", text))
    shared = sorted((port, int(bit)) for (port, bit), count in pins.items() if port in buses and count > 1)
    for port, bit in shared:
        wire = f"{port}_{bit}_pins"
        if re.search(rf"\b{re.escape(wire)}\b", text):
            raise Failure(f"{netlist}: {wire} is taken")
        text = re.sub(rf"\.(\w+)\(\s*{re.escape(port)}\[{bit}\]\s*\)", rf".\1({wire})", text)
        text, count = re.subn(rf"^(\s*input\s*\[\d+:\d+\]\s*{re.escape(port)}\s*;[^\n]*\n)",
                              rf"\1 wire {wire};\n assign {wire} = {port}[{bit}];\n", text, count=1, flags=re.M)
        if count != 1:
            raise Failure(f"{netlist}: no declaration of {port} on a line of its own")
    with open(netlist, "w") as handle:
        handle.write(text)
    return [f"{port}[{bit}]" for port, bit in shared]


def instances(netlist):
    """Instance names of a plain netlist, by cell type, and the ports that an
    assign statement drives"""
    found = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+([A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
    with open(netlist) as handle:
        text = handle.read()
    for cell, name in pattern.findall(text):
        if cell not in ("module", "input", "output", "wire", "assign"):
            found[name] = cell
    assigned = set(re.findall(r"^\s*assign\s+(\S+)\s*=", text, re.M))
    return found, assigned


# -----------------------------------------------------------------------------
# SDF
# -----------------------------------------------------------------------------

def sdf_tokens(text):
    token = re.compile(r'\s*(\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+)')
    position = 0
    length = len(text)
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise Failure(f"SDF: cannot read at character {position}")
            return
        position = match.end()
        yield match.group(1)
        if position >= length:
            return


def sdf_tree(text):
    stack = [[]]
    for token in sdf_tokens(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise Failure("SDF: unbalanced parentheses")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise Failure("SDF: unbalanced parentheses")
    return stack[0][0]


def sdf_text(item, indent=0):
    """An item on one line when it holds no nested list beyond a leaf, else
    one nested item a line"""
    if isinstance(item, str):
        return item
    leaf = all(isinstance(part, str) or all(isinstance(inner, str) for inner in part) for part in item)
    if leaf:
        return "(" + " ".join(sdf_text(part) for part in item) + ")"
    text = "("
    for part in item:
        if isinstance(part, str):
            text += ("" if text == "(" else " ") + part
        else:
            text += "\n" + " " * (indent + 1) + sdf_text(part, indent + 1)
    return text + ")"


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_path(name):
    """An SDF path split at its unescaped dots"""
    return [unescape(part) for part in re.split(r"(?<!\\)\.", name)]


def pick_delay(value, pick):
    """One number from a min:typ:max triple, or () where the arc has none"""
    if not value:
        return []
    if len(value) != 1 or not isinstance(value[0], str):
        raise Failure(f"SDF: unexpected delay value {value}")
    parts = value[0].split(":")
    if len(parts) == 1:
        return [parts[0]]
    if len(parts) != 3:
        raise Failure(f"SDF: unexpected delay value {value[0]}")
    chosen = parts[0] if pick == "min" else parts[2]
    if chosen == "":
        chosen = parts[1] or parts[2] or parts[0]
    return [chosen] if chosen else []


def icarus_sdf(source, target, names, netlist_cells, pick):
    """The SDF in the form that Icarus reads: one value per delay, names made
    plain, and without the constructs that Icarus drops anyway or on which its
    parser stops. Returns the counts of what was kept and what was left out."""
    with open(need(source)) as handle:
        tree = sdf_tree(handle.read())
    if not tree or tree[0] != "DELAYFILE":
        raise Failure(f"SDF: {source} is no DELAYFILE")
    cells, assigned = netlist_cells
    counts = collections.Counter()
    left_out_types = collections.Counter()
    spreads = {}

    def plain(raw):
        if raw in names:
            return names[raw]
        if PLAIN.fullmatch(raw):
            return raw
        raise Failure(f"SDF: instance {raw} has no plain name")

    def endpoint(name):
        parts = re.split(r"(?<!\\)\.", name)
        if len(parts) == 1:
            return name
        if len(parts) != 2:
            raise Failure(f"SDF: unexpected INTERCONNECT end {name}")
        instance = plain(unescape(parts[0]))
        if instance not in cells:
            raise Failure(f"SDF: INTERCONNECT to {instance}, which the netlist lacks")
        return f"{instance}.{parts[1]}"

    # The SRAMs' clock-to-output arcs, which go onto the wires from their
    # outputs, since the functional model has none
    sram_arcs = {}
    for item in tree[1:]:
        if not isinstance(item, list) or not item or item[0] != "CELL":
            continue
        celltype = next(part[1].strip('"') for part in item if isinstance(part, list) and part[0] == "CELLTYPE")
        instance_item = next(part for part in item if isinstance(part, list) and part[0] == "INSTANCE")
        if not SRAM_TYPES.match(celltype) or len(instance_item) < 2:
            continue
        raw = split_path(instance_item[1])
        if len(raw) != 1:
            raise Failure(f"SDF: hierarchical instance {instance_item[1]}")
        instance = plain(raw[0])
        for delay in (part for part in item if isinstance(part, list) and part[0] == "DELAY"):
            for block in delay[1:]:
                for entry in block[1:]:
                    if entry[0] == "IOPATH" and str(entry[1]) == SRAM_CLOCK:
                        sram_arcs[(instance, entry[2])] = [pick_delay(value, pick) for value in entry[3:]]
    folded = set()

    kept = ["DELAYFILE"]
    for item in tree[1:]:
        if isinstance(item, list) and item and item[0] in ("VOLTAGE", "TEMPERATURE"):
            kept.append([item[0]] + pick_delay(item[1:], pick))
            continue
        if not isinstance(item, list) or not item or item[0] != "CELL":
            kept.append(item)
            continue
        celltype = next(part[1].strip('"') for part in item if isinstance(part, list) and part[0] == "CELLTYPE")
        instance_item = next(part for part in item if isinstance(part, list) and part[0] == "INSTANCE")
        delays = [part for part in item if isinstance(part, list) and part[0] == "DELAY"]
        checks = [part for part in item if isinstance(part, list) and part[0] == "TIMINGCHECK"]
        counts["timing_checks_left_out"] += sum(len(check) - 1 for check in checks)
        iopaths = sum(1 for delay in delays for block in delay[1:] for entry in block[1:]
                      if entry[0] in ("IOPATH", "COND", "CONDELSE"))
        if MACRO_TYPES.match(celltype) and len(instance_item) > 1:
            left_out_types[celltype] += 1
            counts["macro_iopaths_left_out"] += iopaths
            continue
        if len(instance_item) > 1:
            raw = split_path(instance_item[1])
            if len(raw) != 1:
                raise Failure(f"SDF: hierarchical instance {instance_item[1]}")
            instance = plain(raw[0])
            if instance not in cells:
                if iopaths:
                    raise Failure(f"SDF: delays for {instance}, which the netlist lacks")
                counts["cells_absent_without_delays"] += 1
                continue
            instance_item = ["INSTANCE", instance]
        cell = ["CELL", ["CELLTYPE", f'"{celltype}"'], instance_item]
        for delay in delays:
            blocks = []
            for block in delay[1:]:
                if block[0] not in ("ABSOLUTE", "INCREMENT"):
                    raise Failure(f"SDF: unexpected delay block {block[0]}")
                entries = []
                defaults = {}
                for entry in block[1:]:
                    if entry[0] == "IOPATH":
                        defaults[(str(entry[1]), entry[2])] = [pick_delay(value, pick) for value in entry[3:]]
                for entry in block[1:]:
                    kind = entry[0]
                    if kind in ("COND", "CONDELSE"):
                        counts["cond_iopaths_left_out"] += 1
                        path = entry[-1]
                        default = defaults.get((str(path[1]), path[2]))
                        if default is None:
                            raise Failure(f"SDF: {celltype} has a conditional arc {path[1]} -> {path[2]} "
                                          f"without a default one")
                        for value, base in zip([pick_delay(value, pick) for value in path[3:]], default):
                            if value and base:
                                spread = abs(float(value[0]) - float(base[0]))
                                spreads[celltype] = max(spreads.get(celltype, 0.0), spread)
                    elif kind == "IOPATH":
                        values = [pick_delay(value, pick) for value in entry[3:]]
                        entries.append(["IOPATH", entry[1], entry[2]] + values)
                        counts["iopaths"] += 1
                    elif kind == "INTERCONNECT":
                        # Icarus places no wire delay across an assign; the
                        # netlist assigns only tie nets to output ports.
                        if entry[2] in assigned:
                            counts["interconnects_to_assigned_ports_left_out"] += 1
                            continue
                        # An antenna diode has no output, so Icarus finds no
                        # path to put the wire delay on; it only loads the net.
                        load = re.split(r"(?<!\\)\.", entry[2])
                        if len(load) == 2 and cells.get(plain(unescape(load[0]))) in DIODE_TYPES:
                            counts["interconnects_to_antenna_diodes_left_out"] += 1
                            continue
                        values = [pick_delay(value, pick) for value in entry[3:]]
                        source_pin = endpoint(entry[1])
                        arc = sram_arcs.get(tuple(source_pin.rsplit(".", 1)))
                        if arc is not None:
                            if len(arc) != len(values) or not all(arc) or not all(values):
                                raise Failure(f"SDF: SRAM arc and wire of {source_pin} do not pair")
                            values = [[f"{float(wire[0]) + float(edge[0]):.4f}"] for wire, edge in zip(values, arc)]
                            folded.add(source_pin)
                            counts["interconnects_with_sram_clock_to_output"] += 1
                        entries.append(["INTERCONNECT", source_pin, endpoint(entry[2])] + values)
                        counts["interconnects"] += 1
                    else:
                        raise Failure(f"SDF: unexpected delay entry {kind}")
                if entries:
                    blocks.append([block[0]] + entries)
            if blocks:
                cell.append(["DELAY"] + blocks)
        if len(cell) > 3:
            kept.append(cell)
            counts["cells"] += 1
    with open(target, "w") as handle:
        handle.write(sdf_text(kept) + "\n")
    unfolded = sorted(f"{instance}.{pin}" for instance, pin in sram_arcs if f"{instance}.{pin}" not in folded)
    counts["sram_outputs_delayed"] = len(folded)
    counts["sram_outputs_without_wires"] = len(unfolded)
    summary = dict(counts)
    summary["macro_cells_left_out"] = dict(left_out_types)
    if spreads:
        worst = max(spreads, key=spreads.get)
        summary["cond_largest_difference_ns"] = f"{spreads[worst]:.4f} ({worst})"
    return summary


def unit_sdf(target, netlist_cells):
    """Reference delays: a clock-to-output on every flop, nothing else"""
    cells = netlist_cells[0]
    flops = sorted(name for name, cell in cells.items() if re.match(r"sg13g2_s?df", cell))
    if not flops:
        raise Failure("no flop in the netlist for the reference delays")
    with open(target, "w") as handle:
        handle.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DIVIDER .)\n (TIMESCALE 1ns)\n')
        for name in flops:
            handle.write(f' (CELL (CELLTYPE "{cells[name]}") (INSTANCE {name})\n'
                         f'  (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q ({UNIT_DELAY_NS}) ({UNIT_DELAY_NS})))))\n')
        handle.write(")\n")
    return len(flops)


def annotation_messages(log):
    """Icarus's own lines about the SDF, by kind, and its errors"""
    kinds = collections.Counter()
    errors = []
    with open(log, errors="replace") as handle:
        for line in handle:
            if not re.search(r"SDF|VPI|^ERROR|^Error", line):
                continue
            text = re.sub(r"\S+\.sdf:\d+:\s*", "", line.strip())
            if re.search(r"error", line, re.I):
                errors.append(line.strip())
            kinds[re.sub(r"\d+", "N", text)[:120]] += 1
    return kinds, errors


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

def scan_order(path):
    """Flop names of each chain in shift order, from a hand-off scan order
    file (chain input, position, flop)"""
    chains = collections.defaultdict(dict)
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            match = re.search(r"\[(\d+)\]$", fields[0]) if len(fields) == 3 else None
            if not match or not fields[1].isdigit():
                raise Failure(f"unparsed line {number} of {path}: {line.strip()}")
            chain = chains[int(match.group(1))]
            position = int(fields[1])
            if position in chain:
                raise Failure(f"position {position} twice in chain {match.group(1)} of {path}")
            chain[position] = unescape(fields[2])
    if sorted(chains) != list(range(CHAINS)):
        raise Failure(f"{path} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    order = []
    for index in range(CHAINS):
        if sorted(chains[index]) != list(range(len(chains[index]))):
            raise Failure(f"chain {index} of {path} has gaps in its positions")
        order.append([chains[index][position] for position in range(len(chains[index]))])
    return order


def level_order(order_file, netlist, names, cells, used=()):
    """A level's segment of each chain as plain instance names. Every scan
    flop of the netlist must stand in the order exactly once."""
    order = scan_order(order_file)
    # Spare flops stand out of the chains until a fix uses one (Sabarmati-XCORR
    # Specification, Section 13), and the final check holds them there. A
    # spare named in the order is no scan flop here, which fails below,
    # unless it is one of the used spares of an ECO.
    absent = sorted(name for name in used if name not in cells)
    if absent:
        raise Failure(f"used spares {' '.join(absent[:3])} are not in {netlist}")
    flops = {name for name, cell in cells.items()
             if cell.startswith("sg13g2_sdf") and (not name.startswith(SPARE_PREFIX) or name in used)}
    placed = set()
    for chain in order:
        for position, raw in enumerate(chain):
            plain = names.get(raw, raw)
            if plain not in flops:
                raise Failure(f"{raw} of {order_file} is no scan flop of {netlist}")
            if plain in placed:
                raise Failure(f"{raw} stands twice in {order_file}")
            placed.add(plain)
            chain[position] = plain
    if placed != flops:
        raise Failure(f"{len(flops - placed)} scan flops of {netlist} are missing from {order_file}")
    joined = len([name for name in flops if name.startswith(SPARE_PREFIX)])
    print(f"netsim: chains of {os.path.basename(netlist)} from {order_file}, {len(flops)} flops"
          + (f", {joined} of them used spares" if joined else ""))
    return order


def probe_include(target, chains):
    """A task that samples every scan flop into flops[position][chain], the
    position counted from scan_in"""
    with open(target, "w") as handle:
        handle.write("task automatic sample_flops();\n")
        for index, chain in enumerate(chains):
            for position, path in enumerate(chain):
                handle.write(f"  flops[{position}][{index}] = {path}.Q;\n")
        handle.write("endtask\n")


# -----------------------------------------------------------------------------
# Icarus
# -----------------------------------------------------------------------------

def compile_bench(out, bench, sources, defines, options, log, timeout, tolerated=None):
    """Compiles a bench; any error or sorry fails, apart from lines that
    match the tolerated pattern"""
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", out, "-s", os.path.basename(bench).split(".")[0]]
    command += [f"-D{define}" for define in defines] + options + [bench] + sources
    seconds = run(command, log, timeout)
    with open(log, errors="replace") as handle:
        lines = [line for line in handle if not (tolerated and tolerated.search(line))]
    if re.search(r"\berror\b|sorry", "".join(lines), re.I):
        raise Failure(f"compile messages in {log}")
    return seconds


def result_line(log, prefix, keys):
    """The one result line of a run, with every key that the check reads"""
    with open(log, errors="replace") as handle:
        lines = [line.strip() for line in handle if line.startswith(prefix)]
    if len(lines) != 1:
        raise Failure(f"{len(lines)} result lines in {log}")
    result = dict(re.findall(r"(\w+) (\S+)", lines[0][len(prefix):]))
    missing = [key for key in keys if key not in result]
    if missing:
        raise Failure(f"result line of {log} lacks {' '.join(missing)}")
    return result


def level_dir(arguments, name):
    """A level's build folder. An ECO variant (--variant xcorr_top-row_last)
    stands in for the level that it changes."""
    if name == arguments.level and arguments.variant:
        return os.path.join(arguments.build, arguments.variant)
    return os.path.join(arguments.build, name)


def work_dir(arguments, kind):
    out = arguments.out or os.path.join(arguments.build, "netsim")
    return os.path.join(out, arguments.variant or arguments.level, kind + arguments.tag)


def used_spares(arguments):
    """Spares that the variant's ECO has wired, one a line"""
    path = arguments.spares_used
    if path is None and arguments.variant:
        path = os.path.join(level_dir(arguments, arguments.level), "6_final_spares_used.txt")
    if path is None:
        return set()
    with open(need(path)) as handle:
        names = {line.strip() for line in handle if line.strip()}
    if not names:
        raise Failure(f"{path} names no spare")
    return names


def start_fresh(*paths):
    """Outputs of an earlier run are removed, so that none is read as new."""
    for path in paths:
        if os.path.isfile(path):
            os.remove(path)


# -----------------------------------------------------------------------------
# Four-state check
# -----------------------------------------------------------------------------

def xstate(arguments):
    level = arguments.level
    top = level == "xcorr_top"
    need_tools("iverilog", "vvp")
    work = work_dir(arguments, "xstate")
    os.makedirs(work, exist_ok=True)
    bench = need(os.path.join(HERE, f"xstate_{level.split('_')[1]}_tb.sv"))
    netlists = [need(arguments.engine_netlist or os.path.join(level_dir(arguments, "xcorr_engine"), "6_final.v"))]
    if top:
        netlists.append(need(arguments.netlist or os.path.join(level_dir(arguments, "xcorr_top"), "6_final.v")))
    program = os.path.join(work, "bench.vvp")
    log = os.path.join(work, "run.log")
    start_fresh(program, log)

    # Netlists with plain names and the reference delays, as in the shift runs
    sources = []
    plusargs = [f"+cycles={arguments.cycles}", f"+seed={arguments.seed}"]
    for name, netlist in zip(("xcorr_engine", "xcorr_top"), netlists):
        plain = os.path.join(work, f"{name}.v")
        plain_names(netlist, plain)
        sources.append(plain)
        unit = os.path.join(work, f"{name}_unit.sdf")
        unit_sdf(unit, instances(plain))
        plusargs.append(f"+sdf_{name.split('_')[1]}={unit}")
    cells, removed = kit_cells(work)
    sources += cells + [need(model) for model in SRAM_MODELS]
    print(f"netsim: netlists {' '.join(netlists)}, kit cell models with {removed} ifnone paths unconditional")

    seconds = compile_bench(program, bench, sources, [], ["-gspecify"], os.path.join(work, "compile.log"),
                            arguments.timeout)
    print(f"netsim: compiled in {seconds:.0f} s")
    seconds = run(["vvp", "-n", program, "-sdf-warn"] + plusargs, log, arguments.timeout)
    kinds, errors = annotation_messages(log)
    if kinds:
        raise Failure(f"{sum(kinds.values())} annotation messages, first: {next(iter(kinds))}")
    result = result_line(log, "NETSIM xstate result", ("checks", "misses", "cycles"))
    with open(log, errors="replace") as handle:
        for line in handle:
            if line.startswith("NETSIM xstate miss"):
                print(line.rstrip())
    print(f"netsim: {result['cycles']} core_clk cycles after release simulated in {seconds:.0f} s "
          f"({' '.join(f'{key} {value}' for key, value in result.items())})")
    if int(result["misses"]) != 0 or int(result["checks"]) == 0:
        raise Failure(f"{result['misses']} unknown or wrong control outputs in {result['checks']} checks")
    return f"{result['checks']} checks over {result['cycles']} core_clk cycles, no unknown control output"


# -----------------------------------------------------------------------------
# Shift check
# -----------------------------------------------------------------------------

def write_sdf(arguments, level, db, spef, corner, out, engine_views):
    command = shlex.split(arguments.openroad) + [os.path.join(HERE, "write_sdf.tcl")]
    environment = dict(os.environ, LEVEL=level, BUILD_DIR=os.path.dirname(out), CORNER=corner,
                       SOURCE_DB=db, SOURCE_SPEF=spef, ENGINE_VIEWS=engine_views, OUT=out,
                       FLOW_DIR=os.path.join(ROOT, "flow"))
    log = out + ".log"
    start_fresh(out, out + ".arrival")
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env=environment, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"time-out after {arguments.timeout} s writing {out}, log {log}")
    if result.returncode != 0 or not os.path.isfile(out) or not os.path.isfile(out + ".arrival"):
        sys.stdout.write(log_tail(log))
        raise Failure(f"write_sdf exited with {result.returncode} for {out}, log {log}")
    return time.time() - start


def mean_arrival(path, clock):
    """A clock's mean arrival at its registers in ps, as the SDF session wrote it"""
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or not re.fullmatch(r"-?\d+\.\d+", fields[1]):
                raise Failure(f"unparsed line {number} of {path}: {line.strip()}")
            if fields[0] == clock:
                return int(round(float(fields[1]) * 1000))
    raise Failure(f"no arrival of {clock} in {path}")


def simulate(runs, jobs, timeout):
    """Runs the simulations, at most jobs of them at once. Returns each run's
    exit code (None after a time-out) and its time."""
    waiting = list(runs)
    active = []
    finished = {}
    try:
        while waiting or active:
            while waiting and len(active) < jobs:
                name, command, log = waiting.pop(0)
                handle = open(log, "w")
                process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT)
                active.append((name, process, handle, time.time()))
            time.sleep(2)
            for entry in list(active):
                name, process, handle, start = entry
                seconds = time.time() - start
                code = process.poll()
                if code is None:
                    if seconds <= timeout:
                        continue
                    process.kill()
                    process.wait()
                handle.close()
                active.remove(entry)
                finished[name] = (code, seconds)
    finally:
        for name, process, handle, start in active:
            process.kill()
            process.wait()
            handle.close()
    return finished


def scan_netlists(arguments, work, top):
    """The level's netlists with plain names and the reference delays, and
    the whole chains in shift order: u_engine1 to u_engine4, then the top.
    Writes lengths.hex and netsim_probe.svh for the shift testbench."""
    scan = types.SimpleNamespace(netlists={}, names={}, cells={}, units={}, sources=[])
    used = used_spares(arguments)
    levels = ("xcorr_engine", "xcorr_top") if top else ("xcorr_engine",)
    given = {"xcorr_engine": (arguments.engine_netlist, arguments.engine_order),
             "xcorr_top": (arguments.netlist, arguments.top_order)}
    level_chains = {}
    for name in levels:
        netlist_option, order_option = given[name]
        netlist = need(netlist_option or os.path.join(level_dir(arguments, name), "6_final.v"))
        order = need(order_option or os.path.join(level_dir(arguments, name), "6_final_scan_order.txt"))
        plain = os.path.join(work, f"{name}.v")
        names = plain_names(netlist, plain)
        cells = instances(plain)
        if name == "xcorr_top":
            for engine in ENGINES:
                if cells[0].get(engine) != "xcorr_engine":
                    raise Failure(f"{engine} is no xcorr_engine instance in {netlist}")
        level_chains[name] = level_order(order, netlist, names, cells[0], used if name == arguments.level else ())
        unit = os.path.join(work, f"{name}_unit.sdf")
        unit_sdf(unit, cells)
        scan.netlists[name] = netlist
        scan.names[name] = names
        scan.cells[name] = cells
        scan.units[name] = unit
        scan.sources.append(plain)

    if top:
        scan.chains = [[f"dut.{engine}.{name}" for engine in ENGINES for name in level_chains["xcorr_engine"][index]]
                       + [f"dut.{name}" for name in level_chains["xcorr_top"][index]] for index in range(CHAINS)]
    else:
        scan.chains = [[f"dut.{name}" for name in level_chains["xcorr_engine"][index]] for index in range(CHAINS)]
    scan.lengths = [len(chain) for chain in scan.chains]
    with open(os.path.join(work, "lengths.hex"), "w") as handle:
        handle.write("".join(f"{length:x}\n" for length in scan.lengths))
    probe_include(os.path.join(work, "netsim_probe.svh"), scan.chains)
    print(f"netsim: {sum(scan.lengths)} scan flops, chains of {min(scan.lengths)} to {max(scan.lengths)}")
    return scan


def shift(arguments):
    level = arguments.level
    top = level == "xcorr_top"
    corners = [] if arguments.reference_only else ["slow", "fast"]
    need_tools("iverilog", "vvp", *(shlex.split(arguments.openroad)[:1] if corners else []))
    work = work_dir(arguments, "shift")
    os.makedirs(work, exist_ok=True)
    bench = need(os.path.join(HERE, "shift_tb.sv"))

    # Inputs
    scan = scan_netlists(arguments, work, top)
    dropped = sum(drop_diodes(path) for path in scan.sources)
    print(f"netsim: {dropped} antenna diode instances left out of the netlists that Icarus reads")
    joined = [bit for path in scan.sources for bit in join_port_bits(path)]
    print(f"netsim: {len(joined)} input port bits with several loads joined onto one wire"
          + (f" ({' '.join(joined)})" if joined else ""))
    engine_dir = level_dir(arguments, "xcorr_engine")
    top_dir = level_dir(arguments, "xcorr_top")
    if corners:
        engine_db = need(arguments.engine_db or os.path.join(engine_dir, "6_final.odb"))
        engine_spef = need(arguments.engine_spef or os.path.join(engine_dir, "6_final.spef"))
        engine_views = os.path.join(engine_dir, "abstract")
        if top:
            top_db = need(arguments.db or os.path.join(top_dir, "6_final.odb"))
            top_spef = need(arguments.spef or os.path.join(top_dir, "6_final.spef"))
            for corner in corners:
                need(os.path.join(engine_views, f"xcorr_engine_{corner}.lib"))
            need(os.path.join(engine_views, "xcorr_engine.lef"))
    engine_names, engine_cells = scan.names["xcorr_engine"], scan.cells["xcorr_engine"]
    engine_unit = scan.units["xcorr_engine"]
    if top:
        top_names, top_cells = scan.names["xcorr_top"], scan.cells["xcorr_top"]
        top_unit = scan.units["xcorr_top"]
    sources = list(scan.sources)
    chains = scan.chains
    lengths = scan.lengths

    # Delays of each corner
    summaries = {}
    arrivals = {}
    for corner in corners:
        pick = "max" if corner == "slow" else "min"
        jobs = [("xcorr_engine", engine_db, engine_spef, engine_names, engine_cells)]
        if top:
            jobs.append(("xcorr_top", top_db, top_spef, top_names, top_cells))
        for name, db, spef, names, cells in jobs:
            raw = os.path.join(work, f"{name}_{corner}.sdf")
            seconds = write_sdf(arguments, name, db, spef, corner, raw, engine_views)
            summary = icarus_sdf(raw, os.path.join(work, f"{name}_{corner}_icarus.sdf"), names, cells, pick)
            summaries[f"{name} {corner}"] = summary
            if name == "xcorr_engine":
                arrivals[corner] = mean_arrival(raw + ".arrival", "core_clk")
            print(f"netsim: {name} {corner} SDF in {seconds:.0f} s, {pick} delays: {json.dumps(summary)}")
    if summaries:
        with open(os.path.join(work, "annotation.json"), "w") as handle:
            json.dump(summaries, handle, indent=1)

    # One program serves every run, since the delays come from SDF alone.
    cells, removed = kit_cells(work)
    sources += cells + [need(model) for model in SRAM_MODELS]
    program = os.path.join(work, "bench.vvp")
    start_fresh(program)
    defines = ["LEVEL_TOP"] if top else []
    seconds = compile_bench(program, bench, sources, defines, ["-gspecify", "-ginterconnect", f"-I{work}"],
                            os.path.join(work, "compile.log"), arguments.timeout)
    print(f"netsim: compiled in {seconds:.0f} s (kit models with {removed} ifnone paths unconditional)")

    # Runs: the reference, and each corner with scan_in launched at one end of
    # the port's window, the late end at the slow corner and the early end at
    # the fast one. scan_out is strobed where the output budget ends. The top's
    # scan budgets count from the clock pins, the engine's from the mean clock
    # arrival at its registers, as their constraints set them.
    input_delay, output_delay = (8000, 8000) if top else (12000, 12000)
    settings = [("reference", PERIOD_PS // 2, PERIOD_PS - output_delay, engine_unit, top_unit if top else None)]
    for corner in corners:
        arrival = 0 if top else arrivals[corner]
        drive = arrival + (input_delay if corner == "slow" else 0)
        settings.append((corner, drive, arrival + PERIOD_PS - output_delay,
                         os.path.join(work, f"xcorr_engine_{corner}_icarus.sdf"),
                         os.path.join(work, f"xcorr_top_{corner}_icarus.sdf") if top else None))
    runs = []
    for name, drive, strobe, engine_sdf, top_sdf in settings:
        log = os.path.join(work, f"{name}.log")
        response = os.path.join(work, name + "_response.txt")
        start_fresh(log, response)
        print(f"netsim: {name}: scan_in {drive} ps after the {'scan_clk_engine1' if top else 'core_clk'} edge, "
              f"scan_out strobed {strobe} ps after the {'scan_clk_top' if top else 'core_clk'} edge")
        plusargs = [f"+lengths={os.path.join(work, 'lengths.hex')}", f"+response={response}",
                    f"+seed={arguments.seed}", f"+drive_ps={drive}", f"+strobe_ps={strobe}",
                    f"+sdf_engine={engine_sdf}"]
        if top_sdf:
            plusargs.append(f"+sdf_top={top_sdf}")
        if arguments.load_cycles:
            plusargs.append(f"+load_cycles={arguments.load_cycles}")
        if arguments.unload_cycles:
            plusargs.append(f"+unload_cycles={arguments.unload_cycles}")
        runs.append((name, ["vvp", "-n", program, "-sdf-warn"] + plusargs, log))
    finished = simulate(runs, arguments.jobs, arguments.timeout)

    outcome = {}
    problems = []
    keys = ("checked", "misses", "load_flops_wrong", "response_flops_wrong", "response_unknown", "load",
            "unload", "settle_min_ns", "settle_max_ns")
    for name, command, log in runs:
        code, seconds = finished[name]
        if code is None:
            problems.append(f"{name}: time-out after {arguments.timeout} s, log {log}")
            continue
        if code != 0:
            sys.stdout.write(log_tail(log))
            problems.append(f"{name}: vvp exited with {code}, log {log}")
            continue
        kinds, errors = annotation_messages(log)
        for kind, count in sorted(kinds.items()):
            print(f"netsim: {name} Icarus on the SDF: {count} x {kind}")
        if kinds:
            problems.append(f"{name}: {sum(kinds.values())} annotation messages, {len(errors)} errors")
        try:
            result = result_line(log, "NETSIM shift result", keys)
        except Failure as failure:
            problems.append(f"{name}: {failure}")
            continue
        with open(log, errors="replace") as log_handle:
            for line in log_handle:
                match = re.match(r"NETSIM shift (miss|flop): (.*)", line)
                if not match:
                    continue
                text = match.group(2).strip()
                flop = re.search(r"chain (\d+) position (\d+)", text)
                if flop:
                    text += f" ({chains[int(flop.group(1))][int(flop.group(2))]})"
                print(f"netsim: {name}: {text}")
        print(f"netsim: {name}: {result['load']} load and {result['unload']} unload cycles, "
              f"{result['checked']} shifted bits checked, {result['misses']} misses, "
              f"{result['load_flops_wrong']} flops wrong after the load, "
              f"{result['response_flops_wrong']} captured bits unloaded wrong, "
              f"{result['response_unknown']} unknown response bits, scan_out settles "
              f"{result['settle_min_ns']} to {result['settle_max_ns']} ns after its edge, {seconds:.0f} s")
        wrong = [int(result[key]) for key in ("misses", "load_flops_wrong", "response_flops_wrong")]
        if any(wrong) or int(result["checked"]) == 0:
            problems.append(f"{name}: {wrong[0]} shift misses, {wrong[1]} flops wrong after the load, "
                            f"{wrong[2]} captured bits unloaded wrong")
        outcome[name] = os.path.join(work, name + "_response.txt")

    # Capture responses against the reference
    if "reference" in outcome:
        with open(need(outcome["reference"])) as handle:
            reference = handle.read().split("\n")
        for corner in corners:
            if corner not in outcome:
                continue
            with open(need(outcome[corner])) as handle:
                response = handle.read().split("\n")
            differing = [(chain, position)
                         for chain, (ref_line, line) in enumerate(zip(reference, response))
                         for position, (ref_bit, bit) in enumerate(zip(ref_line, line)) if ref_bit != bit]
            if len(reference) != len(response) or differing:
                first = differing[0] if differing else None
                problems.append(f"{corner}: capture response differs from the reference in "
                                f"{len(differing)} bits, first at chain, column {first}")
            else:
                print(f"netsim: {corner}: capture response equals the reference, {sum(lengths)} bits")
    if problems:
        raise Failure("; ".join(problems))
    return (f"{len(runs)} runs ({', '.join(run[0] for run in runs)}), {CHAINS} chains of {min(lengths)} to "
            f"{max(lengths)} flops shifted, loaded and unloaded, and the capture response matched")


# -----------------------------------------------------------------------------
# Shift activity
# -----------------------------------------------------------------------------

# Shift cycles in the dumped window. At 256 cycles a scan flop output, which
# toggles with probability one half, is counted to within about 3% (one
# sigma), and the VCD of the top stays in the tens of megabytes.
WINDOW_CYCLES = 256
VCD_SCOPE = ("shift_tb", "dut")

NETLIST_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=])")


def netlist_tokens(path):
    with open(need(path)) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    position = 0
    tokens = []
    while True:
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise Failure(f"{path}: cannot read at character {position}: {text[position:position + 40]!r}")
            return tokens
        tokens.append(match.group(1))
        position = match.end()


def netlist_pins(path):
    """Ports and instance pins of a flat netlist. Each pin bit is given as
    (instance, pin, net), where net is (name, bit) with name as written,
    escapes removed, and bit None for a scalar net; a constant gives None."""
    tokens = netlist_tokens(path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise Failure(f"{path}: unexpected end")
        token = tokens[index]
        if expected is not None and token != expected:
            raise Failure(f"{path}: expected {expected!r}, found {token!r} at token {index}")
        index += 1
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def reference():
        token = take()
        if re.fullmatch(r"\d+'[bBhHdD][0-9a-fA-FxXzZ_]+", token):
            return [None]
        if not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", token):
            raise Failure(f"{path}: unexpected net {token!r} at token {index}")
        if tokens[index] == "[":
            take("[")
            bit = int(take())
            take("]")
            return [(name(token), bit)]
        if name(token) in buses:
            raise Failure(f"{path}: whole bus {token} on a pin at token {index}")
        return [(name(token), None)]

    ports = {}
    buses = set()
    pins = []
    assigns = []
    while index < len(tokens):
        keyword = take()
        if keyword == "module":
            while take() != ";":
                pass
        elif keyword == "endmodule":
            continue
        elif keyword in ("input", "output", "inout", "wire"):
            width = None
            if tokens[index] == "[":
                take("[")
                msb = int(take())
                take(":")
                lsb = int(take())
                take("]")
                width = (msb, lsb)
            while True:
                declared = name(take())
                if width:
                    buses.add(declared)
                if keyword != "wire":
                    ports[declared] = (keyword, width)
                if take() == ";":
                    break
        elif keyword == "assign":
            left = reference()
            take("=")
            right = reference()
            take(";")
            assigns.append((left[0], right[0]))
        else:
            instance = name(take())
            take("(")
            while tokens[index] != ")":
                take(".")
                pin = take()
                take("(")
                if tokens[index] == ")":
                    bits = []
                elif tokens[index] == "{":
                    take("{")
                    items = reference()
                    while take() == ",":
                        items += reference()
                    index -= 1
                    take("}")
                    bits = [(f"{pin}[{len(items) - 1 - position}]", item) for position, item in enumerate(items)]
                else:
                    bits = [(pin, reference()[0])]
                take(")")
                for pin_name, net in bits:
                    pins.append((instance, keyword, pin_name, net))
                if tokens[index] == ",":
                    take(",")
            take(")")
            take(";")
    return ports, pins, assigns


def sta_name(raw):
    """An instance name as OpenSTA spells it in a path"""
    return re.sub(r"([\[\]/\\])", r"\\\1", raw)


def vcd_id(number):
    text = ""
    while True:
        text += chr(33 + number % 94)
        number //= 94
        if number == 0:
            return text


def read_vcd_header(handle, path):
    """Variables of the dut scope: name to (id, msb, lsb), and the time
    unit in ps"""
    scope = []
    variables = {}
    unit_ps = None
    statement = []
    for line in handle:
        statement += line.split()
        if not statement or statement[-1] != "$end":
            continue
        keyword = statement[0]
        if keyword == "$scope":
            scope.append(statement[2])
        elif keyword == "$upscope":
            scope.pop()
        elif keyword == "$timescale":
            match = re.fullmatch(r"(1|10|100)(fs|ps|ns)", "".join(statement[1:-1]))
            if not match:
                raise Failure(f"{path}: unexpected time scale {' '.join(statement[1:-1])}")
            unit_ps = int(match.group(1)) * {"fs": 1e-3, "ps": 1, "ns": 1e3}[match.group(2)]
        elif keyword == "$var":
            if tuple(scope) != VCD_SCOPE:
                raise Failure(f"{path}: variable {statement[4]} outside {'.'.join(VCD_SCOPE)}")
            width = int(statement[2])
            msb, lsb = 0, 0
            if len(statement) == 7:
                match = re.fullmatch(r"\[(\d+):(\d+)\]", statement[5])
                if not match:
                    raise Failure(f"{path}: unparsed variable {' '.join(statement)}")
                msb, lsb = int(match.group(1)), int(match.group(2))
            elif len(statement) != 6 or width != 1:
                raise Failure(f"{path}: unparsed variable {' '.join(statement)}")
            if abs(msb - lsb) + 1 != width:
                raise Failure(f"{path}: width of {statement[4]} does not match its range")
            variables[statement[4]] = (statement[3], msb, lsb)
        elif keyword == "$enddefinitions":
            if unit_ps is None or not variables:
                raise Failure(f"{path}: no time scale or no variable of {'.'.join(VCD_SCOPE)}")
            return variables, unit_ps
        statement = []
    raise Failure(f"{path}: no $enddefinitions")


def pin_vcd(raw_path, target, netlist, names, level, start_ps, end_ps, cycles):
    """Rewrites the net VCD of the window as one that read_vcd can take.
    OpenSTA's read_vcd and read_saif annotate pins, never nets: a variable
    must name a top-level port or a pin below an instance scope. Every net
    therefore becomes one variable per connected pin, all under the net's
    identifier code, and every port bit a variable of its own. Values are
    kept at the end of each time step, so the zero-width pulses of the unit
    delay run do not count as toggles. Times start at the window's start."""
    ports, pins, _ = netlist_pins(netlist)

    def plain(net):
        return names.get(net[0], net[0]), net[1]

    with open(need(raw_path)) as handle:
        variables, unit_ps = read_vcd_header(handle, raw_path)

        # Identifier code and value position of each net bit
        def locate(net):
            variable, bit = plain(net)
            if variable not in variables:
                raise Failure(f"net {net[0]} of {netlist} is not in {raw_path}")
            code, msb, lsb = variables[variable]
            if bit is None:
                if msb != lsb:
                    raise Failure(f"{variable} is a bus in {raw_path}")
                return code, 0
            if not min(msb, lsb) <= bit <= max(msb, lsb):
                raise Failure(f"bit {bit} of {variable} outside its range in {raw_path}")
            return code, (msb - bit if msb >= lsb else bit - msb)

        codes = {}
        declarations = collections.defaultdict(list)
        tied = 0
        for instance, cell, pin, net in pins:
            if net is None:
                tied += 1
                continue
            key = locate(net)
            codes.setdefault(key, vcd_id(len(codes)))
            declarations[instance].append((pin, codes[key]))
        port_bits = []
        for port, (direction, width) in sorted(ports.items()):
            bits = [None] if width is None else range(min(width), max(width) + 1)
            for bit in bits:
                key = locate((port, bit))
                codes.setdefault(key, vcd_id(len(codes)))
                port_bits.append((port if bit is None else f"{port}[{bit}]", codes[key]))
        width_of = {code: abs(msb - lsb) + 1 for code, msb, lsb in variables.values()}
        used = collections.defaultdict(list)
        for (code, position), out in codes.items():
            used[code].append((position, out))

        # Value changes, last value of each time step
        start = round(start_ps / unit_ps)
        end = round(end_ps / unit_ps)
        values = {}
        toggles = collections.Counter()
        unknown = set()
        pending = {}
        collapsed = 0
        time = None

        def flush():
            changes = []
            for out, value in pending.items():
                previous = values.get(out)
                if value != previous:
                    if previous is not None:
                        toggles[out] += 1
                    values[out] = value
                    changes.append(f"{value}{out}")
                    if value in "xz":
                        unknown.add(out)
            pending.clear()
            return changes

        def assign(code, value):
            nonlocal collapsed
            for position, out in used.get(code, ()):
                bit = value[position]
                if out in pending:
                    collapsed += 1
                pending[out] = bit

        with open(target + ".body", "w") as out_handle:
            for line in handle:
                line = line.strip()
                if not line or line in ("$dumpvars", "$dumpall", "$end") or line.startswith("$comment"):
                    continue
                if line.startswith("#"):
                    now = int(line[1:])
                    if time is None and now != start:
                        raise Failure(f"{raw_path} starts at {now * unit_ps:.0f} ps, not at the window's "
                                      f"{start_ps} ps")
                    if time is not None:
                        changes = flush()
                        if changes:
                            out_handle.write(f"#{round((time - start) * unit_ps)}\n" + "\n".join(changes) + "\n")
                    if now > end:
                        raise Failure(f"{raw_path} runs past the window's end at {end_ps} ps")
                    time = now
                    continue
                if time is None:
                    raise Failure(f"{raw_path}: value before the first time")
                if line[0] in "bB":
                    bits, code = line[1:].split()
                    width = width_of.get(code)
                    if width is None:
                        raise Failure(f"{raw_path}: unknown identifier {code}")
                    bits = bits.lower()
                    if len(bits) < width:
                        bits = (bits[0] if bits[0] in "xz" else "0") * (width - len(bits)) + bits
                    assign(code, bits)
                elif line[0] in "01xzXZ":
                    code = line[1:]
                    if code not in width_of:
                        raise Failure(f"{raw_path}: unknown identifier {code}")
                    assign(code, line[0].lower())
                elif line.startswith("$dump"):
                    raise Failure(f"{raw_path}: unexpected {line}")
                else:
                    raise Failure(f"{raw_path}: unparsed line {line}")
            if time is None:
                raise Failure(f"{raw_path} holds no value change")
            changes = flush()
            if changes:
                out_handle.write(f"#{round((time - start) * unit_ps)}\n" + "\n".join(changes) + "\n")
            out_handle.write(f"#{end_ps - start_ps}\n")

    # The first time step holds every initial value; its toggles are none.
    missing = [out for out in codes.values() if out not in values]
    if missing:
        raise Failure(f"{len(missing)} net bits of {netlist} have no initial value in {raw_path}")

    # Written under a temporary name, so that make never takes a file cut
    # short by a failure for a finished one
    partial = target + ".part"
    with open(partial, "w") as handle:
        handle.write(f"$comment netsim activity {level} window {cycles} cycles of {PERIOD_PS} ps "
                     f"ending at {end_ps - start_ps} ps $end\n")
        handle.write("$timescale 1ps $end\n")
        for part in VCD_SCOPE:
            handle.write(f"$scope module {part} $end\n")
        for port, code in port_bits:
            handle.write(f"$var wire 1 {code} {port} $end\n")
        for instance in sorted(declarations):
            handle.write(f"$scope module {sta_name(instance)} $end\n")
            for pin, code in declarations[instance]:
                handle.write(f"$var wire 1 {code} {pin} $end\n")
            handle.write("$upscope $end\n")
        for part in VCD_SCOPE:
            handle.write("$upscope $end\n")
        handle.write("$enddefinitions $end\n")
    first = True
    with open(partial, "a") as handle, open(target + ".body") as body_handle:
        for line in body_handle:
            handle.write(line)
            if first:
                first = False
                if line.strip() != "#0":
                    raise Failure(f"{raw_path} holds no values at the window's start")
                handle.write("$dumpvars\n")
                for row in body_handle:
                    if row.startswith("#"):
                        handle.write("$end\n" + row)
                        break
                    handle.write(row)
    os.remove(target + ".body")
    os.replace(partial, target)

    # Toggles per cycle, over all net bits, the scan flop outputs and the
    # shift clock pins
    flop_outputs = {codes[locate(net)] for instance, cell, pin, net in pins
                    if cell.startswith("sg13g2_sdf") and pin == "Q" and net is not None}
    clocks = {codes[locate((port, None))] for port in ports if port.startswith("scan_clk") or port == "core_clk"}
    clocks = {code for code in clocks if toggles[code]}

    def rate(group):
        return sum(toggles[code] for code in group) / max(len(group), 1) / cycles

    return {"pins": sum(len(rows) for rows in declarations.values()) + len(port_bits),
            "instances": len(declarations), "port_bits": len(port_bits), "pins_tied": tied,
            "net_bits": len(codes), "net_bits_unknown": len(unknown), "same_time_changes_collapsed": collapsed,
            "toggles_per_cycle_all": round(rate(codes.values()), 4),
            "toggles_per_cycle_scan_flop_outputs": round(rate(flop_outputs), 4),
            "scan_flop_outputs": len(flop_outputs),
            "toggles_per_cycle_clock_ports": round(rate(clocks), 4), "clock_ports": len(clocks)}


def activity(arguments):
    level = arguments.level
    top = level == "xcorr_top"
    need_tools("iverilog", "vvp")
    work = work_dir(arguments, "activity")
    os.makedirs(work, exist_ok=True)
    bench = need(os.path.join(HERE, "shift_tb.sv"))
    raw_vcd = os.path.join(work, "window.vcd")
    pin_vcd_path = os.path.join(work, f"{level}.vcd")
    log = os.path.join(work, "run.log")
    program = os.path.join(work, "bench.vvp")
    start_fresh(raw_vcd, pin_vcd_path, pin_vcd_path + ".part", pin_vcd_path + ".body", log, program,
                os.path.join(work, "activity.json"))

    scan = scan_netlists(arguments, work, top)
    cells, removed = kit_cells(work)
    sources = scan.sources + cells + [need(model) for model in SRAM_MODELS]
    defines = ["LEVEL_TOP"] if top else []
    seconds = compile_bench(program, bench, sources, defines, ["-gspecify", f"-I{work}"],
                            os.path.join(work, "compile.log"), arguments.timeout)
    print(f"netsim: compiled in {seconds:.0f} s (kit models with {removed} ifnone paths unconditional)")

    # Reference delays and port timing, a load that just fills the longest
    # chain, then the window
    longest = max(scan.lengths)
    output_delay = 8000 if top else 12000
    plusargs = [f"+lengths={os.path.join(work, 'lengths.hex')}", f"+seed={arguments.seed}",
                f"+drive_ps={PERIOD_PS // 2}", f"+strobe_ps={PERIOD_PS - output_delay}",
                f"+sdf_engine={scan.units['xcorr_engine']}", f"+load_cycles={longest}",
                f"+activity={raw_vcd}", f"+window_cycles={arguments.window}"]
    if top:
        plusargs.append(f"+sdf_top={scan.units['xcorr_top']}")
    else:
        plusargs.append("+toggle_inputs")
    seconds = run(["vvp", "-n", program, "-sdf-warn"] + plusargs, log, arguments.timeout)
    kinds, errors = annotation_messages(log)
    if kinds:
        raise Failure(f"{sum(kinds.values())} annotation messages, first: {next(iter(kinds))}")
    result = result_line(log, "NETSIM activity result",
                         ("load", "checked", "misses", "load_flops_wrong", "window", "start_ps", "end_ps"))
    with open(log, errors="replace") as handle:
        for line in handle:
            if re.match(r"NETSIM shift (miss|flop): ", line):
                print(line.rstrip())
    start_ps, end_ps = int(result["start_ps"]), int(result["end_ps"])
    problems = []
    if int(result["misses"]) or int(result["load_flops_wrong"]) or int(result["checked"]) == 0:
        problems.append(f"{result['misses']} shift misses and {result['load_flops_wrong']} flops wrong after the "
                        f"{result['load']} cycle load")
    if int(result["window"]) != arguments.window or end_ps - start_ps != arguments.window * PERIOD_PS:
        problems.append(f"window of {result['window']} cycles from {start_ps} to {end_ps} ps")
    if problems:
        raise Failure("; ".join(problems))
    print(f"netsim: load of {result['load']} cycles and window of {result['window']} cycles simulated in "
          f"{seconds:.0f} s, {os.path.getsize(need(raw_vcd)) / 1e6:.1f} MB of VCD")

    # Pin VCD of the level's own nets
    begin = time.time()
    summary = pin_vcd(raw_vcd, pin_vcd_path, scan.netlists[level], scan.names[level], level, start_ps, end_ps,
                      arguments.window)
    summary.update({"level": level, "netlist": scan.netlists[level], "window_cycles": arguments.window,
                    "load_cycles": int(result["load"]), "simulation_s": round(seconds),
                    "conversion_s": round(time.time() - begin),
                    "vcd_mb": round(os.path.getsize(pin_vcd_path) / 1e6, 1)})
    with open(os.path.join(work, "activity.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"netsim: {pin_vcd_path}: {json.dumps(summary)}")
    if not arguments.keep_net_vcd:
        os.remove(raw_vcd)
    return (f"{summary['pins']} pins on {summary['net_bits']} net bits over {arguments.window} shift cycles, "
            f"scan flop outputs {summary['toggles_per_cycle_scan_flop_outputs']} and shift clock pins "
            f"{summary['toggles_per_cycle_clock_ports']} toggles per cycle")


# -----------------------------------------------------------------------------
# Memory test
# -----------------------------------------------------------------------------

# SRAMs in the order of their FAIL bits (Sabarmati-XCORR Interface, Sections
# 5 and 9.1), each found by the start of its instance name
ENGINE_SRAMS = (("base", "u_tile_buffer.u_base."),
                ("search_a", "u_tile_buffer.g_bank[0].u_search."),
                ("search_b", "u_tile_buffer.g_bank[1].u_search."),
                ("plane", "u_unload.u_plane."))
TOP_SRAMS = (("predictor", "u_predictor.u_sram."),
             ("result_queue", "u_result_queue.u_sram."))

# March C- takes 10 operations on each of the 256 words. The margin covers the
# engine's pin register, the controller's start cycle and the last compare,
# and at the top also the AXI4-Lite clock, the drain of the done bits and the
# interval between status polls.
MARCH_CYCLES = 10 * 256
MARCH_WRITES = 5 * 256
MARCH_READS = 5 * 256
BIST_MARGIN = {"xcorr_engine": 8, "xcorr_top": 64}

# Macro below each SRAM's instance prefix in the RTL, inside the sram_1p
# wrapper. The flattened netlists carry the same names, escaped.
RTL_MACROS = {"base": "g_256x32.u_macro",
              "search_a": "g_256x48.u_macro",
              "search_b": "g_256x48.u_macro",
              "plane": "g_256x32.u_macro",
              "predictor": "g_256x32.u_macro",
              "result_queue": "g_256x64.u_macro"}

# Icarus makes an always_comb with a constant bit select sensitive to the
# whole vector. That costs evaluations but changes no value, so this one
# message is let through on the RTL; every other sorry still fails.
RTL_TOLERATED = re.compile(r"sorry: constant selects in always_\* processes are not fully supported")

STUCK_READ = "dr_r<=memory[ADDR_MUX];"
STUCK_ANCHOR = "reg [P_DATA_WIDTH-1:0]    dr_r;"
STUCK_FUNCTION = """
parameter integer NETSIM_STUCK_WORD = -1;
parameter integer NETSIM_STUCK_BIT = 0;
parameter NETSIM_STUCK_VALUE = 1'b0;

function [P_DATA_WIDTH-1:0] netsim_stuck(input [P_DATA_WIDTH-1:0] word, input [P_ADDR_WIDTH-1:0] address);
  begin
    netsim_stuck = word;
    if (address == NETSIM_STUCK_WORD) netsim_stuck[NETSIM_STUCK_BIT] = NETSIM_STUCK_VALUE;
  end
endfunction
"""


def level_srams(names, cells, roles, netlist):
    """The plain instance name and width of the SRAM behind each FAIL bit.
    Every SRAM of the netlist must stand for exactly one bit."""
    raw_names = {plain: raw for raw, plain in names.items()}
    found = {}
    for instance, cell in sorted(cells.items()):
        if not SRAM_TYPES.match(cell):
            continue
        raw = raw_names.get(instance, instance)
        labels = [label for label, prefix in roles if raw.startswith(prefix)]
        if len(labels) != 1:
            raise Failure(f"SRAM {raw} of {netlist} matches {len(labels)} FAIL bits")
        if labels[0] in found:
            raise Failure(f"two SRAMs of {netlist} for {labels[0]}")
        width = re.match(r"RM_IHPSG13_1P_\d+x(\d+)_", cell)
        if not width:
            raise Failure(f"SRAM {raw} of {netlist} is a {cell}, not a single-port macro")
        found[labels[0]] = (instance, int(width.group(1)))
    missing = [label for label, prefix in roles if label not in found]
    if missing:
        raise Failure(f"no SRAM for {' '.join(missing)} in {netlist}")
    return [(label,) + found[label] for label, prefix in roles]


def parse_stuck(text, srams):
    """A stuck cell given as SRAM:WORD:BIT:VALUE"""
    fields = text.split(":")
    labels = {sram[0]: sram for sram in srams}
    if len(fields) != 4 or fields[0] not in labels or not all(field.isdigit() for field in fields[1:]):
        raise Failure(f"stuck cell {text} is not SRAM:WORD:BIT:VALUE with an SRAM of {' '.join(labels)}")
    word, bit, value = (int(field) for field in fields[1:])
    if word > 255 or bit >= labels[fields[0]][2] or value > 1:
        raise Failure(f"stuck cell {text} lies outside its SRAM")
    return fields[0], word, bit, value


def stuck_model(target):
    """A copy of the kit's SRAM core model in which the instances given a
    stuck word read one bit of it as a fixed value"""
    source = need(SRAM_MODELS[0])
    with open(source) as handle:
        text = handle.read()
    if text.count(STUCK_READ) != 1 or text.count(STUCK_ANCHOR) != 1:
        raise Failure(f"{source} has no single read of the memory array to patch")
    text = text.replace(STUCK_ANCHOR, STUCK_ANCHOR + "\n" + STUCK_FUNCTION)
    text = text.replace(STUCK_READ, "dr_r<=netsim_stuck(memory[ADDR_MUX], ADDR_MUX);")
    with open(target, "w") as handle:
        handle.write(text)
    return target


def bist_include(target, srams, stuck):
    """Names and counters of the BIST writes and reads of every SRAM, in
    FAIL bit order, and the parameters of any stuck cell"""
    with open(target, "w") as handle:
        handle.write(f"localparam int SRAMS = {len(srams)};\n"
                     "string  sram_names [SRAMS];\n"
                     "integer sram_writes [SRAMS];\n"
                     "integer sram_reads [SRAMS];\n"
                     "initial begin\n")
        for index, (label, path, width) in enumerate(srams):
            handle.write(f'  sram_names[{index}] = "{label}";\n'
                         f"  sram_writes[{index}] = 0;\n"
                         f"  sram_reads[{index}] = 0;\n")
        handle.write("end\n")
        for index, (label, path, width) in enumerate(srams):
            handle.write(f"always @(posedge {path}.A_BIST_CLK) begin\n"
                         f"  if ({path}.A_BIST_EN === 1'b1 && {path}.A_BIST_MEN === 1'b1) begin\n"
                         f"    if ({path}.A_BIST_WEN === 1'b1) sram_writes[{index}]++;\n"
                         f"    else if ({path}.A_BIST_REN === 1'b1) sram_reads[{index}]++;\n"
                         "  end\n"
                         "end\n")
        paths = {label: path for label, path, width in srams}
        for label, word, bit, value in stuck:
            core = f"{paths[label]}.i_SRAM_1P_behavioral_bm_bist"
            handle.write(f"defparam {core}.NETSIM_STUCK_WORD = {word};\n"
                         f"defparam {core}.NETSIM_STUCK_BIT = {bit};\n"
                         f"defparam {core}.NETSIM_STUCK_VALUE = 1'b{value};\n")


def rtl_sources():
    """The RTL file list of design.json"""
    with open(need(os.path.join(ROOT, "design.json"))) as handle:
        design = json.load(handle)
    return [need(os.path.join(ROOT, path)) for path in design["files"]]


def rtl_srams(roles):
    """The macro path and width of each SRAM of a level's RTL"""
    srams = []
    for label, prefix in roles:
        width = re.match(r"g_\d+x(\d+)\.", RTL_MACROS[label])
        srams.append((label, prefix + RTL_MACROS[label], int(width.group(1))))
    return srams


def bist_netlists(netlists, work, plusargs):
    """Netlists with plain names and flop delays only, and their SRAMs"""
    sources = []
    found = {}
    for name, netlist in zip(("xcorr_engine", "xcorr_top"), netlists):
        plain = os.path.join(work, f"{name}.v")
        names = plain_names(netlist, plain)
        cells = instances(plain)
        sources.append(plain)
        unit = os.path.join(work, f"{name}_unit.sdf")
        unit_sdf(unit, cells)
        plusargs.append(f"+sdf_{name.split('_')[1]}={unit}")
        found[name] = level_srams(names, cells[0], TOP_SRAMS if name == "xcorr_top" else ENGINE_SRAMS, netlist)
        if name == "xcorr_top":
            for engine in ENGINES:
                if cells[0].get(engine) != "xcorr_engine":
                    raise Failure(f"{engine} is no xcorr_engine instance in {netlist}")
    return sources, found


def bist(arguments):
    level = arguments.level
    top = level == "xcorr_top"
    need_tools("iverilog", "vvp")
    work = work_dir(arguments, "bist_rtl" if arguments.rtl else "bist")
    os.makedirs(work, exist_ok=True)
    bench = need(os.path.join(HERE, f"bist_{level.split('_')[1]}_tb.sv"))
    program = os.path.join(work, "bench.vvp")
    log = os.path.join(work, "run.log")
    start_fresh(program, log)
    plusargs = [f"+wait_cycles={2 * MARCH_CYCLES}"]
    tolerated = None

    # RTL with the same SRAM models, without delays
    if arguments.rtl:
        if arguments.netlist or arguments.engine_netlist:
            raise Failure("--rtl takes no netlist")
        sources = rtl_sources()
        found = {"xcorr_engine": rtl_srams(ENGINE_SRAMS), "xcorr_top": rtl_srams(TOP_SRAMS)}
        design = f"RTL of design.json ({len(sources)} files)"
        tolerated = RTL_TOLERATED
    else:
        netlists = [need(arguments.engine_netlist or os.path.join(level_dir(arguments, "xcorr_engine"), "6_final.v"))]
        if top:
            netlists.append(need(arguments.netlist or os.path.join(level_dir(arguments, "xcorr_top"), "6_final.v")))
        sources, found = bist_netlists(netlists, work, plusargs)
        design = f"netlists {' '.join(netlists)}"

    # SRAMs in FAIL bit order, the one engine standing in all four instances
    if top:
        srams = [(label, f"dut.{instance}", width) for label, instance, width in found["xcorr_top"]]
        srams += [(f"{engine}.{label}", f"dut.{engine}.{instance}", width)
                  for engine in ENGINES for label, instance, width in found["xcorr_engine"]]
    else:
        srams = [(label, f"dut.{instance}", width) for label, instance, width in found["xcorr_engine"]]
    stuck = [parse_stuck(text, srams) for text in arguments.stuck]
    labels = [sram[0] for sram in srams]
    unknown = [label for label in arguments.expect_fail if label not in labels]
    if unknown:
        raise Failure(f"--expect-fail {' '.join(unknown)} names no SRAM of {' '.join(labels)}")
    expected = [label for label in labels if label in arguments.expect_fail]
    bist_include(os.path.join(work, "netsim_bist.svh"), srams, stuck)
    print(f"netsim: {design}, {len(srams)} SRAMs: {' '.join(labels)}")

    # The kit's SRAM models, or a patched copy for a stuck cell
    cells, removed = kit_cells(work)
    models = [need(model) for model in SRAM_MODELS]
    if stuck:
        models[0] = stuck_model(os.path.join(work, "stuck_" + os.path.basename(SRAM_MODELS[0])))
        for label, word, bit, value in stuck:
            print(f"netsim: {label} (FAIL bit {labels.index(label) + (8 if top else 0)}) reads bit {bit} "
                  f"of word {word} as {value}")
    sources += cells + models

    compile_log = os.path.join(work, "compile.log")
    seconds = compile_bench(program, bench, sources, [], ["-gspecify", f"-I{work}"], compile_log,
                            arguments.timeout, tolerated)
    print(f"netsim: compiled in {seconds:.0f} s (kit models with {removed} ifnone paths unconditional)")
    if tolerated:
        with open(compile_log, errors="replace") as handle:
            count = sum(1 for line in handle if tolerated.search(line))
        print(f"netsim: {count} Icarus messages on constant selects in always_comb let through")
    seconds = run(["vvp", "-n", program, "-sdf-warn"] + plusargs, log, arguments.timeout)
    kinds, errors = annotation_messages(log)
    if kinds:
        raise Failure(f"{sum(kinds.values())} annotation messages, first: {next(iter(kinds))}")
    keys = ("done", "cycles", "fail", "misses") + (("status",) if top else ("held", "cleared"))
    result = result_line(log, "NETSIM bist result", keys)

    # Per SRAM: its FAIL bit and the operations that reached its BIST port
    rows = {}
    with open(log, errors="replace") as handle:
        for line in handle:
            if line.startswith("NETSIM bist miss"):
                print(line.rstrip())
            if not line.startswith("NETSIM bist sram"):
                continue
            match = re.fullmatch(r"NETSIM bist sram (\d+) (\S+) fail (\S) writes (\d+) reads (\d+)", line.strip())
            if not match:
                raise Failure(f"unparsed line of {log}: {line.strip()}")
            rows[int(match.group(1))] = match.groups()[1:]
    if sorted(rows) != list(range(len(srams))):
        raise Failure(f"{log} reports SRAMs {sorted(rows)}, not 0 to {len(srams) - 1}")
    problems = []
    failing = []
    for index, (label, path, width) in enumerate(srams):
        name, fail, writes, reads = rows[index]
        print(f"netsim: {label:24s} fail {fail}  BIST writes {writes:>5s}  reads {reads:>5s}")
        if name != label:
            problems.append(f"SRAM {index} reported as {name}, not {label}")
        if fail != "0":
            failing.append(label)
        if int(writes) != MARCH_WRITES or int(reads) != MARCH_READS:
            problems.append(f"{label} took {writes} BIST writes and {reads} reads, not {MARCH_WRITES} and "
                            f"{MARCH_READS}")
    if arguments.expect_fail and failing != expected:
        problems.append(f"FAIL bits name {' '.join(failing) or 'no SRAM'}, not {' '.join(expected)}")
    elif failing and not arguments.expect_fail:
        problems.append(f"{len(failing)} of {len(srams)} SRAMs failing: {' '.join(failing)}")

    # Done and its time against March C-
    cycles = int(result["cycles"])
    bound = MARCH_CYCLES + BIST_MARGIN[level]
    print(f"netsim: {' '.join(f'{key} {value}' for key, value in result.items())}, {seconds:.0f} s")
    if result["done"] != "1":
        problems.append(f"done did not rise within {cycles} core_clk cycles")
    elif not MARCH_CYCLES <= cycles <= bound:
        problems.append(f"done after {cycles} core_clk cycles, outside {MARCH_CYCLES} to {bound}")
    if top and result["fail"] != ("1" if failing else "0"):
        problems.append(f"MBIST_STATUS.FAIL is {result['fail']} with {len(failing)} SRAMs failing")
    if not top and (result["held"] != "1" or result["cleared"] != "1"):
        problems.append(f"status held {result['held']}, done cleared {result['cleared']} after mbist_run fell")
    if int(result["misses"]) != 0:
        problems.append(f"{result['misses']} misses")
    if problems:
        raise Failure("; ".join(problems))
    verdict = f"FAIL bits of exactly {' '.join(expected)}" if expected else "every FAIL bit clear"
    if top:
        verdict += f" (MBIST_STATUS 0x{result['status']}, FAIL {result['fail']})"
    return (f"{'RTL, ' if arguments.rtl else ''}done after {cycles} core_clk cycles (bound {MARCH_CYCLES} "
            f"to {bound}), {verdict}, {len(srams)} SRAMs with {MARCH_WRITES} BIST writes and {MARCH_READS} "
            f"reads each")


# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

def damage(arguments):
    """A netlist copy with one fault: an output port driven to X, or one scan
    flop's SI pin tied low."""
    with open(need(arguments.source)) as handle:
        text = handle.read()
    if arguments.kind == "output-x":
        port = re.escape(arguments.port)
        pattern = re.compile(r"\.(X|Y|Q)\(" + port + r"\)")
        if len(pattern.findall(text)) != 1:
            raise Failure(f"no single driver of {arguments.port} in {arguments.source}")
        text = pattern.sub(r".\1(netsim_fault_open)", text)
        text = re.sub(r"(\n\s*output\s+" + port + r";)",
                      r"\1\n wire netsim_fault_open;\n assign " + arguments.port + " = 1'bx;", text, count=1)
    else:
        pattern = re.compile(r"\.SCD\(([^)]*)\)")
        matches = list(pattern.finditer(text))
        if len(matches) < 2:
            raise Failure(f"no scan flop in {arguments.source}")
        middle = matches[len(matches) // 2]
        text = text[:middle.start()] + ".SCD(1'b0)" + text[middle.end():]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.target)), exist_ok=True)
    with open(arguments.target, "w") as handle:
        handle.write(text)
    return f"{arguments.kind} fault written to {arguments.target}"


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="netsim.py")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("xstate", "shift", "bist", "activity"):
        command = commands.add_parser(name)
        command.add_argument("--level", required=True, choices=("xcorr_engine", "xcorr_top"))
        command.add_argument("--build", default="build")
        command.add_argument("--out")
        command.add_argument("--tag", default="")
        command.add_argument("--seed", type=int, default=1)
        command.add_argument("--timeout", type=int, default=3600)
        command.add_argument("--netlist")
        command.add_argument("--engine-netlist")
        command.add_argument("--variant")
        command.add_argument("--spares-used")
    commands.choices["xstate"].add_argument("--cycles", type=int, default=600)
    commands.choices["bist"].add_argument("--stuck", action="append", default=[], metavar="SRAM:WORD:BIT:VALUE")
    commands.choices["bist"].add_argument("--expect-fail", action="append", default=[], metavar="SRAM")
    commands.choices["bist"].add_argument("--rtl", action="store_true")
    commands.choices["activity"].add_argument("--window", type=int, default=WINDOW_CYCLES)
    commands.choices["activity"].add_argument("--keep-net-vcd", action="store_true")
    for option in ("--engine-order", "--top-order"):
        commands.choices["activity"].add_argument(option)
    shift_command = commands.choices["shift"]
    shift_command.add_argument("--openroad", default="openroad -no_splash -no_init -threads 4 -exit")
    shift_command.add_argument("--reference-only", action="store_true")
    shift_command.add_argument("--jobs", type=int, default=2)
    shift_command.add_argument("--load-cycles", type=int)
    shift_command.add_argument("--unload-cycles", type=int)
    for option in ("--db", "--spef", "--engine-db", "--engine-spef", "--engine-order", "--top-order"):
        shift_command.add_argument(option)
    fault = commands.add_parser("damage")
    fault.add_argument("--kind", required=True, choices=("output-x", "scan-tie"))
    fault.add_argument("--source", required=True)
    fault.add_argument("--target", required=True)
    fault.add_argument("--port", default="result_valid")
    arguments = parser.parse_args()

    check = {"xstate": "xstate", "shift": "shift", "bist": "bist", "activity": "activity",
             "damage": "damage"}[arguments.command]
    name = getattr(arguments, "variant", None) or getattr(arguments, "level", "")
    label = f"NETSIM {check} {name}".replace("  ", " ").strip()
    if getattr(arguments, "variant", None) and not arguments.variant.startswith(arguments.level + "-"):
        print(f"{label} FAIL: variant {arguments.variant} is no variant of {arguments.level}")
        sys.exit(1)
    start = time.time()
    try:
        message = {"xstate": xstate, "shift": shift, "bist": bist, "activity": activity,
                   "damage": damage}[arguments.command](arguments)
    except Failure as failure:
        print(f"{label} FAIL: {failure} ({time.time() - start:.0f} s)")
        sys.exit(1)
    except Exception as error:
        print(f"{label} FAIL: {type(error).__name__}: {error} ({time.time() - start:.0f} s)")
        sys.exit(1)
    if arguments.command == "damage":
        print(f"netsim: {message}")
    else:
        print(f"{label} PASS: {message} ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
