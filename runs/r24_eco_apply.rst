r24: the full ECO made on the untouched routed database
=======================================================

The route after r23's full ECO stopped twice in its first round, and a
database written after `extract_parasitics` was found to carry rewritten
wire encodings. The ECO session now writes no database (a956c73): it lists
its changes, and `flow/eco_apply.tcl` makes them on run52's routed database
in a session of its own, takes the wires off the changed nets and runs the
incremental global route there. 928ae26 adds two steps to the session: the
driver of every clock pin over 57 ps at TT is sized one step up (TT is now
loaded beside SS and FF), and an endpoint that hold repair leaves gets an
HB2xp67 delay cell where its setup slack allows, in up to three rounds.

run57 is run52's layout (r22) through `make eco ECO=1 DRT_THREADS=14` on
928ae26, the stages up to the detailed route reused.

ECO session
-----------

From `build/eco/eco.txt` (12.5 minutes), on the extracted parasitics at SS,
FF and TT:

======================================  =====================  ======================  ===========
Step                                    SS setup WNS, TNS      Hold WNS SS / FF / TT   Slew misses
======================================  =====================  ======================  ===========
Routed (run52)                          -140.6 ps, -163.0 ns   -28.1 / -17.8 / -13.5   219
SLVT swap, 5,855 cells in four rounds   -140.6 ps, -60.2 ns    -28.1 / -17.8 / -13.5
43 clock drivers one size up            -140.6 ps, -62.1 ns    -28.4 / -21.2 / -13.7
Slew repair, 32 buffers                 -140.6 ps, -62.1 ns    -28.4 / -21.2 / -13.7   42
Hold repair, 763 HB4xp67                -140.6 ps, -62.1 ns    -28.4 / -8.7 / -13.7
Two HB2xp67 on the misses left          -140.6 ps, -62.1 ns    16.0 / 4.2 / 13.2
======================================  =====================  ======================  ===========

The hold repair leaves `scan_in[7]` into station 4's link queue at SS and
one FF endpoint (RSZ-0064); a delay cell in front of each pin meets both.
The session lists 797 new cells and nets, 5,897 other masters, 15 cells
moved by the legalization of the larger clock drivers, 2,711 pin
connections and 1,860 nets to route again (202 of them from the router's
violation report).

The apply session (`build/eco/eco_apply.log`) renamed the same 768 nets as
the ECO session, made every edit by name, and 1,063 nets lost their wires;
the others were new.

Route after the ECO
-------------------

The first round of the detailed route now completes: 106,106 violations in
10 minutes, 29,208 after the second round, at 24 to 27 GB. Two attempts
stopped on DRT-1231 (`u_station_4.station_beat\[74\]_reg/SE` in the first
round, as in r23's continuation trial, and
`u_egress_0.g_fifo\[4\].beat\[125\]_reg/D` in the third), and the route
loop of the Makefile took those nets' wires off and started again.

Trial: walk registers set at the spine's west end
-------------------------------------------------

run58 placed r22's netlist with the fault reporter's 94 walk registers
locked in a block at the west end of the spine (between the bank 0 and bank
4 channels), to draw the OR tree of the walk bits out of bank 2's channel,
where r22's placement had put it beside the registers in bank 0's channel.
Global placement diverged twice, on three and on four threads: its wire
length went from 1.8 million to 15 million um within 20 iterations after the
routability phase (iteration 760) and stayed near 30 million um with the
overflow at 0.5, and the divergence check that reverted run52's placement
did not step in. Both
runs were stopped and the change was not taken.

The third attempt then went on with both nets routed again from scratch
(`build/eco/route/detailed_route_3.log`):

=====  ==========  =====  ==========
Round  Violations  Round  Violations
=====  ==========  =====  ==========
1      106,106     9      3,109
2      29,208      10     2,790
3      23,248      11     1,820
4      12,219      12     1,279
5      8,118       13     1,094
6      5,725       14     765
7      4,349       15     553
8      3,623       16     507
                   17     392
=====  ==========  =====  ==========

Rounds 3 to 10 took about 5 minutes each and the later ones 10 to 20, with
fewer threads busy. The continuation trial of r23, which routed 203 nets
again with no other change, had reached 321 violations by its twelfth round;
here 1,063 nets lost their wires and 797 new cells are spread over the die.

Not done
--------

When this record was written the route was still running, at 392
violations after 17 of its 24 rounds, 3.7 hours after its third attempt
started, so the ECO's final layout has been neither written nor signed off.
At this pace the route after the ECO takes longer than run52's whole
detailed route (139.5 minutes for 15 rounds). The figures of the ECO session
above rest on the resizer's estimate for the new nets; whether the hold and
clock pin slew misses of r22 close on the final layout is for the sign-off
of that layout. `make final` keeps starting from the detailed route unless
`ECO=1` is given.
