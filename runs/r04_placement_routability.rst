r04: placement for routability, and setup repair at placement
=============================================================

Two series of placements, on the netlist of commit 4263906 (placement
scripts changed step by step, ending at commit 98e8ebb) and on that of
112c227 with the old scripts and setup repair.

Congestion
----------

The congestion map of r02 showed the overflow almost all horizontal (22,826
against 1,804 in 8 um bins), filling the spine from x 32 to 200 um and the
columns of banks 1 and 2. M1 to M4 are blocked over the macros, so only the
spine and M6 over the rows carry west-to-east wires, and every vertical cut
through a payload column is crossed by 3,300 to 4,400 nets (the 1,280-bit
park bus, 320 read bits a bank going east and the walker returns going
west) against about 3,580 tracks. The placement also packed cells to a
density of 0.96, because the layer derating was set ahead of global
placement and the routability mode inflated against it.

==================================  ==========  ==========  ==========
Step                                Overflow    M6 use      Launch regs
                                                            in channel
==================================  ==========  ==========  ==========
before (r02)                        103,311     76.6%       9 to 228
derating graded (M2-M3 0.25, M4     61,637      66.4%       351 of 351
0.20, M5-M7 0.15) and set only at
the final route; launch registers
set beside their macro pins
halos 1 -> 2 um, channels 10 ->     35,058      63.7%       351 of 351
12 um (die 324.702 x 218.160 um),
M6 straps 0.288 -> 0.160 um
==================================  ==========  ==========  ==========

The launch registers are placed before global placement on the row of the
macro pin each drives and locked until legalization; a placement group per
channel had made global placement diverge (GPL-0305), since the inclusive
region was smaller than its cells. The overflow left is the cut at x = 90 um:
4,226 nets against about 4,250 tracks. Commit 75588a6 gathers the read data
along the spine to narrow that cut (r05).

Setup repair at placement
-------------------------

``repair_timing -setup`` on the netlist of 112c227 with the scripts of
e3c3870 took 31.7 minutes::

  iteration 0   WNS -661.448 ps  5,873 violating endpoints
  final         WNS -460.333 ps  5,820 violating endpoints
  RSZ-0051 Resized 2483 instances: 445 up, 0 up match, 0 down, 2038 VT
  worst slack max -459.33   tns max -950607.12

On the routability scripts of 98e8ebb and the netlist of 4263906, repair
limited to the worst quarter of the failing endpoints gave -447.0 ps and
-1,040 ns of TNS in 27.1 minutes, swapping 1,856 cells from RVT to LVT.
SLVT stays at 0%, since only RVT and LVT are loaded.

Not fixed: shift mode fails by -3,692 ps at SS, because the timing-driven
repair inside global placement buffers `scan_en` as a chain of 30 buffers
(about 4.6 ns); it needs a tree of its own.
