module fre_replay_arbiter #(
  parameter STREAMS = 64
) (
  input clk,
  input reset,

  input [STREAMS-1:0] stream_ready,
  input [2*STREAMS-1:0] stream_port_ok,
  input [11*STREAMS-1:0] stream_head,
  output reg [2*STREAMS-1:0] grant_select,

  output reg [1:0] grant_valid,
  output reg [5:0] grant_bank,
  output reg [15:0] grant_index,
  output reg [7:0] grant_banks,

  output [5:0] walk_bank,
  output [1:0] check_valid,
  output [13:0] check_stream,
  output [21:0] check_entry,
  output [1:0] result_valid,
  output [21:0] result_entry,
  output [1:0] result_next_valid,
  output [21:0] result_next,

  input [3:0] link_write_tail,
  input [43:0] link_write_target,
  input [43:0] link_write_next,

  input [1:0] squash,
  input [1:0] accept_valid
);

  localparam integer LAST = STREAMS - 1;
  localparam [6:0] LAST_STREAM = LAST[6:0];

  function automatic [STREAMS-1:0] round_robin;
    input [STREAMS-1:0] request;
    input [STREAMS-1:0] after;
    reg [2*STREAMS-1:0] doubled;
    reg [2*STREAMS-1:0] seen;
    integer s;
    integer d;
    begin
      for (s = 0; s < STREAMS; s = s + 1) begin
        doubled[s] = request[s] && after[s];
        doubled[STREAMS + s] = request[s];
      end
      seen = doubled;
      for (d = 1; d < 2 * STREAMS; d = d * 2) begin
        seen = seen | (seen << d);
      end
      doubled = doubled & ~(seen << 1);
      round_robin = doubled[STREAMS-1:0] | doubled[2*STREAMS-1:STREAMS];
    end
  endfunction

  function automatic [6:0] encode_stream;
    input [STREAMS-1:0] onehot;
    integer s;
    begin
      encode_stream = 7'd0;
      for (s = 0; s < STREAMS; s = s + 1) begin
        if (onehot[s])
          encode_stream = encode_stream | s[6:0];
      end
    end
  endfunction

  function automatic [10:0] select_head;
    input [STREAMS-1:0] onehot;
    input [11*STREAMS-1:0] heads;
    integer s;
    begin
      select_head = 11'd0;
      for (s = 0; s < STREAMS; s = s + 1) begin
        if (onehot[s])
          select_head = select_head | heads[s*11 +: 11];
      end
    end
  endfunction

  localparam integer COPIES = STREAMS / 4;

  reg [6:0] lead_last;
  reg [6:0] follow_last;
  reg [COPIES-1:0] lead_slot;
  reg [3:0] credit [0:1];
  reg [1:0] accept_west;

  // the slots swap roles every cycle, so the priority register is kept in one copy for every 4 streams
  // to keep its fanout low, and the round-robin pointers are kept by role rather than by slot.
  always @(posedge clk) begin
    if (reset)
      lead_slot <= {COPIES{1'b0}};
    else
      lead_slot <= ~lead_slot;
  end

  // eligible streams per role, from registers only; the streams still in the grant register are
  // left out because the tracker marks them busy one cycle after the grant
  wire [STREAMS-1:0] granted = grant_select[STREAMS-1:0] | grant_select[2*STREAMS-1:STREAMS];
  reg [STREAMS-1:0] lead_request;
  reg [STREAMS-1:0] follow_request;
  reg [STREAMS-1:0] lead_after;
  reg [STREAMS-1:0] follow_after;

  always @* begin : requests
    integer s;
    for (s = 0; s < STREAMS; s = s + 1) begin
      lead_request[s] = stream_ready[s] && !granted[s] && (lead_slot[s/4] ? stream_port_ok[STREAMS + s] : stream_port_ok[s]);
      follow_request[s] = stream_ready[s] && !granted[s] && (lead_slot[s/4] ? stream_port_ok[s] : stream_port_ok[STREAMS + s]);
      lead_after[s] = s[6:0] > lead_last;
      follow_after[s] = s[6:0] > follow_last;
    end
  end

  // a credit comes from the counter, or from an accept or a squash returned in this cycle. the counter
  // takes the grant register rather than the pick, so the grant still in that register is taken off here.
  wire [1:0] credit_ok;

  assign credit_ok[0] = credit[0] > {3'd0, grant_valid[0]} || accept_west[0] || squash[0];
  assign credit_ok[1] = credit[1] > {3'd0, grant_valid[1]} || accept_west[1] || squash[1];

  // banks of the stream heads
  reg [STREAMS-1:0] in_bank [0:7];

  always @* begin : head_banks
    integer b;
    integer s;
    for (b = 0; b < 8; b = b + 1) begin
      for (s = 0; s < STREAMS; s = s + 1) begin
        in_bank[b][s] = stream_head[s*11+8 +: 3] == b[2:0];
      end
    end
  end

  // the follower searches once for every bank the leader might take, in parallel with the leader's
  // search, and the leader's bank selects the result.
  wire lead_credit = lead_slot[0] ? credit_ok[1] : credit_ok[0];
  wire follow_credit = lead_slot[0] ? credit_ok[0] : credit_ok[1];

  wire [STREAMS-1:0] lead_pick = round_robin(lead_request, lead_after);
  wire [STREAMS-1:0] follow_alone = round_robin(follow_request, follow_after);
  wire lead_valid = lead_credit && lead_request != {STREAMS{1'b0}};

  // the validity of each search is reduced beside the search, so that the grant register takes the
  // one-hot picks and the credits only.
  reg [STREAMS-1:0] follow_beside [0:7];
  reg [7:0] follow_beside_any;
  reg [7:0] lead_bank;
  reg [STREAMS-1:0] follow_pick;
  reg follow_found;

  always @* begin : follow
    integer b;
    for (b = 0; b < 8; b = b + 1) begin
      follow_beside[b] = round_robin(follow_request & ~in_bank[b], follow_after);
      follow_beside_any[b] = (follow_request & ~in_bank[b]) != {STREAMS{1'b0}};
      lead_bank[b] = lead_credit && (lead_pick & in_bank[b]) != {STREAMS{1'b0}};
    end
    follow_pick = lead_bank == 8'd0 ? follow_alone : {STREAMS{1'b0}};
    follow_found = lead_bank == 8'd0 && follow_request != {STREAMS{1'b0}};
    for (b = 0; b < 8; b = b + 1) begin
      if (lead_bank[b]) begin
        follow_pick = follow_pick | follow_beside[b];
        follow_found = follow_found | follow_beside_any[b];
      end
    end
  end

  wire follow_valid = follow_credit && follow_found;

  // banks of both picks, one-hot, for the park unit
  reg [7:0] pick_banks;

  always @* begin : picked_banks
    integer b;
    for (b = 0; b < 8; b = b + 1) begin
      pick_banks[b] = lead_bank[b] || (follow_credit && (follow_pick & in_bank[b]) != {STREAMS{1'b0}});
    end
  end

  // picks by role, then by slot
  wire [6:0] lead_stream = encode_stream(lead_pick);
  wire [6:0] follow_stream = encode_stream(follow_pick);
  wire [10:0] lead_head = select_head(lead_pick, stream_head);
  wire [10:0] follow_head = select_head(follow_pick, stream_head);

  wire [1:0] pick_valid;
  wire [13:0] pick_stream;
  wire [10:0] pick_head [0:1];

  assign pick_valid[0] = lead_slot[0] ? follow_valid : lead_valid;
  assign pick_valid[1] = lead_slot[0] ? lead_valid : follow_valid;
  assign pick_stream[6:0] = lead_slot[0] ? follow_stream : lead_stream;
  assign pick_stream[13:7] = lead_slot[0] ? lead_stream : follow_stream;
  assign pick_head[0] = lead_slot[0] ? follow_head : lead_head;
  assign pick_head[1] = lead_slot[0] ? lead_head : follow_head;

  always @(posedge clk) begin : grant_streams
    integer s;
    for (s = 0; s < STREAMS; s = s + 1) begin
      if (reset) begin
        grant_select[s] <= 1'b0;
        grant_select[STREAMS + s] <= 1'b0;
      end else begin
        grant_select[s] <= lead_slot[s/4] ? follow_credit && follow_pick[s] : lead_credit && lead_pick[s];
        grant_select[STREAMS + s] <= lead_slot[s/4] ? lead_credit && lead_pick[s] : follow_credit && follow_pick[s];
      end
    end
  end

  // the follower of this cycle leads in the next
  always @(posedge clk) begin
    if (reset) begin
      lead_last <= LAST_STREAM;
      follow_last <= LAST_STREAM;
    end else begin
      lead_last <= follow_valid ? follow_stream : follow_last;
      follow_last <= lead_valid ? lead_stream : lead_last;
    end
  end

  // credits
  always @(posedge clk) begin : credits
    integer g;
    if (reset)
      accept_west <= 2'd0;
    else
      accept_west <= accept_valid;
    for (g = 0; g < 2; g = g + 1) begin
      if (reset)
        credit[g] <= 4'd10;
      else
        credit[g] <= credit[g] - {3'd0, grant_valid[g]} + {3'd0, accept_west[g]} + {3'd0, squash[g]};
    end
  end

  // grant pipeline, stages 0 to 5
  reg [1:0] stage_valid [0:5];
  reg [13:0] stage_stream [0:5];
  reg [21:0] stage_entry [0:5];
  reg [1:0] stage_next_valid [0:5];
  reg [21:0] stage_next [0:5];

  always @(posedge clk) begin
    if (reset) begin
      grant_valid <= 2'd0;
      grant_banks <= 8'd0;
    end else begin
      grant_valid <= pick_valid;
      grant_banks <= pick_banks;
    end
    grant_bank <= {pick_head[1][10:8], pick_head[0][10:8]};
    grant_index <= {pick_head[1][7:0], pick_head[0][7:0]};
  end

  // a park that chains behind a granted entry leaves its entry in the next field
  // the write comes from the a1 register, a cycle after the decision, and finds the grant one stage on.
  // a park whose grant has reached stage 5 by then is settled by the tracker at the head move.
  reg [1:0] append [0:4];
  reg [10:0] append_entry [0:4][0:1];

  always @* begin : appends
    integer k;
    integer g;
    integer p;
    for (k = 0; k < 5; k = k + 1) begin
      for (g = 0; g < 2; g = g + 1) begin
        append[k][g] = 1'b0;
        append_entry[k][g] = 11'd0;
        for (p = 0; p < 4; p = p + 1) begin
          if (stage_valid[k][g] && link_write_tail[p] && link_write_target[p*11 +: 11] == stage_entry[k][g*11 +: 11]) begin
            append[k][g] = 1'b1;
            append_entry[k][g] = link_write_next[p*11 +: 11];
          end
        end
      end
    end
  end

  always @(posedge clk) begin : stages
    integer k;
    integer g;
    if (reset) begin
      for (k = 0; k < 6; k = k + 1) begin
        stage_valid[k] <= 2'd0;
      end
    end else begin
      stage_valid[0] <= pick_valid;
      for (k = 1; k < 6; k = k + 1) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
    stage_stream[0] <= pick_stream;
    stage_entry[0] <= {pick_head[1], pick_head[0]};
    stage_next_valid[0] <= 2'd0;
    stage_next[0] <= 22'd0;
    for (k = 1; k < 6; k = k + 1) begin
      stage_stream[k] <= stage_stream[k-1];
      stage_entry[k] <= stage_entry[k-1];
      for (g = 0; g < 2; g = g + 1) begin
        stage_next_valid[k][g] <= stage_next_valid[k-1][g] || append[k-1][g];
        stage_next[k][g*11 +: 11] <= append[k-1][g] ? append_entry[k-1][g] : stage_next[k-1][g*11 +: 11];
      end
    end
  end

  assign walk_bank = {stage_entry[3][21:19], stage_entry[3][10:8]};
  assign check_valid = stage_valid[4];
  assign check_stream = stage_stream[4];
  assign check_entry = stage_entry[4];
  assign result_valid = stage_valid[5];
  assign result_entry = stage_entry[5];
  assign result_next_valid = stage_next_valid[5];
  assign result_next = stage_next[5];

  // invariants
  always @(posedge clk) begin : invariants
    integer g;
    integer j;
    integer k;
    integer m;
    if (!reset) begin
      assert (!(grant_valid == 2'b11 && grant_bank[2:0] == grant_bank[5:3]));
      for (g = 0; g < 2; g = g + 1) begin
        assert (!(grant_valid[g] && !grant_banks[grant_bank[g*3 +: 3]]));
      end
      assert ($countones(grant_banks) == $countones(grant_valid));
      assert (!(pick_valid == 2'b11 && pick_stream[6:0] == pick_stream[13:7]));
      for (g = 0; g < 2; g = g + 1) begin
        assert (credit[g] <= 4'd10 + {3'd0, grant_valid[g]});
        assert (!(pick_valid[g] && !credit_ok[g]));
      end
      for (j = 0; j < 12; j = j + 1) begin
        for (m = j + 1; m < 12; m = m + 1) begin
          assert (!(stage_valid[j/2][j%2] && stage_valid[m/2][m%2] && stage_stream[j/2][(j%2)*7 +: 7] == stage_stream[m/2][(m%2)*7 +: 7]));
        end
      end
      for (k = 0; k < 6; k = k + 1) begin
        assert (!(stage_valid[k] == 2'b11 && stage_entry[k][10:8] == stage_entry[k][21:19]));
      end
    end
  end

endmodule
