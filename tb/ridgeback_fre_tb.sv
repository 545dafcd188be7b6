`timescale 1ns / 1ps

module ridgeback_fre_tb;

  import fre_reference_pkg::*;

  localparam int PORTS = 4;
  localparam int WATCHDOG_CYCLES = 6000;
  localparam logic [35:0] BOGUS_PAGE = 36'hbad_0bad_0;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00c;
  localparam logic [11:0] REG_PARKED_STREAMS = 12'h010;
  localparam logic [11:0] REG_PARKED_BEATS = 12'h020;
  localparam logic [11:0] REG_REPLAYED_BEATS = 12'h024;
  localparam logic [11:0] REG_FAULT_RECORDS = 12'h028;
  localparam logic [11:0] REG_RESUMES = 12'h02c;
  localparam logic [11:0] REG_RESUMES_DROPPED = 12'h030;
  localparam logic [11:0] REG_SQUASHED_BEATS = 12'h034;
  localparam logic [11:0] REG_STALL_CYCLES = 12'h038;

  // ports of the block
  logic clk;
  logic rst_n;
  logic rst_axil_n;
  logic half_rate_phase;
  logic park_valid [PORTS];
  wire park_ready [PORTS];
  logic [319:0] park_beat [PORTS];
  wire [MAX_STREAMS-1:0] parked;
  wire replay_valid [2];
  logic replay_ready [2];
  wire [319:0] replay_beat [2];
  wire fault_valid;
  logic fault_ready;
  wire [127:0] fault_record;
  logic resume_valid;
  wire resume_ready;
  logic [63:0] resume_cmd;
  logic axil_awvalid;
  wire axil_awready;
  logic [11:0] axil_awaddr;
  logic axil_wvalid;
  wire axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  wire axil_bvalid;
  logic axil_bready;
  wire [1:0] axil_bresp;
  logic axil_arvalid;
  wire axil_arready;
  logic [11:0] axil_araddr;
  wire axil_rvalid;
  logic axil_rready;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  ridgeback_fre dut (
    .clk(clk),
    .rst_n(rst_n),
    .rst_axil_n(rst_axil_n),
    .half_rate_phase(half_rate_phase),
    .park0_valid(park_valid[0]),
    .park0_ready(park_ready[0]),
    .park0_beat(park_beat[0]),
    .park1_valid(park_valid[1]),
    .park1_ready(park_ready[1]),
    .park1_beat(park_beat[1]),
    .park2_valid(park_valid[2]),
    .park2_ready(park_ready[2]),
    .park2_beat(park_beat[2]),
    .park3_valid(park_valid[3]),
    .park3_ready(park_ready[3]),
    .park3_beat(park_beat[3]),
    .parked(parked),
    .replay0_valid(replay_valid[0]),
    .replay0_ready(replay_ready[0]),
    .replay0_beat(replay_beat[0]),
    .replay1_valid(replay_valid[1]),
    .replay1_ready(replay_ready[1]),
    .replay1_beat(replay_beat[1]),
    .fault_valid(fault_valid),
    .fault_ready(fault_ready),
    .fault_record(fault_record),
    .resume_valid(resume_valid),
    .resume_ready(resume_ready),
    .resume_cmd(resume_cmd),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  fre_reference reference;

  // run state
  string test_name;
  int seed;
  longint cyc;
  int errors;
  bit finished;
  longint last_progress;
  longint cycle_limit;
  bit checks_on;
  bit axil_checks_on;
  event sampled;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL cycle %0d: %s", cyc - 1, message);
  endfunction

  // clock
  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 1'b0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // values for the next cycle, applied at the falling edge
  logic nxt_rst_n;
  logic nxt_rst_axil_n;
  logic nxt_half_rate_phase;
  logic nxt_park_valid [PORTS];
  logic [319:0] nxt_park_beat [PORTS];
  logic nxt_replay_ready [2];
  logic nxt_fault_ready;
  logic nxt_resume_valid;
  logic [63:0] nxt_resume_cmd;
  logic nxt_axil_awvalid;
  logic [11:0] nxt_axil_awaddr;
  logic nxt_axil_wvalid;
  logic [31:0] nxt_axil_wdata;
  logic [3:0] nxt_axil_wstrb;
  logic nxt_axil_bready;
  logic nxt_axil_arvalid;
  logic [11:0] nxt_axil_araddr;
  logic nxt_axil_rready;

  // reset pin history, in cycles whose falling edge moved the pin
  longint core_fall;
  longint core_rise;
  longint axil_fall;
  longint axil_rise;
  bit core_pin_low;
  bit axil_pin_low;
  int axil_edges_since_fall;
  int axil_edges_since_rise;
  int core_axil_edges;
  bit phase_glitch;

  always @(negedge clk) begin
    if (rst_n && !nxt_rst_n) begin
      core_fall = cyc;
      core_pin_low = 1;
      core_axil_edges = 0;
    end
    if (!rst_n && nxt_rst_n) begin
      core_rise = cyc;
      core_pin_low = 0;
    end
    if (rst_axil_n && !nxt_rst_axil_n) begin
      axil_fall = cyc;
      axil_pin_low = 1;
      axil_edges_since_fall = 0;
    end
    if (!rst_axil_n && nxt_rst_axil_n) begin
      axil_rise = cyc;
      axil_pin_low = 0;
      axil_edges_since_rise = 0;
    end
    rst_n = nxt_rst_n;
    rst_axil_n = nxt_rst_axil_n;
    half_rate_phase = nxt_half_rate_phase;
    for (int p = 0; p < PORTS; p++) begin
      park_valid[p] = nxt_park_valid[p];
      park_beat[p] = nxt_park_beat[p];
    end
    replay_ready[0] = nxt_replay_ready[0];
    replay_ready[1] = nxt_replay_ready[1];
    fault_ready = nxt_fault_ready;
    resume_valid = nxt_resume_valid;
    resume_cmd = nxt_resume_cmd;
    axil_awvalid = nxt_axil_awvalid;
    axil_awaddr = nxt_axil_awaddr;
    axil_wvalid = nxt_axil_wvalid;
    axil_wdata = nxt_axil_wdata;
    axil_wstrb = nxt_axil_wstrb;
    axil_bready = nxt_axil_bready;
    axil_arvalid = nxt_axil_arvalid;
    axil_araddr = nxt_axil_araddr;
    axil_rready = nxt_axil_rready;
  end

  // core ports accept nothing from the cycle after the request until the reset has been applied
  function automatic bit core_blocked(longint t);
    if (core_fall < -1000)
      return 0;
    if (t < core_fall + 3)
      return 0;
    if (core_pin_low || core_rise < core_fall)
      return 1;
    return t <= core_rise + 4;
  endfunction

  // core reset requested, applied or still releasing
  function automatic bit core_resetting(longint t);
    if (core_fall < -1000)
      return 0;
    if (t < core_fall)
      return 0;
    if (core_pin_low || core_rise < core_fall)
      return 1;
    return t <= core_rise + 12;
  endfunction

  // traffic knobs
  int active_streams;
  int first_stream;
  int request_permille;
  int requests_per_cycle;
  int miss_permille;
  int write_permille;
  int faulted_page_permille;
  bit divert_all;
  bit generate_on;
  bit flood_on;
  int pending_limit;
  int buffer_limit;
  int replay_ready_permille [2];
  int fault_ready_permille;
  bit host_auto;
  int host_delay_min;
  int host_delay_max;
  int bogus_permille;
  int duplicate_permille;
  int stale_permille;
  bit idle_noise;
  logic [35:0] miss_pages [$];
  logic [35:0] clean_pages [$];

  // translation model
  fre_request_store requests;
  longint last_miss_taken [logic [35:0]];
  longint last_resume_of_page [logic [35:0]];
  bit offer_valid [PORTS];
  request_t offer [PORTS];
  int flood_stream [PORTS];
  int offers_of_stream [MAX_STREAMS];
  int transfers_now [MAX_STREAMS];
  int transfers_before [MAX_STREAMS];
  longint unsigned east_queue [MAX_STREAMS][$];
  logic [MAX_STREAMS-1:0] parked_seen;
  longint unsigned direct_requests;
  longint unsigned park_transfers;
  longint unsigned replay_transfers;
  longint park_cycle_of [longint unsigned];
  longint replay_cycle_of [longint unsigned];
  int replay_port_of [longint unsigned];
  int replays_of_stream [MAX_STREAMS];

  function automatic logic [35:0] random_page(bit miss);
    if (miss || (faulted_page_permille > 0 && $urandom_range(0, 999) < faulted_page_permille))
      return miss_pages[$urandom_range(0, miss_pages.size() - 1)];
    return clean_pages[$urandom_range(0, clean_pages.size() - 1)];
  endfunction

  function automatic void generate_requests();
    if (!generate_on || requests.total >= pending_limit || reference.pending_beats() > buffer_limit)
      return;
    for (int k = 0; k < requests_per_cycle; k++)
      if ($urandom_range(0, 999) < request_permille) begin
        int stream = first_stream + $urandom_range(0, active_streams - 1);
        bit miss = $urandom_range(0, 999) < miss_permille;
        bit write = $urandom_range(0, 999) < write_permille;
        void'(requests.push(stream % stream_count, miss, write, random_page(miss), divert_all, -1, 0));
      end
  endfunction

  // east merge: every request of a stream arrives in issue order
  function automatic void east_arrival(int stream, longint unsigned id, string source);
    if (east_queue[stream].size() == 0) begin
      fail($sformatf("east merge: stream %0d request id %0d arrived from %s, no request of the stream was outstanding",
                     stream, id, source));
      return;
    end
    if (east_queue[stream][0] != id) begin
      int position = -1;
      foreach (east_queue[stream][k])
        if (east_queue[stream][k] == id)
          position = k;
      fail($sformatf("east merge: stream %0d request id %0d arrived from %s ahead of older request id %0d (%0d older outstanding)",
                     stream, id, source, east_queue[stream][0], position));
      if (position > 0) begin
        east_queue[stream].delete(position);
        return;
      end
    end
    void'(east_queue[stream].pop_front());
  endfunction

  // payload of a port while its valid is low
  function automatic logic [319:0] noise_beat();
    logic [319:0] beat;
    for (int w = 0; w < 10; w++)
      beat[w * 32 +: 32] = $urandom();
    return beat;
  endfunction

  // offers for the next cycle; direct requests leave in that cycle
  function automatic void translation_decide(longint next_cycle);
    int last_port [MAX_STREAMS];
    int placed [MAX_STREAMS];
    int start;
    for (int s = 0; s < stream_count; s++) begin
      last_port[s] = -1;
      placed[s] = 0;
    end
    start = $urandom_range(0, stream_count - 1);
    for (int k = 0; k < stream_count; k++) begin
      int s = (start + k) % stream_count;
      int issued = 0;
      while (requests.pending[s].size() > 0 && issued < PORTS) begin
        request_t request = requests.pending[s][0];
        int guard = offers_of_stream[s] + transfers_now[s] + transfers_before[s];
        bit must_park = request.miss || request.force_divert || guard > 0 || placed[s] > 0 || parked_seen[s];
        if (request.not_before > next_cycle)
          break;
        if (request.miss && !request.force_divert && last_resume_of_page.exists(beat_page(request.beat))
            && next_cycle - last_resume_of_page[beat_page(request.beat)] < 8)
          break;
        if (core_resetting(next_cycle) && !must_park)
          break;
        if (must_park) begin
          int port = -1;
          if (offers_of_stream[s] > 0)
            break;
          for (int p = last_port[s] + 1; p < PORTS; p++)
            if (!offer_valid[p] && (request.force_port < 0 || request.force_port == p)) begin
              port = p;
              break;
            end
          if (port < 0)
            break;
          offer_valid[port] = 1;
          offer[port] = request;
          if (reference.trace)
            $display("trace %0d: offer id %0d stream %0d miss %0d page %h on park%0d", next_cycle, request.id, s, request.miss, beat_page(request.beat), port);
          last_port[s] = port;
          placed[s]++;
          east_queue[s].push_back(request.id);
        end else begin
          east_queue[s].push_back(request.id);
          east_arrival(s, request.id, "translation (direct)");
          direct_requests++;
          last_progress = next_cycle;
        end
        void'(requests.pending[s].pop_front());
        requests.total--;
        issued++;
      end
    end

    // full rate: every free port gets a new beat on a stream drawn at random, and several ports may
    // carry one stream in port order. a beat still waits while an older one of its stream is on offer
    // from an earlier cycle, because each ready may rise on its own after a stall
    if (flood_on && reference.pending_beats() <= buffer_limit)
      for (int p = 0; p < PORTS; p++) begin
        int s;
        if (offer_valid[p])
          continue;
        if (flood_stream[p] < 0)
          flood_stream[p] = (first_stream + $urandom_range(0, active_streams - 1)) % stream_count;
        s = flood_stream[p];
        if (offers_of_stream[s] > 0 || last_port[s] > p || requests.pending[s].size() > 0)
          continue;
        void'(requests.push(s, 0, $urandom_range(0, 999) < write_permille,
                            clean_pages[$urandom_range(0, clean_pages.size() - 1)], 1, p, 0));
        offer[p] = requests.pending[s].pop_back();
        requests.total--;
        offer_valid[p] = 1;
        east_queue[s].push_back(offer[p].id);
        last_port[s] = p;
        placed[s]++;
        flood_stream[p] = -1;
      end

    for (int s = 0; s < stream_count; s++)
      offers_of_stream[s] += placed[s];
    for (int p = 0; p < PORTS; p++) begin
      nxt_park_valid[p] = offer_valid[p];
      nxt_park_beat[p] = offer_valid[p] ? offer[p].beat : idle_noise ? noise_beat() : park_beat[p];
    end
  endfunction

  // host model
  typedef struct {
    longint due;
    logic [63:0] command;
    bit exact;
  } host_resume_t;

  host_resume_t host_queue [$];
  bit resume_offered;
  longint last_resume_offer;
  int park_ready_low_recent;
  int park_ready_low_run;
  longint unsigned records_taken_total;
  longint unsigned resumes_sent;
  longint unsigned bogus_sent;

  function automatic void host_schedule(logic [63:0] command, longint due, bit exact);
    host_resume_t item;
    int position = host_queue.size();
    item.due = due;
    item.command = command;
    item.exact = exact;
    for (int k = 0; k < host_queue.size(); k++)
      if (host_queue[k].due > due) begin
        position = k;
        break;
      end
    host_queue.insert(position, item);
  endfunction

  function automatic logic [63:0] resume_command(int index, logic [35:0] page);
    logic [63:0] command;
    command = {$urandom(), $urandom()};
    command[35:0] = page;
    command[39:36] = index[3:0];
    return command;
  endfunction

  logic [127:0] records_log [$];
  longint last_resume_transfer;
  bit host_ignores [logic [35:0]];

  function automatic void host_record(logic [127:0] record, longint t);
    records_taken_total++;
    records_log.push_back(record);
    if (records_log.size() > 64)
      void'(records_log.pop_front());
    if (!host_auto || host_ignores.exists(record[35:0]))
      return;
    begin
      longint due = t + $urandom_range(host_delay_min, host_delay_max);
      logic [63:0] command = resume_command(int'(record[39:36]), record[35:0]);
      host_schedule(command, due, 0);
      if ($urandom_range(0, 999) < duplicate_permille)
        host_schedule(command, due + $urandom_range(1, 12), 0);
      if ($urandom_range(0, 999) < bogus_permille)
        host_schedule(resume_command($urandom_range(0, 15), BOGUS_PAGE ^ 36'($urandom_range(0, 7))),
                      t + $urandom_range(1, 40), 0);
      if ($urandom_range(0, 999) < stale_permille && records_log.size() > 1) begin
        logic [127:0] old = records_log[$urandom_range(0, records_log.size() - 2)];
        host_schedule(resume_command(int'(old[39:36]), old[35:0]), t + $urandom_range(1, 200), 0);
      end
    end
  endfunction

  // a miss on the page still waiting for its park decision would make the outcome depend on when the decision falls
  function automatic bit page_settled(logic [35:0] page, longint next_cycle);
    for (int p = 0; p < PORTS; p++)
      if (offer_valid[p] && offer[p].miss && beat_page(offer[p].beat) == page)
        return 0;
    foreach (reference.a1_queue[k])
      if (reference.a1_queue[k].miss && reference.a1_queue[k].page == page)
        return 0;
    if (!last_miss_taken.exists(page))
      return 1;
    if (next_cycle - last_miss_taken[page] < 8)
      return 0;
    return park_ready_low_run >= 64 || !(park_ready_low_run > 0 && last_miss_taken[page] >= next_cycle - park_ready_low_run - 8);
  endfunction

  function automatic void host_decide(longint next_cycle);
    int choice = -1;
    if (resume_offered) begin
      nxt_resume_valid = 1;
      return;
    end
    nxt_resume_valid = 0;
    if (idle_noise)
      nxt_resume_cmd = {$urandom(), $urandom()};
    if (core_resetting(next_cycle) || host_queue.size() == 0)
      return;
    if (host_queue[0].exact) begin
      if (host_queue[0].due < next_cycle)
        fail($sformatf("host: resume %h could not be sent in cycle %0d as planned", host_queue[0].command, host_queue[0].due));
      if (host_queue[0].due > next_cycle)
        return;
      choice = 0;
    end else begin
      if (reference.table_blocked()) begin
        if (next_cycle - last_resume_offer < 4)
          return;
      end else if (park_ready_low_recent > 0 && park_ready_low_run < 64) begin
        return;
      end
      foreach (host_queue[k])
        if (host_queue[k].due <= next_cycle && !host_queue[k].exact && page_settled(host_queue[k].command[35:0], next_cycle)) begin
          choice = k;
          break;
        end
      if (choice < 0)
        return;
    end
    nxt_resume_valid = 1;
    nxt_resume_cmd = host_queue[choice].command;
    if (reference.trace)
      $display("trace %0d: resume offered %h", next_cycle, host_queue[choice].command[39:0]);
    last_resume_of_page[host_queue[choice].command[35:0]] = next_cycle;
    resume_offered = 1;
    last_resume_offer = next_cycle;
    host_queue.delete(choice);
  endfunction

  // AXI4-Lite master
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int order;
  } axil_command_t;

  typedef struct {
    bit done;
    bit aborted;
    bit address_taken;
    bit data_taken;
    bit write_landed;
    longint start_cycle;
    longint taken_cycle;
    logic [1:0] response;
    logic [31:0] read_data;
    logic [31:0] expected_data;
  } axil_result_t;

  axil_command_t axil_queue [$];
  int axil_queue_ids [$];
  axil_result_t axil_results [int];
  int axil_next_id;
  int axil_active_id;
  axil_command_t axil_active;
  bit axil_active_valid;
  bit axil_waiting_response;
  int axil_abort_id;
  int axil_ready_permille;
  longint unsigned axil_accesses;
  int axil_taken_as_readies_fall;
  int axil_write_order;

  // core register model
  typedef struct {
    longint from_cycle;
    int value;
  } endpoint_step_t;

  endpoint_step_t endpoint_history [$];
  int endpoint_now;
  bit phase_error_expected;
  longint phase_error_settle;

  function automatic int endpoint_at(longint cycle);
    int value = 0;
    longint latest = -NEVER;
    foreach (endpoint_history[k])
      if (endpoint_history[k].from_cycle <= cycle && endpoint_history[k].from_cycle >= latest) begin
        value = endpoint_history[k].value;
        latest = endpoint_history[k].from_cycle;
      end
    return value;
  endfunction

  function automatic void endpoint_set(int value, longint from_cycle);
    endpoint_step_t step;
    step.from_cycle = from_cycle;
    step.value = value;
    endpoint_history.push_back(step);
    if (endpoint_history.size() > 16)
      void'(endpoint_history.pop_front());
    endpoint_now = endpoint_at(NEVER);
  endfunction

  // a write reaches the core at the first clk edge after the edge that took it
  function automatic void axil_write_landed(axil_command_t command, longint t);
    if (command.address[11:2] == REG_CONTROL[11:2] && command.strobe[0])
      endpoint_set(int'(command.data[3:0]), t + 2);
    if (command.address[11:2] == REG_STATUS[11:2] && command.strobe[0] && command.data[0])
      phase_error_expected = 0;
  endfunction

  // readies fall at axil edge 3 after the pin, the reset acts at edge 4
  function automatic bit axil_transfer_forbidden(longint t);
    if (axil_pin_low && axil_edges_since_fall >= 4)
      return 1;
    if (!axil_pin_low && axil_rise > axil_fall && axil_rise > -1000 && axil_edges_since_rise <= 3)
      return 1;
    if (core_fall > -1000 && core_axil_edges >= 2 && (core_pin_low || core_rise < core_fall || t <= core_rise + 4))
      return 1;
    return 0;
  endfunction

  function automatic bit axil_slave_in_reset();
    if (axil_pin_low && axil_edges_since_fall >= 5)
      return 1;
    return !axil_pin_low && axil_rise > axil_fall && axil_rise > -1000 && axil_edges_since_rise <= 3;
  endfunction

  function automatic void axil_finish(int id, bit aborted);
    axil_results[id].done = 1;
    axil_results[id].aborted = aborted;
    axil_active_valid = 0;
    axil_waiting_response = 0;
  endfunction

  // one axil_clk edge: handshakes of cycle t
  function automatic void axil_edge(longint t);
    bit aw = axil_awvalid && axil_awready;
    bit w = axil_wvalid && axil_wready;
    bit ar = axil_arvalid && axil_arready;
    bit b = axil_bvalid && axil_bready;
    bit r = axil_rvalid && axil_rready;

    if (axil_pin_low)
      axil_edges_since_fall++;
    else
      axil_edges_since_rise++;
    if (core_fall > -1000 && t >= core_fall + 2)
      core_axil_edges++;

    if (!axil_checks_on)
      return;

    if (axil_transfer_forbidden(t) && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0))
      fail($sformatf("axil: ready high (aw %b w %b ar %b) while its reset or the core reset holds the slave (axil edge %0d after rst_axil_n %s in cycle %0d)",
                     axil_awready, axil_wready, axil_arready, axil_pin_low ? axil_edges_since_fall : axil_edges_since_rise,
                     axil_pin_low ? "fell" : "rose", axil_pin_low ? axil_fall : axil_rise));
    if ((aw || w || ar) && axil_transfer_forbidden(t))
      fail($sformatf("axil: %s%s%s taken while its reset or the core reset holds the readies low",
                     aw ? "awvalid " : "", w ? "wvalid " : "", ar ? "arvalid" : ""));
    if (axil_slave_in_reset() && (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0))
      fail($sformatf("axil: response on offer (bvalid %b rvalid %b) after the AXI4-Lite reset was applied (axil edge %0d after rst_axil_n %s in cycle %0d)",
                     axil_bvalid, axil_rvalid, axil_pin_low ? axil_edges_since_fall : axil_edges_since_rise,
                     axil_pin_low ? "fell" : "rose", axil_pin_low ? axil_fall : axil_rise));
    if (aw || w || ar || b || r)
      last_progress = t;
    if ((aw || w || ar) && axil_pin_low && axil_edges_since_fall == 3)
      axil_taken_as_readies_fall++;

    // responses of an access dropped by the AXI4-Lite reset
    if ((b || r) && axil_abort_id >= 0 && axil_edges_since_fall <= 4 && axil_fall > axil_rise - 1) begin
      axil_results[axil_abort_id].response = b ? axil_bresp : axil_rresp;
      axil_results[axil_abort_id].read_data = axil_rdata;
      b = 0;
      r = 0;
    end

    if (axil_active_valid) begin
      if (axil_active.write) begin
        if (aw)
          axil_results[axil_active_id].address_taken = 1;
        if (w)
          axil_results[axil_active_id].data_taken = 1;
        if ((aw || w) && axil_results[axil_active_id].address_taken && axil_results[axil_active_id].data_taken) begin
          axil_results[axil_active_id].write_landed = 1;
          axil_results[axil_active_id].taken_cycle = t;
          axil_write_landed(axil_active, t);
        end
        if (r)
          fail("axil: read response during a write");
        if (b) begin
          if (!axil_results[axil_active_id].write_landed)
            fail($sformatf("axil: write response to %h before address and data were both taken", axil_active.address));
          axil_results[axil_active_id].response = axil_bresp;
          axil_finish(axil_active_id, 0);
        end
      end else begin
        if (ar) begin
          axil_results[axil_active_id].address_taken = 1;
          axil_results[axil_active_id].taken_cycle = t;
        end
        if (b)
          fail("axil: write response during a read");
        if (r) begin
          if (!axil_results[axil_active_id].address_taken)
            fail($sformatf("axil: read response from %h before the address was taken", axil_active.address));
          axil_results[axil_active_id].response = axil_rresp;
          axil_results[axil_active_id].read_data = axil_rdata;
          axil_finish(axil_active_id, 0);
        end
      end
    end else begin
      if (aw || w || ar)
        fail("axil: transfer taken with no access in flight");
      if (b || r)
        fail($sformatf("axil: %s response with no access in flight", b ? "write" : "read"));
    end

    // reset drops the access in flight
    if (axil_pin_low && axil_edges_since_fall >= 3 && axil_active_valid) begin
      axil_abort_id = axil_active_id;
      axil_finish(axil_active_id, 1);
    end
    if (!axil_pin_low && axil_edges_since_rise > 4)
      axil_abort_id = -1;

    // next access
    if (!axil_active_valid && axil_queue.size() > 0 && !(axil_pin_low && axil_edges_since_fall >= 3)) begin
      axil_active = axil_queue.pop_front();
      axil_active_id = axil_queue_ids.pop_front();
      axil_active_valid = 1;
      axil_results[axil_active_id].start_cycle = t + 1;
      axil_accesses++;
    end

    // drive
    nxt_axil_awvalid = 0;
    nxt_axil_wvalid = 0;
    nxt_axil_arvalid = 0;
    if (axil_active_valid) begin
      axil_result_t result = axil_results[axil_active_id];
      if (axil_active.write) begin
        bit send_address = !result.address_taken && (axil_active.order != 2 || result.data_taken);
        bit send_data = !result.data_taken && (axil_active.order != 1 || result.address_taken);
        nxt_axil_awvalid = send_address;
        nxt_axil_awaddr = axil_active.address;
        nxt_axil_wvalid = send_data;
        nxt_axil_wdata = axil_active.data;
        nxt_axil_wstrb = axil_active.strobe;
      end else begin
        nxt_axil_arvalid = !result.address_taken;
        nxt_axil_araddr = axil_active.address;
      end
    end
    if (idle_noise) begin
      if (!nxt_axil_awvalid)
        nxt_axil_awaddr = 12'($urandom());
      if (!nxt_axil_wvalid) begin
        nxt_axil_wdata = $urandom();
        nxt_axil_wstrb = 4'($urandom());
      end
      if (!nxt_axil_arvalid)
        nxt_axil_araddr = 12'($urandom());
    end
    nxt_axil_bready = $urandom_range(0, 999) < axil_ready_permille;
    nxt_axil_rready = $urandom_range(0, 999) < axil_ready_permille;
  endfunction

  // protocol memory of the outputs
  bit replay_held [2];
  logic [319:0] replay_held_beat [2];
  bit record_held;
  logic [127:0] record_held_value;
  bit record_new;
  logic [MAX_STREAMS-1:0] expected_parked [3];
  longint park_ready_low_cycles;
  longint unexplained_stall_cycles;
  bit stall_episode;
  longint blocked_seen_since;

  function automatic logic [MAX_STREAMS-1:0] parked_now();
    logic [MAX_STREAMS-1:0] vector;
    for (int s = 0; s < stream_count; s++)
      vector[s] = reference.in_block[s] > 0;
    for (int s = stream_count; s < MAX_STREAMS; s++)
      vector[s] = 0;
    return vector;
  endfunction

  // reference counts of recent cycles, for register reads in mid-traffic
  localparam int HISTORY = 64;

  int core_epoch;
  longint history_cycle [HISTORY];
  int history_epoch [HISTORY];
  longint unsigned history_count [HISTORY][5];
  int history_streams [HISTORY];
  int history_pending [HISTORY];

  function automatic void history_record(longint t);
    int slot = int'(t % HISTORY);
    history_cycle[slot] = t;
    history_epoch[slot] = core_epoch;
    history_count[slot][0] = reference.parked_beats;
    history_count[slot][1] = reference.replayed_beats;
    history_count[slot][2] = reference.records_taken;
    history_count[slot][3] = reference.resumes_matched;
    history_count[slot][4] = reference.resumes_dropped;
    history_streams[slot] = $countones(parked_dut);
    history_pending[slot] = reference.pending_beats();
  endfunction

  // a core reset empties the block: beats inside never reach the east side
  function automatic void flush_core(longint t);
    core_epoch++;
    for (int s = 0; s < stream_count; s++)
      foreach (reference.stream_queue[s][k]) begin
        longint unsigned id = reference.stream_queue[s][k].id;
        foreach (east_queue[s][j])
          if (east_queue[s][j] == id) begin
            east_queue[s].delete(j);
            break;
          end
      end
    reference.core_reset(t);
    reference.retire_entries();
    host_queue.delete();
    resume_offered = 0;
    record_held = 0;
    replay_held[0] = 0;
    replay_held[1] = 0;
    for (int k = 0; k < 3; k++)
      expected_parked[k] = '0;
    endpoint_set(0, core_fall + 6);
    phase_error_expected = 0;
  endfunction

  // counts over a measured window of cycles
  longint window_first;
  longint window_last;
  longint unsigned window_parks;
  longint unsigned window_replays;
  int window_ready_low;
  int window_idle_ports;
  int window_shared_cycles;
  bit window_starved [MAX_STREAMS];

  function automatic void window_clear(longint first, longint last);
    window_first = first;
    window_last = last;
    window_parks = 0;
    window_replays = 0;
    window_ready_low = 0;
    window_idle_ports = 0;
    window_shared_cycles = 0;
    foreach (window_starved[s])
      window_starved[s] = 0;
  endfunction

  // one bank's link write queue under the credit rule, with the park ports in front of it
  // every beat listed in link_model_reads chains behind a tail in that bank, with the cycles in which
  // the word of its link is read, and no other beat writes a link there. the model's readies are
  // compared with the block's in every cycle
  localparam int LINK_QUEUE_DEPTH = 16;
  localparam int LINK_ROOM = 4;

  bit link_model_on;
  bit link_model_head [PORTS];
  bit link_model_skid [PORTS];
  bit link_model_held [PORTS];
  bit link_model_ready [PORTS];
  longint unsigned link_model_head_id [PORTS];
  longint unsigned link_model_skid_id [PORTS];
  longint link_model_reads [longint unsigned][$];
  longint unsigned link_model_queue [$];
  longint unsigned link_model_pending [$];
  bit link_model_sent;
  int link_model_fullest;
  int link_model_holds;
  int link_model_hold_sizes [$];
  int link_model_stalls;
  int link_model_mismatches;

  function automatic void link_model_start();
    for (int p = 0; p < PORTS; p++) begin
      link_model_head[p] = 0;
      link_model_skid[p] = 0;
      link_model_held[p] = 0;
      link_model_ready[p] = 1;
    end
    link_model_reads.delete();
    link_model_queue.delete();
    link_model_pending.delete();
    link_model_sent = 0;
    link_model_fullest = 0;
    link_model_holds = 0;
    link_model_hold_sizes.delete();
    link_model_stalls = 0;
    link_model_mismatches = 0;
    link_model_on = 1;
  endfunction

  function automatic bit link_model_idle();
    for (int p = 0; p < PORTS; p++)
      if (link_model_head[p] || !link_model_ready[p])
        return 0;
    return link_model_queue.size() == 0 && link_model_pending.size() == 0 && !link_model_sent;
  endfunction

  function automatic void link_model_step(longint t);
    bit any_held = 0;
    bit stall = 0;
    bit roomy;
    bit read_now = 0;
    bit take [PORTS];
    bit differ = 0;
    for (int p = 0; p < PORTS; p++) begin
      any_held |= link_model_held[p];
      differ |= (park_ready[p] === 1'b1) != link_model_ready[p];
    end
    if (differ) begin
      link_model_mismatches++;
      if (link_model_mismatches <= 3)
        fail($sformatf("link credits: park readies %b%b%b%b (park3 to park0), the credit rule gives %b%b%b%b with %0d writes queued, %0d in the A1 register and %0d sent the cycle before",
                       park_ready[3], park_ready[2], park_ready[1], park_ready[0], link_model_ready[3], link_model_ready[2],
                       link_model_ready[1], link_model_ready[0], link_model_queue.size(), link_model_pending.size(),
                       link_model_sent));
    end

    // decision
    roomy = LINK_QUEUE_DEPTH - link_model_queue.size() - link_model_sent - link_model_pending.size() >= LINK_ROOM;
    for (int p = 0; p < PORTS; p++) begin
      bit eligible = link_model_head[p] && (!any_held || link_model_held[p]);
      take[p] = eligible && roomy;
      link_model_held[p] = eligible && !roomy;
      stall |= link_model_held[p];
    end
    link_model_stalls += stall;

    // the head write waits while its word is read, then the A1 register's writes go in
    if (link_model_queue.size() > 0) begin
      longint reads [$] = link_model_reads[link_model_queue[0]];
      foreach (reads[k])
        read_now |= reads[k] == t;
    end
    link_model_holds += read_now;
    if (read_now)
      link_model_hold_sizes.push_back(link_model_queue.size());
    link_model_sent = link_model_queue.size() > 0 && !read_now;
    if (link_model_sent)
      void'(link_model_queue.pop_front());
    foreach (link_model_pending[k])
      link_model_queue.push_back(link_model_pending[k]);
    link_model_pending.delete();
    for (int p = 0; p < PORTS; p++)
      if (take[p] && link_model_reads.exists(link_model_head_id[p]))
        link_model_pending.push_back(link_model_head_id[p]);
    if (link_model_queue.size() > link_model_fullest)
      link_model_fullest = link_model_queue.size();

    // ingress and skid registers
    for (int p = 0; p < PORTS; p++) begin
      bit transfer = park_valid[p] && link_model_ready[p];
      bit head_kept = (link_model_head[p] && !take[p]) || link_model_skid[p];
      bit skid_kept = link_model_skid[p] && !take[p];
      if (link_model_skid[p] && take[p])
        link_model_head_id[p] = link_model_skid_id[p];
      if (transfer && !head_kept)
        link_model_head_id[p] = offer[p].id;
      if (transfer && head_kept)
        link_model_skid_id[p] = offer[p].id;
      link_model_head[p] = head_kept || transfer;
      link_model_skid[p] = skid_kept || (transfer && head_kept);
      link_model_ready[p] = !stall && !link_model_skid[p];
    end
  endfunction

  logic hrp_previous;
  logic [MAX_STREAMS-1:0] parked_dut;

  // one clk edge
  always @(posedge clk) begin
    longint t;
    bit stall_now;
    bit stall_found;
    bit core_window;
    bit axil_now;
    int s;
    longint unsigned id;
    cyc = cyc + 1;
    t = cyc - 1;
    parked_dut = parked & ((MAX_STREAMS'(1) << stream_count) - 1);

    if (!finished) begin
      core_window = core_blocked(t);
      axil_now = hrp_previous;

      // resets in progress
      if (core_fall > -1000 && t == core_fall + 3)
        flush_core(t);

      // park ports; this cycle's readies show last cycle's stall
      stall_now = 0;
      stall_found = checks_on && !core_resetting(t);
      for (int p = 0; p < PORTS; p++) begin
        if (checks_on && !core_resetting(t) && park_ready[p] !== 1'b1)
          stall_now = 1;
        if (park_ready[p] === 1'b1)
          stall_found = 0;
      end
      reference.step(t - 1, stall_now || park_ready_low_recent > 0, stall_found);
      park_ready_low_recent = park_ready_low_recent > 0 ? park_ready_low_recent - 1 : 0;
      park_ready_low_run = stall_now ? park_ready_low_run + 1 : 0;
      for (int s = 0; s < stream_count; s++) begin
        transfers_before[s] = transfers_now[s];
        transfers_now[s] = 0;
      end
      if (link_model_on && checks_on)
        link_model_step(t);
      for (int p = 0; p < PORTS; p++) begin
        if (checks_on && core_window && park_ready[p] !== 1'b0)
          fail($sformatf("park%0d: ready not low while the core reset holds the port", p));
        if (park_valid[p] && park_ready[p] === 1'b1) begin
          s = offer[p].stream;
          if (checks_on && core_window)
            fail($sformatf("park%0d: beat of stream %0d taken while the core reset holds the port", p, s));
          if (!offer_valid[p])
            fail($sformatf("park%0d: transfer with no beat on offer", p));
          reference.park(park_beat[p], t);
          if (beat_miss(park_beat[p]))
            last_miss_taken[beat_page(park_beat[p])] = t;
          park_cycle_of[offer[p].id] = t;
          offer_valid[p] = 0;
          offers_of_stream[s]--;
          transfers_now[s]++;
          park_transfers++;
          last_progress = t;
        end
      end
      if (stall_now && reference.trace)
        $display("trace %0d: park ready %b%b%b%b, table blocked %0d, %0d beats inside", t, park_ready[3], park_ready[2], park_ready[1], park_ready[0], reference.table_blocked(), reference.pending_beats());
      if (stall_now) begin
        park_ready_low_recent = 3;
        park_ready_low_cycles++;
        if (!reference.table_blocked())
          unexplained_stall_cycles++;
      end
      if (reference.table_blocked()) begin
        if (blocked_seen_since < 0)
          blocked_seen_since = t;
        if (t - blocked_seen_since >= 3 && t - reference.last_resume_act > 4 && checks_on && !core_resetting(t))
          for (int p = 0; p < PORTS; p++)
            if (park_ready[p] !== 1'b0)
              fail($sformatf("park%0d: ready high while the fault table is full and a miss has waited since cycle %0d",
                             p, blocked_seen_since));
      end else begin
        blocked_seen_since = -1;
      end

      // replay ports
      for (int p = 0; p < 2; p++) begin
        if (checks_on && !core_resetting(t) && replay_held[p] && !(replay_valid[p] === 1'b1 && replay_beat[p] === replay_held_beat[p]))
          fail($sformatf("replay%0d: beat withdrawn or changed before it was taken", p));
        if (checks_on && core_window && replay_valid[p] === 1'b1)
          fail($sformatf("replay%0d: valid while the core reset holds the port", p));
        replay_held[p] = replay_valid[p] === 1'b1 && !replay_ready[p];
        replay_held_beat[p] = replay_beat[p];
        if (checks_on && replay_valid[p] === 1'b1 && replay_ready[p]) begin
          id = beat_id(replay_beat[p]);
          s = beat_stream_raw(replay_beat[p]) % stream_count;
          reference.replay(replay_beat[p], p, t);
          replay_cycle_of[id] = t;
          replay_port_of[id] = p;
          replays_of_stream[s]++;
          east_arrival(s, id, $sformatf("replay%0d", p));
          replay_transfers++;
          if (t >= window_first && t <= window_last)
            window_replays++;
          last_progress = t;
        end
      end

      // measured window
      if (t >= window_first && t <= window_last) begin
        bit shared;
        shared = 0;
        for (int p = 0; p < PORTS; p++) begin
          if (park_valid[p] !== 1'b1)
            window_idle_ports++;
          else if (park_ready[p] === 1'b1)
            window_parks++;
        end
        for (int s = 0; s < stream_count; s++) begin
          shared |= transfers_now[s] > 1;
          if (reference.in_block[s] == 0)
            window_starved[s] = 1;
        end
        window_shared_cycles += shared;
        window_ready_low += stall_now;
      end

      // fault port
      if (checks_on) begin
        if (!core_resetting(t) && record_held && !(fault_valid === 1'b1 && fault_record === record_held_value))
          fail("fault port: record withdrawn or changed before it was taken");
        if (core_window && fault_valid === 1'b1)
          fail("fault port: valid while the core reset holds the port");
        if (fault_valid === 1'b1 && (!record_held || record_new)) begin
          if (!core_window)
            reference.record_offered(fault_record, t, endpoint_at(t - 1));
        end
        record_new = 0;
        if (fault_valid === 1'b1 && fault_ready) begin
          if (reference.trace)
            $display("trace %0d: record taken index %0d page %h stream %0d write %0d sequence %0d", t, fault_record[39:36], fault_record[35:0], fault_record[46:40], fault_record[47], fault_record[59:52]);
          reference.record_taken(fault_record, t);
          host_record(fault_record, t);
          last_progress = t;
          record_held = 0;
          record_new = 1;
        end else begin
          record_held = fault_valid === 1'b1;
          record_held_value = fault_record;
          if (!record_held)
            record_new = 1;
        end
      end

      // resume port
      if (resume_valid && resume_ready === 1'b1) begin
        if (checks_on && core_window)
          fail("resume port: command taken while the core reset holds the port");
        reference.resume(resume_cmd, t);
        last_resume_transfer = t;
        resume_offered = 0;
        resumes_sent++;
        last_progress = t;
      end
      if (checks_on && resume_ready !== 1'b1 && !core_resetting(t))
        fail("resume port: resume_ready low while the core is out of reset");
      if (checks_on && resume_ready !== 1'b0 && core_window)
        fail("resume port: resume_ready not low while the core reset holds the port");

      // parked vector, exact in every cycle outside a core reset
      if (checks_on && !(core_fall > -1000 && t >= core_fall + 3 && t <= core_fall + 7)) begin
        if (parked_dut !== expected_parked[1])
          for (int s = 0; s < stream_count; s++)
            if (parked_dut[s] !== expected_parked[1][s])
              fail($sformatf("parked[%0d] is %b, expected %b (stream has %0d beats inside; the rule looks two cycles back)",
                             s, parked_dut[s], expected_parked[1][s], reference.in_block[s]));
      end
      expected_parked[1] = expected_parked[0];
      expected_parked[0] = parked_now();
      parked_seen = parked_dut;
      history_record(t);

      // AXI4-Lite
      if (axil_now)
        axil_edge(t);

      // phase
      if (checks_on && hrp_previous === half_rate_phase) begin
        phase_error_expected = 1;
        phase_error_settle = t + 6;
      end

      // next cycle
      nxt_half_rate_phase = phase_glitch ? half_rate_phase : !half_rate_phase;
      hrp_previous = half_rate_phase;
      host_decide(t + 1);
      generate_requests();
      translation_decide(t + 1);
      for (int p = 0; p < 2; p++)
        nxt_replay_ready[p] = $urandom_range(0, 999) < replay_ready_permille[p];
      nxt_fault_ready = $urandom_range(0, 999) < fault_ready_permille;

      // watchdog
      if (axil_active_valid && axil_results[axil_active_id].start_cycle < t - 400) begin
        fail($sformatf("axil: %s of %h not completed in 400 cycles", axil_active.write ? "write" : "read", axil_active.address));
        abort_run("axil");
      end
      if (checks_on && t - last_progress > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no transfer on any port for %0d cycles", WATCHDOG_CYCLES));
        abort_run("watchdog");
      end
      if (t > cycle_limit) begin
        fail($sformatf("run exceeded %0d cycles", cycle_limit));
        abort_run("cycle limit");
      end
    end
    -> sampled;
  end

  // sequencer primitives
  task automatic wait_cycles(int count);
    repeat (count) @(sampled);
  endtask

  // beats of stopped streams that a test keeps in the buffer
  int kept_beats;
  logic [MAX_STREAMS-1:0] kept_streams;

  function automatic bit block_idle();
    if (requests.total > 0 || reference.pending_beats() > kept_beats || (parked_dut & ~kept_streams) !== '0)
      return 0;
    for (int p = 0; p < PORTS; p++)
      if (offer_valid[p])
        return 0;
    if (fault_valid === 1'b1 || resume_offered)
      return 0;
    return 1;
  endfunction

  task automatic wait_idle(int timeout, string what);
    int quiet = 0;
    int waited = 0;
    while (quiet < 6) begin
      @(sampled);
      last_progress = cyc;
      waited++;
      if (block_idle() && host_queue.size() == 0)
        quiet++;
      else
        quiet = 0;
      if (waited > timeout) begin
        fail($sformatf("%s: block did not drain in %0d cycles (%0d beats inside, %0d requests waiting, %0d resumes queued)",
                       what, timeout, reference.pending_beats(), requests.total, host_queue.size()));
        abort_run("drain");
        return;
      end
    end
  endtask

  function automatic int axil_issue(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    axil_command_t command;
    int id = axil_next_id;
    axil_result_t blank;
    axil_next_id++;
    command.write = write;
    command.address = address;
    command.data = data;
    command.strobe = strobe;
    command.order = axil_write_order >= 0 ? axil_write_order : $urandom_range(0, 2);
    blank.done = 0;
    blank.aborted = 0;
    blank.address_taken = 0;
    blank.data_taken = 0;
    blank.write_landed = 0;
    blank.taken_cycle = -1;
    blank.response = 2'bxx;
    blank.read_data = 'x;
    blank.expected_data = 'x;
    blank.start_cycle = -1;
    axil_results[id] = blank;
    axil_queue.push_back(command);
    axil_queue_ids.push_back(id);
    return id;
  endfunction

  task automatic axil_wait(int id, output axil_result_t result);
    while (!axil_results[id].done)
      @(sampled);
    result = axil_results[id];
    axil_results.delete(id);
  endtask

  task automatic axil_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                             output axil_result_t result);
    int id = axil_issue(write, address, data, strobe);
    axil_wait(id, result);
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axil_result_t result;
    axil_access(0, address, 0, 0, result);
    data = result.read_data;
    response = result.response;
  endtask

  task automatic axil_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                            output logic [1:0] response);
    axil_result_t result;
    axil_access(1, address, data, strobe, result);
    response = result.response;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== 2'b00)
      fail($sformatf("axil: read of %s (%h) gave resp %0d, expected OKAY", name, address, response));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("axil: %s reads %h, expected %h (mask %h)", name, data, expected, mask));
  endtask

  task automatic write_control(int endpoint);
    logic [1:0] response;
    axil_write(REG_CONTROL, 32'(endpoint), 4'b0001, response);
    if (response !== 2'b00)
      fail($sformatf("axil: write of CONTROL gave resp %0d", response));
  endtask

  // registers against the reference while nothing moves
  task automatic check_registers(string where);
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] addresses [$];
    logic [31:0] expected [$];
    logic [31:0] masks [$];
    int in_use = reference.entries_in_use();
    int free_entries = BUFFER_ENTRIES - reference.pending_beats();
    wait_cycles(4);
    addresses = '{REG_ID, REG_PARAMS, REG_CONTROL, REG_STATUS, REG_PARKED_STREAMS, REG_PARKED_BEATS,
                  REG_REPLAYED_BEATS, REG_FAULT_RECORDS, REG_RESUMES, REG_RESUMES_DROPPED,
                  REG_SQUASHED_BEATS, REG_STALL_CYCLES};
    expected = '{32'h46524501, {8'd0, 8'd16, 8'd8, 8'(stream_count)}, 32'(endpoint_now),
                 {4'd0, 12'(free_entries), 3'd0, 5'(in_use), 6'd0, 1'b0, phase_error_expected}, 0,
                 32'(reference.parked_beats), 32'(reference.replayed_beats), 32'(reference.records_taken),
                 32'(reference.resumes_matched), 32'(reference.resumes_dropped), 0, 0};
    masks = '{'1, 32'h00ff_ffff, 32'hf, 32'h0fff_1f03, '1, '1, '1, '1, '1, '1, 0, 0};
    if (phase_error_settle >= cyc)
      masks[3] = 32'h0fff_1f02;
    foreach (addresses[k]) begin
      axil_read(addresses[k], data, response);
      if (response !== 2'b00)
        fail($sformatf("axil: read of %h at %s gave resp %0d, expected OKAY", addresses[k], where, response));
      else if ((data & masks[k]) !== (expected[k] & masks[k]))
        fail($sformatf("axil: register %h reads %h at %s, expected %h (mask %h)", addresses[k], data, where, expected[k], masks[k]));
      if (addresses[k] == REG_SQUASHED_BEATS)
        squashed_read = data;
      if (addresses[k] == REG_STALL_CYCLES)
        stall_read = data;
    end
    if (stall_read > park_ready_low_cycles)
      fail($sformatf("STALL_CYCLES %0d exceeds the %0d cycles in which park ready was low", stall_read, park_ready_low_cycles));
    // a miss that waited in a skid register is counted from one cycle early here
    if (stall_read + reference.table_stalled_beats < reference.table_stall_cycles)
      fail($sformatf("STALL_CYCLES %0d is below the %0d cycles in which a miss waited for a free table entry, less one for each of %0d misses",
                     stall_read, reference.table_stall_cycles, reference.table_stalled_beats));
    $display("cycle %0d: registers checked at %s (parked %0d, replayed %0d, records %0d, resumes %0d, dropped %0d, squashed %0d, stall cycles %0d)",
             cyc, where, reference.parked_beats, reference.replayed_beats, reference.records_taken,
             reference.resumes_matched, reference.resumes_dropped, squashed_read, stall_read);
  endtask

  logic [31:0] squashed_read;
  logic [31:0] stall_read;

  task automatic check_access_rules();
    logic [31:0] data;
    logic [1:0] response;
    int previous_endpoint = endpoint_now;
    axil_read(12'h014, data, response);
    if (response !== 2'b10)
      fail($sformatf("axil: read of unlisted 0x014 gave resp %0d, expected SLVERR", response));
    axil_read(12'hffc, data, response);
    if (response !== 2'b10)
      fail($sformatf("axil: read of unlisted 0xffc gave resp %0d, expected SLVERR", response));
    axil_write(12'h040, 32'h1, 4'hf, response);
    if (response !== 2'b10)
      fail($sformatf("axil: write of unlisted 0x040 gave resp %0d, expected SLVERR", response));
    axil_write(REG_ID, 32'h0, 4'hf, response);
    if (response !== 2'b00)
      fail($sformatf("axil: write of read-only ID gave resp %0d, expected OKAY", response));
    expect_read(REG_ID, 32'h46524501, '1, "ID after a write");
    axil_write(REG_PARKED_BEATS, 32'h0, 4'hf, response);
    axil_write(REG_CONTROL, 32'(previous_endpoint ^ 5), 4'b1110, response);
    expect_read(REG_CONTROL, 32'(previous_endpoint), 32'hf, "CONTROL after a write without strobe 0");
    write_control(previous_endpoint ^ 10);
    expect_read(REG_CONTROL, 32'(previous_endpoint ^ 10), 32'hf, "CONTROL");
  endtask

  // end of run
  longint unsigned min_replays;
  longint unsigned min_records;
  longint unsigned min_accesses;

  string abort_reason;
  bit abort_pending;

  function automatic void abort_run(string why);
    if (!abort_pending)
      abort_reason = why;
    abort_pending = 1;
  endfunction

  initial begin
    abort_pending = 0;
    abort_reason = "";
    wait (abort_pending);
    finish_run(abort_reason);
  end

  task automatic finish_run(string why);
    finished = 1;
    if (why == "drain")
      for (int s = 0; s < stream_count; s++)
        if (reference.in_block[s] > 0)
          $display("  stream %0d holds %0d beats, oldest id %0d parked in cycle %0d miss %0d page %h",
                   s, reference.in_block[s], reference.stream_queue[s][0].id,
                   reference.stream_queue[s][0].park_cycle, reference.stream_queue[s][0].miss,
                   reference.stream_queue[s][0].page);
    $display("summary: %0d cycles, parked %0d, replayed %0d, direct %0d, opened %0d, merged %0d, records %0d, resumes sent %0d, flushed %0d, axil accesses %0d, unexplained stall cycles %0d",
             cyc, park_transfers, replay_transfers, direct_requests, reference.total_opened, reference.total_merged,
             reference.total_records, resumes_sent, reference.total_flushed, axil_accesses, unexplained_stall_cycles);
    if (reference.stall_disagreements > 0)
      $display("park decisions where the model found a table stall and the block parked: %0d", reference.stall_disagreements);
    if (axil_taken_as_readies_fall > 0)
      $display("axil transfers taken at the edge where the readies fell: %0d", axil_taken_as_readies_fall);
    if (why != "")
      $display("BENCH FAIL: run stopped early (%s)", why);
    else if (errors + reference.errors > 0)
      $display("BENCH FAIL: %0d check failures", errors + reference.errors);
    else if (reference.total_replayed < min_replays || reference.total_records < min_records || axil_accesses < min_accesses)
      $display("BENCH FAIL: too little checked (replayed %0d of %0d, records %0d of %0d, accesses %0d of %0d)",
               reference.total_replayed, min_replays, reference.total_records, min_records, axil_accesses, min_accesses);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic end_test(string where);
    divert_all = 0;
    generate_on = 0;
    host_auto = 1;
    replay_ready_permille[0] = 1000;
    replay_ready_permille[1] = 1000;
    fault_ready_permille = 1000;
    host_delay_min = 2;
    host_delay_max = 20;
    answer_open_entries();
    wait_idle(8000, where);
    reference.check_records_complete(cyc);
    check_registers(where);
    finish_run("");
  endtask

  // resumes for entries whose record the host took but did not answer
  task automatic answer_open_entries();
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      int serial = reference.table_serial[i];
      if (serial >= 0 && reference.entries[serial].taken)
        host_schedule(resume_command(i, reference.entries[serial].page), cyc + 2 + i, 0);
    end
  endtask

  // defaults; a full buffer is left to the stall run, where no resume meets an undecided miss
  task automatic set_traffic_defaults();
    active_streams = 48;
    first_stream = 0;
    request_permille = 700;
    requests_per_cycle = 4;
    miss_permille = 150;
    write_permille = 300;
    faulted_page_permille = 100;
    requests.alias_permille = 0;
    divert_all = 0;
    generate_on = 0;
    flood_on = 0;
    pending_limit = 64;
    buffer_limit = 1200;
    replay_ready_permille[0] = 1000;
    replay_ready_permille[1] = 1000;
    fault_ready_permille = 1000;
    host_auto = 1;
    host_delay_min = 10;
    host_delay_max = 120;
    bogus_permille = 0;
    duplicate_permille = 0;
    stale_permille = 0;
    axil_ready_permille = 800;
  endtask

  function automatic void make_pages(int misses, int cleans);
    miss_pages.delete();
    clean_pages.delete();
    for (int k = 0; k < misses; k++) begin
      logic [35:0] page = {$urandom(), 4'($urandom())};
      if (k > 0 && k % 4 == 0)
        page = miss_pages[k - 1] ^ (36'd1 << $urandom_range(0, 35));
      miss_pages.push_back(page);
    end
    for (int k = 0; k < cleans; k++)
      clean_pages.push_back({$urandom(), 4'($urandom())} | 36'h8_0000_0000);
    foreach (miss_pages[k])
      miss_pages[k][35] = 0;
  endfunction

  // power-on
  task automatic power_on();
    logic [31:0] data;
    logic [1:0] response;
    nxt_rst_n = 0;
    nxt_rst_axil_n = 0;
    wait_cycles(12);
    nxt_rst_n = 1;
    nxt_rst_axil_n = 1;
    wait_cycles(8);
    checks_on = 1;
    wait_cycles(4);
    axil_checks_on = 1;
    last_progress = cyc;
    wait_cycles(8);

    // the traffic is sized by the stream count the block reports
    axil_read(REG_PARAMS, data, response);
    if (response !== 2'b00 || data[7:0] < 32 || data[7:0] > 128 || data[3:0] != 0 || data[23:8] !== 16'h1008) begin
      fail($sformatf("PARAMS reads %h (resp %0d), expected STREAMS a multiple of 16 from 32 to 128, 8 banks and 16 entries",
                     data, response));
      abort_run("params");
    end else begin
      stream_count = int'(data[7:0]);
    end
    if (active_streams > stream_count)
      active_streams = stream_count;
    $display("cycle %0d: PARAMS gives %0d streams", cyc, stream_count);
  endtask

  // one reset pulse in cycles, starting at the next falling edge
  task automatic reset_pulse(bit core, bit axil, int length);
    if (core)
      nxt_rst_n = 0;
    if (axil)
      nxt_rst_axil_n = 0;
    wait_cycles(length);
    if (core)
      nxt_rst_n = 1;
    if (axil)
      nxt_rst_axil_n = 1;
  endtask

  // isolated non-miss beat: park transfer to replay transfer
  task automatic isolated_latency(int stream, int port, output longint latency, output int replay_port);
    longint unsigned id;
    int waited = 0;
    wait_idle(3000, "latency");
    id = requests.push(stream, 0, $urandom_range(0, 1), clean_pages[$urandom_range(0, clean_pages.size() - 1)], 1, port, 0);
    while (!replay_cycle_of.exists(id)) begin
      @(sampled);
      waited++;
      if (waited > 200) begin
        fail($sformatf("latency: isolated beat id %0d of stream %0d not replayed in 200 cycles", id, stream));
        abort_run("latency");
      end
    end
    latency = replay_cycle_of[id] - park_cycle_of[id];
    replay_port = replay_port_of[id];
  endtask

  longint replay_latency;

  task automatic measure_latency(int count);
    longint latency;
    int port_count [2];
    port_count[0] = 0;
    port_count[1] = 0;
    replay_latency = -1;
    for (int k = 0; k < count; k++) begin
      int replay_port;
      isolated_latency($urandom_range(0, stream_count - 1), k % PORTS, latency, replay_port);
      port_count[replay_port]++;
      if (replay_latency < 0)
        replay_latency = latency;
      else if (latency != replay_latency)
        fail($sformatf("latency: isolated beat %0d replayed %0d cycles after its park transfer, the first took %0d",
                       k, latency, replay_latency));
    end
    $display("cycle %0d: park transfer to replay transfer of an isolated beat: %0d cycles over %0d beats (%0d on replay0, %0d on replay1)",
             cyc, replay_latency, count, port_count[0], port_count[1]);
  endtask

  // six beats of one stream alone, in every stream
  task automatic lone_stream_cadence();
    int gaps [longint];
    for (int stream = 0; stream < stream_count; stream++) begin
      longint unsigned ids [$];
      longint base;
      wait_idle(2000, "cadence");
      base = cyc + 3;
      for (int k = 0; k < 6; k++)
        ids.push_back(requests.push(stream, 0, 0, clean_pages[k % 4], 1, k % PORTS, base + k / PORTS));
      wait_replayed(ids[5], 200);
      for (int k = 1; k < 6; k++) begin
        longint gap = replay_cycle_of[ids[k]] - replay_cycle_of[ids[k - 1]];
        gaps[gap] = gaps.exists(gap) ? gaps[gap] + 1 : 1;
        if (gap != 7)
          fail($sformatf("stream %0d alone: beats %0d and %0d replayed %0d cycles apart, expected 7", stream, k - 1, k, gap));
      end
    end
    $display("cycle %0d: one stream alone, %0d streams, replay gaps of 7 cycles: %0d", cyc, stream_count,
             gaps.exists(7) ? gaps[7] : 0);
  endtask

  // each role picks the first stream after its own last pick: a lone stream goes to the leader,
  // and of beats released together the leader takes one and the follower another
  task automatic round_robin_order();
    for (int k = 0; k < 10; k++) begin
      longint unsigned lone;
      longint unsigned pair [2];
      longint unsigned trio [3];
      longint base;
      wait_idle(2000, "round-robin");
      lone = requests.push(3 + k, 0, 0, clean_pages[0], 1, 0, cyc + 3);
      wait_replayed(lone, 100);
      wait_idle(2000, "round-robin");

      // leader after 3+k, follower left at 10+k
      base = cyc + 3;
      pair[0] = requests.push(4 + k, 0, 0, clean_pages[1], 1, 0, base);
      pair[1] = requests.push(10 + k, 0, 0, clean_pages[2], 1, 1, base);
      wait_replayed(pair[0], 100);
      wait_replayed(pair[1], 100);
      wait_idle(2000, "round-robin");
      if (replay_cycle_of[pair[0]] != replay_cycle_of[pair[1]])
        fail($sformatf("round-robin: streams %0d and %0d released together replayed in cycles %0d and %0d, expected one cycle",
                       4 + k, 10 + k, replay_cycle_of[pair[0]], replay_cycle_of[pair[1]]));

      // leader takes 5+k, follower 20+k, and 22+k waits
      base = cyc + 3;
      trio[0] = requests.push(5 + k, 0, 0, clean_pages[1], 1, 0, base);
      trio[1] = requests.push(20 + k, 0, 0, clean_pages[2], 1, 1, base);
      trio[2] = requests.push(22 + k, 0, 0, clean_pages[3], 1, 2, base);
      foreach (trio[j])
        wait_replayed(trio[j], 100);
      if (replay_cycle_of[trio[0]] != replay_cycle_of[trio[1]] || replay_cycle_of[trio[2]] <= replay_cycle_of[trio[1]])
        fail($sformatf("round-robin: after picks of %0d and %0d, streams %0d, %0d and %0d replayed in cycles %0d, %0d and %0d; expected the first two together",
                       4 + k, 10 + k, 5 + k, 20 + k, 22 + k,
                       replay_cycle_of[trio[0]], replay_cycle_of[trio[1]], replay_cycle_of[trio[2]]));
    end
    $display("cycle %0d: round-robin order of both roles checked from 10 pointer positions", cyc);
  endtask

  // released streams against the round-robin rule, from the pointers the replay ports show
  task automatic round_robin_pointers(int trials);
    int pointer [2];
    longint unsigned pair [2];
    longint base;
    int matched [2] = '{0, 0};

    // a pair parked in one cycle lies in two banks, so each slot takes one of the two
    wait_idle(2000, "pointers");
    base = cyc + 3;
    pair[0] = requests.push(0, 0, 0, clean_pages[0], 1, 0, base);
    pair[1] = requests.push(1, 0, 0, clean_pages[1], 1, 1, base);
    wait_replayed(pair[0], 100);
    wait_replayed(pair[1], 100);
    if (replay_port_of[pair[0]] == replay_port_of[pair[1]] || replay_cycle_of[pair[0]] != replay_cycle_of[pair[1]])
      fail($sformatf("pointers: streams 0 and 1 released together replayed on ports %0d and %0d in cycles %0d and %0d",
                     replay_port_of[pair[0]], replay_port_of[pair[1]], replay_cycle_of[pair[0]], replay_cycle_of[pair[1]]));
    pointer[replay_port_of[pair[0]]] = 0;
    pointer[replay_port_of[pair[1]]] = 1;

    // eight streams parked over two cycles. with no reads the bank pointer turns by four a
    // cycle, so the eight heads take the eight banks and no follower search skips a bank
    for (int trial = 0; trial < trials; trial++) begin
      int streams [$];
      int ready [$];
      int slot [$];
      int cycle [$];
      longint unsigned ids [$];
      longint latest [2] = '{-1, -1};
      int fits = -1;
      string seen = "";
      while (streams.size() < 2 * PORTS) begin
        int stream = $urandom_range(0, stream_count - 1);
        if (!(stream inside {streams}))
          streams.push_back(stream);
      end
      wait_idle(2000, "pointers");
      base = cyc + 3;
      foreach (streams[k]) begin
        ids.push_back(requests.push(streams[k], 0, 0, clean_pages[k % 4], 1, k % PORTS, base + k / PORTS));
        ready.push_back(k / PORTS);
      end
      foreach (ids[k]) begin
        wait_replayed(ids[k], 200);
        if (park_cycle_of[ids[k]] != base + k / PORTS)
          fail($sformatf("pointers: beat of stream %0d parked in cycle %0d, planned %0d", streams[k],
                         park_cycle_of[ids[k]], base + k / PORTS));
        seen = {seen, $sformatf(" %0d:%0d@%0d", streams[k], replay_port_of[ids[k]], replay_cycle_of[ids[k]])};
      end

      // either slot may lead in the first cycle
      for (int leader = 0; leader < 2 && fits < 0; leader++) begin
        bit same = 1;
        round_robin_picks(pointer, leader, streams, ready, slot, cycle);
        foreach (ids[k])
          if (slot[k] != replay_port_of[ids[k]]
              || replay_cycle_of[ids[k]] - cycle[k] != replay_cycle_of[ids[0]] - cycle[0])
            same = 0;
        if (same)
          fits = leader;
      end
      if (fits < 0) begin
        string expected [2];
        for (int leader = 0; leader < 2; leader++) begin
          round_robin_picks(pointer, leader, streams, ready, slot, cycle);
          expected[leader] = "";
          foreach (streams[k])
            expected[leader] = {expected[leader], $sformatf(" %0d:%0d@+%0d", streams[k], slot[k], cycle[k])};
        end
        fail($sformatf("pointers: from last picks %0d (slot 0) and %0d (slot 1), stream:port@cycle seen%s; expected%s or%s",
                       pointer[0], pointer[1], seen, expected[0], expected[1]));
      end else begin
        matched[fits]++;
      end

      // each slot's last pick is its port's latest beat
      foreach (ids[k]) begin
        int port = replay_port_of[ids[k]];
        if (replay_cycle_of[ids[k]] > latest[port]) begin
          latest[port] = replay_cycle_of[ids[k]];
          pointer[port] = streams[k];
        end
      end
    end
    $display("cycle %0d: round-robin picks of %0d releases of eight streams matched the pointers (slot 0 leading first %0d times, slot 1 %0d)",
             cyc, trials, matched[0], matched[1]);
  endtask

  // tests
  task automatic test_workload();
    int served [MAX_STREAMS];
    int window = 400;
    real park_rate;
    real replay_rate;
    make_pages(12, 24);
    measure_latency(48);
    lone_stream_cadence();
    round_robin_order();
    round_robin_pointers(16);

    // from an idle block, every park port offers a diverted beat on a clean page in every cycle, the
    // stream of each drawn at random; after 100 cycles the block must take all four in every cycle
    wait_idle(2000, "workload");
    divert_all = 1;
    miss_permille = 0;
    faulted_page_permille = 0;
    first_stream = 0;
    active_streams = stream_count;
    flood_on = 1;
    window_clear(cyc + 101, cyc + 100 + window);
    while (cyc < window_first)
      wait_cycles(1);
    for (int s = 0; s < stream_count; s++)
      served[s] = replays_of_stream[s];
    while (cyc <= window_last)
      wait_cycles(1);
    park_rate = real'(window_parks) / real'(window);
    replay_rate = real'(window_replays) / real'(window);
    $display("cycle %0d: workload window of %0d cycles from cycle %0d, park ready low in %0d, several beats of one stream taken in %0d",
             cyc, window, window_first, window_ready_low, window_shared_cycles);
    $display("FIGURE park_beats_per_cycle %0.3f", park_rate);
    $display("FIGURE replay_beats_per_cycle %0.3f", replay_rate);
    if (window_idle_ports > 0)
      fail($sformatf("workload: a park port had no beat on offer in %0d port cycles of the window", window_idle_ports));
    if (window_parks != PORTS * window)
      fail($sformatf("park rate on random streams: %0d beats in the %0d cycles from cycle %0d, expected %0d; park ready low in %0d of them",
                     window_parks, window, window_first, PORTS * window, window_ready_low));

    // round-robin share of the streams that held beats all through the window
    begin
      int fewest = window;
      int most = 0;
      int backlogged = 0;
      int total = 0;
      int share;
      for (int s = 0; s < stream_count; s++) begin
        served[s] = replays_of_stream[s] - served[s];
        if (!window_starved[s]) begin
          backlogged++;
          total += served[s];
          fewest = served[s] < fewest ? served[s] : fewest;
          most = served[s] > most ? served[s] : most;
        end
      end
      share = backlogged > 0 ? total / backlogged : 0;
      $display("cycle %0d: replays per stream in the window from %0d to %0d, %0d on average, over %0d backlogged streams",
               cyc, fewest, most, share, backlogged);
      if (fewest < share - 3 || most > share + 3)
        fail($sformatf("replay is not round-robin: backlogged streams took from %0d to %0d beats in the window, %0d on average",
                       fewest, most, share));
    end

    // one port at a time, so one slot takes both roles in turn; streams bound to the held port sit out
    for (int port = 0; port < 2; port++) begin
      int fewest = window;
      int most = 0;
      int counted = 0;
      replay_ready_permille[1 - port] = 0;
      wait_cycles(60);
      for (int s = 0; s < stream_count; s++)
        served[s] = replays_of_stream[s];
      wait_cycles(320);
      for (int s = 0; s < active_streams; s++) begin
        served[s] = replays_of_stream[s] - served[s];
        if (served[s] > 0) begin
          counted++;
          fewest = served[s] < fewest ? served[s] : fewest;
          most = served[s] > most ? served[s] : most;
        end
      end
      $display("cycle %0d: replay%0d alone, %0d streams served from %0d to %0d beats each", cyc, port, counted, fewest, most);
      if (most - fewest > 3)
        fail($sformatf("replay%0d alone is not round-robin: backlogged streams took from %0d to %0d beats", port, fewest, most));
      replay_ready_permille[1 - port] = 1000;
      wait_cycles(60);
    end
    flood_on = 0;
    wait_idle(3000, "workload drain");
    check_registers("workload window");

    // misses and resumes
    divert_all = 0;
    active_streams = stream_count < 48 ? stream_count : 48;
    miss_permille = 200;
    faulted_page_permille = 150;
    request_permille = 600;
    pending_limit = 64;
    generate_on = 1;
    wait_cycles(1500);
    min_replays = 2000;
    min_records = 20;
    min_accesses = 10;
  endtask

  // registers in mid-traffic
  localparam logic [11:0] LISTED [12] = '{REG_ID, REG_PARAMS, REG_CONTROL, REG_STATUS, REG_PARKED_STREAMS,
                                         REG_PARKED_BEATS, REG_REPLAYED_BEATS, REG_FAULT_RECORDS, REG_RESUMES,
                                         REG_RESUMES_DROPPED, REG_SQUASHED_BEATS, REG_STALL_CYCLES};

  logic [31:0] counter_seen [7];
  int counter_epoch [7];
  longint unsigned live_reads;

  function automatic bit listed_address(logic [11:0] address);
    foreach (LISTED[k])
      if (address[11:2] == LISTED[k][11:2])
        return 1;
    return 0;
  endfunction

  // the byte lanes below bit 2 are not decoded
  function automatic logic [11:0] random_address(bit listed);
    logic [11:0] address;
    if (listed) begin
      address = LISTED[$urandom_range(0, 11)];
    end else begin
      do
        address = $urandom_range(0, 1) ? 12'($urandom_range(0, 15) * 4) : 12'($urandom());
      while (listed_address(address));
    end
    address[1:0] = 2'($urandom());
    return address;
  endfunction

  function automatic logic [1:0] expected_response(logic [11:0] address);
    return listed_address(address) ? 2'b00 : 2'b10;
  endfunction

  // reference history covers the cycles from t - span to t, all in one core epoch and out of reset
  function automatic bit history_holds(longint t, int span);
    if (t - span < 0 || core_resetting(t) || core_resetting(t - span))
      return 0;
    for (longint c = t - span; c <= t; c++)
      if (history_cycle[int'(c % HISTORY)] != c || history_epoch[int'(c % HISTORY)] != history_epoch[int'(t % HISTORY)])
        return 0;
    return 1;
  endfunction

  // a read shows the events up to three cycles before the edge that takes its address, which the model
  // holds for cycle t - 4
  task automatic check_live_read(logic [11:0] address, axil_result_t result);
    longint t = result.taken_cycle;
    int span = 6;
    bit exact_history = history_holds(t, span);
    logic [31:0] data = result.read_data;
    int word = int'(address[11:2]);
    if (result.response !== expected_response(address)) begin
      fail($sformatf("axil: read of %h in mid-traffic gave resp %0d, expected %0d", address, result.response,
                     expected_response(address)));
      return;
    end
    if (!listed_address(address))
      return;
    live_reads++;
    if (word == REG_ID[11:2] && data !== 32'h46524501)
      fail($sformatf("axil: ID reads %h in mid-traffic", data));
    if (word == REG_PARAMS[11:2] && data !== {8'd0, 8'd16, 8'd8, 8'(stream_count)})
      fail($sformatf("axil: PARAMS reads %h in mid-traffic", data));
    if (!exact_history)
      return;
    if (word == REG_CONTROL[11:2] && data !== 32'(endpoint_at(t)))
      fail($sformatf("axil: CONTROL reads %h in mid-traffic, expected %0d", data, endpoint_at(t)));
    if (word == REG_STATUS[11:2]) begin
      int most_pending = 0;
      for (longint c = t - span; c <= t; c++)
        most_pending = history_pending[int'(c % HISTORY)] > most_pending ? history_pending[int'(c % HISTORY)] : most_pending;
      if ((data & 32'hf000_e0fc) !== 0 || data[12:8] > 16 || data[27:16] > BUFFER_ENTRIES
          || int'(data[27:16]) < BUFFER_ENTRIES - most_pending)
        fail($sformatf("axil: STATUS reads %h in mid-traffic (%0d beats inside at most over the last %0d cycles)",
                       data, most_pending, span));
      if (phase_error_settle < t - 2 && data[0] !== phase_error_expected)
        fail($sformatf("axil: STATUS.phase_error reads %b in mid-traffic, expected %b", data[0], phase_error_expected));
    end
    if (word == REG_PARKED_STREAMS[11:2]) begin
      bit seen = 0;
      for (longint c = t - span; c <= t; c++)
        seen |= data == 32'(history_streams[int'(c % HISTORY)]);
      if (!seen)
        fail($sformatf("axil: PARKED_STREAMS reads %0d in mid-traffic, parked held %0d to %0d streams over the last %0d cycles",
                       data, history_streams[int'((t - span) % HISTORY)], history_streams[int'(t % HISTORY)], span));
    end
    if (word >= REG_PARKED_BEATS[11:2] && word <= REG_STALL_CYCLES[11:2]) begin
      int counter = word - int'(REG_PARKED_BEATS[11:2]);
      // the bench takes a resume into its model later than the block counts it
      if (counter < 5) begin
        longint unsigned low = history_count[int'((t - 4) % HISTORY)][counter];
        longint unsigned high = history_count[int'((counter < 3 ? t - 4 : t) % HISTORY)][counter];
        if (longint'(data) < low || longint'(data) > high)
          fail($sformatf("axil: counter %h reads %0d in mid-traffic, expected %0d to %0d", address, data, low, high));
      end
      if (counter_epoch[counter] == core_epoch && data < counter_seen[counter])
        fail($sformatf("axil: counter %h went back from %0d to %0d with no core reset", address, counter_seen[counter], data));
      counter_seen[counter] = data;
      counter_epoch[counter] = core_epoch;
    end
  endtask

  task automatic random_register_read();
    logic [11:0] address = random_address($urandom_range(0, 4) != 0);
    axil_result_t result;
    axil_access(0, address, 0, 0, result);
    check_live_read(address, result);
  endtask

  // control, status, a read-only register or an unlisted address, with any strobes
  task automatic random_register_write();
    int kind = $urandom_range(0, 5);
    logic [11:0] address;
    logic [31:0] data = $urandom();
    logic [1:0] response;
    if (kind < 2)
      address = REG_CONTROL;
    else if (kind == 2)
      address = REG_STATUS;
    else if (kind == 3)
      address = LISTED[$urandom_range(0, 1) ? $urandom_range(0, 1) : $urandom_range(4, 11)];
    else
      address = random_address(0);
    address[1:0] = 2'($urandom());
    if (kind == 2 && $urandom_range(0, 1))
      data[0] = 0;
    axil_write(address, data, 4'($urandom()), response);
    if (response !== expected_response(address))
      fail($sformatf("axil: write of %h in mid-traffic gave resp %0d, expected %0d", address, response,
                     expected_response(address)));
  endtask

  // half_rate_phase held for one to three cycles, with the AXI4-Lite port idle because the interface
  // gives no outcome for an access during a phase fault
  task automatic phase_misuse();
    logic level = 1'($urandom_range(0, 1));
    while (half_rate_phase !== level)
      wait_cycles(1);
    phase_glitch = 1;
    wait_cycles($urandom_range(1, 3));
    phase_glitch = 0;
    wait_cycles(8);
  endtask

  task automatic replay_hold(int length);
    int saved [2] = replay_ready_permille;
    int ports = $urandom_range(1, 3);
    for (int p = 0; p < 2; p++)
      if (ports[p])
        replay_ready_permille[p] = 0;
    wait_cycles(length);
    replay_ready_permille = saved;
  endtask

  // a reset of either domain or both, alone, with an access in flight, with the output ports
  // held, or in a park stall
  task automatic random_reset();
    int kind = $urandom_range(0, 2);
    bit core = kind != 1;
    bit axil = kind != 0;
    int length = $urandom_range(8, 16);
    int state = $urandom_range(0, 3);
    int saved_replay [2] = replay_ready_permille;
    int saved_fault = fault_ready_permille;
    string name = core && axil ? "both" : core ? "core" : "axil";
    if (state == 1) begin
      bit write = $urandom_range(0, 1);
      logic [11:0] address = random_address($urandom_range(0, 3) != 0);
      axil_result_t result;
      int id = axil_issue(write, address, $urandom(), 4'($urandom()));
      while (axil_results[id].start_cycle < 0)
        @(sampled);
      wait_cycles($urandom_range(0, 12));
      reset_pulse(core, axil, length);
      axil_wait(id, result);
      if (!axil && result.aborted)
        fail($sformatf("reset: %s of %h dropped by a core reset alone", write ? "write" : "read", address));
      if (!result.aborted && result.response !== expected_response(address))
        fail($sformatf("reset: %s of %h across a %s reset gave resp %0d", write ? "write" : "read", address, name,
                       result.response));
      $display("cycle %0d: %s reset of %0d cycles with a %0s of %h in flight, access %0s", cyc, name, length,
               write ? "write" : "read", address, result.aborted ? "dropped" : "completed");
      return;
    end
    if (state == 2) begin
      replay_ready_permille[0] = 0;
      replay_ready_permille[1] = 0;
      fault_ready_permille = 0;
      wait_cycles($urandom_range(20, 80));
    end
    if (state == 3)
      for (int waited = 0; waited < 300 && park_ready_low_run == 0; waited++)
        wait_cycles(1);
    reset_pulse(core, axil, length);
    replay_ready_permille = saved_replay;
    fault_ready_permille = saved_fault;
    if (state == 2)
      name = {name, " reset with the replay and fault ports held"};
    else if (state == 3)
      name = {name, " reset after a park stall"};
    else
      name = {name, " reset"};
    $display("cycle %0d: %s, %0d cycles", cyc, name, length);
  endtask

  // every tail in one bank, then one beat into each stream at full rate, so one link queue fills
  task automatic tail_pileup(int streams);
    logic [35:0] page = fresh_page();
    longint unsigned ids [$];
    longint base;
    longint first = NEVER;
    longint last = 0;
    host_ignores[page] = 1;
    base = cyc + 3;
    for (int s = 0; s < streams; s++)
      void'(requests.push(s, 1, 0, page, 1, s % PORTS, base + s / PORTS));
    base = base + streams / PORTS;
    for (int s = 0; s < streams; s++)
      for (int j = 0; j < 8; j++)
        void'(requests.push(s, 0, $urandom_range(0, 1), clean_pages[j % 4], 1, j % PORTS, base + 2 * s + j / PORTS));
    wait_idle_parks(2000);
    wait_cycles(20);
    base = cyc + 3;
    for (int s = 0; s < streams; s++)
      ids.push_back(requests.push(s, 0, 0, clean_pages[0], 1, s % PORTS, base + s / PORTS));
    foreach (ids[k]) begin
      wait_parked(ids[k], 1000);
      first = park_cycle_of[ids[k]] < first ? park_cycle_of[ids[k]] : first;
      last = park_cycle_of[ids[k]] > last ? park_cycle_of[ids[k]] : last;
    end
    host_ignores.delete(page);
    host_schedule(resume_command(entry_of_page(page), page), cyc + 2, 0);
    wait_idle(4000, "tail pileup");
    $display("cycle %0d: %0d streams with their tails in one bank, one beat each took %0d cycles", cyc, streams,
             last - first);
  endtask

  task automatic test_random();
    int rounds = 14;

    idle_noise = 1;
    make_pages($urandom_range(4, 24), 16);
    for (int round = 0; round < rounds; round++) begin
      int profile = $urandom_range(0, 5) < 3 ? 0 : $urandom_range(1, 3);
      bit reset_done = 0;
      active_streams = $urandom_range(0, 3) == 0 ? $urandom_range(2, 16) : $urandom_range(32, stream_count);
      request_permille = $urandom_range(200, 1000);
      requests_per_cycle = $urandom_range(1, 4);
      miss_permille = $urandom_range(0, 400);
      write_permille = $urandom_range(0, 1000);
      faulted_page_permille = $urandom_range(0, 300);
      requests.alias_permille = $urandom_range(0, 1) ? 250 : 0;
      divert_all = $urandom_range(0, 3) == 0;
      replay_ready_permille[0] = $urandom_range(0, 3) == 0 ? $urandom_range(300, 1000) : 1000;
      replay_ready_permille[1] = $urandom_range(0, 3) == 0 ? $urandom_range(300, 1000) : 1000;
      fault_ready_permille = $urandom_range(200, 1000);
      host_delay_min = $urandom_range(1, 20);
      host_delay_max = host_delay_min + $urandom_range(0, 200);
      bogus_permille = $urandom_range(0, 200);
      duplicate_permille = $urandom_range(0, 200);
      stale_permille = 0;

      // fault table pressure, a faulty host or slow replay ports
      if (profile == 1) begin
        make_pages($urandom_range(24, 48), 16);
        miss_permille = $urandom_range(500, 900);
        host_delay_min = $urandom_range(40, 150);
        host_delay_max = host_delay_min + $urandom_range(50, 400);
        fault_ready_permille = $urandom_range(100, 600);
      end else if (profile == 2) begin
        bogus_permille = $urandom_range(200, 600);
        duplicate_permille = $urandom_range(200, 600);
        stale_permille = $urandom_range(100, 400);
      end else if (profile == 3) begin
        replay_ready_permille[0] = $urandom_range(0, 3) == 0 ? 1000 : $urandom_range(50, 600);
        replay_ready_permille[1] = $urandom_range(0, 3) == 0 ? 1000 : $urandom_range(50, 600);
      end
      generate_on = 1;
      $display("cycle %0d: round %0d, profile %0d, %0d streams, request %0d/1000 x%0d, miss %0d/1000, replay ready %0d/%0d",
               cyc, round, profile, active_streams, request_permille, requests_per_cycle, miss_permille,
               replay_ready_permille[0], replay_ready_permille[1]);
      for (int k = 0; k < 12; k++) begin
        int choice = $urandom_range(0, 11);
        wait_cycles($urandom_range(20, 120));
        if (choice < 4) begin
          random_register_read();
        end else if (choice < 6) begin
          random_register_write();
        end else if (choice == 6) begin
          phase_misuse();
        end else if (choice == 7) begin
          replay_hold($urandom_range(40, 300));
        end else if (choice == 8 && !reset_done) begin
          random_reset();
          reset_done = 1;
        end
      end
      if (round % 5 == 4) begin
        generate_on = 0;
        for (int p = 0; p < 2; p++)
          replay_ready_permille[p] = replay_ready_permille[p] < 300 ? 300 : replay_ready_permille[p];
        wait_idle(6000, "random round");
        check_registers($sformatf("the end of round %0d", round));
        tail_pileup(PORTS * $urandom_range(4, stream_count / PORTS));
      end
    end
    $display("cycle %0d: %0d register reads checked in mid-traffic", cyc, live_reads);
    min_replays = 5000;
    min_records = 100;
    min_accesses = 60;
  endtask

  // wait for a beat's park or replay transfer
  task automatic wait_parked(longint unsigned id, int timeout);
    int waited = 0;
    while (!park_cycle_of.exists(id)) begin
      @(sampled);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("request id %0d not taken at a park port in %0d cycles", id, timeout));
        abort_run("park");
      end
    end
  endtask

  task automatic wait_replayed(longint unsigned id, int timeout);
    int waited = 0;
    while (!replay_cycle_of.exists(id)) begin
      @(sampled);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("beat id %0d not replayed in %0d cycles", id, timeout));
        abort_run("replay");
      end
    end
  endtask

  task automatic wait_records(longint unsigned count, int timeout);
    int waited = 0;
    while (records_taken_total < count) begin
      @(sampled);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%0d fault records expected, %0d taken after %0d cycles", count, records_taken_total, timeout));
        abort_run("records");
      end
    end
  endtask

  function automatic logic [35:0] fresh_page();
    return {$urandom(), 4'($urandom())} & 36'h7_ffff_ffff;
  endfunction

  function automatic int entry_of_page(logic [35:0] page);
    for (int i = 0; i < TABLE_ENTRIES; i++)
      if (reference.table_serial[i] >= 0 && reference.entries[reference.table_serial[i]].page == page)
        return i;
    return -1;
  endfunction

  // resets in mid-traffic at every cycle of an access
  task automatic test_resets(bit core, bit axil);
    make_pages(8, 16);
    active_streams = stream_count;
    request_permille = 600;
    miss_permille = 150;
    generate_on = 1;
    host_delay_min = 5;
    host_delay_max = 60;
    // three write orders, then reads
    for (int kind = 0; kind < 4; kind++)
      for (int offset = 0; offset < 12; offset++) begin
        bit write = kind < 3;
        axil_result_t result;
        axil_result_t after;
        int id;
        int after_id;
        int value = $urandom_range(0, 15);
        longint start;
        wait_cycles($urandom_range(20, 120));
        axil_write_order = write ? kind : -1;
        id = axil_issue(write, REG_CONTROL, 32'(value), write ? 4'b0001 : 4'b0000);
        axil_write_order = -1;
        while (axil_results[id].start_cycle < 0)
          @(sampled);
        start = axil_results[id].start_cycle;
        while (cyc < start + offset)
          @(sampled);
        reset_pulse(core, axil, 8);
        after_id = axil_issue(0, REG_CONTROL, 0, 0);
        axil_wait(id, result);
        axil_wait(after_id, after);
        if (core && !axil) begin
          if (result.aborted || result.response !== 2'b00)
            fail($sformatf("reset offset %0d: %s of CONTROL taken before the core reset got resp %0d",
                           offset, write ? "write" : "read", result.response));
          if (!write && result.read_data[3:0] !== 4'(endpoint_at(result.taken_cycle)))
            fail($sformatf("reset offset %0d: CONTROL read across the core reset gave %0d, expected %0d",
                           offset, result.read_data[3:0], endpoint_at(result.taken_cycle)));
        end
        if (!result.aborted && result.response !== 2'b00)
          fail($sformatf("reset offset %0d: %s of CONTROL completed with resp %0d", offset, write ? "write" : "read", result.response));
        if (after.aborted || after.response !== 2'b00)
          fail($sformatf("reset offset %0d: read of CONTROL issued right after the reset got resp %0d", offset, after.response));
        else if (after.read_data[3:0] !== 4'(endpoint_at(after.taken_cycle)))
          fail($sformatf("reset offset %0d: CONTROL reads %0d after the reset, expected %0d (%s)",
                         offset, after.read_data[3:0], endpoint_at(after.taken_cycle),
                         write ? (result.write_landed ? "the write was taken" : "the write was not taken") : "read"));
        if (offset % 4 == 0)
          $display("cycle %0d: %s reset at offset %0d of a %s, access %s", cyc,
                   core && axil ? "both" : core ? "core" : "axil", offset, write ? "write" : "read",
                   result.aborted ? "dropped" : "completed");
      end
    if (core)
      pointers_after_reset(axil);
    min_replays = 200;
    min_records = 10;
    min_accesses = 40;
  endtask

  // a core reset with both pointers low, then four streams released at once in either phase of
  // the slot roles. the four heads lie in four banks, so they leave as two pairs in consecutive
  // cycles with one beat of each pair on each port
  task automatic pointers_after_reset(bit axil);
    int spacing = stream_count / PORTS;
    generate_on = 0;
    for (int set = 0; set < 8; set++)
      for (int parity = 0; parity < 2; parity++) begin
        longint unsigned pair [2];
        longint unsigned ids [PORTS];
        longint base;
        longint first = NEVER;
        int ports_seen [longint];
        wait_idle(3000, "pointers after reset");
        base = cyc + 3;
        pair[0] = requests.push(0, 0, 0, clean_pages[0], 1, 0, base);
        pair[1] = requests.push(1, 0, 0, clean_pages[1], 1, 1, base);
        wait_replayed(pair[0], 100);
        wait_replayed(pair[1], 100);
        wait_idle(3000, "pointers after reset");
        reset_pulse(1, axil, 8);

        base = cyc + 20 + parity;
        for (int p = 0; p < PORTS; p++)
          ids[p] = requests.push(set + p * spacing, 0, 0, clean_pages[p], 1, p, base);
        foreach (ids[p]) begin
          wait_replayed(ids[p], 200);
          if (park_cycle_of[ids[p]] != base)
            fail($sformatf("pointers after reset: beat of stream %0d parked in cycle %0d, planned %0d", set + p * spacing,
                           park_cycle_of[ids[p]], base));
          first = replay_cycle_of[ids[p]] < first ? replay_cycle_of[ids[p]] : first;
        end
        foreach (ids[p]) begin
          longint offset = replay_cycle_of[ids[p]] - first;
          ports_seen[offset] = (ports_seen.exists(offset) ? ports_seen[offset] : 0) | (1 << replay_port_of[ids[p]]);
        end
        if (ports_seen.size() != 2 || !ports_seen.exists(0) || !ports_seen.exists(1) || ports_seen[0] != 3 || ports_seen[1] != 3)
          fail($sformatf("pointers after reset: streams %0d, %0d, %0d and %0d released together left in cycles %0d, %0d, %0d and %0d on ports %0d, %0d, %0d and %0d",
                         set, set + spacing, set + 2 * spacing, set + 3 * spacing,
                         replay_cycle_of[ids[0]], replay_cycle_of[ids[1]], replay_cycle_of[ids[2]], replay_cycle_of[ids[3]],
                         replay_port_of[ids[0]], replay_port_of[ids[1]], replay_port_of[ids[2]], replay_port_of[ids[3]]));
      end
    $display("cycle %0d: four streams released after a core reset, 8 sets in both role phases", cyc);
  endtask

  // park into a stream while its only entry is between grant and page check
  // the lowest 72 entries of every bank held by stopped streams, so new entries have bit 6 set
  task automatic fill_low_entries(logic [35:0] page);
    longint base;
    wait_idle(2000, "fill");
    host_ignores[page] = 1;
    base = cyc + 3;
    for (int k = 0; k < 72 * 8; k++)
      void'(requests.push(stream_count - 4 + k % PORTS, k < PORTS, 0, k < PORTS ? page : clean_pages[3], 1, k % PORTS, base + k / PORTS));
    for (int s = stream_count - 4; s < stream_count; s++)
      kept_streams[s] = 1;
    kept_beats = 72 * 8;
    wait_idle_parks(400);
  endtask

  task automatic test_late_append();
    logic [35:0] kept_page = fresh_page();
    int trials = 0;
    bit reached [3][7];
    make_pages(4, 16);
    foreach (reached[v, k])
      reached[v][k] = 0;
    measure_latency(8);
    host_delay_min = 5;
    host_delay_max = 20;
    // with high entry numbers, every park port and both grant slots at each offset
    for (int variant = 0; variant < 3; variant++)
      for (int d = 0; d <= replay_latency + 3; d++)
        for (int lane = 0; lane < (variant == 0 ? 1 : 8); lane++) begin
          int stream = $urandom_range(0, stream_count - 5);
          int second_port = variant == 0 ? (d == 0 ? 1 : $urandom_range(0, 3)) : (d == 0 ? 1 + lane % 3 : lane % 4);
          longint first;
          longint unsigned a;
          longint unsigned b;
          if (variant == 1 && d == 0 && lane == 0)
            fill_low_entries(kept_page);
          wait_idle(2000, "late append");
          first = cyc + 3;
          if (variant > 0 && first % 2 != lane / 4)
            first++;
          a = requests.push(stream, 0, 0, clean_pages[0], 1, d == 0 ? 0 : $urandom_range(0, 3), first);
          b = requests.push(stream, variant == 1, $urandom_range(0, 1), variant == 1 ? fresh_page() : clean_pages[1],
                           1, second_port, first + d);
          if (variant == 2)
            void'(requests.push(stream, 0, 0, clean_pages[2], 1, -1, first + d + 1));
          wait_parked(b, 200);
          if (park_cycle_of[a] != first || park_cycle_of[b] != first + d)
            fail($sformatf("late append: beats of stream %0d parked in cycles %0d and %0d, planned %0d and %0d",
                           stream, park_cycle_of[a], park_cycle_of[b], first, first + d));
          wait_idle(2000, "late append");
          trials++;

          // grant offset of the second beat's A1
          begin
            longint offset = park_cycle_of[b] + 1 - (replay_cycle_of[a] - 7);
            if (offset >= 0 && offset <= 6)
              reached[variant][offset] = 1;
          end
        end
    foreach (reached[v, k])
      if (!reached[v][k])
        fail($sformatf("late append: variant %0d never chained a park %0d cycles after the grant", v, k));
    host_ignores.delete(kept_page);
    kept_beats = 0;
    kept_streams = '0;
    host_schedule(resume_command(entry_of_page(kept_page), kept_page), cyc + 1, 0);
    wait_idle(3000, "late append");
    $display("cycle %0d: late append, %0d trials over offsets 0 to %0d", cyc, trials, replay_latency + 3);
    min_replays = 80;
    min_records = 10;
    min_accesses = 10;
  endtask

  // full fault table, every tail in one bank, full buffer
  task automatic test_stall();
    logic [35:0] held_pages [$];
    logic [35:0] common_page;
    logic [31:0] data;
    logic [1:0] response;
    longint first_transfer;
    longint last_transfer;
    longint unsigned ids [$];
    make_pages(4, 16);
    host_auto = 0;

    // fault table full
    for (int k = 0; k < TABLE_ENTRIES; k++) begin
      held_pages.push_back(fresh_page());
      void'(requests.push(k, 1, $urandom_range(0, 1), held_pages[k], 1, -1, 0));
    end
    wait_records(TABLE_ENTRIES, 500);
    for (int port = 0; port < PORTS; port++) begin
      longint planned = cyc + 3;
      logic [35:0] page = fresh_page();
      for (int p = 0; p < PORTS; p++)
        if (p == port)
          void'(requests.push(20 + port, 1, 0, page, 1, p, planned));
        else
          void'(requests.push(24 + 4 * port + p, 0, 0, clean_pages[p], 1, p, planned));
      active_streams = 16;
      first_stream = 40;
      miss_permille = 0;
      faulted_page_permille = 0;
      request_permille = 800;
      generate_on = 1;
      wait_cycles(30);
      axil_read(REG_STATUS, data, response);
      if (data[1] !== 1'b1 || data[12:8] !== 5'd16)
        fail($sformatf("STATUS %h during a fault table stall, expected park_stall 1 and 16 entries in use", data));
      generate_on = 0;
      host_schedule(resume_command(entry_of_page(held_pages[0]), held_pages[0]), cyc + 1, 0);
      void'(held_pages.pop_front());
      held_pages.push_back(page);
      wait_cycles(40);
      if (reference.entries_in_use() != TABLE_ENTRIES)
        fail($sformatf("stall: %0d entries in use after the held miss parked, expected 16", reference.entries_in_use()));
    end
    foreach (held_pages[k])
      host_schedule(resume_command(entry_of_page(held_pages[k]), held_pages[k]), cyc + 2 + 4 * k, 0);
    wait_idle(3000, "full table");
    $display("cycle %0d: fault table stall at each port done (%0d table stall cycles)", cyc, reference.table_stall_cycles);

    // every tail in one bank: each stream's last beat is the eighth of its block
    first_stream = 0;
    common_page = fresh_page();
    begin
      longint base = cyc + 3;
      longint unsigned setup [$];
      longint planned [$];
      for (int s = 0; s < stream_count; s++) begin
        setup.push_back(requests.push(s, 1, 0, common_page, 1, s % PORTS, base + s / PORTS));
        planned.push_back(base + s / PORTS);
      end
      base = base + stream_count / PORTS;
      for (int s = 0; s < stream_count; s++)
        for (int j = 0; j < 8; j++) begin
          setup.push_back(requests.push(s, 0, 0, clean_pages[j % 4], 1, j % PORTS, base + 2 * s + j / PORTS));
          planned.push_back(base + 2 * s + j / PORTS);
        end
      wait_idle_parks(2000);
      foreach (setup[k])
        if (park_cycle_of[setup[k]] != planned[k]) begin
          fail($sformatf("one bank: set-up beat %0d parked in cycle %0d, planned %0d, so the tails may lie in several banks",
                         k, park_cycle_of[setup[k]], planned[k]));
          break;
        end
    end
    wait_cycles(20);

    // one beat into each stream at full rate, each a link write into that bank, against the credit rule
    link_model_start();
    begin
      longint base = cyc + 3;
      for (int s = 0; s < stream_count; s++) begin
        ids.push_back(requests.push(s, 0, 0, clean_pages[0], 1, s % PORTS, base + s / PORTS));
        link_model_reads[ids[s]] = {};
      end
    end
    first_transfer = NEVER;
    last_transfer = 0;
    foreach (ids[k]) begin
      wait_parked(ids[k], 1000);
      first_transfer = park_cycle_of[ids[k]] < first_transfer ? park_cycle_of[ids[k]] : first_transfer;
      last_transfer = park_cycle_of[ids[k]] > last_transfer ? park_cycle_of[ids[k]] : last_transfer;
    end
    for (int waited = 0; !link_model_idle() && waited < 200; waited++)
      wait_cycles(1);
    link_model_on = 0;
    $display("cycle %0d: one beat into each of %0d streams whose tails share a bank: taken over %0d cycles, %0d decisions stopped by the link credits, fullest link queue %0d of %0d",
             cyc, stream_count, last_transfer - first_transfer + 1, link_model_stalls, link_model_fullest, LINK_QUEUE_DEPTH);
    if (!link_model_idle())
      fail("link credits: the queue of the shared bank still held writes 200 cycles after the last park");
    if (link_model_stalls == 0)
      fail($sformatf("link credits: %0d link writes into one bank never stopped a park decision", stream_count));

    // full buffer, every stream still stopped on the common page
    buffer_limit = BUFFER_ENTRIES + 64;
    divert_all = 1;
    miss_permille = 0;
    faulted_page_permille = 0;
    active_streams = stream_count;
    request_permille = 1000;
    requests_per_cycle = 4;
    pending_limit = 64;
    generate_on = 1;
    while (reference.pending_beats() < BUFFER_ENTRIES)
      wait_cycles(1);
    wait_cycles(40);
    axil_read(REG_STATUS, data, response);
    if (data[1] !== 1'b1 || data[27:16] !== 12'd0)
      fail($sformatf("STATUS %h with a full buffer, expected park_stall 1 and no free entries", data));
    $display("cycle %0d: buffer full, %0d beats taken and waiting", cyc, reference.pending_beats());
    generate_on = 0;
    host_schedule(resume_command(entry_of_page(common_page), common_page), cyc + 2, 1);
    host_auto = 1;
    wait_idle(6000, "full buffer");
    bank_reuse();
    link_backlog();
    bank_preference();
    link_queue_full();
    link_queue_reuse();
    link_queue_deep_reuse();
    min_replays = 2000;
    min_records = 20;
    min_accesses = 10;
  endtask

  // CE1 bursts: two beats, then one to three
  task automatic bank_reuse_burst(int first, int timeout);
    for (int second = 1; second <= 3; second++) begin
      longint planned;
      longint unsigned ids [$];
      int streams [5];
      bit reversed;
      for (int k = 0; k < 5; k++)
        streams[k] = first + k;
      if ($urandom_range(0, 1))
        streams[2] = streams[$urandom_range(0, 1)];
      reversed = $urandom_range(0, 1);
      planned = cyc + 3;
      ids.push_back(requests.push(streams[0], 0, 0, clean_pages[0], 1, 0, planned));
      ids.push_back(requests.push(streams[1], 0, 0, clean_pages[1], 1, 1, planned));
      for (int k = 0; k < second; k++)
        ids.push_back(requests.push(streams[2 + k], 0, 0, clean_pages[2], 1, reversed ? 3 - k : k, planned + 1));
      foreach (ids[k]) begin
        wait_replayed(ids[k], timeout);
        if (park_cycle_of[ids[k]] != planned + (k < 2 ? 0 : 1))
          fail($sformatf("bank reuse: beat %0d parked in cycle %0d, planned %0d", k, park_cycle_of[ids[k]], planned + (k < 2 ? 0 : 1)));
      end
      wait_cycles(8);
    end
  endtask

  // CE1 with a buffer filled unevenly
  task automatic bank_reuse();
    logic [35:0] even_page = fresh_page();
    logic [35:0] odd_page = fresh_page();
    logic [31:0] data;
    logic [1:0] response;
    int fill = BUFFER_ENTRIES - 8;
    longint base;
    host_auto = 0;
    wait_idle(2000, "bank reuse");
    bank_reuse_burst(16, 200);
    wait_idle(2000, "bank reuse");

    // with no read and no stall the pick pointer turns by four a cycle, so even cycles
    // fill four banks and odd cycles the other four
    base = cyc + 3;
    for (int c = 0; c < fill / PORTS; c++)
      for (int p = 0; p < PORTS; p++) begin
        int stream = (c % 2) * 8 + ((c / 2) % 2) * 4 + p;
        void'(requests.push(stream, c < 4, 0, c < 4 ? (c % 2 ? odd_page : even_page) : clean_pages[3], 1, p, base + c));
      end
    wait_idle_parks(fill);
    wait_cycles(20);
    axil_read(REG_STATUS, data, response);
    if (data[27:16] !== 12'(BUFFER_ENTRIES - fill) || data[12:8] !== 5'd2)
      fail($sformatf("bank reuse: STATUS %h after %0d beats parked into stopped streams, expected %0d free entries and 2 table entries",
                     data, fill, BUFFER_ENTRIES - fill));
    if (park_cycle_of[requests.next_id - 1] != base + fill / PORTS - 1)
      $display("cycle %0d: bank reuse fill stalled, last beat parked in cycle %0d, planned %0d", cyc,
               park_cycle_of[requests.next_id - 1], base + fill / PORTS - 1);

    // one free entry a bank
    bank_reuse_burst(16, 400);

    // even banks drain under new parks
    host_schedule(resume_command(entry_of_page(even_page), even_page), cyc + 1, 0);
    first_stream = 16;
    active_streams = stream_count - 16;
    divert_all = 1;
    miss_permille = 0;
    faulted_page_permille = 0;
    request_permille = 1000;
    requests_per_cycle = 4;
    pending_limit = 64;
    generate_on = 1;
    wait_cycles(600);
    generate_on = 0;
    host_schedule(resume_command(entry_of_page(odd_page), odd_page), cyc + 1, 0);
    host_auto = 1;
    wait_idle(6000, "bank reuse");
    first_stream = 0;
    $display("cycle %0d: bank reuse with a buffer filled unevenly done", cyc);
  endtask

  // link bypass behind granted tails
  // whether a grant meets a queued link write depends on the arbiter's pointers as well, so
  // every bank is taken three times, with the resume at three offsets
  task automatic link_backlog();
    int tails = 24;
    int offsets [3] = '{1, 2, 5};
    for (int phase = 0; phase < 24; phase++) begin
      logic [35:0] hold_page = fresh_page();
      logic [35:0] filler_page = fresh_page();
      int tail_port = phase % PORTS;
      int tail_parity = phase % 8 / PORTS;
      bit filler_seen [8];
      longint base;
      longint unsigned chained [$];
      host_auto = 0;
      wait_idle(3000, "link backlog");
      foreach (filler_seen[f])
        filler_seen[f] = 0;

      // with the pointer turning by four a cycle, one port of every other cycle lands in one
      // bank; 216 beats a phase bring the pointer back, so every eight phases take each bank once
      base = cyc + 3;
      for (int c = 0; c < 2 * tails; c++)
        for (int p = 0; p < PORTS; p++)
          if (c % 2 == tail_parity && p == tail_port) begin
            void'(requests.push(8 + c / 2, 1, 0, hold_page, 1, p, base + c));
          end else begin
            int filler = (c % 2) * 4 + p;
            void'(requests.push(filler, !filler_seen[filler], 0, filler_seen[filler] ? clean_pages[p] : filler_page,
                                1, p, base + c));
            filler_seen[filler] = 1;
          end
      wait_idle_parks(400);
      wait_cycles(6);

      // chain behind every tail, then release
      base = cyc + 3;
      for (int k = 0; k < tails; k++)
        chained.push_back(requests.push(8 + k, 0, 0, clean_pages[k % 4], 1, k % PORTS, base));
      host_schedule(resume_command(entry_of_page(hold_page), hold_page), base + offsets[phase / 8], 1);
      foreach (chained[k])
        wait_replayed(chained[k], 400);
      host_schedule(resume_command(entry_of_page(filler_page), filler_page), cyc + 1, 1);
      host_auto = 1;
      wait_idle(3000, "link backlog");
    end
    $display("cycle %0d: link backlog behind granted tails done in 24 phases", cyc);
  endtask

  // bank preference with one small bank
  // with bank 0 below 64 free entries and the pointer at 0, two beats parked alone in consecutive cycles
  // both go to bank 1. released together, beats in one bank leave in consecutive cycles and beats in two
  // banks in one cycle
  function automatic int preferred_bank(int pointer, int bank_free [8]);
    for (int k = 0; k < 8; k++)
      if (bank_free[(pointer + k) % 8] >= 64)
        return (pointer + k) % 8;
    for (int k = 0; k < 8; k++)
      if (bank_free[(pointer + k) % 8] > 0)
        return (pointer + k) % 8;
    return -1;
  endfunction

  task automatic bank_preference();
    logic [35:0] keep_page = fresh_page();
    logic [35:0] drain_page = fresh_page();
    int bank_free [8];
    int pointer;
    int fill_cycles = 400;
    int shared = 0;
    bit seen [MAX_STREAMS];
    longint base;
    host_auto = 0;
    wait_idle(2000, "bank preference");
    foreach (bank_free[b])
      bank_free[b] = 256;
    foreach (seen[s])
      seen[s] = 0;

    // 200 beats in each bank, with no read and no stall, so the pointer turns by four a cycle.
    // stream 0 holds bank 0 and streams 1 to 28 the other banks
    pointer = int'(reference.parked_beats % 8);
    base = cyc + 3;
    for (int c = 0; c < fill_cycles; c++)
      for (int p = 0; p < PORTS; p++) begin
        int bank = (pointer + 4 * (c % 2) + p) % 8;
        int stream = bank == 0 ? 0 : bank + 7 * ((c / 2) % 4);
        bit miss = !seen[stream];
        void'(requests.push(stream, miss, 0, miss ? (stream == 0 ? keep_page : drain_page) : clean_pages[p], 1, p, base + c));
        seen[stream] = 1;
        bank_free[bank]--;
      end
    kept_streams[0] = 1;
    kept_beats = fill_cycles * PORTS / 8;
    wait_idle_parks(fill_cycles + 100);
    wait_cycles(10);
    host_schedule(resume_command(entry_of_page(drain_page), drain_page), cyc + 1, 1);
    wait_idle(4000, "bank preference drain");
    for (int b = 1; b < 8; b++)
      bank_free[b] = 256;
    wait_cycles(4);
    expect_read(REG_STATUS, {4'd0, 12'(BUFFER_ENTRIES - reference.pending_beats()), 3'd0, 5'(reference.entries_in_use()), 8'd0},
                32'h0fff_1f00, "STATUS with bank 0 small");

    // two misses on one page parked alone, the first with the pointer at each bank
    for (int target = 0; target < 8; target++) begin
      logic [35:0] page = fresh_page();
      longint unsigned probe [2];
      int probe_bank [2];
      int pads;
      wait_idle(2000, "bank preference");
      pointer = int'(reference.parked_beats % 8);
      pads = (target - pointer + 8) % 8;
      base = cyc + 3;
      for (int k = 0; k < pads; k++) begin
        void'(requests.push(0, 0, 0, clean_pages[k % 4], 1, 0, base + k));
        bank_free[preferred_bank(pointer, bank_free)]--;
        pointer = (pointer + 1) % 8;
      end
      kept_beats += pads;
      for (int k = 0; k < 2; k++) begin
        probe[k] = requests.push(29 + k, 1, 0, page, 1, 0, base + pads + k);
        probe_bank[k] = preferred_bank(pointer, bank_free);
        bank_free[probe_bank[k]]--;
        pointer = (pointer + 1) % 8;
      end
      wait_parked(probe[1], 100);
      wait_cycles(6);
      host_schedule(resume_command(entry_of_page(page), page), cyc + 1, 1);
      wait_replayed(probe[0], 200);
      wait_replayed(probe[1], 200);
      bank_free[probe_bank[0]]++;
      bank_free[probe_bank[1]]++;
      if (park_cycle_of[probe[1]] != park_cycle_of[probe[0]] + 1)
        fail($sformatf("bank preference: probes parked in cycles %0d and %0d, planned consecutive cycles",
                       park_cycle_of[probe[0]], park_cycle_of[probe[1]]));
      if (probe_bank[0] == probe_bank[1]) begin
        shared++;
        if (replay_cycle_of[probe[1]] - replay_cycle_of[probe[0]] != 1 && replay_cycle_of[probe[0]] - replay_cycle_of[probe[1]] != 1)
          fail($sformatf("bank preference: misses parked with the pointer at %0d and %0d should share bank %0d, bank 0 having %0d free entries, but were replayed in cycles %0d and %0d",
                         target, (target + 1) % 8, probe_bank[0], bank_free[0], replay_cycle_of[probe[0]], replay_cycle_of[probe[1]]));
      end else if (replay_cycle_of[probe[0]] != replay_cycle_of[probe[1]]) begin
        fail($sformatf("bank preference: misses parked with the pointer at %0d and %0d should lie in banks %0d and %0d, but were replayed in cycles %0d and %0d",
                       target, (target + 1) % 8, probe_bank[0], probe_bank[1], replay_cycle_of[probe[0]], replay_cycle_of[probe[1]]));
      end
    end

    kept_streams = '0;
    kept_beats = 0;
    host_schedule(resume_command(entry_of_page(keep_page), keep_page), cyc + 1, 1);
    host_auto = 1;
    wait_idle(4000, "bank preference");
    $display("cycle %0d: bank preference with bank 0 small, 8 pointer positions, %0d probe pairs in one bank", cyc, shared);
  endtask

  // fullest link write queue
  // the credit rule lets a queue reach its 16 places only if its head write waits on reads of its own
  // word at three edges running, and a word holds two entries, so the ports can fill it to 15 at most.
  // a core reset first makes each bank hand out its entries from 0 up, which puts the two singles on an
  // even entry and the next of the tails' bank, one link word: the head write waits on the read of the
  // first single, is sent, and the next waits on the read of the second. the groups are also decided one
  // cycle early, with no second single, and one cycle late, and all three are run in every bank.
  // a fourth run keeps the timing of the second but leaves ports 2 and 3 out of the third group, so the
  // second wait meets 9 writes with a write on every port behind it, and the first of those lands in
  // place 9 of a queue that keeps its head
  task automatic link_queue_full();
    int latency;
    int fullest [3];
    measure_latency(4);
    latency = int'(replay_latency);
    for (int phase = 0; phase < 32; phase++) begin
      int target = phase / 4;
      bit short_group = phase % 4 == 3;
      int shift = short_group ? 0 : phase % 4 - 1;
      logic [35:0] hold_page = fresh_page();
      longint unsigned setup [$];
      longint planned [$];
      longint unsigned ids [$];
      int slots [$];
      longint unsigned singles [$];
      longint word_reads [$];
      int chains [$];
      longint base;
      longint first_group;
      int bank;
      int lead = target == 7 ? 0 : 9 + target;
      host_auto = 0;
      wait_idle(3000, "full link queue");
      reset_pulse(1, 0, 8);
      wait_cycles(20);
      wait_idle(3000, "full link queue");

      // streams 1 to 19 and the pad stream 20 start stopped, then 1 to 19 take eight beats each over two
      // cycles, which puts each of their tails at the pointer less one; seven pads bring the pointer there.
      // the lead pads turn the pointer to the target bank, and from 9 up they give that bank two entries
      bank = (int'(reference.parked_beats % 8) + lead + 7) % 8;
      if (bank != target)
        fail($sformatf("full link queue: the tails would end in bank %0d, planned %0d", bank, target));
      base = cyc + 3;
      for (int k = 0; k < 24 + lead; k++) begin
        setup.push_back(requests.push(k < 19 ? 1 + k : 20, k < 20, 0, k < 20 ? hold_page : clean_pages[k % 4], 1,
                                      k % PORTS, base + k / PORTS));
        planned.push_back(base + k / PORTS);
      end
      base += (24 + lead + PORTS - 1) / PORTS;
      for (int s = 1; s <= 19; s++)
        for (int j = 0; j < 8; j++) begin
          setup.push_back(requests.push(s, 0, $urandom_range(0, 1), clean_pages[j % 4], 1, j % PORTS,
                                        base + 2 * (s - 1) + j / PORTS));
          planned.push_back(base + 2 * (s - 1) + j / PORTS);
        end
      base += 38;
      for (int k = 0; k < 7; k++) begin
        setup.push_back(requests.push(20, 0, 0, clean_pages[k % 4], 1, k % PORTS, base + k / PORTS));
        planned.push_back(base + k / PORTS);
      end
      wait_idle_parks(400);
      wait_cycles(6);
      foreach (setup[k])
        if (park_cycle_of[setup[k]] != planned[k]) begin
          fail($sformatf("full link queue: set-up beat %0d parked in cycle %0d, planned %0d", k, park_cycle_of[setup[k]],
                         planned[k]));
          break;
        end
      if (reference.parked_beats % 8 != bank)
        fail($sformatf("full link queue: pointer at %0d after the set-up, expected %0d", reference.parked_beats % 8, bank));

      // single 0 at the pointer, and single 21 eight picks later behind seven more pads
      link_model_start();
      base = cyc + 3;
      first_group = base + latency - 8 + shift;
      singles.push_back(requests.push(0, 0, 0, clean_pages[0], 1, 0, base));
      word_reads.push_back(base + latency - 5);
      chains.push_back(0);
      if (shift >= 0) begin
        for (int k = 0; k < 7; k++)
          void'(requests.push(20, 0, 0, clean_pages[k % 4], 1, k % PORTS, base + 1 + k / PORTS));
        singles.push_back(requests.push(21, 0, 0, clean_pages[1], 1, 3, base + 2));
        word_reads.push_back(base + 2 + latency - 5);
        chains.push_back(21);
      end
      for (int s = 1; chains.size() < 5 * PORTS; s++)
        chains.push_back(short_group && chains.size() / PORTS == 2 && chains.size() % PORTS >= 2 ? -1 : s);

      // five groups in consecutive cycles, each beat a link write into that bank
      foreach (chains[k]) begin
        if (chains[k] < 0)
          continue;
        ids.push_back(requests.push(chains[k], 0, $urandom_range(0, 1), clean_pages[(k + 1) % 4], 1, k % PORTS,
                                    first_group + k / PORTS));
        slots.push_back(k);
        if (chains[k] == 0 || chains[k] == 21)
          link_model_reads[ids[$]] = word_reads;
        else
          link_model_reads[ids[$]] = {};
      end
      foreach (ids[k]) begin
        int slot = slots[k];
        wait_parked(ids[k], 200);
        if (slot < 4 * PORTS && park_cycle_of[ids[k]] != first_group + slot / PORTS)
          fail($sformatf("full link queue: beat of stream %0d parked in cycle %0d, planned %0d", chains[slot],
                         park_cycle_of[ids[k]], first_group + slot / PORTS));
      end
      foreach (singles[k]) begin
        wait_replayed(singles[k], 200);
        if (replay_cycle_of[singles[k]] - park_cycle_of[singles[k]] != latency)
          fail($sformatf("full link queue: single beat of stream %0d replayed %0d cycles after its park, expected %0d",
                         k == 0 ? 0 : 21, replay_cycle_of[singles[k]] - park_cycle_of[singles[k]], latency));
      end
      for (int waited = 0; !link_model_idle() && waited < 200; waited++)
        wait_cycles(1);
      link_model_on = 0;
      if (!link_model_idle())
        fail("full link queue: the queue still held writes 200 cycles after the last park");
      if (shift == 0 && !short_group && link_model_fullest != LINK_QUEUE_DEPTH - 1)
        fail($sformatf("full link queue: the queue of bank %0d held at most %0d writes, expected %0d", bank,
                       link_model_fullest, LINK_QUEUE_DEPTH - 1));
      if (short_group && (link_model_hold_sizes.size() != 2 || link_model_hold_sizes[0] != 4 || link_model_hold_sizes[1] != 9)) begin
        string sizes = "";
        foreach (link_model_hold_sizes[k])
          sizes = $sformatf("%s %0d", sizes, link_model_hold_sizes[k]);
        fail($sformatf("full link queue: with a short third group the head of bank %0d waited with%s writes queued, planned 4 and 9",
                       bank, sizes == "" ? " no" : sizes));
      end
      if (!short_group)
        fullest[shift + 1] = link_model_fullest;

      host_schedule(resume_command(entry_of_page(hold_page), hold_page), cyc + 1, 1);
      foreach (ids[k])
        wait_replayed(ids[k], 600);
      host_auto = 1;
      wait_idle(3000, "full link queue");
      if (shift == 1)
        $display("cycle %0d: 20 link writes behind tails in bank %0d, the first four decided a cycle before, in and a cycle after the first single's grant: fullest queue %0d, %0d and %0d",
                 cyc, target, fullest[0], fullest[1], fullest[2]);
      if (short_group)
        $display("cycle %0d: 18 link writes behind tails in bank %0d with a short third group: fullest queue %0d", cyc,
                 target, link_model_fullest);
    end
  endtask

  // entry taken again with its old link write queued
  // single 17 is freed by its page check while the link write behind it is still queued. single 18 takes
  // the entry again and its next beat chains behind it two cycles before the grant, too early for the next
  // field, so the read of the second life meets both writes and takes its link from the bypass. after a
  // core reset sixteen stopped tails fill entries 0 to 15 of the target bank, and at four beats a cycle the
  // pointer gives that bank every other cycle, so the freed entry comes back as the reserve four cycles
  // after its free
  task automatic link_queue_reuse();
    int latency = int'(replay_latency);
    for (int target = 0; target < 8; target++) begin
      logic [35:0] hold_page = fresh_page();
      bit seen [MAX_STREAMS];
      longint unsigned setup [$];
      longint planned [$];
      longint unsigned ids [$];
      longint unsigned first_single;
      longint unsigned first_next;
      longint unsigned second_single;
      longint unsigned second_next;
      longint base;
      int placed = 0;
      int chained = 0;
      int sinks = 0;
      int lead;
      int slot;
      host_auto = 0;
      wait_idle(3000, "link reuse");
      reset_pulse(1, 0, 8);
      wait_cycles(20);
      wait_idle(3000, "link reuse");
      foreach (seen[s])
        seen[s] = 0;

      // stopped tails in the target bank
      base = cyc + 3;
      for (int k = 0; placed < 16; k++) begin
        bit tail = (int'(reference.parked_beats) + k) % 8 == target;
        int stream = tail ? 1 + placed : 24 + k % 8;
        setup.push_back(requests.push(stream, !seen[stream], 0, seen[stream] ? clean_pages[k % 4] : hold_page, 1, 0,
                                      base + k));
        planned.push_back(base + k);
        seen[stream] = 1;
        placed += tail;
      end
      wait_idle_parks(400);
      wait_cycles(6);
      foreach (setup[k])
        if (park_cycle_of[setup[k]] != planned[k]) begin
          fail($sformatf("link reuse: set-up beat %0d parked in cycle %0d, planned %0d", k, park_cycle_of[setup[k]],
                         planned[k]));
          break;
        end
      planned.delete();

      // four beats a cycle, the target bank on port slot in even cycles
      lead = (target - int'(reference.parked_beats % 8) + 8) % 8 < 4 ? 2 : 1;
      slot = (target - int'(reference.parked_beats % 8) - 4 * lead + 16) % 8;
      base = cyc + 3 + lead;
      for (int t = -lead; t <= 13; t++)
        for (int p = 0; p < PORTS; p++) begin
          int stream = 24 + p;
          bit miss = 0;
          if (t == 4 || t == 5 || ((t == 7 || t == 13) && p < 3)) begin
            stream = 1 + chained;
            chained++;
          end else if (t == 7 || t == 13) begin
            stream = t == 7 ? 17 : 18;
          end else if (t % 2 == 0 && p == slot) begin
            stream = t == 0 ? 17 : t == 12 ? 18 : 19 + sinks;
            miss = t != 0 && t != 12;
            sinks += miss;
          end
          ids.push_back(requests.push(stream, miss, 0, miss ? hold_page : clean_pages[(t + p + 4) % 4], 1, p, base + t));
          planned.push_back(base + t);
          if (stream == 17)
            if (t == 0)
              first_single = ids[$];
            else
              first_next = ids[$];
          if (stream == 18)
            if (t == 12)
              second_single = ids[$];
            else
              second_next = ids[$];
        end
      foreach (ids[k]) begin
        wait_parked(ids[k], 200);
        if (park_cycle_of[ids[k]] != planned[k])
          fail($sformatf("link reuse: beat %0d parked in cycle %0d, planned %0d", k, park_cycle_of[ids[k]], planned[k]));
      end

      // singles at the fixed latency, next beats seven cycles on
      wait_replayed(second_next, 200);
      if (replay_cycle_of[first_single] - park_cycle_of[first_single] != latency
          || replay_cycle_of[second_single] - park_cycle_of[second_single] != latency)
        fail($sformatf("link reuse: singles replayed %0d and %0d cycles after their parks, expected %0d",
                       replay_cycle_of[first_single] - park_cycle_of[first_single],
                       replay_cycle_of[second_single] - park_cycle_of[second_single], latency));
      if (replay_cycle_of[first_next] != replay_cycle_of[first_single] + 7
          || replay_cycle_of[second_next] != replay_cycle_of[second_single] + 7)
        fail($sformatf("link reuse: next beats replayed %0d and %0d cycles after their singles, expected 7",
                       replay_cycle_of[first_next] - replay_cycle_of[first_single],
                       replay_cycle_of[second_next] - replay_cycle_of[second_single]));

      host_schedule(resume_command(entry_of_page(hold_page), hold_page), cyc + 1, 1);
      foreach (ids[k])
        wait_replayed(ids[k], 2000);
      host_auto = 1;
      wait_idle(3000, "link reuse");
    end
    $display("cycle %0d: entry taken again with its old link write queued, in every bank", cyc);
  endtask

  // entry taken again with its old link write deep in the queue
  // the read of the second life meets both writes at places 7 and 13, which the queue holds only while its
  // head waits on reads of its own word. after a core reset sixteen stopped tails fill entries 0 to 15 of
  // the target bank, and lead beats turn the pointer so that port 1 meets that bank in even cycles. single
  // 17 takes entry 16 in cycle 0, and the beat behind it is decided as the single's page check frees the
  // entry, so it starts the stream again and its write stays queued. single 18 takes the entry back in
  // cycle 12. writes behind the tails go in from cycles 6 to 8 and 12 to 13, and the tails of streams 1 to
  // 3, 5 and 6 are released so that the head waits on reads in cycles 9 and 10, 14, and 16 and 17. grants
  // of the target bank stay off the cycles in which it takes 19, 20 and entry 16, since a granted bank
  // takes no park. a beat in cycle 14 then waits on the credits until the queue has drained to 11, and the
  // link model holds the block's readies to the queue that these reads leave
  task automatic link_queue_deep_reuse();
    int latency = int'(replay_latency);
    int released [5] = '{1, 2, 3, 5, 6};
    longint reads [5];
    int sizes_expected [$] = '{4, 8, 9, 14, 14};
    for (int target = 0; target < 8; target++) begin
      logic [35:0] hold_page = fresh_page();
      logic [35:0] release_page [3];
      bit seen [MAX_STREAMS];
      int port_stream [14][PORTS];
      longint unsigned setup [$];
      longint planned [$];
      longint unsigned ids [$];
      longint unsigned tails [MAX_STREAMS];
      longint unsigned singles [2];
      longint unsigned late_next;
      longint unsigned second_next;
      longint base;
      string sizes = "";
      int placed = 0;
      int lead;
      host_auto = 0;
      wait_idle(3000, "deep link reuse");
      reset_pulse(1, 0, 8);
      wait_cycles(20);
      wait_idle(3000, "deep link reuse");
      foreach (seen[s])
        seen[s] = 0;

      // pages drawn here, as Verilator leaves all but the first element of a pattern initializer at zero
      foreach (release_page[k])
        release_page[k] = fresh_page();

      // stopped tails in the target bank, streams 1 and 2, 3, and 5 and 6 on pages of their own
      base = cyc + 3;
      for (int k = 0; placed < 16; k++) begin
        bit tail = (int'(reference.parked_beats) + k) % 8 == target;
        int stream = tail ? 1 + placed : 24 + k % 8;
        logic [35:0] page = stream <= 2 ? release_page[0] : stream == 3 ? release_page[1]
                            : stream == 5 || stream == 6 ? release_page[2] : hold_page;
        setup.push_back(requests.push(stream, !seen[stream], 0, seen[stream] ? clean_pages[k % 4] : page, 1, 0,
                                      base + k));
        planned.push_back(base + k);
        if (tail)
          tails[stream] = setup[$];
        seen[stream] = 1;
        placed += tail;
      end
      wait_idle_parks(400);
      wait_cycles(6);
      foreach (setup[k])
        if (park_cycle_of[setup[k]] != planned[k]) begin
          fail($sformatf("deep link reuse: set-up beat %0d parked in cycle %0d, planned %0d", k, park_cycle_of[setup[k]],
                         planned[k]));
          break;
        end
      planned.delete();

      // streams by cycle and port, stopped fillers 24 to 27 where zero
      foreach (port_stream[t, p])
        port_stream[t][p] = 0;
      port_stream[0][1] = 17;
      port_stream[2][1] = 19;
      port_stream[4][1] = 20;
      port_stream[6] = '{1, 4, 7, 3};
      port_stream[7] = '{5, 2, 6, 8};
      port_stream[8] = '{9, 10, 11, 17};
      port_stream[10][1] = 21;
      port_stream[12] = '{12, 18, 13, 0};
      port_stream[13] = '{14, 15, 16, 18};

      // lead beats, then the burst and one beat in cycle 14
      link_model_start();
      lead = (target - 1 - int'(reference.parked_beats % 8) + 16) % 8;
      base = cyc + 3 + (lead + PORTS - 1) / PORTS;
      for (int k = 0; k < lead; k++) begin
        int stream = 24 + k % PORTS;
        ids.push_back(requests.push(stream, !seen[stream], 0, seen[stream] ? clean_pages[k % 4] : hold_page, 1,
                                    k % PORTS, base - (lead + PORTS - 1) / PORTS + k / PORTS));
        planned.push_back(base - (lead + PORTS - 1) / PORTS + k / PORTS);
        seen[stream] = 1;
      end
      for (int t = 0; t <= 14; t++)
        for (int p = 0; p < (t < 14 ? PORTS : 1); p++) begin
          int stream = t < 14 && port_stream[t][p] > 0 ? port_stream[t][p] : 24 + p;
          bit miss = stream > 18 && !seen[stream];
          ids.push_back(requests.push(stream, miss, 0, miss ? hold_page : clean_pages[(t + p) % 4], 1, p, base + t));
          planned.push_back(base + t);
          seen[stream] = 1;
          if (t < 14 && stream <= 16 && port_stream[t][p] > 0)
            link_model_reads[ids[$]] = stream <= 2 ? '{base + 9, base + 10} : stream <= 4 ? '{base + 14}
                                       : stream <= 6 ? '{base + 16, base + 17} : '{};
          if (t == 8 && stream == 17 || t == 13 && stream == 18)
            link_model_reads[ids[$]] = '{base + 6, base + 18};
          if (t == 0 && p == 1)
            singles[0] = ids[$];
          if (t == 8 && p == 3)
            late_next = ids[$];
          if (t == 12 && p == 1)
            singles[1] = ids[$];
          if (t == 13 && p == 3)
            second_next = ids[$];
        end
      host_schedule(resume_command(entry_of_page(release_page[0]), release_page[0]), base + 3, 1);
      host_schedule(resume_command(entry_of_page(release_page[1]), release_page[1]), base + 8, 1);
      host_schedule(resume_command(entry_of_page(release_page[2]), release_page[2]), base + 10, 1);
      foreach (ids[k]) begin
        wait_parked(ids[k], 200);
        if (park_cycle_of[ids[k]] != planned[k])
          fail($sformatf("deep link reuse: beat %0d parked in cycle %0d, planned %0d", k, park_cycle_of[ids[k]],
                         planned[k]));
      end

      // reads of the released tails, a station read being five cycles ahead of its replay
      foreach (released[k]) begin
        wait_replayed(tails[released[k]], 200);
        reads[k] = replay_cycle_of[tails[released[k]]] - latency + 6 - base;
      end
      if (reads[0] + reads[1] != 19 || (reads[0] - reads[1]) * (reads[0] - reads[1]) != 1 || reads[2] != 14
          || reads[3] + reads[4] != 33 || (reads[3] - reads[4]) * (reads[3] - reads[4]) != 1)
        fail($sformatf("deep link reuse: tails of streams 1, 2, 3, 5 and 6 read in cycles %0d, %0d, %0d, %0d and %0d of bank %0d, planned 9 and 10, 14, 16 and 17",
                       reads[0], reads[1], reads[2], reads[3], reads[4], target));

      // singles at the fixed latency, the late next beat nine cycles on and the second next seven
      wait_replayed(second_next, 200);
      if (replay_cycle_of[singles[0]] - park_cycle_of[singles[0]] != latency
          || replay_cycle_of[singles[1]] - park_cycle_of[singles[1]] != latency)
        fail($sformatf("deep link reuse: singles replayed %0d and %0d cycles after their parks, expected %0d",
                       replay_cycle_of[singles[0]] - park_cycle_of[singles[0]],
                       replay_cycle_of[singles[1]] - park_cycle_of[singles[1]], latency));
      if (replay_cycle_of[late_next] != replay_cycle_of[singles[0]] + 9
          || replay_cycle_of[second_next] != replay_cycle_of[singles[1]] + 7)
        fail($sformatf("deep link reuse: next beats replayed %0d and %0d cycles after their singles, expected 9 and 7",
                       replay_cycle_of[late_next] - replay_cycle_of[singles[0]],
                       replay_cycle_of[second_next] - replay_cycle_of[singles[1]]));

      // waits of the head in the model
      for (int waited = 0; !link_model_idle() && waited < 200; waited++)
        wait_cycles(1);
      link_model_on = 0;
      if (!link_model_idle())
        fail("deep link reuse: the queue still held writes 200 cycles after the last park");
      foreach (link_model_hold_sizes[k])
        sizes = $sformatf("%s %0d", sizes, link_model_hold_sizes[k]);
      if (link_model_hold_sizes != sizes_expected || link_model_fullest != 14 || link_model_stalls != 6)
        fail($sformatf("deep link reuse: the head of bank %0d waited with%s writes queued, fullest %0d, %0d decisions stopped; planned 4, 8, 9, 14 and 14, fullest 14, 6 stopped",
                       target, sizes == "" ? " no" : sizes, link_model_fullest, link_model_stalls));

      host_schedule(resume_command(entry_of_page(hold_page), hold_page), cyc + 1, 1);
      foreach (ids[k])
        wait_replayed(ids[k], 2000);
      host_auto = 1;
      wait_idle(3000, "deep link reuse");
    end
    $display("cycle %0d: entry taken again with its old link writes at places 7 and 13 of 14, in every bank", cyc);
  endtask

  task automatic wait_idle_parks(int timeout);
    int waited = 0;
    while (requests.total > 0 || offer_valid[0] || offer_valid[1] || offer_valid[2] || offer_valid[3]) begin
      @(sampled);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("requests not taken at the park ports in %0d cycles", timeout));
        abort_run("park");
      end
    end
  endtask

  // a resume in the cycle of a merge or a page check on its index
  task automatic test_resume_race();
    longint unsigned squash_expected = 0;
    logic [31:0] squash_start;
    logic [1:0] response;
    make_pages(4, 16);
    measure_latency(8);
    host_auto = 0;
    axil_read(REG_SQUASHED_BEATS, squash_start, response);
    for (int kind = 0; kind < 3; kind++)
      for (int d = -4; d <= 4; d++) begin
        logic [35:0] page = fresh_page();
        int first_stream_of = $urandom_range(0, stream_count / 2 - 1);
        int second_stream = stream_count / 2 + $urandom_range(0, stream_count / 2 - 1);
        longint unsigned a;
        longint unsigned b;
        longint records_before;
        int index;
        longint planned;
        host_auto = 0;
        wait_idle(2000, "resume race");
        records_before = records_taken_total;
        a = requests.push(first_stream_of, 1, kind == 1, page, 1, -1, 0);
        wait_records(records_before + 1, 200);
        index = entry_of_page(page);
        planned = cyc + 12;
        if (kind < 2) begin
          // merge in the resume cycle
          b = requests.push(second_stream, 1, kind == 1, page, 1, $urandom_range(0, 3), planned);
          host_schedule(resume_command(index, page), planned + d + 1 - reference.resume_delay, 1);

          // the first beat then meets the new entry at its page check
          if (d <= 0)
            squash_expected++;
        end else begin
          // page check in the resume cycle
          longint check = planned + replay_latency - 3;
          b = requests.push(second_stream, 0, 0, page, 1, $urandom_range(0, 3), planned);
          host_schedule(resume_command(index, page), check + d - reference.resume_delay, 1);
          if (d > 0)
            squash_expected++;
        end
        host_auto = 1;
        wait_replayed(b, 600);
        if (park_cycle_of[b] != planned)
          fail($sformatf("resume race: beat parked in cycle %0d, planned %0d", park_cycle_of[b], planned));
        if (kind == 2) begin
          longint latency = replay_cycle_of[b] - park_cycle_of[b];
          if (d <= 0 && latency != replay_latency)
            fail($sformatf("resume race: resume acting %0d cycles from the page check, the beat of stream %0d took %0d cycles, expected %0d (not held back)",
                           d, second_stream, latency, replay_latency));
          if (d > 0 && latency <= replay_latency)
            fail($sformatf("resume race: resume acting %0d cycles after the page check, the beat of stream %0d was not held back (%0d cycles)",
                           d, second_stream, latency));
        end
        wait_idle(2000, "resume race");
        $display("cycle %0d: %s, resume acting %0d cycles after the %s: %0d records",
                 cyc, kind == 0 ? "load merge" : kind == 1 ? "store merge" : "page check", d,
                 kind < 2 ? "merge" : "check", records_taken_total - records_before);
      end
    begin
      logic [31:0] squash_end;
      axil_read(REG_SQUASHED_BEATS, squash_end, response);
      if (squash_end - squash_start != squash_expected)
        fail($sformatf("SQUASHED_BEATS rose by %0d over the page check races, expected %0d",
                       squash_end - squash_start, squash_expected));
    end
    dr3_early_resume();
    withdrawn_first_record();
    dr11_store_behind_load();
    squash_every_stream();
    min_replays = 50;
    min_records = 30;
    min_accesses = 10;
  endtask


  task automatic counter_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== 2'b00)
      fail($sformatf("axil: read of %h gave resp %0d", address, response));
  endtask

  // DR3 early resume
  task automatic dr3_early_resume();
    for (int kind = 0; kind < 2; kind++)
      for (int e = -1; e <= 3; e++) begin
        logic [35:0] page = fresh_page();
        int stream = $urandom_range(0, stream_count - 1);
        longint unsigned id;
        longint records_before;
        longint planned;
        logic [31:0] resumes_before;
        logic [31:0] dropped_before;
        logic [31:0] resumes_after;
        logic [31:0] dropped_after;
        int expected_records;
        host_auto = 0;
        wait_idle(2000, "early resume");
        counter_read(REG_RESUMES, resumes_before);
        counter_read(REG_RESUMES_DROPPED, dropped_before);
        records_before = records_taken_total;
        planned = cyc + 12;
        id = requests.push(stream, 1, kind == 0, page, 1, 0, planned);

        // an empty table opens index 0
        host_schedule(resume_command(0, page), planned + e, 1);
        wait_parked(id, 100);
        if (park_cycle_of[id] != planned)
          fail($sformatf("early resume: miss parked in cycle %0d, planned %0d", park_cycle_of[id], planned));
        wait_cycles(6);
        if (last_resume_transfer != planned + e)
          fail($sformatf("early resume: resume taken in cycle %0d, planned %0d", last_resume_transfer, planned + e));
        if (e >= 0 && reference.lowest_match(page, kind == 0) >= 0)
          fail("early resume: reference kept the entry open");

        // early resume dropped, answer the record
        if (e < 0) begin
          wait_records(records_before + 1, 200);
          host_schedule(resume_command(int'(records_log[$][39:36]), page), cyc + 2, 0);
        end
        wait_replayed(id, 300);
        wait_cycles(20);
        expected_records = e < 0 ? 1 : e == 0 ? 0 : 1;
        if (records_taken_total - records_before != expected_records)
          fail($sformatf("early resume: %s miss with the resume taken %0d cycles after its park transfer sent %0d records, expected %0d",
                         kind == 0 ? "store" : "load", e, records_taken_total - records_before, expected_records));
        $display("cycle %0d: %s miss parked in cycle %0d, resume taken in cycle %0d: %0d records", cyc,
                 kind == 0 ? "store" : " load", planned, planned + e, records_taken_total - records_before);
        counter_read(REG_RESUMES, resumes_after);
        counter_read(REG_RESUMES_DROPPED, dropped_after);
        if (resumes_after - resumes_before != 1 || dropped_after - dropped_before != (e < 0 ? 1 : 0))
          fail($sformatf("early resume: RESUMES rose by %0d and RESUMES_DROPPED by %0d, expected 1 and %0d",
                         resumes_after - resumes_before, dropped_after - dropped_before, e < 0 ? 1 : 0));
      end
    host_auto = 1;
    $display("cycle %0d: early resumes taken 1 cycle before to 3 cycles after the miss done", cyc);
  endtask

  // early resume beside a second new entry
  // a resume that frees the lowest pending entry as the output stage loads makes the stage take the
  // next one. each entry from 1 to 15 takes that place twice, with complementary pages. in the first pass
  // both misses park at the resume's edge, and in the second, from entry 2, they wait behind a record
  // held on offer until the resume acts
  task automatic withdrawn_first_record();
    logic [35:0] filler_pages [$];
    logic [35:0] second_page;
    int holder = stream_count - 1;
    int seconds = 0;
    host_auto = 0;
    wait_idle(2000, "withdrawn record");
    for (int pass = 0; pass < 2; pass++) begin
      for (int first = 0; first < TABLE_ENTRIES - 1; first++) begin
        logic [35:0] first_page = fresh_page();
        bit held_port = pass == 1 && first > 0;
        bit store = pass == 1;
        int first_stream = 1 + first % 4;
        int second_stream = 8 + first % 8 + 8 * pass;
        int endpoint = $urandom_range(0, 15);
        longint unsigned ids [2];
        longint unsigned records_before;
        longint planned;
        int second_raw;
        logic [127:0] record;

        // pages of complementary bit patterns, told apart by the entry in the top bits
        second_page = pass == 0 ? 36'h5_5555_5555 : 36'ha_aaaa_aaaa;
        second_page[35:32] = 4'(first) ^ (pass == 0 ? 4'h5 : 4'ha);
        write_control(endpoint);
        records_before = records_taken_total;

        // the pair: first entry on park0, second on park1
        planned = cyc + 4;
        requests.alias_permille = pass == 0 ? 0 : 1000;
        ids[0] = requests.push(first_stream, 1, store, first_page, 1, 0, planned);
        ids[1] = requests.push(second_stream, 1, store, second_page, 1, 1, planned);
        second_raw = beat_stream_raw(requests.pending[second_stream][$].beat);
        requests.alias_permille = 0;
        if (!held_port)
          host_schedule(resume_command(first, first_page), planned, 1);
        wait_parked(ids[1], 100);
        if (park_cycle_of[ids[0]] != planned || park_cycle_of[ids[1]] != planned)
          fail($sformatf("withdrawn record: misses parked in cycles %0d and %0d, planned %0d",
                         park_cycle_of[ids[0]], park_cycle_of[ids[1]], planned));
        if (held_port) begin
          // the filler's record stays on offer until the cycle before the resume acts
          wait_cycles(6);
          host_schedule(resume_command(first, first_page), cyc + 1, 1);
          wait_cycles(1);
          fault_ready_permille = 1000;
        end
        wait_records(records_before + (held_port ? 2 : 1), 200);
        wait_cycles(12);
        record = records_log[$];
        if (records_taken_total != records_before + (held_port ? 2 : 1))
          fail($sformatf("withdrawn record: %0d records after entry %0d was resumed with its open, expected %0d",
                         records_taken_total - records_before, first, held_port ? 2 : 1));
        else if (int'(record[39:36]) != first + 1 || record[35:0] !== second_page || record[47] !== store
                 || int'(record[46:40]) != second_raw || int'(record[51:48]) != endpoint)
          fail($sformatf("withdrawn record: record index %0d page %h stream %0d write %0d endpoint %0d, expected index %0d page %h stream %0d write %0d endpoint %0d",
                         record[39:36], record[35:0], record[46:40], record[47], record[51:48],
                         first + 1, second_page, second_raw, store, endpoint));
        else
          seconds++;
        wait_replayed(ids[0], 200);

        // a filler takes the withdrawn index, then the second entry is freed
        if (pass == 1)
          fault_ready_permille = 0;
        filler_pages.push_back(fresh_page());
        void'(requests.push(holder, 1, 0, filler_pages[$], 1, -1, 0));
        wait_parked(requests.next_id - 1, 100);
        wait_cycles(8);
        if (entry_of_page(filler_pages[$]) != first)
          fail($sformatf("withdrawn record: filler opened entry %0d, expected the withdrawn entry %0d",
                         entry_of_page(filler_pages[$]), first));
        host_schedule(resume_command(first + 1, second_page), cyc + 1, 1);
        wait_replayed(ids[1], 200);
      end

      // free the fillers
      fault_ready_permille = 1000;
      foreach (filler_pages[k])
        host_schedule(resume_command(entry_of_page(filler_pages[k]), filler_pages[k]), cyc + 2 + 2 * k, 1);
      filler_pages.delete();
      wait_idle(2000, "withdrawn record");
    end
    host_auto = 1;
    $display("cycle %0d: withdrawn lower records, %0d second entries recorded in place", cyc, seconds);
  endtask

  // stop index of every stream
  task automatic squash_every_stream();
    logic [35:0] other_pages [3];
    logic [35:0] page = fresh_page();
    longint unsigned ids [$];
    logic [31:0] squash_start;
    logic [31:0] squash_end;
    int index;
    host_auto = 0;
    wait_idle(2000, "squash every stream");
    counter_read(REG_SQUASHED_BEATS, squash_start);

    // entries 0 to 2 on other pages, then the page at index 3
    for (int k = 0; k < 3; k++) begin
      other_pages[k] = fresh_page();
      void'(requests.push(k, 1, 0, other_pages[k], 1, -1, 0));
    end
    wait_records(records_taken_total + 3, 200);
    void'(requests.push(3, 1, 0, page, 1, -1, 0));
    wait_records(records_taken_total + 1, 200);
    index = entry_of_page(page);
    if (index != 3)
      fail($sformatf("squash every stream: page opened index %0d, expected 3", index));

    // one hit on the page in every other stream
    for (int s = 4; s < stream_count; s++)
      ids.push_back(requests.push(s, 0, 0, page, 1, -1, 0));
    wait_idle_parks(500);
    wait_cycles(80);
    for (int k = 0; k < 3; k++)
      host_schedule(resume_command(entry_of_page(other_pages[k]), other_pages[k]), cyc + 1 + 4 * k, 0);
    wait_cycles(80);
    foreach (ids[k])
      if (replay_cycle_of.exists(ids[k]))
        fail($sformatf("squash every stream: hit of stream %0d replayed in cycle %0d while index %0d held its page",
                       k + 4, replay_cycle_of[ids[k]], index));
    counter_read(REG_SQUASHED_BEATS, squash_end);
    if (squash_end - squash_start != ids.size())
      fail($sformatf("squash every stream: SQUASHED_BEATS rose by %0d, expected %0d (each hit once)",
                     squash_end - squash_start, ids.size()));

    host_schedule(resume_command(index, page), cyc + 1, 0);
    foreach (ids[k])
      wait_replayed(ids[k], 150);
    host_auto = 1;
    wait_idle(2000, "squash every stream");
    $display("cycle %0d: hits of %0d streams stopped on index %0d and released by its resume", cyc, ids.size(), index);
  endtask

  // DR11 store behind a load
  task automatic dr11_store_behind_load();
    for (int variant = 0; variant < 3; variant++) begin
      logic [35:0] page = fresh_page();
      int load_stream = $urandom_range(0, stream_count / 2 - 1);
      int store_stream = stream_count / 2 + $urandom_range(0, stream_count / 2 - 1);
      longint unsigned load_id;
      longint unsigned store_id;
      longint records_before;
      longint planned;
      logic [31:0] squash_start;
      logic [31:0] squash_end;
      logic [127:0] load_record;
      logic [127:0] store_record;
      int expected_squash;
      host_auto = 0;
      wait_idle(2000, "store behind load");
      counter_read(REG_SQUASHED_BEATS, squash_start);
      records_before = records_taken_total;
      planned = cyc + 3;

      // 0: store after the load record, 1: load and store in one cycle, 2: store ahead of the load
      load_id = requests.push(load_stream, 1, 0, page, 1, variant == 2 ? 1 : 0, planned);
      if (variant == 0) begin
        wait_records(records_before + 1, 200);
        wait_cycles(5);
        planned = cyc + 3;
      end
      store_id = requests.push(store_stream, 1, 1, page, 1, variant == 2 ? 0 : 1, planned);
      wait_parked(store_id, 200);
      wait_records(records_before + (variant == 2 ? 1 : 2), 200);
      wait_cycles(10);
      if (variant == 2) begin
        store_record = records_log[$];
        if (records_taken_total - records_before != 1 || store_record[47] !== 1'b1)
          fail($sformatf("store behind load: store and load in one cycle, store first, gave %0d records (last write %b), expected one write record",
                         records_taken_total - records_before, store_record[47]));
        host_schedule(resume_command(int'(store_record[39:36]), page), cyc + 1, 0);
        expected_squash = 0;
      end else begin
        load_record = records_log[$ - 1];
        store_record = records_log[$];
        if (records_taken_total - records_before != 2 || load_record[47] !== 1'b0 || store_record[47] !== 1'b1
            || load_record[39:36] == store_record[39:36] || int'(store_record[46:40]) != store_stream)
          fail($sformatf("store behind load: %0d records, load record write %b index %0d, store record write %b index %0d stream %0d, expected a write record of stream %0d with its own index",
                         records_taken_total - records_before, load_record[47], load_record[39:36],
                         store_record[47], store_record[39:36], store_record[46:40], store_stream));

        // the load is released and held back again by the write entry on its page
        host_schedule(resume_command(int'(load_record[39:36]), page), cyc + 1, 0);
        wait_cycles(60);
        if (replay_cycle_of.exists(store_id))
          fail($sformatf("store behind load: store of stream %0d replayed in cycle %0d while its write entry %0d was open",
                         store_stream, replay_cycle_of[store_id], store_record[39:36]));
        if (replay_cycle_of.exists(load_id))
          fail($sformatf("store behind load: load of stream %0d replayed in cycle %0d while write entry %0d held its page",
                         load_stream, replay_cycle_of[load_id], store_record[39:36]));
        host_schedule(resume_command(int'(store_record[39:36]), page), cyc + 1, 0);
        expected_squash = 1;
      end
      wait_replayed(store_id, 300);
      wait_replayed(load_id, 300);
      wait_idle(2000, "store behind load");
      counter_read(REG_SQUASHED_BEATS, squash_end);
      if (squash_end - squash_start != expected_squash)
        fail($sformatf("store behind load, variant %0d: SQUASHED_BEATS rose by %0d, expected %0d",
                       variant, squash_end - squash_start, expected_squash));
    end
    host_auto = 1;
    $display("cycle %0d: store misses behind load entries done", cyc);
  endtask

  // drain streams while diverted beats are in flight or held by a stall
  task automatic test_parked_rule();
    logic [35:0] held_pages [$];
    make_pages(4, 16);
    measure_latency(8);

    // hits decided by the translation model around the last replay of a stream
    for (int d = 0; d <= replay_latency + 4; d++)
      for (int spacing = 1; spacing <= 2; spacing++) begin
        int stream = $urandom_range(0, stream_count - 1);
        longint planned;
        wait_idle(2000, "parked rule");
        planned = cyc + 3;
        void'(requests.push(stream, 0, 0, clean_pages[0], 1, $urandom_range(0, 3), planned));
        for (int k = 0; k < 4; k++)
          void'(requests.push(stream, 0, 0, clean_pages[1], 0, -1, planned + d + spacing * k));
        wait_idle(2000, "parked rule");
      end
    $display("cycle %0d: hits around the last replay done, %0d sent east directly", cyc, direct_requests);

    // a beat held by a fault table stall while the stream's last beat leaves
    host_auto = 0;
    for (int k = 0; k < TABLE_ENTRIES; k++) begin
      held_pages.push_back(fresh_page());
      void'(requests.push(k, 1, 0, held_pages[k], 1, -1, 0));
    end
    wait_records(TABLE_ENTRIES, 500);
    for (int d = 0; d <= replay_latency + 4; d++)
      for (int skid = 0; skid < 2; skid++) begin
        int stream = 16 + $urandom_range(0, 15);
        logic [35:0] page = fresh_page();
        longint planned;
        wait_idle_parks(2000);
        wait_cycles(replay_latency + 4);
        planned = cyc + 3;
        void'(requests.push(stream, 0, 0, clean_pages[0], 1, 1, planned));
        void'(requests.push(32 + d % 16, 1, 0, page, 1, 0, planned + d));
        void'(requests.push(stream, 0, 0, clean_pages[1], 1, skid ? 0 : 1, planned + d + skid));
        for (int k = 0; k < 6; k++)
          void'(requests.push(stream, 0, 0, clean_pages[2], 0, -1, planned + d + 1 + k));
        wait_cycles(d + 20);
        host_schedule(resume_command(entry_of_page(held_pages[0]), held_pages[0]), cyc + 1, 0);
        void'(held_pages.pop_front());
        held_pages.push_back(page);
        wait_idle_parks(2000);
      end
    foreach (held_pages[k])
      host_schedule(resume_command(entry_of_page(held_pages[k]), held_pages[k]), cyc + 2 + 4 * k, 0);
    host_auto = 1;
    wait_idle(4000, "parked rule");
    $display("cycle %0d: stalled appends around the last replay done, %0d sent east directly", cyc, direct_requests);
    min_replays = 150;
    min_records = 30;
    min_accesses = 10;
  endtask

  // access in both phases after each reset, and the phase check
  task automatic test_phase();
    logic release_phase;
    logic [31:0] data;
    logic [1:0] response;
    make_pages(6, 16);
    active_streams = stream_count < 48 ? stream_count : 48;
    request_permille = 500;
    miss_permille = 100;
    generate_on = 1;
    for (int kind = 0; kind < 3; kind++)
      for (int variant = 0; variant < 2; variant++) begin
        int value = $urandom_range(0, 15);
        wait_cycles($urandom_range(20, 40));
        while (nxt_half_rate_phase !== variant[0])
          wait_cycles(1);
        reset_pulse(kind != 1, kind != 0, 8);
        release_phase = nxt_half_rate_phase;
        expect_read(REG_CONTROL, 32'(endpoint_now), 32'hf, "CONTROL after a reset");
        expect_read(REG_ID, 32'h46524501, '1, "ID after a reset");
        write_control(value);
        expect_read(REG_CONTROL, 32'(value), 32'hf, "CONTROL");
        $display("cycle %0d: %s reset, half_rate_phase %0d in the cycle of release, accesses done", cyc,
                 kind == 0 ? "core" : kind == 1 ? "axil" : "both", release_phase);
      end
    generate_on = 0;
    wait_idle(3000, "phase");
    expect_read(REG_STATUS, 0, 32'h1, "STATUS.phase_error before any phase fault");

    // two equal samples set phase_error
    for (int polarity = 0; polarity < 2; polarity++) begin
      while (half_rate_phase !== polarity[0])
        wait_cycles(1);
      phase_glitch = 1;
      wait_cycles(1);
      phase_glitch = 0;
      wait_cycles(8);
      expect_read(REG_STATUS, 1, 32'h1, "STATUS.phase_error after two equal samples");
      axil_write(REG_STATUS, 32'h0, 4'hf, response);
      expect_read(REG_STATUS, 1, 32'h1, "STATUS.phase_error after writing 0");
      axil_write(REG_STATUS, 32'h1, 4'hf, response);
      if (response !== 2'b00)
        fail($sformatf("axil: write of STATUS gave resp %0d", response));
      expect_read(REG_STATUS, 0, 32'h1, "STATUS.phase_error after writing 1");
      $display("cycle %0d: phase fault with half_rate_phase held at %0d set and cleared", cyc, polarity);
    end

    // a core reset clears it
    phase_glitch = 1;
    wait_cycles(1);
    phase_glitch = 0;
    wait_cycles(8);
    expect_read(REG_STATUS, 1, 32'h1, "STATUS.phase_error after two equal samples");
    reset_pulse(1, 0, 8);
    expect_read(REG_STATUS, 0, 32'h1, "STATUS.phase_error after a core reset");
    generate_on = 1;
    wait_cycles(300);
    min_replays = 300;
    min_records = 5;
    min_accesses = 30;
  endtask

  initial begin
    reference = new();
    requests = new();
    errors = 0;
    finished = 0;
    cyc = 0;
    last_progress = 0;
    cycle_limit = 400000;
    checks_on = 0;
    axil_checks_on = 0;
    core_fall = -10;
    core_rise = -2000;
    core_pin_low = 1;
    axil_fall = -10;
    axil_rise = -2000;
    axil_pin_low = 1;
    axil_edges_since_fall = 0;
    axil_edges_since_rise = 0;
    core_axil_edges = 0;
    phase_glitch = 0;
    hrp_previous = 0;
    direct_requests = 0;
    park_transfers = 0;
    replay_transfers = 0;
    records_taken_total = 0;
    resumes_sent = 0;
    bogus_sent = 0;
    resume_offered = 0;
    last_resume_offer = -100;
    park_ready_low_recent = 0;
    park_ready_low_run = 0;
    park_ready_low_cycles = 0;
    unexplained_stall_cycles = 0;
    blocked_seen_since = -1;
    axil_next_id = 0;
    axil_active_valid = 0;
    axil_abort_id = -1;
    axil_accesses = 0;
    axil_taken_as_readies_fall = 0;
    axil_write_order = -1;
    kept_beats = 0;
    kept_streams = '0;
    idle_noise = 0;
    link_model_on = 0;
    window_clear(-1, -2);
    core_epoch = 0;
    live_reads = 0;
    for (int k = 0; k < 7; k++)
      counter_epoch[k] = -1;
    for (int k = 0; k < HISTORY; k++)
      history_cycle[k] = -1;
    endpoint_now = 0;
    phase_error_expected = 0;
    phase_error_settle = 0;
    record_held = 0;
    record_new = 1;
    min_replays = 1;
    min_records = 0;
    min_accesses = 1;
    for (int p = 0; p < PORTS; p++) begin
      offer_valid[p] = 0;
      flood_stream[p] = -1;
      nxt_park_valid[p] = 0;
      nxt_park_beat[p] = '0;
    end
    for (int s = 0; s < stream_count; s++) begin
      offers_of_stream[s] = 0;
      replays_of_stream[s] = 0;
      transfers_now[s] = 0;
      transfers_before[s] = 0;
    end
    for (int k = 0; k < 3; k++)
      expected_parked[k] = '0;
    replay_held[0] = 0;
    replay_held[1] = 0;
    parked_seen = '0;
    parked_dut = '0;
    endpoint_set(0, 0);
    nxt_rst_n = 0;
    nxt_rst_axil_n = 0;
    nxt_half_rate_phase = 0;
    nxt_replay_ready[0] = 0;
    nxt_replay_ready[1] = 0;
    nxt_fault_ready = 0;
    nxt_resume_valid = 0;
    nxt_resume_cmd = '0;
    nxt_axil_awvalid = 0;
    nxt_axil_awaddr = '0;
    nxt_axil_wvalid = 0;
    nxt_axil_wdata = '0;
    nxt_axil_wstrb = '0;
    nxt_axil_bready = 0;
    nxt_axil_arvalid = 0;
    nxt_axil_araddr = '0;
    nxt_axil_rready = 0;
    rst_n = 0;
    rst_axil_n = 0;
    half_rate_phase = 0;
    for (int p = 0; p < PORTS; p++) begin
      park_valid[p] = 0;
      park_beat[p] = '0;
    end
    replay_ready[0] = 0;
    replay_ready[1] = 0;
    fault_ready = 0;
    resume_valid = 0;
    resume_cmd = '0;
    axil_awvalid = 0;
    axil_awaddr = '0;
    axil_wvalid = 0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 0;
    axil_arvalid = 0;
    axil_araddr = '0;
    axil_rready = 0;
    scan_en = 0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reference.trace = $test$plusargs("trace");
    set_traffic_defaults();
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    power_on();
    check_registers("power-on");
    check_access_rules();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "reset_core": test_resets(1, 0);
      "reset_axil": test_resets(0, 1);
      "reset_both": test_resets(1, 1);
      "late_append": test_late_append();        // DR1, grant offsets 0 to 6
      "stall": test_stall();                    // DR2, CE1, link bypass
      "resume_race": test_resume_race();        // DR3 races and early resume, DR11
      "parked_rule": test_parked_rule();
      "phase": test_phase();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        abort_run("unknown test");
      end
    endcase
    end_test(test_name);
  end

endmodule
