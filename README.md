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

Figures are from the run and commit named. The block is placed, not yet
routed, so timing is with ideal clocks and parasitics estimated from
placement.

| Target | Specification | Measured | Run, commit | State |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS in `func` | 909 ps, 5% OCV, 30 ps uncertainty | WNS -714.5 ps at placement without repair; the best so far, -447 ps, was with repair on an earlier netlist | r06, e0d75cf; r04, 4263906 | open |
| Hold at FF | 10 ps uncertainty | not repaired yet | -- | open |
| Shift mode at 100 MHz | 10 ns | -3,692 ps at SS: `scan_en` is buffered as a chain | r04, 98e8ebb | open |
| Park rate | 4 beats a cycle | 4.000 over 400 cycles, 32 streams | bench `workload`, 875d155 | met |
| Replay rate | 2 beats a cycle | 2.000 over 400 cycles | bench `workload`, 875d155 | met |
| Replay latency | 7 cycles from grant, every bank | asserted for every bank in every bench run | 875d155 | met in simulation |
| Planned size | 100,000 cells | 102,873 cells at STREAMS = 32 | r06, e0d75cf | met (limit 1.5 times) |
| Utilization | 53% | 52.8% at the floorplan | r06, e0d75cf | met |
| SLVT share | at most 25% | 0% | r06, e0d75cf | met |
| Clock insertion and skew | 350 ps (420 behind the divider), 80 ps | no clock tree yet | -- | open |
| Routing on M1 to M7 | no overflow | 95,771 global-route overflow at placement (35,058 to 95,771 over r04 to r06) | r06, e0d75cf | open |
| Static IR drop | 3% per rail | not run | -- | open |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 (90%), 19 of 20 (95%) | CI rehearsal, 875d155 | met |
| Scan chains | 16, flushed at 100 MHz | all 16 chains (1,533 to 1,535 flops) flush at 100 MHz | r06, e0d75cf | met on the placement |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the block off. It also uses Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, all read in place, and Debian's
`rumur` for `make model`.

## Use

    make ci           # the test command: lock, design, bench and mutants; the flow through
                      # placement; constraint, floorplan and early sign-off checks
    make test         # lock, design, bench and mutants only
    make model        # the Murphi models (outside CI)
    make place        # synthesis, floorplan, power grid, scan and placement
    make timing_place # placed timing at SS and FF in both modes
    make four_state   # four-state reset simulation of the RTL
    make scan_flush   # scan flush of the placed netlist

`build/` holds every result; a stage reruns when the content of its inputs
changes.

## Closed and open

Closed: the specification, interface and design review (DR1 to DR14), the
Murphi models, the RTL of every unit at full size with STREAMS set from the
cell count, the testbench with its reference model (twelve runs passing,
mutants caught), the constraints of both modes, the flow through placement
on the designed floorplan with its constraint and floorplan checks, the
four-state reset simulation and the scan flush.

Open: setup timing after placement (the park decision and the arbiter's
pick still span the west band), the `scan_en` tree for shift mode, routing
congestion at the spine cut beside bank 1, and everything from the clock
tree on (routing, GDS, the whole sign-off run, IR drop). The block is not
signed off; each open check is listed in `signoff/pending`.
