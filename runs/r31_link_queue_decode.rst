r31: the link queue's pushes decoded from the count register
==============================================================

Reading
-------

b59b1cd made each bank's link write queue 16 places deep. run70 placed it
with the settings of run65 (r29) and fourteen threads, and its setup after
the placement's repair was -116.6 ps with -253.2 ns of endpoint TNS at SS.
An endpoint count of run70's placement
(`find_timing_paths` on placement parasitics, 3,611 failing endpoints) put
2,414 of them in the stations' queues:

===================================  =========  ========  ========
Endpoints                            Failing    Worst ps  TNS
===================================  =========  ========  ========
`u_station_N.queue_next`             1,397      -115.3    -100.7 ns
`u_station_N.queue_index`            1,017      -116.6    -74.1 ns
`u_fault_reporter` held page         576        -111.3    -42.6 ns
all others                           621        -111.8    -35.7 ns
===================================  =========  ========  ========

The worst path stayed inside station 4: from `station_index[1]` through the
same-word compare of the head write (`queue_hold`), the send, the count less
the send, the running sum of the four pushes and the compare of each place
with it, to `queue_index[11]`, 935 ps at SS with no wire longer than a few
microns. The send and the pushes came first in a chain of adders that each
of the 16 places then decoded.

Change
------

The station now ranks the cycle's pushes in port order (one-hot), decodes
for each place which rank lands there from the count register alone, once
for a cycle in which the head write stays and once for one in which it
leaves, and lets the send select between the two next states at the end.
Yosys's equivalence passes (`equiv_make`, `equiv_simple -seq 2`,
`equiv_induct`) proved the new station equal to b59b1cd's in 2,095 of 2,095
points once b59b1cd's push position was given a sixth bit; with its five
bits it differs only at places 0 to 2 for counts of 29 to 31, where the
position wraps, and the credits hold the count at 16 or less (asserted).

run71
-----

run71 synthesized and placed the change with the same settings on four
threads beside run70's tree and global route, and took it through the tree
stage and the global route on two threads while run70 routed.

=================================================  =====================  =====================
Figure                                             run70 (b59b1cd)        run71
=================================================  =====================  =====================
synthesized cells                                  124,284                126,176
synthesized area                                   47,192.5 um2           47,309.3 um2
setup before the placement's repair, SS            -312.2 ps              -153.8 ps
setup after the placement's repair, SS             -116.6 ps, -253.2 ns   -37.9 ps, -0.09 ns
placed cell area                                   52,516 um2             52,745 um2
tree target (every driver at its largest size)     327.5 ps               324.8 ps
setup after the tree stage's repair, SS            -171.9 ps, -81.7 ns    -49.2 ps, -3.6 ns
hold after the tree stage's repair, SS and FF      +21.0 ps, +4.7 ps      +9.9 ps, -4.4 ps
global route overflow                              3,277                  1,312
setup at SS on global-route parasitics             -178.2 ps, -135.1 ns   -97.3 ps, -29.4 ns
hold at SS on global-route parasitics              -16.7 ps               +1.3 ps
=================================================  =====================  =====================

The RTL before b59b1cd (8 places, ca8f8f8) synthesized to 112,259 cells and
45,643.9 um2. The worst endpoint before the placement's repair is now the
replay arbiter's `grant_index`, not a queue. run71's placement passed
`make constraints check_floorplan` (utilization 53.6% of the free core)
and `make early`. After the tree stage hold missed by 4.4 ps at FF (-11.5 ps
of TNS), and the global route's overflow fell on every layer (M4 502, M6
413, M2 376).

Not run
-------

run71 has not been routed or signed off; run70's layout (r30) is the one
signed off, and its RTL differs from run71's only in this decode.
