module fre_clock_divider (
  input  clk,
  input  rst_n,
  input  rst_axil_n,
  input  half_rate_phase,
  input  scan_en,
  output axil_clk,
  output core_reset_request,
  output core_reset,
  output axil_reset_request,
  output axil_reset,
  output phase_error
);

  // phase register and check
  reg phase;
  reg previous_phase;

  always @(posedge clk) begin
    phase <= half_rate_phase;
    previous_phase <= phase;
  end

  assign phase_error = phase == previous_phase;

  // axil clock
  fre_clock_gate u_axil_clock_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (scan_en),
    .gated_clk   (axil_clk)
  );

  // core reset
  wire core_running;

  fre_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_running)
  );

  assign core_reset_request = !core_running;

  // hold the core reset back three cycles so that an access taken at the
  // last axil_clk edge before the readies fall still reaches the core
  reg [2:0] core_reset_delay;

  always @(posedge clk) begin
    core_reset_delay <= {core_reset_delay[1:0], core_reset_request};
  end

  assign core_reset = core_reset_delay[2];

  // axil reset
  wire axil_running;

  fre_sync u_axil_reset_sync (
    .clk (axil_clk),
    .d   (rst_axil_n),
    .q   (axil_running)
  );

  assign axil_reset_request = !axil_running;

  reg axil_reset_delay;

  always @(posedge axil_clk) begin
    axil_reset_delay <= axil_reset_request;
  end

  assign axil_reset = axil_reset_delay;

endmodule
