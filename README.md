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

![Placed block](doc/layout.png)

The specification, the interface, the design review and the model-checking
notes are in `doc/`; the run records are in `runs/`.

## Targets and results

Figures are from the run and commit named; the runs are recorded in `runs/`.
Placement figures are with ideal clocks and parasitics estimated from
placement. r13 is the first whole run of `make signoff`, on a layout whose
global route still overflows and whose detailed route was cut after two
rounds. r17 is the present flow taken through two detailed-route rounds.

| Target | Specification | Measured | Run, commit | State |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS in `func` | 909 ps, 5% OCV, 30 ps uncertainty | WNS -34.6 ps at placement with repair (244 endpoints, TNS -1.7 ns); -306.2 ps after the tree and hold repair, from the park unit's stall decision into the copies of ingress 3's head clock gate; -317.5 ps at global route (TNS -158.6 ns) | r17, f21d73d | met at placement, open after the tree |
| Hold at FF and SS | 10 ps uncertainty | after the tree and hold repair: +10.5 ps at SS, +8.7 ps at FF in `func` with 10,143 hold buffers; +20.6 ps at SS at global route. Sign-off on extracted parasitics (r13): -38.7 ps at SS and -77.5 ps at FF | r17, f21d73d; r13, 440e19b | open |
| Shift mode at 100 MHz | 10 ns | after the tree and its own hold repair: setup +151.6 ps, hold +14.0 ps at SS and +8.7 ps at FF (78 buffers); `scan_out` meets its `func` budget at placement, since every chain ends next to its pin | r17, f21d73d | met before routing |
| Park rate | 4 beats a cycle | 4.000 over 400 cycles, 32 streams | bench `workload`, 71edc38 | met |
| Replay rate | 2 beats a cycle | 2.000 over 400 cycles | bench `workload`, 71edc38 | met |
| Replay latency | 7 cycles from grant, every bank | 7 cycles for banks 0 to 7 on both ports (`make replay_latency`, RTL), and asserted in every bench run | r13, 70b939d | met in simulation |
| Planned size | 100,000 cells | 106,440 cells at STREAMS = 32 (25,116 flops) | r17, f21d73d | met (limit 1.5 times) |
| Utilization | 53% | 53.00% by `make utilization` on the scan database | r13, 8fb1bb4 | met |
| SLVT share | at most 25% | 3.55% of the final layout's standard cells | r13, 440e19b | met |
| Clock insertion and skew | 350 ps (420 behind the divider), 80 ps | after the tree, on estimated parasitics: 358.3 ps and 138.9 ps for `clk` at SS, 332.1 ps and 61.9 ps for `axil_clk` (`make check_clocks`, derates in); r13 on its final layout: 368.1 ps and 151.7 ps, 401.8 ps and 112.5 ps. The tree of 85dcf26 (r18) reads 336.3 ps and 79.2 ps on the r13 placement and 350.8 ps and 94.6 ps on r17's, on estimated parasitics | r17, f21d73d; r18, 85dcf26; r13, 440e19b | open |
| Routing on M1 to M7 | no overflow, no violation | global route: 5,007 overflow after two rounds (r17; M2 1,062, M4 1,485, M6 2,383); detailed route: 72,662 router violations after two rounds, most on M2. r13: 81,521 and 147,503 after two rounds | r17, f21d73d; r13, 440e19b | open |
| Static IR drop | 3% per rail | VDD 1.95% (13.6 mV), VSS 2.05% (14.4 mV) by the sign-off command's ir check on the r13 layout with the grid of d4d91c7 (its own grid for the link register files); r13 as built: 5.32% and 3.36% | r13 layout, d4d91c7 | met on the r13 layout, no routed run on the new grid |
| Layout | routed GDS, M1 to M7 | GDS of 558,760 instances streamed with the platform's layer map, macros as empty black boxes; hand-off LEF, SPEF, Liberty at TT, SS and FF, netlist and constraints by `make views` | r13, 440e19b | built, not clean |
| Reset | no control output unknown after reset | `make four_state` passes on the RTL | r13, 70b939d | met |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 19 checks passed (design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement, grid, power, macros, parasitics, corners, sdc, constrained, exceptions, goals). Open: rtl, routing (113,554 violations), drc, lvs (2,099 shorts), slack (setup -640.2 ps at SS in `func`, hold -77.5 ps at FF and -108.3 ps in shift), electrical, clocks. Failed: ir (VDD 5.32%, VSS 3.36%) and record, whose pending row the run made void by writing `runs/signoff.csv` | r13, 70b939d | open |
| Coverage | 90% of lines and branches | 100% and 100% | `make test`, 71edc38 | met |
| Mutants | the sign-off command's bar | 28 of 30, 19 of 20 in control logic; survivors listed below | `make test`, 71edc38 | met |
| Scan chains | 16, flushed at 100 MHz | all 16 chains of 1,557 to 1,560 flops flush at 100 MHz on the final layout (`make scan_flush`, tracer of edc39cf) | r13, 440e19b | met |
| Outline | about 3:2, fixed at freeze | 324.756 x 220.320 um proposed from 17,651 um2 of scan-inserted cells | r17, f21d73d | proposed |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the block off. It also uses Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, all read in place, and Debian's
`rumur` for `make model`.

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
    make final        # fill, final database, netlist and GDS
    make views        # hand-off views: LEF, SPEF, Liberty at TT, SS and FF, netlist, GDS, constraints
    make signoff      # every stage, the sign-off command, the own checks below and the views
    make utilization slvt_share replay_latency   # own target checks

`build/` holds every result; a stage reruns when the content of its inputs
changes. The first whole run (r13) was

    make signoff REPAIR_SETUP=1 CTS_REPAIR_SETUP=0 REPAIR_HOLD=1 \
      ALLOW_CONGESTION=1 GRT_ITERATIONS=2 DRT_END_ITERATION=1 DRT_THREADS=8

which repairs setup at placement only, repairs hold after the tree at SS and
FF, and takes a congested route to the layout with two rounds of global
congestion removal and two detailed-route rounds. It takes about six hours
on this machine, three of them in the detailed route.

## Closed and open

Closed: the specification, interface and design review (DR1 to DR15), the
Murphi models, the RTL of every unit at full size with STREAMS set from the
cell count, the testbench with its reference model (twelve runs passing,
100% line and branch coverage and mutants in CI), the constraints of both
modes, the flow from synthesis to a routed GDS and the hand-off views, the
first whole run of `make signoff`, the four-state reset simulation, the scan
flush on the final layout, the replay latency measurement, the utilization
and SLVT targets, hold after the tree at SS and FF in both modes, setup at
placement within 45 ps of the period (r17), and a static drop under 3% with
the present grid (measured on the r13 layout).

Open: setup after the clock tree (the copies of the ingress head clock gates
sit among registers that placement spread toward the stations, so their
enable arrives about 300 ps late), the clock tree's insertion at SS and its
skew, the remaining global-route overflow and the detailed route's
violations, and every sign-off check listed in `signoff/pending`. The block is
not signed off. Since r13 the floorplan moved the rows east and keeps a
corridor of the spine for the buses (r15), the link register files have a
grid of their own, the synthesis keeps every register that the RTL names
(r16), shift hold is repaired after the tree and the scan chains end beside
their pins. These have not yet been through a whole `make signoff`.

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
out again. The only RTL change since r13 is the fault record select of
b424e80, which takes the same-cycle resume off its longest path.

Icarus 13.0 misreads `$countones`, `$onehot` and `$onehot0` when the operand
is not a plain name, so the Icarus copies of the RTL for `make four_state`
and `make replay_latency` count 32 copies of such an operand
(`tests/latency/icarus_counts.awk`).
