r05: read data gathered along the spine, and how the stations are mapped
========================================================================

Three placements with the routability scripts of 98e8ebb and no setup
repair, to separate the effect of the gather chain (commit 75588a6) from
that of mapping the stations inside their own boundaries.

==========================  ========  ========  =======  =======  =======  ==========  ========
Netlist                     Cells     Overflow  M2       M4       M6       WNS (ps)    TNS (ns)
==========================  ========  ========  =======  =======  =======  ==========  ========
112c227, 8:1 selects at     104,484   64,500    23,313   21,230   17,947   -610.9      -1311.4
the egress (run07)
75588a6, chain, stations    109,157   133,660   52,384   38,364   33,118   -1241.5     -1396.0
kept through mapping
(run06)
98e8ebb RTL (75588a6's      103,159   58,990    16,234   17,449   25,090   -463.6      -1173.2
logic), chain, flattened
as in e0d75cf (run08)
==========================  ========  ========  =======  =======  =======  ==========  ========

The chain takes the read data off M2 and M4 in the spine, as intended
(overflow there falls by a quarter), and puts some of it on M6. Mapped with
the stations kept, ABC could not share logic across the station boundary,
the netlist grew by 6,000 cells, and the chain gates were placed at the
stations' own logic rather than along the spine, which doubled the overflow
and lost 780 ps of setup. Synthesis flattens the stations again (e0d75cf).

The second-pass netlist of 4263906 reached 35,058 on the same scripts (r04),
so the third timing pass added congestion of its own: its parallel bank
order and per-bank follower searches are wide, and the west band is where
the spine starts. The cut at bank 1 stays the limit. What is left for the
next runs: a taller spine at freeze, or the park bus driven from the west
in two halves.

The CI rehearsal of commit 875d155 ran on the netlist with the stations
kept: lock, design, bench and mutants passed, and so did the constraint
check of both modes, the floorplan check and the early sign-off run.
