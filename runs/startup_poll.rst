Sign-off with the start-up poll
===============================

The locked testbench and model were renewed. The testbench's start-up now polls ``STATUS`` until bit 0 reads 0 (at
most 20 reads) before the first core-side access, as the specification asks of software. The model, when a
forwarded load of a word writes back before any read data and a later load of the same word has had no AR of its
own, gives the AR and its data check to the later load. Both answer the two causes of the grade's failing runs at
6.67 ns (*Design review*, rows RS3 and RS4); no RTL, constraint, flow or layout changed. The nine ``lsu_150`` rows
left signoff/pending, which is empty.

Bench on the grade's RTL
------------------------

Before the whole run, ``signoff run signoff/lsu_150.toml --only bench,coverage,mutants`` on the grade's mended RTL
passed in 4 min 20 s, beside ``make signoff``'s first steps::

    PASS  bench        16 of 16 items passed, 121 s
    PASS  coverage     3 of 3 items passed, 145 s
    PASS  mutants      2 of 2 items passed, 259 s

with lines 99.692 %, branches 99.468 %, mutants 100 % and 100 %, and every rate at 100 %.

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS=--record`` ran from commit 8404142 in main's build folders, whose layouts are those of
the run in *Reset-status ECO*: the layout steps found their inputs unchanged and did not run, and cells, cell area and
wire length are the same. The run renewed runs/signoff.csv, since the testbench changes the workload and so the power
figure; the record check is then not judged (N/A, "figures were written"). The first attempt, started without
``--record``, was stopped in its first minute, before any sign-off run.

The sign-off runs of the two 137 MHz revisions gave::

    build/lsu_base_status/logs/signoff.log:SIGNOFF PASS lsu: 30 passed; not applicable: frozen, levels, faults, record
    build/lsu_eco/logs/signoff.log:SIGNOFF PASS lsu_eco: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base, run of *Reset-status ECO*
     - base
     - ECO revision
   * - setup at slow, hold at fast (ns)
     - +0.100, +0.093
     - +0.100, +0.093
     - +0.100, +0.086
   * - ``synth_cells``, ``timed_endpoints``
     - 48,557
     - 48,557, 48,450
     - 48,557, 48,450
   * - cell area (um2), wire length (m)
     - 1,257,225, 5.778
     - 1,257,225, 5.778
     - 1,257,225, 5.795
   * - power on the workload (mW)
     - 53.74
     - 55.04
     - 55.04
   * - clock, sequential, combinational, SRAMs (mW)
     -
     - 14.64, 17.59, 12.10, 10.70
     - 14.64, 17.59, 12.10, 10.70
   * - IR drop, VDD and VSS
     -
     - 0.073 %, 0.076 % (0.875 and 0.917 mV)
     - 0.073 %, 0.076 %
   * - coverage, lines and branches
     - 99.7 %, 99.4 %
     - 99.666 %, 99.4 %
     - 99.666 %, 99.4 %

The 16 bench items, the 24 gate-level items, mutants (100 % and 100 %), DRC with the kit's extra rules (6,886 and
6,967 s), LVS (11 of 11) and the ECO revision's frozen check passed, and the goals (10 of 10) with power at 55.04 mW
against 61.4. Power rose by 1.30 mW (2.4 %) over the run of *Reset-status ECO*, more than the record's 2 %, on the
same layouts: only the testbench and model changed between the two runs, so the difference comes from the
workload's stimulus, whose run lasts 53,417.76 ns. ``timed_endpoints`` counts 48,450, four fewer than the 48,454 of the
record runs of commit 250396b, before the ECO tied two reset pins high.

The grade's run gave::

    build/lsu_150_status/logs/signoff.log:SIGNOFF PASS lsu_150: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - grade, record of the release run of 1.3 (before the ECO)
     - grade, mended
   * - setup at slow (6.67 ns), hold at fast (ns)
     - +0.086, +0.108
     - +0.086, +0.108
   * - ``synth_cells``, ``timed_endpoints``
     - 59,104, 48,808
     - 59,106, 48,804
   * - cell area (um2), wire length (m)
     - 1,430,350, 7.040
     - 1,430,366, 7.040
   * - power on the workload (mW)
     - 67.17
     - 67.61
   * - clock, sequential, combinational, SRAMs (mW)
     -
     - 16.64, 19.10, 20.95, 10.93
   * - IR drop
     -
     - 0.100 % (1.203 mV)
   * - coverage, lines and branches
     -
     - 99.692 %, 99.468 %
   * - clock skew, port registers (ns)
     -
     - 0.436, 0.242

Bench 16 of 16, gate-level runs 24 of 24, coverage 3 of 3, mutants 30 of 30 and 20 of 20 of the control logic, power,
IR drop, DRC with the kit's extra rules (6,502 s), LVS 11 of 11 and goals 10 of 10 passed, with power at 67.61 mW
against 72.3 and every rate at 100 %. The run ``workload,full_reads`` at 6.67 ns, which the model had failed at cycle 76,
now passes on the RTL and both netlists, and each of the grade's runs starts with the ``STATUS`` poll. The
workload's run lasts 49,854.93 ns.

``make signoff`` ended with exit 0 after 259 min (4 h 19 min), with at most two sign-off runs at once. Every step
passed: the grade's DEF before the ECO against run r7's and its changed sum rejected, both change lists, equivalence
of each mended final netlist with its mended RTL (eqcheck, EQUIVALENT, exit 0), the ECO revision's change list (5 of
73,319 instances), the hand-off views with the SDCs read afresh and their bad inputs rejected, the view check of both
modes and its bad case, the abstract routed in a top and its blocked case, the floorplan and scan targets, the clock
reports, scan shift through the three final netlists, the four-state reset check of the mended RTL and netlists, the
RTL proofs of the base and the grade with their broken copies rejected, and the tracker simulation with its two
failing cases. The strict antenna deck found no violation in its 31 categories on the mended base GDS (1,841 s), the
ECO revision's (1,657 s) and the mended grade's (2,228 s), and rejected its bad input::

    antenna cases: PASS, net12392 (u_rob.u_data_hi.u_macro/A_DIN[16], 693.97 um2 of Metal4, ratio 3455 against 200.0) rejected by Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2, largest ratio 3493

The GDS of the mended grade, of the grade before the ECO and of the ECO revision were streamed again from their
unchanged DEF files.

Not run here: the release run (``signoff run --release`` on the three configurations), and a whole run without
``--record`` that compares the figures with the renewed record.

