Release run of 1.3
==================

The release run for 1.3 was made on commit 62f728e, from a clean checkout with an empty build folder, on eight
threads, beside the locked limits so that sign-off compared the lock.

1. ``make signoff``: the base's release 1.1 layout rebuilt from the committed sources and compared with the DEF that
   release 1.1 signed off; the base's 1.2 functional ECO with its change list, register-level proofs and scan-shift
   proof; the ECO revision from the changed base; the base's and the ECO revision's final DEF files compared with
   those of the release run of 1.2; the 150 MHz grade from synthesis with its 1.3 RTL (``make grade_final``); the
   hand-off views of the three shipped layouts with their checks and bad inputs; the floorplan checks, the clock
   reports, the scan shift and four-state reset checks; the grade's pins against the base's; the grade's RTL proofs
   with the allocation and recovery proofs; the strict antenna deck on the three shipped GDS, one at a time, and its
   bad input; and ``signoff run`` on the base and the ECO side by side, then on the grade. It ended after 2 h 41 min (9,643 s) with
   exit 0; every step passed. The status comes from GNU ``time``, which ran ``make signoff``, and from the wrapper
   that started it, which ran to the end and wrote the same status.
2. ``signoff run --release`` on ``signoff/lsu.toml`` while the grade's sign-off of step 1 ran, then on
   ``signoff/lsu_eco.toml`` beside it, and then on ``signoff/lsu_150.toml``, each with its own ``--out``, never
   more than two sign-off runs at once.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
     - 150 MHz grade
   * - sign-off inside ``make signoff`` (step 1, DRC with the kit's extra rules)
     - SIGNOFF PASS, 32 checks, DRC 3,371 s
     - SIGNOFF PASS, 32 checks, DRC 3,375 s
     - SIGNOFF PASS, 31 checks, DRC 3,554 s
   * - ``--release`` (step 2)
     - SIGNOFF PASS, 32 checks, 850 s
     - SIGNOFF PASS, 32 checks, 786 s
     - SIGNOFF PASS, 31 checks, 838 s
   * - setup slack, slow corner
     - +0.260 ns
     - +0.261 ns
     - +0.086 ns (6.67 ns)
   * - hold slack, fast corner
     - +0.087 ns
     - +0.087 ns
     - +0.108 ns
   * - layout
     - release 1.2 layout (1.1 layout with the 1.2 functional ECO), final DEF identical to release 1.2's
     - release 1.2 layout (pin move from the 1.2 base), final DEF identical to release 1.2's
     - 1.3 layout from synthesis, final DEF identical to run r7's (``9994ae15...``)
   * - cells at synthesis, power on the workload
     - 52,655, 66.1 mW
     - 52,655, 66.1 mW
     - 59,104, 67.2 mW (goals 60,000 and 72.3 mW)
   * - cell area, wire length
     - 1.265 mm2, 6.03 m
     - 1.265 mm2, 6.05 m
     - 1.430 mm2, 7.04 m
   * - clock insertion delay and skew, slow corner (own clock report)
     - 2.137 ns, 0.184 ns
     - 2.138 ns, 0.184 ns
     - 2.158 ns, 0.453 ns
   * - ``bench_full_read_rate_pct`` (goal at least 99)
     - 100
     - 100
     - 100
   * - strict antenna deck on the shipped GDS
     - 0 violations, 1,150 s
     - 0 violations, 1,011 s
     - 0 violations, 1,329 s

Every ``--release`` run compared the lock and matched every figure of the record (record 20 of 20 in each).
signoff/pending is empty. Sign-off's RTL equivalence, in every run of steps 1 and 2, rested 355 of 31,203 compare
points of the base and the ECO revision, and 298 of 31,551 of the grade, on 20,000 random cycles (SRAM data inputs, as
in earlier releases). In the ``--release`` runs the mutants check caught 30 of 30 and 20 of 20 (control) on each
configuration, with two set aside by sign-off's rule (SRAM pins). The grade's goals passed 9 of 9 (``synth_cells``
59,104 against at most 60,000, ``power_mw`` 67.174 against at most 72.3, and ``bench_full_read_rate_pct`` 100 against
at least 99 among them).

The last lines of the three ``--release`` runs::

    PASS  drc          3 of 3 items passed, 839 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lsu: 32 passed; not applicable: levels, faults
    figures: ... synth_cells=52655 cell_area_um2=1.2652e+06 wire_length_um=6.0321e+06 power_mw=66.052 period_ns=7.3 setup_slack_ns=0.2602 hold_slack_ns=0.086638

    PASS  drc          3 of 3 items passed, 774 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lsu_eco: 32 passed; not applicable: levels, faults
    figures: ... synth_cells=52655 cell_area_um2=1.2652e+06 wire_length_um=6.0487e+06 power_mw=66.052 period_ns=7.3 setup_slack_ns=0.26062 hold_slack_ns=0.086762

    PASS  drc          3 of 3 items passed, 836 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lsu_150: 31 passed; not applicable: frozen, levels, faults
    figures: ... synth_cells=59104 cell_area_um2=1.4304e+06 wire_length_um=7.0401e+06 power_mw=67.174 period_ns=6.67 setup_slack_ns=0.085834 hold_slack_ns=0.10816

The rebuilt release 1.1 layout of the base, the functional ECO's starting point, matched the DEF that release 1.1
signed off, and the base's and the ECO revision's final DEF files matched those of the release run of 1.2, byte for
byte. The grade's final DEF matched that of run r7 (*Implementation of the 150 MHz grade, release 1.3*), on which
its goals were first met. Inside ``make signoff``::

    sha256sum -c fix/start_defs.sha256
    build/lsu/final.def: OK
    sha256sum -c fix/shipped_defs.sha256
    build/lsu_fix/final.def: OK
    build/lsu_eco/final.def: OK
    eco changes: PASS, 1060 of 73132 instances changed (limit 2193), no macro moved, 0 port registers in the clock tree
    cut_check: equivalent, 9440 next states, 315 outputs, 2568 macro inputs        (patched netlist)
    cut_check: equivalent, 9440 next states, 315 outputs, 2568 macro inputs        (final netlist)
    cut_check: equivalent in scan shift, 9440 next states, 8 outputs, 0 macro inputs
    eco changes: PASS, 15 of 73975 instances changed (limit 2219), no macro moved, 0 port registers in the clock tree
    handoff sdc: build/lsu_150/handoff/lsu_func_slow_1p08V_125C.sdc read clean at slow_1p08V_125C, worst setup +0.073 ns, hold +0.315 ns
    handoff sdc: build/lsu_150/handoff/lsu_func_fast_1p32V_m40C.sdc read clean at fast_1p32V_m40C, worst setup +2.087 ns, hold +0.103 ns
    views func slow_1p08V_125C: PASS, 1128 slacks, largest difference setup -0.0111 ns at ahb_haddr[4], hold -0.0024 ns at wb_stores_pending[1]   (grade)
    view cases: PASS, the slow view at the fast corner rejected
    abstract lsu_fix: PASS, 585 of 585 pins and 585 of 585 ports reached, 585 nets whole, 0 violations, 97 of 97 TopMetal1 straps joined
    abstract lsu_eco: PASS, 585 of 585 pins and 585 of 585 ports reached, 585 nets whole, 0 violations, 97 of 97 TopMetal1 straps joined
    abstract lsu_150: PASS, 585 of 585 pins and 585 of 585 ports reached, 585 nets whole, 0 violations, 97 of 97 TopMetal1 straps joined
    abstract cases: PASS, the obstruction over the west pins rejected
    pins: the grade's pins are the base's
    scan shift: PASS, 8 chains, 1637 core and 1528 fabric shifts, build/lsu_fix/final.v
    scan shift: PASS, 8 chains, 1637 core and 1528 fabric shifts, build/lsu_eco/final.v
    scan shift: PASS, 8 chains, 1653 core and 1542 fabric shifts, build/lsu_150/final.v
    reset x: PASS, 15 control outputs known at 304 samples, netlist build/lsu_150/synth.v
    clock_report: insertion delay at most 3.0 ns and skew at most 0.6 ns in every scene      (grade 2.158 ns, 0.453 ns at slow)
    proof: PASS, and the broken update fails
    restructure case: PASS, the swapped freed-ID select was rejected
    proof: PASS, and the broken select fails
    allocation proof: PASS
    proof: PASS, and both broken copies fail            (compare once, block below late; 609 s)
    rob flags proof: PASS
    shadow write proof: PASS
    antenna strict: PASS build/lsu_fix/lsu.gds, 31 categories, 0 violations, 1150 s, 3.9 GB
    antenna strict: PASS build/lsu_eco/lsu.gds, 31 categories, 0 violations, 1011 s, 4.0 GB
    antenna strict: PASS build/lsu_150/lsu.gds, 31 categories, 0 violations, 1329 s, 5.0 GB
    antenna cases: PASS, net121746 (u_rob.u_data_hi.u_macro/A_DIN[0], 689.42 um2 of Metal4, ratio 3433 against 200.0) rejected by Ant.b_Metal4 2, ...

Every hand-off SDC of the three layouts read clean at each corner and mode, the views of both modes agreed with the
flat layouts within 0.016 ns at every port and corner, and each own check rejected its bad input (hand-off SDCs,
views, abstract, antenna plate). The grade's hand-off SDC reads +0.073 ns of setup at slow in the project's own
timing session, against sign-off's +0.086 ns.

Memory: ``free``, read five times during the run, showed 13 to 25 of the machine's 47 GB in use (25 GB with the base
and ECO sign-off runs side by side, 22 GB with the grade's sign-off, a ``--release`` run and the strict antenna deck
at once); the kernel logged no out-of-memory stop during the run.

Times on eight threads: flows, ECOs, views and checks of step 1 up to the first sign-off run about 35 minutes; base
and ECO sign-off runs 57 minutes side by side (DRC with the extra rules 56 minutes each); the grade's sign-off 59
minutes, beside the strict antenna deck (58 minutes for the three GDS, one at a time) and the grade's proofs;
``--release`` runs 13 to 14 minutes each (DRC without the extra rules). The grade's sign-off of step 1 has one check
more than its run of record in *Implementation of the 150 MHz grade, release 1.3*, since its figures are now
recorded and the record check compares them.

Against the release run of 1.2 (3 h 21 min) this run took 40 minutes less, most of it in the base and ECO sign-off
runs (57 minutes in place of 104, their DRC with the extra rules 56 minutes in place of 75). The cause of the
shorter DRC was not looked into.
