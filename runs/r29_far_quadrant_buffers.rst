r29: the far quadrant buffers moved toward their loads
======================================================

Reading
-------

The tree stage balances every cluster of registers to one target: the
latency that all but the latest 2% of the `clk` registers reach with every
driver of the tree at its largest size. The tree stage's own steps up to
that target (`flow/cts.tcl` up to `set_targets`, with the clusters' times
printed by branch) were run on run64's placement (r28), where the target
came out at 339.2 ps (run52's placement: 330.2 ps). By the quadrant buffer
above them, with every driver at its largest size:

==================================  ========  ========  ========  ========
Quadrant buffer                     Clusters  Median    90%       Latest
==================================  ========  ========  ========  ========
west north, far half                186       333.5 ps  340.0 ps  349.4 ps
west north, near half               212       286.5 ps  301.6 ps  305.9 ps
west south, far half                143       296.2 ps  305.5 ps  315.0 ps
west south, near half               193       279.3 ps  291.8 ps  298.9 ps
east north, far half                139       306.5 ps  313.6 ps  323.0 ps
east north, near half               265       293.3 ps  309.0 ps  318.3 ps
east south, far half                133       303.2 ps  314.7 ps  316.9 ps
east south, near half               210       288.9 ps  298.4 ps  301.4 ps
==================================  ========  ========  ========  ========

So one branch set the target: the far half of the north-west quadrant,
whose clusters (the fault reporter's entry gates, the park unit's beat
gates and ingress 0 and 1's head and skid gates, x below 40 um and y 140
to 220 um) lie 130 to 150 um from the quadrant's point at (81, 118) um on
the spine. On nominal delays its latest path (to
`u_fault_reporter.g_entry[6].u_entry_gate.u_icg_clone_1`) took 40.0 ps on
the spine's wire to the quadrant buffer (arriving with a 135 ps edge),
45.1 ps on the wire from the quadrant buffer to `clock_region_53`, 48 um
west and 20 um north (a 153 ps edge), and 28.7 ps from there to its mid.

Change
------

The far buffer of each quadrant now stands halfway from the quadrant's
point to the middle of its loads (`flow/cts.tcl`, trunk); the near buffer
stays on the point. With the tree stage's steps to `set_targets` on
run64's placement, the share of the way gave these targets:

=========  ==========  ===================
Share      Target      Latest cluster
=========  ==========  ===================
0 (r28)    339.2 ps    349.4 ps
0.35       318.3 ps    325.6 ps
0.5        318.6 ps    325.7 ps
0.65       316.3 ps    323.2 ps
0.8        325.7 ps    335.8 ps
1.0        326.5 ps    336.2 ps
=========  ==========  ===================

Halfway is the rule that the region buffers already follow toward their
quadrant point; from a third to two thirds of the way the targets lie
within 2.3 ps, which is within what the legalizer's moves of the tree's
cells change between two runs. At halfway the same path takes 18.5 ps from
the quadrant buffer, now at (88.4, 134.2) um after legalization, to the
region buffer (a 75 ps edge), and 43.7 ps on the longer spine wire before
it. The north-west far half still has the latest clusters (median
312.4 ps, latest 325.7 ps), and the near half of the north-east quadrant
follows (latest 320.9 ps).

run65
-----

run65 took run64's placement through the tree stage and the global route
with the change (same settings as run64, three threads):

=================================================  ====================  ====================
Figure                                             run64 (r28)           run65
=================================================  ====================  ====================
tree target (every driver at its largest size)     339.2 ps              318.6 ps
register clusters after repair, mean and latest    337.7 ps, 359.7 ps    326.3 ps, 336.9 ps
hold repair cells at the tree stage                5,187                 4,719
hold after repair, SS and FF                       +6.2 ps, -22.9 ps     +11.3 ps, +7.6 ps
setup after the tree stage's repair, SS            -60.3 ps, -9.5 ns     -50.0 ps, -4.6 ns
=================================================  ====================  ====================

The cluster figures after repair are the tree stage's own, on placement
parasitics with the constraints' derates. At the global route:

=================================================  ====================  ====================
Figure                                             run64 (r28)           run65
=================================================  ====================  ====================
tree target on global-route parasitics, nominal    327.2 ps              316.1 ps
register clusters after the balance there          317.9 ps, 331.2 ps    308.2 ps, 319.8 ps
global route overflow                              4,317                 4,467
setup at SS on global-route parasitics             -77.2 ps, -23.2 ns    -81.3 ps, -30.6 ns
hold at SS on global-route parasitics              -5.3 ps               +7.9 ps
trunk nets routed without their rule (GRT-0273)    7 of 11               6 of 11
=================================================  ====================  ====================

Setup got worse at the global route although the tree got faster. The
failing endpoints counted by unit of start and end point on the
global-route parasitics (1,322 in run64, 1,293 in run65) differ in one
group: station to station, 11 endpoints at -27.3 ps in run64 and 157 at
-81.3 ps (-7.8 ns) in run65, from `u_station_1.queue_index[3]_reg` into
its queue's next pointers. There the launch and capture clocks stand
36.8 ps apart (run64: 46.5 ps), but the register's output carries 12.1 fF
(7.2 fF in run64, on the same placement, so the global route's wire
differs) and its clock-to-output takes 171.6 ps (141.5 ps), and the worst
path after it runs through other gates of the next-pointer logic. The
other groups moved by 1.1 ns or less: ingress to fault reporter -9.6 to
-9.5 ns, park unit to stations -6.9 to -7.0 ns, park unit to ingress -2.3
to -1.2 ns, park unit to park unit -0.5 to -1.2 ns.

The change landed on the tree's figures, with this setup reading written
down.

run65's detailed route (`make route`, 10 threads, 15 rounds, 143.9 minutes
by the router's count) then ended with 215 violations, the fewest of any
route so far (run52: 317, r27's route after the ECO: 287), 115 of them at x
below 50 um (M2 end-of-line keep-outs 45, M2 shorts 34, M3 keep-outs 21, M3
spacing 17 and fewer). Its rounds: 122,799, 46,802, 45,052, 9,803, 4,551,
2,628, 2,031, 1,479, 1,074, 888, 573, 335, 259, 240, 215. Neither the ECO
nor sign-off has been run on it.
