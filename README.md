# Sabarmati-XCORR

Sabarmati-XCORR is the cross-correlation processor of a time-resolved PIV camera ASIC, in IHP
SG13G2. For each window of a grid it correlates 32x32 windows of 8-bit pixels from frames t-k and
t+k (k = 1 to 4) over lags of ±7 pixels, finds each peak to 1/256 pixel, keeps the separations
with a clear peak and fuses them into one velocity with a least-squares trajectory fit. Four
instances of the hardened partition `xcorr_engine` (one per separation) sit under the top level
`xcorr_top`, which fetches tiles over a 128-bit AXI4 read master, queues results on a 64-bit
AXI4-Stream port, holds the AXI4-Lite registers and carries a 256-bit pass-through on its own
clock. core_clk is 133 MHz; the design holds 18 SRAMs.

![Placed top level: the band with the top's logic and SRAMs along the north edge, the four engines below](runs/xcorr_top_place.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`) and the design review table (`doc/design_review.rst`).

## Status

The design is **not signed off**. Both levels are synthesized and placed at full size at the
mission's clocks; clock trees, routing, GDS and the whole sign-off run have not been made yet.
RTL freeze has not been declared, so the outline below is the first placement's.

Figures come from commit 83cc619 unless a row names another; the run records are in `runs/`,
with one line a run in `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | cycles per window x LANES <= 272,000 | 19,459 x 12 = 233,508 | bench workload run |
| Lanes per engine | 12 to 24, nearest 18,000 placed cells | 12 (19,715 placed cells) | `runs/sizing.rst` |
| Engine placed timing, slow corner | within about 5% of 7.518 ns | WNS +0.374 ns | `runs/place_engine.rst` |
| Top placed timing, slow corner | within about 5% of 7.518 ns | core_clk WNS +0.047 ns, axil +0.967, pix +1.296 | `runs/place_top.rst` |
| Engine starting utilization | 52% | 52.9% placed | `runs/place_engine.rst` |
| Outline | 1.5 times as wide as tall | 3,243.36 x 2,162.16 um (1.500) | `runs/place_top.rst` |
| Scan chain length | at most 1,200 flops | 18 chains of about 1,075 | placed databases |
| Top cells of its own | about 12,000 (estimate) | about 25,500 logic cells synthesized | `runs/sizing.rst` |
| Bench on the RTL | every run passes | 12 of 12 at both levels | `signoff run --only bench` |
| Coverage | 90% lines and branches | top 98.6% / 97.4%, engine 99.7% / 99.7% (commit f7183b5) | `runs/mutants.rst` |
| Mutants | 26 of 30, 14 of 20 in control | top 28 / 18, engine 27 / 18 (commit 1915f57) | `runs/mutants.rst` |
| Hold, IR drop, routing, DRC, LVS | per the limits in `signoff/` | not run | |
| Netlist shift simulation, memory BIST on netlists | every chain, every SRAM | not run (BIST passes in the RTL bench) | |
| SIGNOFF at every level | SIGNOFF PASS | not run; open items in `signoff/pending` | |

What is closed: the specification and interface documents, the reference model and its cases,
the full-size RTL of both levels with the second review's fixes (five shift clock ports, a gated
AXI4-Lite clock, commit bit, frame tag, wait for the fit above), the self-checking bench, LANES
and the scan chain count, per-mode constraints, and floorplan, power grid and placement of both
levels within timing.

What is open: the engine's first global route overflows over its search SRAMs (2,034 after a
tree that meets setup at +0.159 ns; `runs/route_engine.rst`), so no level is routed yet. Also open:
scan chain order hand-off files, clock trees, routing, fill and GDS of both levels,
the engine's routed views, flat timing, the stagger and skew scripts, the netlist shift and
four-state simulations, IR drop of both workloads, and the whole sign-off run. The outer
TopMetal2 supply taps do not fall on a channel on this die. The top is about twice the
requirements' cell estimate.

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
| `make place-xcorr_top` | the same for the top, on the engine's views |
| `make check-floorplan-xcorr_engine` | holds a placed level to the floorplan and scan targets |
| `make cases` | regenerates `tests/cases` from `model/make_cases.py` |
| `make docs` | builds the documents and fails on any warning |
| `signoff run signoff/xcorr_top.toml --only bench` | the bench on the RTL |

`make ci` checks the lock, the generated cases and the documents, runs
`signoff run --only lock,design,bench,mutants` at both levels, places the engine and the top,
holds both to the floorplan checks (and shows the check failing on a damaged database), and runs
`signoff run --early` on both placed databases. It ends with a line `N passed, N failed`.
