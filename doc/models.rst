Ridgeback-FRE Murphi models
===========================

Two Murphi models check the order, fault and replay rules of the
specification. They were written at the same time as the first RTL of the
order tracker, replay arbiter and fault reporter. They are in `model/` and run with Debian's `rumur`
(v2025.02.02): `make -C model model` generates each checker with
`--threads 4`, compiles it with `cc -O2 -mcx16 ... -lpthread` and runs it; the
target fails if a checker reports an error or runs past 300 s
(`model/run-checker`). `make -C model mutants` checks that the message model
fails when the DR3 release rule is taken out and the pipeline model fails
when the first-free index is registered from the map before the picks (CE1,
CE2 below). Idle fields (free entries, empty
registers, unused grant stages, a free table entry's page) are set undefined,
and every read of an undefined value is an error of the checker.

Figures from the project machine (15 cores, 4 checker threads). The message
model's row is from `make -C model model`, which ran both models one after the
other in 2 min 59 s with generation and compilation. The pipeline row is from
`make -C model pipeline` alone, on a machine shared with other jobs.

==========  ===========  ============  ==========  =======================
Model       States       Rules fired   Seconds     Result
==========  ===========  ============  ==========  =======================
messages    7,543,696    38,687,410    71          No error found
pipeline    2,753,895    17,620,275    131         No error found
==========  ===========  ============  ==========  =======================

Message model (`model/messages.m`)
----------------------------------

Agents and messages: translation sends park beats (stream, hit / load miss /
store miss, page); the block parks them (fault table merge and allocation,
tail chaining), sends fault records from a one-record output stage in index
order, takes resumes from a channel, grants released streams on two replay
ports and page-checks the granted head; the host takes records and answers
each with a resume, and may at any time send a bogus or duplicate resume (any
index, any page); the request merge takes replay beats from either port.
Each step is atomic, except that a stop (a miss into an empty stream, or a
squash at the page check) is written by a separate step, so a resume can act
between the decision that stops a stream and the write of the stop: this is
the message-level form of DR3.

Sizes: 2 streams, 2 pages, 2 fault table entries, 2 buffer entries, 2 replay
ports with 1 credit each, resume channel of 1, unbounded parking (beat
positions are kept relative to the next beat to replay).

Checked:

* unexpected messages are errors: a replay of a beat that is not parked, a
  replay out of park order, a second record for one table entry lifetime, a
  beat on a port its stream is not bound to; a resume for a free index or
  another page is legal and must be dropped (it is);
* ownership: every valid entry has exactly one owner (a stream's head or the
  link of one entry of the same stream), a free entry has none, head and tail
  belong to their stream, a tail has no link; a freed entry is never
  replayed;
* data: the beat leaving the buffer is the one parked at that position;
* order: every stream is taken by the merge in park order across both ports
  (the port binding rule is exercised: with one credit a port, a stream whose
  beat waits on port 0 could otherwise be granted on port 1);
* a miss beat is never replayed before the table entry it merged into or
  opened is freed; a store miss never merges into a load-only entry; the page
  check stops a stream while any entry holds its page (lowest index);
* DR3: no stream is stopped on a free index;
* deadlock: every stopped stream's index is in use and its record is pending,
  on offer, in the host's inbox or answered by a queued resume; and once
  translation stops and the host only answers its records (a one-way mode
  switch), no state other than a drained one is without a step (`stuck`
  deadlock detection; a drained, quiet state has an idle step);
* credits: credits + beats at the port + grants before the page check = 1.

Pipeline model (`model/pipeline.m`)
-----------------------------------

One rule is one clock cycle; its parameters are the cycle's inputs: the beat
each park port takes at the edge that ends the cycle (only while that port's
registered `ready` is high) and the resume command loaded into the resume
port register (any index and page, so bogus and duplicate resumes are
included). The model holds the tables the specification names: per-port
ingress, skid and held bits and registered `ready`; A1 register and station
register; per-stream head, tail, head_valid, stopped, stop index, busy;
per-bank free map, registered first-free index, pick pointer; fault table
with record_pending and the record output stage; the resume port register;
the in-flight grant table (stages 0 to 4, with next_valid and next, and the
walker register's page and link); the link SRAM, the link write queues with
credits returned a cycle late, the bypass and the same-word hold; the payload
and header SRAMs.

Timing as in the specification: A1 in cycle k is one pipe over the ports in
port order (table lookup with merges into older ports' new entries, bank pick
by rotation from the pointer, skipping banks without a free entry, the bank
in the grant register and banks picked by older ports, link credits); the A1
register at edge k+1; link writes pushed into the queue at edge k+2; payload
written at edge k+3. Pick in cycle -1, grant register in cycle 0, station
command 1, SRAM read at the end of cycle 2 (the bypass samples the queue as it
stands during cycle 2), walker register 3, page check 4, busy clear and head
update at edge 5, pick again in cycle 5. The pick pointer moves from the
grant register, a cycle after the pick, as in the arbiter. A resume acts in the cycle after it
is taken; the freed index matches no A1 lookup and no page check in that
cycle, and stops written in that cycle on it are written as released.

The pipeline model predates the park unit's present refill, in which the
reserves are refilled from the A1 register and the group of each refill is
chosen a cycle ahead, from the map less the entry that the refill at the edge
takes. It still picks from a registered first-free index and a rotation
pointer, so the one-cycle lag of the group choice and the pair-bit bank order
are not model-checked, only exercised by the bench runs.

Sizes: 2 park ports, 1 grant slot, 2 streams, 2 banks x 2 entries (one link
word a bank, so every read of a bank meets any queued write of it), 2 fault
table entries, 2 pages, link queue and credits of 2 a bank, and at most 3
beats taken at the park ports in one run, from the alphabet {hit page 0,
load miss page 0, load miss page 1, store miss page 0} x 2 streams.

Checked (assertions in the cycle rule and invariants):

* DR6: no bank is read and written at one edge;
* DR1: a park may chain behind the granted entry in any cycle from grant to
  page check (the inputs cover every cycle); the head the page check moves to
  must be an entry of the stream: a lost next field or a stale link word shows
  as "head moved to a freed or foreign entry";
* DR2: a stalled beat and every younger eligible beat are held, only held
  beats are eligible while any is held, a beat is never taken into a full
  skid register, and order and data are checked at replay;
* DR3: no stream is stopped on a free index; a record is never loaded twice
  for one entry lifetime, and one whose entry is freed in the cycle is
  withdrawn;
* ownership: an entry is never allocated twice (free map and owner agree),
  the entry read for replay belongs to the granted stream and its payload has
  been written, every head and tail belongs to its stream;
* data and order: every replayed beat is the next beat of its stream and
  equals the beat parked;
* link queues never overflow and the park unit's credits never exceed the
  free queue slots; at most one entry of a stream between grant and check.

What the models leave out
-------------------------

* Liveness proper (from every state a drained state is reachable): rumur's
  `liveness` pass ran past five minutes on both models (the message model
  explored its states in 4 min and then proved liveness constraints at about
  20 a second). The message model checks instead the stuck-state and
  "every stop can be resumed" properties above; the pipeline model checks
  none beyond its invariants.
* Pipeline: the second grant slot and replay port (so the port binding, the
  slot-1 exclusions and priority turns), the egress (squash stage, FIFO, port
  registers) and credits: a beat that passes the page check is taken by the
  merge at once; `parked`; the ≥ 64 free-entry bank preference (no bank has
  64 entries at this size); the fault port's `fault_ready` (the host takes
  every record at once, so the "record on offer stays after its entry is
  freed" case is only in the message model); resets, AXI4-Lite, clocks.
  Runs are at most three park beats long: NB = 4 did not finish in five
  minutes (over 10 million states).
* Message model: the park stall (a miss with the table full is simply not
  sent), banks and link queues (the pipeline model has them), more than 2
  buffer entries and more than one credit a port (3 entries, or 2 credits a
  port, did not finish in five minutes).

Decisions the specification did not state
------------------------------------------

These are what the model writer had to choose; the specification should
record them.

1. The registered first-free index of a bank is computed from the free map
   after this cycle's picks and before this cycle's page-check frees. The
   first half is a spec change from counterexample CE1 below; the second
   half gives the stated "freed in cycle k, picked from cycle k+2".
2. In A1 a younger port's miss merges into an entry an older port opens in
   the same cycle under the same rule as into a valid entry (load: any,
   store: only the new entry if the older one was a store), and the opening
   port's entry is marked write in that cycle.
3. A resume acting in cycle k withdraws a record of that entry in cycle k:
   the output stage, if empty, is not loaded with it at edge k+1.
4. The link bypass of the read launched in cycle 2 compares the queue as it
   stands during cycle 2 (before the pop and the push at the edge that ends
   it). A write that reaches the queue at that edge is not seen, and need
   not be: its park also wrote the `next` field.
5. The link word of an entry never linked is read as unknown; the walker never
   uses it, because "entry is the tail" is tested first, then a park in this
   cycle, then `next`, then the link read (the specification's order).
6. The rule "a stop on that index written in that cycle is written as
   released" never fires in the cycle-accurate pipeline (the freed index is
   already masked from the same cycle's A1 lookup and page check); it is
   needed only where a stop decision can be taken from a table view older
   than the resume, which the message model shows (below). Keep both: the
   RTL must implement the mask and the release.
7. The pick does not test that the head's payload is written; the model
   asserts it always is (a new head is pickable at the earliest in cycle
   A1+1, granted in A1+2, read at edge A1+5, written at edge A1+3).
8. The bank pick pointer moves on by the number of picks of the cycle, and
   the rotation for port p starts at pointer + (picks by older ports).

Counterexamples
---------------

CE1: first free index registered from the map before the picks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Rule (Park path): "the first free index of every bank is found one cycle
ahead and registered, so A1 uses it directly". Read literally (find-first
over the free map as it stands in cycle k, registered at edge k+1), the index
picked in cycle k is still offered in cycle k+1. The pipeline model with that
reading (`FF_AFTER_PICKS: false`, run by `make -C model mutants`) fails with
"entry allocated twice" after four cycles:

1. cycle 1: park0 takes a store miss of stream 1 on page A, park1 a load
   miss of stream 0 on page A (all banks empty, pointer at bank 0);
2. cycle 2: A1 parks park0's beat in bank 0 index 0 and park1's in bank 1
   index 0; park1 takes a hit of stream 0 on page A;
3. cycle 3: A1 picks bank 0 (pointer moved on by two) from the registered
   first-free index, still 0: entry 0 of bank 0 is given to the new beat
   while it holds stream 1's store miss.

Spec change (applied in the model): "The first free index of every bank is
found one cycle ahead from the free map with that cycle's picks removed, and
registered, so A1 uses it directly." With it no double allocation is found.

Bench test CE1: from an empty block, two beats of different streams at park0
and park1 in one cycle, then one beat at any port in the next cycle, and the
same with one, two and three beats in the second cycle; with a full buffer
less one entry a bank. Expect every beat replayed once, in order, and
`STATUS` free entries to drop by the number parked.

CE2: DR3 without the release of stops not yet written
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The specification already carries the DR3 fix; the message model with the
release of stops not yet written taken out (`DR3_FIX: false`, run by
`make -C model mutants`) fails "no stop on a free index" in four steps. It
shows why the fix must cover a stop written in the resume cycle, and it is the
bench test for a resume that precedes its record:

1. the host sends resume (page A, index 0) before any record (a bogus, or
   early, resume);
2. stream 0 takes a store miss on page A; it opens entry 0 and stream 0
   starts stopped on index 0 (the stop is not yet written);
3. the block takes the resume: entry 0 holds page A, so it is freed and its
   record withdrawn;
4. the stop is written: stream 0 is stopped on a free index for good.

Bench test DR3-early-resume: stream 0 takes a store miss on page A at park0
(cycle A0 = t) on an empty table; `resume_cmd` = (A, 0) is offered so that it
is taken at each edge from t+1 to t+4 in turn (its resume cycle then falls in
A1, in the cycle the stop is written, and after it). Expect in every case:
entry 0 freed, at most one record for entry 0 taken (none when the resume acts
before the record is loaded), stream 0 released and its beat replayed with no
second resume, `RESUMES` = 1. Repeat with the stop coming from a page-check
squash of a beat on page A (a load entry on A opened by another stream) in
place of the miss.

Other counterexamples
^^^^^^^^^^^^^^^^^^^^^

One more counterexample came from the model itself (a head-ownership check
placed before the same cycle's park update): a modelling error, not a rule
flaw. Its scenario is still a directed test, DR1 at the page check:

* Bench test DR1-check: stream 0 holds one released hit beat A. A is granted
  (cycle 0). Stream 0's next beat N reaches A1 in cycle 4 (page check of A)
  and chains behind A. Expect: A replayed, then N, and `parked[0]` falls
  after N is taken. Repeat with N's A1 in each of cycles 0 to 4, and in
  cycle 5 (stream already empty: N becomes the head).
