==========================================================
Run record: release 1.4, engine grid and hold cell count
==========================================================

Release 1.4 adds Metal5 straps to the engine's grid over its logic, counts every cell of a hold
step against the hold limit, and builds CTRL.ROW_LAST from the RTL (Sabarmati-XCORR Specification,
Sections 9, 11 and 14). Both levels were laid out again from synthesis on this machine, in the
developers' build at commit 9bec71e and the commits after it, which change no stage input.

1 Grid trials
=============

Metal5 runs horizontally, along the Metal1 rails, and the TopMetal1 straps run vertically. Three
ways of adding the straps were tried on the engine's floorplan database, each in a scratch session.

=====================================  =========================================================
Trial                                  Result
=====================================  =========================================================
pdngen, Metal5 1.8 um at 37.8 um over  stopped with PDN-0179 (unable to repair all channels)
rails of each net, in the core grid    after 106 PDN-0178 channels on Metal1 beside the SRAMs
                                       (x 603 to 765 um)
pdngen, the same straps halfway        built, but the straps join only the TopMetal1 straps, so
between rails                          each rail keeps one stack every 37.8 um (design review G2)
pdngen, a second grid with -existing   stopped with PDN-0188 (existing grid does not support
and a Metal5 stripe                    adding a strap)
=====================================  =========================================================

pdngen joins two layers only where their shapes cross, so a strap on a rail gets no stack of its
own, and the rails under it were left as channels. The floorplan script therefore lays the straps
after pdngen (flow/xcorr_engine/floorplan.tcl). Each strap covers a rail of its own net, every
tenth row boundary for each net, meets pdngen's stacks to the same net's TopMetal1 straps, and
gets a Metal1 to Metal5 stack at each crossing of the other net's TopMetal1 straps. The floorplan
log reads::

    Metal5 straps: 105 laid, 1110 stacks to their rails at the other net's crossings

2 Floorplan check
=================

The floorplan check gained three grid items for the engine (Sabarmati-XCORR Specification,
Section 12.3). On the engine floorplan built by the scripts of commit 94c34c2, whose grid the later
stages do not change, it reads::

    FAIL  grid layers beside the SRAMs: ['Metal1', 'TopMetal1'], want ['Metal1', 'Metal5', 'TopMetal1']
    FAIL  Metal5 straps over the rows: 0 straps, 41422 row points with no strap of a net within 37.80 um ...
    FAIL  Metal5 straps joined to their rails and to TopMetal1: 0 of 0 not []

The other misses of that run are the items that need a placed database. On the placed engine of
release 1.4 every item passes::

    pass  grid layers beside the SRAMs: ['Metal1', 'Metal5', 'TopMetal1'], want ['Metal1', 'Metal5', 'TopMetal1']
    pass  Metal5 straps over the rows: 105 straps, 0 row points with no strap of a net within 37.80 um []
    pass  Metal5 straps joined to their rails and to TopMetal1: 0 of 105 not []

``make check-floorplan-fault``, which CI runs, takes the straps out of the placed engine and must
see exactly these three items fail.

3 Engine
========

The engine went from synthesis to GDS in about 26 minutes (route 809 s and ECO 600 s on eight
threads). Detailed routing ended with 0 violations and the ECO stage with 0 antenna violations.
``signoff run signoff/xcorr_engine.toml --record`` read SIGNOFF PASS with 29 checks. The figures
of release 1.2 come from the clean build of commit 607787c, and those of release 1.4 from this
run.

====================================  ======================  ======================
Item                                  Release 1.2             Release 1.4
====================================  ======================  ======================
Grid over the logic                   Metal1, TopMetal1       Metal1, Metal5, TopMetal1
Setup, sign-off extraction (slow)     +0.414 ns               +0.382 ns
Hold, sign-off extraction (fast)      +0.083 ns               +0.068 ns
Power, functional workload            26.42 mW                26.43 mW
Worst static drop, functional         0.104% (1.24 mV)        VDD 0.067% (0.806 mV),
                                                              VSS 0.065% (0.785 mV)
Clock pins, slew at typical           83.8 ps at most         96.5 ps at most
Hold cells, new count                 not run                 1,142, 4.80%
Hold cells, hold* names alone         4.74%                   4.80%
DRC, LVS, antennas                    clean                   clean
====================================  ======================  ======================

The worst functional drop fell by about a third, and both worst nodes now lie on the clock spine
(delaybuf_18_core_clk and delaybuf_5_core_clk). The engine has no test-mode hold cell, so both
counts agree there.
