r06: the fourth core pass placed, the state that lands
======================================================

Commit e0d75cf (fourth timing pass of the core: per-stream updates and
`next`-field writes from the A1 register; stations flattened in synthesis),
scripts of 98e8ebb, placement without setup repair. Ideal clocks,
parasitics estimated from placement. The picture is r06_placement.png: the
launch registers (red) stand in their bank channels.

=====================================  =============================
Figure                                 Value
=====================================  =============================
Cells (flat)                           102,873 (24.8% RVT, 75.2% LVT)
Scan-inserted cell area                17,058 um2
Die                                    325.674 x 218.160 um
Cells over the free core               52.8% at the floorplan
Placement runtime                      17.8 minutes
Setup WNS, func SS                     -714.50 ps
Setup TNS, func SS                     -1,112.8 ns
Global-route overflow, one round       95,771 (M2 30,388, M4 30,987,
                                       M6 29,294)
=====================================  =============================

The pass did what it was for: no per-stream register is behind the park
decision any more, and no order tracker endpoint is among the worst paths.
The worst path is now the park unit's reserve refill::

  u_replay_arbiter.grant_banks[4]_reg   ->   u_park_unit.reserve_index[2]_reg
  29 cells, 8 of them placement buffers      slack -714.50 ps

The TNS fell from -1,173 ns (r05) to -1,113 ns, but WNS and the overflow are
worse than r05's -463.6 ps and 58,990. Between r02 and r06 every netlist was
placed by the same scripts, and overflow ranged from 35,058 to 95,771 and
WNS from -447 to -714 ps with small changes of logic, so one placement of
each is not enough to rank them; the paths are what decide the next step.
Next: take the bank pick out of the reserve refill (refill from the A1
register), register the arbiter's follower choice, build a tree for
`scan_en`, and split the park bus at the spine cut beside bank 1.

Scan flush of this placement (`make scan_flush`, Icarus with the kit's cell
models, 6 minutes): all 16 chains of 1,533 to 1,535 flops return the
2,112-bit pattern at 100 MHz::

  scan_flush chain 15 PASS  1535 flops (176 falling), pattern returned inverted after 1534 cycles
  scan_flush PASS: all 16 chains flush
