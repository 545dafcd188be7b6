# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# axil_clk is clk passed by the ICG on every second edge, so its high phase is half a core period
create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clocking.u_axil_clock_gate.u_icg/GCLK]
set_clock_uncertainty -setup 30 [get_clocks axil_clk]
set_clock_uncertainty -hold 10 [get_clocks axil_clk]

# functional mode holds every scan mux and ICG test enable on its functional input
set_case_analysis 0 [get_ports scan_en]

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

# west edge
set_input_delay {*}$outside -max 360 [get_ports {park*_valid park*_beat}]
set_input_delay {*}$outside -min 0 [get_ports {park*_valid park*_beat}]
set_output_delay {*}$outside -max 400 [get_ports {park*_ready parked}]
set_output_delay {*}$outside -min 0 [get_ports {park*_ready parked}]

# east edge
set_input_delay {*}$outside -max 450 [get_ports {replay*_ready}]
set_input_delay {*}$outside -min 0 [get_ports {replay*_ready}]
set_output_delay {*}$outside -max 450 [get_ports {replay*_valid replay*_beat}]
set_output_delay {*}$outside -min 0 [get_ports {replay*_valid replay*_beat}]

# north edge, fault records and resumes
set_input_delay {*}$outside -max 500 [get_ports fault_ready]
set_input_delay {*}$outside -min 0 [get_ports fault_ready]
set_output_delay {*}$outside -max 500 [get_ports {fault_valid fault_record}]
set_output_delay {*}$outside -min 0 [get_ports {fault_valid fault_record}]
set_input_delay {*}$outside -max 400 [get_ports {resume_valid resume_cmd}]
set_input_delay {*}$outside -min 0 [get_ports {resume_valid resume_cmd}]
set_output_delay {*}$outside -max 400 [get_ports resume_ready]
set_output_delay {*}$outside -min 0 [get_ports resume_ready]

# south edge
set_input_delay {*}$outside -max 360 [get_ports half_rate_phase]
set_input_delay {*}$outside -min 0 [get_ports half_rate_phase]

# scan ports carry no functional data, but the chain ends stay timed in this
# mode too; scan_out gets 200 ps because every chain ends on a falling-edge
# flop, which launches half a period late
set_input_delay {*}$outside -max 450 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 200 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# north edge, AXI4-Lite
set axil_outside [at_mean_arrival axil_clk]
set axil_inputs [get_ports {axil_awvalid axil_awaddr axil_wvalid axil_wdata axil_wstrb axil_bready \
  axil_arvalid axil_araddr axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp axil_arready axil_rvalid \
  axil_rdata axil_rresp}]
set_input_delay {*}$axil_outside -max 800 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 800 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axil_clk 0 [get_ports rst_axil_n]

# rst_n and rst_axil_n are asynchronous at the pins and enter two-register synchronizers, so only the wire to the
# first stage is bounded, to one core period
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n rst_axil_n}]

# a hold check on an asynchronous input has no meaning ahead of its synchronizer
set_false_path -hold -from [get_ports {rst_n rst_axil_n}]
