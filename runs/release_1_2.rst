Release run of 1.2
==================

The release run for 1.2 was made on commit 92acd5b, from a clean checkout with an empty build folder, on eight
threads, beside the locked limits so that sign-off compared the lock.

1. ``make signoff``: the release 1.1 layouts of the base and the 150 MHz grade rebuilt from the committed sources
   and compared with the DEF files that release 1.1 signed off; the base's functional ECO with its change list,
   register-level proofs and scan-shift proof; the ECO revision from the changed base; the check of the grade's
   release 1.1 testbench copy; the hand-off views of the three shipped layouts with their checks and bad inputs; the
   floorplan checks, the clock reports, the scan shift and four-state reset checks; the grade's RTL proofs; the strict
   antenna deck on the three shipped GDS, one at a time, and its bad input; and ``signoff run`` on the base and the
   ECO side by side, then on the grade. It ended after 3 h 21 min (12,048 s) with exit 0; every step passed. The
   status comes from GNU ``time``, which ran ``make signoff`` and reports a non-zero status when there is one; the
   wrapper's own line with the status was not written, because the wrapper was stopped to start the grade's
   ``--release`` run as soon as the ECO's ended, while ``make signoff`` went on.
2. ``signoff run --release`` on ``signoff/lsu.toml`` while the grade's sign-off of step 1 ran, then on
   ``signoff/lsu_eco.toml`` and then on ``signoff/lsu_150.toml``, each with its own ``--out``, never more than two
   sign-off runs at once.

A first release run, on commit 1ade75c, was stopped after 41 minutes, when its base and ECO sign-off runs had
just started: its new check of the grade's testbench copy wrote into ``build/checks`` before that folder existed in
a clean build and reported all three files as differing, so ``make signoff`` would have ended with exit 1. Every
step before it had passed, and the rebuilt release 1.1 DEF files matched. Commit 92acd5b makes the folder first, and
the run above started again from a new clean checkout.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
     - 150 MHz grade
   * - sign-off inside ``make signoff`` (step 1, DRC with the kit's extra rules)
     - SIGNOFF PASS, 32 checks, DRC 4,508 s
     - SIGNOFF PASS, 32 checks, DRC 4,516 s
     - SIGNOFF PASS, 31 checks, DRC 4,646 s
   * - ``--release`` (step 2)
     - SIGNOFF PASS, 32 checks, 1,512 s
     - SIGNOFF PASS, 32 checks, 1,072 s
     - SIGNOFF PASS, 31 checks, 1,017 s
   * - setup slack, slow corner
     - +0.260 ns
     - +0.261 ns
     - +0.122 ns (6.67 ns)
   * - hold slack, fast corner
     - +0.087 ns
     - +0.087 ns
     - +0.094 ns
   * - layout
     - release 1.1 layout with the 1.2 functional ECO: 843 instances added, 215 resized, 2 moved, none removed;
       sign-off's frozen check: 0 changes of ports, clock tree, pins and outline against the release 1.1 DEF
     - pin move from the 1.2 base: 15 instances moved; frozen check against the 1.2 base: 0 changes
     - release 1.1 layout, DEF identical (``ab1d6078...``)
   * - cells at synthesis, power on the workload
     - 52,655, 66.1 mW
     - 52,655, 66.1 mW
     - 68,848, 81.5 mW (release 1.1 layout)
   * - ``bench_full_read_rate_pct`` (goal at least 99)
     - 100
     - 100
     - not run (release 1.1 testbench)

Every ``--release`` run compared the lock and matched every figure of the record (base and ECO ``record 20 of 20``,
grade ``record 19 of 19``). signoff/pending is empty. Sign-off's RTL equivalence of the base and the ECO revision rested 515 of 31,203
compare points on 20,000 random cycles (SRAM data inputs, as in earlier releases), with 0 differences in 64 random
runs. The base's and the ECO's mutants check caught 30 of 30 and 20 of 20 on the 1.2 RTL, with two set aside (SRAM
pins).

The rebuilt release 1.1 layouts, the ECO's starting points, matched the DEF files that release 1.1 signed off::

    sha256sum -c fix/start_defs.sha256
    build/lsu/final.def: OK
    build/lsu_150/final.def: OK

The base's functional ECO, rebuilt from the committed files, gave the same final DEF as the build of the run record
*Functional ECO of release 1.2* (SHA-256 ``c4c780c7...``). Inside ``make signoff``::

    eco changes: PASS, 1060 of 73132 instances changed (limit 2193), no macro moved, 0 port registers in the clock tree
    cut_check: equivalent, 9440 next states, 315 outputs, 2568 macro inputs        (patched netlist)
    cut_check: equivalent, 9440 next states, 315 outputs, 2568 macro inputs        (final netlist)
    cut_check: equivalent in scan shift, 9440 next states, 8 outputs, 0 macro inputs
    eco changes: PASS, 15 of 73975 instances changed (limit 2219), no macro moved, 0 port registers in the clock tree
    grade bench: grade/bench_1_1/lsu_tb.sv equals 1b3ff3c:tb/lsu_tb.sv
    grade bench: grade/bench_1_1/lsu_tb_tests.svh equals 1b3ff3c:tb/lsu_tb_tests.svh
    grade bench: grade/bench_1_1/lsu_ref.sv equals 1b3ff3c:model/lsu_ref.sv
    handoff sdc: build/lsu_fix/handoff/lsu_func_slow_1p08V_125C.sdc read clean at slow_1p08V_125C, worst setup +0.186 ns, hold +0.322 ns
    views func slow_1p08V_125C: PASS, 1128 slacks, largest difference setup -0.0154 ns at req_rlist[2], hold -0.0022 ns at ahb_hrdata[22]
    abstract lsu_fix: PASS, 585 of 585 pins and 585 of 585 ports reached, 585 nets whole, 0 violations, 97 of 97 TopMetal1 straps joined
    abstract lsu_eco: PASS, 585 of 585 pins and 585 of 585 ports reached, 585 nets whole, 0 violations, 97 of 97 TopMetal1 straps joined
    abstract lsu_150: PASS, 585 of 585 pins and 585 of 585 ports reached, 585 nets whole, 0 violations, 97 of 97 TopMetal1 straps joined
    pins: the grade's pins are the base's
    scan shift: PASS, 8 chains, 1637 core and 1528 fabric shifts, build/lsu_fix/final.v
    scan shift: PASS, 8 chains, 1637 core and 1528 fabric shifts, build/lsu_eco/final.v
    scan shift: PASS, 8 chains, 1648 core and 1538 fabric shifts, build/lsu_150/final.v
    reset x: PASS, 15 control outputs known at 304 samples, rtl build/lsu_fix/rtl/lsu.f
    reset x: PASS, 15 control outputs known at 304 samples, netlist build/lsu_fix/synth.v
    clock_report: insertion delay at most 3.0 ns and skew at most 0.6 ns in every scene      (base 2.137 ns, 0.184 ns at slow)
    proof: 53 of 53 runs passed
    proof: PASS, and the broken update fails
    restructure: the freed-ID patch's RTL equals the reviewed patches' synthesis
    restructure case: PASS, the swapped freed-ID select was rejected
    proof: 73 of 73 runs passed
    proof: PASS, and the broken select fails
    antenna strict: PASS build/lsu_fix/lsu.gds, 31 categories, 0 violations, 2066 s, 3.9 GB
    antenna strict: PASS build/lsu_eco/lsu.gds, 31 categories, 0 violations, 1263 s, 4.1 GB
    antenna strict: PASS build/lsu_150/lsu.gds, 31 categories, 0 violations, 1400 s, 5.1 GB
    antenna cases: PASS, net121746 (u_rob.u_data_hi.u_macro/A_DIN[0], 689.42 um2 of Metal4, ratio 3433 against 200.0) rejected by Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2, largest ratio 3454, gates at (21.77,783.92;21.9,784.48) inside u_rob.u_data_hi.u_macro

Every hand-off SDC of the base and the ECO revision read clean at each corner and mode, the views of both modes
agreed with the flat layouts within 0.016 ns at every port and corner, and each own check rejected its bad input
(hand-off SDCs, views, abstract, antenna plate).

Memory: ``free`` read during the run showed up to 40 of the machine's 47 GB in use with the base and ECO sign-off runs
side by side, and up to 41 GB with the grade's sign-off, a ``--release`` run, the strict antenna deck and the proofs
at once; the kernel stopped no process.

Times on eight threads: flows and checks of step 1 up to the first sign-off run about 35 minutes; base and ECO
sign-off runs 104 minutes side by side (DRC with the extra rules 75 minutes each); ``--release`` runs 25 and 18
minutes (DRC without the extra rules).
