Functional ECO of release 1.2
=============================

Release 1.2 changes the read tracker so that a read takes the entry that frees in its issue cycle when all 32
entries are valid (the specification's *Reads and the tracker*). The RTL change is two patches in ``fix/rtl``: one on
the released RTL for the base, one on the grade's RTL, which also carries the fix of review finding V4. These runs
made the change on the release 1.1 routed database of the base and then moved the ECO revision's pins again from the
changed base. The grade's ECO was proven equal to its 1.2 RTL but did not close at 6.67 ns in three attempts, so the
grade ships its release 1.1 layout, RTL and testbench.

RTL, testbench and review
-------------------------

- The 1.2 RTL passes the testbench on both configurations: ``signoff run --only lock,design,bench,coverage,mutants``
  on the base and ``--only design,bench,coverage,mutants`` on the grade, every check PASS, with
  ``bench_full_read_rate_pct=100``, ``store_rate_pct=100`` and ``read_beat_rate_pct=100``. On the grade's RTL the
  mutant that survived release 1.1 (the ``kept`` pair 5 and 15) is now caught.
- The new run ``workload,full_reads`` fails on the release 1.1 RTL of both configurations (582 reads in 600 cycles,
  97.0 %, the first entry freed without an issue in cycle 170) and passes on the 1.2 RTL (100.0 %). It saw the freed
  entry taken by its own ID as a new one-entry list 10 times and a longer list's head freed 910 times.
- The review of the change is in the design review (rows F1 to F12). It found no fault in the change.

How the change is found on the routed netlist
---------------------------------------------

The start netlist keeps the RTL's register names and nothing else of the tracker: synthesis merged ``rd_full``,
``rfirst``, the allocation index and ``r_free`` into nets of its own. The patch therefore starts from the registers.
The 1.2 RTL equals the released RTL with every read of the valid bits replaced by the valid bits after this cycle's
free while all 32 are valid (``rvalid & ~(all_valid & r_free & r_sel)``). The stall then counts the freed entry, the
allocation takes it, and the matches, waits and the entry's own update exclude a freeing entry already. The freeing
entry comes from new 16:1 lookups of the head pointers by the R port and skid IDs, through buffers of their own
beside those registers, and the free from the port and skid registers, the ID lists and the ROB's ready.

That replacement is made at the edge of the logic that reads the valid bits alone (215 nets on the base) and on the
73 other loads of a valid bit, each in the cheapest form that serves its load:

- a load that only the allocation reads takes the valid bits with the freeing entry cleared whenever all are valid,
  without the free, because the allocation acts only under ``rd_alloc``, which a full tracker without a free never
  raises;
- a load of other logic, which the change leaves as it was, keeps its old net;
- a load that serves both takes the valid bits after the free.

The choice of each load rests on a bit-parallel simulation (``fix/netsim.py``) that compares the patched netlist
with a synthesis of the 1.2 RTL in every register's next state, output and macro input over 16,384 vectors, biased
towards a full tracker with an entry freeing and a read issuing. Then ``fix/cut_check.py`` proves the same points
equal with ABC's ``cec`` on both netlists cut at their registers. A difference it finds becomes a state of
``fix/states/base.txt``, which the next patch meets; 17 such states were needed. The check was seen to fail on
each of those 17 patches, and passes on the 1.1 layout against its own synthesis (48 s).

The scan data and scan enable pins of the registers keep their nets. The fx6 patch had moved four scan data pins
(of ``u_tracker.g_read[23].thread_r[0]``, ``rvalid[15]``, ``rvalid[9]`` and ``ryoung[25]``) onto the allocation
view, because those pins read a buffered valid bit; in a shift cycle with all 32 valid bits set, those chains would
have shifted wrong data. The register-level check held ``scan_en`` at 0 and could not see it, and the scan shift
check shifts random data, which sets all 32 bits almost never. ``fix/cut_check.py --scan`` now compares every
register's next state and the scan outputs with ``scan_en`` at 1 against the start layout; it rejected the fx6
layout (first at ``u_tracker.g_read[23].thread_r[0]``) and passes on the layouts from fx7 on, and ``make fix_check``
runs it.

Runs
----

Setup is our own figure on our extraction at the slow corner (1.1 layout: +0.335 ns, sign-off +0.330 ns). Changed
instances count every instance added, removed, resized or moved against the 73,132 of the start, fill aside.

.. list-table::
   :header-rows: 1

   * - run
     - patch
     - setup after repair
     - changed instances
     - equivalence at the registers
   * - fx1
     - only the allocation sees the freed entry; tight loads sent back to their old nets on sampled vectors
     - +0.052 ns
     - not counted (repair resized 98 cells)
     - not equivalent (41 register points)
   * - fx2
     - every load sees the valid bits after the free
     - -3.321 ns
     - over 10,000 (repair resized 10,519 cells)
     - equivalent
   * - fx3
     - as fx2, but the logic of the valid bits takes the allocation's view without the free
     - -2.664 ns
     - not counted
     - equivalent
   * - fx5
     - as fx3, with loads of other logic on their old nets and single loads on the view after the free only where
       needed
     - +0.028 ns
     - 1,095 with 280 start cells moved by repair
     - equivalent
   * - fx6
     - fx5, with every start cell locked in repair and a second repair round on the first round's extraction
     - +0.132 ns
     - 1,095, all added (354 patch cells, 741 buffers), none moved or resized, no clock tree change
     - equivalent, on the patched and on the final netlist; four scan data pins moved (see above)
   * - fx7
     - fx6 with the scan pins kept, and new cells that start in a crowd clearing fill by the crowd's width
     - -0.002 ns
     - not counted
     - equivalent; scan shift equal to the start
   * - fx8
     - fx7 with every start cell of logic within 16 levels behind a patch cell open to repair
     - -0.020 ns (issue loop +0.096 ns)
     - 1,652
     - equivalent
   * - fx9 (``make fix``, shipped)
     - fx7 with only the start layout's buffers and inverters within 16 levels behind a patch cell open to repair
     - +0.186 ns
     - 1,060: 843 added (350 patch cells, repair's buffers and inverters), 215 start repeaters resized, 2 moved,
       none removed; no register, clock gate, clock buffer or macro changed
     - equivalent, on the patched and on the final netlist; scan shift equal to the start

Path classes of the base at the final stage, by ``scripts/path_classes.tcl`` on our slow extraction, worst slack in
ns:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - fx6
     - fx9 (shipped)
   * - freed-ID loop (from the R and B port registers)
     - +0.382
     - +0.132
     - +0.186
   * - issue loop (from the request port)
     - +0.358
     - +0.407
     - +0.418
   * - drain copy read
     - +0.335
     - +0.317
     - +0.328
   * - request inputs
     - +0.708
     - +0.713
     - +0.711
   * - AXI inputs
     - not read
     - not read
     - +1.491

In fx6 the freed-ID class lost 0.25 ns, more than placement spread. Its worst path ran from the R skid register's ID
through the new lookup of the freeing entry, its decode and the allocation's view into the clock gates of the read
entries, a path that the change creates. The path report of fx7 named the cause of the last 0.5 ns: a buffer of the
start layout, ``rebuffer14289`` (``sg13g2_buf_1``), drove six clock gates' enables at 0.8 ns slew and took 0.66 ns,
and repair could not size it because every start cell was locked. fx8 opened all start logic behind the patch to
repair, which made the freed-ID class no better and cost the issue loop 0.3 ns, since repair then rebuilt gates of
that loop too. fx9 opens only the start layout's repeaters behind the patch: the freed-ID class is at +0.186 ns, 0.196
ns below release 1.1, and the other classes are within 0.06 ns of release 1.1. Deciding each ID candidate's entry
before the skid's select was not tried. The stall term gained only an OR with the free.

The ECO revision was made again from the changed base (fx9) by the scripted pin move: 15 of 73,975 instances
moved, 81 pins, no clock tree change, as in release 1.1.

The 150 MHz grade
-----------------

The grade's patch is the base's with the grade's forms: its lowest free read entry is a register
(``u_tracker.ralloc_entry``), whose loads take the freeing entry while all entries are valid, and its region match
bits take the V4 enable, the old clock-gate enable ANDed with ``valid0 | accept`` of the request port, where the
acceptance net is found by its simulated values against a netlist of the released grade RTL (``net12325``). The
base's way of choosing each load failed on the grade: its random vectors almost never let a read issue into a full
tracker, because the grade's head flags must agree with the request port, and ten rounds of the register-level check
each found one more load. Two changes made it converge: a load goes back to its old net unless that makes more
points differ (``--old-unless-needed``), and every state that the checker found becomes 128 vectors in which two read
entries are renamed, with every pointer to them, so that the beat frees and a read takes each of the 32 entries
(``--sweep-heads``). With the 27 states of ``fix/states/grade.txt`` the patch (172 to 244 cells, 248 loads moved)
equals a synthesis of the grade's 1.2 RTL at every register, output and macro input, by ABC's ``cec``.

It did not close at 6.67 ns. Release 1.1 left the grade's freed-ID loop 0.111 ns of slack, and the 1.2 allocation
reads the entry that the R beat frees, whose lookup by the beat's ID starts on that loop. Three attempts, each read
at the final stage by ``scripts/path_classes.tcl`` on the slow extraction:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - worst setup
     - negative endpoints
     - changed instances (limit 2,862 of 95,401)
   * - g1
     - new 16:1 lookups of the head pointers by the R port and skid IDs, as on the base; repeaters behind the patch
       open to repair
     - -2.187 ns (R skid ID to ``ralloc_entry``); most others -0.6 to -0.77 ns
     - 1,368
     - 2,445
   * - g2 (``make fix_grade``)
     - the layout's own nets of the released RTL's ``r_entry`` and ``r_sel``, found by their simulated values, in place
       of new lookups (``--layout-entry``), 172 cells
     - -0.958 ns (``rlist`` to the ROB's space counts); tracker classes -0.86 to -0.96 ns
     - 1,979
     - 2,236
   * - g3
     - g2 with all start logic behind the patch open to repair
     - -0.864 ns
     - 1,962
     - 2,971, over the limit

Each attempt was equivalent at the registers. The best within the change limit is g2. What limits all three is the
depth from the R beat's registers: the beat's ID selects the entry's head pointer and list bit, the free and the
entry's decode follow, and the allocation, the read lists and the entries' clock gates come after them, where the
released design had the valid bits, which are early. No repair of the routed layout recovers 0.9 to 2 ns; the grade
would need its 1.2 RTL synthesized and placed again, which is not an ECO. Under the issue's rule the grade stays at
its release 1.1 layout, RTL and testbench (the copy in ``grade/bench_1_1``, checked against commit 1b3ff3c by ``make
grade_bench_check``), keeps its release 1.1 sign-off, and O1 and V4 stay open for it.

Sign-off of fx6
---------------

The whole sign-off ran on the changed base (``signoff/lsu.toml``) and on the ECO revision made from it
(``signoff/lsu_eco.toml``), the two side by side. Every check passed but one, with the kit's extra DRC rules run:

- equivalence of the final netlist with the synthesis of the 1.2 RTL, and with the 1.2 RTL itself (``rtl``; 355 of
  31,203 compare points rest on 20,000 random cycles, SRAM data inputs, as in release 1.1);
- gate-level simulation of all twelve runs on both netlists, ``workload,full_reads`` among them;
- the frozen check of the base against its release 1.1 layout: 0 changes of ports, clock tree, pins and outline;
  1,095 cells added, none removed, resized or moved, 2,066 nets routed again. The ECO revision's frozen check
  against the changed base passed its six items;
- setup +0.164 ns at the slow corner and hold +0.087 ns at the fast corner on the base (+0.164 and +0.087 ns on the
  ECO revision), 66.1 mW, clock skew 0.187 ns;
- the goal ``bench_full_read_rate_pct`` at 100 (at least 99).

The one failure was ``record``: runs/signoff.csv held release 1.1's figures (setup +0.333 ns, wire length
5,916,500 um on the ECO revision) and no figure for the new goal. A run with ``--record`` on every check but DRC,
LVS, RTL equivalence and gate-level simulation then wrote the 1.2 figures. The verdict of these runs was SIGNOFF FAIL
on ``record`` alone; no run with the new record has been made, so neither revision is signed off yet.


In fx1 the worst classes after repair were the paths from ``u_rob.res_claims_port``, whose output gained the
patch's load, and the freed-ID loop with the ID registers loaded by the new lookups; both got buffers of their own
beside each register. In fx2 and fx3 the free reached loads early in the deep chains of the ID choice and the read
lists, which have little slack, and repair rebuilt a seventh of the design.

The sign-off above was of fx6. The shipped layouts are fx9 and the ECO revision made from it; their sign-off is in
the run record *Release run of 1.2*.
