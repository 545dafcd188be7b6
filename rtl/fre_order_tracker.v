module fre_order_tracker #(
  parameter STREAMS = 64
) (
  input clk,
  input reset,

  input [3:0] head_valid,
  input [4*STREAMS-1:0] head_stream_select,
  input [27:0] head_stream_number,
  input [3:0] head_miss,
  input [3:0] skid_valid,
  input [4*STREAMS-1:0] skid_stream_select,

  input [3:0] a1_eligible,
  output [3:0] chain_tail,
  output [15:0] chain_older,
  output [43:0] tail_entry,
  input [3:0] park_take,
  input [43:0] park_entry,
  input [15:0] fault_index,

  input resume_applied,
  input [3:0] resume_index,

  input [2*STREAMS-1:0] grant_select,

  input [1:0] check_valid,
  input [13:0] check_stream,
  input [21:0] check_entry,

  input [21:0] result_entry,
  input [1:0] result_next_valid,
  input [21:0] result_next,
  input [21:0] result_link,
  input [1:0] result_squash,
  input [7:0] result_stop_index,

  input [1:0] accept_valid,
  input [13:0] accept_stream,

  output [STREAMS-1:0] stream_ready,
  output [2*STREAMS-1:0] stream_port_ok,
  output [11*STREAMS-1:0] stream_head,
  output reg [STREAMS-1:0] parked
);

  localparam [7:0] STREAM_COUNT = STREAMS[7:0];

  function automatic [6:0] stream_of;
    input [6:0] raw;
    reg [7:0] value;
    integer k;
    begin
      value = {1'b0, raw};
      for (k = 0; k < 3; k = k + 1) begin
        if (value >= STREAM_COUNT)
          value = value - STREAM_COUNT;
      end
      stream_of = value[6:0];
    end
  endfunction

  reg [11*STREAMS-1:0] head;
  reg [11*STREAMS-1:0] tail;
  reg [STREAMS-1:0] head_live;
  reg [STREAMS-1:0] stopped;
  reg [4*STREAMS-1:0] stop_index;
  reg [STREAMS-1:0] busy;
  reg [4*STREAMS-1:0] outstanding;
  reg [STREAMS-1:0] replay_port;
  reg [STREAMS-1:0] in_flight;
  reg [STREAMS-1:0] stop_pending;
  reg [2*STREAMS-1:0] stop_port;

  // streams of the four ports, decoded at the ingress
  reg [6:0] port_stream [0:3];
  reg [STREAMS-1:0] port_select [0:3];
  reg [STREAMS-1:0] skid_select [0:3];

  always @* begin : port_streams
    integer p;
    for (p = 0; p < 4; p = p + 1) begin
      port_stream[p] = head_stream_number[p*7 +: 7];
      port_select[p] = head_stream_select[p*STREAMS +: STREAMS];
      skid_select[p] = skid_stream_select[p*STREAMS +: STREAMS] & {STREAMS{skid_valid[p]}};
    end
  end

  // accepted streams
  reg [6:0] accept_id [0:1];
  reg [STREAMS-1:0] accept_select;

  always @* begin : accepts
    integer g;
    accept_select = {STREAMS{1'b0}};
    for (g = 0; g < 2; g = g + 1) begin
      accept_id[g] = stream_of(accept_stream[g*7 +: 7]);
      accept_select = accept_select | ({{(STREAMS-1){1'b0}}, accept_valid[g]} << accept_id[g]);
    end
  end

  function automatic [10:0] select_entry;
    input [STREAMS-1:0] onehot;
    input [11*STREAMS-1:0] entries;
    integer s;
    begin
      select_entry = 11'd0;
      for (s = 0; s < STREAMS; s = s + 1) begin
        if (onehot[s])
          select_entry = select_entry | entries[s*11 +: 11];
      end
    end
  endfunction

  // tail loop over the eligible ports
  reg [3:0] older_same [0:3];
  reg [3:0] older_chain [0:3];
  reg [3:0] first_of_stream;
  reg [3:0] stream_live;
  reg [3:0] chain_to_tail;
  reg [10:0] port_tail [0:3];

  always @* begin : chaining
    integer p;
    integer q;
    for (p = 0; p < 4; p = p + 1) begin
      older_same[p] = 4'd0;
      for (q = 0; q < p; q = q + 1) begin
        older_same[p][q] = a1_eligible[p] && a1_eligible[q] && port_stream[q] == port_stream[p];
      end
      older_chain[p] = 4'd0;
      for (q = 0; q < p; q = q + 1) begin
        if (older_same[p][q])
          older_chain[p] = 4'd1 << q;
      end
      first_of_stream[p] = older_same[p] == 4'd0;
      stream_live[p] = (head_live & port_select[p]) != {STREAMS{1'b0}};
      chain_to_tail[p] = a1_eligible[p] && first_of_stream[p] && stream_live[p];
      port_tail[p] = select_entry(port_select[p], tail);
    end
  end

  genvar gp;
  generate
    for (gp = 0; gp < 4; gp = gp + 1) begin : g_port
      assign chain_tail[gp] = chain_to_tail[gp];
      assign chain_older[gp*4 +: 4] = older_chain[gp];
      assign tail_entry[gp*11 +: 11] = port_tail[gp];
    end
  endgenerate

  // stops written in this cycle on the entry freed by this cycle's resume are written as released
  reg [3:0] start_released;
  reg [1:0] squash_released;

  always @* begin : released_stops
    integer p;
    integer g;
    for (p = 0; p < 4; p = p + 1) begin
      start_released[p] = resume_applied && fault_index[p*4 +: 4] == resume_index;
    end
    for (g = 0; g < 2; g = g + 1) begin
      squash_released[g] = resume_applied && result_stop_index[g*4 +: 4] == resume_index;
    end
  end

  // page check of cycle 4, registered for the head move in cycle 5
  reg [STREAMS-1:0] result_select [0:1];
  reg [6:0] result_stream [0:1];
  reg [1:0] result_tail;

  always @(posedge clk) begin : check_register
    integer g;
    for (g = 0; g < 2; g = g + 1) begin
      if (reset)
        result_select[g] <= {STREAMS{1'b0}};
      else
        result_select[g] <= {{(STREAMS-1){1'b0}}, check_valid[g]} << check_stream[g*7 +: 7];
      result_stream[g] <= check_stream[g*7 +: 7];
      result_tail[g] <= select_entry({{(STREAMS-1){1'b0}}, 1'b1} << check_stream[g*7 +: 7], tail) == check_entry[g*11 +: 11];
    end
  end

  // head move of a passed entry
  // Only the first beat of a stream in the cycle chains behind its tail, so at most one port settles
  // each check, and the park decision enables the settle without selecting its entry. The checked
  // stream has a live head, so its number stands in for the live test of the port's stream.
  reg [3:0] settle_port [0:1];
  reg [1:0] settle;
  reg [10:0] settle_entry [0:1];
  reg [10:0] next_head [0:1];
  reg [1:0] stays_live;

  always @* begin : head_move
    integer g;
    integer p;
    for (g = 0; g < 2; g = g + 1) begin
      settle[g] = 1'b0;
      settle_entry[g] = 11'd0;
      for (p = 0; p < 4; p = p + 1) begin
        settle_port[g][p] = a1_eligible[p] && first_of_stream[p] && port_stream[p] == result_stream[g] && port_tail[p] == result_entry[g*11 +: 11];
        if (settle_port[g][p])
          settle_entry[g] = settle_entry[g] | park_entry[p*11 +: 11];
        if (settle_port[g][p] && park_take[p])
          settle[g] = 1'b1;
      end
      if (settle[g])
        next_head[g] = settle_entry[g];
      else if (result_next_valid[g])
        next_head[g] = result_next[g*11 +: 11];
      else
        next_head[g] = result_link[g*11 +: 11];

      // the entry is still the tail when it was at the check and nothing has chained behind it since
      stays_live[g] = settle[g] || result_next_valid[g] || !result_tail[g];
    end
  end

  // beats waiting in the park ports
  reg [STREAMS-1:0] port_holds;

  always @* begin : port_occupancy
    integer p;
    port_holds = {STREAMS{1'b0}};
    for (p = 0; p < 4; p = p + 1) begin
      port_holds = port_holds | (port_select[p] & {STREAMS{head_valid[p]}}) | skid_select[p];
    end
  end

  // per stream state
  genvar gs;
  generate
    for (gs = 0; gs < STREAMS; gs = gs + 1) begin : g_stream
      reg [3:0] port_hit;
      reg [3:0] port_first;
      reg starts;
      reg [10:0] start_entry;
      reg start_stop;
      reg [1:0] start_port;
      reg ends;
      reg [10:0] end_entry;
      reg [1:0] check_hit;
      reg [1:0] grant_hit;

      // The entries are chosen without the park decision, which only enables the update. The stream's
      // own live bit stands in for the port's live test.
      always @* begin : events
        integer p;
        integer g;
        starts = 1'b0;
        start_entry = 11'd0;
        start_stop = 1'b0;
        start_port = 2'd0;
        ends = 1'b0;
        end_entry = 11'd0;
        for (p = 0; p < 4; p = p + 1) begin
          port_hit[p] = port_select[p][gs];
          port_first[p] = port_hit[p] && a1_eligible[p] && first_of_stream[p];
          if (port_first[p]) begin
            start_entry = park_entry[p*11 +: 11];
            start_stop = head_miss[p];
            start_port = p[1:0];
          end
          starts = starts || (port_first[p] && !head_live[gs] && park_take[p]);
          if (port_hit[p] && park_take[p]) begin
            ends = 1'b1;
            end_entry = park_entry[p*11 +: 11];
          end
        end
        for (g = 0; g < 2; g = g + 1) begin
          check_hit[g] = result_select[g][gs];
          grant_hit[g] = grant_select[g*STREAMS + gs];
        end
      end

      wire squashed = (check_hit[0] && result_squash[0]) || (check_hit[1] && result_squash[1]);
      wire passed = (check_hit[0] && !result_squash[0]) || (check_hit[1] && !result_squash[1]);
      wire check_slot = check_hit[1];
      wire [3:0] squash_index = check_slot ? result_stop_index[7:4] : result_stop_index[3:0];
      wire squash_stop = !squash_released[check_slot];

      wire [1:0] pending_port = stop_port[gs*2 +: 2];
      wire [3:0] pending_index = fault_index[pending_port*4 +: 4];
      wire pending_stop = !start_released[pending_port];

      wire [3:0] count = outstanding[gs*4 +: 4];
      wire granted = grant_hit != 2'd0;
      wire accepted = accept_select[gs];

      // The grant register is taken a cycle after the pick. The arbiter leaves out the streams in its
      // grant register, so a stream cannot be picked again before it is busy.
      wire [3:0] count_left = count - {3'd0, squashed} - {3'd0, accepted};
      wire [3:0] count_next = granted ? count_left + 4'd1 : count_left;
      wire live_next = starts || (passed ? stays_live[check_slot] : head_live[gs]);

      always @(posedge clk) begin
        if (reset) begin
          head_live[gs] <= 1'b0;
          stopped[gs] <= 1'b0;
          busy[gs] <= 1'b0;
          outstanding[gs*4 +: 4] <= 4'd0;
          in_flight[gs] <= 1'b0;
          replay_port[gs] <= 1'b0;
          parked[gs] <= 1'b0;
          stop_pending[gs] <= 1'b0;
        end else begin
          head_live[gs] <= live_next;
          outstanding[gs*4 +: 4] <= count_next;
          in_flight[gs] <= count_next != 4'd0;
          stop_pending[gs] <= starts && start_stop;

          // a granted stream has a live head, so the grant need not reach this register
          parked[gs] <= live_next || count_left != 4'd0 || port_holds[gs];
          if (granted) begin
            busy[gs] <= 1'b1;
            replay_port[gs] <= grant_hit[1];
          end else if (check_hit != 2'd0) begin
            busy[gs] <= 1'b0;
          end

          // a miss stops its new stream at once, and the index follows a cycle later
          if (starts)
            stopped[gs] <= start_stop;
          else if (stop_pending[gs])
            stopped[gs] <= pending_stop;
          else if (squashed)
            stopped[gs] <= squash_stop;
          else if (resume_applied && stop_index[gs*4 +: 4] == resume_index)
            stopped[gs] <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (starts) begin
          head[gs*11 +: 11] <= start_entry;
          stop_port[gs*2 +: 2] <= start_port;
        end else if (stop_pending[gs]) begin
          stop_index[gs*4 +: 4] <= pending_index;
        end else if (squashed) begin
          stop_index[gs*4 +: 4] <= squash_index;
        end else if (passed) begin
          head[gs*11 +: 11] <= next_head[check_slot];
        end
        if (ends)
          tail[gs*11 +: 11] <= end_entry;
      end

      assign stream_ready[gs] = head_live[gs] && !stopped[gs] && !busy[gs];
      assign stream_port_ok[gs] = !in_flight[gs] || !replay_port[gs];
      assign stream_port_ok[STREAMS + gs] = !in_flight[gs] || replay_port[gs];

      // invariants
      always @(posedge clk) begin
        if (!reset) begin
          assert (!(granted && (busy[gs] || !head_live[gs])));
          assert (grant_hit != 2'b11);
          assert (check_hit != 2'b11);
          assert (!(check_hit != 2'd0 && !busy[gs]));
          assert (!(busy[gs] && !head_live[gs]));
          assert (!(starts && head_live[gs]));
          assert (!(stop_pending[gs] && (starts || squashed || passed || granted)));
          assert ({1'b0, count} >= {4'd0, squashed} + {4'd0, accepted});
          assert (count <= 4'd10);
          assert (in_flight[gs] == (count != 4'd0));
          assert ($onehot0(settle_port[0]) && $onehot0(settle_port[1]));
        end
      end
    end
  endgenerate

  assign stream_head = head;

  always @(posedge clk) begin
    if (!reset)
      assert (!(accept_valid == 2'b11 && accept_id[0] == accept_id[1]));
  end

endmodule
