Reset-status ECO
================

The locked testbench's run ``reset_both`` gained a case in which the fabric is released 600 ns ahead of the core,
with the first AHB transfer at the third fabric edge after the release, the earliest that the AHB-Lite rules allow.
On the released RTL of every configuration it failed::

    ERROR cycle 11046: STATUS read at fabric edge 3 after the fabric release, with the core in reset, gave 00000000
    response 0, expected 1

The fabric side's synchronizer of the core reset status (``u_cfg_cdc.u_core_reset_sync``) was cleared to "running"
by the slave's own synchronized reset, which ends at the second fabric edge. It only then began to sample
``core_in_reset`` and passed a 1 at the fourth edge, so ``STATUS`` bit 0 and the ERROR decision for core-side words
were both wrong for address phases at edges 3 and 4. A core-side access started there ended with ERROR only once the
status had arrived.

The mend
--------

The synchronizer has no reset (``lsu_status_sync``, ``status/rtl/lsu.patch``). The specification holds each reset
low for at least 160 ns with both clocks running, so the synchronizer has sampled the core's status before the slave
leaves reset, and the status is right from the first transfer whichever reset is released first. A start value of 1
would have made a fabric reset alone answer ERROR at edge 3 with the core running, which is no better.

The core side's synchronizer of the fabric reset status (``u_fabric_reset_sync``) also starts from "running", for two
core edges after a core release. Its output only blocks a take and clears the acknowledge, and the request
synchronizer beside it is cleared by the same reset and samples a request that the fabric's reset holds low, so
nothing at a port can follow from those two edges (*Design review*, row RS2). It was left as it is. This rests on
reading the RTL; no run aims at those two edges.

On the base's mended RTL, ``signoff run --only bench,coverage,mutants`` passed: 16 of 16 bench items with every
figure as before, coverage 3 of 3, and mutants 2 of 2 (430 s). The four-state reset check passed on the mended RTL.
Before the mend, the same bench failed only ``reset_both``, with the line above.

The 150 MHz grade at 6.67 ns
----------------------------

On the grade's mended RTL nine of the twelve runs fail, none of them at the case above:

- Eight runs fail at their first AHB write, in cycle 47. The testbench's start-up releases the fabric at 200 ns and
  the core a few nanoseconds later, and at 6.67 ns ``req_ready`` rises before the second fabric edge, so the first
  core-side write comes at the third fabric edge, about 45 ns after ``rst_core_n`` rises and without a poll of
  ``STATUS``. The core's status crosses at the fourth edge, so the write ends with ERROR, as the specification allows
  for up to 6 fabric cycles after the core release. At 7.30 ns ``req_ready`` rises after the second edge, the write
  comes at the fourth, and it passes. A mend that clears the synchronizer with the raw fabric reset and lets it
  sample during the slave's two reset edges gives the same 1 at the third edge, by the same count of edges.

  .. code-block:: text

      213.1 ns  fabric edge 1   rst_fabric_n 1, rst_core_n 1, core_in_reset 1, STATUS bit 1
      230.1 ns  core edge       req_ready rises
      233.1 ns  fabric edge 2   core_in_reset 0, STATUS bit 1
      253.1 ns  fabric edge 3   address phase of the write to 0x100, STATUS bit 1: ERROR
      273.1 ns  fabric edge 4   STATUS bit 0

- ``workload,full_reads`` fails at cycle 76 (``writeback t2 seq 22 before its read data arrived``) on the grade's RTL
  with or without the mend, and on the base's RTL run at 6.67 ns. Thread 2 loads one word twice, once before its
  store's B at edge 68 and once after. The design forwards the first (issue in cycle 68 sees the store's tag as it
  stood at the start of the cycle) and reads memory for the second (AR in cycle 72), as the specification's rules
  on tags and on store completion say, and the model decides the same at acceptance. When the AR arrives, the model
  pairs it with the oldest queued read of that address, which is the first load's optional one, and then expects
  read data for the first load. The model and testbench are locked.

These are rows RS3 and RS4 of the design review. The grade's runs that depend on them (bench, gate-level runs,
coverage, mutants, power and IR drop) are listed in signoff/pending.

The layout change
-----------------

Every register cell of the kit has a reset pin, so the change is a tie-off on the routed final database of the base
and of the grade (``make status_base``, ``make status_grade``): each of the two registers keeps its cell and place,
and its reset pin moves to a tie-high cell of its own. The tie cell starts on its register's place and is legalized
with every other cell locked, the nets that changed lose their wires, and an incremental global route and a detailed
route rebuild them. The start layouts rebuild as before; the grade's final DEF still equals run r7's.

.. list-table::
   :header-rows: 1

   * - configuration
     - cells added
     - fill cells out / in
     - router violations
     - antenna
     - setup, our extraction
     - hold, our extraction
     - cell area
   * - base, start
     -
     -
     -
     -
     - +0.035 ns
     - +0.105 ns
     - 2,064,892 um2 with macros
   * - base, mended
     - 2 tie cells
     - 1 / 0
     - 0
     - 0
     - +0.035 ns
     - +0.105 ns
     - 2,064,907 um2
   * - grade, start (r7)
     -
     -
     -
     -
     - +0.094 ns
     - +0.110 ns
     - 2,238,033 um2
   * - grade, mended
     - 2 tie cells
     - 3 / 3
     - 0
     - 0
     - +0.094 ns
     - +0.110 ns
     - 2,238,048 um2

Setup is at the slow corner in functional mode and hold at the fast corner, from the final stage's report. Each ECO
took about 40 s in three stages. In the base the two registers were on two leaf nets of the slave's reset tree
(``_032150_`` and ``net11468``), in the grade on one (``net54740``); those nets keep their drivers and lose a load
each.

Sign-off reads the start's synthesized netlist with the same tie-off (``status/synth.tcl``) as ``files.synth``, so
that ``synth_cells`` counts what was laid out. A synthesis of the mended RTL with the same script gave 45,629 cells
against the start's 48,565 at the synthesis estimate, a difference of the kind that seeds give, and was not used.

Equivalence of each mended final netlist with its mended RTL, with scan enable held low and the hints of the start's
synthesis, passed (``make status_base_equiv`` 207 s, ``make status_grade_equiv`` 144 s)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace ...

The ECO revision's pin move ran again from the mended base with the committed pin file: 5 of 73,319 instances, the
same five port buffers, no clock tree change, and the rebuilt pin files of both revisions equal the committed ones.

Sign-off
--------

``make signoff`` ran from commit dea14a9 in the build folders above, with at most two sign-off runs at once; the
grade's two goal rows of commit e23369f were added to signoff/pending before the grade's run began. Its
sign-off runs of the two 137 MHz revisions gave::

    build/lsu_base_status/logs/signoff.log:SIGNOFF PASS lsu: 31 passed; not applicable: frozen, levels, faults
    build/lsu_eco/logs/signoff.log:SIGNOFF PASS lsu_eco: 32 passed; not applicable: levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - base, record run of commit 250396b
     - base, mended
     - ECO revision, mended
   * - setup at slow, hold at fast (ns)
     - +0.100, +0.093
     - +0.100, +0.093
     - +0.100, +0.086
   * - ``synth_cells``
     - 48,555
     - 48,557
     - 48,557
   * - cell area (um2)
     - 1,257,210
     - 1,257,225
     - 1,257,225
   * - wire length (m)
     - 5.778
     - 5.778
     - 5.795
   * - power on the workload (mW)
     - 53.18
     - 53.74
     - 53.74
   * - clock skew, port registers (ns)
     - 0.243, 0.158
     - 0.243, 0.158
     - 0.243, 0.158
   * - IR drop
     - 0.076 %
     - 0.0765 %
     - 0.0764 %

The 16 bench items and the 24 gate-level items passed on both, ``reset_both`` included, and mutants and coverage as
before (100 % and 100 %, 99.7 % of lines and 99.4 % of branches). DRC with the kit's extra rules found no violation,
LVS matched 11 of 11, and the frozen check of the ECO revision against the mended base passed. Sign-off's
equivalence of the final netlist with the RTL rests 650 of 31,320 compare points on 20,000 random cycles (434 in the
record run); our equivalence above is complete. The power figure comes from the locked testbench's workload, whose
AHB side now starts two fabric edges earlier after each fabric release; we did not run the earlier testbench on the
mended layout, so the 0.56 mW difference is not split between the stimulus and the two tie cells.

The grade's run gave::

    build/lsu_150_status/logs/signoff.log:SIGNOFF FAIL lsu_150 (not signed off): 23 passed; failed: record; open:
    bench, coverage, mutants, gatesim, power, ir, goals; not applicable: frozen, levels, faults
    FAIL  record       15 of 16 items passed, 0 s
            fail measured: 4 recorded figures were not measured: bench_full_read_rate_pct, bench_read_beat_rate_pct,
            bench_store_rate_pct, power_mw

Every layout, timing and deck check of the mended grade passed: setup +0.086 ns at slow (6.67 ns), hold +0.108 ns at
fast, 59,106 cells, 1,430,400 um2 of cells, 7.04 m of wire, DRC with the kit's extra rules (7,231 s) and LVS clean,
and every figure that was measured within the record. The open checks are those of signoff/pending (rows RS3 and
RS4). The four figures that the record missed come from the workload run, so that item (``lsu_150:record:measured``)
joined signoff/pending. A run of only the checks that give and judge those figures (``--only
bench,power,size,placement,routing,slack,goals,record``) cannot show the row at work: with ``--only`` the record check
does not ask for figures that the run left out, and it failed the row as unused::

    FAIL  record       11 of 12 items passed, 0 s
            fail pending/measured: nothing fails under the pending row lsu_150:record:measured: remove the row

Only a whole run judges that row, and the grade's whole run (about two hours, most of it in DRC) has not been
repeated with it, so the grade's verdict with the row is not known.

``make signoff`` ended with exit 2 after 13,817 s (3 h 50 min), for the grade's record item and the antenna case
below; every other step passed, the RTL proofs of the base and the grade included.

The strict antenna deck found no violation in its 31 categories on the mended base GDS (1,906 s), the ECO
revision's (2,103 s) and the mended grade's (2,295 s). The grade's was run by hand with the deck's script: this run
of ``make signoff`` had read the grade's GDS path before it was moved from the layout before the ECO (also 0
violations, 2,756 s) to the mended one. Its bad input then failed to build::

    antenna cases: FAIL, no plated GDS (antenna plate: the stub of net12343 on Metal2 leaves the 80 um window around the pin)

On the release 1.4 layout the ROB SRAM's ``A_DIN[0]`` is fed on Metal2 and Metal3 from a repeater 58 um away, the
same in the layouts before and after the ECO, so no plate can join a stub without a driver there; the case had last
run on the release 1.2 layout. It now plates ``A_DIN[16]`` of the same SRAM, whose net climbs to Metal5 beside the
pin (694 um2 of Metal4, a ratio of 3,455 against 200), and ``make antenna_cases`` ran again on its own:

.. code-block:: text

    antenna cases: PASS, net12392 (u_rob.u_data_hi.u_macro/A_DIN[16], 693.97 um2 of Metal4, ratio 3455 against 200.0) rejected by Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2, largest ratio 3493

The run took 1,861 s.

The project's own steps of ``make signoff`` passed on the mended layouts: the grade's DEF before the ECO against run
r7's (and its changed sum rejected), both change lists, both equivalence runs, the ECO revision's change list, the
hand-off views with the SDCs read afresh and their three bad inputs rejected, the view check of both modes and its
bad case, the abstract routed in a top and its blocked case, the floorplan targets, the clock reports, scan shift
through both final netlists and the four-state reset check of the mended RTL and netlist.
