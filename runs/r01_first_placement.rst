r01: first synthesis and placement
==================================

Commit 40d1ac7 (first RTL of every unit, STREAMS = 64), flow scripts of
e0d0420, placement without setup repair (`REPAIR_SETUP=0`). Ideal clocks and
parasitics estimated from placement.

Synthesis gave 107,053 cells (24 of them macros) and 24,798 flops, every flop
with a scan twin. The count per unit against the budget of the specification:

==========================  ======  ======  =======  =======
Unit                        Flops   Budget  Cells    Budget
==========================  ======  ======  =======  =======
Park ingress x4             2,572   2,600   6,508    3,500
Park unit                   3,624   3,400   14,455   9,000
Order tracker               2,240   2,300   21,331   8,000
Bank stations x8            6,880   7,200   31,347   14,500
Replay arbiter              301     700     7,264    3,500
Replay egress x2            7,782   7,700   17,152   13,000
Fault reporter              955     900     12,598   4,500
Registers and clocking      454     600     1,775    2,500
==========================  ======  ======  =======  =======

The unit counts come from a mapping with the hierarchy kept (112,430 in all).
Flops land on the budget; logic cells are about twice it. Every QN-only flop
needs an inverter (13,844 inverters in all), registers that are not clock
gated carry a hold multiplexer, and the order tracker and fault reporter
carry per-stream state with several writers and 96 page compares.

Placed timing::

  func SS    setup -1192.3 ps  TNS -5070 ns  6,487 failing   hold +19.5 ps
  func FF    setup  -265.1 ps  TNS  -680 ns  4,602 failing   hold  +4.0 ps
  shift SS   setup -102178 ps                24,877 failing

The worst paths ran from the ingress registers through the stream decode,
the fault table lookup and the stall decision into the tail and head
registers of the order tracker (1,829 failing endpoints) and the park unit
(1,094), about 37 cells deep with some 540 ps of wire buffering across the
west band; then the arbiter's two serial round-robin searches (-1160 ps) and
the squash register feeding the arbiter in the same cycle (-1021 ps). The
shift result is an unbuffered `scan_en` (24,878 loads, about 208 ns of
slew), which repair skips while the net is under case analysis.

What followed: the stall decision was moved onto registered conditions, the
stream decode into the ingress, the follower search made parallel per bank
(commit eb5a139), and `scan_en` is released from case analysis for repair
during placement. STREAMS was set to 32 from this count (r02).
Not run: routing congestion, hold repair, the early sign-off checks.
