Area added behind synthesis
===========================

The standard-cell area of ``lsu`` grows from 894,633 um2 in the synthesized netlist to 1,261,470 um2 in the routed
layout, 41 % more, while the ten SRAMs stay at 807,682 um2. Every figure in this record was measured on the base
layout of commit 84dba6a, the layout of *Sign-off of the routed layout*, from copies of its stage databases.

How the cells were counted
--------------------------

Each stage database was opened read-only and every standard cell was classed by its master and by the name that
its inserting step gives it. A cell is followed by its name from stage to stage. Its area counts against the cause
that inserted it, and a later removal is booked to the same cause at the later stage. Synthesized cells that a step
resizes or removes are booked to that step. The listings and tables come from ``scripts/area_by_cause.tcl``, run in
the router as the Makefile runs a stage, once per stage with ``AREA_STAGE`` set and then once without it. A run takes
a few seconds.

.. list-table::
   :header-rows: 1

   * - cause
     - cells
   * - scan flops
     - registers whose master the scan swap changed
   * - tie cells
     - ``sg13g2_tielo`` and ``sg13g2_tiehi``
   * - port buffers
     - ``input*``, ``output*``, ``scan_en_port*``, ``scan_mode_port*``, ``scan_in_buffer_*``, ``scan_out_buffer_*``
   * - reset tree, scan enable tree
     - ``reset_tree_*``, ``scan_en_tree_*``
   * - timing-driven placement
     - ``rebuffer*`` new at global placement, and the synthesized buffers that global placement removed or resized
   * - wire-length repair
     - ``max_length*``
   * - slew, load and fanout repair
     - ``fanout*``, ``load_slew*``, ``max_cap*``
   * - clock tree
     - ``clkbuf*``
   * - setup repair
     - ``rebuffer*`` (buffers) and ``remap*`` (rebuilt logic) from detailed placement on, synthesized cells removed
       there, and all resizing from detailed placement on
   * - hold repair
     - ``hold*``, on SRAM inputs when the chain of repeaters behind the cell ends on a macro pin
   * - antenna diodes
     - ``sg13g2_antennanp``

Growth by cause and stage
-------------------------

Area change in um2, with the change in cell count in parentheses. The scan swap changes no count, since each of the
9,456 flops is replaced by its scan twin. Floorplan, pins and power grid change no cell.

.. list-table::
   :header-rows: 1

   * - cause
     - scan swap
     - global placement
     - scan stitch
     - detailed placement
     - clock tree
     - repair behind the tree
     - global route
     - detailed route
     - route repair
     - total
   * - scan flops
     - 137,256
     -
     -
     -
     -
     -
     -
     -
     -
     - 137,256
   * - clock tree
     -
     -
     -
     -
     - 57,204 (2,973)
     -
     -
     -
     -
     - 57,204 (2,973)
   * - setup repair, rebuilt logic
     -
     -
     -
     -
     -
     - 29,987 (3,431)
     - 7,490 (1,232)
     -
     -
     - 37,476 (4,663)
   * - setup repair, buffers
     -
     -
     -
     - 14,083 (1,796)
     -
     - 14,639 (1,534)
     - 1,633 (457)
     -
     -
     - 30,355 (3,787)
   * - setup repair, sizing
     -
     -
     -
     - -1,896
     -
     - 11,113
     - -7,125
     -
     - 25
     - 2,117
   * - timing-driven placement
     -
     - 60,728 (7,091)
     -
     - -21,054 (-2,676)
     -
     - -8,018 (-1,097)
     - -6,624 (-591)
     -
     -
     - 25,031 (2,727)
   * - scan enable tree
     -
     - 24,168 (1,546)
     -
     -
     -
     -
     -
     -
     -
     - 24,168 (1,546)
   * - tie cells
     -
     - 23,108 (3,184)
     - -58 (-8)
     -
     -
     - -87 (-12)
     -
     -
     -
     - 22,963 (3,164)
   * - port buffers
     -
     - 7,983 (550)
     - 232 (16)
     - -44 (-3)
     -
     -
     -
     -
     -
     - 8,172 (563)
   * - slew, load and fanout repair
     -
     - 7,751 (831)
     -
     - -1,069 (-110)
     -
     - -386 (-44)
     - 1,771 (234)
     -
     -
     - 8,067 (911)
   * - reset tree
     -
     - 6,310 (482)
     -
     -
     -
     -
     -
     -
     -
     - 6,310 (482)
   * - wire-length repair
     -
     - 8,040 (845)
     -
     - -4,648 (-474)
     -
     - -361 (-41)
     - -122 (-11)
     -
     -
     - 2,908 (319)
   * - hold repair, other ends
     -
     -
     -
     -
     -
     - 1,468 (112)
     - 920 (111)
     -
     - 305 (42)
     - 2,693 (265)
   * - hold repair, SRAM inputs
     -
     -
     -
     - 15 (1)
     -
     - 595 (62)
     - 1,174 (142)
     -
     - 87 (12)
     - 1,871 (217)
   * - antenna diodes
     -
     -
     -
     -
     -
     -
     - 163 (30)
     - 82 (15)
     -
     - 245 (45)
   * - all causes
     - 137,256
     - 138,089 (14,529)
     - 174 (8)
     - -14,613 (-1,466)
     - 57,204 (2,973)
     - 48,949 (3,945)
     - -720 (1,604)
     - 82 (15)
     - 417 (54)
     - 366,837 (21,662)

The scan flops take 37 % of the growth and cannot be taken back without dropping full scan. The clock tree and the
three kinds of setup repair take another 35 %.

What later stages undo
----------------------

Following the names shows how much of what a step inserts is gone by the end:

- Timing-driven global placement buffers and sizes the netlist on ideal clocks. It inserted 9,602 cells
  (73,884 um2) and removed 2,511 synthesized repeaters (19,224 um2). The later repairs removed 4,364 of its cells
  again, and 5,238 (39,570 um2) are left.
- The wire-length repair at global placement inserted 845 buffers (8,040 um2). The setup repair of detailed
  placement removed 474 of them, and 319 (2,762 um2) are left.
- The setup repair behind the tree rebuilt 8,153 cells of logic (81,737 um2) and inserted 2,676 buffers. The repair
  on global routes removed 3,382 and 815 of them, and rebuilt 5,911 cells of its own. This is the same paths being
  repaired again on better wires, and the two stages together still add 48,229 um2.
- The tree builder gives 617 of the 1,353 clock gates a root buffer of their own, and the flow's root buffer setting
  makes 510 of them a ``sg13g2_buf_16`` (23,134 um2). Of these, 505 drive three to five register clock pins and
  nothing else.
- The scan enable tree ends in 1,352 ``sg13g2_buf_4`` leaves (19,625 um2), and the reset tree in 365. Scan enable is
  held constant in both modes, and the latest recovery path through the reset tree has 3.45 ns of slack in the final
  setup report.
- The 482 hold cells (4,761 um2 at the end, 217 of them on SRAM inputs) all remain. On the routed layout every path
  through them has 0.05 to 0.45 ns of hold slack.
- Outside the clock tree, 7,185 cells above their smallest drive have more than 0.5 ns of setup slack on the routed
  layout, and one size down would give 21,782 um2. Only 1,887 (4,520 um2) have more than 1 ns.

The last three figures and the clock gate roots come from ``scripts/area_slack.tcl`` on the routed layout with its
extraction.

Trials on copies
----------------

The stage trials below ran ``scripts/area_trial.tcl`` on a copy of one stage database, in memory, and timed it with
that stage's own parasitics (placement estimates behind the tree, global routes after global routing) in all four
scenes, from a checkout of commit 84dba6a so that the wire values are that layout's own. Setup is the worst at
``func_slow`` and hold the worst over all scenes. Each trial takes 6 to 230 s on two threads.

.. list-table::
   :header-rows: 1

   * - stage
     - change
     - area change
     - setup before / after
     - hold before / after
   * - repair behind the tree
     - ``repair_timing -recover_power 100`` with the stage's setup margin of 0.30 ns, or with 0.2 ns
     - none
     - 0.39 / 0.39 ns
     - 0.10 / 0.10 ns
   * - repair behind the tree
     - ``repair_timing -recover_power 100`` with a setup margin of 0.1 ns (5,338 cells resized)
     - -15,266 um2
     - 0.39 / 0.28 ns
     - 0.10 / 0.10 ns
   * - repair behind the tree
     - ``repair_timing -recover_power 100`` without a margin (6,439 cells resized)
     - -20,031 um2
     - 0.39 / 0.18 ns
     - 0.10 / 0.10 ns
   * - global route
     - ``repair_timing -recover_power 100`` with the stage's margin of 0.30 ns (4,089 cells resized)
     - -10,751 um2
     - 0.42 / 0.22 ns
     - 0.06 / 0.06 ns
   * - repair behind the tree
     - ``remove_buffers`` on the 2,401 buffers of timing-driven placement still standing
     - -19,006 um2
     - 0.39 / -4.03 ns, 1,887 lines of slew, load and fanout violations
     - 0.10 / 0.01 ns
   * - repair behind the tree
     - ``remove_buffers`` one by one on the 2,060 buffers with 1 ns of setup slack at their output and driver and
       0.3 ns of hold
     - -15,183 um2
     - 0.39 / -3.17 ns, 1,909 lines of slew, load and fanout violations
     - 0.10 / 0.10 ns
   * - repair behind the tree
     - the same, but only where the merged net keeps at most six loads within 200 um (53 buffers)
     - -399 um2
     - 0.39 / 0.39 ns
     - 0.10 / 0.10 ns
   * - repair behind the tree
     - the same with at most eight loads within 400 um (364 buffers)
     - -2,683 um2
     - 0.39 / -0.83 ns
     - 0.10 / 0.10 ns
   * - global route
     - ``remove_buffers`` on the 174 hold cells of the repair behind the tree (151 of them were taken out)
     - -1,945 um2
     - 0.42 / 0.42 ns
     - 0.06 / -0.18 ns

After removing the 2,401 placement buffers, the stage's own repair took the database to 1,279,769 um2, against
1,272,736 um2 for the same repair on the untouched copy, so the buffers pay for themselves.

The flow trials below reran every stage from the one named to the end, with the scripts of commit 84dba6a and that
stage's script changed as shown, on two threads, and read the result with the final stage's extraction. A run from
global placement takes about 7 minutes. A rerun of the route stages of the base on two threads gave the base
layout's figures exactly.

.. list-table::
   :header-rows: 1

   * - from
     - change
     - standard cells at the end
     - change
     - setup, ``func_slow``
     - hold, ``func_fast``
   * - (base)
     - none
     - 1,261,471 um2
     -
     - 0.31 ns
     - 0.09 ns
   * - repair behind the tree
     - ``repair_timing -recover_power 100`` with a setup margin of 0.1 ns after the repair
     - 1,255,750 um2
     - -5,721 um2
     - 0.31 ns
     - 0.09 ns
   * - global route
     - ``repair_timing -recover_power 100`` with the margins after the repair
     - 1,251,297 um2
     - -10,174 um2
     - 0.22 ns
     - 0.09 ns
   * - global placement
     - ``-keep_resize_below_overflow 0``, so that placement buffers and resizes nothing
     - 1,263,236 um2
     - +1,765 um2
     - 0.24 ns
     - 0.10 ns
   * - global placement
     - ``sg13g2_buf_2`` leaves in the reset and scan enable trees
     - 1,256,067 um2
     - -5,404 um2
     - 0.24 ns
     - 0.10 ns
   * - clock tree
     - ``-root_buf sg13g2_buf_4``
     - 1,243,251 um2
     - -18,220 um2
     - 0.30 ns
     - 0.11 ns
   * - clock tree
     - no ``-root_buf``, the tree builder picks the root cells
     - 1,239,321 um2
     - -22,150 um2
     - 0.30 ns
     - 0.10 ns
   * - global placement
     - ``sg13g2_buf_2`` tree leaves and no ``-root_buf``
     - 1,226,331 um2
     - -35,139 um2
     - 0.31 ns
     - 0.08 ns

The tree leaves touch no timed data path, yet that trial ended 0.07 ns worse in setup, on a tracker path. The repairs
respond to any change in the placement, so one run's slack scatters over that range, and only the sign-off timing
decides.

With the combined change the clock tree has 2,155 buffers (34,084 um2) against 2,973. The builder then gives 1,318
clock gates a root of their own, 729 of them ``sg13g2_buf_2``, 414 ``sg13g2_buf_4``, 142 ``sg13g2_buf_8`` and 33
``sg13g2_buf_16``. The reset and scan enable trees take 21,242 um2 against 30,478. The clock report on the extracted
layouts reads:

.. list-table::
   :header-rows: 1

   * - layout, slow corner
     - earliest
     - latest
     - insertion
     - skew
   * - base
     - 1.699 ns
     - 1.859 ns
     - 1.952 ns
     - 0.160 ns
   * - no ``-root_buf``
     - 1.630 ns
     - 1.872 ns
     - 1.966 ns
     - 0.242 ns
   * - tree leaves and no ``-root_buf``
     - 1.719 ns
     - 1.927 ns
     - 2.024 ns
     - 0.208 ns

Sign-off's slack, clocks and electrical checks were run on the base layout and on the combined layout, with a copy of
the project's configuration that names each layout's DEF and with ``--only slack,clocks,electrical`` (15 to 16 minutes each on two cores). The base
run gave the recorded sign-off figures again.

.. list-table::
   :header-rows: 1

   * - layout
     - setup, slow
     - hold, fast
     - slack, clocks, electrical
   * - base
     - +0.049 ns
     - +0.088 ns
     - pass (42, 16 and 19 items)
   * - tree leaves and no ``-root_buf``
     - +0.116 ns
     - +0.098 ns
     - pass (42, 16 and 19 items)

Findings
--------

- Little of what the repairs insert is left without a purpose. Buffers with plenty of slack are nearly all there for
  the fanout limit of eight or for wire length, and taking them out gives slew and setup violations. The hold cells are
  all needed. Placement's own buffering saves more area later than it costs.
- Power recovery takes area only by spending setup slack. Behind the tree most of what it takes is put back by the
  repair on global routes (5,721 um2 remain), and on global routes it leaves the layout at 0.22 ns, short of the
  0.30 ns that the flow keeps for sign-off's maximum RC.
- The two over-sized groups are the root buffers behind the clock gates and the leaves of the constant and reset
  trees. Taking both back saved 35,139 um2 (2.8 % of the standard cells) at the same own slack, and sign-off's setup
  slack came out at +0.116 ns against +0.049 ns in that one run.

Not checked
-----------

- The trials were not taken through sign-off's DRC, LVS, antenna, equivalence, gate-level simulation, power or IR drop
  checks. The router ended every trial with no violation and no antenna fault.
- Each flow trial is one run. The scatter of the final slack between runs was not measured beyond the runs above.
- The trials used the scripts of commit 84dba6a. The flow has moved on since (outline, synthesis with at most eight
  registers behind a clock gate, RTL changes), and the gains were not measured there.
- The SRAM tie cells (1,831 ``sg13g2_tielo``, one per pin, 13,289 um2) were not shared in a trial.

Taken into the flow
-------------------

The flow now names no root cell for the clock trees, so that the root behind each clock gate is sized for its few
registers, and the reset and scan enable trees end in ``sg13g2_buf_2``. On the flow of commit 6a96e92 (fixed outline,
at most eight registers behind a clock gate, 1,865 clock buffers of which 701 were ``sg13g2_buf_16``) one full build
with the change gave:

.. list-table::
   :header-rows: 1

   * - layout
     - cell and macro area
     - clock buffers
     - own setup / hold
     - sign-off setup, slow
     - sign-off hold, fast
   * - flow of 6a96e92
     - 2,078,250 um2
     - 1,865 (701 ``sg13g2_buf_16``)
     - +0.209 / +0.098 ns
     - +0.223 ns
     - +0.0995 ns
   * - root and leaf cells taken back
     - 2,060,881 um2
     - 1,661 (199 ``sg13g2_buf_16``)
     - +0.335 / +0.092 ns
     - +0.330 ns
     - +0.085 ns

Sign-off's slack, electrical and clocks checks passed on both. The worst setup path moved from the issue-to-allocation
cycle to the drain copy's SRAM read (``u_drn_check`` to ``u_sb_data.drn_word_q[70]``). The whole sign-off of the
rebuilt base is in *Sign-off of the routed layout*.
