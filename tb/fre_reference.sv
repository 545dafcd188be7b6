`timescale 1ns / 1ps

package fre_reference_pkg;

  localparam int MAX_STREAMS = 128;

  // streams of the block under test, from PARAMS
  int stream_count = 64;
  localparam int TABLE_ENTRIES = 16;
  localparam int BUFFER_ENTRIES = 2048;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // header fields of a beat
  function automatic int beat_stream_raw(logic [319:0] beat);
    return int'(beat[319:313]);
  endfunction

  function automatic bit beat_miss(logic [319:0] beat);
    return beat[312];
  endfunction

  function automatic bit beat_write(logic [319:0] beat);
    return beat[311];
  endfunction

  function automatic logic [35:0] beat_page(logic [319:0] beat);
    return beat[298:263];
  endfunction

  // the id is scrambled into the data so that every data bit toggles with small ids
  localparam logic [31:0] ID_SCRAMBLE = 32'h9e37_79b1;
  localparam logic [31:0] ID_UNSCRAMBLE = 32'h0e8b_2f51;

  function automatic longint unsigned beat_id(logic [319:0] beat);
    logic [31:0] id = beat[31:0] * ID_UNSCRAMBLE;
    return longint'(id);
  endfunction

  typedef struct {
    longint unsigned id;
    logic [319:0] beat;
    int stream;
    bit miss;
    logic [35:0] page;
    longint park_cycle;
    int serial;
    bit uncertain;
  } parked_beat_t;

  typedef struct {
    bit valid;
    int index;
    logic [35:0] page;
    bit write;
    int stream_raw;
    longint opened;
    longint freed;
    bit uncertain;
    bit index_unsure;
    bit near_stall;
    bit offered;
    longint offer_cycle;
    bit taken;
  } entry_t;

  typedef struct {
    longint act_cycle;
    logic [63:0] command;
  } resume_t;

  typedef struct {
    longint unsigned id;
    int stream;
    logic [319:0] beat;
    bit miss;
    bit force_divert;
    int force_port;
    longint not_before;
  } request_t;

  // requests of the translation model, per stream in issue order
  class fre_request_store;

    request_t pending[MAX_STREAMS][$];
    int total;
    longint unsigned next_id;
    int alias_permille;

    function new();
      total = 0;
      next_id = 1;
      alias_permille = 0;
    endfunction

    static function logic [319:0] make_beat(longint unsigned id, int raw_stream, bit miss, bit write,
                                            logic [35:0] page);
      logic [319:0] beat;
      for (int w = 0; w < 8; w++)
        beat[w * 32 +: 32] = $urandom();
      beat[31:0] = id[31:0] * ID_SCRAMBLE;
      beat[63:32] = ~beat[31:0];
      beat[319:313] = raw_stream[6:0];
      beat[312] = miss;
      beat[311] = write;
      beat[310:307] = 4'($urandom());
      beat[306:299] = 8'($urandom());
      beat[298:263] = page;
      beat[262:256] = 7'($urandom());
      return beat;
    endfunction

    function longint unsigned push(int stream, bit miss, bit write, logic [35:0] page,
                                   bit force_divert, int force_port, longint not_before);
      request_t request;
      int raw_stream;
      stream = stream % stream_count;
      raw_stream = stream;
      // the field is seven bits wide, so only aliases below 128 are drawn
      if (alias_permille > 0 && $urandom_range(0, 999) < alias_permille) begin
        int aliases = (MAX_STREAMS - 1 - stream) / stream_count;
        if (aliases > 0)
          raw_stream = stream + stream_count * $urandom_range(1, aliases);
      end
      request.id = next_id;
      next_id++;
      request.stream = stream;
      request.beat = make_beat(request.id, raw_stream, miss, write, page);
      request.miss = miss;
      request.force_divert = force_divert;
      request.force_port = force_port;
      request.not_before = not_before;
      pending[stream].push_back(request);
      total++;
      return request.id;
    endfunction

  endclass

  class fre_reference;

    int errors;
    int max_messages = 40;
    bit trace;
    int resume_delay = 2;
    longint now;

    parked_beat_t stream_queue[MAX_STREAMS][$];
    int in_block[MAX_STREAMS];
    int beats_in_block;

    // pending park decisions in park order
    parked_beat_t a1_queue[$];
    longint a1_earliest[$];
    int held_beats;

    entry_t entries[$];
    int table_serial[TABLE_ENTRIES];
    longint index_freed[TABLE_ENTRIES];
    int page_entries[logic [35:0]][$];
    resume_t resume_queue[$];

    // table stall state
    longint blocked_since;
    longint last_resume_act;

    // counts since the last core reset
    longint unsigned parked_beats;
    longint unsigned replayed_beats;
    longint unsigned records_taken;
    longint unsigned resumes_matched;
    longint unsigned resumes_dropped;
    longint unsigned table_stall_cycles;
    longint unsigned table_stalled_beats;
    longint unsigned stall_disagreements;
    longint unsigned last_stalled_id;
    int next_sequence;

    // totals over the run
    longint unsigned total_replayed;
    longint unsigned total_records;
    longint unsigned total_opened;
    longint unsigned total_merged;
    longint unsigned total_flushed;
    longint unsigned ambiguous_indices;

    function new();
      errors = 0;
      total_replayed = 0;
      total_records = 0;
      total_opened = 0;
      total_merged = 0;
      total_flushed = 0;
      ambiguous_indices = 0;
      stall_disagreements = 0;
      now = 0;
      clear();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= max_messages)
        $display("BENCH FAIL cycle %0d: %s", now, message);
    endfunction

    function void clear();
      for (int s = 0; s < MAX_STREAMS; s++) begin
        stream_queue[s].delete();
        in_block[s] = 0;
      end
      beats_in_block = 0;
      a1_queue.delete();
      a1_earliest.delete();
      held_beats = 0;
      for (int i = 0; i < entries.size(); i++)
        if (entries[i].valid) begin
          entries[i].valid = 0;
          entries[i].freed = now;
        end
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        table_serial[i] = -1;
        index_freed[i] = -NEVER;
      end
      resume_queue.delete();
      blocked_since = -1;
      last_resume_act = -NEVER;
      parked_beats = 0;
      replayed_beats = 0;
      records_taken = 0;
      resumes_matched = 0;
      resumes_dropped = 0;
      table_stall_cycles = 0;
      table_stalled_beats = 0;
      last_stalled_id = 0;
      next_sequence = 0;
    endfunction

    // core reset: every beat, entry and record inside is gone
    function void core_reset(longint cycle);
      now = cycle;
      for (int s = 0; s < MAX_STREAMS; s++)
        total_flushed += stream_queue[s].size();
      clear();
    endfunction

    // park transfer in cycle t, called in port order
    function void park(logic [319:0] beat, longint cycle);
      parked_beat_t entry;
      entry.id = beat_id(beat);
      entry.beat = beat;
      entry.stream = beat_stream_raw(beat) % stream_count;
      entry.miss = beat_miss(beat);
      entry.page = beat_page(beat);
      entry.park_cycle = cycle;
      entry.serial = -1;
      entry.uncertain = 0;
      stream_queue[entry.stream].push_back(entry);
      in_block[entry.stream]++;
      beats_in_block++;
      parked_beats++;
      a1_queue.push_back(entry);
      a1_earliest.push_back(cycle + 1);
    endfunction

    function void resume(logic [63:0] command, longint cycle);
      resume_t item;
      item.act_cycle = cycle + resume_delay;
      item.command = command;
      resume_queue.push_back(item);
    endfunction

    function int lowest_match(logic [35:0] page, bit write);
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        int serial = table_serial[i];
        if (serial >= 0)
          if (entries[serial].page == page && (!write || entries[serial].write))
            return i;
      end
      return -1;
    endfunction

    function int lowest_free(longint cycle);
      for (int i = 0; i < TABLE_ENTRIES; i++)
        if (table_serial[i] < 0 && index_freed[i] < cycle)
          return i;
      return -1;
    endfunction

    function int entries_in_use();
      int count = 0;
      for (int i = 0; i < TABLE_ENTRIES; i++)
        if (table_serial[i] >= 0)
          count++;
      return count;
    endfunction

    // an open entry whose index the block has not confirmed with its record
    function bit index_in_doubt();
      for (int i = 0; i < TABLE_ENTRIES; i++)
        if (table_serial[i] >= 0)
          if (entries[table_serial[i]].index_unsure && !entries[table_serial[i]].offered)
            return 1;
      return 0;
    endfunction

    function bit table_blocked();
      return blocked_since >= 0;
    endfunction

    // the beat stays tied to its entry until the replay check
    function void tie(longint unsigned id, int stream, int serial, bit uncertain);
      foreach (stream_queue[stream][k])
        if (stream_queue[stream][k].id == id) begin
          stream_queue[stream][k].serial = serial;
          stream_queue[stream][k].uncertain = uncertain;
          return;
        end
    endfunction

    // cycle c: resumes act first, then the decisions of c, with the stall that the readies
    // of c+1 show. a link or bank stall is taken to hold every eligible beat, so an entry
    // opened beside a stall may be a cycle older in the block, and one opened within
    // three cycles of a resume may take another index.
    // when the table rule stops the group in a stalled cycle, a link or bank stall of the
    // same cycle may hold the older beats too, and the block opens their entries when the
    // stall ends, after resumes that the model has already applied. those entries are
    // uncertain, and every entry opened while one of them has no record yet may take
    // another index, since the lowest free index depends on theirs.
    function void step(longint cycle, bit uncertain, bit stalled);
      now = cycle;

      // resume cycle
      while (resume_queue.size() > 0 && resume_queue[0].act_cycle <= cycle) begin
        resume_t item = resume_queue.pop_front();
        int index = int'(item.command[39:36]);
        int serial = table_serial[index];
        if (serial >= 0 && entries[serial].page == item.command[35:0]) begin
          entries[serial].valid = 0;
          entries[serial].freed = cycle;
          table_serial[index] = -1;
          index_freed[index] = cycle;
          resumes_matched++;
          last_resume_act = cycle;
          if (trace)
            $display("trace %0d: resume frees entry %0d page %h", cycle, index, item.command[35:0]);
        end else begin
          resumes_dropped++;
          if (trace)
            $display("trace %0d: resume index %0d page %h dropped", cycle, index, item.command[35:0]);
        end
      end

      // park decisions, held beats first
      begin
        int group = held_beats;
        int free_now = 0;
        int misses = 0;
        int passing = 0;
        int decided = 0;
        bit cut;
        if (group == 0)
          while (group < a1_queue.size() && a1_earliest[group] <= cycle)
            group++;
        for (int i = 0; i < TABLE_ENTRIES; i++)
          if (table_serial[i] < 0 && index_freed[i] < cycle)
            free_now++;
        while (passing < group) begin
          if (a1_queue[passing].miss) begin
            misses++;
            if (free_now < misses)
              break;
          end
          passing++;
        end
        if (passing < group && !stalled && group > 0)
          stall_disagreements++;
        if (passing < group && stalled) begin
          if (blocked_since < 0)
            blocked_since = cycle;
          if (a1_queue[passing].id != last_stalled_id)
            table_stalled_beats++;
          last_stalled_id = a1_queue[passing].id;
          table_stall_cycles++;
        end
        if (trace && (stalled || passing < group) && group > 0)
          $display("trace %0d: %0d eligible beats, %0d pass the table rule with %0d entries free, block %s", cycle,
                   group, passing, free_now, stalled ? "stalled" : "parked");
        cut = stalled && passing < group;
        if (stalled && passing == group)
          passing = 0;
        while (decided < passing) begin
          parked_beat_t beat = a1_queue[0];
          if (beat.miss) begin
            bit write = beat_write(beat.beat);
            int index = lowest_match(beat.page, write);
            if (index >= 0) begin
              tie(beat.id, beat.stream, table_serial[index], uncertain);
              total_merged++;
              if (trace)
                $display("trace %0d: beat id %0d stream %0d page %h write %0d merges into entry %0d", cycle, beat.id, beat.stream, beat.page, write, index);
            end else begin
              entry_t entry;
              int serial;
              index = lowest_free(cycle);
              entry.valid = 1;
              entry.index = index;
              entry.page = beat.page;
              entry.write = write;
              entry.stream_raw = beat_stream_raw(beat.beat);
              entry.opened = cycle;
              entry.freed = NEVER;
              entry.uncertain = (uncertain && (cycle - last_resume_act <= 3)) || cut;
              entry.index_unsure = entry.uncertain || index_in_doubt();
              entry.near_stall = uncertain;
              entry.offered = 0;
              entry.offer_cycle = NEVER;
              entry.taken = 0;
              serial = entries.size();
              entries.push_back(entry);
              table_serial[index] = serial;
              page_entries[beat.page].push_back(serial);
              tie(beat.id, beat.stream, serial, uncertain);
              total_opened++;
              if (trace)
                $display("trace %0d: beat id %0d stream %0d page %h write %0d opens entry %0d", cycle, beat.id, beat.stream, beat.page, write, index);
            end
          end
          void'(a1_queue.pop_front());
          void'(a1_earliest.pop_front());
          decided++;
        end

        // skid beats eligible next cycle
        if (decided < group) begin
          held_beats = group - decided;
        end else begin
          if (held_beats > 0)
            foreach (a1_earliest[k])
              if (a1_earliest[k] <= cycle)
                a1_earliest[k] = cycle + 1;
          held_beats = 0;
          blocked_since = -1;
        end
      end
    endfunction

    // true when the page was free of every entry in some cycle of [first, last]
    function bit page_clear_within(logic [35:0] page, longint first, longint last);
      longint point;
      bit moved;
      if (last < first)
        return 0;
      if (!page_entries.exists(page))
        return 1;
      point = first;
      do begin
        moved = 0;
        foreach (page_entries[page][k]) begin
          entry_t entry = entries[page_entries[page][k]];
          longint start = entry.opened + 1;
          longint finish = entry.freed - 1;
          if (entry.uncertain && entry.valid)
            start = NEVER;
          if (start <= point && point <= finish) begin
            point = finish + 1;
            moved = 1;
          end
        end
      end while (moved && point <= last);
      return point <= last;
    endfunction

    // replay transfer in cycle t
    function void replay(logic [319:0] beat, int port, longint cycle);
      int stream = beat_stream_raw(beat) % stream_count;
      parked_beat_t expected;
      longint check_latest = cycle - 3;
      now = cycle;
      if (stream_queue[stream].size() == 0) begin
        fail($sformatf("replay%0d stream %0d: beat id %0d replayed while the stream holds nothing (duplicate or corrupt)",
                       port, stream, beat_id(beat)));
        return;
      end
      expected = stream_queue[stream][0];
      if (beat !== expected.beat) begin
        int found = -1;
        foreach (stream_queue[stream][k])
          if (stream_queue[stream][k].beat === beat)
            found = k;
        if (found > 0)
          fail($sformatf("replay%0d stream %0d: beat id %0d replayed ahead of %0d older beats, expected id %0d parked in cycle %0d",
                         port, stream, beat_id(beat), found, expected.id, expected.park_cycle));
        else
          fail($sformatf("replay%0d stream %0d: beat differs from the parked beat, expected id %0d (parked in cycle %0d) header %h, seen id %0d header %h",
                         port, stream, expected.id, expected.park_cycle, expected.beat[319:256], beat_id(beat), beat[319:256]));
        if (found > 0) begin
          expected = stream_queue[stream][found];
          stream_queue[stream].delete(found);
        end else begin
          void'(stream_queue[stream].pop_front());
        end
      end else begin
        void'(stream_queue[stream].pop_front());
      end
      in_block[stream]--;
      beats_in_block--;
      replayed_beats++;
      total_replayed++;

      // page check
      if (expected.miss) begin
        if (expected.serial < 0) begin
          fail($sformatf("replay%0d stream %0d: miss beat id %0d replayed before its park decision was made",
                         port, stream, expected.id));
        end else begin
          entry_t entry = entries[expected.serial];
          if (entry.valid || entry.freed > check_latest)
            fail($sformatf("replay%0d stream %0d: miss beat id %0d page %h replayed in cycle %0d, its fault entry %0d was resumed in cycle %s",
                           port, stream, expected.id, expected.page, cycle, entry.index,
                           entry.valid ? "(never)" : $sformatf("%0d", entry.freed)));
          else if (!page_clear_within(expected.page, entry.freed, check_latest))
            fail($sformatf("replay%0d stream %0d: beat id %0d page %h replayed while its page was faulted in every cycle from %0d to %0d",
                           port, stream, expected.id, expected.page, entry.freed, check_latest));
        end
      end else if (!page_clear_within(expected.page, expected.park_cycle + 2, check_latest)) begin
        fail($sformatf("replay%0d stream %0d: beat id %0d page %h replayed while its page was faulted in every cycle from %0d to %0d",
                       port, stream, expected.id, expected.page, expected.park_cycle + 2, check_latest));
      end
    endfunction

    // fault port
    function int find_record_entry(int index, logic [35:0] page);
      for (int serial = entries.size() - 1; serial >= 0; serial--)
        if (entries[serial].index == index && entries[serial].page == page && !entries[serial].offered)
          return serial;
      return -1;
    endfunction

    // a miss decided during a stall that the reference merged into an entry
    // freed since: in the block its decision fell after the resume, so it opened one
    function int reopen(logic [127:0] record, longint cycle);
      int index = int'(record[39:36]);
      int serial = -1;
      for (int s = 0; s < stream_count; s++)
        foreach (stream_queue[s][k]) begin
          parked_beat_t beat = stream_queue[s][k];
          if (beat.uncertain && beat.miss && beat.serial >= 0 && beat.page == record[35:0]
              && !entries[beat.serial].valid && entries[beat.serial].freed >= beat.park_cycle) begin
            if (serial < 0 && beat_stream_raw(beat.beat) == int'(record[46:40]) && beat_write(beat.beat) == record[47]) begin
              entry_t entry;
              entry.valid = 1;
              entry.index = index;
              entry.page = beat.page;
              entry.write = record[47];
              entry.stream_raw = int'(record[46:40]);
              entry.opened = entries[beat.serial].freed;
              entry.freed = NEVER;
              entry.uncertain = 1;
              entry.index_unsure = 1;
              entry.near_stall = 1;
              entry.offered = 0;
              entry.offer_cycle = NEVER;
              entry.taken = 0;
              serial = entries.size();
              entries.push_back(entry);
              table_serial[index] = serial;
              page_entries[beat.page].push_back(serial);
              ambiguous_indices++;
            end
            if (serial >= 0 && (!beat_write(beat.beat) || record[47]))
              stream_queue[s][k].serial = serial;
          end
        end
      return serial;
    endfunction

    // record on offer from cycle v, endpoint of cycle v-1
    function void record_offered(logic [127:0] record, longint cycle, int endpoint);
      int index = int'(record[39:36]);
      logic [35:0] page = record[35:0];
      int serial = find_record_entry(index, page);
      now = cycle;
      if (serial < 0) begin
        // a swap of two entries whose indices were in doubt
        int other = table_serial[index];
        for (int k = entries.size() - 1; k >= 0; k--)
          if (entries[k].index_unsure && !entries[k].offered && entries[k].page == page
              && entries[k].write == record[47] && entries[k].stream_raw == int'(record[46:40])
              && (other < 0 || entries[other].index_unsure)) begin
            ambiguous_indices++;
            if (other >= 0) begin
              entries[other].index = entries[k].index;
              table_serial[entries[k].index] = other;
            end else if (entries[k].valid) begin
              table_serial[entries[k].index] = -1;
            end
            entries[k].index = index;
            if (entries[k].valid)
              table_serial[index] = k;
            serial = k;
            break;
          end
      end
      if (serial < 0 && table_serial[index] < 0)
        serial = reopen(record, cycle);
      if (serial < 0) begin
        fail($sformatf("fault record index %0d page %h stream %0d write %0d offered, but no open entry matches",
                       index, page, record[46:40], record[47]));
        return;
      end
      entries[serial].offered = 1;
      entries[serial].offer_cycle = cycle;
      if (!entries[serial].valid && entries[serial].freed < cycle)
        fail($sformatf("fault record index %0d page %h offered in cycle %0d, its entry was resumed in cycle %0d before the record went on offer",
                       index, page, cycle, entries[serial].freed));
      if (entries[serial].opened > cycle - (entries[serial].near_stall ? 1 : 2))
        fail($sformatf("fault record index %0d page %h offered in cycle %0d, before its entry was opened (cycle %0d expected)",
                       index, page, cycle, entries[serial].opened));
      if (record[47] !== entries[serial].write)
        fail($sformatf("fault record index %0d page %h: write %0d, expected %0d", index, page, record[47], entries[serial].write));
      if (int'(record[46:40]) != entries[serial].stream_raw)
        fail($sformatf("fault record index %0d page %h: stream %0d, expected %0d (the raw field of the beat that opened the entry)",
                       index, page, record[46:40], entries[serial].stream_raw));
      if (int'(record[51:48]) != endpoint)
        fail($sformatf("fault record index %0d page %h: endpoint %0d, CONTROL.endpoint was %0d when the record was loaded",
                       index, page, record[51:48], endpoint));
      if (record[127:60] !== '0)
        fail($sformatf("fault record index %0d page %h: reserved bits %h not zero", index, page, record[127:60]));

      // index order among pending records
      foreach (entries[k])
        if (k != serial && !entries[k].offered && entries[k].index < index && entries[k].opened <= cycle - 4
            && (entries[k].valid || entries[k].freed >= cycle + 2) && entries[k].opened >= 0)
          fail($sformatf("fault record index %0d offered ahead of pending record index %0d (page %h, opened in cycle %0d)",
                         index, entries[k].index, entries[k].page, entries[k].opened));
    endfunction

    function void record_taken(logic [127:0] record, longint cycle);
      int index = int'(record[39:36]);
      now = cycle;
      if (int'(record[59:52]) != next_sequence)
        fail($sformatf("fault record index %0d page %h: sequence %0d, expected %0d",
                       index, record[35:0], record[59:52], next_sequence));
      next_sequence = (int'(record[59:52]) + 1) % 256;
      records_taken++;
      total_records++;
      for (int serial = entries.size() - 1; serial >= 0; serial--)
        if (entries[serial].index == index && entries[serial].page == record[35:0] && entries[serial].offered
            && entries[serial].opened >= 0) begin
          if (entries[serial].taken)
            fail($sformatf("fault record index %0d page %h taken twice", index, record[35:0]));
          entries[serial].taken = 1;
          return;
        end
    endfunction

    // every entry opened has had its record, unless a resume withdrew it first
    function void check_records_complete(longint cycle);
      now = cycle;
      foreach (entries[k])
        if (entries[k].opened >= 0 && !entries[k].taken) begin
          if (entries[k].offered)
            fail($sformatf("fault record index %0d page %h went on offer in cycle %0d and was never taken",
                           entries[k].index, entries[k].page, entries[k].offer_cycle));
          else if (entries[k].valid)
            fail($sformatf("entry %0d page %h opened in cycle %0d by stream %0d never sent its fault record",
                           entries[k].index, entries[k].page, entries[k].opened, entries[k].stream_raw));
        end
    endfunction

    // entries of a past core reset take no part in later checks
    function void retire_entries();
      foreach (entries[k])
        if (!entries[k].valid) begin
          entries[k].opened = -1;
          entries[k].offered = 1;
          entries[k].taken = 1;
        end
    endfunction

    function int pending_beats();
      return beats_in_block;
    endfunction

  endclass

  // replay picks of streams that hold one beat each, every head in its own bank
  // pointer[g] is the last pick of slot g, or -1 for a search from stream 0. a pick moves its
  // slot's pointer for the search two cycles on, because the pointer is loaded from the grant
  // register.
  function automatic void round_robin_picks(int pointer [2], int leader_first, int streams [$], int ready [$],
                                            ref int slot [$], ref int cycle [$]);
    int left = streams.size();
    int pick_cycle [2][$];
    int pick_stream [2][$];
    slot.delete();
    cycle.delete();
    foreach (streams[k]) begin
      slot.push_back(-1);
      cycle.push_back(-1);
    end
    for (int t = 0; left > 0 && t < 4 * streams.size() + 16; t++) begin
      int leader = (leader_first + t) % 2;
      for (int role = 0; role < 2; role++) begin
        int g = role == 0 ? leader : 1 - leader;
        int from = pointer[g];
        int best = -1;
        int best_distance = MAX_STREAMS;
        foreach (pick_cycle[g][j])
          if (pick_cycle[g][j] <= t - 2)
            from = pick_stream[g][j];
        foreach (streams[k])
          if (slot[k] < 0 && ready[k] <= t) begin
            int distance = (streams[k] - from - 1 + 2 * stream_count) % stream_count;
            if (distance < best_distance) begin
              best = k;
              best_distance = distance;
            end
          end
        if (best >= 0) begin
          slot[best] = g;
          cycle[best] = t;
          pick_cycle[g].push_back(t);
          pick_stream[g].push_back(streams[best]);
          left--;
        end
      end
    end
  endfunction

endpackage
