r21: third whole sign-off run, on the layout of r20
===================================================

`make signoff` ran on 688e686, whose flow and RTL are those of 3c063fd. The
stage inputs of run43 (r20) matched by content, so the run went straight from
the final database of run43 (15 router rounds, 286 violations) to the
sign-off command, the views and the own checks::

  make signoff REPAIR_SETUP=1 CTS_REPAIR_SETUP=0 REPAIR_HOLD=1 \
    ALLOW_CONGESTION=1 GRT_ITERATIONS=2 DRT_END_ITERATION=14 DRT_THREADS=10

The sign-off command (version 1.6d) ran on four cores beside the own checks
for 87 minutes and ended with SIGNOFF FAIL, 20 checks passed, rtl failed,
and routing, drc, lvs, slack, clocks and electrical open.

==========================================  ==============  ============================================================================================
Check                                       Verdict         Figures (r19 in parentheses)
==========================================  ==============  ============================================================================================
design, bench, coverage, mutants            pass
gatesim, size, equiv, structure, crossings  pass            on the final netlist
placement, grid, power, macros, ir          pass            drop VDD 1.74% (12.1 mV), VSS 1.77% (12.4 mV)
parasitics, corners                         pass
sdc, constrained, exceptions                pass            in both modes
goals                                       pass            park and replay rates of the bench
antenna                                     not applicable  the kit has no antenna rules
routing                                     open            286 violations by the command's router check (52,270): M2 end-of-line keep-outs 54, rect-only M5 33, M3 spacing 28, M2 shorts 25 and more; no open net
drc                                         open            5 judged rules on 152 sampled windows (12): M4 spacing 8, M5 width 7, M5 bends 6, M6 width 4, M4 bends 2
lvs                                         open            25 shorts between nets (2,190)
slack                                       open            setup -160.2 ps at SS in func, 3,468 of 54,802 endpoints, -167.1 ns (-198.9 ps); outputs -8.6 ps (7 endpoints); hold -27.0 ps at SS in shift, -23.8 ps at FF (39 endpoints), -14.5 ps at TT
clocks                                      open            30 of 4,343 port registers over the 45.5 ps port skew (1), 45 clock pins over 60 ps of slew at TT, worst 68.9 ps (127)
electrical                                  open            532 pins over the 320 ps slew limit at SS (883), 265 at TT, 295 at FF, worst 548 ps
rtl                                         fail            2,272 registers' clocks differ from the RTL, every one a launch register behind a copy of a station's launch gate
record                                      not applicable  15 figures written to runs/signoff.csv, nothing to compare
==========================================  ==============  ============================================================================================

The own checks of `make signoff`:

==============  =======  =====================================================================================
Check           Verdict  Figures
==============  =======  =====================================================================================
scan_flush      pass     all 16 chains flush at 100 MHz on the final layout
four_state      pass     no control output unknown over cycles 28 to 43 of the RTL simulation
views           pass     LEF, SPEF, Liberty at TT, SS and FF, netlist, GDS and constraints
check_clocks    fail     clk 428.8 ps and 177.3 ps of skew at SS, 356.0 ps and 150.8 ps at TT, 318.4 ps and 136.6 ps at FF
utilization     pass     53.01% (17,630 um2 over 33,260 um2)
slvt_share      pass     8.77% of 139,575 standard cells
replay_latency  pass     7 cycles for banks 0 to 7 on both ports
==============  =======  =====================================================================================

Against r19, the 15 router rounds took the router check from 52,270 to 286
violations, the shorts from 2,190 to 25 and the failing drc rules from 12 to
5. Setup is 39 ps better, the worst path now the input `park3_beat[317]` into
ingress 3's stream decode, whose data path carries two hold buffers (220 ps). The failing setup
endpoints group by unit: ingress 1 into the fault reporter (767 endpoints,
-144.7 ps), the park unit into stations 7, 3 and 2 (273, 314 and 235,
down to -131.4 ps), the arbiter into itself and the order tracker into the
arbiter (-112 ps), the fault reporter into the park unit (440, -91.6 ps).
The electrical misses are scan enable and scan chain pins: the worst 44 pins
hang on one scan enable buffer (BUFx4f) over a 66 x 65 um box in the east
half.

Two of the drc rules come from the trunk's non-default rule: M5.W.3 and
M6.W.3 bar wires of an even multiple of the minimum width on M5 and M6, and
the trunk was drawn at twice the width; their markers lie at the quadrant
and region buffers. The rect-only markers on M5 and M6 lie on the same nets.

The rtl check
-------------

The rtl check reads each clock gate as an enable. The launch registers of a
station are falling-edge registers behind the station's two launch gates, and
the tree copies each gate once for every cluster of 20 registers (15 copies a
station). The check pairs the original gate with the RTL and reports the 120
copies as registers of the final netlist without a partner; the 2,272
launch registers behind the copies then differ in their clocks, and 35
registers' next states stay undecided because of those differences. The
copies of the gates in front of rising-edge registers (the ingress, park unit
and fault reporter gates) are not reported. The same check, version 1.6d,
passes on r19's final database with ee7dc3c's RTL (24 points rest on random
cycles), where each launch gate was copied the same way and its copies hang
on the same region buffers. Where the two netlists part for this check was
not found; the rtl row of `signoff/pending` holds the figures.

Clock tree on routed parasitics
-------------------------------

The tree's arrivals were read at SS without derates on the final database,
once with placement-estimated parasitics, once with the SPEF, and once on
run43's global route with global-route parasitics (the same route the
detailed router followed):

=======================================  ============  ============  ============
Figure                                   Estimate      Global route  SPEF
=======================================  ============  ============  ============
Quadrant buffer inputs                   115 to 117    111 to 116    117 to 125
Region buffer inputs                     167 to 243    165 to 269    171 to 306
Register clock pins, earliest            286.6                       286.1
Register clock pins, 98th percentile     331.3                       372.7
Register clock pins, latest              334.8                       408.4
=======================================  ============  ============  ============

The SPEF arrivals exceed the estimate by 19.5 ps on average. Station 1's
registers (bank 1, north row) are 53.5 ps late on average and reach
408.4 ps; they hang on four region buffers at x = 154 to 158 um that the
quadrant buffer at x = 81 um reaches through four feeds, and the quadrant's
net arrives 43 ps later than estimated. Six of the eleven trunk nets were
routed without their non-default rule (GRT-0273). Against the estimate, the
global-route arrivals at the register pins move with the SPEF ones
(correlation 0.86), and the SPEF exceeds the global route by 13.2 ps with a
standard deviation of 6.9 ps, against 19.5 ps and 14 ps over the estimate.
Balancing the tree once more on global-route parasitics follows from this,
and is r22.

Not run: an ECO on the routed database, router rounds past the fifteenth.
