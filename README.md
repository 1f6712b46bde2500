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

![Spare clusters of the engine, clean build of 9e990dc: 27 clusters (red) among the logic cells (blue), SRAMs grey](runs/xcorr_engine_spares.png)

![Spare clusters of the top, final database of the build of 8ba9223 (make spare-picture-xcorr_top): 71 clusters (red) in the band above the four engines, engines and SRAMs grey](runs/xcorr_top_spares.png)

![Routed top, route stage of the clean build of bf6be01: the band with its two SRAMs and the pass-through corridor above the row of four engines](runs/xcorr_top_route.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`), the integration notes for the chip (`doc/integration.rst`) and the design
review table (`doc/design_review.rst`).

## Status

Release 1.2 adds spare cells at both levels (specification, section 13; `runs/spares.rst`) and
is not signed off. The flow places the spare clusters, the checks count them as a class of their
own and the hand-off views list them. A clean `make signoff SIGNOFF_FLAGS=--record` of commit
d25f103 from a fresh clone (build/ a link to an empty folder) gave the engine with its 27 clusters
**SIGNOFF PASS** (28 checks), as the clean runs of 9e990dc and 891ce2d had. That run was stopped as
the top's fix stage began, since that stage stopped on an antenna (`runs/spares.rst`, section 5).
The same clone was then moved to commit 3d70a31, which changes only the fix stage, and `make
signoff` resumed: make kept every stage whose inputs were unchanged and ran the top from its fix
stage. The top with its 71 clusters read **SIGNOFF PASS** (29 checks: setup +0.077 ns, hold +0.016
ns, IR 0.569%, 151.42 mW), and the final checks passed at both levels. Flat timing failed: hold -0.130 ns from m_axis_tready into
m_axis_tvalid, and the top's registers spread over 0.645 ns in shift mode against 0.6. The shift
IR steps stopped on a scan order file that the final check had not yet written, and the hand-off
steps, which read them, failed with them; commit 8fc8280 orders those steps. The netlist
four-state, shift and memory-test steps did not run at all: since commit 707b7d4 `make signoff`
named them through a pattern rule for a phony target, which make skips without a word, so no
clean build since has run them (the trial builds' runs were started by hand); the commit after
8ba9223 makes it a static pattern rule. Commits 3857d24 and
8ba9223 answer the flat misses and a second antenna case in the top's fix stage
(`flow/xcorr_top/fix.tcl`, `flow/lib/diodes.tcl`). A build of 8ba9223 from the clean build of
d25f103 through its ECO stage passed flat timing in every mode (hold +0.020 ns, shift skew 0.527
ns) and the engine's sign-off, but the top's sign-off failed setup by 0.365 ns from m_axis_tready
into the result queue, since the hold delay that the port budget asked for stands on the port's
stem (`runs/spares.rst`, section 5.5). No release run has been made. Until the top is released with spares, the figures below are those
of release 1.1, which carries no spares, except where the last column names another commit.

Release 1.1 was signed off at commit eba8784. Both levels read **SIGNOFF PASS** with
`signoff run --release` at commit eba8784 (engine 30 checks, top 31 checks, nothing open), on the
databases of one clean `make signoff SIGNOFF_FLAGS=--record` of commit bf6be01 from a fresh clone
(build/ a link to an empty folder, 4 h 34 min). In that run both levels read SIGNOFF PASS, every
project check passed and the make target ended with status 0. Release 1.0 was signed off the same
way at commit fc7ff51, which added the bench's collision and reset phases and that run's
`runs/signoff.csv` to bf6be01. Commit eba8784 adds the bench's long run `+test=queue_full`;
nothing that a database is built from changed, and every release figure equals that of 1.0. The
runs and releases are recorded in `runs/route_top.rst`, sections 12 to 14, and
`runs/long_run.rst`, with one line a run in `runs/runs.csv`.

The figures below come from the clean run of bf6be01 unless the last column says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | cycles per window x LANES <= 272,000 | 19,459 x 12 = 233,508 | bench workload run |
| Lanes per engine | 12 to 24, nearest 18,000 placed cells | 12 (15,727 logic cells, 22,872 placed) | `runs/sizing.rst` |
| Planned size | against the requirements' estimate | engine 0.9 times (15,727 of 18,000); top twice (25,509 of 12,000, tile fetch half of it) | specification, section 4.1; `make unit-cells` |
| Spare cells | about 20 gates and 2 flops within 150 um of every register | engine 27 clusters, 837 cells (3.96% of cells, 3.36% of cell area, farthest register 138.4 um); top 71 clusters, 2,201 cells (5.84%, 4.07%, 140.1 um), at placement | clean run of 9e990dc, `3_place_spares.txt` |
| Engine sign-off with spares | SIGNOFF PASS | SIGNOFF PASS (28 checks): setup +0.414 ns, hold +0.083 ns, IR 0.104%, 26.42 mW | clean runs of 9e990dc, 891ce2d and d25f103 |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks; 30 at the release) | clean run; releases at fc7ff51 and eba8784 |
| Engine timing, sign-off extraction | slack >= 0 in func, shift, capture at three corners | setup +0.314 ns (func, slow), hold +0.099 ns (fast) | clean run |
| Engine clock | clock pins <= 150 ps at typical | 126.2 ps at most; latency 2.056 ns, skew 0.477 ns (slow) | clean run |
| Engine DRC, LVS, antenna, grid | no marker | DRC 0 markers, LVS clean, antenna and grid pass | clean run |
| Engine IR drop, functional workload | <= 0.6% | 0.098% (1.17 mV), 26.75 mW | clean run |
| Engine IR drop, shift workload | <= 0.6% | VDD 0.052%, VSS 0.036%, 31.0 mW (simulated activity) | clean run, `make ir-shift-xcorr_engine` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks; 31 at the release) | clean run; releases at fc7ff51 and eba8784 |
| Top timing, sign-off extraction | slack >= 0 | setup +0.143 ns (func, slow), hold +0.041 ns (fast); shift hold +0.062 ns (fast); port skew 0.250 ns | clean run |
| Top clock | clock pins <= 150 ps at typical | 116.6 ps at most; latency 4.596 ns, skew 0.494 ns (slow) | clean run |
| Top routing | no overflow, no router violation | routing check passes, 0 router violations | clean run |
| Top IR drop, functional workload | <= 1.0% | 0.576% (6.9 mV), 151.75 mW with the engines | clean run |
| Top IR drop, shift workload | <= 1.0% | VDD 0.643%, VSS 0.670% (8.0 mV), 189.9 mW with the engines (estimate: engine abstract) | clean run, `make ir-shift-xcorr_top` |
| Top DRC, LVS, gatesim, equivalence | clean, every run passes | DRC 0 markers, LVS clean, gatesim 24 of 24, equivalence passes | clean run; gatesim 24 of 24 at the release at eba8784 |
| Hold buffers | under 8% of cell area | engine 5.25%, top 4.92% | clean run, `make check-final-LEVEL` |
| Outline | 1.5 times as wide as tall | 3,243.36 x 2,162.16 um (1.500), fixed at RTL freeze | specification |
| Scan chain length | at most 1,200 flops | 18 chains of 1,085 at most (165 in each engine, 425 at the top) | clean run, `make check-final-LEVEL` |
| Scan mode exceptions | each with its proof | every SCE pin follows scan_en and scan_in reaches only SCD pins, at both levels | clean run, `make check-scan-select` |
| Flat timing, slack | >= 0 in every mode at both corners | func setup +0.145 ns (slow), hold +0.008 ns (func and capture, fast); every net annotated | clean run, `runs/flat_timing.rst` |
| Flat timing, stagger and group skew | gaps >= 1.5 ns, skew <= 0.6 ns | top 0.519 ns (slow), 0.208 ns (fast); engines 0.482 to 0.495 ns; gaps 1.960 to 4.677 ns | clean run |
| Bench on the RTL | every run passes | 12 of 12 at both levels | release at eba8784 |
| Bench long run, full result queue | the interface's queue collisions shown | test=queue_full passes: 5,157,007 cycles of stall, 261 words in 263 cycles after the release, all 266 equal the model's; its fault run fails as it must (RTL only) | `make long-run` at eba8784, `runs/long_run.rst` |
| Coverage | 90% lines and branches | engine 100% / 100%; top 98.8% / 97.6% | release at eba8784 |
| Mutants | 26 of 30, 14 of 20 in control | engine 86.7%, 90% in control; top 93.3%, 90% in control | release at eba8784, `runs/mutants.rst` |
| Memory BIST on the netlists | all 18 SRAMs | every SRAM passes March C- on the final netlists, the top with the engines as netlists | clean run, `make netsim-bist-LEVEL` |
| Netlist shift and four-state simulations | every chain; no unknown control output | all pass at both levels: every chain shifts clean at both corners and the capture response equals the reference (19,466 bits at the top, 144 unknown); no unknown control output | clean run, `runs/netsim.rst` |
| Hand-off views | every view built and read back | both levels built from the final databases; `check-handoff` 66 of 66 pass, and its fault cases fail as they must. The spare lists, which that run predates, add three checks a level, 72 in all | clean run, `make handoff check-handoff` |
| Top sign-off with spares | SIGNOFF PASS, and every project check | SIGNOFF PASS (29 checks): setup +0.077 ns (func, slow), hold +0.016 ns (shift, fast), IR 0.569%, 151.42 mW, 45,517 cells, 914,853 um2, utilization 81.0%; the final checks pass at both levels; the netlist runs did not run (a phony pattern rule, fixed after 8ba9223); flat timing fails (hold -0.130 ns from m_axis_tready, top skew 0.645 ns in shift mode); the shift IR and hand-off steps stopped on a missing scan order file (ordered by 8fc8280) | clean build of d25f103 resumed at the fix stage of 3d70a31, `runs/spares.rst` section 5 |
| Route and ECO repeatability | two runs of one clock-stage database agree | three top route stages and two ECO stages from one clock-stage database gave identical databases, two of the routes side by side | `runs/route_top.rst` section 16 |
| SIGNOFF at every level | SIGNOFF PASS | engine and top PASS, recorded; release PASS at both levels | `runs/signoff.csv` |

RTL freeze is declared at commit 83cc619, the last change to `rtl/`: the runs since have called
for no RTL change, and the outline in the specification is the die-area goal of both levels'
limits. A later RTL change needs a reason from a report, a review or a failing test, and CI runs
coverage at both levels (`runs/rtl_freeze.rst`).

What is closed: the specification, interface and integration documents, the reference model and
its cases, the full-size RTL of both levels, the self-checking bench with a run for every
collision and reset case of the interface (the full result queue in its long run, on the RTL
only), per-mode constraints with the scan mode exceptions and their proof, both levels from
synthesis to GDS with their sign-off in one clean run, the flow at sign-off's parasitics at every
corner, hold repair in the shift and capture modes, the top's group skew, flat timing with every
net annotated, the shift-workload IR from simulated activity, the memory BIST on the final
netlists and, on the RTL, with a stuck cell in each kind of SRAM (`make bist-stuck-rtl`), the
hand-off views with their read-back check, releases 1.0 and 1.1, and the spare-cell step with its
checks, hand-off list and documents. A hold delay cell that the top's hold repair puts on a stem between
registers is moved onto the branch that needs it (`runs/route_top.rst`, section 15); a stem at a
port or macro keeps its cell, since flat timing needed it there. The route stage's
difference between two clean builds is traced to an input that changed, not to the router
(`runs/route_top.rst`, section 14), and the top's route and ECO stages repeat exactly from one
clock-stage database (section 16).

What is open: release 1.2. The top with spares has no build that passes both its own sign-off and
flat timing: with the port hold budget of 8ba9223 flat timing passes and sign-off misses setup by
0.365 ns from m_axis_tready, and without it sign-off passes and flat hold misses by 0.130 ns. The
budget's delay belongs on the branches to m_axis_tvalid and u_result_queue.buffered[0], not on
the port's stem; that is not built. The ordered shift IR, netlist and hand-off steps of make
signoff (8fc8280, 15dc041, 9e92e12) have not been through a whole run, and no release run has been
made at either level. The farthest spare flop lies 203 um from a
clock leaf with room for a sink at the engine, and 565.6 um at the top, where nearly every leaf
is full (specification, section 13.4). The long run that fills the result queue runs on the RTL only,
and the stuck-cell memory test too: the sign-off command's netlist runs, coverage and mutants count
only the twelve runs of its bench, so its mutant draw still counts the memory test's
element-pairing survivor, which the stuck-cell run catches (`runs/mutants.rst`). Sign-off's
coverage leaves the result queue's read-buffer slots 1 and 2 unreached. The long run reaches them:
`make long-run-coverage` counted one write into each slot on the RTL of commit 6f4d700
(`runs/long_run.rst`, section 4). The top's shift-workload IR figures are estimates, since each
engine draws its own level's power through its abstract, and OpenSTA carries no simulated toggles
across the SRAM and engine outputs. The top is about twice the requirements' cell estimate
(specification, section 4.1).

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
| `make final-xcorr_top` | the top through clock tree, routing, ECO, the fix stage on its own extraction and fill to `6_final.gds` |
| `make place-xcorr_top` | the top's synthesis, floorplan and placement, on the engine's views |
| `make signoff` | every level to GDS, `signoff run` on each, the project's checks and the hand-off views (outside CI) |
| `make check-final-xcorr_engine` | holds a routed level to the floorplan targets and the hold buffers' share |
| `make ir-shift-xcorr_engine` | static IR drop of the shift workload against the level's limit (`ir-shift-fault` shows it failing) |
| `make netsim` | netlist shift simulation with slow and fast SDF, the four-state simulation and the memory BIST on the final netlists, at both levels (`netsim-fault` shows them failing) |
| `make handoff` | the hand-off views of both levels in `build/handoff/LEVEL/` (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, scan order, spare list, IR tables); `check-handoff` reads each back against its source and `check-handoff-fault` shows that check failing |
| `make unit-cells` | the top's logic cells by unit, for the specification's size table, and the spare cells of the top's place stage |
| `make flat-timing` | both levels timed flat in every mode at both corners, with the stagger and skew limits |
| `make check-scan-select` | the scan enable and engine reset structure that the mode exceptions rest on, at both levels (`check-scan-select-fault` shows it failing) |
| `make check-floorplan-xcorr_engine` | holds a placed level to the floorplan and scan targets |
| `make cases` | regenerates `tests/cases` from `model/make_cases.py` |
| `make long-run` | the bench's long run `+test=queue_full` on the RTL in Verilator (about 2 minutes of simulation), then its fault run, which must fail |
| `make long-run-coverage` | the long run once with Verilator's line and branch coverage of the RTL, annotated in `build/longrun_coverage/annotated/`; fails unless read-buffer slots 1 and 2 of the result queue are written (outside CI) |
| `make bist-stuck-rtl` | the memory test on the top's RTL in Icarus, clean and with one stuck cell in each kind of SRAM, each naming exactly its FAIL_SRAM bit; a wrong expectation must fail (about 10 s) |
| `make spare-trial-xcorr_engine` | joins the spare flop farthest from a clock leaf with room to that leaf and times the level before and after (placement estimates) |
| `make spare-picture-xcorr_engine` | draws the level's spare clusters on its final database (`runs/xcorr_engine_spares.png`) |
| `make docs` | builds the documents and fails on any warning |
| `signoff run signoff/xcorr_top.toml --only bench` | the bench on the RTL |

`make ci` checks the lock, the generated cases and the documents, runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels, runs `make long-run` and `make bist-stuck-rtl`, places the engine and the top,
holds both to the floorplan checks (and shows the check failing on a damaged database), runs
`signoff run --early` on both placed databases, and holds both placed levels to the scan enable
check (with its fault cases). It ends with a line `N passed, N failed`.
