const
  NS: 2;        -- ordering streams
  NP: 2;        -- pages
  NF: 2;        -- fault table entries
  NE: 2;        -- buffer entries
  NG: 2;        -- replay ports (grant slots)
  CRED: 1;      -- credits (egress storage) per replay port
  NSEQ: NE+2*CRED; -- beats of one stream inside the block at most
  RQ: 1;        -- resume channel depth
  -- DR3 fix (spec, Fault table): a stop on an index freed by a resume before
  -- the stop is written is written as released.  Set false to see DR3.
  DR3_FIX: true;

type
  stream_t: scalarset(NS);
  page_t: scalarset(NP);
  fidx_t: 0..NF-1;
  ent_t: 0..NE-1;
  port_t: 0..NG-1;
  seq_t: 0..NSEQ-1;
  kind_t: enum { HIT, LDMISS, STMISS };
  cnt_t: 0..CRED;
  rqn_t: 0..RQ;

  entry_r: record
    valid: boolean;
    stream: stream_t;
    seq: seq_t;          -- ghost: position in the stream, 0 = next to replay
    page: page_t;
    kind: kind_t;
    link: ent_t;          -- undefined until a park chains behind the entry
    wait: fidx_t;         -- ghost: table entry a miss beat waits on
  end;

  stream_r: record
    hv: boolean;          -- head_valid
    head: ent_t;
    tail: ent_t;
    stopped: boolean;
    written: boolean;     -- stop written (false: decided, not yet written)
    sidx: fidx_t;         -- stop_index
    busy: boolean;        -- head granted, page check not yet done
    gport: port_t;        -- slot of the grant while busy
    outst: cnt_t;         -- beats granted and not yet taken or squashed
    port: port_t;         -- port of those beats
    nseq: 0..NSEQ;        -- ghost: beats of the stream inside the block
  end;

  fault_r: record
    valid: boolean;
    page: page_t;
    write: boolean;
    pending: boolean;     -- record_pending
    recorded: boolean;    -- ghost: a record was loaded for this lifetime
  end;

  rec_r: record
    valid: boolean;
    idx: fidx_t;
    page: page_t;
  end;

  beat_r: record          -- a replay message (its data is checked when it
    stream: stream_t;     -- leaves the buffer, against ref)
    seq: seq_t;
  end;

  ref_r: record           -- ghost: what was parked, per stream and seq
    valid: boolean;
    page: page_t;
    kind: kind_t;
  end;

  res_r: record
    idx: fidx_t;
    page: page_t;
  end;

var
  ent: array [ent_t] of entry_r;
  st: array [stream_t] of stream_r;
  ft: array [fidx_t] of fault_r;
  stage: rec_r;                                  -- record output stage
  inbox: array [fidx_t] of array [page_t] of boolean;   -- host
  resq: array [0..RQ-1] of res_r;                -- host to block
  resn: rqn_t;
  fifo: array [port_t] of array [0..CRED-1] of beat_r;  -- block to merge
  fifon: array [port_t] of cnt_t;
  credits: array [port_t] of cnt_t;
  ref: array [stream_t] of array [seq_t] of ref_r;
  quiet: boolean;        -- ghost: translation stopped, host answers only

function is_miss(k: kind_t): boolean;
begin
  return k = LDMISS | k = STMISS;
end;

-- release every stream stopped on index i (resume of i)
procedure release(i: fidx_t);
begin
  for s: stream_t do
    if st[s].stopped & st[s].sidx = i & (st[s].written | DR3_FIX) then
      st[s].stopped := false;
      st[s].written := false;
      undefine st[s].sidx;
    end;
  end;
end;

procedure free_fault(i: fidx_t);
begin
  ft[i].valid := false;
  ft[i].pending := false;      -- a record not yet on offer is withdrawn
  undefine ft[i].page;
  undefine ft[i].write;
  undefine ft[i].recorded;
  release(i);
  for e: ent_t do
    if ent[e].valid & !isundefined(ent[e].wait) then
      if ent[e].wait = i then undefine ent[e].wait; end;
    end;
  end;
end;

procedure clear_entry(e: ent_t);
begin
  ent[e].valid := false;
  undefine ent[e].stream;
  undefine ent[e].seq;
  undefine ent[e].page;
  undefine ent[e].kind;
  undefine ent[e].link;
  undefine ent[e].wait;
end;

-- The merge took beat 0 of stream s: every sequence number of s moves down
-- by one, so states differ only in what is inside the block.
procedure shift(s: stream_t);
begin
  for q := 0 to NSEQ-2 do ref[s][q] := ref[s][q+1]; end;
  ref[s][NSEQ-1].valid := false;
  undefine ref[s][NSEQ-1].page;
  undefine ref[s][NSEQ-1].kind;
  for e: ent_t do
    if ent[e].valid then
      if ent[e].stream = s then ent[e].seq := ent[e].seq - 1; end;
    end;
  end;
  for g: port_t do
    for j := 0 to CRED-1 do
      if j < fifon[g] then
        if fifo[g][j].stream = s then fifo[g][j].seq := fifo[g][j].seq - 1; end;
      end;
    end;
  end;
  st[s].nseq := st[s].nseq - 1;
end;

function drained(): boolean;
begin
  for s: stream_t do
    if st[s].hv | st[s].outst != 0 then return false; end;
  end;
  return true;
end;

-- A miss that needs a new table entry cannot park while all are in use
-- (ready stays low; the beat is simply not sent in this model).
function table_room(k: kind_t; p: page_t): boolean;
begin
  if !is_miss(k) then return true; end;
  for i: fidx_t do
    if !ft[i].valid then return true; end;
    if ft[i].page = p & (k = LDMISS | ft[i].write) then return true; end;
  end;
  return false;
end;

---------------------------------------------------------------------------
-- Translation sends a park beat; the block's A1 decides and parks it.
ruleset s: stream_t; k: kind_t; p: page_t do
rule "park"
  !quiet & exists e: ent_t do !ent[e].valid endexists & table_room(k, p)
==>
var e: ent_t; fi: fidx_t; found: boolean; alloc: boolean;
begin
  -- lowest free buffer entry
  found := false;
  for x: ent_t do
    if !found & !ent[x].valid then e := x; found := true; end;
  end;
  alloc := false;
  if is_miss(k) then
    -- merge: a load matches any entry with its page, a store only a write one
    found := false;
    for i: fidx_t do
      if !found & ft[i].valid then
        if ft[i].page = p & (k = LDMISS | ft[i].write) then
          fi := i; found := true;
        end;
      end;
    end;
    if found then
      assert (k = LDMISS | ft[fi].write) "store miss merged into a load-only entry";
    else
      for i: fidx_t do
        if !found & !ft[i].valid then fi := i; found := true; end;
      end;
      assert found "guard";
      alloc := true;
    end;
  end;
  if alloc then
    ft[fi].valid := true;
    ft[fi].page := p;
    ft[fi].write := (k = STMISS);
    ft[fi].pending := true;
    ft[fi].recorded := false;
  end;
  ent[e].valid := true;
  ent[e].stream := s;
  ent[e].seq := st[s].nseq;
  ent[e].page := p;
  ent[e].kind := k;
  undefine ent[e].link;
  if is_miss(k) then ent[e].wait := fi; else undefine ent[e].wait; end;
  assert !ref[s][st[s].nseq].valid "sequence numbers too few";
  ref[s][st[s].nseq].valid := true;
  ref[s][st[s].nseq].page := p;
  ref[s][st[s].nseq].kind := k;
  st[s].nseq := st[s].nseq + 1;
  if st[s].hv then
    assert isundefined(ent[st[s].tail].link) "tail already has a link";
    ent[st[s].tail].link := e;
    st[s].tail := e;
  else
    st[s].hv := true;
    st[s].head := e;
    st[s].tail := e;
    if is_miss(k) then
      -- the stream starts stopped; the stop is written by "stop write"
      st[s].stopped := true;
      st[s].written := false;
      st[s].sidx := fi;
    else
      st[s].stopped := false;
    end;
  end;
end;
end;

ruleset s: stream_t do
rule "stop write"
  st[s].stopped & !st[s].written
==>
begin
  st[s].written := true;
end;
end;

-- Arbiter grants the head of a released stream on slot g.
ruleset s: stream_t; g: port_t do
rule "grant"
  st[s].hv & !st[s].stopped & !st[s].busy & credits[g] > 0
  & (st[s].outst = 0 | st[s].port = g)
==>
begin
  credits[g] := credits[g] - 1;
  st[s].busy := true;
  st[s].gport := g;
  st[s].outst := st[s].outst + 1;
  st[s].port := g;
end;
end;

-- Page check of the granted head.
ruleset s: stream_t do
rule "page check"
  st[s].busy
==>
var e: ent_t; g: port_t; fi: fidx_t; found: boolean;
begin
  e := st[s].head;
  g := st[s].gport;
  assert ent[e].valid & ent[e].stream = s "granted entry not owned by stream";
  found := false;
  for i: fidx_t do
    if !found & ft[i].valid then
      if ft[i].page = ent[e].page then fi := i; found := true; end;
    end;
  end;
  st[s].busy := false;
  undefine st[s].gport;
  if found then
    -- squash: stop on the lowest matching index, head stays
    st[s].stopped := true;
    st[s].written := false;
    st[s].sidx := fi;
    st[s].outst := st[s].outst - 1;
    credits[g] := credits[g] + 1;
    if st[s].outst = 0 then undefine st[s].port; end;
  else
    assert isundefined(ent[e].wait) "faulted beat replayed before its entry was freed";
    fifo[g][fifon[g]].stream := s;
    fifo[g][fifon[g]].seq := ent[e].seq;
    -- data: the beat leaving the buffer is the one parked at this position
    if !ref[s][ent[e].seq].valid | isundefined(ref[s][ent[e].seq].page) then
      error "replay of a beat that is not parked";
    end;
    if ref[s][ent[e].seq].page != ent[e].page | ref[s][ent[e].seq].kind != ent[e].kind then
      error "replayed beat is not the one parked";
    end;
    undefine ref[s][ent[e].seq].page;
    undefine ref[s][ent[e].seq].kind;
    fifon[g] := fifon[g] + 1;
    if st[s].tail = e then
      st[s].hv := false;
      undefine st[s].head;
      undefine st[s].tail;
    else
      st[s].head := ent[e].link;
    end;
    clear_entry(e);
  end;
end;
end;

-- The request merge takes the beat at replay port g.
ruleset g: port_t do
rule "merge take"
  fifon[g] > 0
==>
var b: beat_r;
begin
  b := fifo[g][0];
  for j := 0 to CRED-1 do
    if j + 1 < fifon[g] then fifo[g][j] := fifo[g][j+1]; end;
  end;
  undefine fifo[g][fifon[g]-1];
  fifon[g] := fifon[g] - 1;
  credits[g] := credits[g] + 1;
  -- a replay the merge does not expect is an error
  if !ref[b.stream][b.seq].valid then error "replay of a beat that is not parked"; end;
  if b.seq != 0 then error "stream replayed out of park order"; end;
  shift(b.stream);
  assert st[b.stream].outst > 0 & st[b.stream].port = g "beat on a port its stream is not bound to";
  st[b.stream].outst := st[b.stream].outst - 1;
  if st[b.stream].outst = 0 then undefine st[b.stream].port; end;
end;
end;

-- Fault reporter: load the output stage with the lowest pending record.
rule "record load"
  !stage.valid & exists i: fidx_t do ft[i].pending endexists
==>
var found: boolean;
begin
  found := false;
  for i: fidx_t do
    if !found & ft[i].pending then
      found := true;
      if ft[i].recorded then error "second record for one table entry"; end;
      ft[i].recorded := true;
      ft[i].pending := false;
      stage.valid := true;
      stage.idx := i;
      stage.page := ft[i].page;
    end;
  end;
end;

-- Host takes the record on offer.
rule "host takes record"
  stage.valid
==>
begin
  inbox[stage.idx][stage.page] := true;
  stage.valid := false;
  undefine stage.idx;
  undefine stage.page;
end;

-- Host maps a reported page and resumes it.
ruleset i: fidx_t; p: page_t do
rule "host resume"
  inbox[i][p] & resn < RQ
==>
begin
  inbox[i][p] := false;
  resq[resn].idx := i;
  resq[resn].page := p;
  resn := resn + 1;
end;
end;

-- Host sends a bogus or duplicate resume (any index, any page).
ruleset i: fidx_t; p: page_t do
rule "host bogus resume"
  !quiet & resn < RQ
==>
begin
  resq[resn].idx := i;
  resq[resn].page := p;
  resn := resn + 1;
end;
end;

-- Block takes a resume.  One that does not match a valid entry is dropped.
rule "block resume"
  resn > 0
==>
var r: res_r;
begin
  r := resq[0];
  for j := 0 to RQ-1 do
    if j + 1 < resn then resq[j] := resq[j+1]; end;
  end;
  undefine resq[resn-1];
  resn := resn - 1;
  if ft[r.idx].valid then
    if ft[r.idx].page = r.page then
      free_fault(r.idx);
    end;
  end;
end;

rule "translation stops, host answers only"
  !quiet
==>
begin
  quiet := true;
end;

startstate "reset"
begin
  undefine ent;
  for e: ent_t do ent[e].valid := false; end;
  undefine st;
  for s: stream_t do
    st[s].hv := false;
    st[s].stopped := false;
    st[s].written := false;
    st[s].busy := false;
    st[s].outst := 0;
    st[s].nseq := 0;
  end;
  undefine ft;
  for i: fidx_t do ft[i].valid := false; ft[i].pending := false; end;
  undefine stage;
  stage.valid := false;
  for i: fidx_t do for p: page_t do inbox[i][p] := false; end; end;
  undefine resq;
  resn := 0;
  undefine fifo;
  for g: port_t do fifon[g] := 0; credits[g] := CRED; end;
  undefine ref;
  for s: stream_t do for q: seq_t do ref[s][q].valid := false; end; end;
  quiet := false;
end;

---------------------------------------------------------------------------
-- Ownership: every valid entry has exactly one owner (a stream's head or the
-- link of one entry of the same stream), a free entry has none, and every
-- stream's head and tail are entries of that stream.
function owners(e: ent_t): 0..NE+NS;
var n: 0..NE+NS;
begin
  n := 0;
  for s: stream_t do
    if st[s].hv then if st[s].head = e then n := n + 1; end; end;
  end;
  for x: ent_t do
    if ent[x].valid & !isundefined(ent[x].link) then
      if ent[x].link = e then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "ownership"
  forall e: ent_t do
    owners(e) = (ent[e].valid ? 1 : 0)
  endforall
  & forall x: ent_t do
    (ent[x].valid & !isundefined(ent[x].link))
      -> (ent[ent[x].link].valid & ent[ent[x].link].stream = ent[x].stream)
  endforall
  & forall s: stream_t do
    st[s].hv -> (ent[st[s].head].valid & ent[st[s].head].stream = s
                 & ent[st[s].tail].valid & ent[st[s].tail].stream = s
                 & isundefined(ent[st[s].tail].link))
  endforall;

-- DR3: no stream stays stopped on a free index.
invariant "no stop on a free index"
  forall s: stream_t do
    (st[s].stopped & st[s].written) -> ft[st[s].sidx].valid
  endforall;

function in_check(g: port_t): 0..NS;
var n: 0..NS;
begin
  n := 0;
  for s: stream_t do
    if st[s].busy then if st[s].gport = g then n := n + 1; end; end;
  end;
  return n;
end;

invariant "credits"
  forall g: port_t do
    credits[g] + fifon[g] + in_check(g) = CRED
  endforall;

-- Deadlock: every stopped stream has a way out that the host's honest
-- answers alone will take: its index is in use and its record is pending,
-- on offer, in the host's inbox, or a resume that frees it is queued.
function resumable(i: fidx_t): boolean;
begin
  if !ft[i].valid then return false; end;
  if ft[i].pending then return true; end;
  if stage.valid then
    if stage.idx = i & stage.page = ft[i].page then return true; end;
  end;
  if inbox[i][ft[i].page] then return true; end;
  for j := 0 to RQ-1 do
    if j < resn then
      if resq[j].idx = i & resq[j].page = ft[i].page then return true; end;
    end;
  end;
  return false;
end;

invariant "every stop can be resumed"
  forall s: stream_t do
    (st[s].stopped & st[s].written) -> resumable(st[s].sidx)
  endforall;

-- Once translation stops and the host answers only its records, no state
-- other than a drained one is without a step (run with
-- --deadlock-detection stuck).
rule "drained and quiet"
  quiet & drained()
==>
begin
end;
