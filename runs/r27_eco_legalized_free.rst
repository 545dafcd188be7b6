r27: the full ECO with the logic free while its cells are legalized
===================================================================

r25 lost 105 ps of setup to an ECO delay cell that the legalizer had set
15 um from the pin it delays, with every placed cell locked. b5fc71d leaves
only the clock tree locked when the route after the ECO is a full one
(`ECO_ROUTE=full`), and d83878e routes such an ECO globally from scratch.

run63 took run52's build (r22's layout) through the ECO on d83878e
(`make eco ECO=1 DRT_THREADS=12 DRT_END_ITERATION=14` with run52's
settings) and then through `make signoff ECO=1` with the stages up to the
ECO kept.

ECO
---

The ECO session made r25's edits (4,845, 560, 253 and 197 SLVT swaps in
four rounds, 43 clock drivers up, 797 new cells for slew and hold), and its
legalizer moved 8,194 placed cells with the new ones (r25: 15), so 17,206
nets were to be routed again (r25: 1,860). Its figures on run52's extracted
parasitics are r25's: setup -140.6 ps at SS, hold +16.0 ps at SS, +4.2 ps at
FF and +13.2 ps at TT after the repair, with the new cells' nets estimated.

The first `flow/eco_apply.tcl` of run63 (b5fc71d) routed those nets with the
incremental global route; it had not ended after 70 minutes on one thread
and was stopped. d83878e takes the wires off every signal net instead and
routes the design globally again after pin access, as the global route
stage does (two rounds): that took 18.5 minutes on 12 threads, and the
global router dropped the trunk's rule on 5 of its 11 nets (GRT-0273). The
edit list was applied again by hand with d83878e's `flow/eco_apply.tcl` and
the Makefile's arguments, and `make eco` then ran the detailed route with
the ECO session's stamp kept.

Route
-----

The detailed route took 153.2 minutes on 12 threads by the router's own
count with its pin access (DRT-0267; r25: 187.5, run52: 131.5 on 14):

=====  ===========  ===========  ===========  =====  ===========  ===========  ===========
Round  run63        run59 (r25)  run52 (r22)  Round  run63        run59 (r25)  run52 (r22)
=====  ===========  ===========  ===========  =====  ===========  ===========  ===========
1      132,299      136,932      129,520      9      1,709        2,920        1,602
2      53,153       56,724       52,999       10     1,329        2,325        1,363
3      52,716       56,340       50,917       11     878          1,231        785
4      12,571       14,432       12,413       12     585          898          593
5      6,250        8,068        6,176        13     424          791          505
6      4,074        5,434        3,887        14     347          652          343
7      2,798        4,410        2,647        15     287          523          317
8      2,218        3,641        2,030
=====  ===========  ===========  ===========  =====  ===========  ===========  ===========

It ended with 287 violations, the fewest of any route so far (M2 end-of-line
keep-outs 72, M4 34, M2 shorts 31, M3 spacing 28, M2 end-of-line spacing
20 and fewer); 213 of them stand at x below 50 um (45 below 25 um, 168
from 25 to 50 um).

Sign-off
--------

`make signoff ECO=1` on run63's layout (the sign-off command on four jobs
beside the own checks; 90 minutes for the whole target) passed size, design, structure, bench,
coverage, mutants, gatesim, equiv, rtl, crossings, placement, macros,
grid, power, ir, corners, parasitics, sdc, constrained, exceptions and
goals: 21 checks, for SIGNOFF OPEN with none failed. equiv (3,930 s) and
rtl (4,106 s) passed inside the whole run, as in r23; in r22 and r25 they
had failed there on the launch registers behind the stations' gate copies
and passed alone, so their rows in `signoff/pending` stay as faults of the
command that come and go. Open:

==============  =======================================  ======================================
Check           r25 (run59, full ECO, r24's legalizer)   r27 (run63)
==============  =======================================  ======================================
setup, SS       -245.4 ps, 1,640 endpoints, -74.0 ns     -126.2 ps, 1,978 endpoints, -82.5 ns
outputs, SS     -10.8 ps, 16 of 795                      -58.2 ps, 263 of 795, -5.4 ns
hold            met at every corner (+1.7 ps at FF)      -3.1 ps at FF (4 endpoints, both
                                                         modes); +11.6 ps at SS, +8.0 ps at TT
routing         520 router check violations              273 (60 shorts among them)
drc             4 judged rules (28 markers)              M4.S.2 alone, 4 markers
lvs             81 shorts                                47 shorts (VDD and VSS among them)
clocks          6 clock pins over 60 ps at TT            3 over (worst 62.3 ps)
electrical      71 slew pins over at SS                  114 slew pins over at SS, 1 load
==============  =======================================  ======================================

The worst setup path runs from `u_park_unit.link_write_bank[1]_reg` into
`u_station_3.queue_next[42]_reg`, the park unit to station group of r26;
the delay cell of r25's worst path is gone. The worst output is
`u_egress_0.turn_reg` to `replay0_beat[68]`. The hold misses are four
scan paths inside station 1 (`station_beat[31]` into
`station_beat[16]/SI`, 8.4 ps in all). The worst slew is 426 ps at SS on
`_111245_/C2`; the scan enable tree (`scan_en_tree_1_34`) follows.

The sign-off command's clock figures: mean latency 310.4 ps at SS
(`clock_latency_ns`), skew 83.6 ps (`clock_skew_ns`), port skew 33.5 ps.
Of the own checks, scan_flush, four_state, views, utilization (53.01%),
slvt_share (12.91%) and replay_latency passed; check_clocks failed on
`clk`: 389.6 ps insertion and 137.4 ps skew at SS, 324.5 ps and 118.3 ps at
TT (where 3 clock pins are over 60 ps of slew), 288.8 ps and 111.3 ps at
FF; `axil_clk` passed (327.2 ps and 48.5 ps at SS).

With setup 19 ps better than r23's swap-only ECO, hold within 3.1 ps at
every corner and the fewest router violations so far, this layout is the
best that `make signoff` has reached, and the ECO stage is now on by
default (`ECO ?= 1`).
