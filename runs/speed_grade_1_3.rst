Implementation of the 150 MHz grade, release 1.3
===============================================

Release 1.3 lays the grade's 1.2 RTL out again from synthesis, closes it at 6.67 ns and then recovers the power and
area that release 1.1 spent. The 1.2 RTL is the released RTL with the grade's patches (``grade/rtl``) and the grade's
1.2 change with the fix of review finding V4 (``fix/rtl/lsu_150.patch``). The work ran in build folders of its own
(``make grade13_final GRADE13_BUILD=...``), so the release 1.2 grade kept building as it was until the switch.

Every run used eight threads. Path classes come from ``scripts/path_classes.tcl`` on the project's own slow
extraction at the final stage, or on placement estimates after the clock tree where a row says so. Setup, hold,
cells, power, cell area and wire length come from ``signoff run --only slack,clocks,power,size,placement,routing``
on the run's layout, with the grade's limits. ``freed-entry allocation`` is the class of paths from the R port and
skid registers into the read entries' registers; it is split off the freed-ID loop from this release on.

Closing the 1.2 RTL at 6.67 ns
------------------------------

The first layout (n1) used the grade's release 1.1 flow unchanged. It missed by 0.129 ns at sign-off, and on our
extraction 155 endpoints of the new allocation class and 55 of the issue loop failed, 131 of them at the read
entries' next pointers:

.. code-block:: text

    class                       worst ns endpoints  negative  worst path
    freed-entry allocation        -0.167       155        87  u_axi_port.r_port[67] -> u_tracker.g_read[10].next_r[3]
    issue loop                    -0.148       884        55  u_req_port.entry0[2] -> u_tracker.g_read[23].next_r[0]
    request inputs                -0.106       232         3  req_addr[13] -> u_region_table.match[0]
    freed-ID loop                 -0.098      1317         8  u_axi_port.r_port[67] -> u_tracker.rnext_valid[3]

The worst path is 50 cells of ID lookup, head-pointer select and link data, but its capture clock was the cause:
the next pointers have no clock gate, so the balanced tree reached them 0.27 ns before the R port registers that
launch the path, and the 160 registers have more than 3 ns to spare after them. Run n2 gave them a chain of clock
buffers after the tree, up to 0.30 ns and no later than 0.25 ns past the registers' mean. That took the next
pointers out of the list. The worst paths then started at the R port's ID and valid registers, whose clock gate sat
one level below the other port registers' and arrived 0.13 ns later. Run n3 moves the clock gates of the R port and
skid registers up the tree, one buffer at a time, until their registers arrive no later than the mean. Six of the
R port's ten gates and six of the skid's ten moved one level.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - request inputs (ns)
     - freed-ID loop (ns)
     - freed-entry allocation (ns)
     - issue loop (ns)
     - sign-off setup (ns)
     - sign-off hold (ns)
   * - n1
     - release 1.1 flow
     - -0.106
     - -0.098
     - -0.167
     - -0.148
     - -0.129
     - +0.116
   * - n2
     - next pointers 0.30 ns later
     - +0.001
     - -0.066
     - -0.029
     - +0.066
     - +0.008
     - +0.107
   * - n3
     - R port and skid registers' gates up the tree
     - +0.210
     - +0.359
     - +0.367
     - +0.369
     - +0.182
     - +0.110

n3 is the closed layout. Sign-off's function and logic checks pass on it with the locked 1.2 testbench (bench 16 of
16 items, coverage, mutants, gate-level simulation, equivalence, the RTL comparison, structure and crossings), with
``bench_full_read_rate_pct`` at 100. The early lookup of the beat's entry (review finding P1) was not built, since
the allocation closed without it.

Power and area recovery
-----------------------

Each step came from a report that named its cause, and each was judged against n3 at the final stage, since every
one of them acts on the whole netlist or after routing. The power report of n3 (sign-off's per-instance power on the
workload) split the 79.8 mW as 29.9 mW in 9,517 flops, 17.0 mW in 2,175 clock buffers, 12.6 mW in 26,905 buffers and
inverters, 11.0 mW in the SRAMs, 6.8 mW in other logic and 2.5 mW in 892 clock gates. The base at 7.30 ns, scaled to
150 MHz, has 29.7, 15.7, 9.3, 10.6, 4.5 and 2.5 mW. The flops were the surprise: 3,130 of them had no clock gate, and
the ungated ones drew 6.4 uW each against 0.5 uW for a gated idle flop. The largest groups were the region table's
shadow copy (960 bits, 6.2 mW), the ROB's slot flags (768 bits, 4.8 mW), the read entries' next pointers (160) and
the error counters (112).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``synth_cells``
     - power (mW)
     - cell area (mm2)
     - wire (m)
     - setup (ns)
     - hold (ns)
   * - n3
     - closed layout of the 1.2 RTL
     - 70,160
     - 79.83
     - 1.440
     - 7.63
     - +0.182
     - +0.110
   * - r1
     - synthesis at high effort
     - 62,448
     - 78.84
     - 1.413
     - 7.15
     - +0.213
     - +0.104
   * - p1
     - r1 with power recovery on the routed layout
     - 62,448
     - 78.20
     - 1.386
     - 7.16
     - +0.212
     - +0.106
   * - r2
     - n3 with a compare-once form that selects the block below ahead of the compares
     - 59,740
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r3
     - r2 at high effort
     - 55,063
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r4
     - r1 with the ROB's slot flags in groups of eight under one enable
     - 65,301
     - 75.54
     - 1.460
     - 7.81
     - +0.231
     - +0.067
   * - r5
     - r4 with the shadow write from registers (first form)
     - 62,928
     - 67.41
     - 1.427
     - 7.13
     - +0.033
     - +0.097
   * - r6
     - compare once with the block below selected late, ROB flag groups, shadow write with the merged copy, power
       recovery, high effort
     - 60,822
     - 67.54
     - 1.418
     - 6.97
     - +0.253
     - +0.097
   * - r7
     - r6 with four synthesis builds from different seeds
     - 59,104
     - 67.17
     - 1.430
     - 7.04
     - +0.086
     - +0.108

The cell counts of r2 and r3 are synthesis's, since their layouts missed the clock and were not signed off. Path
classes on our extraction at the final stage:

.. list-table::
   :header-rows: 1

   * - run
     - request inputs
     - freed-ID loop
     - freed-entry allocation
     - issue loop
     - drain-copy read
   * - n3
     - +0.210
     - +0.359
     - +0.367
     - +0.369
     - +0.414
   * - r1
     - +0.204
     - +0.254
     - +0.388
     - +0.391
     - +0.641
   * - p1
     - +0.203
     - +0.269
     - +0.317
     - +0.233
     - +0.641
   * - r2
     - -0.114
     - +0.317
     - +0.332
     - +0.286
     - +0.514
   * - r3
     - -0.146
     - +0.049
     - +0.052
     - +0.184
     - +0.469
   * - r4
     - +0.195
     - +0.238
     - +0.242
     - +0.175
     - +0.447
   * - r5
     - -0.033
     - -0.007
     - -0.028
     - +0.110
     - +0.547
   * - r6
     - +0.237
     - +0.235
     - +0.392
     - +0.363
     - +0.579
   * - r7
     - +0.094
     - +0.173
     - +0.234
     - +0.115
     - +0.569

What each step did:

- Synthesis at high effort (r1) builds at medium and high and keeps the better by its estimate. It gave 7,712 fewer
  cells at the same estimated slack and 1.0 mW less. In release 1.1 the same change was judged by its worst slack
  alone, which moved by the spread of placement, and was not kept. Four builds from different seeds (r7) took
  another 1,718 cells off r6, and the clock stayed met. r7 was taken over r6 for the cell goal alone: it has
  0.167 ns less setup slack (+0.086 against +0.253 ns), 12,000 um2 more cell area (1.430 against 1.418 mm2) and
  0.07 m more wire (7.04 against 6.97 m), and 0.37 mW less power.
- Power recovery (p1) gives the setup slack beyond the routed margin of 0.20 ns to smaller cells on the extracted
  layout, keeps every repeater in front of an SRAM input fixed (1,058 to 1,313 cells), repairs hold at the fast
  corner of both modes and routes the changed nets again. It resized 6,772 cells, 6,537 of them down, for 0.6 mW
  and 27,000 um2 of cells. It is a hook of the final stage.
- The request-input select's second compare set: the first form (r2, r3) chose the target block, including the
  pop's block below, ahead of a single compare set, which put ``req_rlist`` through the below-select and the fan-out
  of the 26-bit target into every flag and missed the request inputs by 0.114 and 0.146 ns. The kept form compares
  against one target chosen by a short select from ``req_valid``, forms the block-below result beside it (a second
  equality in the flags, the less-than of the same compare tree and one equality in the region table) and picks it
  at the end. At medium effort it gave 62,886 cells in place of 70,170.
- The ROB's slot flags (r4) were written as set and clear masks over all 256 slots, which synthesis cannot gate.
  Written as groups of eight under one enable, they got 95 clock gates, for 3.3 mW.
- The shadow table (r5) was written under an enable decoded from the configuration handshake's held words, which
  synthesis keeps off clock gates as untimed. A scratch copy of the constraints without those exceptions gated all
  960 bits, which confirmed the cause. Writing the table one cycle later from registers gated them, for 8.1 mW. The
  first form let an apply copy at that cycle miss the write (review finding SW1), so the kept form merges the
  pending write into the copy, for about 1,000 cells.
- The next pointers were not gated again (review finding P3): their enables still come out of the issue decision.

Not kept: the first compare-once form (r2, r3), which missed the request inputs; r4 alone, whose clock check failed
on one late-clock buffer that drove eight of the head flags' registers with a slew of 185 ps at the typical corner
(150 ps allowed), a fault that the later runs did not show; r5, whose shadow write had the fault of review finding SW1.

Run r7 is the grade's layout of release 1.3. Against n3 it has 15.8 % fewer cells, 15.9 % less power, 0.6 % less
cell area and 7.8 % less wire; against the release 1.1 layout that release 1.2 shipped (68,848 cells, 81.5 mW,
1.478 mm2, 7.72 m) 14.2 %, 17.6 %, 3.2 % and 8.8 % less. Both goals are met: 59,104 cells against 60,000 and
67.2 mW against 72.3 mW. Its flops now draw 19.0 mW and its clock buffers 13.6 mW. Sign-off's function and logic
checks pass on it (bench 16 of 16 items with the locked 1.2 testbench, coverage, mutants, gate-level simulation,
equivalence, the RTL comparison, structure, crossings), and its slack, clock, power, electrical, placement and
routing checks pass; skew 0.436 ns, mean insertion delay 1.776 ns at the slow corner.

After the switch the grade's whole sign-off ran on ``build/lsu_150`` (r7's layout). A first run passed every check
but the record, whose figures were still the release 1.1 grade's. A second run with ``--record`` renewed them and
gave SIGNOFF PASS (30 checks, 59 minutes on eight cores): DRC with the kit's extra rules 0 violations, LVS 11 of 11,
0 antenna nets, IR drop 0.099 %, mutants 100 % and 100 %, goals 9 of 9. That closes review findings O1 and V4 for the
grade.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 3524 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=59104 ... cell_area_um2=1.4304e+06 wire_length_um=7.0401e+06 power_mw=67.174
    period_ns=6.67 setup_slack_ns=0.085834 hold_slack_ns=0.10816 ...
    SIGNOFF PASS lsu_150: 30 passed; not applicable: frozen, levels, faults, record

The switch
----------

One commit then switched the grade's configuration, design file, bench, goals, stage settings, patch list, synthesis
and ``make signoff`` to this layout. ``make grade_final`` from the switched sources, into ``build/lsu_150`` from
synthesis on, gave r7's synthesized netlist and final DEF byte for byte. The release 1.2 grade, its release 1.1
layout, RTL and testbench, builds from the release 1.2 commit; the files that only it used went with the switch.

Open
----

- Proofs of the recovery patches (``make grade_recovery_proofs``): the compare-once patch equal to the patches before
  it in every state (73 runs, two broken copies rejected), the ROB flag patch by induction over the ROB's registers
  (a copy with a wrong enable rejected), and the shadow-write patch by induction in two parts: no configuration
  request in the cycle after another, on the handshake with both clocks free, and a miter of the configuration
  registers and region table that holds every output and register equal and the shadow table equal once the pending
  write is merged. Three signals of the miter's second copy are cut and asserted equal to the first copy's at every
  step, which is what let the induction close. A copy without the merged write, one with the index from the wrong
  address bits, and a handshake without its start term each fail it. A first bounded search of 12 cycles from reset
  found the fault of review finding SW1 on the first form of the patch.
- The grade's ``--release`` run, the strict antenna deck on its GDS and ``make signoff`` from a clean checkout of the
  release commit were made after this record was written (run record *Release run of 1.3*): all passed, and the
  grade's final DEF rebuilt byte for byte to r7's.
- The ROB flag proof counted its broken copy as rejected when the solver stopped on the unread SEC-DED modules. The
  proof now reads them, turns each SRAM into ports and counts a copy as unequal only when unproven cells are found;
  the broken copy is rejected with 512 unproven cells and the patch proven with 13,100.
