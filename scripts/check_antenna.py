#!/usr/bin/env python3
# =============================================================================
# check_antenna.py : antenna report against the project's ratio limit
# =============================================================================
"""Usage: check_antenna.py REPORT LOG

REPORT is the .lyrdb of the kit's antenna deck, or of its strict copy, and
LOG the run's output. An Ant.b item stands when its cumulative ratio is at
most 220, and fails above that. An item of any other antenna rule fails.
Exits 1 on a failing item, and 2 when the report or log is missing or
cannot be read, an item does not parse or lacks its ratio, a category is
unknown, a rule category is missing, or the log holds an error. The report
holds no net names, so each item is given by its gate's centre, in the top
cell's frame through the first placement of its cell, and by that cell.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_lyrdb import read_log, read_report, where  # noqa: E402

KIT_RATIO = 200.0         # Ant.b, the deck flags from here
ACCEPTED_RATIO = 220.0

# Cumulative ratio that each category's items carry
METAL_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_RATIOS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
RATIO_TAGS = {f"Ant.{rule}_{layer}": tag for rules, table in (("be", METAL_RATIOS), ("df", VIA_RATIOS))
              for rule in rules for layer, tag in table.items()}
PLAIN = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
CATEGORIES = PLAIN[:2] + list(RATIO_TAGS) + PLAIN[2:]


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    report = read_report(sys.argv[1])
    problems = report.problems + read_log(sys.argv[2], ["Ant.a", "Ant.i"])
    if report.top:
        problems += [f"unknown category {name}" for name in report.categories if name not in CATEGORIES]
        problems += [f"no category {name} in the report" for name in CATEGORIES if name not in report.categories]

    # Items by verdict
    failing, standing = [], []
    for item in report.items:
        if not item.location or item.category not in CATEGORIES:
            continue
        tag = RATIO_TAGS.get(item.category)
        ratio = item.numbers.get(tag)
        if tag and ratio is None:
            problems.append(f"{item.category} item without {tag}, {where(item)}")
        elif item.category.startswith("Ant.b_") and ratio < KIT_RATIO:
            problems.append(f"{item.category} item at ratio {ratio:.2f}, under the deck's own limit, {where(item)}")
        elif item.category.startswith("Ant.b_") and ratio <= ACCEPTED_RATIO:
            standing.append((item, ratio))
        else:
            failing.append((item, ratio))

    for category in report.categories:
        count = sum(1 for item in report.items if item.category == category)
        fails = sum(1 for item, _ in failing if item.category == category)
        stands = sum(1 for item, _ in standing if item.category == category)
        print(f"{category:<16} items {count:5}  failing {fails:5}  standing {stands:5}")
    for label, items in (("FAIL ", failing), ("STAND", standing)):
        for item, ratio in items:
            ratio_text = f" ratio {ratio:.2f}" if ratio is not None else ""
            print(f"{label} {item.category}{ratio_text} {where(item)}")
    for problem in problems:
        print(f"ERROR {problem}")

    print(f"{len(failing)} failing, {len(standing)} standing up to ratio {ACCEPTED_RATIO:.0f}, {len(problems)} problems")
    sys.exit(2 if problems else 1 if failing else 0)


main()
