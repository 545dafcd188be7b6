r30: link queues of 16, the layout and its sign-off
====================================================

b59b1cd made each bank's link write queue 16 places deep with 16 credits a
bank, and let the free-map refill choose its next group from the map less
the entry that it takes, so that the block parks four beats a cycle on
random streams. run70 took b59b1cd from synthesis to the detailed route
with run65's settings on fourteen threads:

    make route REPAIR_SETUP=1 CTS_REPAIR_SETUP=0 REPAIR_HOLD=1 \
      ALLOW_CONGESTION=1 GRT_ITERATIONS=2 DRT_END_ITERATION=14 DRT_THREADS=14

and then through `make final ECO=0` and the sign-off checks on e8861a8
(the RTL of b59b1cd with the bench of 073d7ca), so the routed database went
to the final stage without the ECO stage.

Stages
------

=================================================  ====================  ====================
Figure                                             run65 (r29, ca8f8f8)  run70 (b59b1cd)
=================================================  ====================  ====================
setup after the placement's repair, SS             --                    -116.6 ps, -253.2 ns
tree target (every driver at its largest size)     318.6 ps              327.5 ps
hold repair cells at the tree stage                4,719                 4,827
setup after the tree stage's repair, SS            -50.0 ps, -4.6 ns     -171.9 ps, -81.7 ns
hold after the tree stage's repair, SS and FF      +11.3 ps, +7.6 ps     +21.0 ps, +4.7 ps
global route overflow                              4,467                 3,277
setup at SS on global-route parasitics             -81.3 ps, -30.6 ns    -178.2 ps, -135.1 ns
hold at SS on global-route parasitics              +7.9 ps               -16.7 ps
trunk nets routed without their rule (GRT-0273)    --                    6 of 11
=================================================  ====================  ====================

Synthesized for this run, ca8f8f8 gave 112,259 cells (25,116 flops) and
b59b1cd 124,284 (26,348 flops). The queues' own paths set run70's setup at every stage
(r31 reads them at placement); the global route's overflow stands on M6
(1,336), M4 (1,117) and M2 (796).

Route
-----

The detailed route took 134.9 minutes on 14 threads, its pin access
included, and ended with 12 violations after 15 rounds, the fewest so far
(run65: 215, run52: 317):

=====  ==========  =====  ==========  =====  ==========
Round  Violations  Round  Violations  Round  Violations
=====  ==========  =====  ==========  =====  ==========
0      131,649     5      1,198       10     152
1      46,384      6      740         11     90
2      44,167      7      497         12     30
3      7,006       8      274         13     12
4      2,661       9      219         14     12
=====  ==========  =====  ==========  =====  ==========

The twelve are five shorts (M2 and M3 at x 121.6 um, M3 at x 44.5 um),
four M3 and M4 spacing markers at x 122 and 158 um, and three rect-only
markers on M5 at x 166 um on the south edge, where `clk` enters. The
detailed route's wire length was 2,431,608 um (M6 22%, M3 21%, M4 19%).

.. image:: r30_routed.png

Sign-off
--------

The final stage took run70's routed database as it was (`make final ECO=0`
with the settings above). The sign-off command then ran in three parts, each
with `--only` and its own `--out`, beside the own checks: equiv alone, rtl
alone, and every other check together (`-j 6`). equiv and rtl passed. Of
the rest:

=============  =========================================================
Check          r30
=============  =========================================================
drc            judged rules clean on 157 of 782 windows; failed only on
               its pending row, under which nothing failed
lvs            open: 2 shorts (VSS to net58885 and net78768; `_017916_`
               to net64669, net64693 and net69090)
slack          open: setup -202.4 ps at SS in `func` (3,793 of 57,274
               endpoints, -243.1 ns), `u_station_7.station_index[6]` to
               `queue_next[61]`; outputs -53.8 ps (372 of 795, -7.0 ns,
               `u_egress_0.turn_reg` to `replay0_beat[245]`); hold
               -27.5 ps at SS (3 endpoints, `scan_in[9]` to
               `u_station_2.station_beat[303]`), -14.4 ps at TT and
               -9.6 ps at FF (26 endpoints inside ingress 2), in both
               modes; setup at FF +82.8 ps, `shift` setup met
               (+624.4 ps at SS)
electrical     open: 94 pins over the 320 ps slew limit at SS, 13 at TT
               and 28 at FF in both modes, worst 421.3 ps at the scan
               enable of station 7's gate copy `u_icg_clone_10`
corners        passed
parasitics     passed
equiv          passed alone (370 s)
rtl            passed alone (1,157 s, 7 of 7 items)
others         bench, coverage, mutants, gatesim, size, structure,
               crossings, placement, macros and grid passed
not reported   routing, power, ir, clocks, sdc, constrained, exceptions,
               goals and faults were still running 81 minutes into the
               third part (the router check's last tile and the timing
               audits) when this record was written
=============  =========================================================

The own checks: scan flush of all 16 chains, four-state reset, views,
utilization (53.00%), SLVT share (13.75% of 155,799 cells) and replay
latency passed; `make check_clocks` failed on `clk` at SS (370.5 ps
insertion, 109.2 ps skew) and at TT (86.0 ps skew, 110 clock pins over
60 ps of slew, worst 83.5 ps), and passed at FF (263.0 ps, 77.6 ps) and for
`axil_clk` (322.8 ps and 47.5 ps at SS).

Against r27, the best sign-off of the 8-place queues (the full ECO on
r22's layout), r30 has fewer router violations (12 against 287) and LVS
shorts (2 against 47), and worse setup (-202.4 against -126.2 ps) and hold
(-27.5 ps at SS against -3.1 ps at FF): the queues' push decode set the
setup, and r30 had no ECO stage, which in r27 swapped failing paths to SLVT
and repaired hold and slew on the extracted wires. r31 takes the decode off
the critical path.

Not run: the ECO stage on this layout, and a whole sign-off run, so
`runs/signoff.csv` still holds r27's figures.
