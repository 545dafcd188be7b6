`timescale 1ns/1ps

module flush_tb;

  localparam CHAINS = 16;
  localparam PERIOD = 10.0;
  localparam WALKING_BITS = 1600;
  localparam ALTERNATING_BITS = 256;
  localparam RANDOM_BITS = 256;
  localparam PATTERN_BITS = WALKING_BITS + ALTERNATING_BITS + RANDOM_BITS;
  localparam MAX_LATENCY = 2000;

  reg clk = 1'b0;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  ridgeback_fre dut (
    .clk(clk),
    .rst_n(1'b1),
    .rst_axil_n(1'b1),
    .half_rate_phase(1'b0),
    .park0_valid(1'b0), .park0_ready(), .park0_beat(320'd0),
    .park1_valid(1'b0), .park1_ready(), .park1_beat(320'd0),
    .park2_valid(1'b0), .park2_ready(), .park2_beat(320'd0),
    .park3_valid(1'b0), .park3_ready(), .park3_beat(320'd0),
    .parked(),
    .replay0_valid(), .replay0_ready(1'b1), .replay0_beat(),
    .replay1_valid(), .replay1_ready(1'b1), .replay1_beat(),
    .fault_valid(), .fault_ready(1'b1), .fault_record(),
    .resume_valid(1'b0), .resume_ready(), .resume_cmd(64'd0),
    .axil_awvalid(1'b0), .axil_awready(), .axil_awaddr(12'd0),
    .axil_wvalid(1'b0), .axil_wready(), .axil_wdata(32'd0), .axil_wstrb(4'd0),
    .axil_bvalid(), .axil_bready(1'b1), .axil_bresp(),
    .axil_arvalid(1'b0), .axil_arready(), .axil_araddr(12'd0),
    .axil_rvalid(), .axil_rready(1'b1), .axil_rdata(), .axil_rresp(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // chain description
  integer length [0:CHAINS-1];
  integer falling [0:CHAINS-1];
  integer inverting [0:CHAINS-1];
  integer latency [0:CHAINS-1];

  reg [PATTERN_BITS-1:0] pattern [0:CHAINS-1];
  reg [PATTERN_BITS+MAX_LATENCY+1:0] sampled [0:CHAINS-1];

  string chain_file;
  integer handle, fields, chain, index, cycle, cycles, shift, polarity;
  integer wrong, first_wrong, unknown, found_shift, found_polarity, failures;
  reg [15:0] lfsr;
  string failed;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan_flush FAIL: no chain file given (+chains=)");
      $fatal(1);
    end
    handle = $fopen(chain_file, "r");
    if (handle == 0) begin
      $display("scan_flush FAIL: cannot read %s", chain_file);
      $fatal(1);
    end
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      fields = $fscanf(handle, "%d %d %d %d %d\n", index, length[chain], falling[chain], inverting[chain], latency[chain]);
      if (fields != 5 || index != chain || latency[chain] > MAX_LATENCY) begin
        $display("scan_flush FAIL: line %0d of %s does not describe chain %0d", chain + 1, chain_file, chain);
        $fatal(1);
      end
      if (PATTERN_BITS + latency[chain] + 2 > cycles)
        cycles = PATTERN_BITS + latency[chain] + 2;
    end
    $fclose(handle);

    // walking one, alternating, then a sequence of each chain's own
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = 16'hace1 ^ chain * 16'h1357;
      for (index = 0; index < PATTERN_BITS; index = index + 1) begin
        if (index < WALKING_BITS)
          pattern[chain][index] = index == 8;
        else if (index < WALKING_BITS + ALTERNATING_BITS)
          pattern[chain][index] = index % 2;
        else begin
          pattern[chain][index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end

    // shift
    // scan_in changes 1 ns after a falling edge and scan_out is sampled 1 ns before the next rising edge, the
    // convention under which the netlist writer counted each chain's latency
    @(negedge clk);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      #(PERIOD - 2);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        sampled[chain][cycle] = scan_out[chain];
      if (cycle % 500 == 499) begin
        $display("scan_flush: %0d of %0d cycles shifted", cycle + 1, cycles);
        $fflush;
      end
      @(negedge clk);
    end

    // compare
    failures = 0;
    failed = "";
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      wrong = 0;
      unknown = 0;
      first_wrong = -1;
      for (index = 0; index < PATTERN_BITS; index = index + 1) begin
        if (sampled[chain][index + latency[chain]] !== (pattern[chain][index] ^ inverting[chain][0])) begin
          wrong = wrong + 1;
          if (first_wrong < 0)
            first_wrong = index;
        end
        if (sampled[chain][index + latency[chain]] === 1'bx || sampled[chain][index + latency[chain]] === 1'bz)
          unknown = unknown + 1;
      end

      if (wrong == 0) begin
        $display("scan_flush chain %2d PASS  %0d flops (%0d falling), pattern returned %0s after %0d cycles",
          chain, length[chain], falling[chain], inverting[chain] ? "inverted" : "as shifted in", latency[chain]);
      end else begin
        failures = failures + 1;
        failed = {failed, $sformatf(" %0d", chain)};
        found_shift = -1;
        found_polarity = 0;
        for (shift = 0; shift <= cycles - PATTERN_BITS && found_shift < 0; shift = shift + 1)
          for (polarity = 0; polarity < 2 && found_shift < 0; polarity = polarity + 1) begin
            index = 0;
            while (index < PATTERN_BITS && sampled[chain][index + shift] === (pattern[chain][index] ^ polarity[0]))
              index = index + 1;
            if (index == PATTERN_BITS) begin
              found_shift = shift;
              found_polarity = polarity;
            end
          end
        if (found_shift >= 0)
          $display("scan_flush chain %2d FAIL  %0d flops: pattern returned %0s after %0d cycles, expected %0s after %0d",
            chain, length[chain], found_polarity ? "inverted" : "as shifted in", found_shift,
            inverting[chain] ? "inverted" : "as shifted in", latency[chain]);
        else
          $display("scan_flush chain %2d FAIL  %0d flops: %0d of %0d bits wrong (%0d unknown), first at bit %0d",
            chain, length[chain], wrong, PATTERN_BITS, unknown, first_wrong);
      end
    end

    if (failures == 0) begin
      $display("scan_flush PASS: all %0d chains flush", CHAINS);
      $finish;
    end
    $display("scan_flush FAIL: %0d of %0d chains do not flush:%s", failures, CHAINS, failed);
    $fatal(1);
  end

endmodule
