#!/usr/bin/env python3
# =============================================================================
# handoff_files.py : mode files, corner SPEF and IR results for hand-off
# =============================================================================
"""Usage:
  handoff_files.py modes LEVEL MODE
  handoff_files.py spef NOMINAL CORNER OUT
  handoff_files.py ir LEVEL BUILD OUT_DIR

LEVEL may name an ECO variant (xcorr_top-NAME), whose files are read
from its own build and sign-off folders and written under its level's name.
"""

import csv
import hashlib
import json
import os
import re
import shutil
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Sign-off's capacitance scale per corner, resistance unchanged
CAP_SCALE = {"slow": "1.12", "typ": "1", "fast": "0.88"}

SUPPLY_V = 1.20
POWER_FACTOR = 1.25


def fail(text):
    print(f"handoff_files: {text}", file=sys.stderr)
    sys.exit(1)


def shown(path):
    """A path as the project names it."""
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

def modes(level, mode):
    config = tomllib.loads(read_text(os.path.join(ROOT, "signoff", f"{level}.toml")))
    files = [entry["sdc"] for entry in config.get("mode", []) if entry.get("name") == mode]
    if len(files) != 1 or not files[0]:
        fail(f"signoff/{level}.toml has no single mode {mode}")
    for name in files[0]:
        if not os.path.isfile(os.path.join(ROOT, name)):
            fail(f"{name} of mode {mode} is missing")
    print(" ".join(files[0]))


# -----------------------------------------------------------------------------
# SPEF
# -----------------------------------------------------------------------------

def spef(nominal, corner, out):
    if corner not in CAP_SCALE:
        fail(f"unknown corner {corner}")
    text = read_text(nominal)
    scaled, count = re.subn(r"^\*C_UNIT 1 PF$", f"*C_UNIT {CAP_SCALE[corner]} PF", text, count=1, flags=re.M)
    if count != 1:
        fail(f"{nominal} has no capacitance unit of 1 PF")
    with open(out + ".new", "w") as handle:
        handle.write(scaled)
    os.replace(out + ".new", out)


# -----------------------------------------------------------------------------
# IR results
# -----------------------------------------------------------------------------

def grid_log(path):
    """Worst drop in volts and total power in watts of one analyze_power_grid run."""
    text = read_text(path)
    drop = re.search(r"^Worstcase IR drop:\s*(\S+) V", text, re.M)
    power = re.search(r"^Total power\s*:\s*(\S+) W", text, re.M)
    if not drop or not power:
        fail(f"{path} gives no worst drop or total power")
    return float(drop.group(1)), float(power.group(1))


def same_file(first, second):
    """Two paths, relative to the project's root or absolute, of one file"""
    return os.path.realpath(os.path.join(ROOT, first)) == os.path.realpath(os.path.join(ROOT, second))


def functional(level, build, odb):
    """Sign-off's drop of the functional workload, on this database only."""
    folder = os.path.join(build, "signoff", level)
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        copy = os.path.join(folder, "layout", "final.odb")
        other = os.path.isfile(copy) and sha256(copy) != sha256(odb)
        return None, (f"{shown(report_path)} is missing, so sign-off's last run did not finish"
                      + (", and it ran on another database" if other else ""))
    report = json.loads(read_text(report_path))
    key = f"build/{level}/6_final.odb"
    if report.get("inputs", {}).get(key) != sha256(odb):
        return None, f"sign-off's last run in {folder} read another {key}"
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        return None, f"{report_path} holds no ir result"
    power = report.get("figures", {}).get("power_mw")
    total = [item.get("text", "") for item in report["checks"].get("power", {}).get("items", [])
             if item.get("name") == "total"]
    if not isinstance(power, (int, float)) or len(total) != 1:
        return None, f"{report_path} gives no workload power"
    rails = {}
    for rail in ("VDD", "VSS"):
        drop, watts = grid_log(os.path.join(folder, "ir", f"{rail}.log"))
        voltage_map = os.path.join(folder, "ir", f"{rail}.voltage.csv")
        if not os.path.isfile(voltage_map):
            return None, f"{voltage_map} is missing"
        if abs(1e3 * watts - power) > 0.01 * power:
            return None, f"the {rail} grid drew {1e3 * watts:.3f} mW against {power:.3f} mW of the workload"
        rails[rail] = (power, 1e3 * drop, voltage_map)
    basis = (f"sign-off ir check ({check['status']}), activity of the bench's workload run, {total[0]}; "
             f"supply at the level's own pins")
    return (rails, basis, shown(report_path)), None


def shift(level, build, odb):
    """The project's shift-workload drop, if run on this database."""
    report_path = os.path.join(build, "ir_shift", f"{level}.txt")
    if not os.path.isfile(report_path):
        return None, f"{report_path} is missing"
    text = read_text(report_path)
    # The report names its database as make gave it: build/LEVEL/6_final.odb,
    # or its path under another BUILD.
    found = re.search(r"^database\s+(\S+)$", text, re.M)
    if not found or (os.path.normpath(found.group(1)) != f"build/{level}/6_final.odb"
                     and not same_file(found.group(1), odb)):
        return None, f"{report_path} names no database build/{level}/6_final.odb or {shown(odb)}"
    if os.path.getmtime(report_path) < os.path.getmtime(odb):
        return None, f"{report_path} is older than {odb}"
    power = re.search(r"^power_mw\s+([0-9.]+)$", text, re.M)
    result = re.search(r"^result\s+(PASS|FAIL)$", text, re.M)
    if not power or not result:
        return None, f"{report_path} gives no power_mw or result"
    rails = {}
    for rail in ("VDD", "VSS"):
        row = re.search(rf"^{rail}\s+([0-9.]+) mV\s+([0-9.]+) %$", text, re.M)
        voltage_map = os.path.join(build, "ir_shift", f"{level}.{rail}.voltage.csv")
        if not row or not os.path.isfile(voltage_map):
            return None, f"{report_path} or its {rail} map gives no drop"
        rails[rail] = (float(power.group(1)), float(row.group(1)), voltage_map)
    basis = (f"make ir-shift-{level} ({result.group(1)}), set activity, so an estimate, "
             f"at the typ corner; supply at the level's own pins")
    if level.split("-")[0] == "xcorr_top":
        basis += "; each engine drawn as one load at its TopMetal1 pins"
    return (rails, basis, shown(report_path)), None


def ir(level, build, out_dir):
    design = level.split("-")[0]
    odb = os.path.join(build, level, "6_final.odb")
    if not os.path.isfile(odb):
        fail(f"{odb} is missing")
    limits = tomllib.loads(read_text(os.path.join(ROOT, "signoff", f"{design}.limits.toml")))
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(limit, (int, float)) or limit <= 0:
        fail(f"signoff/{design}.limits.toml gives no ir_drop_pct")

    os.makedirs(out_dir, exist_ok=True)
    for name in os.listdir(out_dir):
        if re.match(rf"{design}_ir(_\w+\.csv|\.txt|\.incomplete\.txt)$", name):
            os.remove(os.path.join(out_dir, name))
    rows, notes, missing = [], [], []
    for workload, reader in (("functional", functional), ("shift", shift)):
        found, reason = reader(level, build, odb)
        if found is None:
            missing.append(workload)
            notes.append(f"{workload}: MISSING, {reason}")
            continue
        rails, basis, source = found
        notes.append(f"{workload}: {basis}; from {source}")
        for rail, (power_mw, drop_mv, voltage_map) in rails.items():
            drop_pct = 100.0 * drop_mv / 1e3 / SUPPLY_V
            rows.append((workload, rail, power_mw, drop_mv, drop_pct, POWER_FACTOR * drop_pct, limit))
            target = os.path.join(out_dir, f"{design}_ir_{workload}_{rail}.csv")
            shutil.copyfile(voltage_map, target)
            with open(target) as handle:
                header = next(csv.reader(handle), [])
            if header[-1:] != ["Voltage"]:
                fail(f"{voltage_map} is no voltage map")

    # An incomplete table is kept under its own name, so that make never takes it for the view.
    table = os.path.join(out_dir, f"{design}_ir{'.incomplete' if missing else ''}.txt")
    with open(table, "w") as handle:
        handle.write(f"# {level} static IR drop per rail at {SUPPLY_V:.2f} V\n")
        handle.write(f"# {'workload':<10} {'rail':<4} {'power_mw':>9} {'drop_mv':>8} {'drop_pct':>8} "
                     f"{'at_1.25_pct':>11} {'limit_pct':>9}\n")
        for row in rows:
            handle.write(f"{row[0]:<12} {row[1]:<4} {row[2]:9.3f} {row[3]:8.3f} {row[4]:8.4f} "
                         f"{row[5]:11.4f} {row[6]:9.2f}\n")
        handle.write("#\n# The limit is the level's share at the measured power. Static drop scales with\n"
                     "# the current, so at_1.25_pct is drop_pct times 1.25, not a run of its own.\n")
        for note in notes:
            handle.write(f"# {note}\n")
    if missing:
        fail(f"{level}: no IR result of the {' and '.join(missing)} workload on this database, see {table}")


def main(arguments):
    commands = {"modes": (modes, 2), "spef": (spef, 3), "ir": (ir, 3)}
    if not arguments or arguments[0] not in commands or len(arguments) - 1 != commands[arguments[0]][1]:
        print(__doc__, file=sys.stderr)
        return 2
    commands[arguments[0]][0](*arguments[1:])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
