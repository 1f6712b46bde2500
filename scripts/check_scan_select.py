#!/usr/bin/env -S openroad -python -no_splash -exit
# =============================================================================
# check_scan_select.py : scan enable structure behind the mode exceptions
# =============================================================================
"""Usage: openroad -python -no_splash -exit scripts/check_scan_select.py ENGINE_DB TOP_DB [--spares-used FILE]

Holds the two netlists to what the exceptions on scan_in in functional mode
and on the functional inputs' D pins in shift mode rest on, and exits 1 on
any miss or on a database it cannot read:

- every scan flop's SCE pin, every clock gate's SCE pin and each engine
  instance's scan_en pin is driven from the scan_en port through buffers
  and an even number of inverters, so that scan_en held low selects D, and
  held high selects SCD and opens every clock gate;
- from each scan_in port, through buffers, delay cells and the engines'
  scan_in pins, nothing but SCD pins of scan flops is reached;
- the engine's core_rst_n port reaches, through buffers, only the RESET_B
  pins of its reset synchronizer and the bypass multiplexer's A1 input,
  whose select follows the test_mode port, so that test_mode held low
  leaves the port nothing but the synchronizer's asynchronous clears.

--spares-used lists the top's spares that an ECO has wired, one a line;
the spare flops among them are held to the SCE rule like any scan flop.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from level_db import Report, load, spare_prefix  # noqa: E402

PASSING = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTING = re.compile(r"sg13g2_inv_\d+$")
DIODE = "sg13g2_antennanp"


def is_scan_flop(inst):
    return inst.findITerm("SCD") is not None and inst.findITerm("SCE") is not None


# Scan enable, traced back to its port
def enable_source(net, cache):
    """The port that drives a net through buffers and inverters, and the
    number of inversions on the way, or None with the cell that stops it."""
    seen = []
    inversions = 0
    while net is not None:
        name = net.getName()
        if name in cache:
            port, count = cache[name]
            result = (port, None if count is None else count + inversions)
            break
        seen.append((name, inversions))
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if ports and not drivers:
            result = (ports[0], inversions)
            break
        if len(drivers) != 1 or ports:
            result = (f"{len(drivers)} drivers on {name}", None)
            break
        master = drivers[0].getInst().getMaster().getName()
        if INVERTING.match(master):
            inversions += 1
        elif not PASSING.match(master):
            result = (f"{drivers[0].getInst().getName()} ({master})", None)
            break
        net = drivers[0].getInst().findITerm("A").getNet()
    else:
        result = ("an open net", None)
    port, count = result
    for name, offset in seen:
        cache[name] = (port, None if count is None else count - offset)
    return result


def check_enables(report, block, label, pins):
    cache = {}
    wrong = []
    for pin_name, iterm in pins:
        port, inversions = enable_source(iterm.getNet(), cache)
        if port != "scan_en" or inversions is None or inversions % 2:
            wrong.append(f"{pin_name} from {port}" + ("" if inversions is None else f", {inversions} inversions"))
    report.check(bool(pins) and not wrong,
                 f"{label}: {len(pins) - len(wrong)} of {len(pins)} follow scan_en" +
                 (f"; {wrong[:3]}" if wrong else ""))


# Scan inputs, traced forward
def scan_in_loads(net, engines):
    """The SCD pins that a net reaches through buffers and delay cells, the
    engine scan_in pins it reaches, and every other pin it reaches."""
    scan_pins, engine_pins, others = [], [], []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master == DIODE:
                continue
            if is_scan_flop(inst) and pin == "SCD":
                scan_pins.append(f"{inst.getName()}/{pin}")
            elif inst.getName() in engines and pin.startswith("scan_in"):
                engine_pins.append((inst.getName(), pin))
            elif PASSING.match(master) or INVERTING.match(master):
                output = inst.findITerm("X") or inst.findITerm("Y")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
            else:
                others.append(f"{inst.getName()}/{pin} ({master})")
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                others.append(f"port {bterm.getName()}")
    return scan_pins, engine_pins, others


def check_scan_inputs(report, block, label, ports, engines):
    reached = []
    wrong = []
    count = 0
    for name in ports:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            wrong.append(f"{name} missing")
            continue
        scan_pins, engine_pins, others = scan_in_loads(bterm.getNet(), engines)
        count += len(scan_pins)
        reached.extend(engine_pins)
        wrong.extend(f"{name} to {other}" for other in others)
        if not scan_pins and not engine_pins:
            wrong.append(f"{name} reaches no scan pin")
    report.check(bool(ports) and not wrong,
                 f"{label}: {len(ports)} inputs reach {count} SCD pins and {len(reached)} engine pins only" +
                 (f"; {wrong[:3]}" if wrong else ""))
    return reached


# Engine reset, traced forward
def check_engine_reset(report, block):
    bterm = block.findBTerm("core_rst_n")
    if bterm is None or bterm.getNet() is None:
        report.check(False, "xcorr_engine core_rst_n: no port")
        return
    clears, selected, wrong = [], [], []
    pending = [bterm.getNet()]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            name = inst.getName()
            if master == DIODE:
                continue
            if PASSING.match(master):
                output = inst.findITerm("X")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
            elif pin == "RESET_B" and re.match(r"u_reset_sync\.u_stage[12]$", name):
                clears.append(name)
            elif pin == "A1" and name == "u_reset_sync.u_bypass" and master.startswith("sg13g2_mux2"):
                port, inversions = enable_source(inst.findITerm("S").getNet(), {})
                if port == "test_mode" and inversions is not None and inversions % 2 == 0:
                    selected.append(name)
                else:
                    wrong.append(f"{name}/S from {port}")
            else:
                wrong.append(f"{name}/{pin} ({master})")
    report.check(len(clears) == 2 and len(selected) == 1 and not wrong,
                 f"xcorr_engine core_rst_n: reaches {len(clears)} synchronizer clears and "
                 f"{len(selected)} bypass input selected by test_mode, nothing else" +
                 (f"; {wrong[:3]}" if wrong else ""))


def scan_ports(block):
    return sorted(bterm.getName() for bterm in block.getBTerms() if re.match(r"scan_in\[\d+\]$", bterm.getName()))


def read_used(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL cannot read {path}")
    with open(path) as handle:
        names = {line.strip() for line in handle if line.strip()}
    if not names:
        raise SystemExit(f"FAIL {path} names no spare")
    return names


def main():
    arguments = sys.argv[1:]
    used = set()
    if len(arguments) == 4 and arguments[2] == "--spares-used":
        used = read_used(arguments[3])
        arguments = arguments[:2]
    if len(arguments) != 2:
        raise SystemExit(__doc__)
    engine = load(arguments[0], "xcorr_engine")
    top = load(arguments[1], "xcorr_top")
    report = Report()

    # Spare flops have SCE tied low and stand outside the chains, which
    # check_floorplan.py holds them to. A spare flop that an ECO has put
    # into a chain is checked as a scan flop.
    spare = spare_prefix()
    for label, block in (("xcorr_engine", engine), ("xcorr_top", top)):
        chosen = used if block is top else set()
        pins = [(f"{inst.getName()}/SCE", inst.findITerm("SCE")) for inst in block.getInsts()
                if is_scan_flop(inst) and (not inst.getName().startswith(spare) or inst.getName() in chosen)]
        check_enables(report, block, f"{label} scan flop SCE pins", pins)
        if chosen:
            flops = sorted(name for name in chosen if block.findInst(name) is not None
                           and is_scan_flop(block.findInst(name)))
            missing = sorted(name for name in chosen if block.findInst(name) is None)
            report.check(not missing, f"{label}: {len(chosen)} used spares listed, {len(flops)} of them scan flops "
                                      f"checked above {flops[:2]}" + (f"; not found {missing[:3]}" if missing else ""))
        gates = [(f"{inst.getName()}/SCE", inst.findITerm("SCE")) for inst in block.getInsts()
                 if inst.getMaster().getName().startswith("sg13g2_slgcp")]
        check_enables(report, block, f"{label} clock gate SCE pins", gates)
        named = [inst.getName() for inst in block.getInsts()
                 if inst.getMaster().getName().startswith("sg13g2_sdf") and not is_scan_flop(inst)]
        report.check(not named, f"{label}: {len(named)} sg13g2_sdf* cells without SCD and SCE")

    engines = {inst.getName() for inst in top.getInsts() if inst.getMaster().getName() == "xcorr_engine"}
    report.check(len(engines) == 4, f"xcorr_top: {len(engines)} engine instances")
    pins = [(f"{name}/scan_en", top.findInst(name).findITerm("scan_en")) for name in sorted(engines)]
    check_enables(report, top, "xcorr_top engine scan_en pins", pins)

    reached = check_scan_inputs(report, top, "xcorr_top scan_in ports", scan_ports(top), engines)
    entered = sorted({pin for _, pin in reached})
    report.check(len(reached) == len(scan_ports(top)),
                 f"xcorr_top: {len(reached)} chain entries into engines for {len(scan_ports(top))} scan_in ports")
    check_scan_inputs(report, engine, "xcorr_engine scan_in ports", entered, set())
    check_engine_reset(report, engine)

    print(f"check_scan_select: {report.misses} misses")
    sys.exit(1 if report.misses else 0)


main()
