#!/usr/bin/env python3
# =============================================================================
# check_flat.py : flat timing reports against the specification's limits
# =============================================================================
"""Usage: check_flat.py REPORT...

Each REPORT is written by scripts/flat_timing.tcl for one mode and corner.
Checks, in each report: setup and hold slack at least 0; the skew within
each clock group at most 0.6 ns; in shift mode each gap between the
windows of adjacent groups, the wrap-around pair included, at least 1.5 ns;
and no driver whose net the parasitics leave wholly or partly without wires.
A report that is missing, has no slack or window lines, or has a line that
does not parse fails. Exits 1 on any miss.
"""

import re
import sys

MAX_SKEW_NS = 0.6
MIN_GAP_NS = 1.5
GROUPS = {"top", "u_engine1", "u_engine2", "u_engine3", "u_engine4"}


def check(path):
    misses = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [f"{path}: {error}"]
    header = re.match(r"# flat timing, mode (\w+), corner (\w+)$", lines[0]) if lines else None
    if not header:
        return [f"{path}: no header"]
    mode, corner = header.groups()
    slacks, windows, gaps, annotation = {}, {}, [], None
    for line in lines[1:]:
        fields = line.split()
        try:
            if fields[0] == "slack":
                slacks[fields[1]] = float(fields[2])
            elif fields[0] == "window":
                windows[fields[1]] = float(fields[5])
            elif fields[0] == "gap":
                gaps.append((fields[1], fields[2], float(fields[3])))
            elif fields[0] == "annotation" and fields[1:6:2] == ["unannotated", "partial", "unloaded"]:
                annotation = (int(fields[2]), int(fields[4]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            misses.append(f"{path}: unparsed line '{line}'")
    where = f"{mode} {corner}"
    for kind in ("setup", "hold"):
        if kind not in slacks:
            misses.append(f"{where}: no {kind} slack")
        elif slacks[kind] < 0.0:
            misses.append(f"{where}: {kind} slack {slacks[kind]:.3f} ns")
    if annotation is None:
        misses.append(f"{where}: no annotation line")
    elif sum(annotation):
        misses.append(f"{where}: {annotation[0]} drivers without parasitics, {annotation[1]} partly without")
    expected = GROUPS if mode != "func" else {"top"} | (GROUPS & set(windows))
    for group in sorted(expected):
        if group not in windows:
            misses.append(f"{where}: no window for {group}")
        elif windows[group] > MAX_SKEW_NS:
            misses.append(f"{where}: skew in {group} {windows[group]:.3f} ns (limit {MAX_SKEW_NS})")
    if mode == "shift":
        if len(gaps) != 5:
            misses.append(f"{where}: {len(gaps)} gaps of 5")
        for before, after, gap in gaps:
            if gap < MIN_GAP_NS:
                misses.append(f"{where}: gap {before} to {after} {gap:.3f} ns (limit {MIN_GAP_NS})")
    print(f"{where}: setup {slacks.get('setup', float('nan')):.3f}, hold {slacks.get('hold', float('nan')):.3f}, "
          + ", ".join(f"skew {group} {windows[group]:.3f}" for group in sorted(windows))
          + "".join(f", gap {before}-{after} {gap:.3f}" for before, after, gap in gaps))
    return misses


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    misses = []
    for path in sys.argv[1:]:
        misses += check(path)
    for miss in misses:
        print("FAIL  " + miss)
    print(f"{len(misses)} misses")
    sys.exit(1 if misses else 0)


main()
