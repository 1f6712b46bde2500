#!/usr/bin/env python3
# =============================================================================
# unit_cells.py : the top's own logic cells by unit
# =============================================================================

import json
import re
import sys

UNITS = [
    ("tile_fetch", "Tile fetch"),
    ("trajectory_fit", "Trajectory fit"),
    ("axil_registers", "Registers"),
    ("window_sequencer", "Window sequencer"),
    ("predictor_table", "Predictor"),
    ("result_queue", "Result queue"),
    ("pixel_passthrough", "Pass-through"),
    ("memory_bist", "Memory BIST"),
    ("clock_reset", "Clocking"),
]


def logic(types):
    """Cells that count as logic: no ABC buffer, tie, SRAM, engine or unit"""
    cells = flops = 0
    for name, count in types.items():
        name = name.lstrip("\\")
        if not name.startswith("sg13g2_") or name.startswith(("sg13g2_buf_", "sg13g2_tie")):
            continue
        cells += count
        if "df" in name or name.startswith("sg13g2_dl"):
            flops += count
    return cells, flops


def spares(path):
    """Spare cells and flops of the place stage's report. Ties are left out
    as in every other row, but the spare buffers count, since they are part
    of the pool and not synthesis's buffers."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"unit_cells: cannot read {path}: {error.strerror}")
    sections = [section.splitlines() for section in text.strip("\n").split("\n\n")]
    if len(sections) != 3:
        sys.exit(f"unit_cells: {path} has {len(sections)} sections, not 3")
    summary, kinds, centres = {}, {}, 0
    for line in sections[0]:
        found = re.match(r"^([a-z ]+?)\s{2,}(\S.*)$", line)
        if not found:
            sys.exit(f"unit_cells: {path}: unparsed line '{line}'")
        summary[found.group(1)] = found.group(2)
    for line in sections[1]:
        found = re.match(r"^(sg13g2_\w+)\s+(\d+)$", line)
        if not found:
            sys.exit(f"unit_cells: {path}: unparsed line '{line}'")
        kinds[found.group(1)] = int(found.group(2))
    for line in sections[2]:
        if not re.match(r"^\w+c\d+\s+-?[\d.]+\s+-?[\d.]+$", line):
            sys.exit(f"unit_cells: {path}: unparsed line '{line}'")
        centres += 1
    clusters = summary.get("spare clusters", "")
    total = summary.get("spare cells", "")
    if not clusters.isdigit() or not total.isdigit():
        sys.exit(f"unit_cells: {path} gives no spare clusters or spare cells")
    if int(clusters) != centres or int(total) != sum(kinds.values()) or not centres:
        sys.exit(f"unit_cells: {path}: {clusters} clusters and {total} cells against {centres} centres "
                 f"and {sum(kinds.values())} cells by kind")
    cells = sum(count for name, count in kinds.items() if not name.startswith("sg13g2_tie"))
    flops = sum(count for name, count in kinds.items() if "df" in name)
    return cells, flops


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unit_cells.py SYNTH_MODULES_JSON PLACE_SPARES_REPORT")
    try:
        with open(sys.argv[1]) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"unit_cells: cannot read {sys.argv[1]}: {error}")

    rows = []
    for module, label in UNITS:
        found = [value for name, value in modules.items() if name.lstrip("\\").split("$")[0] == module]
        if len(found) != 1:
            sys.exit(f"unit_cells: {len(found)} modules {module} in {sys.argv[1]}")
        rows.append((label, *logic(found[0]["num_cells_by_type"])))
    if "\\xcorr_top" not in modules:
        sys.exit(f"unit_cells: no module xcorr_top in {sys.argv[1]}")
    rows.append(("Top level", *logic(modules["\\xcorr_top"]["num_cells_by_type"])))

    spare_cells, spare_flops = spares(sys.argv[2])

    # Spares are placed after synthesis, so they stand below the total with
    # their share of it.
    total = sum(row[1] for row in rows)
    total_flops = sum(row[2] for row in rows)
    print(f"{'unit':20s} {'cells':>8s} {'flops':>8s} {'share':>7s}")
    for label, cells, flops in rows:
        print(f"{label:20s} {cells:8d} {flops:8d} {100.0 * cells / total:6.1f}%")
    print(f"{'all':20s} {total:8d} {total_flops:8d} {100.0:6.1f}%")
    print(f"{'Spare cells':20s} {spare_cells:8d} {spare_flops:8d} {100.0 * spare_cells / total:6.1f}%")
    print(f"{'all with spares':20s} {total + spare_cells:8d} {total_flops + spare_flops:8d} "
          f"{100.0 * (total + spare_cells) / total:6.1f}%")


if __name__ == "__main__":
    main()
