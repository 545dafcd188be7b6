# Ridgeback-FRE

Ridgeback-FRE is the remote page-fault replay engine of the GPU's scale-up
endpoint. Remote loads and stores that miss translation are parked in a
buffer of 2,048 one-beat entries held in eight banks of three SRAM macros,
the faulted pages are reported to the host as fault records, and every
ordering stream is replayed in its original order on two replay ports once
the host has mapped its pages again. The block is one flat level,
`ridgeback_fre`, in ASAP7 at 1.1 GHz, with four 320-bit park ports to the
west, two replay ports to the east, and fault records, resumes and an
AXI4-Lite slave to the north.

![Routed block, r30](doc/layout.png)

The specification, the interface, the design review and the model-checking
notes are in `doc/`; the run records are in `runs/`.

## Targets and results

Figures are from the run and commit named; the runs are recorded in `runs/`.
The present layout is r30: run70 took b59b1cd, whose link write queues hold
16 writes, from synthesis to a routed GDS (`make final ECO=0`) and through
the sign-off command in three parts.
The RTL at the head differs from b59b1cd only in how each station decodes
its queue's pushes (6ecd213, proven equal by Yosys's equivalence passes),
which was placed (r31) but not yet routed. r27 is the best sign-off of the
RTL before b59b1cd (8-place queues): the full ECO on r22's layout.

| Target | Specification | Measured | Run, commit | State |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS in `func` | 909 ps, 5% OCV, 30 ps uncertainty | r30 (b59b1cd, no ECO): -202.4 ps (3,793 of 57,274 endpoints, -243.1 ns), in station 7's link queue (`queue_next`); outputs -53.8 ps (372 of 795, from `u_egress_0.turn_reg`). r27, the best of the RTL before b59b1cd (8-place queues, the full ECO on r22's layout): -126.2 ps (1,978 endpoints, -82.5 ns), outputs -58.2 ps. The queue decode of 6ecd213 took the placement's setup from -116.6 ps and -253.2 ns to -37.9 ps and -0.09 ns (r31) | r30, b59b1cd (run70); r31, 6ecd213 (run71); r27, d83878e | open |
| Hold at FF and SS | 10 ps uncertainty | r30: -27.5 ps at SS (3 endpoints, from `scan_in[9]` into station 2), -14.4 ps at TT and -9.6 ps at FF (26 endpoints inside ingress 2), in both modes. r27: -3.1 ps at FF on four scan paths inside station 1 | r30, b59b1cd; r27, d83878e | open |
| Shift mode at 100 MHz | 10 ns | r30: setup met at every corner (+624.4 ps at SS); hold -27.5 ps at SS, -14.4 ps at TT and -9.6 ps at FF | r30, b59b1cd | setup met, hold open |
| Park rate | 4 beats a cycle | 4.000 over 400 cycles, every port offering in every cycle on streams drawn at random over 32 streams, and the run fails below 1,600 beats; 4.000 at 64, 80 and 128 streams in builds of the bench with STREAMS set, outside the project | bench `workload`, 3565fa8 | met |
| Replay rate | 2 beats a cycle | 2.000 over 400 cycles | bench `workload`, 3565fa8 | met |
| Replay latency | 7 cycles from grant, every bank | 7 cycles for banks 0 to 7 on both ports (`make replay_latency`, RTL), and asserted in every bench run | 6ecd213 | met in simulation |
| Planned size | 100,000 cells | 126,176 synthesized cells at STREAMS = 32 (26,348 flops); b59b1cd 124,284 | r31, 6ecd213; r30, b59b1cd | met (limit 1.5 times) |
| Utilization | 53% | 53.00% by `make utilization` (19,256 um2 of scan-inserted cells without taps over 36,334 um2 of free core) | r30, b59b1cd | met |
| SLVT share | at most 25% | 13.75% of 155,799 standard cells (LVT 63.38%, RVT 22.87%) by `make slvt_share` | r30, b59b1cd | met |
| Clock insertion and skew | 350 ps (420 behind the divider), 80 ps | r30 on the final layout's SPEF (derates in): `clk` 370.5 ps and 109.2 ps at SS, 299.5 ps and 86.0 ps at TT, 263.0 ps and 77.6 ps at FF; `axil_clk` 322.8 ps and 47.5 ps at SS; 110 clock pins over 60 ps of slew at TT (worst 83.5 ps, `u_station_5.station_beat[254]_reg`), by `make check_clocks`. r27: `clk` 389.6 ps and 137.4 ps at SS | r30, b59b1cd; r27, d83878e | open |
| Routing on M1 to M7 | no overflow, no violation | r30: global route 3,277 overflow (M6 1,336, M4 1,117, M2 796) after two rounds; detailed route 12 violations after 15 rounds (5 shorts), no open net reported by the router; the sign-off router check had not reported when r30 was recorded | r30, b59b1cd (run70) | open |
| Static IR drop | 3% per rail | VDD 1.74% (12.1 mV), VSS 1.77% (12.4 mV) by the sign-off command's ir check in r21 (the RTL of 688e686); r30's ir check had not reported when r30 was recorded | r30, b59b1cd | met in r21, not read in r30 |
| Layout | routed GDS, M1 to M7 | GDS streamed with the platform's layer map, macros as empty black boxes; hand-off LEF, SPEF, Liberty at TT, SS and FF, netlist and constraints by `make views` | r30, b59b1cd | built, not clean |
| Reset | no control output unknown after reset | `make four_state` passes on the RTL | 6ecd213 | met |
| Sign-off | SIGNOFF PASS | r30 ran the command in three `--only` parts on run70's final layout (no whole run): equiv passed (370 s), rtl passed (1,157 s), and of the rest drc's judged rules were clean (it failed only on its pending row, now removed), lvs open (2 shorts), slack open, electrical open (94 slew pins at SS), corners, parasitics, bench, coverage, mutants, gatesim, size, structure, crossings, placement, macros and grid passed; routing, power, ir, clocks, sdc, constrained, exceptions and goals had not reported when r30 was recorded. r27 (the RTL before b59b1cd): SIGNOFF OPEN, 21 checks passed | r30, e8861a8 (b59b1cd's RTL) | open |
| Coverage | 90% of lines and branches | 100% and 100% | `make test`, 3565fa8 | met |
| Mutants | the sign-off command's bar | 26 of 30, 17 of 20 in control logic; survivors listed below | `make test`, 3565fa8 | met |
| Scan chains | 16, flushed at 100 MHz | all 16 chains flush at 100 MHz on the final layout (`make scan_flush`) | r30, b59b1cd | met |
| Outline | about 3:2, fixed at freeze | 324.756 x 220.320 um core proposed from 17,651 um2 of scan-inserted cells | r17, f21d73d | proposed |

## Use

    make ci           # the test command: lock, design, bench, mutants and coverage; the flow
                      # through placement; constraint, floorplan and early sign-off checks
    make test         # lock, design, bench, mutants and coverage only
    make model        # the Murphi models (outside CI)
    make place        # synthesis, floorplan, power grid, scan and placement
    make timing_place # placed timing at SS and FF in both modes
    make four_state   # four-state reset simulation of the RTL
    make scan_flush   # scan flush of the placed netlist
    make cts          # clock tree, the repair after it in both modes, and its timing at SS and FF
    make timing_cts   # timing after the tree at SS and FF in both modes
    make check_clocks # insertion delay, skew and clock pin slew at SS, TT and FF
    make grt          # global route
    make route        # detailed route from the global route's database and guides
    make eco          # on the routed database: SLVT swap, clock pin slew at TT, slew and hold
                      # repair on extracted parasitics, the edits made on the untouched routed
                      # database, and a full global and detailed route (ECO_ROUTE=changed
                      # routes only the changed nets); the final stage starts from it (ECO=1,
                      # the default since r27; ECO=0 skips it), and ECO_EDITS=swap limits it
                      # to the SLVT swap, which needs no new route
    make final        # fill, final database, netlist and GDS
    make views        # hand-off views: LEF, SPEF, Liberty at TT, SS and FF, netlist, GDS, constraints
    make signoff      # every stage, the sign-off command, the own checks below and the views;
                      # a run that keeps earlier stages with -o gives the same options to the
                      # own checks in OWN_CHECK_FLAGS, since make passes no -o to a sub-make
    make utilization slvt_share replay_latency   # own target checks

`build/` holds every result; a stage reruns when the content of its inputs
changes. The layout of r30 was built with

    make route REPAIR_SETUP=1 CTS_REPAIR_SETUP=0 REPAIR_HOLD=1 \
      ALLOW_CONGESTION=1 GRT_ITERATIONS=2 DRT_END_ITERATION=14 DRT_THREADS=14 \
      OPENROAD="openroad -no_init -exit -threads 14"

which repairs setup at placement, swaps the logic of failing paths to SLVT
after the tree, repairs hold after the tree at SS and FF in both modes, and
takes a congested route to the layout with two rounds of global congestion
removal and 15 detailed-route rounds. On this machine the stages took 5
minutes to synthesize, 42 to place, 20 for the tree, 34 for the global route
and 135 for the detailed route on fourteen threads (run70). `make signoff`
then adds the ECO stage (about 40 minutes and a second detailed route) and
runs the sign-off command beside the own checks (about 90 minutes on four
cores in r27); r30 went to the final stage without the ECO (`ECO=0`) and ran
the command in three parts, as r30's record says.

## Closed and open

Closed: the specification, interface and design review (DR1 to DR15), the
Murphi models, the RTL of every unit at full size with STREAMS set from the
cell count, the testbench with its reference model (twelve runs passing,
100% line and branch coverage and mutants in CI), the constraints of both
modes, the flow from synthesis to a routed GDS and the hand-off views, the
sign-off runs r13 to r27 and r30, the four-state reset simulation, the scan
flush on the final layout, the replay latency measurement, and the park rate
on random streams.

Open: setup on the routed layout (-202.4 ps at SS in r30, in station 7's
link queue) and on the replay outputs (-53.8 ps), hold (-27.5 ps at SS
and -9.6 ps at FF), the clock tree's
insertion and skew (370.5 ps and 109.2 ps at SS) and clock pin slew at TT
(110 pins over), 94 slew misses at SS, the router's 12 violations and 2 LVS
shorts, and every sign-off check listed in `signoff/pending`. The
head's queue decode (6ecd213, r31) is placed and routed globally with setup
at -97.3 ps and 1,312 overflow against r30's -178.2 ps and 3,277 at the same
stage, but has not been routed in detail or signed off; its layout replaces
r30's once it has. The ECO stage has not been run on r30's layout.

r30 ran the sign-off command in three parts with `--only`, each with its own
`--out`: equiv alone, rtl alone, and every other check together, so no part
is a whole run and `runs/signoff.csv` still holds r27's figures. equiv and
rtl passed, as they did in r23's and r27's whole runs; they had failed
inside the whole runs of r22 and r25.

Each bank's link write queue has 16 places, and the ports can fill at most
15 of them: the credit rule stops parking while fewer than four places are
free once the A1 register's writes are counted, and a credit comes back a
cycle after its write leaves, so the 16th place is filled only if the head
write waits on reads of its own word at three edges running, which a link
word of two entries cannot give. The bench fills a queue to 15 in every bank
(`link_queue_full`).

Seven mutants survive. Three are argued equivalent at the ports: a payload
macro clocked on the other edge (every access moves by half a cycle, which
only timing can see), a link macro whose read enable is stuck on (the
unrequested data is masked by the registered select) and an arbiter pointer
bit loaded at a reset edge (the 8-cycle minimum reset clears it). Three are
push decodes of the link queue at places 13 to 15 in stations 0, 1 and 3,
which no push reaches: in a cycle in which link writes arrive the count is
12 or less. One is reachable and not caught: bank 2's newest-match bypass
with the older write at place 7 and the newer at place 13. The bench makes
two queued writes to one entry in every bank (`link_queue_reuse`, at places
0 and 4), but holding the older write at place 7 until the read takes about
four waits at the queue's head, which no test builds yet.

Icarus 13.0 misreads `$countones`, `$onehot` and `$onehot0` when the operand
is not a plain name, so the Icarus copies of the RTL for `make four_state`
and `make replay_latency` count 32 copies of such an operand
(`tests/latency/icarus_counts.awk`).
