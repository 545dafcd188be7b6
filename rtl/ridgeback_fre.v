module ridgeback_fre #(
  parameter STREAMS = 32
) (
  input clk,
  input rst_n,
  input rst_axil_n,
  input half_rate_phase,
  input park0_valid,
  output park0_ready,
  input [319:0] park0_beat,
  input park1_valid,
  output park1_ready,
  input [319:0] park1_beat,
  input park2_valid,
  output park2_ready,
  input [319:0] park2_beat,
  input park3_valid,
  output park3_ready,
  input [319:0] park3_beat,
  output [STREAMS-1:0] parked,
  output replay0_valid,
  input replay0_ready,
  output [319:0] replay0_beat,
  output replay1_valid,
  input replay1_ready,
  output [319:0] replay1_beat,
  output fault_valid,
  input fault_ready,
  output [127:0] fault_record,
  input resume_valid,
  output resume_ready,
  input [63:0] resume_cmd,
  input axil_awvalid,
  output axil_awready,
  input [11:0] axil_awaddr,
  input axil_wvalid,
  output axil_wready,
  input [31:0] axil_wdata,
  input [3:0] axil_wstrb,
  output axil_bvalid,
  input axil_bready,
  output [1:0] axil_bresp,
  input axil_arvalid,
  output axil_arready,
  input [11:0] axil_araddr,
  output axil_rvalid,
  input axil_rready,
  output [31:0] axil_rdata,
  output [1:0] axil_rresp,
  input scan_en,
  input [15:0] scan_in,
  output [15:0] scan_out
);

  // places in each bank's link write queue, and the park unit's credits for each
  localparam LINK_QUEUE_DEPTH = 16;

  // chains are stitched in the layout
  assign scan_out = 16'd0;

  // clocks and resets
  wire axil_clk;
  wire core_reset_request;
  wire core_reset;
  wire axil_reset_request;
  wire axil_reset;
  wire phase_error;

  fre_clock_divider u_clocking (
    .clk(clk),
    .rst_n(rst_n),
    .rst_axil_n(rst_axil_n),
    .half_rate_phase(half_rate_phase),
    .scan_en(scan_en),
    .axil_clk(axil_clk),
    .core_reset_request(core_reset_request),
    .core_reset(core_reset),
    .axil_reset_request(axil_reset_request),
    .axil_reset(axil_reset),
    .phase_error(phase_error)
  );

  // park ingress
  wire [3:0] head_valid;
  wire [1279:0] head_beat;
  wire [3:0] skid_valid;
  wire [4*STREAMS-1:0] head_stream_select;
  wire [27:0] head_stream_number;
  wire [4*STREAMS-1:0] skid_stream_select;
  wire [3:0] head_take;
  wire ready_allow;

  fre_park_ingress #(
    .STREAMS(STREAMS)
  ) u_ingress_0 (
    .clk(clk),
    .reset(core_reset),
    .reset_request(core_reset_request),
    .scan_en(scan_en),
    .park_valid(park0_valid),
    .park_ready(park0_ready),
    .park_beat(park0_beat),
    .head_valid(head_valid[0]),
    .head_beat(head_beat[319:0]),
    .head_stream_select(head_stream_select[0*STREAMS +: STREAMS]),
    .head_stream_number(head_stream_number[6:0]),
    .skid_valid(skid_valid[0]),
    .skid_stream_select(skid_stream_select[0*STREAMS +: STREAMS]),
    .head_take(head_take[0]),
    .ready_allow(ready_allow)
  );

  fre_park_ingress #(
    .STREAMS(STREAMS)
  ) u_ingress_1 (
    .clk(clk),
    .reset(core_reset),
    .reset_request(core_reset_request),
    .scan_en(scan_en),
    .park_valid(park1_valid),
    .park_ready(park1_ready),
    .park_beat(park1_beat),
    .head_valid(head_valid[1]),
    .head_beat(head_beat[639:320]),
    .head_stream_select(head_stream_select[1*STREAMS +: STREAMS]),
    .head_stream_number(head_stream_number[13:7]),
    .skid_valid(skid_valid[1]),
    .skid_stream_select(skid_stream_select[1*STREAMS +: STREAMS]),
    .head_take(head_take[1]),
    .ready_allow(ready_allow)
  );

  fre_park_ingress #(
    .STREAMS(STREAMS)
  ) u_ingress_2 (
    .clk(clk),
    .reset(core_reset),
    .reset_request(core_reset_request),
    .scan_en(scan_en),
    .park_valid(park2_valid),
    .park_ready(park2_ready),
    .park_beat(park2_beat),
    .head_valid(head_valid[2]),
    .head_beat(head_beat[959:640]),
    .head_stream_select(head_stream_select[2*STREAMS +: STREAMS]),
    .head_stream_number(head_stream_number[20:14]),
    .skid_valid(skid_valid[2]),
    .skid_stream_select(skid_stream_select[2*STREAMS +: STREAMS]),
    .head_take(head_take[2]),
    .ready_allow(ready_allow)
  );

  fre_park_ingress #(
    .STREAMS(STREAMS)
  ) u_ingress_3 (
    .clk(clk),
    .reset(core_reset),
    .reset_request(core_reset_request),
    .scan_en(scan_en),
    .park_valid(park3_valid),
    .park_ready(park3_ready),
    .park_beat(park3_beat),
    .head_valid(head_valid[3]),
    .head_beat(head_beat[1279:960]),
    .head_stream_select(head_stream_select[3*STREAMS +: STREAMS]),
    .head_stream_number(head_stream_number[27:21]),
    .skid_valid(skid_valid[3]),
    .skid_stream_select(skid_stream_select[3*STREAMS +: STREAMS]),
    .head_take(head_take[3]),
    .ready_allow(ready_allow)
  );

  // header fields of the ingress beats
  wire [27:0] head_stream;
  wire [3:0] head_miss;
  wire [3:0] head_write;
  wire [143:0] head_page;

  assign head_stream[6:0] = head_beat[319:313];
  assign head_miss[0] = head_beat[312];
  assign head_write[0] = head_beat[311];
  assign head_page[35:0] = head_beat[298:263];

  assign head_stream[13:7] = head_beat[639:633];
  assign head_miss[1] = head_beat[632];
  assign head_write[1] = head_beat[631];
  assign head_page[71:36] = head_beat[618:583];

  assign head_stream[20:14] = head_beat[959:953];
  assign head_miss[2] = head_beat[952];
  assign head_write[2] = head_beat[951];
  assign head_page[107:72] = head_beat[938:903];

  assign head_stream[27:21] = head_beat[1279:1273];
  assign head_miss[3] = head_beat[1272];
  assign head_write[3] = head_beat[1271];
  assign head_page[143:108] = head_beat[1258:1223];

  // core control
  wire [3:0] a1_eligible;
  wire [3:0] table_room;
  wire [3:0] chain_tail;
  wire [15:0] chain_older;
  wire [43:0] tail_entry;
  wire [15:0] fault_index;

  wire [3:0] park_write_valid;
  wire [11:0] park_write_bank;
  wire [31:0] park_write_index;
  wire [1279:0] park_write_beat;
  wire [3:0] link_write_valid;
  wire [11:0] link_write_bank;
  wire [31:0] link_write_index;
  wire [43:0] link_write_next;
  wire [3:0] link_write_tail;
  wire [43:0] link_write_target;

  wire [1:0] grant_valid;
  wire [5:0] grant_bank;
  wire [15:0] grant_index;
  wire [7:0] grant_banks;
  wire [2*STREAMS-1:0] grant_select;
  wire [5:0] walk_bank;
  wire [1:0] check_valid;
  wire [13:0] check_stream;
  wire [21:0] check_entry;
  wire [1:0] result_valid;
  wire [21:0] result_entry;
  wire [1:0] result_next_valid;
  wire [21:0] result_next;
  wire [1:0] result_squash;
  wire [7:0] result_stop_index;
  wire [21:0] result_link;
  wire [1:0] squash;

  wire [STREAMS-1:0] stream_ready;
  wire [2*STREAMS-1:0] stream_port_ok;
  wire [11*STREAMS-1:0] stream_head;

  wire resume_applied;
  wire resume_dropped;
  wire [3:0] resume_index;

  wire [71:0] read_page;
  wire [21:0] read_link;
  wire [7:0] link_queue_pop;

  wire [1:0] accept_valid;
  wire [13:0] accept_stream;

  wire [3:0] park_transfer;
  wire stall_found;
  wire park_stall_live;
  wire [11:0] free_entries;
  wire fault_transfer;
  wire [4:0] fault_entries_used;
  wire [3:0] endpoint;

  genvar gw;
  generate
    for (gw = 0; gw < 4; gw = gw + 1) begin : g_link_target
      assign link_write_target[gw*11 +: 11] = {link_write_bank[gw*3 +: 3], link_write_index[gw*8 +: 8]};
    end
  endgenerate

  fre_park_unit #(
    .LINK_QUEUE_DEPTH(LINK_QUEUE_DEPTH)
  ) u_park_unit (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_beat(head_beat),
    .head_take(head_take),
    .ready_allow(ready_allow),
    .park_valid({park3_valid, park2_valid, park1_valid, park0_valid}),
    .park_ready({park3_ready, park2_ready, park1_ready, park0_ready}),
    .head_miss(head_miss),
    .a1_eligible(a1_eligible),
    .table_room(table_room),
    .chain_tail(chain_tail),
    .chain_older(chain_older),
    .tail_entry(tail_entry),
    .grant_banks(grant_banks),
    .link_queue_pop(link_queue_pop),
    .result_valid(result_valid),
    .result_squash(result_squash),
    .result_entry(result_entry),
    .park_write_valid(park_write_valid),
    .park_write_bank(park_write_bank),
    .park_write_index(park_write_index),
    .park_write_beat(park_write_beat),
    .link_write_valid(link_write_valid),
    .link_write_bank(link_write_bank),
    .link_write_index(link_write_index),
    .link_write_next(link_write_next),
    .link_write_tail(link_write_tail),
    .park_transfer(park_transfer),
    .stall_found(stall_found),
    .park_stall_live(park_stall_live),
    .free_entries(free_entries)
  );

  fre_order_tracker #(
    .STREAMS(STREAMS)
  ) u_order_tracker (
    .clk(clk),
    .reset(core_reset),
    .head_valid(head_valid),
    .head_stream_select(head_stream_select),
    .head_stream_number(head_stream_number),
    .head_miss(head_miss),
    .skid_valid(skid_valid),
    .skid_stream_select(skid_stream_select),
    .a1_eligible(a1_eligible),
    .chain_tail(chain_tail),
    .chain_older(chain_older),
    .tail_entry(tail_entry),
    .park_write_valid(park_write_valid),
    .link_write_tail(link_write_tail),
    .link_write_next(link_write_next),
    .fault_index(fault_index),
    .resume_applied(resume_applied),
    .resume_index(resume_index),
    .grant_select(grant_select),
    .check_valid(check_valid),
    .check_stream(check_stream),
    .check_entry(check_entry),
    .result_next_valid(result_next_valid),
    .result_next(result_next),
    .result_link(result_link),
    .result_squash(result_squash),
    .result_stop_index(result_stop_index),
    .accept_valid(accept_valid),
    .accept_stream(accept_stream),
    .stream_ready(stream_ready),
    .stream_port_ok(stream_port_ok),
    .stream_head(stream_head),
    .parked(parked)
  );

  fre_fault_reporter u_fault_reporter (
    .clk(clk),
    .reset(core_reset),
    .reset_request(core_reset_request),
    .scan_en(scan_en),
    .head_miss(head_miss),
    .head_write(head_write),
    .head_stream(head_stream),
    .head_page(head_page),
    .a1_eligible(a1_eligible),
    .park_take(head_take),
    .table_room(table_room),
    .fault_index(fault_index),
    .read_page(read_page),
    .read_link(read_link),
    .check_valid(check_valid),
    .squash(squash),
    .result_squash(result_squash),
    .result_stop_index(result_stop_index),
    .result_link(result_link),
    .fault_valid(fault_valid),
    .fault_ready(fault_ready),
    .fault_record(fault_record),
    .resume_valid(resume_valid),
    .resume_ready(resume_ready),
    .resume_command(resume_cmd[39:0]),
    .endpoint(endpoint),
    .resume_applied(resume_applied),
    .resume_dropped(resume_dropped),
    .resume_index(resume_index),
    .fault_transfer(fault_transfer),
    .fault_entries_used(fault_entries_used)
  );

  fre_replay_arbiter #(
    .STREAMS(STREAMS)
  ) u_replay_arbiter (
    .clk(clk),
    .reset(core_reset),
    .stream_ready(stream_ready),
    .stream_port_ok(stream_port_ok),
    .stream_head(stream_head),
    .grant_select(grant_select),
    .grant_valid(grant_valid),
    .grant_bank(grant_bank),
    .grant_index(grant_index),
    .grant_banks(grant_banks),
    .walk_bank(walk_bank),
    .check_valid(check_valid),
    .check_stream(check_stream),
    .check_entry(check_entry),
    .result_valid(result_valid),
    .result_entry(result_entry),
    .result_next_valid(result_next_valid),
    .result_next(result_next),
    .link_write_tail(link_write_tail),
    .link_write_target(link_write_target),
    .link_write_next(link_write_next),
    .squash(result_squash),
    .accept_valid(accept_valid)
  );

  // bank stations
  wire [639:0] gather_after_0;
  wire [639:0] gather_after_1;
  wire [639:0] gather_after_2;
  wire [639:0] gather_after_3;
  wire [639:0] gather_after_4;
  wire [639:0] gather_after_5;
  wire [639:0] gather_after_6;
  wire [639:0] gather_after_7;
  wire [93:0] walk_after_0;
  wire [93:0] walk_after_1;
  wire [93:0] walk_after_2;
  wire [93:0] walk_after_3;
  wire [93:0] walk_after_4;
  wire [93:0] walk_after_5;
  wire [93:0] walk_after_6;
  wire [93:0] walk_after_7;

  fre_bank_station #(
    .BANK(0),
    .LINK_QUEUE_DEPTH(LINK_QUEUE_DEPTH)
  ) u_station_0 (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .park_write_valid(park_write_valid),
    .park_write_bank(park_write_bank),
    .park_write_index(park_write_index),
    .park_write_beat(park_write_beat),
    .link_write_valid(link_write_valid),
    .link_write_bank(link_write_bank),
    .link_write_index(link_write_index),
    .link_write_next(link_write_next),
    .grant_valid(grant_valid),
    .grant_bank(grant_bank),
    .grant_index(grant_index),
    .gather_in(640'd0),
    .gather_out(gather_after_0),
    .walk_in(walk_after_4),
    .walk_out(walk_after_0),
    .link_queue_pop(link_queue_pop[0])
  );

  fre_bank_station #(
    .BANK(1),
    .LINK_QUEUE_DEPTH(LINK_QUEUE_DEPTH)
  ) u_station_1 (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .park_write_valid(park_write_valid),
    .park_write_bank(park_write_bank),
    .park_write_index(park_write_index),
    .park_write_beat(park_write_beat),
    .link_write_valid(link_write_valid),
    .link_write_bank(link_write_bank),
    .link_write_index(link_write_index),
    .link_write_next(link_write_next),
    .grant_valid(grant_valid),
    .grant_bank(grant_bank),
    .grant_index(grant_index),
    .gather_in(gather_after_4),
    .gather_out(gather_after_1),
    .walk_in(walk_after_5),
    .walk_out(walk_after_1),
    .link_queue_pop(link_queue_pop[1])
  );

  fre_bank_station #(
    .BANK(2),
    .LINK_QUEUE_DEPTH(LINK_QUEUE_DEPTH)
  ) u_station_2 (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .park_write_valid(park_write_valid),
    .park_write_bank(park_write_bank),
    .park_write_index(park_write_index),
    .park_write_beat(park_write_beat),
    .link_write_valid(link_write_valid),
    .link_write_bank(link_write_bank),
    .link_write_index(link_write_index),
    .link_write_next(link_write_next),
    .grant_valid(grant_valid),
    .grant_bank(grant_bank),
    .grant_index(grant_index),
    .gather_in(gather_after_5),
    .gather_out(gather_after_2),
    .walk_in(walk_after_6),
    .walk_out(walk_after_2),
    .link_queue_pop(link_queue_pop[2])
  );

  fre_bank_station #(
    .BANK(3),
    .LINK_QUEUE_DEPTH(LINK_QUEUE_DEPTH)
  ) u_station_3 (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .park_write_valid(park_write_valid),
    .park_write_bank(park_write_bank),
    .park_write_index(park_write_index),
    .park_write_beat(park_write_beat),
    .link_write_valid(link_write_valid),
    .link_write_bank(link_write_bank),
    .link_write_index(link_write_index),
    .link_write_next(link_write_next),
    .grant_valid(grant_valid),
    .grant_bank(grant_bank),
    .grant_index(grant_index),
    .gather_in(gather_after_6),
    .gather_out(gather_after_3),
    .walk_in(walk_after_7),
    .walk_out(walk_after_3),
    .link_queue_pop(link_queue_pop[3])
  );

  fre_bank_station #(
    .BANK(4),
    .LINK_QUEUE_DEPTH(LINK_QUEUE_DEPTH)
  ) u_station_4 (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .park_write_valid(park_write_valid),
    .park_write_bank(park_write_bank),
    .park_write_index(park_write_index),
    .park_write_beat(park_write_beat),
    .link_write_valid(link_write_valid),
    .link_write_bank(link_write_bank),
    .link_write_index(link_write_index),
    .link_write_next(link_write_next),
    .grant_valid(grant_valid),
    .grant_bank(grant_bank),
    .grant_index(grant_index),
    .gather_in(gather_after_0),
    .gather_out(gather_after_4),
    .walk_in(walk_after_1),
    .walk_out(walk_after_4),
    .link_queue_pop(link_queue_pop[4])
  );

  fre_bank_station #(
    .BANK(5),
    .LINK_QUEUE_DEPTH(LINK_QUEUE_DEPTH)
  ) u_station_5 (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .park_write_valid(park_write_valid),
    .park_write_bank(park_write_bank),
    .park_write_index(park_write_index),
    .park_write_beat(park_write_beat),
    .link_write_valid(link_write_valid),
    .link_write_bank(link_write_bank),
    .link_write_index(link_write_index),
    .link_write_next(link_write_next),
    .grant_valid(grant_valid),
    .grant_bank(grant_bank),
    .grant_index(grant_index),
    .gather_in(gather_after_1),
    .gather_out(gather_after_5),
    .walk_in(walk_after_2),
    .walk_out(walk_after_5),
    .link_queue_pop(link_queue_pop[5])
  );

  fre_bank_station #(
    .BANK(6),
    .LINK_QUEUE_DEPTH(LINK_QUEUE_DEPTH)
  ) u_station_6 (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .park_write_valid(park_write_valid),
    .park_write_bank(park_write_bank),
    .park_write_index(park_write_index),
    .park_write_beat(park_write_beat),
    .link_write_valid(link_write_valid),
    .link_write_bank(link_write_bank),
    .link_write_index(link_write_index),
    .link_write_next(link_write_next),
    .grant_valid(grant_valid),
    .grant_bank(grant_bank),
    .grant_index(grant_index),
    .gather_in(gather_after_2),
    .gather_out(gather_after_6),
    .walk_in(walk_after_3),
    .walk_out(walk_after_6),
    .link_queue_pop(link_queue_pop[6])
  );

  fre_bank_station #(
    .BANK(7),
    .LINK_QUEUE_DEPTH(LINK_QUEUE_DEPTH)
  ) u_station_7 (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .park_write_valid(park_write_valid),
    .park_write_bank(park_write_bank),
    .park_write_index(park_write_index),
    .park_write_beat(park_write_beat),
    .link_write_valid(link_write_valid),
    .link_write_bank(link_write_bank),
    .link_write_index(link_write_index),
    .link_write_next(link_write_next),
    .grant_valid(grant_valid),
    .grant_bank(grant_bank),
    .grant_index(grant_index),
    .gather_in(gather_after_3),
    .gather_out(gather_after_7),
    .walk_in(94'd0),
    .walk_out(walk_after_7),
    .link_queue_pop(link_queue_pop[7])
  );

  // walker chain end
  assign read_page[35:0] = walk_after_0[35:0];
  assign read_link[10:0] = walk_after_0[46:36];
  assign read_page[71:36] = walk_after_0[82:47];
  assign read_link[21:11] = walk_after_0[93:83];

  // replay egress

  fre_replay_egress u_egress_0 (
    .clk(clk),
    .reset(core_reset),
    .reset_request(core_reset_request),
    .scan_en(scan_en),
    .grant_valid(grant_valid[0]),
    .read_beat(gather_after_7[319:0]),
    .squash(squash[0]),
    .replay_valid(replay0_valid),
    .replay_ready(replay0_ready),
    .replay_beat(replay0_beat),
    .accept_valid(accept_valid[0]),
    .accept_stream(accept_stream[6:0])
  );

  fre_replay_egress u_egress_1 (
    .clk(clk),
    .reset(core_reset),
    .reset_request(core_reset_request),
    .scan_en(scan_en),
    .grant_valid(grant_valid[1]),
    .read_beat(gather_after_7[639:320]),
    .squash(squash[1]),
    .replay_valid(replay1_valid),
    .replay_ready(replay1_ready),
    .replay_beat(replay1_beat),
    .accept_valid(accept_valid[1]),
    .accept_stream(accept_stream[13:7])
  );

  // registers
  fre_axil_regs #(
    .STREAMS(STREAMS)
  ) u_regs (
    .clk(clk),
    .axil_clk(axil_clk),
    .scan_en(scan_en),
    .core_reset(core_reset),
    .core_reset_request(core_reset_request),
    .axil_reset(axil_reset),
    .axil_reset_request(axil_reset_request),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .park_transfer(park_transfer),
    .replay_transfer(accept_valid),
    .fault_transfer(fault_transfer),
    .resume_applied(resume_applied),
    .resume_dropped(resume_dropped),
    .squashed(squash),
    .stall_found(stall_found),
    .phase_error(phase_error),
    .park_stall_live(park_stall_live),
    .fault_entries_used(fault_entries_used),
    .free_entries(free_entries),
    .parked(parked),
    .endpoint(endpoint)
  );

  // fixed replay latency on port 0
  genvar gb0;
  generate
    for (gb0 = 0; gb0 < 8; gb0 = gb0 + 1) begin : g_latency_0
      assert property (@(posedge clk) disable iff (core_reset || core_reset_request)
        $past(grant_valid[0] && grant_bank[2:0] == gb0, 5) && !squash[0] |-> u_egress_0.fifo_write);
    end
  endgenerate

  assert property (@(posedge clk) disable iff (core_reset || core_reset_request)
    u_egress_0.fifo_write |-> $past(grant_valid[0], 5) && !squash[0]);

  // fixed replay latency on port 1
  genvar gb1;
  generate
    for (gb1 = 0; gb1 < 8; gb1 = gb1 + 1) begin : g_latency_1
      assert property (@(posedge clk) disable iff (core_reset || core_reset_request)
        $past(grant_valid[1] && grant_bank[5:3] == gb1, 5) && !squash[1] |-> u_egress_1.fifo_write);
    end
  endgenerate

  assert property (@(posedge clk) disable iff (core_reset || core_reset_request)
    u_egress_1.fifo_write |-> $past(grant_valid[1], 5) && !squash[1]);

  // one station on each gather and walker chain, the one granted
  assert property (@(posedge clk) disable iff (core_reset)
    ({u_station_7.read_select[0], u_station_6.read_select[0], u_station_5.read_select[0], u_station_4.read_select[0], u_station_3.read_select[0], u_station_2.read_select[0], u_station_1.read_select[0], u_station_0.read_select[0]} & ~(8'd1 << walk_bank[2:0])) == 8'd0);

  assert property (@(posedge clk) disable iff (core_reset)
    ({u_station_7.read_select[1], u_station_6.read_select[1], u_station_5.read_select[1], u_station_4.read_select[1], u_station_3.read_select[1], u_station_2.read_select[1], u_station_1.read_select[1], u_station_0.read_select[1]} & ~(8'd1 << walk_bank[5:3])) == 8'd0);

endmodule
