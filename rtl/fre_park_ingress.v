module fre_park_ingress (
  input          clk,
  input          reset,
  input          reset_request,
  input          scan_en,
  input          park_valid,
  output         park_ready,
  input  [319:0] park_beat,
  output         head_valid,
  output [319:0] head_beat,
  output         skid_valid,
  output [6:0]   skid_stream,
  input          head_take,
  input          ready_allow
);

  reg         ready_register;
  reg         head_full;
  reg         skid_full;
  reg [319:0] head_register;
  reg [319:0] skid_register;

  wire transfer = park_valid & ready_register;

  // occupancy after this cycle's take
  wire head_kept = (head_full & ~head_take) | skid_full;
  wire skid_kept = skid_full & ~head_take;

  wire head_from_skid = skid_full & head_take;
  wire head_from_port = transfer & ~head_kept;
  wire skid_from_port = transfer & head_kept;
  wire head_load = head_from_skid | head_from_port;

  wire head_full_next = head_kept | transfer;
  wire skid_full_next = skid_kept | skid_from_port;

  always @(posedge clk) begin
    if (reset) begin
      head_full <= 1'b0;
      skid_full <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      head_full <= head_full_next;
      skid_full <= skid_full_next;
      ready_register <= ~reset_request & ready_allow & ~skid_full_next;
    end
  end

  // beat registers
  wire head_clock;
  wire skid_clock;

  fre_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  fre_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_from_port),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always @(posedge head_clock)
    head_register <= skid_full ? skid_register : park_beat;

  always @(posedge skid_clock)
    skid_register <= park_beat;

  assign park_ready = ready_register;
  assign head_valid = head_full;
  assign head_beat = head_register;
  assign skid_valid = skid_full;
  assign skid_stream = skid_register[319:313];

  // checks
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(transfer & skid_kept))
        else $error("park ingress: beat taken while the skid register stays full");
      assert (!(head_take & ~head_full))
        else $error("park ingress: take of an empty ingress register");
      assert (!(skid_full & ~head_full))
        else $error("park ingress: skid register holds a beat ahead of an empty ingress register");
    end
  end

endmodule
