Functional ECO of release 1.2
=============================

Release 1.2 changes the read tracker so that a read takes the entry that frees in its issue cycle when all 32
entries are valid (the specification's *Reads and the tracker*). The RTL change is two patches in ``fix/rtl``: one on
the released RTL for the base, one on the grade's RTL, which also carries the fix of review finding V4. These runs
made the change on the release 1.1 routed database of the base and then moved the ECO revision's pins again from the
changed base. The grade's ECO was started and is not finished.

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
   * - fx6 (``make fix_layout``)
     - fx5, with every start cell locked in repair and a second repair round on the first round's extraction
     - +0.132 ns
     - 1,095, all added (354 patch cells, 741 buffers), none moved or resized, no clock tree change
     - equivalent, on the patched and on the final netlist

Path classes of the base at the final stage, by ``scripts/path_classes.tcl`` on our slow extraction, worst slack in
ns:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - fx6
   * - freed-ID loop (from the R and B port registers)
     - +0.382
     - +0.132
   * - issue loop (from the request port)
     - +0.358
     - +0.407
   * - drain copy read
     - +0.335
     - +0.317
   * - request inputs
     - +0.708
     - +0.713

The freed-ID class loses 0.25 ns, more than placement spread. Its worst path now runs from the R skid register's ID
through the new lookup of the freeing entry, its decode and the allocation's view into the clock gates of the read
entries, a path that the change creates. The plan's rule that the choice comes from flops holds, but the lookup and
decode take about 2.6 ns. Deciding each ID candidate's entry before the skid's select would take one multiplexer off
that path; it was not tried. The stall term gained only an OR with the free, and the issue loop kept its slack.

The ECO revision was made again from the changed base by the scripted pin move: 15 instances moved, 81 pins, no
clock tree change, as in release 1.1.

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

Not done
--------

- The grade's patch (the same method, with the registered lowest free entry and the V4 enable) reached 370 cells
  but ten rounds of the register-level check still found differences in ``axi_arid`` (``u_axi_port.ar_out``); it was
  stopped there, and the grade stays at its release 1.1 layout for now.
- The hand-off views of the changed base, the strict antenna deck on the new GDS, and the release run have not been
  made.
