module fre_park_unit #(
  parameter LINK_QUEUE_DEPTH = 16
) (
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
      for (i = 0; i < 16; i = i + 1)
        encode16 = encode16 | ({4{onehot[i]}} & i[3:0]);
    end
  endfunction

  // lowest set bit, masked by a prefix or of the bits below it rather than by the carry chain of x & -x
  function automatic [15:0] lowest16;
    input [15:0] bits;
    reg [15:0] below;
    integer span;
    begin
      below = {bits[14:0], 1'b0};
      for (span = 1; span < 16; span = span * 2)
        below = below | (below << span);
      lowest16 = bits & ~below;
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

  // bit k is set when more than k of the eight bits are set
  function automatic [5:0] more_than;
    input [7:0] bits;
    reg [4:0] low;
    reg [4:0] high;
    integer i;
    integer j;
    begin
      low = thermometer4(bits[3:0]);
      high = thermometer4(bits[7:4]);
      more_than = 6'd0;
      for (i = 0; i < 5; i = i + 1) begin
        for (j = 0; j < 5; j = j + 1) begin
          if (i + j >= 1 && i + j <= 6)
            more_than[i+j-1] = more_than[i+j-1] | (low[i] & high[j]);
        end
      end
    end
  endfunction

  function automatic two_or_more;
    input [7:0] bits;
    begin
      two_or_more = (|bits[3:0] && |bits[7:4])
        || (bits[0] && (bits[1] || bits[2] || bits[3])) || (bits[1] && (bits[2] || bits[3])) || (bits[2] && bits[3])
        || (bits[4] && (bits[5] || bits[6] || bits[7])) || (bits[5] && (bits[6] || bits[7])) || (bits[6] && bits[7]);
    end
  endfunction

  reg [2047:0] used_map;
  reg [63:0] reserve_index;
  reg [7:0] reserve_valid;
  reg [63:0] spare_index;
  reg [7:0] spare_valid;
  reg [7:0] bank_taken;
  reg [71:0] free_count;
  reg [2:0] bank_pointer;
  reg [27:0] order_ahead;
  localparam CW = $clog2(LINK_QUEUE_DEPTH + 1);
  localparam [CW-1:0] CREDITS = LINK_QUEUE_DEPTH;

  reg [8*CW-1:0] link_credit;
  reg [39:0] link_room_for;
  reg [3:0] held;

  // eligible ports
  wire any_held = |held;

  assign a1_eligible = head_valid & (any_held ? held : 4'b1111);

  assign park_stall_live = any_held;

  // offered entry of each bank
  // a bank picked in the last cycle has its reserve still in the register until the next edge, so it offers
  // the spare instead
  wire [7:0] offer_valid = (reserve_valid & ~bank_taken) | (spare_valid & bank_taken);
  reg [7:0] offer_index [0:7];

  always @* begin : offer
    integer b;
    for (b = 0; b < 8; b = b + 1)
      offer_index[b] = bank_taken[b] ? spare_index[b*8 +: 8] : reserve_index[b*8 +: 8];
  end

  // order of preference, one bit for each pair of banks
  reg [63:0] ahead;

  always @* begin : order_matrix
    integer b;
    integer c;
    integer n;
    ahead = 64'd0;
    n = 0;
    for (c = 0; c < 8; c = c + 1) begin
      for (b = c + 1; b < 8; b = b + 1) begin
        ahead[c*8 + b] = order_ahead[n];
        ahead[b*8 + c] = !order_ahead[n];
        n = n + 1;
      end
    end
  end

  // offered banks ranked along the order, from registers only
  reg [7:0] ahead_of [0:7];
  reg [5:0] offered_ahead [0:7];
  reg [5:0] offered_total;
  reg [7:0] rank_bank [0:5];
  reg [10:0] rank_entry [0:5];
  reg [7:0] rank_within [0:4];

  always @* begin : offer_rank
    integer b;
    integer c;
    integer j;
    for (b = 0; b < 8; b = b + 1) begin
      for (c = 0; c < 8; c = c + 1)
        ahead_of[b][c] = ahead[c*8 + b];
      offered_ahead[b] = more_than(offer_valid & ahead_of[b]);
    end
    offered_total = more_than(offer_valid);
    for (j = 0; j < 6; j = j + 1) begin
      rank_entry[j] = 11'd0;
      for (b = 0; b < 8; b = b + 1) begin
        if (j == 0)
          rank_bank[j][b] = offer_valid[b] && !offered_ahead[b][0];
        else
          rank_bank[j][b] = offer_valid[b] && offered_ahead[b][j-1] && !offered_ahead[b][j];
        rank_entry[j] = rank_entry[j] | ({11{rank_bank[j][b]}} & {b[2:0], offer_index[b]});
      end
    end
    for (j = 0; j < 5; j = j + 1) begin
      for (b = 0; b < 8; b = b + 1)
        rank_within[j][b] = offer_valid[b] && !offered_ahead[b][j];
    end
  end

  // rank of each port among eligible ports, and of each miss among eligible misses
  reg [1:0] miss_rank [0:3];
  reg [3:0] table_ok;
  reg [1:0] port_rank [0:3];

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
    end
  end

  // the three banks that each port can get, and the ranks at which grants push it on
  reg [10:0] choice_entry [0:11];
  reg [7:0] choice_bank [0:11];
  reg [2:0] choice_room [0:3];
  reg [7:0] reach_first [0:3];
  reg [7:0] reach_second [0:3];

  always @* begin : port_choices
    integer p;
    integer k;
    reg [2:0] rank;
    for (p = 0; p < 4; p = p + 1) begin
      for (k = 0; k < 3; k = k + 1) begin
        rank = {1'b0, port_rank[p]} + k[2:0];
        choice_entry[p*3 + k] = rank_entry[rank];
        choice_bank[p*3 + k] = rank_bank[rank];
        choice_room[p][k] = offered_total[rank];
      end
      reach_first[p] = rank_within[{1'b0, port_rank[p]}];
      reach_second[p] = rank_within[{1'b0, port_rank[p]} + 3'd1];
    end
  end

  // grants
  // at most two banks are granted, so a grant at or ahead of a port's rank moves its pick one rank on,
  // and a second one two ranks on. the bank checks take the number of granted offers alone.
  wire granted_one = |(grant_banks & offer_valid);
  wire granted_two = two_or_more(grant_banks & offer_valid);
  reg [3:0] skip_one;
  reg [3:0] skip_two;
  reg [10:0] port_entry [0:3];
  reg [7:0] port_bank_select [0:3];
  reg [3:0] bank_ok;

  always @* begin : grant_skip
    integer p;
    for (p = 0; p < 4; p = p + 1) begin
      skip_one[p] = |(grant_banks & reach_first[p]);
      skip_two[p] = two_or_more(grant_banks & reach_second[p]);
      if (skip_two[p]) begin
        port_entry[p] = choice_entry[p*3 + 2];
        port_bank_select[p] = choice_bank[p*3 + 2];
      end else if (skip_one[p]) begin
        port_entry[p] = choice_entry[p*3 + 1];
        port_bank_select[p] = choice_bank[p*3 + 1];
      end else begin
        port_entry[p] = choice_entry[p*3];
        port_bank_select[p] = choice_bank[p*3];
      end
      bank_ok[p] = granted_two ? choice_room[p][2] : granted_one ? choice_room[p][1] : choice_room[p][0];
    end
  end

  genvar gp;

  // link target of each port
  // a port chains behind at most one older port, the nearest one in its stream
  reg [3:0] link_needed;
  reg [2:0] link_bank [0:3];
  reg [7:0] link_index [0:3];
  reg [7:0] link_bank_select [0:3];

  always @* begin : link_target
    integer p;
    integer q;
    reg chained;
    reg [10:0] older_entry;
    reg [7:0] older_bank;
    for (p = 0; p < 4; p = p + 1) begin
      chained = 1'b0;
      older_entry = 11'd0;
      older_bank = 8'd0;
      for (q = 0; q < p; q = q + 1) begin
        chained = chained | chain_older[p*4+q];
        older_entry = older_entry | ({11{chain_older[p*4+q]}} & port_entry[q]);
        older_bank = older_bank | ({8{chain_older[p*4+q]}} & port_bank_select[q]);
      end
      link_needed[p] = chain_tail[p] || chained;
      link_bank[p] = chained ? older_entry[10:8] : tail_entry[p*11+8 +: 3];
      link_index[p] = chained ? older_entry[7:0] : tail_entry[p*11 +: 8];
      link_bank_select[p] = chained ? older_bank : 8'd1 << tail_entry[p*11+8 +: 3];
    end
  end

  // link writes in the a1 register, one bit per port and bank, so the room check needs no decode
  reg [31:0] link_pending_bank;
  reg [2:0] link_pending [0:7];

  always @* begin : link_count
    integer p;
    integer b;
    for (b = 0; b < 8; b = b + 1) begin
      link_pending[b] = 3'd0;
      for (p = 0; p < 4; p = p + 1)
        link_pending[b] = link_pending[b] + {2'd0, link_pending_bank[p*8 + b]};
    end
  end

  // link room, with the thresholds registered a cycle ahead and the writes in the a1 register picking one
  reg [7:0] link_room;

  always @* begin : link_room_check
    integer b;
    integer e;
    reg [4:0] pending;
    for (b = 0; b < 8; b = b + 1) begin
      pending = thermometer4({link_pending_bank[24 + b], link_pending_bank[16 + b], link_pending_bank[8 + b],
        link_pending_bank[b]});
      link_room[b] = pending[4] && link_room_for[b*5 + 4];
      for (e = 0; e < 4; e = e + 1)
        link_room[b] = link_room[b] | (pending[e] && !pending[e+1] && link_room_for[b*5 + e]);
    end
  end

  wire links_roomy = &link_room;

  // park decision
  // the bank check of a port covers the older eligible ports, whose ranks are lower
  reg [3:0] table_pass;
  reg [3:0] table_clear;
  reg [3:0] take;

  always @* begin : decision
    integer p;
    for (p = 0; p < 4; p = p + 1)
      table_pass[p] = !a1_eligible[p] || table_ok[p];
    table_clear[0] = table_pass[0];
    table_clear[1] = table_pass[0] && table_pass[1];
    table_clear[2] = table_pass[0] && table_pass[1] && table_pass[2];
    table_clear[3] = table_pass[0] && table_pass[1] && table_pass[2] && table_pass[3];
    for (p = 0; p < 4; p = p + 1)
      take[p] = a1_eligible[p] && links_roomy && table_clear[p] && bank_ok[p];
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

  // picks per bank, and the number of picks as one-hot
  // the number of picks is the lesser of the ports that pass the other checks and the open banks. it is
  // worked out beside the decision for none, one and two granted offers, and the grants select one.
  reg [7:0] bank_picked;
  reg [3:0] queued_above;
  reg [4:0] count_for [0:2];
  reg [4:0] pick_count;

  always @* begin : pick_events
    integer p;
    integer n;
    integer g;
    reg [4:0] at_least;
    bank_picked = 8'd0;
    queued_above = 4'd0;
    for (p = 0; p < 4; p = p + 1) begin
      bank_picked = bank_picked | ({8{take[p]}} & port_bank_select[p]);
      for (n = 0; n < 4; n = n + 1)
        queued_above[n] = queued_above[n] | (a1_eligible[p] && table_clear[p] && port_rank[p] == n[1:0]);
    end
    for (g = 0; g < 3; g = g + 1) begin
      at_least[0] = 1'b1;
      for (n = 0; n < 4; n = n + 1)
        at_least[n+1] = links_roomy && queued_above[n] && offered_total[n+g];
      for (n = 0; n < 4; n = n + 1)
        count_for[g][n] = at_least[n] && !at_least[n+1];
      count_for[g][4] = at_least[4];
    end
    pick_count = granted_two ? count_for[2] : granted_one ? count_for[1] : count_for[0];
  end

  // a1 register
  always @(posedge clk) begin : a1_valid
    integer p;
    if (reset) begin
      park_write_valid <= 4'd0;
      link_write_valid <= 4'd0;
      link_write_tail <= 4'd0;
      bank_taken <= 8'd0;
      link_pending_bank <= 32'd0;
    end else begin
      park_write_valid <= take;
      link_write_valid <= take & link_needed;
      link_write_tail <= take & chain_tail;
      bank_taken <= bank_picked;
      for (p = 0; p < 4; p = p + 1)
        link_pending_bank[p*8 +: 8] <= {8{take[p] && link_needed[p]}} & link_bank_select[p];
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
  // decision does not feed it
  reg [CW-1:0] credit_next [0:7];
  reg [39:0] room_next;

  always @* begin : link_credit_next
    integer b;
    integer e;
    for (b = 0; b < 8; b = b + 1) begin
      credit_next[b] = link_credit[b*CW +: CW] + {{(CW-1){1'b0}}, link_queue_pop[b]} - {{(CW-3){1'b0}}, link_pending[b]};
      for (e = 0; e < 5; e = e + 1)
        room_next[b*5 + e] = credit_next[b] >= e[CW-1:0] + 4;
    end
  end

  always @(posedge clk) begin : link_credits
    integer b;
    for (b = 0; b < 8; b = b + 1) begin
      if (reset)
        link_credit[b*CW +: CW] <= CREDITS;
      else
        link_credit[b*CW +: CW] <= credit_next[b];
    end
    if (reset)
      link_room_for <= {40{1'b1}};
    else
      link_room_for <= room_next;
  end

  // frees per bank
  reg [7:0] bank_freed;
  reg [7:0] freed_index [0:7];

  always @* begin : free_events
    integer b;
    integer g;
    reg hit;
    for (b = 0; b < 8; b = b + 1) begin
      bank_freed[b] = 1'b0;
      freed_index[b] = 8'd0;
      for (g = 0; g < 2; g = g + 1) begin
        hit = result_valid[g] && !result_squash[g] && result_entry[g*11+8 +: 3] == b[2:0];
        bank_freed[b] = bank_freed[b] | hit;
        freed_index[b] = freed_index[b] | ({8{hit}} & result_entry[g*11 +: 8]);
      end
    end
  end

  // free maps and reserved entries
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

      // the group is chosen a cycle ahead, from the map as it stands less the entry that the refill takes at
      // the edge, and its bits are read from the map as it stands then, so a refill never takes an entry that
      // is out and finds an entry whenever the map held one a cycle before
      reg [15:0] search_group;

      always @* begin : find_bits
        integer i;
        group_bits = 16'd0;
        for (i = 0; i < 16; i = i + 1)
          group_bits = group_bits | ({16{search_group[i]}} & ~used[i*16 +: 16]);
      end

      wire [15:0] bit_first = lowest16(group_bits);
      wire first_found = |group_bits;
      wire [7:0] first_index = {encode16(search_group), encode16(bit_first)};

      // the reserve and the spare are refilled from registers only. a pick held in the a1 register drops the
      // reserve and moves the spare up, and the map refills whichever is then empty.
      wire taken = bank_taken[gb];
      wire wanted = !(reserve_valid[gb] && spare_valid[gb] && !taken) && !reset;
      wire fill = wanted && first_found;

      // a refill that takes the last free entry of its group empties the group
      wire group_emptied = fill && ((group_bits & (group_bits - 16'd1)) == 16'd0);

      always @(posedge clk) begin
        if (reset)
          search_group <= 16'd1;
        else
          search_group <= lowest16(group_any & ~({16{group_emptied}} & search_group));
      end

      wire [8:0] count = free_count[gb*9 +: 9];
      wire [8:0] free_next = count + {8'd0, bank_freed[gb]} - {8'd0, taken};

      // a bank changes by at most one entry a cycle, so the threshold needs only the register and the two events
      assign bank_large_next[gb] = count > 9'd64 || (count == 9'd64 && !(taken && !bank_freed[gb]))
        || (count == 9'd63 && bank_freed[gb] && !taken);

      // a reset frees every entry through the set strobes. the take needs no found check, since an empty
      // group gives no first bit.
      wire [15:0] take_row = search_group & {16{wanted}};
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
          reserve_valid[gb] <= (reserve_valid[gb] && !taken) || spare_valid[gb] || fill;
          if (taken)
            spare_valid[gb] <= spare_valid[gb] && fill;
          else
            spare_valid[gb] <= spare_valid[gb] || (reserve_valid[gb] && fill);
          free_count[gb*9 +: 9] <= free_next;
        end
      end

      always @(posedge clk) begin
        if (taken || !reserve_valid[gb])
          reserve_index[gb*8 +: 8] <= (taken && spare_valid[gb]) ? spare_index[gb*8 +: 8] : first_index;
        if (taken || !spare_valid[gb])
          spare_index[gb*8 +: 8] <= first_index;
      end
    end
  endgenerate

  // order of the next cycle
  // the pair order is worked out for each number of picks from the next free counts, and the number of picks
  // selects one at the edge
  reg [27:0] order_next;
  reg [2:0] pointer_next;

  always @* begin : order_candidates
    integer b;
    integer c;
    integer g;
    integer m;
    integer n;
    reg [2:0] pointer;
    reg [2:0] pointer_for [0:2];
    reg [2:0] nearer_for;
    reg nearer;
    for (g = 0; g < 3; g = g + 1) begin
      pointer_for[g] = 3'd0;
      for (m = 0; m < 5; m = m + 1)
        pointer_for[g] = pointer_for[g] | ({3{count_for[g][m]}} & (bank_pointer + m[2:0]));
    end
    pointer_next = granted_two ? pointer_for[2] : granted_one ? pointer_for[1] : pointer_for[0];
    n = 0;
    for (c = 0; c < 8; c = c + 1) begin
      for (b = c + 1; b < 8; b = b + 1) begin
        for (g = 0; g < 3; g = g + 1) begin
          nearer_for[g] = 1'b0;
          for (m = 0; m < 5; m = m + 1) begin
            pointer = bank_pointer + m[2:0];
            nearer_for[g] = nearer_for[g] | (count_for[g][m] && (pointer <= c[2:0] || pointer > b[2:0]));
          end
        end
        nearer = granted_two ? nearer_for[2] : granted_one ? nearer_for[1] : nearer_for[0];
        order_next[n] = (bank_large_next[c] && !bank_large_next[b]) || (bank_large_next[c] == bank_large_next[b] && nearer);
        n = n + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      bank_pointer <= 3'd0;
      order_ahead <= {28{1'b1}};
    end else begin
      bank_pointer <= pointer_next;
      order_ahead <= order_next;
    end
  end

  // free entries of the block, counted a cycle late from the a1 register
  // the two results of a cycle are in different banks, so they are counted without the bank decode
  reg [2:0] free_total;
  reg [2:0] write_total;

  always @* begin : free_sum
    integer g;
    integer p;
    free_total = 3'd0;
    for (g = 0; g < 2; g = g + 1) begin
      free_total = free_total + {2'd0, result_valid[g] && !result_squash[g]};
    end
    write_total = 3'd0;
    for (p = 0; p < 4; p = p + 1) begin
      write_total = write_total + {2'd0, park_write_valid[p]};
    end
  end

  wire [3:0] free_change = {1'b0, free_total} - {1'b0, write_total};

  always @(posedge clk) begin
    if (reset)
      free_entries <= 12'd2048;
    else
      free_entries <= free_entries + {{8{free_change[3]}}, free_change};
  end

  // invariants
  reg [7:0] bank_written;
  reg [3:0] key [0:7];

  always @* begin : check_view
    integer p;
    integer b;
    for (b = 0; b < 8; b = b + 1) begin
      bank_written[b] = 1'b0;
      for (p = 0; p < 4; p = p + 1) begin
        if (park_write_valid[p] && park_write_bank[p*3 +: 3] == b[2:0])
          bank_written[b] = 1'b1;
      end
      key[b] = {free_count[b*9 +: 9] < 9'd64, b[2:0] - bank_pointer};
    end
  end

  always @(posedge clk) begin : checks
    integer b;
    integer c;
    integer p;
    integer q;
    if (!reset) begin
      assert ($countones(grant_banks) <= 2);
      assert (!(result_valid == 2'b11 && result_squash == 2'b00 && result_entry[10:8] == result_entry[21:19]));
      assert (bank_taken == bank_written);
      for (p = 0; p < 4; p = p + 1)
        assert (link_pending_bank[p*8 +: 8] == ({8{link_write_valid[p]}} & (8'd1 << link_write_bank[p*3 +: 3])));
      assert ($onehot(pick_count));
      assert (pick_count[$countones(take)]);
      for (b = 0; b < 8; b = b + 1) begin
        assert (link_credit[b*CW +: CW] <= {{(CW-3){1'b0}}, link_pending[b]} + CREDITS);
        assert (!(bank_picked[b] && !(offer_valid[b] && !grant_banks[b])));
        assert (!(spare_valid[b] && !reserve_valid[b]));
      end
      for (p = 0; p < 4; p = p + 1) begin
        if (a1_eligible[p])
          assert (bank_ok[p] == ($countones(offer_valid & ~grant_banks) > port_rank[p]));
        assert ($onehot0(chain_older[p*4 +: 4]));
        for (q = 0; q < p; q = q + 1)
          assert (!(take[p] && take[q] && port_entry[p][10:8] == port_entry[q][10:8]));
      end

      // the order is empty only before the first reset
      if (order_ahead != 28'd0) begin
        for (c = 0; c < 8; c = c + 1) begin
          for (b = 0; b < 8; b = b + 1) begin
            if (b != c)
              assert (ahead[c*8 + b] == (key[c] < key[b]));
          end
        end
      end
    end
  end

endmodule
