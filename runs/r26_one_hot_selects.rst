r26: one-hot write and link selects to the stations
===================================================

The path groups of r23's sign-off run (run56, setup at SS on extracted
parasitics, 1,490 failing endpoints) were counted by unit of start and end
point:

==========================================  =========  =========  ========
Group                                       Endpoints  WNS (ps)   TNS (ns)
==========================================  =========  =========  ========
park unit to stations (link queue, beat)    574        -140.6     -27.5
ingress to fault reporter (entry fields)    742        -99.9      -26.4
order tracker to replay arbiter             89         -89.5      -3.8
park unit to ingress (head gate enables)    53         -64.1      -2.1
==========================================  =========  =========  ========

The worst path runs from `u_park_unit.link_write_bank[1]_reg` to
`u_station_3.queue_next[23]_reg`: after the wire to the east end (two
buffers, 115 ps), the station compares the bank number with its own
(`XNOR2x2` twice, 133 ps), and only then works out the queue positions. The
beat select of a station starts the same way from `park_write_valid` and
`park_write_bank`. Both sides launch at 350 to 362 ps and capture at 276
to 293 ps, so the tree costs these paths 60 to 80 ps as well.

Change
------

The park unit now gives every station one bit per port:
`park_write_select` is a register of the A1 stage (`take` and the port's
one-hot bank), and `link_write_select` is decoded from `link_write_valid`
and `link_write_bank` at the park unit. Each station takes its own four
bits of each as `park_write_hit` and `link_write_hit`, and compares no bank
number. The RTL asserts that the select register matches the encoded bank.

run60 took `link_write_select` straight from `link_pending_bank`, the
one-hot A1 register that the park unit's link room check already had. Its
load toward the stations pulled that register away from the park decision,
and its path into ingress 3's head gate became the worst of the tree stage
(-137.5 ps). run61 decodes the select from the encoded register instead,
which leaves `link_pending_bank` to the room check.

Both netlists pass the bench, coverage and mutants (the same three
survivors as before), `make four_state` and `make replay_latency`.

Results
-------

Each netlist was taken through placement, the tree stage and the global
route with the settings of r22 (`REPAIR_SETUP=1 CTS_REPAIR_SETUP=0
REPAIR_HOLD=1 GRT_ITERATIONS=2`, three threads). The groups are counted on
the tree stage's database with placement-estimated parasitics at SS:

====================================  =============  =============  =============
Figure                                run52 (r22)    run60          run61
====================================  =============  =============  =============
Standard-cell area after synthesis    15,435 um2     15,484 um2     15,524 um2
Placement WNS, TNS (ideal clocks)     -76.3 ps,      -78.3 ps,      -94.8 ps,
                                      -4.9 ns        -0.6 ns        -7.7 ns
Tree stage WNS, TNS                   -62.7 ps,      -137.5 ps,     -122.2 ps,
                                      -14.4 ns       -11.4 ns       -25.7 ns
Park unit to stations                 147, -62.7 ps  none           none
Ingress to fault reporter             481, -37.5 ps  145, -24.0 ps  571, -55.1 ps
Order tracker to replay arbiter       53, -62.0 ps   126, -60.1 ps  133, -122.2 ps
Global route WNS, TNS                 -99.4 ps,      -140.3 ps,     -174.5 ps,
                                      -29.6 ns       -29.6 ns       -93.1 ns
Global route overflow                 3,190          6,396          3,071
====================================  =============  =============  =============

The group that the change was made for is gone from the tree stage's
estimate in both netlists, but not from the global route. There run61's
five worst paths run from `u_park_unit.park_write_select[19]_reg` and
`[2]_reg` into the beat registers of stations 3 and 2 (-159.9 to
-174.5 ps): the select register now sits at the park unit and drives the
320-bit beat select of its station across the die, where the station's own
compare had started that fan-out next to it. The other groups, and the
overflow, move from one placement to the next by more than the change could
explain: the order tracker's path into the arbiter went from -62.0 to
-122.2 ps at the tree stage, and run61 has 339 failing endpoints from the
core reset synchronizer into the park unit at up to -71.8 ps, which run52
and run60 did not have.

The change was landed on the tree stage's figures (1a9a827) and reverted on
the global route's (522816b). The link select alone is left for a later
trial, and the reset fan-out from the synchronizer is listed as a weakness
of the placement.

Not run: the detailed route and sign-off of run60 and run61.
