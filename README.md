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

![Routed block, r22](doc/layout.png)

The specification, the interface, the design review and the model-checking
notes are in `doc/`; the run records are in `runs/`.

## Targets and results

Figures are from the run and commit named; the runs are recorded in `runs/`.
Placement figures are with ideal clocks and parasitics estimated from
placement. r21 is the third whole run of `make signoff` (688e686), on the
layout of run43, whose global route still overflows and whose detailed route
ran 15 rounds; r13 and r19 were the first two.

| Target | Specification | Measured | Run, commit | State |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS in `func` | 909 ps, 5% OCV, 30 ps uncertainty | sign-off with the full ECO on r22's layout (r27, the default flow): -126.2 ps (1,978 of 54,802 endpoints, -82.5 ns), from the park unit's link write bank into station 3's link queue; outputs -58.2 ps (263 of 795). Earlier: -140.6 ps (1,486 of 54,802 endpoints, -60.3 ns) with the ECO stage's SLVT swap on r22's routed layout (`ECO=1 ECO_EDITS=swap`), from the park unit's link write bank into station 3's link queue; outputs met. With the full ECO (r25): -245.4 ps (1,640 endpoints, -74.0 ns), through two delay cells on `park3_beat[267]`, and outputs -10.8 ps. Without the ECO (r22): -144.5 ps, 3,277 endpoints, -163.5 ns, outputs -11.9 ps | r27, d83878e (run63); r23, 72ea6f7 (run56); r25, b1fc47f (run59); r22, eef85b3 | open |
| Hold at FF and SS | 10 ps uncertainty | sign-off with the full ECO (r27): -3.1 ps at FF in both modes (4 scan paths inside station 1, 8.4 ps in all), +11.6 ps at SS, +8.0 ps at TT. r25: met at every corner in both modes, worst +16.0 ps at SS, +13.1 ps at TT, +1.7 ps at FF. Without it (r22): -17.8 ps at FF (46 endpoints in `func`, 44 in `shift`), -22.9 ps at SS (from `scan_in[7]`), -5.9 ps at TT | r27, d83878e (run63); r25, b1fc47f (run59); r22, eef85b3 | open by 3.1 ps at FF |
| Shift mode at 100 MHz | 10 ns | setup met at every corner at sign-off (r27: +615.4 ps at SS); hold -3.1 ps at FF with the full ECO (r27, the same four paths as in `func`), met in r25 (+1.7 ps at FF); without it -25.0 ps at SS (from `scan_in[7]`) and -17.8 ps at FF (r22) | r27, d83878e; r25, b1fc47f; r22, eef85b3 | setup met, hold open by 3.1 ps |
| Park rate | 4 beats a cycle | 4.000 over 400 cycles, 32 streams | bench `workload`, 71edc38 | met |
| Replay rate | 2 beats a cycle | 2.000 over 400 cycles | bench `workload`, 71edc38 | met |
| Replay latency | 7 cycles from grant, every bank | 7 cycles for banks 0 to 7 on both ports (`make replay_latency`, RTL), and asserted in every bench run | r21, 688e686 | met in simulation |
| Planned size | 100,000 cells | 106,440 cells at STREAMS = 32 (25,116 flops) | r17, f21d73d | met (limit 1.5 times) |
| Utilization | 53% | 53.01% by `make utilization` (17,630 um2 of scan-inserted cells over 33,260 um2 of free core) | r21, 688e686 | met |
| SLVT share | at most 25% | 12.98% of 139,697 standard cells with the ECO swap (r23); 8.77% in r21 | r23, 72ea6f7 | met |
| Clock insertion and skew | 350 ps (420 behind the divider), 80 ps | on the final layout's SPEF (derates in): `clk` 378.7 ps and 131.3 ps at SS, 313.6 ps and 112.0 ps at TT, 280.2 ps and 101.6 ps at FF; `axil_clk` 329.1 ps and 49.4 ps at SS; 38 clock pins over 60 ps of slew at TT; every port register within the port skew. With the full ECO (r25): `clk` 383.3 ps and 135.2 ps at SS, 6 clock pins over 60 ps at TT (worst 61.0 ps); r27: `clk` 389.6 ps and 137.4 ps at SS, 324.5 ps and 118.3 ps at TT, 288.8 ps and 111.3 ps at FF, 3 clock pins over 60 ps at TT (worst 62.3 ps); the sign-off command's own figures 310.4 ps mean latency and 83.6 ps skew | r22, eef85b3; r25, b1fc47f; r27, d83878e | open |
| Routing on M1 to M7 | no overflow, no violation | global route: 3,190 overflow (M2 947, M4 1,027, M6 1,172) after two rounds and the incremental routes of the clock balance; detailed route: 317 violations after 15 router rounds, 318 by the sign-off router check, no open net. The full route after the full ECO (r25): 523 violations, 520 by the sign-off router check; with a fresh global route after it (r27): 287 violations, 273 by the sign-off router check | r22, eef85b3 (run52); r25, b1fc47f (run59); r27, d83878e (run63) | open |
| Static IR drop | 3% per rail | VDD 1.74% (12.1 mV), VSS 1.77% (12.4 mV) by the sign-off command's ir check, with the specification's SRAM powers | r21, 688e686 | met |
| Layout | routed GDS, M1 to M7 | GDS of 574,032 instances streamed with the platform's layer map, macros as empty black boxes; hand-off LEF, SPEF, Liberty at TT, SS and FF, netlist and constraints by `make views` | r21, 688e686 | built, not clean |
| Reset | no control output unknown after reset | `make four_state` passes on the RTL | r21, 688e686 | met |
| Sign-off | SIGNOFF PASS | `make signoff ECO=1` with the full ECO on r22's layout, the logic free at its legalization and a fresh global route (r27, stages to the detailed route reused): SIGNOFF OPEN, 21 checks passed (equiv and rtl among them), none failed; open routing (273), drc (M4.S.2, 4 markers), lvs (47 shorts), slack (setup, outputs, hold by 3.1 ps at FF), clocks (3 clock pins over the slew limit at TT), electrical (114 slew misses at SS, one load). r25: 19 passed; open routing, drc (4 judged rules on M4 and V4), lvs (81 shorts), slack (setup), clocks (6 clock pins over the slew limit at TT), electrical (71 slew misses at SS), and equiv and rtl, which failed inside the whole run as in r22 (each passed alone on the same layout). r23 (`ECO_EDITS=swap`, run56): 21 checks passed, open routing, drc, lvs, slack, clocks, electrical | r27, d83878e (run63); r25, b1fc47f (run59); r23, 72ea6f7 | open |
| Coverage | 90% of lines and branches | 100% and 100% | `make test`, 71edc38 | met |
| Mutants | the sign-off command's bar | 28 of 30, 19 of 20 in control logic; survivors listed below | `make test`, 71edc38 | met |
| Scan chains | 16, flushed at 100 MHz | all 16 chains flush at 100 MHz on the final layout (`make scan_flush`) | r21, 688e686 | met |
| Outline | about 3:2, fixed at freeze | 324.756 x 220.320 um proposed from 17,651 um2 of scan-inserted cells | r17, f21d73d | proposed |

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
changes. The whole run r21 was

    make signoff REPAIR_SETUP=1 CTS_REPAIR_SETUP=0 REPAIR_HOLD=1 \
      ALLOW_CONGESTION=1 GRT_ITERATIONS=2 DRT_END_ITERATION=14 DRT_THREADS=10

which repairs setup at placement, swaps the logic of failing paths to SLVT
after the tree, repairs hold after the tree at SS and FF in both modes, and
takes a congested route to the layout with two rounds of global congestion
removal and 15 detailed-route rounds (r13 and r19 stopped the router after
two, `DRT_END_ITERATION=1`). On this machine the stages took about 25
minutes to place, 20 for the tree, 25 for the global route and 143 for the
15 router rounds on ten threads (run43); the sign-off command ran 87 minutes
on four cores beside the own checks (r21).

## Closed and open

Closed: the specification, interface and design review (DR1 to DR15), the
Murphi models, the RTL of every unit at full size with STREAMS set from the
cell count, the testbench with its reference model (twelve runs passing,
100% line and branch coverage and mutants in CI), the constraints of both
modes, the flow from synthesis to a routed GDS and the hand-off views, six
whole runs of `make signoff` (r13, r19, r21, r23, r25, r27), the four-state reset
simulation, the scan flush on the final layout, the replay latency
measurement, the utilization and SLVT targets, and the static drop (r21).

Open: setup on the routed layout (-126.2 ps at SS in r27, worst from the
park unit's link write bank into station 3's link queue) and on the replay
outputs (-58.2 ps),
hold by 3.1 ps at FF on four scan paths inside station 1, the clock tree's
insertion and skew on the routed layout (389.6 ps and 137.4 ps at SS in
r27), the global-route overflow (3,190 in r22, the park beat and read data
crossing the spine and bank 1's row) and the detailed route's violations
(287 in r27), and every sign-off check listed in `signoff/pending`. The
full ECO stage is on by default (`ECO ?= 1`) since r27: with only the clock
tree locked while its cells are legalized and the design routed globally
again after its edits, its sign-off run reached the best figures so far
(setup -126.2 ps, hold -3.1 ps, 273 router violations, 21 checks passed).
In r25, with every cell locked, one of its delay cells stood 15 um from the
park input it delays and setup fell to -245.4 ps. The one-hot station
selects of r26 removed their path group at the tree stage but made the
global route worse, and were reverted. The park beat port buffers are now
HB4xp67 delay cells (r28), which take most of the beat inputs' hold delay:
at the tree stage hold repair needed 5,187 cells instead of 6,455, and at
global route the first 20 um of the west band had no overflow left and
setup read -77.2 ps against r22's -99.4 ps. Each quadrant's far clock
buffer now stands halfway to its loads (r29), which took the tree's target
from 339.2 to 318.6 ps at the tree stage and its balanced clusters about
11 ps earlier at global route, with setup there at -81.3 ps (station 1's
next-pointer paths). The detailed route of that layout (run65, both
changes) ended with 215 violations after 15 rounds, the fewest so far; the
ECO and sign-off have not been run on it. The equiv and rtl checks failed inside the whole run in r22
and r25 on the launch registers behind the stations' gate copies, and
passed there in r23 and r27; they stand in `signoff/pending` as faults of
the command that come and go. Where they fail, the same checks are run
alone on the final layout (`signoff run signoff/ridgeback_fre.toml --only
equiv`, then `--only rtl`, each with its own `--out`): on r25's layout
equiv passed (313 s), and every item of rtl passed (934 s).

`make signoff` in r13 reported the scan flush as failed, because its chain
tracer stopped at eight buffers while hold repair had put twelve in series
on one scan path. The tracer of edc39cf follows 64, and `make scan_flush` on
the same final layout then passed on all 16 chains.

Three mutants survive and are argued equivalent at the ports: a payload
macro clocked on the other edge (every access moves by half a cycle, which
only timing can see), a link macro whose read enable is stuck on (the
unrequested data is masked by the registered select) and an arbiter pointer
bit loaded at a reset edge (the 8-cycle minimum reset clears it).

The fault reporter, park unit and order tracker reworks of 353c4f2 and
57b5653 made the placement worse when placed together (r12) and were taken
out again. The RTL changes since r13 are the fault record select of
b424e80, which takes the same-cycle resume off its longest path, and the
entry gate enable of b77e014.

Icarus 13.0 misreads `$countones`, `$onehot` and `$onehot0` when the operand
is not a plain name, so the Icarus copies of the RTL for `make four_state`
and `make replay_latency` count 32 copies of such an operand
(`tests/latency/icarus_counts.awk`).
