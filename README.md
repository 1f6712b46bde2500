# Sabarmati-XCORR

Sabarmati-XCORR is the cross-correlation processor of a time-resolved PIV camera ASIC, in IHP
SG13G2. For each window of a grid it correlates 32x32 windows of 8-bit pixels from frames t-k and
t+k (k = 1 to 4) over lags of ±7 pixels, finds each peak to 1/256 pixel, keeps the separations
with a clear peak and fuses them into one velocity with a least-squares trajectory fit. Four
instances of the hardened partition `xcorr_engine` (one per separation) sit under the top level
`xcorr_top`, which fetches tiles over a 128-bit AXI4 read master, queues results on a 64-bit
AXI4-Stream port, holds the AXI4-Lite registers and carries a 256-bit pass-through on its own
clock. core_clk is 133 MHz; the design holds 18 SRAMs.

![Routed top of release 1.5, route stage of the developers' build of commit 5b75505: the band with its two SRAMs and the pass-through corridor above the row of four engines](runs/release15_top_route.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`), the integration notes for the chip (`doc/integration.rst`) and the design
review table (`doc/design_review.rst`). The run records are in `runs/`.

## Status

Release 1.5 lays out both levels again from the RTL of release 1.4. Every net that crosses an
SRAM's or an engine's edge carries antenna diodes of its own (specification, section 10), and the
top's TopMetal2 strap pairs stand 5.0 um apart, as the kit's recommended rule TM2.bR asks (section
11). Release 1.4's top broke both rules in its GDS while sign-off passed, so two project checks now
run on each level's GDS (`make check-antenna-LEVEL`, `make check-recommended-LEVEL`;
`runs/release15.rst`). On the developers' build of commit 5b75505 both levels of release 1.5 read
SIGNOFF PASS with `signoff run --release` (engine 30 checks, top 31). On their GDS the strict
antenna check finds 0 failing nets at both levels, with 30 standing items at the top (ratios 200.23
to 202.79, where up to 220 may stand), and the TopMetal2 check finds 0 items at the top. Flat
timing across the hierarchy passes in every mode at both corners. No sign-off run was repeated
from a clean clone. The netlist shift, four-state and memory BIST runs pass at both levels, and the
hand-off views read back (72 of 72).

Open: the long run and the stuck-cell memory test run on the RTL only, and sign-off's coverage
leaves the result queue's read-buffer slots 1 and 2 unreached (the long run reaches them). The
top's shift-workload IR is an estimate, and the top is about twice the requirements' cell estimate.
A spare flop far from a clock leaf with room needs a spare buffer to split a full leaf
(specification, section 13.4), and a clock join at a late leaf of the top's group has about 68 ps
of the group skew limit left (section 13.3). Release 1.4's top, which release 1.5 replaces, has these known
issues in its GDS: xcorr_top:drc:rule/TM2.bR (35 markers, straps 4.0 um apart) and the antenna
ratio of two nets with each diode counted only from the metal that joins it,
u_engine1/scan_in[8] (1,400 on Metal4 against 200) and
u_predictor.u_sram.g_256x32.u_macro/A_ADDR[1] (227 on Metal3). Release 1.3, the metal-only
ROW_LAST change of release 1.2's top, was never signed off; its scripts stay in `eco/row_last/` and
run at commit 94c34c2.

The rows below come from release 1.5, the developers' build of commit 5b75505 (whose flow files
are unchanged up to the commit that records these figures), its sign-off runs and the project's
checks on it, unless the row or its last column says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | cycles per window x LANES <= 272,000 | 19,459 x 12 = 233,508 | bench workload run |
| Lanes per engine | 12 to 24, nearest 18,000 placed cells | 12 (15,727 logic cells, 23,664 placed) | `runs/sizing.rst` |
| Planned size | against the requirements' estimate | engine 0.9 times (15,727 of 18,000); top twice (25,608 of 12,000, tile fetch half of it) | specification, section 4.1; `make unit-cells` |
| Spare cells | about 20 gates and 2 flops within 150 um of every register | engine 26 clusters, 806 cells, farthest register 145.0 um; top 73 clusters, 2,263 cells, farthest register 138.3 um | `make check-final-LEVEL` |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks); release run SIGNOFF PASS (30) | `signoff run --record`, `--release` |
| Engine timing, sign-off extraction | slack >= 0 in func, shift, capture at three corners | setup +0.270 ns (func, slow), hold +0.049 ns (fast) | sign-off |
| Engine clock | clock pins <= 150 ps at typical | 78.8 ps at most; port skew 0.248 ns (func, slow) | sign-off |
| Engine grid | Metal5 and TopMetal1 over the logic | 105 Metal5 straps on rails, 1,110 rail stacks of their own; the floorplan check's three grid items pass, and fail on the grid of commit 94c34c2 | `make check-floorplan-xcorr_engine`, `runs/grid_hold.rst` |
| Engine DRC, LVS, antenna, grid | no marker | DRC 0 markers, LVS clean, antenna and grid pass | sign-off |
| Engine IR drop, functional workload | <= 0.6% | VSS 0.074% (0.885 mV), VDD 0.061%, 26.55 mW | sign-off |
| Engine IR drop, shift workload | <= 0.6% | VDD 0.032%, VSS 0.043%, 31.02 mW (simulated activity) | `make ir-shift-xcorr_engine` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, release run (31 checks); the record run of every check that writes a figure, 25 passed | `signoff run --release` |
| Top timing, sign-off extraction | slack >= 0 | setup +0.038 ns (func, slow), hold +0.057 ns (fast); port skew 0.302 ns (shift, slow) | sign-off |
| Top clock | clock pins <= 150 ps at typical | 105.4 ps at most; latency 4.364 ns, skew 0.509 ns (slow) | sign-off |
| Top routing | no overflow, no router violation | 0 router violations; route stage WNS -0.573 ns before the ECO, fix and closing stages; 0 of 43,254 loaded nets without full parasitics | sign-off, `runs/release15.rst` |
| Top IR drop, functional workload | <= 1.0% | VSS 0.571% (6.86 mV), VDD 0.548%, 151.88 mW with the engines | sign-off |
| Top IR drop, shift workload | <= 1.0% | VSS 0.668% (8.02 mV), VDD 0.642%, 190.2 mW with the engines (estimate: engine abstract) | `make ir-shift-xcorr_top` |
| Top DRC, LVS, gatesim, equivalence | clean, every run passes | DRC 0 markers, LVS clean, gatesim 24 of 24, equivalence passes | `signoff run --release` |
| GDS antenna ratio, each diode and driver counted from the metal that joins it | ratio <= 200 (up to 220 may stand) | engine 0 failing, 0 standing; top 0 failing, 30 standing (ratio 202.79 at most); release 1.4's top: 2 nets over (1,400 on Metal4, 227 on Metal3), measured outside this build | `make check-antenna-LEVEL` |
| TopMetal2 spacing beside wide lines (TM2.bR) | 5.0 um beside lines wider than 5 um over 50 um | top: pairs 5.0 um apart, TM2.a, TM2.b and TM2.bR 0 items on the GDS; release 1.4: 35 markers | `make check-recommended-xcorr_top` |
| Hold cells | under 8% of cell area | engine 1,191 cells, 4.93%; top 2,593 cells, 4.77% (timing repair 2,216, port delays 280, link delays 56, mode repair 40, reset removal 1); antenna diodes are not counted | `make check-final-LEVEL` |
| Outline | 1.5 times as wide as tall | 3,243.36 x 2,162.16 um (1.500), fixed at RTL freeze | specification |
| Scan chain length | at most 1,200 flops | 18 chains of 1,085 at most (165 in each engine) | `make check-final-LEVEL` |
| Scan mode exceptions | each with its proof | every SCE pin follows scan_en and scan_in reaches only SCD pins, at both levels | `make check-scan-select` |
| Flat timing, slack | >= 0 in every mode at both corners | setup +0.038 ns (func, slow), hold +0.057 ns (fast), 0 misses | `make flat-timing` |
| Flat timing, stagger and group skew | gaps >= 1.5 ns, skew <= 0.6 ns | each engine 0.499 to 0.507 ns, top 0.437 ns (func) and 0.532 ns (shift), slow; gaps 2.503 to 3.976 ns (shift, slow) | `make flat-timing` |
| Bench on the RTL | every run passes | every run passes: sign-off's bench check 15 of 15 items (engine), 21 of 21 (top), ROW_LAST phases in test=frames and test=resets | sign-off |
| Bench long run, full result queue | the interface's queue collisions shown | test=queue_full passes: 5,157,007 cycles of stall, 261 words in 263 cycles after the release, all 266 equal the model's; its fault run fails as it must (RTL only) | `make long-run` at eba8784, `runs/long_run.rst` |
| Coverage | 90% lines and branches | engine 100% / 100%; top 98.8% / 97.6% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | engine 86.7%, 90% in control; top 93.3%, 90% in control | sign-off |
| Memory BIST on the netlists | all 18 SRAMs | every SRAM passes March C- on the final netlists: the top with the engines as netlists (done after 2,576 cycles), the engine alone after 2,564 | `make netsim-bist-LEVEL` |
| Netlist shift and four-state simulations | every chain; no unknown control output | both levels pass: every chain shifts with 0 misses at both corners and the capture response equals the reference (top: 5,922 bits checked, 144 unknown; scan_out settles 5.58 to 6.20 ns slow; 5,531 s); the four-state runs pass (66,948 checks at the top, 4,928 at the engine) | `make netsim` |
| Hand-off views | every view built and read back | both levels built from the final databases with their spare lists; `check-handoff` 72 of 72 pass, and its fault cases fail as they must | `make handoff check-handoff` |
| SIGNOFF at every level | SIGNOFF PASS | engine and top SIGNOFF PASS with `--release`; the engine's rows recorded by a whole run, the top's by a run of every check that writes a figure | `runs/signoff.csv` |

RTL freeze is declared at commit 83cc619; release 1.4 adds ROW_LAST to it from
`eco/row_last/rtl.patch`.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d), which judges every
level; only SIGNOFF PASS counts as signed off. It also uses Yosys with its built-in read_slang,
OpenROAD, Verilator, KLayout and Python 3 with numpy and docutils, and the IHP SG13G2 PDK at
`$PDK_ROOT/ihp-sg13g2`. Sign-off's antenna check does not see the metal and gates inside the SRAMs
and the engine, and its DRC leaves out the kit's recommended rules, so `make check-antenna-LEVEL`
and `make check-recommended-LEVEL` run those on the GDS (specification, section 12.3).

## Use

`build/` holds all results; make it a link to a folder under /var/cache before the first run.

| Command | Does |
|---|---|
| `make ci` | the landing checks (also run by `.ci/run`); the test command |
| `make place-xcorr_engine` | synthesis, floorplan with power grid and placement of the engine |
| `make abstract-xcorr_engine` | the engine's LEF and one Liberty view per corner |
| `make final-xcorr_engine` | the engine through clock tree, routing, ECO and fill to `6_final.gds` |
| `make final-xcorr_top` | the top through clock tree, routing, ECO, the fix stage on the ECO's extraction, the closing stage on the fix stage's extraction and fill to `6_final.gds` |
| `make place-xcorr_top` | the top's synthesis, floorplan and placement, on the engine's views |
| `make signoff` | every level to GDS, `signoff run` on each, the project's checks and the hand-off views (outside CI) |
| `make check-final-xcorr_engine` | holds a routed level to the floorplan targets and the hold cells' share (`check-final-fault` shows it failing) |
| `make ir-shift-xcorr_engine` | static IR drop of the shift workload against the level's limit (`ir-shift-fault` shows it failing) |
| `make netsim` | netlist shift simulation with slow and fast SDF, the four-state simulation and the memory BIST on the final netlists, at both levels (`netsim-fault` shows them failing) |
| `make handoff` | the hand-off views of both levels in `build/handoff/LEVEL/` (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, scan order, spare list, IR tables); `check-handoff` reads each back against its source and `check-handoff-fault` shows that check failing |
| `make unit-cells` | the top's logic cells by unit, for the specification's size table, and the spare cells of the top's place stage |
| `make flat-timing` | both levels timed flat in every mode at both corners, with the stagger and skew limits |
| `make check-scan-select` | the scan enable and engine reset structure that the mode exceptions rest on, at both levels (`check-scan-select-fault` shows it failing) |
| `make check-floorplan-xcorr_engine` | holds a placed level to the floorplan, grid and scan targets (`check-floorplan-fault` shows it failing) |
| `make check-antenna-xcorr_top` | the kit's antenna deck on the level's GDS with each diode and driver counted only from the layers that join it; fails on a cumulative ratio over 220 and lists those from 200 to 220 (`check-gds-fault` shows it failing; over half an hour at the top) |
| `make check-recommended-xcorr_top` | the kit's TopMetal2 rules on the level's GDS with the recommended rule TM2.bR, which sign-off's DRC leaves out (`check-gds-fault` shows it failing) |
| `make cases` | regenerates `tests/cases` from `model/make_cases.py` |
| `make long-run` | the bench's long run `+test=queue_full` on the RTL in Verilator (about 2 minutes of simulation), then its fault run, which must fail |
| `make long-run-coverage` | the long run once with Verilator's line and branch coverage of the RTL, annotated in `build/longrun_coverage/annotated/`; fails unless read-buffer slots 1 and 2 of the result queue are written (outside CI) |
| `make bist-stuck-rtl` | the memory test on the top's RTL in Icarus, clean and with one stuck cell in each kind of SRAM, each naming exactly its FAIL_SRAM bit; a wrong expectation must fail (about 10 s) |
| `make spare-trial-xcorr_engine` | joins the spare flop farthest from a clock leaf with room to that leaf and times the level before and after (placement estimates) |
| `make spare-picture-xcorr_engine` | draws the level's spare clusters on its final database (`runs/xcorr_engine_spares.png`) |
| `make docs` | builds the documents and fails on any warning |
| `signoff run signoff/xcorr_top.toml --only bench` | the bench on the RTL |

`make ci` checks the lock, the generated cases and the documents, runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels, runs `make long-run` and
`make bist-stuck-rtl`, places the engine and the top, holds both to the floorplan checks (and shows
the check failing on a damaged database and on an engine grid without its Metal5 straps), runs
`signoff run --early` on both placed databases, and holds both placed levels to the scan enable
check (with its fault cases), and shows the two GDS checks failing on small layouts. It ends with a
line `N passed, N failed`.
