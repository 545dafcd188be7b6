r14: what the tree balance loop reads
=====================================

The clock tree of r11 spread its registers' latest arrivals from 256 ps to
356 ps at SS, while its balance loop reported every region buffer within 5 ps
of the mean. Reading the leaf registers of r11 by the region and mid buffer
above them showed where the spread lies: inside a leaf cluster the arrivals
differ by 0.7 ps (median), under one mid buffer the clusters by 10 ps, and the
34 region means by 70 ps (259 ps to 328 ps).

Commit 8fb1bb4 legalizes the tree before balancing it and reads the balance
again after the last legalization and after repair. run21 (the placement of
r11, rebuilt at 440e19b) shows that the loop's own readings were wrong, not
the legalizer. The leaf mean read 227 ps in the loop's last round and 281 ps
after the short final legalization and a new estimate of the parasitics,
while the same legalization moved run22's mean by 0.4 ps. A swap leaves the
swapped cell's nets without their estimate, so the loop timed every resized
net as an ideal wire.

run22 repeats the estimate before each level is read (the patch is kept in
the run folder and was not committed). Both runs start from the same placed
database and repair hold at SS and FF after the tree.

=========================================  ===================  =================
Figure                                     run21, one estimate  run22, each level
=========================================  ===================  =================
Tree runtime, stage runtime                6.3, 23.6 min        25.2, 42.8 min
Region means in the loop, round 7          -10.3 to +12.4 ps    -19.8 to +11.6 ps
Region means after legalization            -35.4 to +30.5 ps    -18.1 to +11.6 ps
Leaf means after legalization              -42.0 to +69.0 ps    -31.8 to +50.4 ps
Mean of the leaf level after legalization  281.4 ps             294.0 ps
Hold buffers                               12,135               12,770
Setup WNS at SS after repair               -284.2 ps            -337.8 ps
Hold WNS after repair, SS and FF           +10.7, +6.5 ps       +9.8, +9.2 ps
=========================================  ===================  =================

`make check_clocks` on run22, with the derates in:

=======  =================  ============  =====================
Corner   clk insertion      clk skew      axil_clk
=======  =================  ============  =====================
SS       361.8 ps           128.3 ps      397.4 ps, 84.3 ps
TT       307.0 ps           125.4 ps      334.0 ps, 84.9 ps
FF       279.2 ps           125.9 ps      303.3 ps, 86.9 ps
=======  =================  ============  =====================

With a true reading the region level balances to 30 ps, but the late side of
the mid and leaf levels stays near +50 ps, because those drivers already are
the largest size on the list and can only be slowed, not sped up. The skew at
SS fell from 149.8 ps (r11) to 128.3 ps, setup after repair lost 54 ps
against run21, and the stage took 19 minutes longer. The change was not
taken. The next step for the tree is to split the late leaf clusters and mid
groups, or move their drivers, rather than resize them.

Not run: global or detailed routing of run22, and any simulation.
