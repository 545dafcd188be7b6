r25: the full ECO with a full detailed route, and its sign-off run
==================================================================

r24's route after the ECO routed only the nets that had lost their wires
and repaired around the kept ones. Its later rounds took 10 to 20 minutes
each, and after five hours and 17 rounds it still had 392 violations, so it
was stopped. With `ECO_ROUTE=full` (b1fc47f, the default) `flow/eco_apply.tcl`
now takes the wires off every net after the edits and the incremental
global route, and the detailed route starts over from the guides with the
route stage's 15 rounds. The guides of the unchanged nets are those that
the global route stage stored in the database.

run59 took run57's build (run52's layout, r22) through `make eco ECO=1
DRT_THREADS=12 DRT_END_ITERATION=14` on b1fc47f, and then through `make
signoff ECO=1` with the stages up to the detailed route kept. The ECO session made
the same edits as in r24 (5,855 SLVT swaps, 43 clock drivers up, 32 slew
buffers, 763 HB4xp67 and two HB2xp67 for hold), and 129,833 nets lost their
wires for the route.

Route
-----

The route took 196.8 minutes on 12 threads (run52's took 139.5 on 14):

=====  ==========  ===========  =====  ==========  ===========
Round  run59       run52 (r22)  Round  run59       run52 (r22)
=====  ==========  ===========  =====  ==========  ===========
1      136,932     129,520      9      2,920       1,602
2      56,724      52,999       10     2,325       1,363
3      56,340      50,917       11     1,231       785
4      14,432      12,413       12     898         593
5      8,068       6,176        13     791         505
6      5,434       3,887        14     652         343
7      4,410       2,647        15     523         317
8      3,641       2,030
=====  ==========  ===========  =====  ==========  ===========

The ECO's 797 new cells stand in the west band and the spine, where the
route was already tightest, and the route ended with 523 violations against
run52's 317.

Sign-off
--------

`make signoff` (the sign-off command on four jobs beside the own checks)
passed size, design, structure, bench, coverage, mutants, gatesim,
placement, crossings, grid, parasitics, corners, power, ir, macros, sdc,
constrained and exceptions. It left lvs, electrical, slack, drc, clocks,
equiv and rtl open, and routing with 520 violations by its router check
(r22: 318), 426 of them in the west band at x below 50 um, for SIGNOFF
OPEN with none failed. Of the own checks, scan_flush,
four_state, views, utilization (53.01%), slvt_share (12.91%) and
replay_latency passed, and check_clocks failed on insertion, skew and the
clock pin slew at TT. equiv and rtl failed inside the whole run as in r22,
on the 2,272 launch registers behind the stations' gate copies, and both
passed alone on the same final layout (`--only equiv`, 313 s; `--only rtl`,
7 of 7 items, 934 s).

============================  ======================================  ======================================
Check                         r23 (run56, swap only)                  r25 (run59, full ECO)
============================  ======================================  ======================================
Setup at SS in `func`         -140.6 ps, 1,486 endpoints, -60.3 ns    -245.4 ps, 1,640 endpoints, -74.0 ns
Outputs at SS                 met                                     -10.8 ps, 16 of 795 endpoints
Hold, worst of both modes     -25.0 / -5.9 / -17.8 ps                 +16.0 / +13.1 / +1.7 ps
(SS / TT / FF)
Slew over 320 ps (SS/TT/FF)   155 / 49 / 86 pins                      71 / 41 / 82 pins
LVS                           44 shorts                               81 shorts
DRC, judged rules             2 (M4.S.1, M4.S.2)                      4 (M4.S.2 18 markers, M4.AUX.3 6,
                                                                      M4.S.1 2, V4.S.1-2-3 2)
Clock pins over 60 ps, TT     38                                      6
equiv, rtl in the whole run   passed                                  open: 2,272 launch registers behind
                                                                      the gate copies read with other
                                                                      clocks
============================  ======================================  ======================================

Hold now meets at every corner in both modes, and the slew misses fell, but
setup lost 105 ps. The worst path runs from `park3_beat[267]` into
`u_ingress_3.head_register[267]_reg` through two delay cells: `hold73115`,
which the tree stage's hold repair had put 1.6 um from the port, and
`hold77622`, which the ECO's hold repair put in front of it. The ECO
session placed its 839 new and resized cells with every other cell locked,
and the legalizer moved them by 4,880 um in all and up to 22.9 um
(`build/eco/eco.log`); `hold77622` ended at x = 16.8 um, so the HB4xp67
drives 21.9 fF of routed wire back to the port's corner (307 ps with 516 ps
edges), while the session had timed it with its nets estimated before the
move. The two cells are also the worst slew pins at SS.

The clock tree, read by `make check_clocks` on the views' SPEF:

==========================  ============================  ============================
Corner                      run52 (r22): clk insertion,   run59: clk insertion, skew
                            skew
==========================  ============================  ============================
SS                          378.7 ps, 131.3 ps            383.3 ps, 135.2 ps
TT                          313.6 ps, 112.0 ps            320.2 ps, 117.9 ps
FF                          280.2 ps, 101.6 ps            285.8 ps, 106.5 ps
Clock pins over 60 ps, TT   38 (worst 67.9 ps)            6 (worst 61.0 ps)
==========================  ============================  ============================

The 43 clock drivers that the ECO sized up took 32 of the 38 clock pins
under the slew limit; the full route of the clock nets moved the tree's
latest sink (now in station 5) 4.6 ps later.

Trial: legalization with the logic free
---------------------------------------

The ECO session was run twice more on run52's routed database, with a
report of how far the legalizer moved the 797 new cells. With every old
cell locked, as in run59, they moved 4,826 um in all, up to 22.9 um, and
331 of them more than 5 um. With only the clock tree's buffers and gates
locked, they moved 768 um in all and at most 4.5 um, and 8,194 old cells
moved to make room. A full route routes every net again, so those moves
cost no wires, and the ECO now legalizes that way when `ECO_ROUTE=full`.
The session's slack figures were the same after both legalizations,
because the new nets were not estimated again after the move; neither
layout has been routed.

What follows
------------

The ECO stays off by default until a route and sign-off after the new
legalization show setup back at r23's figure with hold met. The session
should also time the new nets again after the legalization. The
route after the ECO is now a full route, about an hour longer than the route
stage's on this layout.

The picture is `flow/finish.tcl`'s layout picture of run59's final database,
scaled to 720 x 480 pixels.
