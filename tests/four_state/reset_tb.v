`timescale 1ps/100fs

module reset_tb;

  parameter STREAMS = 32;
  localparam PERIOD = 909.0;
  localparam RESET_CYCLES = 8;
  localparam RELEASE_CYCLES = 20;
  localparam CHECK_CYCLES = 16;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg rst_axil_n = 1'b0;
  reg half_rate_phase = 1'b0;

  wire [3:0] park_ready;
  wire [STREAMS-1:0] parked;
  wire [1:0] replay_valid;
  wire [319:0] replay0_beat;
  wire [319:0] replay1_beat;
  wire fault_valid;
  wire [127:0] fault_record;
  wire resume_ready;
  wire axil_awready;
  wire axil_wready;
  wire axil_bvalid;
  wire [1:0] axil_bresp;
  wire axil_arready;
  wire axil_rvalid;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire [15:0] scan_out;

  ridgeback_fre #(.STREAMS(STREAMS)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .rst_axil_n(rst_axil_n),
    .half_rate_phase(half_rate_phase),
    .park0_valid(1'b0), .park0_ready(park_ready[0]), .park0_beat(320'd0),
    .park1_valid(1'b0), .park1_ready(park_ready[1]), .park1_beat(320'd0),
    .park2_valid(1'b0), .park2_ready(park_ready[2]), .park2_beat(320'd0),
    .park3_valid(1'b0), .park3_ready(park_ready[3]), .park3_beat(320'd0),
    .parked(parked),
    .replay0_valid(replay_valid[0]), .replay0_ready(1'b1), .replay0_beat(replay0_beat),
    .replay1_valid(replay_valid[1]), .replay1_ready(1'b1), .replay1_beat(replay1_beat),
    .fault_valid(fault_valid), .fault_ready(1'b1), .fault_record(fault_record),
    .resume_valid(1'b0), .resume_ready(resume_ready), .resume_cmd(64'd0),
    .axil_awvalid(1'b0), .axil_awready(axil_awready), .axil_awaddr(12'd0),
    .axil_wvalid(1'b0), .axil_wready(axil_wready), .axil_wdata(32'd0), .axil_wstrb(4'd0),
    .axil_bvalid(axil_bvalid), .axil_bready(1'b1), .axil_bresp(axil_bresp),
    .axil_arvalid(1'b0), .axil_arready(axil_arready), .axil_araddr(12'd0),
    .axil_rvalid(axil_rvalid), .axil_rready(1'b1), .axil_rdata(axil_rdata), .axil_rresp(axil_rresp),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // the endpoint's divide-by-two, which runs from the first edge whatever the resets do
  always @(posedge clk)
    half_rate_phase <= ~half_rate_phase;

  // output groups
  localparam GROUPS = 8;
  string group_name [0:GROUPS-1] = '{
    "park readies", "parked", "replay valids", "fault valid", "resume ready",
    "axi4-lite readies", "axi4-lite valids", "scan outputs"};
  reg [GROUPS-1:0] unknown_seen = {GROUPS{1'b0}};
  integer first_cycle [0:GROUPS-1];

  wire [GROUPS-1:0] unknown_now = {
    ^scan_out === 1'bx,
    ^{axil_bvalid, axil_rvalid} === 1'bx,
    ^{axil_awready, axil_wready, axil_arready} === 1'bx,
    ^resume_ready === 1'bx,
    ^fault_valid === 1'bx,
    ^replay_valid === 1'bx,
    ^parked === 1'bx,
    ^park_ready === 1'bx};

  integer cycle, group, failures;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1'b1;
    rst_axil_n = 1'b1;
    repeat (RELEASE_CYCLES) @(posedge clk);

    // sample before each rising edge
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (group = 0; group < GROUPS; group = group + 1)
        if (unknown_now[group] && !unknown_seen[group])
          first_cycle[group] = RESET_CYCLES + RELEASE_CYCLES + cycle;
      unknown_seen = unknown_seen | unknown_now;
    end

    failures = 0;
    for (group = 0; group < GROUPS; group = group + 1) begin
      if (unknown_seen[group]) begin
        $display("four_state %-18s FAIL  unknown from cycle %0d", group_name[group], first_cycle[group]);
        failures = failures + 1;
      end else
        $display("four_state %-18s PASS", group_name[group]);
    end
    $display("four_state: park_ready=%b replay_valid=%b fault_valid=%b resume_ready=%b axil aw/w/ar=%b%b%b b/r=%b%b parked=%h",
      park_ready, replay_valid, fault_valid, resume_ready, axil_awready, axil_wready, axil_arready,
      axil_bvalid, axil_rvalid, parked);

    if (failures == 0) begin
      $display("four_state PASS: no control output unknown over cycles %0d to %0d",
        RESET_CYCLES + RELEASE_CYCLES, RESET_CYCLES + RELEASE_CYCLES + CHECK_CYCLES - 1);
      $finish;
    end
    $display("four_state FAIL: %0d of %0d output groups unknown after reset", failures, GROUPS);
    $fatal(1);
  end

endmodule
