r28: delay cells as the park beat port buffers
==============================================

Reading
-------

r25's router violations stood in the west band (426 of 520 at x below
50 um), and run52's global route (r22) had 318 of its 2,932 horizontal
overflow gcells in the first 20 um of the band, at y 80 to 180 um. A count
of run52's global-route database by 4 um strips of that part of the band
(x below 40 um, y 80 to 180 um) gave the cells' area as 79%, 92%, 103%, 83%
and 83% of the strip in the first 20 um, and 1,683 delay cells (HB*) in the
first 12 um.

Those delay cells are hold repair on the park beat inputs. The beat's hold
check counts from the early arrival of a register clock at the mean (the
constraints' `at_mean_arrival`) and its skid and head registers take the
late one: for `park0_beat[5]` at the tree stage of run52, the data left at
286.4 ps and the skid register's clock came at 339.8 ps, so with 10 ps
uncertainty and 14 to 19 ps of hold time each beat bit asked about 77 ps at
SS. The repair gave each bit one or two HB4xp67 around its BUFx2 port
buffer (`hold72525`, `input308`, `hold72526` on that bit). The beat's setup
kept 116.8 ps after them.

Change
------

`flow/place.tcl` now makes each of the 1,280 park beat port buffers that
`buffer_ports` inserts an HB4xp67_ASAP7_75t_R before global placement
(about 98 ps at SS, 0.102 um2 against the BUFx2's 0.0875). The stage stops
if a beat port does not drive exactly one BUFx2 or the count is not
1,280. `park*_valid` keeps its BUFx2, since it starts the same-cycle park
decision.

run64
-----

run64 placed run52's netlist with the change (same settings as run52:
`REPAIR_SETUP=1 CTS_REPAIR_SETUP=0 REPAIR_HOLD=1 ALLOW_CONGESTION=1
GRT_ITERATIONS=2`, three threads) and took it through the tree stage and the
global route. `make check_floorplan` passed all nine items on its placement
and `signoff run --early` passed placement, exceptions, constrained and sdc.

=================================================  ====================  ========================
Figure                                             run52 (r22)           run64
=================================================  ====================  ========================
hold after the tree, before repair, SS             -66.8 ps, -101.0 ns   -59.2 ps, -3.3 ns
hold after the tree, before repair, FF             -75.6 ps, -104.6 ns   -73.2 ps, -29.3 ns
hold repair cells at the tree stage                6,455                 5,187
hold after repair, FF                              +7.7 ps               -22.9 ps (one endpoint)
setup after the tree stage's repair, SS            -62.7 ps, -14.4 ns    -60.3 ps, -9.5 ns
global route overflow                              3,190                 4,317
horizontal overflow gcells at x 0 to 20 um         318                   0
setup at SS on global-route parasitics             -99.4 ps, -29.6 ns    -77.2 ps, -23.2 ns
hold at SS on global-route parasitics              -15.9 ps              -5.3 ps
global-route wire length                           2,230,276 um          2,198,468 um
trunk nets routed without their rule (GRT-0273)    6 of 11               7 of 11
=================================================  ====================  ========================

The first 20 um of the band lost 2 to 7% of their cell area (303, 357, 404,
307 and 311 um2 in the 4 um strips), less than the overflow there fell by,
so part of that fall is the placement's own difference: two netlists of
r26 placed on one floorplan differed by two times in overflow. The
overflow that is left lies over the northern bank row and the spine
(x 80 to 200 um), as in run52. The one hold miss that the tree stage's
repair left at FF is for the ECO stage's hold repair on extracted
parasitics; the global route stage repairs no hold.

run64 has not been routed. The change landed on these figures, with the
global route as the stage that judges an idea.

Clock tree reading
------------------

The same session read run52's tree on its tree-stage database (placement
parasitics, `check_clock_tree.tcl` at SS) against r25's final layout
(run57, SPEF):

- At the tree stage `clk` already read 351.5 ps insertion and 96.9 ps skew
  (derates in), against 383.3 ps and 135.2 ps on r25's SPEF; the latest
  arrivals grew by 8.7 ps on average from the one to the other (standard
  deviation 11.8 ps), most in the order tracker (25.0 ps) and the replay
  arbiter (24.7 ps), least in the egress (-0.2 ps).
- At the tree stage the early arrival of every sink is 0.83 to 0.87 of its
  late one (median 0.843): the 5% derates give 0.905, and the early
  analysis takes the smaller pin capacitances as well. At a mean of 340 ps that leaves about
  52 ps of the 80 ps skew limit to the early-to-late gap alone, before any
  spread between sinks, so the tree has to get faster for the skew to fit.
- On nominal delays the wire from `clock_spine` (at the die's centre) to
  the quadrant buffers 84 um east and west takes 38.6 ps and reaches them
  with a 128 ps edge; the quadrant buffers then take 39 ps. The estimate
  counts that wire at M5's minimum width, while its rule is three times
  the width, and the global route drops the rule for 6 to 7 of the 11 trunk
  nets where they cross the congested bank rows (GRT-0273).
- The sign-off command's own clock figures for r25 are `clock_latency_ns`
  0.316 (the mean, midway between early and late) and `clock_skew_ns`
  0.082.
