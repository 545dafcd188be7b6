kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 6.0, fakeram_256x64 = 2.0, fakeregfile_128x64 = 2.5 }

# clocks by mode

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# west edge

[[timing.port]]
name = ["parked"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["park*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.400]

# east edge

[[timing.port]]
name = ["replay*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# north edge

[[timing.port]]
name = ["fault_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["resume_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# south edge

[[timing.port]]
name = ["half_rate_phase"]
modes = ["func"]
input_ns = [0.0, 0.360]

# scan shift, every port

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads, every mode

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_park_beats_per_cycle"
min = 4.0

[[goal]]
figure = "bench_replay_beats_per_cycle"
min = 2.0
