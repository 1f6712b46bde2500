#!/usr/bin/env python3
# =============================================================================
# unit_cells.py : the top's own logic cells by unit
# =============================================================================

import json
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


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py SYNTH_MODULES_JSON")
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

    total = sum(row[1] for row in rows)
    print(f"{'unit':20s} {'cells':>8s} {'flops':>8s} {'share':>7s}")
    for label, cells, flops in rows:
        print(f"{label:20s} {cells:8d} {flops:8d} {100.0 * cells / total:6.1f}%")
    print(f"{'all':20s} {total:8d} {sum(row[2] for row in rows):8d} {100.0:6.1f}%")


if __name__ == "__main__":
    main()
