#!/usr/bin/env python3
# =============================================================================
# wires.py : wire length by layer of the nets an ECO changed
# =============================================================================
"""Usage: wires.py START.def ECO.def OUT

Lists every net whose connections or wires differ between the two DEFs, with
its routed length on each layer and its via count in the ECO's DEF, and stops
on a DEF without a NETS section."""

import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def nets(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"wires.py: no NETS section in {path}")
    result = {}
    for chunk in text[start:end].split(";")[1:]:
        chunk = chunk.strip()
        match = re.match(r"-\s+(\S+)", chunk)
        if not match:
            continue
        routed = chunk.find("+ ROUTED")
        connections = chunk[:routed] if routed >= 0 else chunk
        wiring = chunk[routed:] if routed >= 0 else ""
        result[match.group(1)] = (connections, wiring)
    return units, result


def lengths(wiring, units):
    by_layer = defaultdict(float)
    vias = 0
    for segment in re.split(r"\+ ROUTED|\bNEW\b", wiring):
        tokens = segment.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        for x, y in POINT.findall(segment):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            by_layer[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
        tail = segment.rsplit(")", 1)[-1].split()
        if tail and not tail[0].startswith("RECT") and tail[0] != "VIRTUAL":
            vias += 1
    return by_layer, vias


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    _, before = nets(sys.argv[1])
    units, after = nets(sys.argv[2])
    rows = []
    for name, (connections, wiring) in sorted(after.items()):
        old = before.get(name)
        if old == (connections, wiring):
            continue
        kind = "new" if old is None else ("pins" if old[0] != connections else "wires")
        by_layer, vias = lengths(wiring, units)
        rows.append((name, kind, by_layer, vias))
    with open(sys.argv[3], "w") as handle:
        handle.write(f"{'net':40s} {'change':6s} {'length_um':>10s} {'vias':>5s}  layers\n")
        for name, kind, by_layer, vias in rows:
            layers = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(by_layer.items()))
            handle.write(f"{name:40s} {kind:6s} {sum(by_layer.values()):10.1f} {vias:5d}  {layers}\n")
        handle.write(f"{len(rows)} nets changed\n")


if __name__ == "__main__":
    main()
