r17: the present flow to the detailed route
===========================================

run29 took commit f21d73d from synthesis to global route with the r13
settings (`make grt REPAIR_SETUP=1 CTS_REPAIR_SETUP=0 REPAIR_HOLD=1
ALLOW_CONGESTION=1 GRT_ITERATIONS=2`). Against r13 it carries the fault
record select of b424e80, the floorplan of r15 (5d781e5), the link register
files' own grid (d4d91c7), the synthesis of r16 (cfc32de) and the shift hold
repair and chain ends of f21d73d. The picture is the placement picture of
`flow/place.tcl`, scaled to 720 x 480 pixels.

.. image:: r17_placement.png

==============================================  ====================  ====================
Figure                                          r13 (run21)           r17 (run29)
==============================================  ====================  ====================
Cells after synthesis (flat), flops             104,737, 24,944       106,440, 25,116
Scan-inserted cell area                         17,458 um2            17,651 um2
Die                                             323.082 x 220.320 um  324.756 x 220.320 um
Setup WNS, func SS, placement before repair     -496.1 ps             -108.4 ps
Setup WNS, TNS, func SS, placement              -170.5 ps, -130.8 ns  -34.6 ps, -1.7 ns
Failing endpoints at placement                  1,998                 244
Overflow estimated at placement                 110,611               12,226
Hold buffers, func                              12,135                10,143
Setup WNS, TNS at SS after tree and repair      -284.2 ps             -306.2 ps, -92.3 ns
Hold WNS after repair, func SS and FF           +10.7, +6.5 ps        +10.5, +8.7 ps
Hold WNS in shift, SS and FF                    not repaired          +14.0, +8.7 ps
Global route overflow M2 / M4 / M6              10,612 / 28,936 /     1,062 / 1,485 /
                                                41,365                2,383
Global route overflow, all layers               81,521                5,007
Setup WNS, TNS at global route                  -459.1 ps             -317.5 ps, -158.6 ns
Hold WNS at global route                        -25.8 ps              +20.6 ps
clk insertion, skew at SS                       368.1, 151.7 ps       358.3, 138.9 ps
axil_clk insertion, skew at SS                  401.8, 112.5 ps       332.1, 61.9 ps
==============================================  ====================  ====================

The clock figures are those of `make check_clocks`, on r13's final layout
and on r17's tree database with parasitics estimated from placement; at TT
and FF r17's clk skew is 123.5 and 116.3 ps.

Placement meets the setup goal of the trial netlist: every endpoint is
within 35 ps at SS in `func`. The worst groups run from the park unit's
bank choice into the fault reporter's table room and the park unit's own
link write registers, each at most 35 ps short.

After the tree the worst setup paths all end at the enables of the copies
of ingress 3's head clock gate, 32 of them. Placement pulled ingress 3's head
register, and the park unit's beat register behind it, east toward the
stations that the beats go to (one head bit sits at x = 225 um beside its
`g_beat` bit and the station register of bank 6). The data paths between
them have a whole cycle, but the gate's enable is the park unit's stall
decision of the same cycle, and it has to reach every copy of the gate,
whose clock arrives one tree level before the registers'. A trial repair on
the enable nets alone (the other nets held) took the worst from -306.2 ps to
-230.1 ps, where the next group, the fault reporter's entry gates, is as far
off. It stopped on ODB-0372 and is not part of the flow.

Detailed route
--------------

The router then ran two rounds on run29's global route, on eight threads
once `flow/platform.tcl` stopped setting four (76ef03c, applied to the run's
worktree): pin access took about 10 minutes and the rounds 28 and 30
minutes, with a peak of 26 GB. r13 needed 85 minutes a round on four
threads.

=====================================  ================  ================
Router violations                      r13 (run21)       r17 (run29)
=====================================  ================  ================
After the first round                  247,347           155,026
After the second round                 147,503           72,662
=====================================  ================  ================

After the second round M2 still holds most of them (14,608 end-of-line
keep-outs and 5,977 shorts), then M4 (10,071 and 3,936) and M3. The rounds
were not continued, and no final database or sign-off check was made from
this route.

A second trial (run31, on the run28 placement of 7af4460) kept the four
ingress head gates whole, each with leaf buffers behind it, as the tree
builder does for the AXI4-Lite gate. The gate paths left the top of the
list, but the head registers then took their clock behind one more stage:
the fault reporter's entry gate enables, which the head registers launch,
became the worst at -324.4 ps, and hold repair stopped at its limit of
14,266 buffers with -159.6 ps at SS and -191.2 ps at FF. It was not taken.
Keeping the head and beat registers of each port beside the west edge, so
that the long wire falls on the beat path into the stations, is the next
thing to try.

Not run: placed timing in shift and at FF (a second make with other
settings started the placement again in the same build and was stopped,
and make removed the placement database before it was timed),
setup repair after the tree (a trial on run28 had not finished its first
pass after 30 minutes and was stopped), detailed-route rounds after the
second, and every later stage.
