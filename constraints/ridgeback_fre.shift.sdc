# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# shift mode holds every scan mux on its scan input and opens every ICG, so all registers see clk
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only
foreach macro {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, scan chains included
set resets [get_ports {rst_n rst_axil_n}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n rst_axil_n}} {
    lappend inputs $port
  }
}
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# resets
set_input_delay -clock clk 0 $resets

# rst_n and rst_axil_n are asynchronous at the pins and enter two-register synchronizers, so only the wire to the
# first stage is bounded, to one core period
set_max_delay 909 -ignore_clock_latency -from $resets

# a hold check on an asynchronous input has no meaning ahead of its synchronizer
set_false_path -hold -from $resets
