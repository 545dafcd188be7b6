r23: ECO on the routed database
================================

r22's sign-off run read -144.5 ps and -163.5 ns of setup at SS, 46 hold
misses at FF, 155 pins over the slew limit and 318 router violations on
run52's final layout. None of these needs a new placement: the failing paths
can be swapped to SLVT without moving a cell, the slew and hold misses take
a few hundred buffers, and the router's leftover violations sit on about 200
nets. The new stage `flow/eco.tcl` (28b51ab) does this on the routed
database, and `make eco` then continues the detailed route from the kept
wires.

Trials
------

A continuation of run52's detailed route, from its database and guides with
no change, stopped in its first round with DRT-1231 (`Pin
u_station_4.station_beat\[74\]_reg/SE does not have access point`), a pin on
a scan enable net next to kept wires. With the wires of that net and of the
202 nets that the router's violation report names taken off, it ran: 6,153
violations after the first round, 677 after the seventh and 321 after the
twelfth, at about two minutes a round after the first two (eight minutes
each, since they visit the whole die). It was stopped there, since the ECO
stage below replaces it.

The first ECO run (run53) read the SPEF with 969 warnings (STA-1652): the
tree builder names each of its buffers' output nets like the buffer, and a
SPEF node `clock_leaf_41:175` then reads as a pin of instance
`clock_leaf_41`. The final stage already renamed those nets for the netlist,
so the renaming moved to `flow/net_names.tcl`, which the ECO stage now runs
before the extraction. run53 also legalized the new cells among free
neighbours: 7,474 cells moved for 748 new ones, 15,659 nets lost their
wires, and the incremental global route, which counts the routed wires into
its grid, had not ended after 30 minutes of congestion rounds. run55, the
flow of 28b51ab, locks every unchanged cell during the legalization and
gives the incremental route two congestion rounds.

ECO stage (run55)
-----------------

On run52's routed database, with parasitics extracted from its wires, at SS
and FF (`build/eco/eco.txt`, 11.2 minutes):

=================================  ====================  ====================
Figure                             Routed (run52)        After the ECO edits
=================================  ====================  ====================
Setup WNS, TNS at SS               -140.6 ps, -163.0 ns  -140.6 ps, -60.2 ns
Hold WNS at SS                     -28.1 ps              -28.1 ps
Hold WNS, TNS at FF                -17.8 ps, -0.39 ns    -8.6 ps, -0.01 ns
Slew misses, SS and FF             219                   42
=================================  ====================  ====================

The SLVT swap took four rounds (3,289, 1,702, 1,552 and 1,510 failing
endpoints; 4,845, 560, 253 and 197 cells). The worst path, from
`park3_beat[317]` into ingress 3's stream decode, does not improve, and
neither does the hold miss from `scan_in[7]` into station 4's link queue,
which the hold repair left (RSZ-0064). The repairs added 32 slew buffers and
716 hold buffers; no other cell moved, and 1,682 nets were routed again.
SLVT cells are now 12.91% of the 140,445 standard cells (`slvt_share` on the
edited database).
Figures after the edits rest on the resizer's estimate for the new nets.

Detailed route after the ECO
----------------------------

`make eco` then continued the detailed route from the edited database. Both
attempts, on ten threads and then on eight, ended with an error exit about
53 minutes in, while the router was in its first round: the log stops at 8
kB, cut off in the middle of a line, and the kernel logged no
out-of-memory kill. A log written every 30 seconds during the second attempt
shows the router at 34 to 36 GB, with 8 to 11 GB of the machine's 47 GB
still free when it ended. The continuation trial above had finished its first
round in 8 minutes; here 1,682 nets are routed again across the whole die
instead of 202 nets in a few places, and 5,855 cells with kept wires have
another master. A third run under the debugger was started to catch where
the router stops; its result is not part of this record.

Since the route after the ECO has not completed, `make final` starts from
the detailed route's database unless `ECO=1` is given.

One difference from the continuation trial was found afterwards. The ECO
session writes its database after `extract_parasitics`, and a database
written that way streamed with KLayout warnings about paths joined at
short-edged M2 segments, which the final stage's stream check stops on
(run56 below), while the same wires from the detailed route streamed
cleanly: the extraction rewrites the wires' encoding. The ECO route started
from such a database, the trial did not. Whether this is why the router
stopped was not tested.

SLVT swap alone (run56)
-----------------------

`ECO_EDITS=swap` (72ea6f7) makes only the swap, which keeps every wire. The
ECO session lists the 5,855 swaps, and `flow/eco_swap.tcl` makes them on
the routed database in a session of its own, so that no wire passes through
the extraction. run56 took run52's routed database this way through `make
signoff ECO=1 ECO_EDITS=swap`; the extracted figures of the swap are those
of the table above (setup -140.6 ps and -60.2 ns at SS, hold unchanged).

The swap database streamed cleanly, and the own checks of `make signoff`
on run56's final layout gave:

==============================  ==============================================
Check                           run56 (SLVT swap on run52's routed layout)
==============================  ==============================================
scan_flush                      pass, all 16 chains flush
four_state                      pass
utilization                     pass, 53.01%
slvt_share                      pass, 12.98% of 139,697 standard cells
replay_latency                  pass, 7 cycles for banks 0 to 7
check_clocks                    fail, `clk` 378.7 ps and 131.3 ps at SS,
                                313.6 ps and 112.0 ps at TT, 38 clock pins
                                over 60 ps at TT; as r22, since the swap
                                leaves the tree as it was
==============================  ==============================================

In that run, `make views` and the first `make check_clocks` failed for a
reason of the run itself: the sub-make of each own check does not inherit
the `-o` options that kept run52's stages from being rebuilt in this
checkout, so it started the detailed route again, and it was stopped. The
TT session of `flow/views.tcl` and `make check_clocks` with the final
layout and its SPEF were then run by hand, and gave the figures above.

The sign-off command ran on run56's final layout beside these checks (98
minutes) and gave SIGNOFF OPEN with 21 checks passed and none failed;
routing (318 violations), drc (M4.S.1 and M4.S.2), lvs (44 shorts), slack,
clocks (38 clock pins over 60 ps at TT) and electrical stay open. equiv and
rtl passed inside this whole run, where in r22's whole run on the same
wires, with a detailed route and the ECO stage running beside it, equiv
failed and rtl stayed open. runs/signoff.csv holds this run's figures; the
stages up to the detailed route were run52's and were not rebuilt.

==============================  ===================  ===================
Sign-off figure                 r22 (run52)          run56 (SLVT swap)
==============================  ===================  ===================
Setup WNS at SS, func           -144.5 ps            -140.6 ps
Failing setup endpoints         3,277                1,486
Setup TNS at SS, func           -163.5 ns            -60.3 ns
Outputs at SS                   -11.9 ps, 8          met
Hold at FF, func                -17.8 ps, 46         -17.8 ps, 46
Hold at SS, func                -22.9 ps             -22.9 ps
Pins over the slew limit, SS    155                  156
==============================  ===================  ===================

The worst setup path is now `u_park_unit.link_write_bank[1]` into station
3's link queue; the hold and slew misses are those of r22, since the swap
adds no buffer.
