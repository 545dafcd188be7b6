r15: the west band widened and a corridor over the spine
========================================================

r13 overflowed only west of x = 200 um. Counting the global route guides of
r13 that cross a vertical line gives about 5,600 horizontal segments at
x = 110 um against 5,640 tracks on M2, M4 and M6 (spine and rows together),
and 4,100 at x = 260 um, where it routed. The placed registers showed why:
the west logic (ingress, park unit, order tracker, arbiter, fault reporter)
needs about 15,000 um2 at 53%, the 33 um west band holds 7,200 um2, and the
rest was spread along the spine to x = 200 um, so its own wires shared every
western cut with the 1,280 park beat wires and the 640 read data wires of
banks 0 and 4. Parts of it were pulled much further: the arbiter's stage
registers sat at x = 255 um and the link write logic of the park unit at
x = 227 um, 190 um from the tracker registers that they are timed against.

The east band had routing to spare, so the rows were moved east, and a soft
partial placement blockage (a maximum density that global placement fills
with dummy cells, ignored by legalization) was tried over the spine. Each
placement is the r13 netlist (run21's synthesis) with the r13 settings
(`make place REPAIR_SETUP=1`), judged by the flow's one-round global route
estimate at the end of placement.

=====  ==========  ================================  =========  ==========  ==============  ===========
Run    West share  Spine corridor                    Overflow   Wire (mm)   WNS before      WNS, TNS
                                                     estimate               repair (ps)     after repair
=====  ==========  ================================  =========  ==========  ==============  ===========
run21  0.6         none (r13)                        110,611    2,628       -496.1          -170.5 ps,
                                                                                            -130.8 ns
run23  0.8         none                              34,402     2,395       -260.7          -140.0 ps,
                                                                                            -61.6 ns
run24  0.8         40%, bank 1 payload to            14,988     2,415       -212.8          -161.6 ps,
                   bank 2 header                                                            -52.1 ns
run26  0.8         25%, same extent                  12,554     2,439       -213.4          -167.9 ps,
                                                                                            -48.6 ns
run25  0.9         40%, bank 1 payload to            9,037      2,351       -221.6          -149.3 ps,
                   bank 2 header                                                            -5.5 ns
run27  0.9         40%, bank 0 header to             12,691     2,371       -291.7          -147.0 ps,
                   bank 2 header                                                            -37.5 ns
=====  ==========  ================================  =========  ==========  ==============  ===========

The west share is the part of the width beside the rows that the west band
takes; 0.9 gives a 49 um west band and a 9 um east band. run25 was taken
(5d781e5). Its placement fails 404 endpoints at SS. Apart from `scan_out`,
whose func budget the chain ends miss by up to 149 ps, the worst is -46.9 ps
(a station link queue into its write enable) and -46.5 ps (`replay0_ready`),
against -170.4 ps from the tracker heads into the arbiter stage in r13. The
tracker, the arbiter's core and the park unit's link logic now sit in the
west band or within 110 um of the west edge. The arbiter's stage registers
still sit near bank 2 (x = 176 um in run24) and the free maps in the north
row's channels.

Extending the corridor west over bank 0's channel mouth (run27) put the
spill into the west band's edge and made both overflow and TNS worse.
Lowering its density to 25% (run26) helped the overflow a little but not
the timing.

Tree and global route
---------------------

run24 and run25 were taken through the tree and hold repair and two rounds
of global congestion removal with the r13 settings:

=========================================  ===================  ===================  ===================
Figure                                     r13 (run21)          run24                run25
=========================================  ===================  ===================  ===================
Hold buffers                               12,135               10,365               10,046
Setup WNS at SS after tree and repair      -284.2 ps            -251.6 ps            -326.9 ps
Hold WNS after repair, SS and FF           +10.7, +6.5 ps       +11.1, +9.2 ps       +16.4, +7.2 ps
Global route overflow M2 / M4 / M6         10,612 / 28,936 /    1,262 / 2,023 /      1,136 / 1,744 /
                                           41,365               4,349                2,111
Global route overflow, all layers          81,521               7,690                5,060
Setup WNS, TNS at global route             -459.1 ps            -335.1 ps,           -385.1 ps,
                                                                -303.2 ns            -195.4 ns
Hold WNS at global route                   -25.8 ps             -28.7 ps             +5.0 ps
=========================================  ===================  ===================  ===================

run25's remaining overflow lies at the park pins on the north half of the
west edge (x < 20 um) and over bank 1 (x = 100 to 180 um). Its worst setup
path after the tree is the one r13 had: the stall decision of the park unit
(`bank_taken`) into the enable of a copy of ingress 3's head clock gate. The
copy is a leaf of the tree, so its clock arrives about 77 ps before the
registers' and its enable net crosses eight repeaters to reach it:

::

   305.27  305.27   clock network delay (propagated)
  ...
  67.54 1106.76 ^ _168544_/Y (AND3x1_ASAP7_75t_L)
  43.65 1150.41 ^ load_slew69140/Y (BUFx4f_ASAP7_75t_L)
  ...
   6.56 1404.52 ^ u_ingress_3.u_head_gate.u_icg_clone_24/ENA (ICGx2_ASAP7_75t_SL)
 228.54 1137.54   clock network delay (propagated)
        -326.90   slack (VIOLATED)

Not run in this record: setup repair after the tree (CTS_REPAIR_SETUP=0 as
in r13), detailed routing, and any simulation; the netlist is r13's.
