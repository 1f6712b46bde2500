#!/usr/bin/env -S openroad -python -no_splash -exit
# =============================================================================
# check_floorplan.py : placed level against its floorplan and scan targets
# =============================================================================
"""Usage: openroad -python -no_splash -exit scripts/check_floorplan.py LEVEL DATABASE [--final] [--order FILE]
         [--spares-used FILE]

Reads the level's views from flow/LEVEL/setup.tcl and exits 1 on any miss.
With --final the database is the routed one, and the hold cells' share of
the cell area is held to its limit too. With --order the chains' order is
written to FILE, the scan chain order hand-off. --spares-used names the
spares that an ECO has wired, one a line (6_final_spares_used.txt).
"""

import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from level_db import ROOT, Report, load, spare_prefix  # noqa: E402
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Targets
MAX_CHAIN = 1100          # flops per chain over all five groups
REPAIR_POINTS = 8.0       # utilization that placement repair may add
MAX_CHANNEL_UM = 50.0
MAX_HOLD_SHARE = 8.0      # percent of cell area, fill left out
TOP_LAYER = {"xcorr_engine": "Metal5", "xcorr_top": "TopMetal1"}
SUPPLY_LAYER = {"xcorr_engine": "TopMetal1", "xcorr_top": "TopMetal2"}
ENGINE_GRID = {"Metal1", "Metal5", "TopMetal1"}
HOLD_KINDS = [("hold_mode_", "mode repair"), ("hold_flat_port_", "port delays"), ("hold_pix_scan_", "link delays"),
              ("hold_reset_removal", "reset removal"), ("hold", "timing repair")]
SUPPLIES = ("VDD", "VSS")


def settings(level):
    """Numbers and names set in the level's setup.tcl."""
    values = {}
    with open(os.path.join(ROOT, "flow", level, "setup.tcl")) as handle:
        for line in handle:
            found = re.match(r"^set\s+(\w+)\s+(\{[^{}]*\}|\S+)\s*$", line)
            if found:
                values[found.group(1)] = found.group(2).strip("{}")
    return values


def spare_settings():
    """The spare cluster's mix and tie rules from the flow library."""
    with open(os.path.join(ROOT, "flow", "lib", "spares.tcl")) as handle:
        text = handle.read()
    mix = re.search(r"^set\s+spare_mix\s+\{([^}]*)\}", text, re.M)
    tie = re.search(r"^set\s+spare_tie\s+(\S+)\s*$", text, re.M)
    fanout = re.search(r"^set\s+spare_tie_fanout\s+(\d+)\s*$", text, re.M)
    if not (mix and tie and fanout):
        raise SystemExit("FAIL cannot read the spare settings of flow/lib/spares.tcl")
    fields = mix.group(1).split()
    if len(fields) % 2 or not all(count.isdigit() for count in fields[1::2]):
        raise SystemExit(f"FAIL unparsed spare_mix in flow/lib/spares.tcl: {fields}")
    return {"prefix": spare_prefix(), "mix": {name: int(count) for name, count in zip(fields[::2], fields[1::2])},
            "tie": tie.group(1), "fanout": int(fanout.group(1))}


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


def inside(instances, box):
    return [inst.getName() for inst in instances if overlaps(inst.getBBox(), *box)]


def check_keepouts(report, block, halo):
    """No cell within the halo of an SRAM; the halos as boxes."""
    margin = int(round(halo * block.getDbUnitsPerMicron()))
    boxes = []
    for macro in macros(block):
        if not macro.getMaster().getName().startswith("RM_IHPSG13"):
            continue
        box = macro.getBBox()
        boxes.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
        found = inside(cells(block), boxes[-1])
        report.check(not found, f"keep-out {halo:g} um around {macro.getName()}: {len(found)} cells inside")
    return boxes


def check_corridors(report, block, macro_names):
    """Two blocked corridors beside the search SRAMs, with no cell in them;
    the corridors as boxes."""
    dbu = block.getDbUnitsPerMicron()
    srams = [inst.getBBox() for inst in macros(block) if any(re.search(name, inst.getName()) for name in macro_names)]
    low = min(box.yMin() for box in srams)
    high = max(box.yMax() for box in srams)
    corridors = [blockage.getBBox() for blockage in block.getBlockages()
                 if blockage.getBBox().yMin() <= low and blockage.getBBox().yMax() >= high]
    report.check(len(corridors) == 2, f"corridors beside the search SRAMs: {len(corridors)} of 2")
    boxes = []
    for box in corridors:
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        found = inside(cells(block), boxes[-1])
        width = (box.xMax() - box.xMin()) / dbu
        report.check(not found, f"corridor {width:.1f} um wide at x {box.xMin() / dbu:.1f}: "
                                f"{len(found)} cells inside {found[:3]}")
    return boxes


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


def via_layers(box):
    """Bottom and top metal of a special via."""
    via = box.getTechVia() or box.getBlockVia()
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


def check_grid(report, block, values):
    """The engine's grid outside the SRAMs and their halos: the layers of its
    rails and straps, Metal5 straps over every row within their pitch for each
    net, and each strap joined to its rails and to the TopMetal1 straps."""
    dbu = block.getDbUnitsPerMicron()
    halo = round(float(values["macro_halo"]) * dbu)
    reach = round(float(values["metal5_strap_rows"]) * 3.78 * dbu)
    blocked = [(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
               for box in (inst.getBBox() for inst in macros(block))]

    def outside(x0, y0, x1, y1):
        return not any(bx0 < x1 and x0 < bx1 and by0 < y1 and y0 < by1 for bx0, by0, bx1, by1 in blocked)

    layers = set()
    straps = {name: [] for name in SUPPLIES}
    vias = {name: [] for name in SUPPLIES}
    for name in SUPPLIES:
        net = block.findNet(name)
        if net is None:
            report.check(False, f"grid: no net {name}")
            return
        for swire in net.getSWires():
            for box in swire.getWires():
                shape = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if box.isVia():
                    vias[name].append((via_layers(box), shape))
                    continue
                # The via stacks' own patches are not straps.
                if not outside(*shape) or max(box.getDX(), box.getDY()) < 10 * dbu:
                    continue
                layer = box.getTechLayer().getName()
                layers.add(layer)
                if layer == "Metal5":
                    straps[name].append(shape)
    report.check(layers == ENGINE_GRID, f"grid layers beside the SRAMs: {sorted(layers) or 'none'}, "
                                        f"want {sorted(ENGINE_GRID)}")

    # Every row within one strap pitch of a Metal5 strap of each net
    step = 10 * dbu
    bare = []
    for row in block.getRows():
        box = row.getBBox()
        y = (box.yMin() + box.yMax()) // 2
        for name in SUPPLIES:
            for x in range(box.xMin() + step // 2, box.xMax() - step // 2 + 1, step):
                if not any(x0 <= x <= x1 and abs((y0 + y1) // 2 - y) <= reach for x0, y0, x1, y1 in straps[name]):
                    bare.append(f"{name} at ({x / dbu:.1f}, {y / dbu:.2f})")
    count = sum(len(found) for found in straps.values())
    report.check(count > 0 and not bare,
                 f"Metal5 straps over the rows: {count} straps, {len(bare)} row points with no strap of a net "
                 f"within {reach / dbu:.2f} um {bare[:3]}")

    # Each strap joined to its rails (Metal4 to Metal5) and to TopMetal1
    loose = []
    for name in SUPPLIES:
        for x0, y0, x1, y1 in straps[name]:
            cuts = Counter(layers for layers, (vx0, vy0, vx1, vy1) in vias[name]
                           if vx0 < x1 and vx1 > x0 and vy0 < y1 and vy1 > y0)
            if not cuts[("Metal4", "Metal5")] or not cuts[("Metal5", "TopMetal1")]:
                loose.append(f"{name} ({x0 / dbu:.1f}, {y0 / dbu:.2f}) to {x1 / dbu:.1f}")
    report.check(count > 0 and not loose,
                 f"Metal5 straps joined to their rails and to TopMetal1: {len(loose)} of {count} not {loose[:3]}")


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


def trace_chains(block, spares):
    """The scan chains, followed from flop to flop through SCD, each as its
    input and its flops in shift order. Spare flops are no chain's members
    and are left out here, unless an ECO has used them; check_spares fails
    on a free one that is linked."""
    flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None
             and (inst.getName() not in spares or inst.getName() in spares.used)]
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


def check_scan(report, block, spares, chains, other_segments=0):
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"sg13g2_df", inst.getMaster().getName())]
    report.check(not plain, f"scan flops: {len(plain)} plain flops left {plain[:3]}")
    flops, lengths, traced = trace_chains(block, spares)
    check_scan.chains = traced
    unlinked = [flop.getName() for flop in flops
                if flop.findITerm("SCD").getNet() is None or flop.findITerm("SCE").getNet() is None]
    report.check(not unlinked, f"scan pins: {len(unlinked)} flops with SCD or SCE open")
    report.check(len(lengths) == chains, f"scan chains: {len(lengths)} of {chains}")
    if lengths:
        longest = max(lengths) + other_segments
        report.check(longest <= MAX_CHAIN,
                     f"longest chain over all groups: {longest} flops (limit {MAX_CHAIN})")

        # An ECO may add a spare flop to one chain, so the balance counts
        # the flops that the place stage stitched.
        stitched = [len([flop for flop in chain[1:] if flop not in spares.used]) for chain in traced]
        added = sum(lengths) - sum(stitched)
        report.check(max(stitched) - min(stitched) <= 1,
                     f"chain balance: {min(stitched)} to {max(stitched)} flops"
                     + (f", {added} used spare flop{'' if added == 1 else 's'} left out" if spares.used else ""))
    return lengths


# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

class Spares(dict):
    """Spare cells by name, each as (instance, cluster, kind), the kind being
    gate, flop or tie. The names in used are spares that an ECO has wired."""

    def __init__(self, block, rules, used=()):
        super().__init__()
        self.rules = rules
        self.used = set(used)
        pattern = re.compile(rf"^{re.escape(rules['prefix'])}c(\d+)_")
        for inst in block.getInsts():
            found = pattern.match(inst.getName())
            if not found:
                continue
            if inst.getMaster().getName() == rules["tie"]:
                kind = "tie"
            elif inst.findITerm("CLK") is not None:
                kind = "flop"
            else:
                kind = "gate"
            self[inst.getName()] = (inst, int(found.group(1)), kind)

    def of(self, *kinds):
        return [entry for entry in self.values() if entry[2] in kinds]

    def free(self, *kinds):
        return [entry for entry in self.of(*kinds) if entry[0].getName() not in self.used]

    def area(self, *kinds):
        return sum(area(inst.getMaster()) for inst, _, _ in self.of(*kinds))


def signal_pins(inst, direction):
    if direction == "input":
        return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]


def print_classes(block, spares, dbu):
    """Cell count and area by class, fill and macros left out."""
    everything = cells(block)
    own = [inst for inst in everything if inst.getName() not in spares]
    classes = [("logic", [inst for inst in own if not is_hold_cell(inst)]),
               ("hold cells", [inst for inst in own if is_hold_cell(inst)])]
    classes += [(f"spare {kind}s", [inst for inst, _, _ in spares.of(kind)]) for kind in ("gate", "flop", "tie")]
    total_count = len(everything)
    total_area = sum(area(inst.getMaster()) for inst in everything)
    print(f"      {'class':<14} {'cells':>7} {'area_um2':>11} {'cells_pct':>9} {'area_pct':>9}")
    for name, members in classes + [("all", everything)]:
        size = sum(area(inst.getMaster()) for inst in members)
        print(f"      {name:<14} {len(members):7d} {size / dbu / dbu:11.1f} "
              f"{100.0 * len(members) / max(total_count, 1):9.2f} {100.0 * size / max(total_area, 1):9.2f}")


def cluster_centres(spares):
    """Mean cell centre of each cluster, in database units."""
    points = {}
    for inst, cluster, _ in spares.values():
        box = inst.getBBox()
        points.setdefault(cluster, []).append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    return {cluster: (sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
            for cluster, members in points.items()}


def check_used(report, spares):
    """Spares that an ECO lists as used: each a spare cell of the level, none
    of them left on its ties with its outputs open."""
    unknown = sorted(name for name in spares.used if name not in spares or spares[name][2] == "tie")
    idle = []
    for name in sorted(spares.used - set(unknown)):
        inst = spares[name][0]
        inputs = [iterm.getNet() for iterm in signal_pins(inst, "input")]
        tied = all(net is not None and any(other.isOutputSignal() and other.getInst().getName() in spares
                                           and spares[other.getInst().getName()][2] == "tie"
                                           for other in net.getITerms()) for net in inputs)
        if tied and not any(iterm.getNet() is not None for iterm in signal_pins(inst, "output")):
            idle.append(name)
    report.check(not unknown and not idle,
                 f"used spares: {len(spares.used)} listed, each a spare gate or flop wired by the ECO "
                 f"({len(unknown)} no such spare {unknown[:3]}, {len(idle)} still on their ties {idle[:3]})")


def check_spares(report, block, spares, keepouts, keepout_label, values):
    """The pool of spare clusters: mix, ties, open outputs, dont_touch and
    placement. A level without spares fails every check, since the pool is
    required. Spares that an ECO has used keep the mix and the placement
    checks and are exempt from the rest."""
    dbu = block.getDbUnitsPerMicron()
    database = block.getDataBase()
    rules = spares.rules
    print_classes(block, spares, dbu)

    # Mix of each cluster
    flop_masters = {name for name in rules["mix"] if database.findMaster(name) is not None
                    and database.findMaster(name).findMTerm("CLK") is not None}
    gates = sum(count for name, count in rules["mix"].items() if name not in flop_masters)
    flops = sum(count for name, count in rules["mix"].items() if name in flop_masters)
    clusters = sorted({cluster for _, cluster, _ in spares.values()})
    short = []
    for cluster in clusters:
        found = Counter(inst.getMaster().getName() for inst, number, kind in spares.values()
                        if number == cluster and kind != "tie")
        if found != Counter(rules["mix"]):
            short.append(f"c{cluster:02d} {dict(Counter(rules['mix']) - found)} short, "
                         f"{dict(found - Counter(rules['mix']))} over")
    report.check(bool(clusters) and not short,
                 f"spare clusters: {len(clusters)}, each with {gates} gates and {flops} flops "
                 f"({len(short)} differ {short[:2]})")

    # Ties: one per flop, one per group of gate pins. A used spare leaves at
    # most one tie without loads, the one it was cut from.
    wrong = []
    gate_ties = []
    flop_ties = 0
    cut = Counter(spares[name][1] for name in spares.used if name in spares)
    freed = 0
    for tie, cluster, _ in spares.of("tie"):
        net = tie.findITerm("L_LO").getNet() if tie.findITerm("L_LO") is not None else None
        if net is None:
            wrong.append(f"{tie.getName()} open")
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        owners = {iterm.getInst().getName() for iterm in loads}
        kinds = {spares[name][2] for name in owners if name in spares}
        foreign = [name for name in owners if name not in spares or spares[name][1] != cluster]
        if not loads and not net.getBTerms() and cut[cluster] > 0:
            cut[cluster] -= 1
            freed += 1
        elif not loads or foreign or net.getBTerms() or len(kinds) != 1:
            wrong.append(f"{tie.getName()} net {net.getName()} with {len(loads)} loads {sorted(foreign)[:2]}")
        elif kinds == {"flop"}:
            flop_ties += 1
            if len(owners) != 1:
                wrong.append(f"{tie.getName()} ties {len(owners)} flops")
        elif kinds == {"gate"}:
            gate_ties.append(tie)
            if len(loads) > rules["fanout"]:
                wrong.append(f"{tie.getName()} ties {len(loads)} pins")
    report.check(bool(spares.of("tie")) and not wrong,
                 f"spare ties: {len(spares.of('tie'))}, {len(gate_ties)} on gate groups of at most "
                 f"{rules['fanout']} pins and {flop_ties} on one flop each"
                 + (f", {freed} left without loads by the used spares" if spares.used else "")
                 + f" ({len(wrong)} wrong {wrong[:2]})")

    # Inputs tied low, outputs open
    pins = 0
    untied = []
    driven = []
    for inst, cluster, _ in spares.free("gate", "flop"):
        nets = set()
        for iterm in signal_pins(inst, "input"):
            pins += 1
            net = iterm.getNet()
            drivers = [] if net is None else [other.getInst().getName() for other in net.getITerms()
                                              if other.isOutputSignal()]
            tie = spares.get(drivers[0]) if len(drivers) == 1 else None
            if net is None or net.getBTerms() or tie is None or tie[2] != "tie" or tie[1] != cluster:
                untied.append(f"{inst.getName()}/{iterm.getMTerm().getName()} on "
                              f"{net.getName() if net else 'no net'}")
            nets.add(net.getName() if net else None)
        if len(nets) > 1:
            untied.append(f"{inst.getName()} on {len(nets)} nets")
        driven += [f"{inst.getName()}/{iterm.getMTerm().getName()}" for iterm in signal_pins(inst, "output")
                   if iterm.getNet() is not None]
    report.check(pins > 0 and not untied,
                 f"spare inputs: {pins} pins, each cell's on one tie of its own cluster "
                 f"({len(untied)} not {untied[:2]})")
    outputs = sum(len(signal_pins(inst, "output")) for inst, _, _ in spares.free("gate", "flop"))
    report.check(outputs > 0 and not driven,
                 f"spare outputs: {outputs} pins open ({len(driven)} with a net {driven[:2]})")

    # Gates and their ties keep dont_touch; the flops and their ties go
    # without, since the clock tree builder stops on a dont_touch register.
    protected = [inst for inst, _, _ in spares.free("gate")] + gate_ties
    bare = [inst.getName() for inst in protected if not inst.isDoNotTouch()]
    bare += [f"net {tie.getName()}" for tie in gate_ties if not tie.findITerm("L_LO").getNet().isDoNotTouch()]
    report.check(bool(protected) and not bare,
                 f"spare dont_touch: {len(spares.free('gate'))} gates, {len(gate_ties)} ties and their nets "
                 f"({len(bare)} without {bare[:3]})")

    # Flops off the clock nets and out of the chains
    clock_nets = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}
    for inst in block.getInsts():
        clock = inst.findITerm("CLK") or inst.findITerm("GATE")
        if inst.getName() not in spares and clock is not None and clock.getNet() is not None:
            clock_nets.add(clock.getNet().getName())
    linked = []
    for flop, _, _ in spares.free("flop"):
        clock = flop.findITerm("CLK").getNet()
        if clock is not None and (clock.getName() in clock_nets or clock.getBTerms()):
            linked.append(f"{flop.getName()} on clock {clock.getName()}")
        entry = flop.findITerm("SCD").getNet()
        source = chain_input(flop) if entry is not None else "?"
        if entry is not None and (scan_driver(entry) is not None or (source != "?" and "/" not in source)):
            linked.append(f"{flop.getName()} after {source}")
        output = flop.findITerm("Q").getNet()
        if output is not None and any(iterm.getMTerm().getName() == "SCD" for iterm in output.getITerms()):
            linked.append(f"{flop.getName()} ahead of a scan flop")
    report.check(bool(spares.free("flop")) and not linked,
                 f"spare flops: {len(spares.free('flop'))} off the clock nets and out of the chains "
                 f"({len(linked)} not {linked[:2]})")

    # Placement
    loose = [name for name, (inst, _, _) in spares.items() if inst.getPlacementStatus() != "FIRM"]
    report.check(bool(spares) and not loose,
                 f"spare placement: {len(spares)} cells FIRM ({len(loose)} not {loose[:3]})")
    members = [inst for inst, _, _ in spares.values()]
    found = sorted({name for box in keepouts for name in inside(members, box)})
    report.check(bool(spares) and not found,
                 f"spares clear of {keepout_label}: {len(found)} inside {found[:3]}")

    # Every register within reach of a cluster, of the listed units where
    # the level's setup lists spare_units. The registers are the scan flops
    # here, since the clock tree moves the clock gates that the place stage
    # counted too.
    units = values.get("spare_units", "").split()
    reach = float(values.get("spare_reach", "0"))
    centres = list(cluster_centres(spares).values())
    farthest, farthest_name, registers = 0.0, None, 0
    for inst in block.getInsts():
        if inst.findITerm("SCD") is None or inst.getName() in spares:
            continue
        if units and inst.getName().split(".")[0] not in units:
            continue
        registers += 1
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        nearest = min((((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 / dbu for cx, cy in centres), default=float("inf"))
        if nearest > farthest:
            farthest, farthest_name = nearest, inst.getName()
    distance = f"{farthest:.1f} um from a cluster ({farthest_name})" if centres else "with no cluster"
    report.check(registers > 0 and reach > 0 and farthest <= reach,
                 f"spare reach: {registers} registers of {' '.join(units) or 'the level'}, the farthest "
                 f"{distance}, limit {reach:g} um")


def engine(report, block, values, spares):
    # Spares are neither the start nor repair, so they are left out of the
    # utilization held to both and given beside it.
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    spare_area = spares.area("gate", "flop", "tie")
    used = sum(area(inst.getMaster()) for inst in block.getInsts() if not inst.getMaster().isFiller()) - spare_area
    utilization = 100.0 * used / core_area
    target = 100.0 * float(values["core_utilization"])
    report.check(target - 1.0 <= utilization <= target + REPAIR_POINTS,
                 f"utilization {utilization:.1f}% against a start of {target:g}%, "
                 f"spares {100.0 * spare_area / core_area:.1f} points more")

    halos = check_keepouts(report, block, float(values["macro_halo"]))
    corridors = check_corridors(report, block, [r"g_bank\\?\[0\\?\]\.u_search\.", r"g_bank\\?\[1\\?\]\.u_search\."])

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
    check_grid(report, block, values)

    chains = len([bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")])
    check_scan(report, block, spares, chains)
    check_spares(report, block, spares, halos + corridors, "the SRAM halos and corridors", values)


def top(report, block, values, spares):
    dbu = block.getDbUnitsPerMicron()
    engines = sorted((inst for inst in macros(block) if inst.getMaster().getName() == "xcorr_engine"),
                     key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in engines]
    report.check(names == ["u_engine1", "u_engine2", "u_engine3", "u_engine4"], f"engines west to east: {names}")
    report.check(all(inst.getOrient() == "R0" for inst in engines), "engines all R0")
    channels = []
    for west, east in zip(engines, engines[1:]):
        gap = microns(block, east.getBBox().xMin() - west.getBBox().xMax())
        report.check(0 < gap <= MAX_CHANNEL_UM, f"channel {west.getName()} to {east.getName()}: {gap:.1f} um")
        channels.append((west.getBBox().xMax(), west.getBBox().yMin(), east.getBBox().xMin(), west.getBBox().yMax()))
        found = inside(cells(block), channels[-1])
        report.check(not found, f"channel {west.getName()} to {east.getName()} plain: {len(found)} cells")

    srams = [inst for inst in macros(block) if inst.getMaster().getName().startswith("RM_IHPSG13")]
    report.check(all(inst.getOrient() == "R0" for inst in srams), "SRAMs R0, pins facing the band")
    band_bottom = max(inst.getBBox().yMax() for inst in engines)
    report.check(all(inst.getBBox().yMin() > band_bottom for inst in srams), "SRAMs in the band")

    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    report.check(abs(ratio - 1.5) < 0.01, f"die {microns(block, die.dx()):.0f} x {microns(block, die.dy()):.0f} um, ratio {ratio:.3f}")

    # Spares left out as at the engine
    core = block.getCoreArea()
    band_area = core.dx() * (core.yMax() - band_bottom)
    spare_area = spares.area("gate", "flop", "tie")
    used = sum(area(inst.getMaster()) for inst in block.getInsts()
               if not inst.getMaster().isFiller() and inst.getMaster().getName() != "xcorr_engine") - spare_area
    utilization = 100.0 * used / band_area
    target = 100.0 * float(values["band_utilization"])
    report.check(utilization <= target + REPAIR_POINTS,
                 f"band utilization {utilization:.1f}% against a start of {target:g}%, "
                 f"spares {100.0 * spare_area / band_area:.1f} points more")

    halos = check_keepouts(report, block, float(values["macro_halo"]))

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
    check_scan(report, block, spares, chains, other_segments=4 * segment)
    check_spares(report, block, spares, halos + channels, "the SRAM halos and channels", values)


def is_hold_cell(inst):
    """A cell of a hold step: every such step names its cells hold*, and a
    delay cell counts whatever its name. Antenna diodes are not: the diode
    step names each after the net that it guards, so a diode on a hold
    cell's net is named hold* too (454 of them in the top's final database
    of commit 02a512e)."""
    master = inst.getMaster()
    if master.getType() == "CORE_ANTENNACELL":
        return False
    return inst.getName().startswith("hold") or master.getName().startswith("sg13g2_dlygate")


def check_hold_share(report, block, spares):
    """Hold cells against the cell area. Spares are left out of the area, so
    that the pool never dilutes the share."""
    total = 0
    hold = 0
    kinds = Counter()
    unnamed = []
    for inst in cells(block):
        if inst.getName() in spares:
            continue
        size = area(inst.getMaster())
        total += size
        if is_hold_cell(inst):
            hold += size
            name = inst.getName()
            kind = next((kind for prefix, kind in HOLD_KINDS if name.startswith(prefix)), "unnamed")
            kinds[kind] += 1
            if kind == "unnamed":
                unnamed.append(name)
    share = 100.0 * hold / total if total else 100.0
    report.check(share < MAX_HOLD_SHARE,
                 f"hold cells: {sum(kinds.values())}, {share:.2f}% of cell area (limit {MAX_HOLD_SHARE:g}%); "
                 + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    report.check(not unnamed, f"delay cells outside the hold* names: {len(unnamed)} {unnamed[:3]}")


def read_used(path):
    """Instance names of an ECO's used spares, one a line."""
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL cannot read {path}")
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names or len(set(names)) != len(names) or any(len(name.split()) != 1 for name in names):
        raise SystemExit(f"FAIL {path} is no list of distinct instance names")
    return names


def option(name):
    """The value of an option, taken out of sys.argv"""
    if name not in sys.argv:
        return None
    index = sys.argv.index(name)
    if index + 1 >= len(sys.argv):
        raise SystemExit(__doc__)
    value = sys.argv[index + 1]
    sys.argv[index:index + 2] = []
    return value


def main():
    order_file = option("--order")
    used_file = option("--spares-used")
    arguments = [argument for argument in sys.argv[1:] if argument != "--final"]
    if len(arguments) != 2 or arguments[0] not in ("xcorr_engine", "xcorr_top"):
        raise SystemExit(__doc__)
    level, path = arguments
    rules = spare_settings()
    block = load(path, level)
    spares = Spares(block, rules, read_used(used_file) if used_file else ())
    report = Report()
    if used_file:
        check_used(report, spares)
    (engine if level == "xcorr_engine" else top)(report, block, settings(level), spares)
    if "--final" in sys.argv:
        check_hold_share(report, block, spares)
    if order_file:
        write_scan_order(order_file, check_scan.chains)
    print(f"{report.misses} misses")
    sys.exit(1 if report.misses else 0)


main()
