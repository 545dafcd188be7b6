Design review
=============

The plan of Ridgeback-FRE was reviewed before design work by reviewers who
had only the requirements and the plan. Each finding below was shown with a
failing case. The table gives the case, its severity, the fix that the
specification carries (or the reason for none) and the test or run that
covers it. Bench runs are named by their plusargs; "assertion" means an
assertion in the RTL that every bench run evaluates. DR10 to DR13 come from
a second reading of the plan, DR14 from model checking and DR15 from the
first clock tree.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A park that chains behind a stream's last entry after that entry has
       been granted finds its link already read. The walker follows a stale
       link, replays a freed or foreign entry and never replays the new one.
       This is the normal end of every replay.
     - high
     - The grant pipeline keeps a `next` field per grant in flight (at most
       ten). A park that chains behind a granted entry writes it, the page
       check takes the next head from it, and a park decided in the check
       cycle gives the new head from the A1 register in the next cycle.
     - `+test=late_append`; the pipeline model
   * - DR2
     - A stall found in A1 with a registered `ready` loses the beat that the
       port takes in that cycle, and a younger port of the same stream parks
       ahead of the stalled one.
     - high
     - A skid register per port. The stalled beat and every younger beat are
       held, and `ready` falls on all four ports until the stalled beat
       parks.
     - `+test=stall` (full fault table, every tail in one bank, full buffer)
   * - DR3
     - A resume frees an entry in the same cycle as a merge into it or a page
       check that stops a stream on it. The stop is written after the
       release, and the stream stays stopped on a free index.
     - high
     - From the cycle a resume frees index i, i matches no A1 lookup and no
       page check, and a stop on i written in that cycle is written as
       released.
     - `+test=resume_race`; the message model
   * - DR4
     - `parked` falls while a diverted request of the stream is still on its
       way to the block, so a later request that translation sends east
       directly overtakes it.
     - high
     - Interface rule: translation guards a stream from the cycle it offers a
       beat until two cycles after that beat's transfer. `parked` rises and
       falls two cycles after the accepting handshakes.
     - `+test=parked_rule`; the exact `parked` check in every run
   * - DR5
     - The divided AXI4-Lite clock's phase depends on the reset length, so
       the endpoint's master can sample outputs while they change.
     - high
     - New input `half_rate_phase`, registered on `clk` as the ICG enable; a
       sticky status bit flags an input that fails to alternate.
     - `+test=phase`; the four-state reset simulation
   * - DR6
     - Grants and park picks registered at the same edge reach the SRAMs at
       the same edge, so the park unit cannot see the reads it must avoid,
       and a bank is read and written at once.
     - high
     - A station stage more on the read side: the grant is registered three
       cycles before its SRAM edge and the park pick two.
     - assertion in `fre_bank_station`; the replay latency assertion
   * - DR7
     - The flop and area budgets left out registers the plan itself places,
       and the die was sized on cell area plus repair margin.
     - high
     - Budget rebuilt at 25,400 flops and 58,500 cells, die sized on
       scan-inserted area, 15% kept as placement margin.
     - trial synthesis cell count per unit; the floorplan check at placement
   * - DR8
     - Eight egress credits over a nine-cycle credit loop carry only 8/9 of a
       beat a cycle per port.
     - medium
     - The credit loop is stated as ten cycles from pick to reuse, and each
       port has ten slots and ten credits.
     - `+test=workload` (`replay_beats_per_cycle` of 2.0)
   * - DR9
     - The registers and clocking units were placed in the middle of the
       north and south edges, where the bank rows stand.
     - low
     - Both sit in the middle of the spine, with their pins reached over the
       rows on M5 and M7.
     - the floorplan check at placement
   * - DR10
     - Stream 5's only parked beat X is in the egress while its beat Y waits
       in a skid register behind a stall. Translation drops its guard for Y
       because `parked[5]` is high, but the bit is high for X and falls when
       X leaves, so the next direct request overtakes Y.
     - high
     - `parked[s]` also counts every valid ingress and skid register holding
       a beat of s, so it covers each beat from two cycles after its
       transfer until its replay.
     - `+test=parked_rule`; the exact `parked` check in every run
   * - DR11
     - A store miss merges into an entry reported as a load fault. The host
       maps the page read-only, resumes, and the store is replayed without
       write permission, past the point where it could fault again.
     - high
     - A store miss merges only into an entry marked write, else opens its
       own entry and record. The page check stops a beat while any entry
       holds its page.
     - `+test=resume_race` (a store on a load-faulted page opens its own
       write entry and record, and stays back until that entry is
       resumed)
   * - DR12
     - A link read and a queued link write to the other half of one link
       SRAM word meet at one edge. A 1R1W macro gives no defined read data
       then, so a wrong next entry could be followed.
     - high
     - The queue holds such a write for one cycle and keeps it visible to the
       bypass. The project's model of `fakeregfile_128x64` returns an unknown
       word on any same-word collision.
     - assertion in `fre_bank_station` (seen to fire in `+test=workload`
       with the hold taken out); the macro model's unknown word
   * - DR13
     - A core reset alone begins between two `axil_clk` edges while an
       AXI4-Lite ready is still high, so a write is taken while the
       configuration registers are in reset, and its response may never come.
     - high
     - The core reset request lowers every ready first, and the core reset
       follows three cycles later, so taken accesses reach the core and are
       answered. Minimum lengths are given for both resets.
     - `+test=reset_core`, `+test=reset_both`
   * - DR14
     - Found by the pipeline model. A bank's first free index registered from
       the free map before the cycle's picks is stale when the bank is
       picked in two consecutive cycles, so one entry is given out twice and
       two streams share it.
     - high
     - Each bank keeps a reserved entry (and a spare) outside its free map,
       refilled from the map, so the search never returns an entry that is
       out.
     - the pipeline model and its mutant run; `+test=stall` (bursts that
       pick one bank in consecutive cycles)
   * - DR15
     - Found by the first clock tree (r08). The plan leaves the tree to the
       tool, which puts the 32 macro clock pins on a tree of their own and
       drives the `axil_clk` gate's registers about 850 ps after their `clk`
       neighbours, so hold between the two clocks misses by 821 ps and hold
       repair runs out of buffers.
     - high
     - The project's own tree hangs the macros and every gate copy on the
       register tree under one trunk and balances the levels toward the mean
       insertion (r09). Insertion and skew are still over the limits (r11),
       which stays open.
     - `make check_clocks` at SS, TT and FF, seen to fail on
       `tests/cases/clock_leaf_delayed.tcl`, and on
       `tests/cases/clock_leaf_weak.tcl` for the clock pin slew

The budgets review could not recompute static IR drop, because the plan gave
no strap widths or pitches. The power grid design and its drop run cover it.
