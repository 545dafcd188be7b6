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

Figures are from the run and commit named; "open" means not met or not yet
measured.

| Target | Specification | Measured | Run, commit | State |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS in `func` | 909 ps, 5% OCV, 30 ps uncertainty | WNS -722 ps after placement, ideal clocks | r02, 4263906 | open |
| Hold at FF | 10 ps uncertainty | not run after placement | -- | open |
| Park rate | 4 beats a cycle | 4.000 over 400 cycles, 32 streams | bench `workload`, cee3a06 | met |
| Replay rate | 2 beats a cycle | 2.000 over 400 cycles | bench `workload`, cee3a06 | met |
| Replay latency | 7 cycles from grant, every bank | asserted for every bank in every bench run; park to replay is 10 cycles at the ports | cee3a06 | met in simulation |
| Planned size | 100,000 cells | 101,848 cells at STREAMS = 32 | r02, 4263906 | met (limit 1.5 times) |
| Utilization | 53% | 52.8% at the floorplan | r02, 4263906 | met |
| SLVT share | at most 25% | 0% | r02, 4263906 | met |
| Clock insertion and skew | 350 ps (420 behind the divider), 80 ps | no clock tree yet | -- | open |
| Routing on M1 to M7 | no overflow | 103,311 overflow at placement | r02, 4263906 | open |
| Static IR drop | 3% per rail | not run | -- | open |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | cee3a06 | met |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the block off. It also uses Yosys (with `read_slang`),
OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, all read in place, and Debian's `rumur` for `make model`.

## Use

    make ci           # the test command: bench and mutants, flow through placement, constraint,
                      # floorplan and early sign-off checks
    make test         # lock, design, bench and mutants only
    make model        # the Murphi models (outside CI)
    make place        # synthesis, floorplan, power grid, scan and placement
    make timing_place # placed timing at SS and FF in both modes

`build/` holds every result; stages rerun when the content of their inputs
changes.

## Closed and open

Closed: the specification, interface and design review (DR1 to DR13), the
Murphi models, the RTL of every unit at full size, the testbench with its
reference model (twelve runs passing, mutants caught), the constraints of
both modes, and the flow through placement on the designed floorplan, with
its constraint and floorplan checks.

Open: setup timing after placement (the core's park decision and pick paths
are still too deep), routing congestion at placement, and everything from
the clock tree on (routing, GDS, the whole sign-off run, IR drop). The block
is not signed off. Each open sign-off check is listed in `signoff/pending`.
