# Sabarmati-XCORR

Sabarmati-XCORR is the cross-correlation processor of a time-resolved PIV camera ASIC, in IHP
SG13G2. For each window of a grid it correlates 32x32 windows of 8-bit pixels from frames t-k and
t+k (k = 1 to 4) over lags of ±7 pixels, finds each peak to 1/256 pixel, keeps the separations
with a clear peak and fuses them into one velocity with a least-squares trajectory fit. Four
instances of the hardened partition `xcorr_engine` (one per separation) sit under the top level
`xcorr_top`, which fetches tiles over a 128-bit AXI4 read master, queues results on a 64-bit
AXI4-Stream port, holds the AXI4-Lite registers and carries a 256-bit pass-through on its own
clock. core_clk is 133 MHz; the design holds 18 SRAMs.

![Routed engine: plane SRAM, the two search SRAMs back to back with their corridors, lanes, base SRAM](runs/xcorr_engine_route.png)

![Routed top: the band with its two SRAMs and the pass-through corridor above the row of four engines](runs/xcorr_top_route.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`), the integration notes for the chip (`doc/integration.rst`) and the design
review table (`doc/design_review.rst`).

## Status

One clean `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit 8b3e059 (build/
a link to an empty folder) rebuilt both levels from synthesis to GDS and ran the sign-off
command and every project check on them. The engine reads **SIGNOFF PASS** (28 checks), the
same database as engine sign-off run 11. The top reads **SIGNOFF FAIL on slack alone** (28 checks
pass): func setup at the slow corner is -0.078 ns on 2 of 15,891 endpoints, from
`u_fit.multiplier[0]` to `u_fit.high_x[0]`. The design is therefore **not signed off**. Both rows
of `runs/signoff.csv` come from this run.

The top's group skew, the miss of the build before, is closed: the clock stage now balances the
gated branches (`runs/cts_top.rst`, section 6), and flat timing reads the top's group skew at
0.504 ns at the slow corner (0.719 ns before). Flat timing still misses on two slacks, the same
func setup of -0.078 ns and a func and capture hold of -0.014 ns at the fast corner from
m_axi_rvalid into `u_tile_fetch.u_aligner.beat_count[0]` (sign-off reads top hold at +0.022 ns).
The netlist shift, four-state and BIST simulations, the shift-workload IR, the final, scan-select
and hand-off checks and every fault case pass on the same databases. The make run took 3 h 48 min
and ended with a failure because flat timing missed.

Figures in the table come from that run unless the row names another. The shift-workload IR
figures come from the new activity-based script run on the build of commit 0e76af2; the clean
run still used the set-activity script of its commit (VDD 0.83%, VSS 0.86% at the top, 232 mW).
The run records are in `runs/`, with one line a run in `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | cycles per window x LANES <= 272,000 | 19,459 x 12 = 233,508 | bench workload run |
| Lanes per engine | 12 to 24, nearest 18,000 placed cells | 12 (15,727 logic cells, 22,872 placed) | `runs/sizing.rst`, engine run 11 |
| Planned size | against the requirements' estimate | engine 0.9 times (15,727 of 18,000); top twice (25,510 of 12,000, tile fetch half of it) | specification, section 4.1; `make unit-cells` |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks) | engine run 11, `runs/signoff_engine.rst` |
| Engine timing, sign-off extraction | slack >= 0 in func, shift, capture at three corners | setup +0.314 ns (func, slow), hold +0.099 ns (fast) | engine run 11 |
| Engine clock | clock pins <= 150 ps at typical | 126.2 ps at most; latency 2.056 ns, skew 0.477 ns (slow) | engine run 11 |
| Engine DRC, LVS, antenna, grid | no marker | DRC 0 markers, LVS clean, antenna and grid pass | engine run 11 |
| Engine IR drop, functional workload | <= 0.6% | 0.098% (1.17 mV), 26.75 mW | engine run 11 |
| Engine IR drop, shift workload | <= 0.6% | 0.052% on VDD, 31.0 mW (simulated activity) | `make ir-shift-xcorr_engine` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL on slack (28 checks pass) | clean run of 8b3e059 |
| Top timing, sign-off extraction | slack >= 0 | setup -0.078 ns (func, slow, 2 endpoints, miss), hold +0.022 ns (func and capture, slow), shift hold +0.065 ns (fast); port skew 0.240 ns | clean run of 8b3e059 |
| Top routing | no overflow, no router violation | routing check passes, DRC 0 markers | clean run of 8b3e059 |
| Top IR drop, functional workload | <= 1.0% | 0.576% (6.9 mV), 151.74 mW with the engines | clean run of 8b3e059 |
| Top IR drop, shift workload | <= 1.0% | VDD 0.64%, VSS 0.67% (8.0 mV), 189 mW with the engines (estimate: engine abstract) | `make ir-shift-xcorr_top` |
| Top DRC, LVS, gatesim, equivalence | clean, every run passes | DRC 0 markers, LVS clean, gatesim 24 of 24, equivalence passes | clean run of 8b3e059 |
| Hold buffers | under 8% of cell area | engine 5.25%, top 4.87% | clean run of 8b3e059, `make check-final-LEVEL` |
| Outline | 1.5 times as wide as tall | 3,243.36 x 2,162.16 um (1.500), fixed at RTL freeze | specification |
| Scan chain length | at most 1,200 flops | 18 chains of 1,085 at most (165 in each engine, 425 at the top) | `make check-final-LEVEL` |
| Scan mode exceptions | each with its proof | every SCE pin follows scan_en and scan_in reaches only SCD pins, at both levels | `make check-scan-select` |
| Flat timing, slack | >= 0 in every mode at both corners | func setup -0.078 ns (slow), func and capture hold -0.014 ns (fast), both misses; every net annotated | clean run of 8b3e059, `runs/flat_timing.rst` |
| Flat timing, stagger and group skew | gaps >= 1.5 ns, skew <= 0.6 ns | top 0.504 ns (slow), 0.220 ns (fast); engines 0.482 to 0.494 ns; every gap passes | clean run of 8b3e059 |
| Bench on the RTL | every run passes | 12 of 12 at both levels | `signoff run --only bench` |
| Coverage | 90% lines and branches | engine 100% / 100%; top 98.8% / 97.6% | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | engine 86.7%, 90% in control; top passes | `runs/mutants.rst` |
| Memory BIST on the netlists | all 18 SRAMs | every SRAM passes March C- on the final netlists, the top with the engines as netlists | `make netsim-bist-LEVEL`, `runs/netsim.rst` |
| Netlist shift and four-state simulations | every chain; no unknown control output | all pass at both levels: every chain shifts clean at both corners and the capture response equals the reference (19,466 bits at the top); no unknown control output | `runs/netsim.rst` |
| Hand-off views | every view built and read back | both levels built from the final databases; `check-handoff` 66 of 66 pass, and its fault case fails as it must | `make handoff check-handoff` |
| SIGNOFF at every level | SIGNOFF PASS | engine PASS, top FAIL on func setup (-0.078 ns); not signed off | `signoff/pending` |

RTL freeze is declared at commit 83cc619, the last change to `rtl/`: the runs since have called
for no RTL change, and the outline in the specification is the die-area goal of both levels'
limits. A later RTL change needs a reason from a report, a review or a failing test, and CI runs
coverage at both levels (`runs/rtl_freeze.rst`).

What is closed: the specification, interface and integration documents, the reference model and
its cases, the full-size RTL of both levels, the self-checking bench, LANES and the scan chain
count, per-mode constraints with the scan mode exceptions and their proof, the engine from
synthesis to GDS and its sign-off, the flow at sign-off's parasitics at every corner, hold repair in the shift and capture
modes (the chain link misses of run 3 and of the ECO trial are gone), the top's shift branches
behind scan_clk_top, the top's group skew, flat timing at sign-off's parasitics with every net annotated, the shift-workload IR from simulated activity, the memory
BIST on the final netlists, and the hand-off views with their read-back check.

What is open: the top's func setup at the slow corner (-0.078 ns on two endpoints inside the
trajectory fit's multiplier, which the ECO did not reach in this build) and, in flat timing only,
a hold of -0.014 ns at the fast corner on the m_axi_rvalid input path. Both stand in
`signoff/pending`. The next step is an ECO round on the routed database for these paths. Release
1.0 is not made while they are open. The top's shift-workload IR figures are estimates, since
each engine draws its own level's power through its abstract. The top is about twice the
requirements' cell estimate (specification, section 4.1).

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d), which judges every
level; only SIGNOFF PASS counts as signed off. It also uses Yosys with its built-in read_slang,
OpenROAD, Verilator, KLayout and Python 3 with numpy and docutils, and the IHP SG13G2 PDK at
`$PDK_ROOT/ihp-sg13g2`.

## Use

`build/` holds all results; make it a link to a folder under /var/cache before the first run.

| Command | Does |
|---|---|
| `make ci` | the landing checks (also run by `.ci/run`); the test command |
| `make place-xcorr_engine` | synthesis, floorplan with power grid and placement of the engine |
| `make abstract-xcorr_engine` | the engine's LEF and one Liberty view per corner |
| `make final-xcorr_engine` | the engine through clock tree, routing, ECO and fill to `6_final.gds` |
| `make place-xcorr_top` | the top's synthesis, floorplan and placement, on the engine's views |
| `make signoff` | every level to GDS, `signoff run` on each, the project's checks and the hand-off views (outside CI) |
| `make check-final-xcorr_engine` | holds a routed level to the floorplan targets and the hold buffers' share |
| `make ir-shift-xcorr_engine` | static IR drop of the shift workload against the level's limit (`ir-shift-fault` shows it failing) |
| `make netsim` | netlist shift simulation with slow and fast SDF, the four-state simulation and the memory BIST on the final netlists, at both levels (`netsim-fault` shows them failing) |
| `make handoff` | the hand-off views of both levels in `build/handoff/LEVEL/` (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, scan order, IR tables); `check-handoff` reads each back against its source and `check-handoff-fault` shows that check failing |
| `make unit-cells` | the top's logic cells by unit, for the specification's size table |
| `make flat-timing` | both levels timed flat in every mode at both corners, with the stagger and skew limits |
| `make check-scan-select` | the scan enable and engine reset structure that the mode exceptions rest on, at both levels (`check-scan-select-fault` shows it failing) |
| `make check-floorplan-xcorr_engine` | holds a placed level to the floorplan and scan targets |
| `make cases` | regenerates `tests/cases` from `model/make_cases.py` |
| `make docs` | builds the documents and fails on any warning |
| `signoff run signoff/xcorr_top.toml --only bench` | the bench on the RTL |

`make ci` checks the lock, the generated cases and the documents, runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels, places the engine and the top,
holds both to the floorplan checks (and shows the check failing on a damaged database), runs
`signoff run --early` on both placed databases, and holds both placed levels to the scan enable
check (with its fault cases). It ends with a line `N passed, N failed`.
