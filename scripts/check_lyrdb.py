#!/usr/bin/env python3
# =============================================================================
# check_lyrdb.py : KLayout DRC report with no items allowed
# =============================================================================
"""Usage: check_lyrdb.py REPORT LOG RULE...

REPORT is the .lyrdb that a KLayout deck wrote and LOG its run's output.
Each RULE must show as started in the log and as a category of the report.
Exits 1 on any item, and 2 when the report or log is missing or cannot be
read, an item does not parse, the log holds an error, or a RULE did not run.
"""

import math
import re
import sys
import xml.etree.ElementTree as ElementTree

POINT = re.compile(r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?),(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)")
VALUE = re.compile(r"^(?:\[#?([^\]]+)\]\s*)?([a-z][a-z-]*):\s*(.*)$")
TRANS = re.compile(r"^([rm])(\d+)(?:\s+\*([\d.eE+-]+))?\s+(-?[\d.eE+-]+),(-?[\d.eE+-]+)$")
ERROR = re.compile(r"\berror\b", re.IGNORECASE)


class Item:
    def __init__(self, category, cell):
        self.category = category
        self.cell = cell
        self.multiplicity = 1
        self.shapes = []
        self.numbers = {}
        self.location = None


class Report:
    def __init__(self):
        self.top = None
        self.categories = []
        self.items = []
        self.problems = []


def category_names(node, prefix=""):
    names = []
    for category in node.findall("category"):
        name = prefix + category.findtext("name", "")
        names.append(name)
        children = category.find("categories")
        if children is not None:
            names += category_names(children, name + ".")
    return names


def transform(trans, point):
    """Point through a KLayout transformation string (r90 *1 10,20)."""
    match = TRANS.match(trans.strip())
    if not match:
        raise ValueError(f"transformation '{trans}'")
    kind, angle, magnification, dx, dy = match.groups()
    angle = math.radians(float(angle))
    scale = float(magnification) if magnification else 1.0
    x, y = point
    if kind == "r":
        x, y = x * math.cos(angle) - y * math.sin(angle), x * math.sin(angle) + y * math.cos(angle)
    else:
        x, y = x * math.cos(2 * angle) + y * math.sin(2 * angle), x * math.sin(2 * angle) - y * math.cos(2 * angle)
    return (scale * x + float(dx), scale * y + float(dy))


def to_top(report, parents, cell, point):
    """Point in the top cell's frame through each cell's first reference."""
    for _ in range(64):
        if cell == report.top:
            return point
        if cell not in parents:
            raise ValueError(f"cell {cell} has no reference to the top cell")
        parent, trans = parents[cell]
        point = transform(trans, point)
        cell = parent
    raise ValueError(f"cell {cell} is nested too deep")


def read_report(path):
    report = Report()
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        report.problems.append(f"cannot read {path}: {error}")
        return report
    if root.tag != "report-database":
        report.problems.append(f"{path} is not a report database")
        return report
    report.top = root.findtext("top-cell")
    if not report.top:
        report.problems.append(f"{path} names no top cell")

    # Cells and their first reference
    parents = {}
    for cell in root.iterfind("cells/cell"):
        name = cell.findtext("name", "")
        variant = cell.findtext("variant") or ""
        key = f"{name}:{variant}" if variant else name
        reference = cell.find("references/ref")
        if reference is not None:
            parents[key] = (reference.findtext("parent", ""), reference.findtext("trans", ""))

    categories = root.find("categories")
    report.categories = category_names(categories) if categories is not None else []

    # Items
    for node in root.iterfind("items/item"):
        category = (node.findtext("category") or "").strip().strip("'")
        cell = (node.findtext("cell") or "").strip()
        item = Item(category, cell)
        report.items.append(item)
        if category not in report.categories:
            report.problems.append(f"item in unlisted category '{category}'")
        try:
            item.multiplicity = int(node.findtext("multiplicity") or 1)
            for value in node.iterfind("values/value"):
                match = VALUE.match((value.text or "").strip())
                if not match:
                    raise ValueError(f"value '{value.text}'")
                tag, kind, text = match.groups()
                if kind == "float":
                    item.numbers[tag] = float(text)
                elif kind in ("polygon", "box", "edge", "edge-pair", "path", "text"):
                    item.shapes.append(text)
            points = [(float(x), float(y)) for shape in item.shapes for x, y in POINT.findall(shape)]
            if not points:
                raise ValueError("no shape")
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            item.location = to_top(report, parents, cell, centre)
        except ValueError as error:
            report.problems.append(f"unparsed item in {category or 'no category'}, cell {cell}: {error}")
    return report


def read_log(path, started):
    """Problems in a deck's log: errors, and rules that never started."""
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        return [f"cannot read {path}: {error}"]
    problems = [f"log: {line.strip()}" for line in lines if ERROR.search(line)]
    for rule in started:
        if not any(line.endswith(f"Executing rule {rule}") for line in lines):
            problems.append(f"log shows no start of rule {rule}")
    return problems


def where(item):
    x, y = item.location
    text = f"at ({x:.3f}, {y:.3f}) cell {item.cell}"
    return text + (f" x{item.multiplicity}" if item.multiplicity > 1 else "")


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    path, log, rules = sys.argv[1], sys.argv[2], sys.argv[3:]
    report = read_report(path)
    problems = report.problems + read_log(log, rules)
    problems += [f"no category {rule} in the report" for rule in rules
                 if report.top and rule not in report.categories]

    for category in report.categories:
        count = sum(1 for item in report.items if item.category == category)
        print(f"{category:<16} items {count}")
    failing = [item for item in report.items if item.location]
    for item in failing:
        print(f"FAIL  {item.category} {where(item)}")
    for problem in problems:
        print(f"ERROR {problem}")

    print(f"{len(report.items)} items, {len(problems)} problems")
    sys.exit(2 if problems else 1 if report.items else 0)


if __name__ == "__main__":
    main()
