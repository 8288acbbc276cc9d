Release run of 1.0.1
====================

The release run for 1.0.1 was made on commit 84fb4ec, from a clean checkout with an empty build folder, on eight
threads, beside the locked limits so that sign-off compared the lock.

1. ``make signoff``: synthesis to GDS, the ECO, the hand-off views of both revisions with their SDCs and shift views,
   the hand-off SDC check and its bad inputs, the view comparison of both modes and its bad input, the abstract in a
   top and its bad input, the floorplan check, the clock report on both layouts, the scan shift through the final
   netlist, the four-state reset check, and ``signoff run`` on both configurations side by side, with the strict
   antenna deck on both GDS and then its bad input beside them. It passed in 4,520 s (75.3 minutes) with a peak of
   10.2 GB in one process.
2. ``signoff run signoff/lsu.toml --release`` and ``signoff run signoff/lsu_eco.toml --release`` side by side on the
   same checkout.

Both gave SIGNOFF PASS with the release bars: the base in 1,105 s with 31 checks, the ECO in 1,133 s with 32 checks
(with the frozen check), with peaks of 9.0 and 10.5 GB. Both compared the lock and matched every figure of the
record::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lsu: 31 passed; not applicable: frozen, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lsu_eco: 32 passed; not applicable: levels, faults

The figures equal those of release 1.0: setup +0.330 ns (base) and +0.333 ns (ECO) at slow, hold +0.085 ns at fast,
52,297 cells at synthesis, 65.4 mW on the workload. signoff/pending is empty.

A first try on commit f6c5ceb failed. That recipe started three antenna runs at once beside both sign-off runs, while
other jobs of ours ran on the machine, and the kernel's out-of-memory killer stopped the ECO's sign-off run after its
mutants check (24 checks had passed, and the base had given SIGNOFF PASS). Commit 84fb4ec runs the antenna bad input
after the two strict runs, and the release run was started again from a fresh checkout and an empty build folder.
Nothing else ran beside it but light jobs.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - floorplan to detailed placement, with scan stitching
     - 18 s
   * - clock tree
     - 16 s
   * - repair behind the tree
     - 113 s
   * - global routing with repair
     - 88 s
   * - detailed routing, repair on the extraction, final views
     - 27 s
   * - ECO stages
     - 25 s
   * - hand-off Liberty views, 12 sessions
     - 2.5 to 4.4 s each
   * - strict antenna deck, base and ECO side by side
     - 1,613 and 1,617 s, 4.1 and 3.9 GB
   * - sign-off of the base, inside make signoff
     - DRC 3,987 s, LVS 1,107 s
   * - sign-off of the ECO, inside make signoff
     - DRC 3,974 s, LVS 1,122 s, frozen 558 s

The base's and the ECO's final DEF files are identical to those of the build of release 1.0, so the layouts are the
ones signed off before.

Own checks in the run
---------------------

From the log of ``make signoff``::

    handoff sdc: build/lsu/handoff/lsu_func_slow_1p08V_125C.sdc read clean at slow_1p08V_125C, worst setup +0.335 ns, hold +0.317 ns
    handoff sdc cases: reference rejected (build/lsu/handoff_sdc_cases/reference.sdc stopped: ...)
    views shift slow_1p08V_125C: PASS, 1128 slacks, largest difference setup -0.0155 ns at req_rlist[2], hold -0.0022 ns at ahb_hrdata[30]
    abstract lsu: PASS, 585 of 585 pins and 585 of 585 ports reached, 585 nets whole, 0 violations, 97 of 97 TopMetal1 straps joined, 0.2 s
    abstract lsu_eco: PASS, 585 of 585 pins and 585 of 585 ports reached, 585 nets whole, 0 violations, 97 of 97 TopMetal1 straps joined, 0.2 s
    abstract cases: PASS, the obstruction over the west pins rejected
    antenna strict: PASS build/lsu/lsu.gds, 31 categories, 0 violations, 1613 s, 4.1 GB
    antenna strict: PASS build/lsu_eco/lsu.gds, 31 categories, 0 violations, 1617 s, 3.9 GB
    antenna cases: PASS, net121746 (u_rob.u_data_hi.u_macro/A_DIN[0], 689.42 um2 of Metal4, ratio 3433 against 200.0) rejected by Ant.b_Metal4 2, ...

Every hand-off SDC of both revisions read clean, and their reference registers are those of the integration notes.

Not checked
-----------

- With ``--release`` the DRC check leaves out the kit's extra rules for a design of over 10,000 cells. The runs
  inside ``make signoff`` ran them, with 0 violations on both GDS.
- The abstract check's top had no DRC or LVS, and the views were compared in a wrapper, not in a real top.
