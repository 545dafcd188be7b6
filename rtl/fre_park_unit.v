module fre_park_unit (
  input clk,
  input reset,
  input scan_en,

  input [3:0] head_valid,
  input [1279:0] head_beat,
  output [3:0] head_take,
  output ready_allow,
  input [3:0] park_valid,
  input [3:0] park_ready,

  input [3:0] head_miss,
  output [3:0] a1_eligible,
  input [3:0] table_room,
  input [3:0] chain_tail,
  input [15:0] chain_older,
  input [43:0] tail_entry,

  input [7:0] grant_banks,
  input [7:0] link_queue_pop,

  input [1:0] result_valid,
  input [1:0] result_squash,
  input [21:0] result_entry,

  output reg [3:0] park_write_valid,
  output reg [11:0] park_write_bank,
  output reg [31:0] park_write_index,
  output [1279:0] park_write_beat,
  output reg [3:0] link_write_valid,
  output reg [11:0] link_write_bank,
  output reg [31:0] link_write_index,
  output reg [43:0] link_write_next,
  output reg [3:0] link_write_tail,

  output reg [3:0] park_transfer,
  output reg stall_found,
  output park_stall_live,
  output reg [11:0] free_entries
);

  function automatic [3:0] encode16;
    input [15:0] onehot;
    integer i;
    begin
      encode16 = 4'd0;
      for (i = 0; i < 16; i = i + 1) begin
        if (onehot[i])
          encode16 = encode16 | i[3:0];
      end
    end
  endfunction

  function automatic [63:0] preference_order;
    input [7:0] preferred;
    input [2:0] pointer;
    reg [31:0] key;
    reg [2:0] rank;
    integer b;
    integer c;
    integer i;
    begin
      for (b = 0; b < 8; b = b + 1) begin
        key[b*4 +: 4] = {~preferred[b], b[2:0] - pointer};
      end
      preference_order = 64'd0;
      for (b = 0; b < 8; b = b + 1) begin
        rank = 3'd0;
        for (c = 0; c < 8; c = c + 1) begin
          if (key[c*4 +: 4] < key[b*4 +: 4])
            rank = rank + 3'd1;
        end
        for (i = 0; i < 8; i = i + 1) begin
          preference_order[i*8 + b] = rank == i[2:0];
        end
      end
    end
  endfunction

  function automatic [4:0] thermometer4;
    input [3:0] bits;
    begin
      thermometer4[0] = 1'b1;
      thermometer4[1] = |bits;
      thermometer4[2] = (bits[0] && (bits[1] || bits[2] || bits[3])) || (bits[1] && (bits[2] || bits[3])) || (bits[2] && bits[3]);
      thermometer4[3] = (bits[0] && bits[1] && (bits[2] || bits[3])) || (bits[2] && bits[3] && (bits[0] || bits[1]));
      thermometer4[4] = &bits;
    end
  endfunction

  reg [2047:0] used_map;
  reg [63:0] reserve_index;
  reg [7:0] reserve_valid;
  reg [63:0] spare_index;
  reg [7:0] spare_valid;
  reg [71:0] free_count;
  reg [2:0] bank_pointer;
  reg [31:0] link_credit;
  reg [3:0] held;
  reg [63:0] order_bank;
  reg links_roomy;

  // eligible ports
  wire any_held = |held;

  assign a1_eligible = head_valid & (any_held ? held : 4'b1111);

  assign park_stall_live = any_held;

  wire [7:0] bank_open = reserve_valid & ~grant_banks;

  // all eight banks are registered in order of preference, and the open ones are counted off in
  // that order, so the picks need no compare in this cycle. the bank check takes thresholds of the
  // open banks, two halves of four, rather than a count.
  reg [7:0] position_open;
  reg [10:0] position_entry [0:7];
  reg [2:0] open_before [0:7];
  reg [4:0] open_low;
  reg [4:0] open_high;
  reg [3:0] open_least;
  reg [7:0] pick_bank [0:3];
  reg [10:0] pick_entry [0:3];

  always @* begin : open_order
    integer i;
    integer b;
    integer r;
    for (i = 0; i < 8; i = i + 1) begin
      position_open[i] = (order_bank[i*8 +: 8] & bank_open) != 8'd0;
      position_entry[i] = 11'd0;
      for (b = 0; b < 8; b = b + 1) begin
        if (order_bank[i*8 + b])
          position_entry[i] = position_entry[i] | {b[2:0], reserve_index[b*8 +: 8]};
      end
    end
    open_before[0] = 3'd0;
    for (i = 1; i < 8; i = i + 1) begin
      open_before[i] = open_before[i-1] + {2'd0, position_open[i-1]};
    end
    for (r = 0; r < 4; r = r + 1) begin
      pick_bank[r] = 8'd0;
      pick_entry[r] = 11'd0;
      for (i = r; i < 8; i = i + 1) begin
        if (position_open[i] && open_before[i] == r[2:0]) begin
          pick_bank[r] = pick_bank[r] | order_bank[i*8 +: 8];
          pick_entry[r] = pick_entry[r] | position_entry[i];
        end
      end
    end
    open_low = thermometer4(bank_open[3:0]);
    open_high = thermometer4(bank_open[7:4]);
    for (r = 1; r < 5; r = r + 1) begin
      open_least[r-1] = 1'b0;
      for (i = 0; i <= r; i = i + 1) begin
        open_least[r-1] = open_least[r-1] || (open_low[i] && open_high[r-i]);
      end
    end
  end

  // rank of each port among eligible ports, and of each miss among eligible misses
  reg [1:0] miss_rank [0:3];
  reg [3:0] table_ok;
  reg [1:0] port_rank [0:3];
  reg [10:0] port_entry [0:3];
  reg [7:0] port_bank_select [0:3];
  reg [3:0] bank_ok;

  always @* begin : port_order
    integer p;
    integer q;
    for (p = 0; p < 4; p = p + 1) begin
      port_rank[p] = 2'd0;
      miss_rank[p] = 2'd0;
      for (q = 0; q < p; q = q + 1) begin
        port_rank[p] = port_rank[p] + {1'b0, a1_eligible[q]};
        miss_rank[p] = miss_rank[p] + {1'b0, a1_eligible[q] && head_miss[q]};
      end
      table_ok[p] = !head_miss[p] || table_room[miss_rank[p]];
      port_entry[p] = pick_entry[port_rank[p]];
      port_bank_select[p] = pick_bank[port_rank[p]];
      bank_ok[p] = open_least[port_rank[p]];
    end
  end

  genvar gp;

  // link target of each port
  reg [3:0] link_needed;
  reg [2:0] link_bank [0:3];
  reg [7:0] link_index [0:3];

  always @* begin : link_target
    integer p;
    integer q;
    for (p = 0; p < 4; p = p + 1) begin
      link_needed[p] = chain_tail[p];
      link_bank[p] = tail_entry[p*11+8 +: 3];
      link_index[p] = tail_entry[p*11 +: 8];
      for (q = 0; q < p; q = q + 1) begin
        if (chain_older[p*4+q]) begin
          link_needed[p] = 1'b1;
          link_bank[p] = port_entry[q][10:8];
          link_index[p] = port_entry[q][7:0];
        end
      end
    end
  end

  // link writes in the a1 register per bank
  reg [2:0] link_pending [0:7];

  always @* begin : link_count
    integer p;
    integer b;
    for (b = 0; b < 8; b = b + 1) begin
      link_pending[b] = 3'd0;
      for (p = 0; p < 4; p = p + 1) begin
        if (link_write_valid[p] && link_write_bank[p*3 +: 3] == b[2:0])
          link_pending[b] = link_pending[b] + 3'd1;
      end
    end
  end

  // park decision
  reg [3:0] take;
  reg [3:0] pass;

  always @* begin : decision
    integer p;
    for (p = 0; p < 4; p = p + 1) begin
      pass[p] = !a1_eligible[p] || (bank_ok[p] && links_roomy && table_ok[p]);
    end
    take[0] = a1_eligible[0] && pass[0];
    take[1] = a1_eligible[1] && pass[0] && pass[1];
    take[2] = a1_eligible[2] && pass[0] && pass[1] && pass[2];
    take[3] = a1_eligible[3] && pass[0] && pass[1] && pass[2] && pass[3];
  end

  wire [3:0] hold_next = a1_eligible & ~take;
  wire stall = |hold_next;

  assign head_take = take;
  assign ready_allow = !stall;

  always @(posedge clk) begin
    if (reset) begin
      held <= 4'd0;
      stall_found <= 1'b0;
      park_transfer <= 4'd0;
    end else begin
      held <= hold_next;
      stall_found <= stall;
      park_transfer <= park_valid & park_ready;
    end
  end

  // a1 register
  always @(posedge clk) begin
    if (reset) begin
      park_write_valid <= 4'd0;
      link_write_valid <= 4'd0;
      link_write_tail <= 4'd0;
    end else begin
      park_write_valid <= take;
      link_write_valid <= take & link_needed;
      link_write_tail <= take & chain_tail;
    end
  end

  always @(posedge clk) begin : a1_fields
    integer p;
    for (p = 0; p < 4; p = p + 1) begin
      park_write_bank[p*3 +: 3] <= port_entry[p][10:8];
      park_write_index[p*8 +: 8] <= port_entry[p][7:0];
      link_write_bank[p*3 +: 3] <= link_bank[p];
      link_write_index[p*8 +: 8] <= link_index[p];
      link_write_next[p*11 +: 11] <= port_entry[p];
    end
  end

  // the beat is copied whenever the port is eligible, so the gate enable comes from registers only
  generate
    for (gp = 0; gp < 4; gp = gp + 1) begin : g_beat
      wire beat_clk;

      fre_clock_gate u_beat_gate (
        .clk(clk),
        .enable(a1_eligible[gp]),
        .test_enable(scan_en),
        .gated_clk(beat_clk)
      );

      reg [319:0] beat;

      always @(posedge beat_clk) begin
        beat <= head_beat[gp*320 +: 320];
      end

      assign park_write_beat[gp*320 +: 320] = beat;
    end
  endgenerate

  // link credits
  // the counter takes the link writes from the a1 register, a cycle after their decision, so that the
  // decision does not feed it. the room check takes off the writes still in the a1 register, and is
  // registered from the next counter and the writes going into the a1 register.
  reg [3:0] credit_next [0:7];
  reg [2:0] link_entering [0:7];
  reg [4:0] room_for [0:7];
  reg [7:0] link_room;

  // the room for each count of entering writes is ready before the park decision picks one
  always @* begin : link_room_next
    integer p;
    integer b;
    integer e;
    for (b = 0; b < 8; b = b + 1) begin
      credit_next[b] = link_credit[b*4 +: 4] + {3'd0, link_queue_pop[b]} - {1'b0, link_pending[b]};
      link_entering[b] = 3'd0;
      for (p = 0; p < 4; p = p + 1) begin
        if (take[p] && link_needed[p] && link_bank[p] == b[2:0])
          link_entering[b] = link_entering[b] + 3'd1;
      end
      for (e = 0; e < 5; e = e + 1) begin
        room_for[b][e] = credit_next[b] >= e[3:0] + 4'd4;
      end
      link_room[b] = room_for[b][link_entering[b]];
    end
  end

  always @(posedge clk) begin : link_credits
    integer b;
    for (b = 0; b < 8; b = b + 1) begin
      if (reset)
        link_credit[b*4 +: 4] <= 4'd8;
      else
        link_credit[b*4 +: 4] <= credit_next[b];
    end
    if (reset)
      links_roomy <= 1'b1;
    else
      links_roomy <= &link_room;
  end

  // bank pointer moves on by the number of picks
  reg [2:0] pick_total;

  always @* begin : pick_count
    integer p;
    pick_total = 3'd0;
    for (p = 0; p < 4; p = p + 1) begin
      pick_total = pick_total + {2'd0, take[p]};
    end
  end

  always @(posedge clk) begin
    if (reset)
      bank_pointer <= 3'd0;
    else
      bank_pointer <= bank_pointer + pick_total;
  end

  // picks and frees per bank, and the writes in the a1 register
  reg [7:0] bank_picked;
  reg [7:0] bank_written;
  reg [7:0] bank_freed;
  reg [7:0] freed_index [0:7];

  always @* begin : bank_events
    integer p;
    integer b;
    integer g;
    for (b = 0; b < 8; b = b + 1) begin
      bank_picked[b] = 1'b0;
      bank_written[b] = 1'b0;
      for (p = 0; p < 4; p = p + 1) begin
        if (take[p] && port_bank_select[p][b])
          bank_picked[b] = 1'b1;
        if (park_write_valid[p] && park_write_bank[p*3 +: 3] == b[2:0])
          bank_written[b] = 1'b1;
      end
      bank_freed[b] = 1'b0;
      freed_index[b] = 8'd0;
      for (g = 0; g < 2; g = g + 1) begin
        if (result_valid[g] && !result_squash[g] && result_entry[g*11+8 +: 3] == b[2:0]) begin
          bank_freed[b] = 1'b1;
          freed_index[b] = result_entry[g*11 +: 8];
        end
      end
    end
  end

  // free maps and reserved entries
  wire [7:0] bank_fill;
  wire [7:0] bank_large_next;

  genvar gb;
  generate
    for (gb = 0; gb < 8; gb = gb + 1) begin : g_bank
      wire [255:0] used = used_map[gb*256 +: 256];
      wire [15:0] group_any;
      reg [15:0] group_bits;

      // first free entry, by group of 16 and then within the group
      genvar gg;
      for (gg = 0; gg < 16; gg = gg + 1) begin : g_group
        assign group_any[gg] = ~&used[gg*16 +: 16];
      end

      wire [15:0] group_first = group_any & (~group_any + 16'd1);

      always @* begin : find_bits
        integer i;
        group_bits = 16'd0;
        for (i = 0; i < 16; i = i + 1) begin
          if (group_first[i])
            group_bits = group_bits | ~used[i*16 +: 16];
        end
      end

      wire [15:0] bit_first = group_bits & (~group_bits + 16'd1);
      wire first_found = |group_any;
      wire [7:0] first_index = {encode16(group_first), encode16(bit_first)};

      // each bank holds a reserved entry and a spare outside its map, refilled from the map when either
      // is empty. the refill depends on registers only, so the pick moves the spare up and touches no map bit.
      wire fill = !(reserve_valid[gb] && spare_valid[gb]) && first_found && !reset;
      wire keep_reserve = reserve_valid[gb] && !bank_picked[gb];
      wire [8:0] free_next = free_count[gb*9 +: 9] + {8'd0, bank_freed[gb]} - {8'd0, bank_written[gb]};

      assign bank_fill[gb] = fill;
      assign bank_large_next[gb] = free_next >= 9'd64;

      // a reset frees every entry through the set strobes
      wire [15:0] take_row = group_first & {16{fill}};
      wire [15:0] free_row = ({15'd0, bank_freed[gb]} << freed_index[gb][7:4]) | {16{reset}};
      wire [15:0] free_column = (16'd1 << freed_index[gb][3:0]) | {16{reset}};

      genvar gi;
      for (gi = 0; gi < 256; gi = gi + 1) begin : g_entry
        always @(posedge clk) begin
          used_map[gb*256 + gi] <= (used[gi] && !(free_row[gi/16] && free_column[gi%16])) || (take_row[gi/16] && bit_first[gi%16]);
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          reserve_valid[gb] <= 1'b0;
          spare_valid[gb] <= 1'b0;
          free_count[gb*9 +: 9] <= 9'd256;
        end else begin
          reserve_valid[gb] <= keep_reserve || spare_valid[gb] || fill;
          if (keep_reserve)
            spare_valid[gb] <= spare_valid[gb] || fill;
          else
            spare_valid[gb] <= spare_valid[gb] && fill;
          free_count[gb*9 +: 9] <= free_next;
        end
      end

      always @(posedge clk) begin
        if (!keep_reserve)
          reserve_index[gb*8 +: 8] <= spare_valid[gb] ? spare_index[gb*8 +: 8] : first_index;
        if (fill)
          spare_index[gb*8 +: 8] <= first_index;
      end
    end
  endgenerate

  // preference order of the next cycle, one for each number of picks
  reg [63:0] order_next [0:4];

  always @* begin : order_candidates
    integer n;
    for (n = 0; n < 5; n = n + 1) begin
      order_next[n] = preference_order(bank_large_next, bank_pointer + n[2:0]);
    end
  end

  always @(posedge clk) begin
    if (reset)
      order_bank <= preference_order(8'hff, 3'd0);
    else
      order_bank <= order_next[pick_total];
  end

  // free entries of the block, counted a cycle late from the a1 register
  reg [2:0] free_total;
  reg [2:0] write_total;

  always @* begin : free_sum
    integer b;
    integer p;
    free_total = 3'd0;
    for (b = 0; b < 8; b = b + 1) begin
      free_total = free_total + {2'd0, bank_freed[b]};
    end
    write_total = 3'd0;
    for (p = 0; p < 4; p = p + 1) begin
      write_total = write_total + {2'd0, park_write_valid[p]};
    end
  end

  always @(posedge clk) begin
    if (reset)
      free_entries <= 12'd2048;
    else
      free_entries <= free_entries + {9'd0, free_total} - {9'd0, write_total};
  end

  // invariants
  reg [7:0] listed [0:7];
  reg [3:0] listed_key [0:7];

  always @* begin : order_view
    integer i;
    integer b;
    for (i = 0; i < 8; i = i + 1) begin
      listed_key[i] = 4'd0;
      for (b = 0; b < 8; b = b + 1) begin
        listed[b][i] = order_bank[i*8 + b];
        if (order_bank[i*8 + b])
          listed_key[i] = {free_count[b*9 +: 9] < 9'd64, b[2:0] - bank_pointer};
      end
    end
  end

  always @(posedge clk) begin : checks
    integer b;
    integer i;
    if (!reset) begin
      for (b = 0; b < 8; b = b + 1) begin
        assert (link_credit[b*4 +: 4] <= {1'b0, link_pending[b]} + 4'd8);
        assert (!(bank_picked[b] && !bank_open[b]));
        assert (!(spare_valid[b] && !reserve_valid[b]));
      end
      for (i = 0; i < 4; i = i + 1) begin
        assert (open_least[i] == ($countones(bank_open) > i));
      end

      // the order is empty only before the first reset
      if (order_bank != 64'd0) begin
        for (b = 0; b < 8; b = b + 1) begin
          assert ($onehot(order_bank[b*8 +: 8]));
          assert ($onehot(listed[b]));
        end
        for (i = 1; i < 8; i = i + 1) begin
          assert (listed_key[i-1] < listed_key[i]);
        end
      end
    end
  end

endmodule
