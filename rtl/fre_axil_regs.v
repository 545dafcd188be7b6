module fre_axil_regs #(
  parameter STREAMS = 64
) (
  input                clk,
  input                axil_clk,
  input                scan_en,
  input                core_reset,
  input                core_reset_request,
  input                axil_reset,
  input                axil_reset_request,
  input                axil_awvalid,
  output               axil_awready,
  input  [11:0]        axil_awaddr,
  input                axil_wvalid,
  output               axil_wready,
  input  [31:0]        axil_wdata,
  input  [3:0]         axil_wstrb,
  output               axil_bvalid,
  input                axil_bready,
  output [1:0]         axil_bresp,
  input                axil_arvalid,
  output               axil_arready,
  input  [11:0]        axil_araddr,
  output               axil_rvalid,
  input                axil_rready,
  output [31:0]        axil_rdata,
  output [1:0]         axil_rresp,
  input  [3:0]         park_transfer,
  input  [1:0]         replay_transfer,
  input                fault_transfer,
  input                resume_applied,
  input                resume_dropped,
  input  [1:0]         squashed,
  input                stall_found,
  input                phase_error,
  input                park_stall_live,
  input  [4:0]         fault_entries_used,
  input  [11:0]        free_entries,
  input  [STREAMS-1:0] parked,
  output [3:0]         endpoint
);

  // register map
  localparam [11:0] ID_OFFSET              = 12'h000;
  localparam [11:0] PARAMS_OFFSET          = 12'h004;
  localparam [11:0] CONTROL_OFFSET         = 12'h008;
  localparam [11:0] STATUS_OFFSET          = 12'h00C;
  localparam [11:0] PARKED_STREAMS_OFFSET  = 12'h010;
  localparam [11:0] PARKED_BEATS_OFFSET    = 12'h020;
  localparam [11:0] REPLAYED_BEATS_OFFSET  = 12'h024;
  localparam [11:0] FAULT_RECORDS_OFFSET   = 12'h028;
  localparam [11:0] RESUMES_OFFSET         = 12'h02C;
  localparam [11:0] RESUMES_DROPPED_OFFSET = 12'h030;
  localparam [11:0] SQUASHED_BEATS_OFFSET  = 12'h034;
  localparam [11:0] STALL_CYCLES_OFFSET    = 12'h038;

  localparam [31:0] ID_VALUE = 32'h4652_4501;
  localparam [31:0] STREAM_COUNT = STREAMS;
  localparam [31:0] PARAMS_VALUE = {8'd0, 8'd16, 8'd8, STREAM_COUNT[7:0]};

  localparam [1:0] OKAY = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  localparam GROUPS = STREAMS / 8;
  localparam PAIRS = STREAMS / 16;

  function listed;
    input [9:0] word;
    begin
      case (word)
        ID_OFFSET[11:2],
        PARAMS_OFFSET[11:2],
        CONTROL_OFFSET[11:2],
        STATUS_OFFSET[11:2],
        PARKED_STREAMS_OFFSET[11:2],
        PARKED_BEATS_OFFSET[11:2],
        REPLAYED_BEATS_OFFSET[11:2],
        FAULT_RECORDS_OFFSET[11:2],
        RESUMES_OFFSET[11:2],
        RESUMES_DROPPED_OFFSET[11:2],
        SQUASHED_BEATS_OFFSET[11:2],
        STALL_CYCLES_OFFSET[11:2]: listed = 1'b1;
        default: listed = 1'b0;
      endcase
    end
  endfunction

  function [3:0] ones_in_byte;
    input [7:0] value;
    integer bit_index;
    begin
      ones_in_byte = 4'd0;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        ones_in_byte = ones_in_byte + {3'd0, value[bit_index]};
    end
  endfunction

  // axil domain state
  reg         write_active;
  reg         read_active;
  reg         read_turn;
  reg         address_held;
  reg         data_held;
  reg         write_strobe;
  reg         awready;
  reg         wready;
  reg         arready;
  reg         bvalid;
  reg  [1:0]  bresp;
  reg         rvalid;
  reg  [1:0]  rresp;
  reg  [31:0] rdata;
  reg  [9:0]  write_address;
  reg  [3:0]  write_data;
  reg         write_low_byte;

  // core domain state
  reg         write_taken;
  reg  [3:0]  control_endpoint;
  reg         phase_error_seen;
  reg         park_stall;
  reg  [4:0]  fault_entries;
  reg  [11:0] free_count;
  reg  [3:0]  park_event;
  reg  [1:0]  replay_event;
  reg         fault_event;
  reg         resume_event;
  reg         drop_event;
  reg  [1:0]  squash_event;
  reg         stall_event;
  reg         phase_event;
  wire [31:0] parked_beats;
  wire [31:0] replayed_beats;
  wire [31:0] fault_records;
  wire [31:0] resumes;
  wire [31:0] resumes_dropped;
  wire [31:0] squashed_beats;
  wire [31:0] stall_cycles;
  reg  [4*GROUPS-1:0] group_counts;
  reg  [5*PAIRS-1:0]  pair_counts;
  reg  [7:0]  parked_streams;

  // handshakes
  wire blocked = core_reset_request | core_reset | axil_reset_request | axil_reset;
  wire axil_resetting = axil_reset_request | axil_reset;

  wire address_taken = axil_awvalid & awready;
  wire data_taken = axil_wvalid & wready;
  wire read_taken = axil_arvalid & arready;
  wire write_done = bvalid & axil_bready;
  wire read_done = rvalid & axil_rready;

  // one access at a time, read and write take turns when both wait
  wire idle = !write_active & !read_active & !blocked;
  wire write_waiting = axil_awvalid | axil_wvalid;
  wire start_read = idle & axil_arvalid & (read_turn | !write_waiting);
  wire start_write = idle & write_waiting & !start_read;

  wire write_active_next = write_active ? !write_done : start_write;
  wire read_active_next = read_active ? !read_done : start_read;
  wire address_held_next = write_active_next & (address_held | address_taken);
  wire data_held_next = write_active_next & (data_held | data_taken);
  wire write_fire = address_held_next & data_held_next & !(address_held & data_held);
  wire rvalid_next = read_active_next & (rvalid ? !axil_rready : read_taken & !axil_resetting);

  always @(posedge axil_clk) begin
    if (axil_reset) begin
      write_active <= 1'b0;
      read_active <= 1'b0;
      read_turn <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_strobe <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= OKAY;
      rvalid <= 1'b0;
      rresp <= OKAY;
    end else begin
      write_active <= write_active_next;
      read_active <= read_active_next;
      if (start_read | start_write)
        read_turn <= start_write;
      address_held <= address_held_next;
      data_held <= data_held_next;
      write_strobe <= write_fire;
      awready <= !blocked & write_active_next & !address_held_next;
      wready <= !blocked & write_active_next & !data_held_next;
      arready <= !blocked & read_active_next & !read_taken & !rvalid_next;
      if (write_strobe & !axil_resetting) begin
        bvalid <= 1'b1;
        bresp <= listed(write_address) ? OKAY : SLVERR;
      end else if (axil_bready) begin
        bvalid <= 1'b0;
      end
      rvalid <= rvalid_next;
      if (read_taken)
        rresp <= listed(axil_araddr[11:2]) ? OKAY : SLVERR;
    end
  end

  // held write
  always @(posedge axil_clk) begin
    if (address_taken)
      write_address <= axil_awaddr[11:2];
    if (data_taken) begin
      write_data <= axil_wdata[3:0];
      write_low_byte <= axil_wstrb[0];
    end
  end

  // read data
  wire read_data_clk;

  fre_clock_gate u_read_data_gate (
    .clk         (axil_clk),
    .enable      (read_taken | axil_reset),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  reg [31:0] read_value;

  always @(*) begin
    case (axil_araddr[11:2])
      ID_OFFSET[11:2]:              read_value = ID_VALUE;
      PARAMS_OFFSET[11:2]:          read_value = PARAMS_VALUE;
      CONTROL_OFFSET[11:2]:         read_value = {28'd0, control_endpoint};
      STATUS_OFFSET[11:2]:          read_value = {4'd0, free_count, 3'd0, fault_entries, 6'd0, park_stall, phase_error_seen};
      PARKED_STREAMS_OFFSET[11:2]:  read_value = {24'd0, parked_streams};
      PARKED_BEATS_OFFSET[11:2]:    read_value = parked_beats;
      REPLAYED_BEATS_OFFSET[11:2]:  read_value = replayed_beats;
      FAULT_RECORDS_OFFSET[11:2]:   read_value = fault_records;
      RESUMES_OFFSET[11:2]:         read_value = resumes;
      RESUMES_DROPPED_OFFSET[11:2]: read_value = resumes_dropped;
      SQUASHED_BEATS_OFFSET[11:2]:  read_value = squashed_beats;
      STALL_CYCLES_OFFSET[11:2]:    read_value = stall_cycles;
      default:                      read_value = 32'd0;
    endcase
  end

  always @(posedge read_data_clk) begin
    if (axil_reset)
      rdata <= 32'd0;
    else
      rdata <= read_value;
  end

  // write into the core
  // the strobe is high for two clk edges, so write_taken lets it act at
  // the first one only
  wire write_apply = write_strobe & !write_taken;
  wire control_write = write_apply & (write_address == CONTROL_OFFSET[11:2]) & write_low_byte;
  wire status_clear = write_apply & (write_address == STATUS_OFFSET[11:2]) & write_low_byte & write_data[0];

  always @(posedge clk) begin
    write_taken <= write_strobe;
  end

  // configuration and sticky status
  always @(posedge clk) begin
    if (core_reset) begin
      control_endpoint <= 4'd0;
      phase_error_seen <= 1'b0;
    end else begin
      if (control_write)
        control_endpoint <= write_data;
      if (phase_event)
        phase_error_seen <= 1'b1;
      else if (status_clear)
        phase_error_seen <= 1'b0;
    end
  end

  // live status
  always @(posedge clk) begin
    park_stall <= park_stall_live;
    fault_entries <= fault_entries_used;
    free_count <= free_entries;
  end

  // events
  always @(posedge clk) begin
    if (core_reset) begin
      park_event <= 4'd0;
      replay_event <= 2'd0;
      fault_event <= 1'b0;
      resume_event <= 1'b0;
      drop_event <= 1'b0;
      squash_event <= 2'd0;
      stall_event <= 1'b0;
      phase_event <= 1'b0;
    end else begin
      park_event <= park_transfer;
      replay_event <= replay_transfer;
      fault_event <= fault_transfer;
      resume_event <= resume_applied;
      drop_event <= resume_dropped;
      squash_event <= squashed;
      stall_event <= stall_found;
      phase_event <= phase_error;
    end
  end

  // counters
  // the low byte and its carry are registered one cycle ahead of the upper
  // 24 bits, and the low byte of that cycle is kept for reads, so no 32-bit
  // carry has to settle within one clk cycle
  localparam COUNTERS = 7;

  wire [2:0] park_count = {2'd0, park_event[0]} + {2'd0, park_event[1]} + {2'd0, park_event[2]} + {2'd0, park_event[3]};
  wire [2:0] replay_count = {2'd0, replay_event[0]} + {2'd0, replay_event[1]};
  wire [2:0] squash_count = {2'd0, squash_event[0]} + {2'd0, squash_event[1]};
  wire [3*COUNTERS-1:0] increments = {{2'd0, stall_event}, squash_count, {2'd0, drop_event}, {2'd0, resume_event}, {2'd0, fault_event}, replay_count, park_count};

  reg [8*COUNTERS-1:0]  count_low;
  reg [COUNTERS-1:0]    count_carry;
  reg [8*COUNTERS-1:0]  count_low_shown;
  reg [24*COUNTERS-1:0] count_high;
  integer counter;

  always @(posedge clk) begin
    for (counter = 0; counter < COUNTERS; counter = counter + 1) begin
      if (core_reset) begin
        count_low[8*counter +: 8] <= 8'd0;
        count_carry[counter] <= 1'b0;
        count_low_shown[8*counter +: 8] <= 8'd0;
        count_high[24*counter +: 24] <= 24'd0;
      end else begin
        {count_carry[counter], count_low[8*counter +: 8]} <= {1'b0, count_low[8*counter +: 8]} + {6'd0, increments[3*counter +: 3]};
        count_low_shown[8*counter +: 8] <= count_low[8*counter +: 8];
        count_high[24*counter +: 24] <= count_high[24*counter +: 24] + {23'd0, count_carry[counter]};
      end
    end
  end

  assign parked_beats = {count_high[0 +: 24], count_low_shown[0 +: 8]};
  assign replayed_beats = {count_high[24 +: 24], count_low_shown[8 +: 8]};
  assign fault_records = {count_high[48 +: 24], count_low_shown[16 +: 8]};
  assign resumes = {count_high[72 +: 24], count_low_shown[24 +: 8]};
  assign resumes_dropped = {count_high[96 +: 24], count_low_shown[32 +: 8]};
  assign squashed_beats = {count_high[120 +: 24], count_low_shown[40 +: 8]};
  assign stall_cycles = {count_high[144 +: 24], count_low_shown[48 +: 8]};

  // parked stream count, three stages
  integer group;
  integer pair;
  integer sum_index;
  reg [7:0] pair_total;

  always @(posedge clk) begin
    for (group = 0; group < GROUPS; group = group + 1)
      group_counts[4*group +: 4] <= ones_in_byte(parked[8*group +: 8]);
  end

  always @(posedge clk) begin
    for (pair = 0; pair < PAIRS; pair = pair + 1)
      pair_counts[5*pair +: 5] <= {1'b0, group_counts[8*pair +: 4]} + {1'b0, group_counts[8*pair+4 +: 4]};
  end

  always @(*) begin
    pair_total = 8'd0;
    for (sum_index = 0; sum_index < PAIRS; sum_index = sum_index + 1)
      pair_total = pair_total + {3'd0, pair_counts[5*sum_index +: 5]};
  end

  always @(posedge clk) begin
    parked_streams <= pair_total;
  end

  assign axil_awready = awready;
  assign axil_wready = wready;
  assign axil_bvalid = bvalid;
  assign axil_bresp = bresp;
  assign axil_arready = arready;
  assign axil_rvalid = rvalid;
  assign axil_rdata = rdata;
  assign axil_rresp = rresp;
  assign endpoint = control_endpoint;

endmodule
