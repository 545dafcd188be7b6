r22: clock tree balanced again on global-route parasitics
=========================================================

r21 read the routed tree 3 to 88 ps later than the placement estimate on
which it had been balanced, with station 1's registers the latest at 408 ps
nominal. On run43's global route, global-route parasitics followed the SPEF
with a residual of sd 7 ps, so the global route stage now sizes the tree's
drivers again on them. The balance of `flow/cts.tcl` moved into
`flow/clock_balance.tcl`, which both stages source; run51's tree stage, on
run43's placement, wrote the same balance report as run43 to the tenth of a
picosecond.

The global route stage, after the route of r20's settings, now:

1. repairs slew and load on global-route parasitics (`repair_design` with a
   20% slew margin, since without a margin it found only 10 of the nets that
   r21's SPEF put over the limit) and routes the legalized repairs;
2. reads each register cluster's latency on global-route parasitics and on
   the placement estimate, and keeps the difference as the cluster's offset;
3. runs the tree stage's balance on the placement estimate with those
   offsets, from every driver at its largest size toward the latency that
   all but the latest 2% of the registers reach;
4. legalizes the resized cells, routes the moved ones again and reads the
   balance once more on global-route parasitics.

The trunk's non-default rule also went from twice to three times the minimum
width on M5 and M6, since r21's drc check found M5.W.3 and M6.W.3 markers
(an even multiple of the minimum width) on the trunk.

Trials
------

run51 took these changes from the tree stage (same settings as run43). Its
first two global routes stopped with EST-0104 (inconsistent parasitics
state) at `repair_design`, which refuses to start after cells were resized
through the database; the repair now runs before the balance. The third
completed, but the balance did not hold: during the balance the tree's
latest cluster read 327.1 ps, and on global-route parasitics afterwards
370.3 ps again, exactly as before it, with 152 of 1,819 tree cells at a new
size. `est::estimate_parasitic_net`, which the balance calls on a resized
cell's nets, estimates from placement whatever the last full estimate was,
so after the first size step every resized net was read from placement and
the balance re-derived the tree stage's sizes. run52 (the flow of this
record) carries the global route's difference per cluster as an offset into
the balance instead.

Results at global route
-----------------------

The tree on run52's global route, at SS with nominal delays, read before
the balance (after the slew repair) and after it:

===========================================  ==================  ==================
Figure                                       Before the balance  After the balance
===========================================  ==================  ==================
Latest cluster                               370.3 ps            322.2 ps
Latest cluster of each leaf, lowest          283.0 ps            283.0 ps
Mean cluster latency                         316.3 ps            308.4 ps
===========================================  ==================  ==================

The latest cluster came 48 ps earlier and the spread of the leaves' latest
clusters fell from 87 to 39 ps: the balance set station 1's feeds and
regions, which the tree stage had slowed on the estimate, back to large
sizes, and slowed the early branches less.

The stage against r20's, at SS with the derates:

============================================  ===================  ===================
Figure                                        run43 (r20)          run52
============================================  ===================  ===================
Slew repair on global-route parasitics        --                   122 buffers, 72 nets
Setup WNS, TNS                                -123.3 ps, -37.7 ns  -99.4 ps, -29.6 ns
Hold WNS                                      -13.1 ps             -15.9 ps
Overflow, all layers                          2,577                3,190
Overflow M2 / M4 / M6                         692 / 791 / 1,068    947 / 1,027 / 1,172
Trunk nets routed without their rule          6 of 11              6 of 11
============================================  ===================  ===================

The worst setup paths are unchanged in kind (`park3_beat[317]` into ingress
3's stream decode, the order tracker into the arbiter's grant, `fault_ready`
into the record count); the worst hold path is still `scan_in[7]` into
station 4's link queue. The incremental routes after the repair and the
balance run no congestion rounds, which added 613 to the overflow.

Global route adjustments
------------------------

run50 routed run43's tree database with the adjustments of M4 lowered from
0.20 to 0.10 and of M5 to M7 from 0.15 to 0.05, and 10 congestion rounds:
overflow 36 (M6 23), every trunk net with its rule, but setup -185.4 ps and
-86.9 ns at global route against -123.3 ps and -37.7 ns, the input paths of
the west band 20 to 60 ps slower on their estimated wires. It was not taken.

Routed
------

run52 then went through the detailed route with the settings of r20
(`DRT_END_ITERATION=14`, 14 threads, 139.5 minutes, 317 violations left
against run43's 286), `make final` and `make views`, and `make check_clocks`
read the SPEF that `make views` extracted (derates in):

==========================  ============================  ============================
Corner                      r21 (run43): clk insertion,   run52: clk insertion, skew
                            skew
==========================  ============================  ============================
SS                          428.8 ps, 177.3 ps            378.7 ps, 131.3 ps
TT                          356.0 ps, 150.8 ps            313.6 ps, 112.0 ps
FF                          318.4 ps, 136.6 ps            280.2 ps, 101.6 ps
Clock pins over 60 ps, TT   45 (worst 68.9 ps)            38 (worst 67.9 ps)
==========================  ============================  ============================

The routed tree is 50 ps earlier at its latest sink and 46 ps narrower at SS,
and meets the insertion limit at TT; at SS it still misses by 28.7 ps of
insertion and 51.3 ps of skew. The latest sink is still in station 1 and the
earliest in egress 1's port register. `axil_clk` reads 329.1 ps and 49.4 ps
at SS.

The picture is `flow/finish.tcl`'s layout picture of run52's final database,
scaled to 720 x 480 pixels.

.. image:: r22_routed.png

Sign-off on run52
-----------------

The sign-off command (version 1.6d, `signoff run signoff/ridgeback_fre.toml
-j 4`, 99 minutes) then ran alone on run52's final layout, without the own
checks of `make signoff`. It gave SIGNOFF FAIL with 19 checks passed; equiv
failed, and rtl, routing, drc, lvs, slack, clocks and electrical stay open:

=================================  ===================================  ===================================
Check                              r21 (run43)                          r22 (run52)
=================================  ===================================  ===================================
Setup at SS, func                  -160.2 ps, 3,468 endpoints,          -144.5 ps, 3,277 endpoints,
                                   -167.1 ns                            -163.5 ns
Outputs at SS                      -8.6 ps, 7 endpoints                 -11.9 ps, 8 endpoints
Hold at FF, func                   -23.8 ps, 31 endpoints               -17.8 ps, 46 endpoints
Hold at SS, func and shift         -25.5 ps and -27.0 ps                -22.9 ps and -25.0 ps
                                   (`scan_in[7]`)                       (`scan_in[7]`)
Pins over the slew limit, SS       532                                  155 (worst 561 ps, `scan_en`
                                                                        at station 3's gate copies)
Port registers over the port skew  30                                   0
Clock pins over 60 ps, TT          45 (worst 68.9 ps)                   38 (worst 67.9 ps)
Router violations                  286                                  318
LVS shorts                         25                                   44
Judged DRC rules                   5 (M4, M5, M6)                       2 (M4.S.1 and M4.S.2, 2 each)
Static drop VDD, VSS               1.74%, 1.77%                         1.74%, 1.77%
equiv                              pass                                 fail
=================================  ===================================  ===================================

The trunk at three times the minimum width cleared the M5.W.3 and M6.W.3
markers, and the slew repair at global route took the slew misses from 532
to 155 pins. The port skew passes now that the tree is balanced on
global-route parasitics.

equiv now fails in the same way as rtl did in r21: the 2,272 launch
registers behind the 120 copies of the stations' launch gates are reported
with clocks and edges that differ from the synthesized netlist. The copies'
clock paths (clock pin, root, spine, quadrant, feed, region, gate copy) and
their enable nets have the same structure in r19's database, where both
checks passed, in r21's, where equiv passed, and in run52's. The cause is
not found. A detailed-route trial and the ECO stage of r23 ran beside this
run on the same machine; whether the proof depends on the machine's load was
not tested.
