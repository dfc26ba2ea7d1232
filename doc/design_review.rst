Design review
=============

The plan was reviewed before design work by reviewers who had no part in it. They
worked concrete cases through it and reported each fault with the case that shows it
(R1 to R11). A second reading of the plan found five more cases (S1 to S5). Every
fix below is part of the specification. Bench runs are named by their plusargs
(``test=NAME``). The pipeline model and the message model are the protocol models
that ``make model`` runs. A pipeline model fault variant puts one fault back into
the pipeline model, which must then end with a counterexample.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ref
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With a read latency of 28 a fill writes way 2 at 32 and 33 cycles after its
       RD. A slot table only 16 cycles deep did not hold those cycles. A hit to way
       2 admitted at cycle 29 then read the macro while the fill wrote it, and one
       of them was lost.
     - serious
     - The slot table covers 64 cycles, more than the 52 from an RD to its fill's
       last write at the longest latency.
     - ``test=latency`` (shortest and longest read latency), pipeline model fault 1
     - passes on RTL; model fault caught
   * - R2
     - Each prefetch line booked both data cycles in all four ways. In a row-hit
       stream some way is written in every cycle. Each line therefore waited for a
       free pair, and the fill rate fell to one line in 4.0 cycles.
     - serious
     - A prefetch books no data cycles. A prefetch's dirty victim is read out in the
       next free pair of its own way, and the fill's RD follows that read.
     - ``test=workload`` (``FIGURE fill_cycles_per_line``)
     - passes: 2.000 cycles per line
   * - R3
     - A write miss to line 0x105 writes its tag in the cycle in which a read of
       0x105, admitted one cycle later, looks up the same tag macro. The read sees
       the old tags, misses, fetches stale data and leaves the line twice in the
       set.
     - serious
     - Every tag write is made in the C3 of its own request, and a request is held
       at admission while the request in C2 has the same set parity, so that no
       lookup meets a tag write.
     - ``test=hazards``, pipeline model fault 2
     - passes on RTL; model fault caught
   * - R4
     - Resources needed after admission were not held. A fifth miss to one set
       found no free way, a refresh under load filled the miss table, a write miss
       with a dirty victim needed four data cycles but booked two, and a victim
       could find the write buffer full. The request was dropped or overwrote
       another.
     - serious
     - Admission reserves the data cycles, the tag write, a response FIFO entry, a
       miss-table entry and a write-buffer slot, and releases the unused ones two
       cycles later. A way is pinned until its fill is done. A miss waits in
       the miss table for a way or a queue entry. The drain marks follow the
       write-buffer depth.
     - ``test=storm``
     - passes on RTL
   * - R5
     - The kit's 256x128 model ORs a write into the old word, and a refilled set
       returns a mix of the old and new lines. The 64x28 macro has no model.
     - serious
     - Both macro wrappers use the project's own model with ordinary write
       behaviour, in RTL and gate simulation and in sign-off.
     - ``test=hazards`` on RTL and in gate simulation
     - passes on RTL; gate simulation not run
   * - R6
     - A ck_emu reset set the request FIFO's write pointer to 0 while the core
       side kept its read pointer. Several Gray bits changed at once, and the
       core read stale beats as requests. A ring reset during a parameter
       transfer could change values while the core took them.
     - serious
     - Either domain's reset resets both sides of a link FIFO, and ready, valid
       and admission stay low until both are released. Requests from before a
       ck_emu reset lose their responses. The held parameter copy has no reset.
     - ``test=resets`` (each reset alone in mid-traffic, and an access in the
       first cycle after it)
     - passes on RTL
   * - R7
     - A core reset just after REF, ACT or WR restarted the bank timers at zero,
       so the next PREA broke tRFC, tRAS or tWR. The refresh debt was lost, read
       bursts in flight arrived after the reset, and stale tags could hit.
     - serious
     - After a core reset the tags are invalidated, the core waits t_rfc plus
       64 cycles from ``phy_init_done``, and sends PREA and nine REF before
       admitting requests. Lanes drop words that no read expects. Macros are disabled in
       scan mode.
     - ``test=core_reset`` with the DIMM model's timing and write data checks
       (core resets in the cycle of an ACT, just after REF and WR, and in the
       cycle before a WR), four-state
       simulation after reset (``make fourstate``: core resets in the cycle of an
       ACT and just after REF and WR with requests outstanding)
     - passes on RTL; the four-state simulation passes
   * - R8
     - Lane 5's words for read n arrived one cycle after its delay slot fired. The
       error was raised, but the late words stayed in the deskew FIFO, and every
       later read on that lane took the words of the read before.
     - serious
     - On a read error the scheduler stops RDs, waits out the latency and the lane
       spread, fails the fills in flight and flushes every lane's read path. New
       latencies and MRS are applied only when the scheduler is drained.
     - ``test=latency``, alignment run (random rck phases, arrivals over the
       whole spread)
     - passes on RTL and in the alignment run
   * - R9
     - The ck_core tree met its 100 ps skew but clocked the 26 command registers
       90 ps before the 304 write-port registers of the lanes. The command
       registers were then 83 ps from the mean, outside the port window of 62.5 ps.
     - serious
     - The PHY port registers of each clock are kept within 60 ps of its mean
       arrival at SS and FF, and the command registers' branch is delayed to
       match the lanes.
     - sign-off clock checks of both levels, insertion and skew script on flat
       timing
     - open: the lane's tree and sign-off clock check are in; the top has a first
       tree whose skew is far from its target, and no flat timing yet
   * - R10
     - A hit behind a pending miss was answered first, and nothing in the
       response said which request it answered.
     - medium
     - Each request carries an 8-bit transaction number that its response returns.
       Requests to one line complete in arrival order.
     - ``test=hazards``
     - passes on RTL
   * - R11
     - About 9,700 flops and the hold buffers at the SRAM inputs may take the
       top's own logic 20 to 35% over its estimate of 19,000 cells.
     - minor
     - None before synthesis. The count is taken at the first synthesis against a
       ceiling of twice the estimate.
     - first synthesis report
     - missed: 52,587 cells without buffers, 2.8 times the estimate, under the sign-off bar of 57,000
   * - S1
     - A read of A chose way 2 of set 5, which held line V, but V's tag stayed
       valid until A's fill. A write to V in between hit way 2, was acknowledged,
       and was then overwritten by the fill.
     - serious
     - The allocating request's own tag write (C3) replaces the victim's tag with
       the new line's, and a dirty victim enters the write-buffer address table in
       the same cycle. Lookups search the miss table, and no request completes on
       the new line before its fill.
     - ``test=hazards``, pipeline model fault 3
     - passes on RTL; model fault caught
   * - S2
     - A write to A waited behind A's pending prefetch fill with its data only in
       the line register. A write to B was accepted next and overwrote it, and A's
       replay stored B's data.
     - serious
     - A waiting write keeps the line register, and no later write is taken into
       it until the waiting write has replayed.
     - ``test=hazards``, pipeline model fault 4
     - passes on RTL; model fault caught
   * - S3
     - A prefetch of A directly behind a write to uncached A booked no data cycles,
       looked up before the write's tag write, missed, and filled a second way
       with old DIMM data.
     - serious
     - A request, prefetches included, is held at admission while a request to the
       same set is in C1 or C2, so that its lookup sees that request's tag write
       and miss-table update.
     - ``test=hazards``, pipeline model fault 5
     - passes on RTL; model fault caught
   * - S4
     - An asynchronous reset that arrived just before an edge reached the ACT_n
       flop but not the CS_n flop, and the DIMM saw an MRS.
     - serious
     - In every domain the synchronized reset is retimed by two plain flops and
       used as a synchronous reset, and both its edges are timed.
     - ``test=core_reset`` (a reset in the cycle of an ACT), sign-off timing
     - passes on RTL; the reset timing is not signed off
   * - S5
     - Two ck_emu resets flipped an epoch bit back to its old value, and a read that
       waited behind a refresh answered a new read with the same transaction
       number.
     - serious
     - No epoch bit. Every request in the core is marked stale while the link is
       in reset, and a stale request's response is dropped.
     - ``test=resets``
     - passes on RTL

Review of the changes to the plan
---------------------------------

The implementation changed the plan in eight places: tags written at allocation,
the meaning of fill_free, the lane latency ranges, the flush port, stale flags in
place of the epoch bit, the drain before new parameters, the partial address
compare in the write table, and the cell counts. These changes were reviewed in
the same way, by reading the specification and working cases through it (no
simulation). No fault was found in the fill_free timing or in the partial compare.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ref
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - The ring accepts read latencies of 0 to 63 and write latencies of 0 to 31,
       and the lanes clamp them to 2 to 47 and 3 to 31, but the core used the raw
       values. At a read latency of 60 the fill fell off the 64-cycle slot table,
       and at a write latency of 1 the scheduler timed tWTR and tWR two cycles
       short.
     - medium
     - The scheduler clamps both latencies as it takes the parameters in use, so
       the cache, the scheduler and the lanes work from the same values.
     - ``test=latency`` (read latency 60 and write latency 1 through the ring,
       with dirty evictions read back at once)
     - fixed, passes
   * - C2
     - A write to A waits behind A's pending fill and holds the line register. The
       header of a write to B is taken and its data refused. An emulator reset
       then freed the line register, a new write to B loaded it, and the stale
       write to A stored B's data in A.
     - serious
     - A link reset drops the incomplete write but frees the line register only if
       that write had loaded beats into it.
     - ``test=resets`` (a write held behind a fill, a write header without data,
       an emulator reset, a new write)
     - fixed, passes
   * - C3
     - Requests waiting for a way of a fully pinned set are woken together and
       served by miss-table index. Under a stream of single-line prefetches into
       one set, the request in the highest entry can wait without bound, and the
       retries hold up link requests at admission.
     - medium
     - The waiters of a set form a queue in arrival order, and only the oldest is
       retried when a way is released. A later miss to the set joins the queue
       even if a way is open. A waiter allocates after at most one release in its
       set for each waiter ahead of it.
     - ``test=hazards`` cases ``pinned_set_age`` and ``pinned_set_entry_order``,
       pipeline model fault 7
     - fixed; ``pinned_set_entry_order`` fails on the RTL before the fix (3 of
       24 later reads of the set allocate before the waiter) and passes after
       it, and the model fault gives a counterexample. ``pinned_set_age`` alone
       never reaches the overtaking order, because only four prefetches can be
       outstanding
   * - C4
     - A waiter for a way can take the way that an owner's replay has just
       released, so a request chained behind that owner misses and fetches the
       line again. The data stays right.
     - minor
     - The interface says that a request behind a fill is answered from the cache
       or, if the line was evicted meanwhile, after a second fetch.
     - ``test=hazards`` (data only)
     - documented
   * - C5
     - core_rd_flush moves the elastic buffer's Gray read pointer by several codes
       in one cycle when the buffer holds words, so the rck side can take a mix of
       bits for one cycle.
     - minor
     - The top flushes only after waiting out the latency and the spread, when the
       buffer is empty or holds one word. The interface limits the flush to that
       case.
     - ``test=latency``
     - documented
   * - C6
     - The interface said that no command is sent while a parameter update waits.
       In the RTL admission stops at once, reads and a forced write drain go on,
       and the update applies only when no write-buffer slot is reserved,
       allocated or loaded.
     - minor
     - The interface states the three phases and the exact condition.
     - ``test=random`` with DBI
     - documented
   * - C7
     - The top's own logic is 52,587 cells without buffers, over the plan's
       ceiling of twice the 19,000 estimate, and the level table still gave
       19,000.
     - minor
     - The figure is recorded in the plan and the runs, and the miss is listed.
     - first synthesis and the size reduction
     - missed, listed

Review of the clock distribution
--------------------------------

The ck_core distribution of the plan's "Clock trees" section replaced the stock
tree before the top's rebuild. It was reviewed by reading the requirements and
the plan alone, with no part in the design, and each finding below is a case
worked through the plan. Estimates in a failing case are the review's own.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ref
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - K1
     - The 90 ps window was set on placement estimates, with the latest register
       at 500 ps. Extraction lengthens branches unevenly, and OCV on the clock
       widens the spread, so a 90 ps window at placement can exceed 100 ps at
       sign-off, and nothing balances again after routing.
     - blocking
     - The window is 70 ps at placement. The ECO stage on the routed database
       repairs hold on extracted parasitics at SS and FF: the lane's with buffers,
       the top's by swapping cells to a slower flavour of the same footprint.
     - carnarvon-clock-trial (window 70 ps: 415.1 to 499.9 ps);
       ``make clock-report`` on the routed top: 116.8 ps of ck_core skew at SS over
       both levels (carnarvon-signoff-4)
     - window narrowed; the extracted skew misses, open
   * - K2
     - The segment budgets contradicted the total: an ungated register could
       reach at most 440 ps while the window started at 470 ps, and the lane
       path summed to 570 ps against 560 ps.
     - major
     - Each segment has a range, and the delay added by placement in time is a
       segment of its own.
     - the plan's segment table, carnarvon-clock-trial
     - fixed
   * - K3
     - Balancing is done at SS only. Cell and wire delay scale differently from
       SS to FF, so a window closed at SS can reopen at FF on the hold paths
       between the levels.
     - major
     - The delay buffers use the trunk's own wire layers and are few. The clock
       report gives insertion and skew at SS and FF on extracted parasitics, and
       the ECO stage repairs hold at FF.
     - ``make clock-report`` at SS and FF; ``make flat-timing`` on the routed top
       (carnarvon-signoff-4): hold between the levels misses by 3.5 ps at FF
     - open
   * - K4
     - The lane trunk and the top's trunk part at the root beside the port, so
       about 500 ps of every path between the levels is unshared, and OCV on it
       costs setup and hold there.
     - major
     - Not changed. The unshared part is timed by sign-off with its OCV, and the
       flat timing over both levels reads those paths.
     - sign-off slack, ``make flat-timing``
     - open until the routed top
   * - K5
     - The lane's port budget may be referenced to an ideal edge at its pin,
       which would give the lane 200 ps that flat timing does not have.
     - major
     - Already covered: the lane's and the top's port delays refer to the
       clock's mean arrival at the registers (the constraints'
       ``at_mean_arrival``).
     - ``make flat-timing``
     - no change
   * - K6
     - The port registers' window was untargeted: the command registers and the
       top's scan chain ends sit on different taps and were placed in time like
       any other register, within a window wider than 62.5 ps.
     - major
     - The top's 30 ck_core port registers are found through the ports and
       trimmed to within 25 ps of their median after placement in time.
     - carnarvon-clock-trial (421.1 to 443.3 ps)
     - fixed at the tree; sign-off open
   * - K7
     - A cloned gate's enable reaches up to 16 clones across the die, and its
       timing is not budgeted. Registers in a group holding fewer than eight of a
       gate's registers seemed to belong to no clone.
     - major
     - The enable paths are timed and repaired like any path (the clock gates'
       setup checks). Small shares join the gate's nearest large share, as the
       plan now says.
     - setup after the tree stage's repair
     - timed
   * - K8
     - Delay buffers on many small gated leaves cost power and add OCV and slew
       sensitivity.
     - minor
     - Delay buffers go ahead of units (gates and leaf buffers), 658 in the
       trial, and the power check counts them.
     - carnarvon-clock-trial
     - accepted
   * - K9
     - Every clock leaf adds a scan link between leaves, a hold path that misses
       by the skew between them.
     - minor
     - The chains are reordered so that each leaf's flops follow each other,
       and the tree stage repairs hold with scan_en free.
     - tree stage log (FLW-0949)
     - no change
   * - K10
     - The tree is built for M5 while the router may use M4 to M7, and the
       distribution's rule is double spacing only.
     - minor
     - Not changed: M4 to M7 have at most M5's resistance, and the rule applies
       to the distribution and the tree builder's root nets.
     - extracted clock report
     - accepted
   * - K11
     - The SRAM buffers are hung on balanced local trees and shift their
       registers.
     - minor
     - The SRAM buffers are units placed in time with the rest.
     - tree stage log (FLW-0938)
     - no change
   * - K12
     - The plan states no clock slew target.
     - minor
     - The limit is sign-off's 60 ps at TT on every register clock pin. Every
       gated net now gets its own local tree.
     - sign-off clocks
     - open until the routed top
   * - K13
     - ck_emu and ck_ring have no stated targets.
     - minor
     - Their port windows are sign-off's (200 ps and 1 ns), met on the last
       build with 34 and 29 ps.
     - sign-off clocks
     - no change
