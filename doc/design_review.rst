Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan.
Each finding below was worked as a concrete case. The table keeps the case, its severity, the fix
that the specification now carries, and the testbench run or flow run that covers it. Runs are
named as the testbench names them (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Normal memory took only the lowest free ID and stalled without one, so a store stream at a
       32-cycle round trip reached about half a store a cycle and the tracker never filled.
     - serious
     - Normal accesses take an idle non-device ID, else the least busy one, so several accesses
       share an ID in order. Issue stalls only on a full direction or an ID-reuse hazard.
     - ``workload`` (store and read-beat rates), issue model
   * - R2
     - A byte store followed by a word load of the same word had to be decided in issue, but the
       strobes lived only in the SRAM, two cycles later.
     - serious
     - The tags hold a word mask and the strobes of a sub-word store, and coverage is decided in
       issue.
     - ``forward`` (every size and offset against partial stores)
   * - R3
     - A forwarded load behind a slow bus load of its thread had nowhere to wait, and a load that
       faulted at issue had no slot.
     - serious
     - The oldest forwarded load goes straight to writeback, a younger one writes its ROB slot
       through the write port while the R beat waits in the skid, and each slot has a fault flag.
     - ``ordering`` (each thread)
   * - R4
     - A push that spans two 64-byte blocks put beats into the wrong block.
     - serious
     - The request port splits pushes and pops at block boundaries, and each piece is its own
       entry and region check.
     - ``pushpop`` (5 and 13 registers at every word-aligned sp mod 64)
   * - R5
     - Two stores to one word on two IDs, or a load then a store to one word on two IDs, could be
       performed in the wrong order.
     - serious
     - An access whose block matches an outstanding access of its thread in the same direction
       takes its ID, and a store waits at drain for an older read of its block.
     - ``ordering`` with a bus model that reorders across IDs and serves writes first
   * - R6
     - An open push ahead of another thread's device write deadlocked drain and issue.
     - serious
     - Drain order is strict allocation order, push beats arrive with no other operation between
       them, and one push is open at a time.
     - issue model (deadlock), ``pushpop``
   * - R7
     - A pop after a push to the same frame read a stale register from memory.
     - moderate
     - A pop that overlaps any incomplete entry of its thread stalls until those entries are
       complete.
     - ``forward`` (push then pop of the same frame)
   * - R8
     - Counting the round trip from the bus alone left 32 entries short of one store a cycle.
     - moderate
     - The round trip is counted from acceptance to the cycle the entry is free, with a fixed part
       of 6 cycles, and the bus model's B latency follows from it.
     - ``workload`` (store rate)
   * - R9
     - A descriptor store to normal memory and a doorbell store to a device could be performed
       out of order, and the pipeline could not wait for stores.
     - moderate
     - A device access waits until every older store of its thread is complete, and
       ``wb_stores_pending`` lets the pipeline execute a fence.
     - ``ordering`` (descriptor then doorbell)
   * - R10
     - With each side of a toggle handshake reset only by its own domain, a core reset alone
       replayed the last AHB write and a fabric reset alone invented one.
     - serious
     - A four-phase handshake whose flops on both sides are cleared by either reset, each through
       its own synchronizer.
     - ``reset_core``, ``reset_fabric``, ``reset_both``
   * - R11
     - ``set_max_delay -datapath_only`` does not exist in the sign-off timer.
     - moderate
     - ``set_max_delay -ignore_clock_latency`` of one core period with ``set_false_path -hold``.
     - early sign-off run in CI
   * - R12
     - A device region's ID changed while its store was still buffered, so a later device load
       overtook it.
     - moderate
     - A region change takes effect only with the tracker and store buffer empty.
     - ``regions`` (reprogramming under traffic)
   * - R13
     - The plan's SRAM setup and hold figures were below the kit's slow Liberty.
     - moderate
     - Budgets corrected (0.97 ns setup, 1.38 ns hold), hold cells counted in the estimate.
     - whole sign-off run: setup and hold met at the slow and fast corners in both modes
   * - R14
     - A default clock tree across 3.2 mm was estimated at 2.6 to 2.9 ns against 3.0 ns.
     - moderate
     - A designed trunk was built and compared with one run of the tree builder, which balanced
       the inferred clock gates at 1.8 to 1.9 ns and is used.
     - clock report on the routed layout: 1.95 ns insertion delay, 0.16 ns skew at slow
   * - R15
     - A bus error and an uncorrectable drain-copy error in one cycle both needed the single
       store-error report.
     - moderate
     - Failures set per-thread pending bits that are reported one a cycle, round robin, and
       failures of one thread before its report merge.
     - ``ecc`` (two store errors in one cycle)

Second review
-------------

A second reading of the plan found six more cases. Each was run as a directed test on the design.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A region write that stalls issue until the store buffer is empty hangs when a push is open,
       because the push's remaining beats cannot issue. With one open push per thread, a second
       thread could also fill the buffer behind an open entry that is freed only in order.
     - serious
     - Push beats arrive with no other operation between them. A region apply stalls issue only
       for new operations and lets the remaining beats of an open push through.
     - ``regions`` (apply while a push is open), issue model
   * - S2
     - Two threads' writes on one device ID could leave in an order other than their allocation,
       so a B response completed an entry whose data was never sent.
     - serious
     - Drain sends entries strictly in allocation order across threads, so the tracker's per-ID
       order is the AW order.
     - ``ordering``, issue model
   * - S3
     - A region write made by the core itself waited for its own store to complete, while that
       store's B response waited for the AHB transfer to end.
     - serious
     - Region writes go to a shadow table without waiting. ``CTRL.apply`` ends its transfer once it
       has crossed, and the copy to the active table then waits for an empty tracker and store
       buffer.
     - ``regions`` (apply made by a core store), issue model
   * - S4
     - The clock insertion delay was taken to use up the ECO revision's 3.8 ns writeback output
       budget.
     - none
     - No change. Port budgets count from the mean clock arrival at the registers, so the tree's
       insertion delay is not part of the output path. The base design is closed with the ECO's
       budgets on ``wb_*`` and ``axi_r*``/``axi_b*``.
     - whole sign-off run with the ECO budgets on ``wb_*`` and ``axi_r*``/``axi_b*``
   * - S5
     - A fabric reset that clears the held address and data while the core samples them could
       write a wrong region, and an asynchronously asserted reset of the other domain changes
       flops of a running domain in mid-cycle.
     - serious
     - The crossing's address and data registers have no reset, and each domain takes the other's
       reset through a synchronizer of its assertion as well as its release.
     - ``reset_fabric`` (reset in each cycle of a crossing)
   * - S6
     - A fence could pass a store that was accepted but had not yet issued, because the pending
       bit was built from the tables alone.
     - moderate
     - ``wb_stores_pending`` rises at the edge that accepts the store and covers the skid buffer
       and issue.
     - ``ordering`` (store behind a stalled load)

Review of the built design
--------------------------

A reading of the frozen RTL against the requirements and the mutant results found one more case.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - Both store-buffer copies held strobes under their SEC-DED code, but drain took ``wstrb`` from
       the tags and nothing read the stored strobes. A wrong strobe written into the copies (a row
       that merges with the previous row's strobes when it should not) left every port unchanged,
       so the requirement that the strobes live in both copies was unchecked, and a mutant of the
       written strobes survived.
     - moderate
     - Drain sends the strobes read from the drain copy, corrected by its code and forced to zero
       on an uncorrectable error. The flops that carried the tag strobes to W are gone; the tags
       keep their strobes for the forwarding decision.
     - ``strobes``, in the run ``ecc,strobes`` (fails with the row merge forced on)

Review of the 150 MHz grade changes
-----------------------------------

The head flags, region match bits, shallow compares and one-hot ID choice of the 150 MHz grade
change the microarchitecture, so they were reviewed before layout by a reader who had no part in
them and had only the requirements, this specification and the change. The reader ran the released
testbench on the patched RTL (all runs and random seeds 1 to 40), a lockstep wrapper that compares
every output of the released and patched units each cycle and checks each flag against a fresh
compare, four directed scratch runs, mutants of the patched side, SAT proofs of the shallow
compares, and the four-state reset check. Synthesis, layout and equivalence were not part of the
review. The lockstep result covers the simulated traffic only. The grade's two later patches, the freed-ID choice
and the request-input select, add no register and change no loop, so they were not reviewed. They are proven equal
to the patches before them instead (the specification's section *150 MHz grade*).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - case
     - severity
     - fix
     - covered by
   * - V1
     - The head's thread and block change at an edge in three ways: entry0 loads, a two-piece pop
       turns to its second piece, or a popped second piece leaves the buffer empty. Each raises
       ``head_change`` with the right target.
     - none
     - none
     - ``forward``, ``pushpop``, ``workload``, ``random`` fail on mutants that drop a way; lockstep
       invariants in 57 runs
   * - V2
     - An apply while a pop waits at its second piece must load the match bits for the second
       block under the shadow table (every beat faults, or a new device region).
     - none
     - none
     - scratch runs only; no released run reaches it (V13)
   * - V3
     - An apply at the edge where an operation enters the empty request buffer must compare the
       input block under the shadow table. Issue is always held at an apply edge, so no other head
       change meets it.
     - none
     - none
     - scratch run only; no released run reaches it (V13); grade proof (apply never meets issue)
   * - V4
     - After a reset, an apply before the first operation loads the match bits from an entry0 that
       was never loaded, so all four bits of ``axi_arid`` are X while ``axi_arvalid`` is low
       (two bits in the released design) until the first operation. No transfer is affected.
     - minor
     - Fixed in the 1.2 RTL of the grade: the match bits load on an apply only with a head present
       (``head_change | (apply & head_valid)``). Release 1.2 shipped the grade's release 1.1 layout and RTL,
       which carry the released form, because its functional ECO did not close at 6.67 ns. From release 1.3
       the grade is laid out from its 1.2 RTL (run record *Implementation of the 150 MHz grade, release 1.3*),
       and its whole sign-off with the locked 1.2 testbench gave SIGNOFF PASS (run r7), which closes the finding
       for the grade.
     - lockstep ``forward`` and ``regions`` (idle payload differences only); four-state reset
       check passes; the 1.2 review's region run (F9)
   * - V5
     - An entry allocated at the edge where the head changes takes the present head's compare, so
       a load sees a store of its block accepted the cycle before.
     - none
     - none
     - ``workload`` (1,476 tag allocations at a head change); mutants fail ``forward``,
       ``ordering``, ``pushpop``
   * - V6
     - A tag entry freed and reallocated at one edge with the ring full; the tracker never reuses
       an entry freed that cycle.
     - none
     - none
     - ``workload``, ``strobes``; lockstep
   * - V7
     - Flags of invalid entries have no reset and are masked by the entry's valid bit; no X leaves
       the tags or the tracker after reset.
     - none
     - none
     - ``reset_core``, ``reset_fabric``, ``reset_both``; four-state reset check
   * - V8
     - The ``revert`` term and the flag set at an allocation without a head change only keep the
       idle AR payload equal to the released design's.
     - none
     - none
     - mutants without them differ in idle payload only
   * - V9
     - The match bits reset to entry 15 alone, which is never read with a valid head; an apply
       with a waiting head reloads them from the shadow table.
     - none
     - none
     - ``regions``, ``random`` (mutants fail); scratch run of 150 applies
   * - V10
     - The registered lowest free read entry when an entry frees and another is taken in one cycle,
       and when the tracker is full.
     - none
     - none
     - invariant in lockstep; ``workload`` (1,266 such cycles); grade proof
   * - V11
     - The one-hot ID choice has exactly one bit and keeps the lowest index on a tie, as rule 3 of
       *ID choice*.
     - none
     - none
     - ``workload``, ``strobes`` (choices by fewest count); grade proof
   * - V12
     - The bound compare tree, the pop block decrement and the prefix-OR lowest free entry equal
       the released expressions.
     - none
     - none
     - SAT proofs, each seen to fail on a wrong miter; grade proof
   * - V13
     - The released testbench never reaches the apply cases of V2 and V3, and its model cannot
       judge an apply under traffic, so mutants of those two branches survive every released run.
     - minor
     - Fixed in the 1.2 testbench: directed runs for both cases with an oracle for the copy edge.
     - ``regions,apply_cases``, seen to fail on copies of the grade's RTL without either branch
   * - V14
     - The flag compares moved from the issue loop onto the request inputs (``req_addr``,
       ``req_rlist``, ``req_valid``), with about 72 compare sites and the region table's
       shadow-or-active multiplexer behind them.
     - minor
     - Measured in layout: the request-input class was the worst at -0.273 ns, and the flags'
       clocks now arrive later (see the specification's list of grade changes).
     - grade layout runs
   * - O1
     - In the released RTL, unchanged by the grade, a read at the head stalls for one cycle when all
       32 read entries are valid and one frees in that cycle, because ``rd_full`` does not count
       the entry being freed. The IDs freed that cycle are seen by issue, as *ID choice* states.
     - minor
     - Fixed in the 1.2 RTL: ``rd_full`` counts the freed entry and a read takes it at the same edge
       (*Reads and the tracker*, *Issue stalls*). Closed for the base and the ECO revision, whose 1.2
       layouts carry the change by functional ECO. For the 150 MHz grade the ECO was proven equal to the
       grade's 1.2 RTL but did not close at 6.67 ns in three attempts, so release 1.2 shipped its release
       1.1 layout; from release 1.3 the grade's own layout of its 1.2 RTL carries the change and passes
       ``workload,full_reads`` at 100 %, and its whole sign-off with the locked 1.2 testbench gave SIGNOFF PASS
       (run r7), which closes the finding for the grade.
     - ``workload,full_reads`` (fails on the 1.1 RTL at 97.0 %, passes on the 1.2 RTL at 100.0 %)

Review of the 1.2 functional ECO
--------------------------------

The plan for release 1.2 was read against the requirements before the change was made. Each case below was worked
through the plan's text, and each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The grade's ECO misses 6.67 ns and falls back to its 1.1 layout, but the shared testbench holds the
       32-entry run, which fails on the 1.1 RTL, so every later sign-off of the grade fails. If only the base
       closes and the rerun pin move misses its budgets, the ECO revision's frozen check against the changed base
       sees different logic.
     - serious
     - A configuration that falls back keeps its 1.1 layout, RTL and testbench, named in its design file, and its
       1.1 sign-off. The base and the ECO revision fall back together.
     - ``make signoff`` on all three configurations at the release commits of 1.2 and 1.3, both with exit 0
       (run records *Release run of 1.2* and *Release run of 1.3*)
   * - E2
     - All 32 entries valid, entry 7 the only read of device ID 5; its last beat frees while a read of the same
       region takes ID 5 and entry 7. Allocation over free would leave the count at 2 with one read outstanding,
       and one edge would write entry 7's link twice.
     - moderate
     - Busy counts add the allocation and subtract the free. A freed entry that was its ID's only one and is
       taken by the same ID starts a new one-entry list with no link; one that heads a longer list has the new
       read linked to the tail (*Reads and the tracker*).
     - ``workload,full_reads`` (10 same-ID only-entry cases, 910 frees of a longer list's head); F1, F2
   * - E3
     - A new gate legalized into the tracker shifts a clock gate by one site, and no configuration but the ECO
       revision has a frozen check, so an untouched tree is claimed but not checked.
     - moderate
     - Each configuration gets a frozen check against its own starting layout, and each ECO's change list is
       handed over.
     - sign-off frozen check on the base and the ECO revision in the release runs of 1.2 and 1.3; the grade
       took no ECO in either release, so sign-off's frozen check does not apply to it. The patch stage locks every
       register, clock gate and clock buffer and keeps them from repair
   * - E4
     - At ``SB_ENTRIES`` = 32, the allowed maximum, 32 sent stores fill all 32 write entries, so "the write
       tracker is never full" is false, though no stall follows.
     - minor
     - The specification states that at most ``SB_ENTRIES`` write entries are valid, so a write never waits for
       a tracker entry.
     - specification review

The 1.2 RTL change of the base and of the grade was then reviewed by a reader who had no part in it and had only
the requirements, the specification and the change. The reader ran one-edge SymbiYosys checks of the tracker from
any state that meets the local list rules, a 1-induction proof of the grade's registered lowest free entry, random
simulations of the tracker alone against a reference model (three runs of 40,000 cycles each for the base and the
grade) and of the grade's request port and region table together, and small mutants of the new logic to see each
check fail. The reader ran nothing on the whole unit, no timing and no layout.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - case or point checked
     - severity
     - fix
     - covered by
   * - F1
     - Base, all 32 valid, an R beat frees entry E and a read is taken in the same cycle: E stays valid with its
       link cleared, the count of an ID that frees one read and takes another is unchanged, an only entry re-taken
       by its ID becomes a new one-entry list with no link from the freed tail, a longer list's head moves on and
       the new read is linked to its tail.
     - none
     - none
     - one-edge proof of the base tracker, seen to fail on mutants of the count, ``ryoung`` and ``rd_full``;
       about 10,400 same-edge allocations a simulation run with no error
   * - F2
     - Grade, the same cases with the one-hot choice, and the registered lowest free entry after a same-edge
       allocation.
     - none
     - none
     - one-edge proof (chosen ID free) and 1-induction proof of the lowest free entry, each seen to fail on a
       mutant; three simulation runs with no error
   * - F3
     - The freed entry in the same cycle's matches, waits and youngest flags, the store buffer's wait on a read's
       free, the ROB descriptor and the grade's head flags.
     - none
     - none
     - tracker simulation each cycle; the store buffer's wait by reading only
   * - F4
     - The free enters issue only as a stall term, the entry choice comes from flops, and no loop is formed.
     - none
     - none
     - input-cone listing of the tracker; loop check of the whole unit, both configurations
   * - F5
     - The stall now passes ``r_free`` ahead of ``fire``, and the grade's pointer and link data take the freeing
       entry's 16:1 lookup.
     - minor
     - Check both path groups on the ECO layouts at 7.30 ns and 6.67 ns.
     - the ECOs' path classes at the final stage: base freed-ID loop +0.382 -> +0.186 ns, issue loop
       +0.358 -> +0.418 ns; the grade's freed-ID and tracker classes -0.86 to -2.19 ns in three
       attempts, so the grade ships its 1.1 layout (run record *Functional ECO of release 1.2*)
   * - F6
     - Rate at a round trip of exactly 32 cycles, tracker alone.
     - none
     - none
     - 1000 reads in 1000 cycles with the change, 970 without
   * - F7
     - The write direction has no full term and the change touches no write logic.
     - none
     - none
     - reading only
   * - F8
     - Grade match bits after the V4 fix. With no head after an apply, ``match`` keeps the old table's bits and
       no longer equals a lookup of the head block, though nothing reads it then. A proof or port comparison that
       assumes ``match`` equals the lookup in every state needs that qualified by ``head_valid``.
     - minor
     - Run the grade's proofs and port comparison with the invariant qualified by ``head_valid``.
     - region simulation compares ``match`` with a direct lookup whenever a head is present (open: the grade
       proofs were not run again)
   * - F9
     - V4 on the 1.2 grade RTL: an apply before the first operation after reset.
     - none
     - none
     - region simulation: X on the match bits in no cycle with the change, 27 to 48 cycles without
   * - F10
     - Base: X on the R port's IDs while no beat is held, where the pins drive X on ``axi_rid``. The new terms stay
       clean.
     - minor
     - See F11.
     - tracker simulation with X on idle IDs
   * - F11
     - Base, in the released RTL: ``rdec = {15'd0, r_free} << r_id`` is X when ``r_id`` is X, though ``r_free``
       is 0, so a four-state simulation with X on an idle ``axi_rid`` loses count updates. Silicon is not affected.
     - minor
     - Release 1.4: ``rdec = {16{r_free}} & (16'd1 << r_id)`` and, since the tracker simulation lost write counts
       in the same way with an unknown idle ``axi_bid``, ``wdec = {16{b_hit}} & (16'd1 << b_id)``
       (``base/rtl/03_id_decode_valid.patch``, proven equal in two states to the tracker before it).
     - ``make tracker_x``: the 1.4 RTL passes with both IDs unknown while idle; the 1.2 RTL fails
       (``make tracker_x_cases``), and so did the 1.4 RTL with ``rdec`` alone.
   * - F12
     - No flop is added by either patch; the grade's lowest free entry resets to 0, the lowest free entry of an
       empty tracker.
     - none
     - none
     - reading; base case of the induction proof

Review of the grade's 1.3 implementation
----------------------------------------

The plan for the grade's release 1.3 was read against the requirements before the work. Each case below was worked
through the plan's text, and each row names the test or run that covers it. Runs n1 to r7 are those of the run
record *Implementation of the 150 MHz grade, release 1.3*.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - An early lookup of the beat's entry, corrected only when the beat enters, hands a beat that waited behind a
       forwarded load the entry of a head that freed meanwhile, so it completes the wrong read.
     - serious
     - Every held beat is corrected whenever its ID's head frees, with an assertion at the take, if the lookup is
       built.
     - Not built: the freed entry's allocation met 6.67 ns without it (+0.367 ns in run n3, +0.392 ns in r6 on
       the project's extraction at the final stage), so no early lookup exists to correct.
   * - P2
     - With all 32 entries valid and one freeing, a lowest-free register with no empty state still names entry 0,
       and two entries take one read.
     - moderate
     - The lowest free entry serves only while fewer than 32 entries are valid, and at most one entry is allocated
       at an edge.
     - ``make grade_allocation_proof``: induction proof of one allocation per edge, the lowest free entry while
       one is free and the freeing entry when all are valid; a copy whose lowest-free register also serves a full
       tracker fails it, and fails a run from reset at the 33rd edge with entries 0 and 12 both taken
   * - P3
     - The next pointers' gate enables come out of the issue decision and stay as late as in release 1.1, so
       gating them again fails against the gate's early clock.
     - moderate
     - Gate them only with an enable from flops that the pipeline model confirms, or leave them ungated.
     - Left ungated, as in release 1.1 (synthesis keeps them off gates). Their clock now comes 0.30 ns later
       than the balanced tree gives (run n2), which is what closed them.
   * - P4
     - Area mapping by unit puts the drain-copy read, the SRAM output registers and the region compares on slow
       cells.
     - moderate
     - Choose logic for area by endpoint slack and keep those classes at the delay target.
     - Synthesis here trades spare time for area path by path at any effort; the step taken was its high effort
       on the whole design. The classes before and after each step are in the run record: the drain-copy read
       stayed at +0.41 to +0.58 ns, the request inputs, loops and allocation above +0.2 ns.
   * - P5
     - Steps judged against a routed baseline at placement, and power recovery free to remove the SRAM inputs'
       hold cells.
     - moderate
     - Judge each step at the stage where it acts against the closed layout's checkpoint; recover with hold at the
       fast corner of both modes, skew and port-register checks, and keep the SRAM hold cells.
     - Every step is compared with run n3 at the final stage by sign-off's slack, clock, power and layout checks.
       The recovery keeps every repeater in front of an SRAM input fixed (1,102 to 1,313 cells), repairs hold
       afterwards, and sign-off's clock check (skew, port registers) passed on r6.
   * - P6
     - Goals and a changed flow in the grade's configuration before the new layout closes leave the shipped
       layout failing or no longer rebuilt.
     - moderate
     - Work in a build folder of its own and switch configuration, design file, bench, goals and ``make signoff``
       in one commit once the layout closes.
     - Runs n1 to r7 in their own folders (``make grade13_final`` until the switch); one commit switched the
       grade to the new layout. ``make signoff`` at the release commit 62f728e ended with exit 0 (run record
       *Release run of 1.3*).
   * - P7
     - A lookup loaded from the ``axi_rid`` pins puts logic in front of the R port registers.
     - minor
     - State it as an exception for the grade, within the AXI budget, and report it as its own class.
     - Not built (see P1); the R port registers keep no logic in front of them.
   * - P8
     - The power goal scaled the base's 1.1 power though the grade carries the 1.2 change; wire length was taken
       as a cause of its own.
     - minor
     - The goal is the base's release 1.2 power at 150 MHz, 72.3 mW; wire length follows the cells.
     - Goals in the grade's configuration; sign-off power and wire length per run (6.97 m at 60,822 cells in r6,
       7.63 m at 70,160 in n3).
   * - P9
     - Sign-off's worst setup and the project's class figures were mixed.
     - minor
     - Each figure names its analysis and stage.
     - The run record gives sign-off figures and class figures in separate columns.

The shadow-write patch of release 1.3 (``grade/recovery/08_shadow_write_register.patch``) adds registers, so it was
reviewed by a reader who had no part in it and had only the requirements, the specification and the patch. The
reader built the patched RTL, ran bounded and induction miters of the configuration registers and region table
against the RTL before the patch, a proof that two configuration requests never come in consecutive core cycles, and
a simulation of the whole unit sweeping the delay of an R beat that holds back an apply. The reader ran no synthesis,
power, timing, scan insertion or project testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - case or point checked
     - severity
     - fix
     - covered by
   * - SW1
     - A shadow write reaches the core in cycle n while an apply waits; the apply's copy comes at edge n+1. Before
       the patch the copy took the write, with the patch it took the old value, so the active table and the
       region lookups differed until the next apply.
     - serious
     - The copy and the match bits' next table read the shadow with the write that lands at that edge merged in.
     - The reviewer's state miter with the merged copy: PASS by induction. The shipped patch carries the merged
       copy; ``grade/recovery/proof_shadow_write`` proves it against the RTL before it.
   * - SW2
     - The patch adds state, so the grade's text that later patches change only logic between the same registers
       no longer holds, and a combinational equivalence cannot prove it.
     - moderate
     - List it in the specification with its reason and prove it sequentially.
     - Specification, section *150 MHz grade*; the sequential proof above.
   * - SW3
     - A later configuration access in cycle n+1.
     - none
     - none
     - Proof on the handshake that ``cfg_req`` is never high in two cycles in a row (a copy without
       ``~core_start`` fails it); state miter with read-back at every request: PASS.
   * - SW4
     - A copy at the write's own request edge.
     - none
     - none
     - State miter: PASS.
   * - SW5
     - Region lookup and match bits read only the active table and the match flops, which load from the same next
       table as the copy.
     - none
     - see SW1
     - Reading; bounded run of the outputs.
   * - SW6
     - Core reset while the registered write is pending.
     - none
     - none
     - State miter with reset free in every step: PASS.
   * - SW7
     - Fabric reset in mid-handshake.
     - none
     - none
     - Reading; the request-spacing proof with both resets free.
   * - SW8
     - AHB wait states, acknowledge and read data.
     - none
     - none
     - Reading of the patch; miter outputs.
   * - SW9
     - The 39 new flops join the core scan chains and move the chain figures slightly.
     - minor
     - Refresh the figures at the next synthesis.
     - Scan stitching of the grade's layout and its scan-shift check at the release run.
   * - SW10
     - Index, field and data registers of the pending write are clocked every cycle.
     - minor
     - Load them only on a configuration request.
     - Done in the shipped patch; synthesis gates them.
   * - SW11
     - The stated cause, that synthesis counts the handshake's held words as untimed, is not visible in the
       constraints, whose exceptions end at the held registers' D pins.
     - minor
     - Give the synthesis figures.
     - Synthesis of the grade's RTL: 978 bits kept off clock gates for a late or untimed enable, of them the
       960 shadow bits. A scratch copy of the constraints without the held-word exceptions gave 0 such
       bits, and the registered write 18.

Review of the 1.4 plan
----------------------

The plan for release 1.4, which lays the base and the ECO revision out again from the 1.2 RTL with the grade's power
recovery, was read by one reviewer with the requirements, the whole plan and the project's records.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The pin-move script aims each east pin at the mean height of the registers behind it. A base placed again
       from a new synthesis puts the R and B port registers elsewhere, so the ECO revision's pins, already given
       to the top level, move and no longer match the committed pin file.
     - serious
     - The base takes every pin from ``doc/pins_base.csv`` and the ECO revision its moved pins from
       ``doc/pins_eco.csv``. The ECO revision meets its budgets and the 3 % limit from those places.
     - Sign-off's rebuilt pin files on both revisions (``[[rebuilt]]``), in the sign-off runs of release 1.4.
   * - Q2
     - The grade builds from ``rtl/``, its patches, the shared synthesis script and ``flow/`` with its hooks. An
       F11 change in ``rtl/`` stops the grade's build, since the grade's ID patch deletes the ``rdec`` line. A base
       ROB change in ``rtl/`` can be undone silently as a reversed patch, and recovery in ``flow/final.tcl`` would
       run twice in the grade.
     - serious
     - ``rtl/`` and ``flow/`` stay as released. The 1.4 changes are patches in ``base/rtl`` after the 1.2 patch,
       and the base's synthesis effort, repair settings and recovery live in files that only the base reads.
     - ``make grade_def`` in ``make signoff``: the grade's final DEF against run r7's SHA-256, with a changed sum
       that must be rejected.
   * - Q3
     - The four-state reset check drives no traffic and passes on the 1.2 RTL, so it cannot show F11.
     - moderate
     - A four-state tracker simulation with unknown idle ``axi_rid`` and ``axi_bid``, reads and writes allocated
       in those cycles, and busy counts compared every cycle.
     - ``make tracker_x`` on the 1.4 RTL, and ``make tracker_x_cases``, in which the 1.2 RTL must fail.
   * - Q4
     - The area ceiling of 1.265 mm² lies 180 µm² below release 1.2's recorded 1,265,180 µm², so the released
       layout would miss its own bar.
     - minor
     - The goal is 1,265,180 µm².
     - ``cell_area_um2`` goal in ``signoff/lsu.toml`` and ``signoff/lsu_eco.toml``.

The same review noted that the grade's run r7 was taken over r6 for the cell goal, though r7 has 0.167 ns less setup
slack, 12,000 µm² more cell area and 0.07 m more wire. The 1.4 plan therefore states its pick rule before several
builds run and weighs power, area and setup on the layout (*Implementation of the 137 MHz revisions, release 1.4*,
section *Choosing among synthesis seeds*), and the grade's run record says plainly what r7 gave up.

The base's shadow-write patch of release 1.4 (``base/rtl/02_shadow_write_register.patch``) adds registers and leaves
out the grade's hunk for the match bits' next table, which the base does not have, so it was reviewed by a reader
who had no part in it and had only the requirements, the specification and the patch. The reader ran a k-induction
miter of the RTL before and after the patch under the rule that no configuration request follows another in the next
cycle, a proof of that rule on the handshake with both clocks and resets free, a bounded search of the crossing and
both copies to 20 steps, random simulation of the configuration path with resets and applies steered onto the
write's landing edge (12 seeds), a synthesis at medium effort and static timing of the new paths.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - case or point checked
     - severity
     - fix
     - covered by
   * - BW1
     - A read of the shadow table in the cycle after a write would return the old value. It is correct only
       because the handshake never starts two requests in consecutive core cycles, which the patch states in a
       comment alone.
     - minor
     - Prove the rule with the patch and state it in the specification.
     - ``base/proof/shadow_write``: the rule by induction (a handshake without its start term fails it);
       specification, section *Base revision, release 1.4*.
   * - BW2
     - The locked testbench never applies at the edge where a delayed write lands, so a copy without the merge
       passes the bench.
     - minor
     - Keep a sequential proof whose failing case is the unmerged copy in the release target.
     - ``make base_proofs`` in ``make signoff``: the copy without the merged write fails the miter.
   * - BW3
     - Ordinary operation, back-to-back requests, an apply at the write's request edge and at its landing edge,
       field 3, core and fabric resets alone and together in mid-handshake, the unreset index, field and data
       registers, scan shift (by reading) and the constraints: the new registers load from core-side flops that
       are stable at the request edge, so every new path is an ordinary timed core path.
     - none
     - none
     - The reviewer's miter and simulation; synthesis put all 960 shadow bits on clock gates (0 before), and the
       new paths met setup by 4.80 ns or more.

Reset status after a fabric release
-----------------------------------

The testbench run ``reset_both`` releases the fabric 600 ns ahead of the core and reads ``STATUS`` from the first
transfer that the AHB-Lite rules allow. The cases below were worked while mending the fault that it found, by reading
the RTL of the configuration handshake and by simulation of the locked testbench and model on each configuration's
RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RS1
     - The fabric side's synchronizer of the core reset status was cleared to "running" by the slave's own reset,
       which ends at the second fabric edge. With the core still in reset, ``STATUS`` read 0 at fabric edges 3 and
       4 after the release, and a core-side access started there ended with ERROR only later.
     - serious
     - The synchronizer has no reset and samples the core's status while the slave is in reset. The layouts take
       the change by an ECO that ties the reset pins of its two registers high.
     - Testbench run ``reset_both`` on the base and the ECO revision; equivalence of each mended final netlist with
       its mended RTL (``make status_base_equiv``, ``make status_grade_equiv``).
   * - RS2
     - The core side's synchronizer of the fabric reset status also starts from "running", for two core edges
       after a core release while the fabric is still in reset.
     - none
     - None. Its output only blocks a take and clears the acknowledge. The request synchronizer beside it is cleared
       by the same reset and samples a request that the fabric's reset holds low, so no take, acknowledge or
       ``cfg_req`` can follow in those edges.
     - Reading of the configuration handshake and the configuration registers; no run aims at those two edges.
   * - RS3
     - At 6.67 ns a testbench start-up that writes a core-side register at the third fabric edge after the fabric
       release, about 45 ns after ``rst_core_n`` rises, meets the core-side ERROR answer that the specification
       allows for up to 6 fabric cycles after a core release: the core's status has not yet crossed, and no
       synchronized status can cross in time.
     - minor (testbench)
     - In the testbench: its start-up polls ``STATUS`` until bit 0 reads 0 before the first core-side access, as
       the specification asks of software. The design is unchanged.
     - The grade's bench and gate-level runs at 6.67 ns, each of which starts with the poll (run record *Sign-off
       with the start-up poll*).
   * - RS4
     - A load accepted before its store's B forwards, and a second load of the same word accepted after the B reads
       memory. A model that pairs the second load's AR with the first load's optional read expects read data before
       the first load's writeback; at 6.67 ns the run ``workload,full_reads`` meets this case at cycle 76.
     - minor (model)
     - In the model: when the first load writes back before any read data and the later load of the word has had
       no AR of its own, the AR and its data check go to the later load. The design's two loads follow the
       specification's rules on tags and store completion and are unchanged.
     - The run ``workload,full_reads`` at 6.67 ns on the grade's RTL and both netlists, and the grade's power and
       rate figures that it gives (run record *Sign-off with the start-up poll*).
