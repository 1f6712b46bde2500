#!/usr/bin/env -S openroad -python -no_splash -exit
# =============================================================================
# check_floorplan.py : placed level against its floorplan and scan targets
# =============================================================================
"""Usage: openroad -python -no_splash -exit scripts/check_floorplan.py LEVEL DATABASE [--final] [--order FILE]

Reads the level's views from flow/LEVEL/setup.tcl and exits 1 on any miss.
With --final the database is the routed one, and the hold buffers' share of
the cell area is held to its limit too. With --order the chains' order is
written to FILE, the scan chain order hand-off.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from level_db import ROOT, Report, load  # noqa: E402
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Targets
MAX_CHAIN = 1100          # flops per chain over all five groups
REPAIR_POINTS = 8.0       # utilization that placement repair may add
MAX_CHANNEL_UM = 50.0
MAX_HOLD_SHARE = 8.0      # percent of cell area, fill left out
TOP_LAYER = {"xcorr_engine": "Metal5", "xcorr_top": "TopMetal1"}
SUPPLY_LAYER = {"xcorr_engine": "TopMetal1", "xcorr_top": "TopMetal2"}


def settings(level):
    """Numbers and names set in the level's setup.tcl."""
    values = {}
    with open(os.path.join(ROOT, "flow", level, "setup.tcl")) as handle:
        for line in handle:
            found = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
            if found:
                values[found.group(1)] = found.group(2)
    return values


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(master):
    return master.getWidth() * master.getHeight()


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax()


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()]


def check_keepouts(report, block, halo):
    """No cell within the halo of an SRAM."""
    margin = int(round(halo * block.getDbUnitsPerMicron()))
    for macro in macros(block):
        if not macro.getMaster().getName().startswith("RM_IHPSG13"):
            continue
        box = macro.getBBox()
        x0, y0 = box.xMin() - margin, box.yMin() - margin
        x1, y1 = box.xMax() + margin, box.yMax() + margin
        inside = [cell.getName() for cell in cells(block) if overlaps(cell.getBBox(), x0, y0, x1, y1)]
        report.check(not inside, f"keep-out {halo:g} um around {macro.getName()}: {len(inside)} cells inside")


def check_corridors(report, block, macro_names):
    """Two blocked corridors beside the search SRAMs, with no cell in them."""
    dbu = block.getDbUnitsPerMicron()
    srams = [inst.getBBox() for inst in macros(block) if any(re.search(name, inst.getName()) for name in macro_names)]
    low = min(box.yMin() for box in srams)
    high = max(box.yMax() for box in srams)
    corridors = [blockage.getBBox() for blockage in block.getBlockages()
                 if blockage.getBBox().yMin() <= low and blockage.getBBox().yMax() >= high]
    report.check(len(corridors) == 2, f"corridors beside the search SRAMs: {len(corridors)} of 2")
    for box in corridors:
        inside = [cell.getName() for cell in cells(block)
                  if overlaps(cell.getBBox(), box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        width = (box.xMax() - box.xMin()) / dbu
        report.check(not inside, f"corridor {width:.1f} um wide at x {box.xMin() / dbu:.1f}: "
                                 f"{len(inside)} cells inside {inside[:3]}")


def pin_side(block, bterm):
    die = block.getDieArea()
    sides = set()
    for pin in bterm.getBPins():
        box = pin.getBBox()
        if box.yMax() >= die.yMax():
            sides.add("north")
        if box.yMin() <= die.yMin():
            sides.add("south")
        if box.xMin() <= die.xMin():
            sides.add("west")
        if box.xMax() >= die.xMax():
            sides.add("east")
    return sides


def check_pins(report, block, rules, top_layer):
    top_index = LAYERS.index(top_layer)
    wrong = []
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((side for pattern, side in rules if re.match(pattern, name)), None)
        if side is None or side not in pin_side(block, bterm):
            wrong.append(name)
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if LAYERS.index(box.getTechLayer().getName()) > top_index:
                    high.append(name)
    report.check(not wrong, f"pin sides: {len(wrong)} pins off their edge {wrong[:4]}")
    report.check(not high, f"pin layers up to {top_layer}: {len(high)} pins above")


def check_supply_pins(report, block, layer):
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        layers = set()
        if bterm is not None:
            for pin in bterm.getBPins():
                layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
        report.check(layers == {layer}, f"supply pins of {name} on {layer}: {sorted(layers) or 'none'}")


def scan_driver(net):
    """The scan flop that drives a net, through repair buffers."""
    while net is not None:
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0]
        if inst.findITerm("SCD") is not None:
            return inst
        if not re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
            return None
        net = inst.findITerm("A").getNet()
    return None


def chain_input(flop):
    """The port or pin that feeds a chain's first flop, through its buffers."""
    net = flop.findITerm("SCD").getNet()
    while net is not None:
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return "?"
        inst = drivers[0].getInst()
        if not re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
            return f"{inst.getName()}/{drivers[0].getMTerm().getName()}"
        net = inst.findITerm("A").getNet()
    return "?"


def trace_chains(block):
    """The scan chains, followed from flop to flop through SCD, each as its
    input and its flops in shift order."""
    flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    following = {}
    starts = []
    for flop in flops:
        driver = scan_driver(flop.findITerm("SCD").getNet())
        if driver is None:
            starts.append(flop)
        else:
            following.setdefault(driver.getName(), []).append(flop)
    chains = []
    for flop in starts:
        order = [chain_input(flop)]
        while flop is not None:
            order.append(flop.getName())
            after = following.get(flop.getName(), [])
            flop = after[0] if after else None
        chains.append(order)
    return flops, [len(chain) - 1 for chain in chains], chains


def write_scan_order(path, chains):
    """Hand-off file: one line per flop, chain by chain in the order of their inputs."""
    with open(path, "w") as handle:
        handle.write("# scan chain order: chain input, position, flop (first flop nearest the input)\n")
        for chain in sorted(chains, key=lambda chain: chain[0]):
            for position, flop in enumerate(chain[1:]):
                handle.write(f"{chain[0]} {position} {flop}\n")


def check_scan(report, block, chains, other_segments=0):
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"sg13g2_df", inst.getMaster().getName())]
    report.check(not plain, f"scan flops: {len(plain)} plain flops left {plain[:3]}")
    flops, lengths, traced = trace_chains(block)
    check_scan.chains = traced
    unlinked = [flop.getName() for flop in flops
                if flop.findITerm("SCD").getNet() is None or flop.findITerm("SCE").getNet() is None]
    report.check(not unlinked, f"scan pins: {len(unlinked)} flops with SCD or SCE open")
    report.check(len(lengths) == chains, f"scan chains: {len(lengths)} of {chains}")
    if lengths:
        longest = max(lengths) + other_segments
        report.check(longest <= MAX_CHAIN,
                     f"longest chain over all groups: {longest} flops (limit {MAX_CHAIN})")
        report.check(max(lengths) - min(lengths) <= 1, f"chain balance: {min(lengths)} to {max(lengths)} flops")
    return lengths


def engine(report, block, values):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = sum(area(inst.getMaster()) for inst in block.getInsts() if not inst.getMaster().isFiller())
    utilization = 100.0 * used / core_area
    target = 100.0 * float(values["core_utilization"])
    report.check(target - 1.0 <= utilization <= target + REPAIR_POINTS,
                 f"utilization {utilization:.1f}% against a start of {target:g}%")

    check_keepouts(report, block, float(values["macro_halo"]))
    check_corridors(report, block, [r"g_bank\\?\[0\\?\]\.u_search\.", r"g_bank\\?\[1\\?\]\.u_search\."])

    # The search SRAMs stand back to back, pins outward: A's north, B's south.
    expected = [(r"u_unload\.u_plane\.", "MX"), (r"g_bank\\?\[0\\?\]\.u_search\.", "MX"),
                (r"g_bank\\?\[1\\?\]\.u_search\.", "R0"), (r"u_tile_buffer\.u_base\.", "MX")]
    heights = []
    for pattern, orientation in expected:
        found = [inst for inst in macros(block) if re.search(pattern, inst.getName())]
        ok = len(found) == 1 and found[0].getOrient() == orientation
        report.check(ok, f"macro {pattern} is one, {orientation}: "
                         f"{[(inst.getName(), inst.getOrient()) for inst in found]}")
        heights.append(found[0].getBBox().yMin() if found else 0)
    report.check(heights == sorted(heights, reverse=True), "SRAM stack from north: plane, search A, search B, base")

    rules = [(r"^scan_in", "west"), (r"^scan_out", "east"), (r".", "north")]
    check_pins(report, block, rules, values["max_signal_layer"])
    report.check(values["max_signal_layer"] == TOP_LAYER["xcorr_engine"],
                 f"routing layers up to {values['max_signal_layer']}")
    check_supply_pins(report, block, SUPPLY_LAYER["xcorr_engine"])

    chains = len([bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")])
    check_scan(report, block, chains)


def top(report, block, values):
    dbu = block.getDbUnitsPerMicron()
    engines = sorted((inst for inst in macros(block) if inst.getMaster().getName() == "xcorr_engine"),
                     key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in engines]
    report.check(names == ["u_engine1", "u_engine2", "u_engine3", "u_engine4"], f"engines west to east: {names}")
    report.check(all(inst.getOrient() == "R0" for inst in engines), "engines all R0")
    for west, east in zip(engines, engines[1:]):
        gap = microns(block, east.getBBox().xMin() - west.getBBox().xMax())
        report.check(0 < gap <= MAX_CHANNEL_UM, f"channel {west.getName()} to {east.getName()}: {gap:.1f} um")
        inside = [cell.getName() for cell in cells(block)
                  if overlaps(cell.getBBox(), west.getBBox().xMax(), west.getBBox().yMin(),
                              east.getBBox().xMin(), west.getBBox().yMax())]
        report.check(not inside, f"channel {west.getName()} to {east.getName()} plain: {len(inside)} cells")

    srams = [inst for inst in macros(block) if inst.getMaster().getName().startswith("RM_IHPSG13")]
    report.check(all(inst.getOrient() == "R0" for inst in srams), "SRAMs R0, pins facing the band")
    band_bottom = max(inst.getBBox().yMax() for inst in engines)
    report.check(all(inst.getBBox().yMin() > band_bottom for inst in srams), "SRAMs in the band")

    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    report.check(abs(ratio - 1.5) < 0.01, f"die {microns(block, die.dx()):.0f} x {microns(block, die.dy()):.0f} um, ratio {ratio:.3f}")

    core = block.getCoreArea()
    band_area = core.dx() * (core.yMax() - band_bottom)
    used = sum(area(inst.getMaster()) for inst in block.getInsts()
               if not inst.getMaster().isFiller() and inst.getMaster().getName() != "xcorr_engine")
    utilization = 100.0 * used / band_area
    target = 100.0 * float(values["band_utilization"])
    report.check(utilization <= target + REPAIR_POINTS,
                 f"band utilization {utilization:.1f}% against a start of {target:g}%")

    check_keepouts(report, block, float(values["macro_halo"]))

    rules = [(r"^(m_axi_|m_axis_|s_axil_|core_clk$|core_rst_n$)", "north"),
             (r"^(pix_in_|pix_clk$|pix_rst_n$)", "west"), (r"^pix_out_", "east"),
             (r"^(scan_|test_mode$)", "south")]
    check_pins(report, block, rules, values["max_signal_layer"])
    report.check(values["max_signal_layer"] == TOP_LAYER["xcorr_top"],
                 f"routing layers up to {values['max_signal_layer']}")
    check_supply_pins(report, block, SUPPLY_LAYER["xcorr_top"])
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        count = len(list(bterm.getBPins())) if bterm is not None else 0
        report.check(count == 6, f"supply taps of {name}: {count}")

    engine_report = os.path.join(ROOT, "build", "xcorr_engine", "3_place_scan.txt")
    if not os.path.isfile(engine_report):
        raise SystemExit(f"FAIL cannot read {engine_report}")
    with open(engine_report) as handle:
        segment = max(int(line.split()[1]) for line in handle if line.split()[0].isdigit())
    chains = len([iterm for iterm in engines[-1].getITerms() if iterm.getMTerm().getName().startswith("scan_out")])
    check_scan(report, block, chains, other_segments=4 * segment)


def check_hold_share(report, block):
    """Hold buffers, which the repair names hold*, against the cell area."""
    total = 0
    hold = 0
    count = 0
    for inst in cells(block):
        size = area(inst.getMaster())
        total += size
        if inst.getName().startswith("hold"):
            hold += size
            count += 1
    share = 100.0 * hold / total if total else 100.0
    report.check(share < MAX_HOLD_SHARE,
                 f"hold buffers: {count}, {share:.2f}% of cell area (limit {MAX_HOLD_SHARE:g}%)")


def main():
    order_file = None
    if "--order" in sys.argv:
        order_file = sys.argv[sys.argv.index("--order") + 1]
        sys.argv[sys.argv.index("--order"):sys.argv.index("--order") + 2] = []
    arguments = [argument for argument in sys.argv[1:] if argument != "--final"]
    if len(arguments) != 2 or arguments[0] not in ("xcorr_engine", "xcorr_top"):
        raise SystemExit(__doc__)
    level, path = arguments
    block = load(path, level)
    report = Report()
    (engine if level == "xcorr_engine" else top)(report, block, settings(level))
    if "--final" in sys.argv:
        check_hold_share(report, block)
    if order_file:
        write_scan_order(order_file, check_scan.chains)
    print(f"{report.misses} misses")
    sys.exit(1 if report.misses else 0)


main()
