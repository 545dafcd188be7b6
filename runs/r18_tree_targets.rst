r18: the tree sized toward one target
=====================================

r18 takes the placed database of run21 (r13) through `make cts` again with the
settings of r13 (`REPAIR_SETUP=1 CTS_REPAIR_SETUP=0 REPAIR_HOLD=1`) and a new
tree construction and balance in `flow/cts.tcl`, measured on the flow of
97a9be4. All figures below are on parasitics estimated from placement, after
the tree and hold repair, with the derates of the constraints in.

Where the spread came from
--------------------------

Reading run21's tree at SS without derates gave these causes, in order of
weight:

* Distance from the quadrant buffer. Registers within 20 um of it were clocked
  at 251 ps and those 120 to 160 um away at 298 ps, so the north and south
  edges came 35 to 40 ps after the spine. One buffer drove the seven to ten
  regions of a quadrant (41 fF), the far regions saw 80 to 98 ps edges, and a
  region pulled halfway toward the spine drove its six mids over nets of up to
  140 um, whose far ends saw edges of up to 130 ps.
* The falling edge. Every buffer passes a falling edge later than a rising
  one, by about 20 ps from the clock pin to a mid output and about 30 ps to the
  registers. The 2,808 falling-edge launch registers were therefore the latest
  sinks (`u_station_6.launch_payload`, 350 ps, behind ICGx5 copies on BUFx24
  mids with 113 um nets). The ends of the scan chains are among them, and one
  of these (`u_station_1.launch_payload[13]`) was the worst port register at
  sign-off.
* Weak leaves. The loop could only slow the early side, and shrank 197 gate
  copies to ICGx1 and 194 leaf buffers to BUFx2 with up to 20 registers each,
  which put 789 of 24,976 clock pins over 60 ps at TT (96.7 ps at the
  `u_ingress_3` head gate copies).
* The `axil_clk` gate. ICGx5 drove its eight loads over a 249 um net along the
  north edge (57 fF), with 133 ps at its output and up to 228 ps at the far
  loads.

What changed
------------

The leaves are clustered by clock edge, and a leaf of falling-edge registers
hangs on a region of its own without a mid. Mids and regions are held to
spans of 40 and 50 um, and a cluster too small to stand alone joins its
neighbour only within the span. Each quadrant has two buffers on the spine,
for the nearer and the farther half of its regions. The falling-edge regions
and the nearer half of the others are fed through a buffer halfway to the
quadrant buffer. The `axil_clk` gate is moved to the middle of its registers
and drives them through mids of its own.

The balance is new. With every driver at its largest size, the target is the
latency that all but the latest 2% of the `clk` registers reach (314.7 ps
nominal at SS). The feeds, regions, mids and leaves are then sized in that
order, each slowed only until the latest cluster below it reaches the target;
a second pass and a third over the leaves follow. A leaf keeps its clock pins
within 66 ps at SS and a driver inside the tree its loads within 90 ps. A
resized cell's two nets are estimated again at once, and the registers' arcs
are disabled while the tree is timed, so the tree takes 2.1 minutes.

Figures
-------

`make check_clocks`, which now also reads the clock pin slew, against r13's
tree (the run21 database, whose figures equal those of r13's final layout):

======  ================  ================  ==================  ==================  ============
Corner  clk insertion     clk skew          axil_clk            axil_clk skew       slew, worst
======  ================  ================  ==================  ==================  ============
SS      368.1 / 336.3 ps  151.7 / 79.2 ps   401.8 / 404.7 ps    112.5 / 62.7 ps     139.1 / 66.8 ps
TT      312.8 / 271.4 ps  139.8 / 67.4 ps   337.3 / 332.0 ps    101.1 / 63.6 ps     96.7 / 47.1 ps
FF      285.3 / 239.3 ps  135.2 / 65.5 ps   306.3 / 296.4 ps    96.2 / 68.0 ps      75.8 / 37.8 ps
======  ================  ================  ==================  ==================  ============

::

  check_clocks PASS: SS clk       24912 sinks, insertion  336.3 ps (limit 350) at u_egress_0.g_fifo[6].beat[247]_reg/CLK,
    earliest  257.0 ps at u_egress_1.g_fifo[0].beat[182]_reg/CLK, mean  323.2 ps, skew   79.2 ps (limit 80)
  check_clocks PASS: TT clock pin slew  47.1 ps (limit 60) at u_egress_1.g_fifo[0].beat[85]_reg/CLK, 0 of 24976 pins over

At SS the early arrivals read 11% below the nominal latency and the late ones
5% above, so the skew of 79.2 ps comes from a nominal spread of 29.6 ps (290.7
to 320.3 ps). The 80 ps are met with 0.8 ps to spare.

=========================================  ===============  ===============
Figure                                     r13 (run21)      r18
=========================================  ===============  ===============
Tree cells                                 1,108 gates,     1,122 gates,
                                           651 buffers      776 buffers
Tree runtime, stage runtime                6.3, 23.6 min    2.1, 10.4 min
Hold buffers                               12,135           11,460
Setup WNS at SS after repair               -284.2 ps        -293.1 ps
Hold WNS after repair, SS and FF           +10.7, +6.5 ps   +8.4, +8.2 ps
Clock pins over 60 ps at TT                789              0
Port registers, worst from the mean at SS  +46.3 ps         -17.9 ps
=========================================  ===============  ===============

The port registers are the 4,306 registers that the `func` constraints time
against a port, scan ports included, read from the sinks of `make
check_clocks` at SS against the mean late arrival of all `clk` registers. The
same reading gives +46.3 ps for r13's tree, where the sign-off command found
75.6 ps on the routed layout. Setup after repair is 8.9 ps worse than r13's;
the cause was not traced.

The same `flow/cts.tcl`, run on the placement of r17 (run29) up to the end of
the tree and without repair, read 350.8 ps of insertion and 94.6 ps of skew
for `clk` at SS (83.2 ps at TT, 82.1 ps at FF, and 50.9 ps of clock pin slew
at TT), against 358.3 ps and 138.9 ps for r17's own tree. There the latest
clusters at the largest sizes reach 336.0 ps, 15 ps later than on run21's
placement, so the tree misses the 350 ps by 0.8 ps and the skew by 14.6 ps.

Not run: global and detailed routing of r18, the sign-off command's clocks
check, which needs the routed layout, and any simulation. On r13's routed
layout the sign-off command read the clocks west of x = 200 um 35 to 60 ps
later than the estimate, where the global route overflowed, so the skew and
the port registers of a routed r18 remain to be measured.
