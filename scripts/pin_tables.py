# =============================================================================
# pin_tables.py : pin tables of the integration notes from a database
# =============================================================================

import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import level_db  # noqa: E402

EDGES = ("north", "south", "east", "west")


def bus_name(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: pin_tables.py DATABASE")
    block = level_db.load(sys.argv[1], "xcorr_top")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    ports = collections.OrderedDict()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            raise SystemExit(f"FAIL {bterm.getName()} has {len(boxes)} pin shapes")
        box = boxes[0]
        if box.yMax() == die.yMax():
            edge, low, high = "north", box.xMin(), box.xMax()
        elif box.yMin() == die.yMin():
            edge, low, high = "south", box.xMin(), box.xMax()
        elif box.xMax() == die.xMax():
            edge, low, high = "east", box.yMin(), box.yMax()
        elif box.xMin() == die.xMin():
            edge, low, high = "west", box.yMin(), box.yMax()
        else:
            raise SystemExit(f"FAIL {bterm.getName()} is on no edge")
        base, index = bus_name(bterm.getName())
        entry = ports.setdefault(base, {"edge": edge, "dir": bterm.getIoType(), "bits": [], "layers": collections.Counter()})
        if entry["edge"] != edge:
            raise SystemExit(f"FAIL {base} spans the {entry['edge']} and {edge} edges")
        entry["bits"].append((index, low / dbu, high / dbu))
        entry["layers"][box.getTechLayer().getName()] += 1
    for edge in EDGES:
        print(f"{edge} edge")
        for base, entry in ports.items():
            if entry["edge"] != edge:
                continue
            direction = {"INPUT": "in", "OUTPUT": "out"}.get(entry["dir"], entry["dir"].lower())
            indices = [bit[0] for bit in entry["bits"]]
            if indices[0] is None:
                name = base
                _, low, high = entry["bits"][0]
                span = f"{(low + high) / 2:,.2f}"
            else:
                name = f"{base}[{max(indices)}:{min(indices)}]"
                span = f"{min(bit[1] for bit in entry['bits']):,.2f} to {max(bit[2] for bit in entry['bits']):,.2f}"
            if len(entry["layers"]) == 1:
                layers = next(iter(entry["layers"]))
            else:
                layers = ", ".join(f"{layer} ({count})" for layer, count in sorted(entry["layers"].items()))
            print(f"  {name:<20} {direction:<4} {layers:<28} {span}")


main()
