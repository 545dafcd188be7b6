module fre_bank_station #(
  parameter BANK = 0,
  parameter LINK_QUEUE_DEPTH = 16
) (
  input           clk,
  input           reset,
  input           scan_en,
  input  [3:0]    park_write_valid,
  input  [11:0]   park_write_bank,
  input  [31:0]   park_write_index,
  input  [1279:0] park_write_beat,
  input  [3:0]    link_write_valid,
  input  [11:0]   link_write_bank,
  input  [31:0]   link_write_index,
  input  [43:0]   link_write_next,
  input  [1:0]    grant_valid,
  input  [5:0]    grant_bank,
  input  [15:0]   grant_index,
  input  [639:0]  gather_in,
  output [639:0]  gather_out,
  input  [93:0]   walk_in,
  output [93:0]   walk_out,
  output          link_queue_pop
);

  localparam [2:0] BANK_NUMBER = BANK[2:0];
  localparam QD = LINK_QUEUE_DEPTH;
  localparam CW = $clog2(LINK_QUEUE_DEPTH + 1);

  integer port;
  integer link_port;
  integer queue_port;
  integer queue_position;
  integer rank;
  integer match_position;
  integer newer;

  // station command register
  wire [1:0] grant_hit;

  assign grant_hit[0] = grant_valid[0] & (grant_bank[2:0] == BANK_NUMBER);
  assign grant_hit[1] = grant_valid[1] & (grant_bank[5:3] == BANK_NUMBER);

  wire [7:0] grant_select_index = ({8{grant_hit[0]}} & grant_index[7:0]) | ({8{grant_hit[1]}} & grant_index[15:8]);

  reg       command_valid;
  reg       command_slot;
  reg [7:0] command_index;

  always @(posedge clk) begin
    if (reset)
      command_valid <= 1'b0;
    else
      command_valid <= |grant_hit;
  end

  always @(posedge clk) begin
    command_slot <= grant_hit[1];
    command_index <= grant_select_index;
  end

  // write beat select
  reg [3:0]   write_hit;
  reg [7:0]   write_select_index;
  reg [319:0] write_select_beat;

  always @(*) begin
    write_select_index = 8'd0;
    write_select_beat = 320'd0;
    for (port = 0; port < 4; port = port + 1) begin
      write_hit[port] = park_write_valid[port] & (park_write_bank[port*3 +: 3] == BANK_NUMBER);
      write_select_index = write_select_index | ({8{write_hit[port]}} & park_write_index[port*8 +: 8]);
      write_select_beat = write_select_beat | ({320{write_hit[port]}} & park_write_beat[port*320 +: 320]);
    end
  end

  wire write_take = |write_hit;

  // station register
  reg         station_valid;
  reg         station_write;
  reg         station_slot;
  reg [7:0]   station_index;
  reg [319:0] station_beat;
  wire        station_clock;

  always @(posedge clk) begin
    if (reset) begin
      station_valid <= 1'b0;
      station_write <= 1'b0;
    end else begin
      station_valid <= write_take | command_valid;
      station_write <= write_take;
    end
  end

  always @(posedge clk) begin
    station_slot <= command_slot;
    station_index <= write_take ? write_select_index : command_index;
  end

  fre_clock_gate u_station_gate (
    .clk         (clk),
    .enable      (write_take),
    .test_enable (scan_en),
    .gated_clk   (station_clock)
  );

  always @(posedge station_clock)
    station_beat <= write_select_beat;

  wire station_read = station_valid & ~station_write;

  // falling-edge launch, payload and header
  reg         launch_chip_enable;
  reg         launch_write_enable;
  reg [7:0]   launch_address;
  reg [255:0] launch_payload;
  reg [63:0]  launch_header;
  wire        payload_launch_clock;
  wire        header_launch_clock;

  always @(negedge clk) begin
    launch_chip_enable <= station_valid;
    launch_write_enable <= station_write;
    launch_address <= station_index;
  end

  // these gates share the station register's enable. it is latched at the edge
  // that loads the station register, so the gated clock falls in the middle of
  // that same cycle and the launch registers take the new beat.
  fre_clock_gate u_payload_launch_gate (
    .clk         (clk),
    .enable      (write_take),
    .test_enable (scan_en),
    .gated_clk   (payload_launch_clock)
  );

  fre_clock_gate u_header_launch_gate (
    .clk         (clk),
    .enable      (write_take),
    .test_enable (scan_en),
    .gated_clk   (header_launch_clock)
  );

  always @(negedge payload_launch_clock)
    launch_payload <= station_beat[255:0];

  always @(negedge header_launch_clock)
    launch_header <= station_beat[319:256];

  // link write queue
  reg [3:0]      link_push;
  reg [CW-1:0]   queue_count;
  reg [QD*8-1:0] queue_index;
  reg [QD*11-1:0] queue_next;
  reg            queue_pop;

  // the head write waits while its word is read at the same edge, because the
  // macro gives no defined read data then. it stays visible to the bypass.
  wire queue_hold = station_read & (station_index[7:1] == queue_index[7:1]);
  wire queue_send = (queue_count != {CW{1'b0}}) & ~queue_hold;

  // pushes of the cycle, ranked in port order
  reg [3:0] push_rank [0:3];
  reg [2:0] push_total;

  always @(*) begin
    push_total = 3'd0;
    for (link_port = 0; link_port < 4; link_port = link_port + 1) begin
      link_push[link_port] = link_write_valid[link_port] & (link_write_bank[link_port*3 +: 3] == BANK_NUMBER);
      push_rank[link_port] = 4'd1 << push_total[1:0];
      push_total = push_total + {2'd0, link_push[link_port]};
    end
  end

  // the k-th push of a cycle lands at the count plus k, one place lower when the head leaves. both cases are
  // decoded from the count register alone, and the send picks one at the end, because the pushes and the send
  // settle late.
  reg [3:0] slot_kept [0:QD-1];
  reg [3:0] slot_sent [0:QD-1];

  always @(*) begin
    for (queue_position = 0; queue_position < QD; queue_position = queue_position + 1) begin
      for (rank = 0; rank < 4; rank = rank + 1) begin
        slot_kept[queue_position][rank] = queue_count + rank == queue_position;
        slot_sent[queue_position][rank] = queue_count + rank == queue_position + 1;
      end
    end
  end

  reg [QD*8-1:0]  index_kept;
  reg [QD*8-1:0]  index_sent;
  reg [QD*11-1:0] next_kept;
  reg [QD*11-1:0] next_sent;

  always @(*) begin
    index_kept = queue_index;
    next_kept = queue_next;
    index_sent = {8'd0, queue_index[QD*8-1:8]};
    next_sent = {11'd0, queue_next[QD*11-1:11]};
    for (queue_position = 0; queue_position < QD; queue_position = queue_position + 1) begin
      for (queue_port = 0; queue_port < 4; queue_port = queue_port + 1) begin
        if (link_push[queue_port] && |(push_rank[queue_port] & slot_kept[queue_position])) begin
          index_kept[queue_position*8 +: 8] = link_write_index[queue_port*8 +: 8];
          next_kept[queue_position*11 +: 11] = link_write_next[queue_port*11 +: 11];
        end
        if (link_push[queue_port] && |(push_rank[queue_port] & slot_sent[queue_position])) begin
          index_sent[queue_position*8 +: 8] = link_write_index[queue_port*8 +: 8];
          next_sent[queue_position*11 +: 11] = link_write_next[queue_port*11 +: 11];
        end
      end
    end
  end

  wire [CW-1:0]    count_kept = queue_count + {{(CW-3){1'b0}}, push_total};
  wire [CW-1:0]    queue_count_next = queue_send ? count_kept - {{(CW-1){1'b0}}, 1'b1} : count_kept;
  wire [QD*8-1:0]  queue_index_next = queue_send ? index_sent : index_kept;
  wire [QD*11-1:0] queue_next_next = queue_send ? next_sent : next_kept;

  always @(posedge clk) begin
    if (reset) begin
      queue_count <= {CW{1'b0}};
      queue_pop <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      queue_pop <= queue_send;
    end
  end

  always @(posedge clk) begin
    queue_index <= queue_index_next;
    queue_next <= queue_next_next;
  end

  // link read bypass, newest match
  reg [QD-1:0] bypass_match;
  reg [QD-1:0] bypass_newest;
  reg [10:0]   bypass_select;

  always @(*) begin
    for (match_position = 0; match_position < QD; match_position = match_position + 1)
      bypass_match[match_position] = (match_position < queue_count) && (queue_index[match_position*8 +: 8] == station_index);
    bypass_select = 11'd0;
    for (match_position = 0; match_position < QD; match_position = match_position + 1) begin
      bypass_newest[match_position] = bypass_match[match_position];
      for (newer = match_position + 1; newer < QD; newer = newer + 1)
        bypass_newest[match_position] = bypass_newest[match_position] & ~bypass_match[newer];
      bypass_select = bypass_select | ({11{bypass_newest[match_position]}} & queue_next[match_position*11 +: 11]);
    end
  end

  reg        bypass_hit;
  reg [10:0] bypass_value;
  reg        read_half;

  always @(posedge clk) begin
    bypass_hit <= station_read & (|bypass_match);
    bypass_value <= bypass_select;
    read_half <= station_index[0];
  end

  // falling-edge launch, link
  reg        link_read_enable;
  reg [6:0]  link_read_address;
  reg        link_write_enable;
  reg [6:0]  link_write_address;
  reg        link_write_half;
  reg [10:0] link_write_value;

  always @(negedge clk) begin
    link_read_enable <= station_read;
    link_read_address <= station_index[7:1];
    link_write_enable <= queue_send;
    link_write_address <= queue_index[7:1];
    link_write_half <= queue_index[0];
    link_write_value <= queue_next[10:0];
  end

  wire [63:0] link_write_data = {21'd0, link_write_value, 21'd0, link_write_value};
  wire [63:0] link_write_mask = {{32{link_write_half}}, {32{~link_write_half}}};

  // macros
  wire [255:0] read_payload;
  wire [63:0]  read_header;
  wire [63:0]  link_read_data;

  fre_sram_payload u_payload (
    .clk          (clk),
    .chip_enable  (launch_chip_enable),
    .write_enable (launch_write_enable),
    .address      (launch_address),
    .write_data   (launch_payload),
    .read_data    (read_payload)
  );

  fre_sram_header u_header (
    .clk          (clk),
    .chip_enable  (launch_chip_enable),
    .write_enable (launch_write_enable),
    .address      (launch_address),
    .write_data   (launch_header),
    .read_data    (read_header)
  );

  fre_sram_link u_link (
    .clk           (clk),
    .read_enable   (link_read_enable),
    .read_address  (link_read_address),
    .read_data     (link_read_data),
    .write_enable  (link_write_enable),
    .write_address (link_write_address),
    .write_data    (link_write_data),
    .write_mask    (link_write_mask)
  );

  wire [10:0] link_half = read_half ? link_read_data[42:32] : link_read_data[10:0];
  wire [10:0] read_link = bypass_hit ? bypass_value : link_half;

  assign link_queue_pop = queue_pop;

  // read slot, registered with the read
  reg [1:0] read_select;

  always @(posedge clk) begin
    if (reset)
      read_select <= 2'd0;
    else
      read_select <= {station_read & station_slot, station_read & ~station_slot};
  end

  // gather and walker chains
  wire [319:0] read_beat = {read_header, read_payload};
  wire [46:0]  read_walk = {read_link, read_header[42:7]};

  genvar slot;

  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : g_chain
      assign gather_out[slot*320 +: 320] = gather_in[slot*320 +: 320] | ({320{read_select[slot]}} & read_beat);
      assign walk_out[slot*47 +: 47] = walk_in[slot*47 +: 47] | ({47{read_select[slot]}} & read_walk);
    end
  endgenerate

  // checks
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(write_take & command_valid))
        else $error("bank station %0d: read command and write beat for one station register edge", BANK);
      assert ((write_hit & (write_hit - 4'd1)) == 4'd0)
        else $error("bank station %0d: more than one park write in one cycle", BANK);
      assert (!(grant_hit[0] & grant_hit[1]))
        else $error("bank station %0d: both grant slots on one bank", BANK);
      assert (queue_count_next <= QD)
        else $error("bank station %0d: link write queue overflow", BANK);
      assert (!(link_read_enable & link_write_enable & (link_read_address == link_write_address)))
        else $error("bank station %0d: link word read and written at one edge", BANK);
    end
  end

endmodule
