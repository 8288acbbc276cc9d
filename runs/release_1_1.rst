Release run of 1.1
==================

The release run for 1.1 was made on commit 1b3ff3c, from a clean checkout with an empty build folder, on eight
threads, beside the locked limits so that sign-off compared the lock.

1. ``make signoff``: synthesis to GDS of the base, the ECO and the 150 MHz grade, the hand-off views of all three
   with their checks and bad inputs, the floorplan checks, the clock reports, the scan shift and four-state reset
   checks, the grade's pins against the base's, the grade's RTL proofs, the strict antenna deck on the two 137 MHz
   GDS and its bad input, and ``signoff run`` on all three configurations side by side. It ended after 1 h 26 min
   with exit 2, because the kernel's out-of-memory killer stopped the ECO's sign-off run seven minutes in, after its
   corners check (15 checks had passed). Every other step passed, and the base and the grade gave SIGNOFF PASS.
2. ``signoff run signoff/lsu_eco.toml`` again on the same checkout and build, alone among the sign-off runs, as
   ``make signoff`` runs it.
3. ``signoff run --release`` on ``signoff/lsu_150.toml``, ``signoff/lsu.toml`` and ``signoff/lsu_eco.toml``, one
   after another, beside step 2. The ECO's run had an output folder of its own, since step 2 still used the
   default one.

Three sign-off runs at once did not fit in the machine's 47 GB: each holds 8 to 10 GB, and each DRC with the kit's
extra rules runs its decks in parallel, at 2 to 3.5 GB a deck. The recipe of commit 1b3ff3c started the three side by
side. The commit after it runs the grade's sign-off after the other two, and that recipe was not run end to end.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
     - 150 MHz grade
   * - sign-off inside ``make signoff`` (step 1, DRC with the extra rules)
     - SIGNOFF PASS, 31 checks
     - stopped by the out-of-memory killer
     - SIGNOFF PASS, 31 checks
   * - sign-off run again (step 2, DRC with the extra rules)
     -
     - SIGNOFF PASS, 32 checks with the frozen check, DRC 4,033 s
     -
   * - ``--release`` (step 3)
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks (its own ``--out``, beside step 2)
     - SIGNOFF PASS, 31 checks
   * - setup slack, slow corner
     - +0.330 ns
     - +0.333 ns
     - +0.122 ns (6.67 ns)
   * - hold slack, fast corner
     - +0.085 ns
     - +0.085 ns
     - +0.094 ns
   * - cells at synthesis, power on the workload
     - 52,297, 65.4 mW
     - 52,297, 65.4 mW
     - 68,848, 81.5 mW

Every ``--release`` run compared the lock and matched every figure of the record (``record 19 of 19``).
signoff/pending is empty. Sign-off's equivalence rested 520 (base), 300 (ECO) and 310 (grade) of about 31,200 to
31,400 compare points on random cycles, as in earlier releases. The grade's mutants check caught 29 of 30 mutants and 20 of 20 control mutants, with two set
aside (SRAM pins) and one equivalent; the survivor is listed in the specification.

Inside ``make signoff``::

    proof: 53 of 53 runs passed
    proof: PASS, and the broken update fails
    restructure: the freed-ID patch's RTL equals the reviewed patches' synthesis
    restructure case: PASS, the swapped freed-ID select was rejected
    proof: 73 of 73 runs passed
    proof: PASS, and the broken select fails
    antenna strict: PASS build/lsu/lsu.gds, 31 categories, 0 violations, 1654 s, 3.8 GB
    antenna strict: PASS build/lsu_eco/lsu.gds, 31 categories, 0 violations, 1040 s, 3.9 GB
    antenna cases: PASS, net121746 (u_rob.u_data_hi.u_macro/A_DIN[0], 689.42 um2 of Metal4, ratio 3433 against 200.0) rejected by Ant.b_Metal4 2, ...
    pins: the grade's pins are the base's
    handoff sdc: build/lsu_150/handoff/lsu_func_slow_1p08V_125C.sdc read clean at slow_1p08V_125C, worst setup +0.100 ns, hold +0.298 ns
    views func slow_1p08V_125C: PASS, 1128 slacks, largest difference setup -0.0082 ns at ahb_haddr[4], hold -0.0009 ns at axi_wdata[45]
    abstract lsu_150: PASS, 585 of 585 pins and 585 of 585 ports reached, 585 nets whole, 0 violations, 97 of 97 TopMetal1 straps joined, 0.1 s
    check_floorplan: all targets held
    clock_report: insertion delay at most 3.0 ns and skew at most 0.6 ns in every scene
    scan shift: PASS, 8 chains, 1648 core and 1538 fabric shifts, build/lsu_150/final.v
    reset x: PASS, 15 control outputs known at 304 samples, rtl build/lsu_150/rtl/lsu.f
    build/lsu/logs/signoff.log:SIGNOFF PASS lsu: 31 passed; not applicable: frozen, levels, faults
    build/lsu_150/logs/signoff.log:SIGNOFF PASS lsu_150: 31 passed; not applicable: frozen, levels, faults

Layouts
-------

The base's and the ECO's final DEF files are identical to those of the build of commit 2e97349, which release 1.0
rebuilt identically, so the 137 MHz layouts are the ones signed off in 1.0 and 1.0.1 (SHA-256 ``5dcf7cf1...`` and
``2838b517...``). The grade's final DEF (``ab1d6078...``) is identical to that of closing run z1 and of a second build
from the committed sources into another folder.

Stage times of the grade on eight threads, with nothing else running: clock tree 12 s, repair behind the tree at high
effort 108 s, global routing with repair 203 s, detailed routing 17 s, repair on the extraction 14 s, all stages
380 s. The grade's sign-off inside ``make signoff`` took DRC 4,164 s, the base's 3,801 s.

Not checked
-----------

- The strict antenna deck was not run on the grade's GDS; sign-off's antenna check passed on it.
- With ``--release`` the DRC check leaves out the kit's extra rules for a design of over 10,000 cells. The runs of step
  1 and 2 ran them.
- ``make signoff`` of the commit after the release, with the grade's sign-off run after the other two, was not run.
