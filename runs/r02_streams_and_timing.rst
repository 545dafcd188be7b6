r02: STREAMS from the cell count, second timing pass, first congestion figure
=============================================================================

Commit 4263906 (STREAMS = 32, second timing pass of the core), flow scripts of
e3c3870, placement without setup repair. Ideal clocks, parasitics estimated
from placement.

The planned size is about 50,000 cells, and STREAMS may lie from 32 to 128.
The trial synthesis gave 107,053 cells at 64 streams (r01) and 101,939 at 32
(commit eb5a139), so 32 comes nearest, and the planned size of the
specification is corrected to the measured count rather than padded or cut.
At this commit the synthesized netlist holds 101,848 cells and 24,368 flops.

The die follows from 16,838 um2 of scan-inserted cell area at 53% over the
area that the macros and halos leave free, at 3:2: 315.792 x 211.680 um, core
313.632 x 209.520 um. The placement picture is in r02_placement.png.

=====================================  =============================
Figure                                 Value
=====================================  =============================
Placement runtime                      15.3 minutes
Utilization at the floorplan           52.8% (placed check 52.4%)
Utilization with repair and buffers    about 61%
Setup WNS, func SS                     -722.35 ps
Setup TNS, func SS                     -1,380.7 ns
Global-route overflow, one round       103,311 (M2 30,481, M4 43,858,
                                       M6 27,059)
Launch registers in their channel      9 to 228 of 351 per bank
=====================================  =============================

The worst path (-722 ps) starts at the arbiter's grant register valid bit
and runs through the open-bank count, the rank of each port, the chosen
entry and the tail loop into the order tracker's head registers: 33 cells
and 7 placement buffers. The congestion report shows M6 at 77% and M7 at 28%,
with the overflow on the horizontal layers of the spine and the bank
channel mouths.

What followed: a third timing pass of the core precomputes the ranked bank
entries a cycle ahead; the placement is reworked for routability and the
launch registers are held to their channels.
