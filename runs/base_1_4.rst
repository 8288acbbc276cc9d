Implementation of the 137 MHz revisions, release 1.4
====================================================

Release 1.4 lays the base's 1.2 RTL out again from synthesis, with the base's release 1.4 patches, and recovers the
power and area that release 1.1 spent. The work runs in build folders of its own (``make base_final
BASE_BUILD=...``), so the release 1.2 base and ECO revision keep building as they were until the switch.

Every run used eight threads. Setup, hold, cells, power, cell area and wire length come from ``signoff run --only
slack,clocks,power,size,placement,routing`` on the run's final layout with the base's limits and goals; setup is at
the slow corner and hold at the fast one, over both modes. Path classes come from ``scripts/path_classes.tcl`` on the
project's own slow extraction at the final stage (``PATH_COUNT=20000``); each endpoint counts in the class of its
worst path, so ``freed-entry allocation`` lists only the read entries' endpoints whose worst path starts at the R
port or skid registers. Flop groups come from ``scripts/flop_power.py`` on sign-off's per-instance power.

The reference: the 1.2 RTL laid out from synthesis
--------------------------------------------------

Run ref lays the base's 1.2 RTL (``BASE_PATCHES=fix/rtl/lsu.patch``) out with the base's flow unchanged: synthesis at
medium effort, no power recovery, and every pin at its place in ``doc/pins_base.csv`` (review finding Q1). It closes
at 7.30 ns with setup +0.125 ns and hold +0.086 ns at sign-off, 0.135 ns less setup than the shipped 1.2 layout,
whose release 1.1 placement had been closed before the 1.2 ECO. It has 36,600 um2 more cell area, since its repair
met a fresh netlist's paths.

Power by flop group (release 1.2 layout and ref; the two agree to 0.02 mW per group):

.. code-block:: text

    group                               flops ungated  ungated mW  uW each
    u_region_table.shadow_limit[*]        416     416       2.443     5.87
    u_region_table.shadow_base[*]         416     416       2.443     5.87
    u_rob.slot_valid[*]                   256     256       1.511     5.90
    u_rob.slot_fault[*]                   256     256       1.509     5.89
    u_rob.slot_last[*]                    256     256       1.399     5.46
    u_region_table.shadow_cfg[*]          128     128       0.757     5.91
    u_rob.word_q[*]                        96      96       0.694     7.23
    total: 9440 flops, 6333 gated at 9.18 mW (1.45 uW each), 3107 ungated at 17.93 mW (5.77 uW each)

The two largest groups are the shadow table (960 bits, 5.6 mW) and the ROB's slot flags (768 bits, 4.4 mW), the two
that the grade gated in release 1.3. The next groups (SRAM output registers, error counters, busy counts) load in
most cycles or hold data that changes with every access, and were not changed.

Steps
-----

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
   * - 1.2
     - shipped layout: the 1.2 ECO on the release 1.1 layout
     - 52,655
     - 66.05
     - 1.2652
     - 6.03
     - +0.260
     - +0.087
   * - ref
     - the 1.2 RTL from synthesis, the base's flow unchanged
     - 52,655
     - 66.61
     - 1.3018
     - 6.06
     - +0.125
     - +0.086
   * - r1
     - ref with synthesis at high effort
     - 48,007
     - 64.27
     - 1.2476
     - 5.63
     - +0.151
     - +0.105
   * - r2
     - r1 with the three RTL patches
     - 48,555
     - 53.27
     - 1.2566
     - 5.83
     - -0.083
     - +0.099
   * - p2
     - r2 with power recovery after routing
     - 48,555
     - 53.27
     - 1.2567
     - 5.83
     - -0.088
     - +0.099
   * - r3
     - r2 with repair at high effort
     - 48,555
     - 53.18
     - 1.2571
     - 5.78
     - +0.058
     - +0.093
   * - p3 (seed 0)
     - r3 with power recovery after routing
     - 48,555
     - 53.18
     - 1.2572
     - 5.78
     - +0.057
     - +0.093

Path classes on our extraction at the final stage (ns):

.. list-table::
   :header-rows: 1

   * - run
     - request inputs
     - issue loop
     - freed-ID loop
     - freed-entry allocation
     - drain-copy read
   * - 1.2
     - +0.711
     - +0.418
     - +0.186
     - +0.646
     - +0.328
   * - ref
     - +0.851
     - +0.070
     - +0.089
     - +0.474
     - +0.153
   * - r1
     - +0.801
     - +0.095
     - +0.127
     - +2.399
     - +0.410
   * - r2
     - +0.699
     - -0.143
     - -0.047
     - +6.092
     - +0.731
   * - p2
     - +0.699
     - -0.149
     - -0.048
     - +6.092
     - +0.731
   * - r3, p3
     - +0.677
     - -0.020
     - +0.511
     - +6.115
     - +0.724
   * - x1
     - +0.800
     - +0.171
     - +0.055
     - +0.682
     - +0.508
   * - x3
     - +0.891
     - +0.034
     - -0.088
     - +0.659
     - +0.705

What each step did:

- Synthesis at high effort (r1) builds at medium and high and keeps the better by its estimate: 4,648 fewer cells,
  2.3 mW less power, 54,200 um2 less cell area and 0.43 m less wire than ref, with 0.026 ns more setup.
- The three RTL patches (r2) took the power from 64.27 to 53.27 mW. The flops now draw 17.24 mW against 27.21 mW in
  r1, and the clock tree 14.65 against 16.29 mW: 8,099 of the 9,479 flops are gated, against 6,333 of 9,440. They add
  548 cells (the 39 registers of the pending shadow write, the merged copy and the group enables) and 9,000 um2.
- r2 missed the clock by 0.083 ns at sign-off, on 29 endpoints of the issue loop (``u_req_port.piece`` through the
  region lookup and ID choice into ``u_tracker.rnext_valid``, about 60 cells). Two layouts of r1's flow with part of
  the patches told the patches apart: with the ROB and shadow patches alone (x1) the issue loop had +0.171 ns, and
  with the ID decode patch alone (x3) the freed-ID loop missed by 0.088 ns. Both decode forms are equal in two
  states (``base/proof/id_decode``), so the new form changed only the way synthesis built the loop.
- Repair at high effort (r3, ``tools/repair_base.tcl``, as the grade's) adds setup repair rounds and places again
  around new logic, and closes every end within reach. It took the issue loop from -0.143 to -0.020 ns on our
  extraction and the freed-ID loop from -0.047 to +0.511 ns, and sign-off's setup to +0.058 ns, for 500 um2.
- Power recovery after routing (p2, p3) gives the setup slack beyond the routed margin of 0.20 ns to smaller cells,
  with the repeaters in front of the SRAM inputs kept (1,093 to 1,205 of them), hold repaired at the fast corner of
  both modes and the changed nets routed again. On these layouts it resized no cell: every step of its table was
  taken back, also with a margin of 0.05 ns, without the repair settings and with a lower price of speed against
  area (trials on s1, whose own slack was +0.278 ns). p3 differs from r3 by the hold repair's 19 buffers and one resized cell. It is kept in
  the flow, as in the grade, and gains nothing here.

Choosing among synthesis seeds
------------------------------

Synthesis draws its cells in an order that a seed sets, and the issue loop's slack moved by up to 0.3 ns between
builds of the same RTL (runs r1, x1, r2 and r3 below). Several builds are therefore laid out from seeds 0 to 3 of
the same RTL and settings, and one is kept by a rule fixed before they run:

- A build counts only if sign-off's slack, clock, power, size, placement and routing checks pass on its final
  layout, it meets the three goals (``power_mw`` at most 61.4, ``cell_area_um2`` at most 1,265,180,
  ``synth_cells`` at most 52,655), and the ECO revision made from it meets its budgets and the 3 % limit.
- Of those, the build with the least cost is kept, where cost = power / 61.4 mW + cell area / 1,265,180 um2 -
  setup slack / 7.30 ns. One percent of the power goal, of the area goal and of the period then weigh the same.
- Every figure of the builds not kept is recorded below.

Seeds 0 to 3 of the r3 flow with power recovery (``BASE_SEED=N``):

.. list-table::
   :header-rows: 1

   * - seed
     - ``synth_cells``
     - power (mW)
     - cell area (mm2)
     - wire (m)
     - setup (ns)
     - hold (ns)
     - cost
     - outcome
   * - 0 (p3)
     - 48,555
     - 53.18
     - 1.2572
     - 5.78
     - +0.057
     - +0.093
     - 1.852
     - kept
   * - 1
     - 50,110
     - 53.26
     - 1.2942
     - 5.74
     - +0.326
     - +0.110
     - 1.846
     - out: cell area over 1,265,180 um2
   * - 2
     - 49,571
     - 53.42
     - 1.3007
     - 5.97
     - -0.036
     - +0.098
     - 1.903
     - out: setup missed, cell area over
   * - 3
     - 49,207
     - 53.48
     - 1.2893
     - 5.90
     - +0.052
     - +0.102
     - 1.883
     - out: cell area over

Path classes of seeds 1 to 3 (our extraction, final stage): request inputs +0.879, +0.402 and +0.899 ns, issue
loop +0.340, -0.043 and +0.051 ns, freed-ID loop +0.277, -0.090 and +0.006 ns, freed-entry allocation +0.989,
+0.553 and +0.614 ns, drain-copy read +0.657, +0.394 and +0.312 ns. Seed 1 had the lowest cost, with 0.27 ns more
setup, but 29,000 um2 more cell area than the goal allows, so seed 0 is kept. Its synthesis rebuilt from the
seeded script is the same netlist byte for byte as p3's.

The closing repair
------------------

On p3's layout the hand-off SDC check and the path classes read three endpoints of the issue loop at -0.020 ns on
our extraction (``u_tracker.rnext_valid[3]`` and two of its neighbours), where sign-off read +0.057 ns. The repair on
the extraction before the final stage had met them by 0.015 ns, and its 397 hold buffers and new routes took that
away. The base's final stage now repairs setup once more on the routed extraction, after power recovery and ahead of
its hold repair (``base/flow/final.before_FINAL_VIEWS.tcl``). It resized 10 cells, and the classes read issue loop
+0.035 ns, freed-ID loop +0.511 ns, request inputs +0.676 ns and drain-copy read +0.724 ns. This closing step came
after the seeds were compared and changes only the final stage of seed 0. The build of commit 250396b in
``build/lsu_base`` is that layout, and its synthesis and every stage before the final one are p3's byte for byte.

The ECO revision from the new base
----------------------------------

The pin move ran on p3's routed layout with the moved pins at their places in ``doc/pins_eco.csv`` (review finding
Q1). It moved the five port buffers that sat within 40 um of their old pins to their new pins, and changed no other
instance: 5 of 73,317 (limit 2,199), no clock buffer, gate or flop, no macro. The R and B port registers keep their
leaves, since their paths met the ECO's budgets from those places. Sign-off on the ECO layout (slack, clocks,
power, size, placement, routing, frozen): setup +0.057 ns, hold +0.086 ns, with ``axi_r*`` and ``axi_b*`` inputs at
3.65 ns and ``wb_*`` outputs at 3.8 ns; the moved inputs have 1.63 ns of setup on our extraction.

Sign-off
--------

The switch commit made the base's build (``build/lsu_base``) and the ECO revision's (``build/lsu_eco``) the shipped
layouts. ``make base_final`` into ``build/lsu_base`` gave p3's synthesized netlist and final DEF byte for byte, and
``make eco`` gave the same list of changed instances as the trial from p3; after the closing repair both were built
again. The whole sign-off of both configurations then ran side by side on the layouts of commit 250396b, with
``--record`` (56 and 57 minutes on eight threads), and gave SIGNOFF PASS on both: base 30 checks (frozen not
applicable), ECO revision 31 checks, goals 10 of 10 each, DRC with the kit's extra rules 0 violations, LVS 11 of 11,
0 antenna nets, IR drop 0.076 %, mutants 100 % and 100 %.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 3344 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: ... synth_cells=48555 ... cell_area_um2=1.2572e+06 wire_length_um=5.7781e+06 power_mw=53.182
    period_ns=7.3 setup_slack_ns=0.1 hold_slack_ns=0.09301 ...
    SIGNOFF PASS lsu: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS lsu_eco: 31 passed; not applicable: levels, faults, record

Against release 1.2 (base; the ECO revision in brackets):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - 1.4
     - change
   * - ``synth_cells``
     - 52,655
     - 48,555
     - -7.8 %
   * - power on the workload (mW)
     - 66.05 (66.1)
     - 53.18 (53.18)
     - -19.5 %
   * - cell area (um2)
     - 1,265,180
     - 1,257,210
     - -0.6 %
   * - wire length (m)
     - 6.03
     - 5.78 (5.80)
     - -4.2 %
   * - setup at slow, sign-off (ns)
     - +0.260 (+0.261)
     - +0.100 (+0.100)
     - -0.160
   * - hold at fast, sign-off (ns)
     - +0.087 (+0.087)
     - +0.093 (+0.086)
     - +0.006
   * - skew, registers and SRAM clock pins (ns)
     - 0.186
     - 0.243
     - +0.057
   * - mean clock arrival at slow, sign-off (ns)
     - 1.937
     - 1.798
     - -0.139

The energy a cycle is 0.388 nJ at 7.30 ns, against 0.482 nJ in release 1.2 and the grade's 0.448 nJ at 6.67 ns. The
flops draw 17.23 mW against 27.13 mW, the clock tree 14.59 against 16.60 mW and the rest of the logic 11.65 against
12.61 mW. The path classes of the shipped layout against release 1.2 and ref are in *The closing repair* above: the
issue loop has 0.383 ns less than release 1.2 and the freed-ID loop 0.325 ns more.

Open
----

- The strict antenna deck (``make antenna_strict``) found 0 violations on the base's and the ECO revision's GDS of
  commit 250396b (907 and 894 s, 4.3 GB each). The release run of 1.4 (``make signoff`` from a clean checkout of the
  release commit, then ``--release`` on all three configurations) has not been made.
- Power recovery after routing gave nothing on these layouts (section *Steps*); the goals were met without it.
- The closing repair was added after the seeds were compared, so seeds 1 to 3 were not laid out with it.
