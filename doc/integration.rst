Integration of the load-store unit
==================================

The ``lsu`` block is hardened flat in IHP SG13G2 and handed over in two revisions. Both have the same netlist,
placement and clock tree, and differ only in the place of the 81 AXI R and B pins. These sit on the south edge in the
base revision and on the east edge in the ECO revision, which serves the top level once the bus bridge moves east.
Ports and their behaviour are given in the interface document (*Interface of the load-store unit*), and the floorplan
and clocking in the specification (*Load-store unit specification*, Floorplan and Clocking).

Each revision's views are in the ``handoff`` folder of its build (``build/lsu_base_status`` and ``build/lsu_eco``),
made by ``make handoff`` after ``make status_base`` and ``make eco``. Release 1.4 lays both revisions out again from
the base's 1.2 RTL with the three 1.4 patches (run record *Implementation of the 137 MHz revisions, release 1.4*),
with every pin at its place of release 1.0 and the same outline, macros, grid and port budgets. The reset-status ECO
then ties the reset pins of two registers of the configuration handshake high, with two tie cells and four nets
routed again, and the ECO revision's pin move runs from that layout (run record *Reset-status ECO*). We measured the
figures below on the layouts of commit 250396b in ``build/lsu_base`` and ``build/lsu_eco``, unless a figure names
another run. On the mended layouts of commit dea14a9 the hand-off SDC check gives the same slacks, the view check
passes, and the clock report gives the figures below. Release 1.0
marked the abstract's clock pins as clocks and added the view check. Release 1.0.1 added hand-off SDCs that name their
reference registers, timing views of the shift mode, and checks of the abstract in a top of its own and of antennas
into the SRAMs.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 3,673.92 x 918.54 um (3,374,638 um2), aspect 3.9997, long axis east-west
   * - core
     - 3,653.76 x 895.86 um, 10.08 um inside the die east and west and 11.34 um north and south
   * - abstract
     - ``CLASS BLOCK``, origin at the lower-left corner of the die

The pipeline lies to the north and the bus bridge to the south. Pin centres lie 0.36 um inside the die edge.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - base revision
     - ECO revision
   * - ``req_*``
     - 115
     - north, x 1,430.40 to 1,541.76 um, Metal2 and Metal4
     - unchanged
   * - ``wb_*``
     - 88
     - north, x 1,148.16 to 1,536.96 um, Metal2 and Metal4
     - unchanged
   * - ``axi_aw*``, ``axi_w*``, ``axi_ar*``
     - 193
     - south, x 1,232.64 to 1,541.76 um, Metal2 and Metal4
     - unchanged
   * - ``axi_r*``
     - 73
     - south, x 3,397.44 to 3,647.04 um, Metal2 and Metal4
     - east, y 158.34 to 391.44 um, Metal3
   * - ``axi_b*``
     - 8
     - south, x 3,432.00 to 3,647.04 um, Metal2 and Metal4
     - east, y 579.18 to 596.82 um, Metal3
   * - ``ahb_*``
     - 86
     - west, y 477.12 to 760.20 um, Metal3
     - unchanged
   * - ``clk_core``, ``clk_fabric``
     - 2
     - west, y 454.44 and 554.40 um, Metal3
     - unchanged
   * - ``rst_core_n``, ``rst_fabric_n``
     - 2
     - west, y 588.00 and 594.72 um, Metal3
     - unchanged
   * - ``scan_*``
     - 18
     - west, y 159.60 to 757.68 um, Metal3
     - unchanged

The ECO revision moves exactly these 81 pins: the inputs ``axi_rvalid``, ``axi_rid``, ``axi_rdata``, ``axi_rresp``,
``axi_rlast``, ``axi_bvalid``, ``axi_bid`` and ``axi_bresp`` (79 pins), and the outputs ``axi_rready`` and
``axi_bready``. On the east edge they stand six Metal3 tracks (2.52 um) apart, each facing the registers behind it.
The other 504 pins have the same layer and place in both pin files, and sign-off's frozen check holds their shapes
equal to the base's.

Each hand-off folder holds the revision's pin placement as ``lsu_pins.csv``, one line per signal pin with its
direction, layer, edge and the centre of its shape in um from the die origin. The supply pins are not listed. The
repository keeps a copy of each revision's file (*lsu pin placement*, base and ECO), and sign-off fails a revision whose
rebuilt file differs from its copy.

Port budgets
------------

Input and output delays count from the mean clock arrival at the block's registers, not from the clock port. At each
corner the constraints pick a reference register whose clock arrives near the mean, and give every delay against its
clock pin. The block's clock insertion delay is therefore outside every budget, as long as the top clocks its own
registers on these paths at the block's mean arrival (see below). The base revision is already closed with the ECO's
budgets on ``wb_*`` and on the R and B inputs, so both revisions meet them.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - base, max (ns)
     - ECO, max (ns)
   * - ``req_*`` inputs, ``req_ready``
     - ``clk_core``
     - 2.9
     - 2.9
   * - ``wb_*`` outputs
     - ``clk_core``
     - 2.9, closed at 3.8
     - 3.8
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - ``clk_core``
     - 3.3
     - 3.3
   * - ``axi_r*``, ``axi_b*`` inputs
     - ``clk_core``
     - 3.3, closed at 3.65
     - 3.65
   * - AXI outputs, ``axi_rready`` and ``axi_bready`` included
     - ``clk_core``
     - 3.3
     - 3.3
   * - ``ahb_*``
     - ``clk_fabric``
     - 10.0
     - 10.0
   * - ``rst_core_n``, ``scan_en``, ``scan_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk_core``
     - 2.9
     - 2.9
   * - ``rst_fabric_n``, ``scan_in[7]``, ``scan_out[7]``
     - ``clk_fabric``
     - 2.9
     - 2.9

Every minimum delay is 0 ns. The budgets assume an ``sg13g2_buf_4`` driving each input and 10 fF on each output. In
scan shift every port has 10 ns of a 40 ns period.

Each hand-off folder holds the constraints of both modes at each corner, ``lsu_func_<corner>.sdc`` and
``lsu_shift_<corner>.sdc``. They are the committed constraints with the reference register of each clock written out
by name, and they source nothing, so a top reads them as delivered. ``make handoff`` generates them
(``flow/handoff_sdc.tcl``) in a timing session of each corner with the routed layout and that corner's hand-off SPEF,
where the committed constraints pick the register nearest the mean clock arrival. Both modes pick the same registers.
The table gives those of the mended layouts (commit dea14a9).

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core``, base
     - ``clk_core``, ECO
     - ``clk_fabric``, both
   * - slow
     - ``u_req_port.entry1[16]$_DFFE_PP_/CLK``
     - ``u_region_table.shadow_limit[144]$_DFFE_PP0P_/CLK``
     - ``u_cfg_cdc.fabric_wdata[2]$_DFFE_PP_/CLK``
   * - typical
     - ``u_rob.head[1][5]$_DFFE_PP0P_/CLK``
     - ``u_tracker.rtail_ptr[37]$_DFFE_PP0P_/CLK``
     - ``u_fabric_reset.u_sync.second$_DFF_PN0_/CLK``
   * - fast
     - ``u_region_table.active_limit[331]$_DFFE_PP0P_/CLK``
     - ``u_tracker.rtail_ptr[37]$_DFFE_PP0P_/CLK``
     - ``u_ahb_slave.ahb_hrdata[9]$_DFFE_PP_/CLK``

Each register's clock arrives within 0.3 ps of its clock's mean at its corner, and the SDC states both figures above
the line that names it. Sign-off extracts the layout afresh and chose other ``clk_core`` registers in the release run
of 1.0 (``u_tracker.rlist[5]$_DFFE_PP0P_/CLK`` on the base at slow, for example). A different register near the mean
changes port slacks by up to about 0.1 ns, because the clock path that the reference shares with each capturing
register, and so the pessimism removed on it, changes with it. The hand-off SDCs are consistent with the hand-off
netlist and SPEF, and sign-off's own choice is the one that its figures use.

``make handoff_sdc_check`` reads each hand-off SDC in a fresh timing session with only the kit's libraries, the
hand-off netlist and the corner's SPEF, and fails on any message while reading, on a sourced file, or where the SDC
does not name two reference pins. Every SDC of both revisions reads clean. Its worst slacks in that session are as
follows.

.. list-table::
   :header-rows: 1

   * - corner
     - functional setup, base and ECO (ns)
     - hold, base and ECO (ns)
     - shift setup (ns)
   * - slow
     - +0.035, +0.035
     - +0.262, +0.262
     - +5.288
   * - typical
     - +2.005, +2.031
     - +0.161, +0.161
     - +6.119
   * - fast
     - +2.504, +2.523
     - +0.094, +0.086
     - +6.582

Shift hold equals functional hold at each corner. ``make handoff_sdc_cases`` shows the check rejecting the committed
constraints (which source the script), a copy with a reference register that does not exist, and a copy whose crossing
matches nothing.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

We measured the clock arrival at every register clock pin (9,413 on ``clk_core`` and 86 on ``clk_fabric``, without
clock gates and SRAMs), at each corner with that corner's SPEF, using ``scripts/insertion_delay.tcl`` (run as
``$(PLACE_ROUTE) scripts/insertion_delay.tcl`` with ``FLOW_BUILD`` naming the build folder). Each arrival is the
midpoint of its early and late value, so that the 5 % derates cancel, which is the figure that the budgets count from.
The script reads the constraints once as they are, with ``sg13g2_buf_4`` driving the clock ports, and once without the
driving cell, as the timing views are written.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean, ``sg13g2_buf_4`` at the port (ns)
     - range (ns)
     - mean, ideal edge (ns)
     - range (ns)
   * - ``clk_core``
     - slow
     - 1.805
     - 1.717 to 1.966
     - 1.750
     - 1.663 to 1.912
   * - ``clk_core``
     - typical
     - 1.173
     - 1.116 to 1.275
     - 1.141
     - 1.084 to 1.242
   * - ``clk_core``
     - fast
     - 0.813
     - 0.761 to 0.876
     - 0.793
     - 0.741 to 0.857
   * - ``clk_fabric``
     - slow
     - 0.378
     - 0.368 to 0.407
     - 0.245
     - 0.234 to 0.285
   * - ``clk_fabric``
     - typical
     - 0.243
     - 0.233 to 0.259
     - 0.162
     - 0.151 to 0.185
   * - ``clk_fabric``
     - fast
     - 0.163
     - 0.154 to 0.171
     - 0.116
     - 0.106 to 0.127

These are the figures of the release 1.4 base, whose clock tree was built anew. Its ``clk_core`` means are 133, 95
and 67 ps earlier than release 1.2's (1.938, 1.268 and 0.880 ns), and its ``clk_fabric`` means 253, 149 and 89 ps
earlier. The ECO layout's arrivals are within 0.1 ps of the base's (``clk_core`` means 1.805, 1.174 and 0.813 ns with
``sg13g2_buf_4``).

Sign-off's clocks check on the release 1.4 base (record run of commit 250396b) reports mean arrivals of 1.798, 1.170
and 0.811 ns on ``clk_core`` and 0.375, 0.241 and 0.163 ns on ``clk_fabric`` (slow, typical, fast). It puts every
register on a port path within 0.082 ns (``clk_core``, 680 registers) and 0.028 ns (``clk_fabric``, 80 registers) of
the mean at the slow corner in functional mode, and the ECO layout within the same figures.

The top must balance its tree to the mean arrival as its own driver and slew at the clock port give it. The figures
with ``sg13g2_buf_4`` are those that the budgets were signed off with. A sharper edge at the port makes every arrival
earlier, by about 55 ps on ``clk_core`` and 133 ps on ``clk_fabric`` at the slow corner, because each port drives its
root buffer through 23 fF (``clk_core``) and 70 fF (``clk_fabric``) of wire and pin. The views' clock tree path arcs
(``min_clock_tree_path`` and ``max_clock_tree_path``) give the earliest and latest register arrival against the slew at
the port, and at zero slew equal the ideal-edge ranges above.

This answers case S4 of the second review (*Design review*, Second review). With ``clk_core`` balanced to the mean, the
insertion delay does not use up the writeback output budget. In the slow view the latest ``wb_*`` output
(``wb_store_error``) leaves the port 3.674 ns after an ideal clock edge at the port, which is 1.924 ns after the mean
arrival of 1.750 ns, against the 3.5 ns that 3.8 ns of output delay leaves of the 7.30 ns period.

The 150 MHz grade
~~~~~~~~~~~~~~~~~

The grade ``lsu_150`` has the base's outline, pins (``doc/pins_150.csv`` equals ``doc/pins_base.csv``), abstract and
port budgets in ns, with ``clk_core`` at 6.67 ns. Its hand-off folder is ``build/lsu_150_status/handoff`` with the
base's set of files, from the release 1.3 layout (run r7, which the release run of 1.3 rebuilt to an identical DEF
file) with the reset-status ECO. Its SDCs name these reference registers.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core``
     - ``clk_fabric``
   * - slow
     - ``u_region_table.shadow_limit[16]$_DFF_PP0_/CLK``
     - ``u_ahb_slave.ahb_hrdata[0]$_DFFE_PP_/CLK``
   * - typical
     - ``u_sb_tags.g_entry[15].g_used.block_r[14]$_DFFE_PP_/CLK``
     - ``u_ahb_slave.ahb_hrdata[5]$_DFFE_PP_/CLK``
   * - fast
     - ``u_region_table.active_base[87]$_DFF_PP0_/CLK``
     - ``u_ahb_slave.ahb_hrdata[5]$_DFFE_PP_/CLK``

Its clock arrivals from release 1.3, measured as for the base over 9,490 ``clk_core`` and 86 ``clk_fabric``
registers on the layout of run r7 (``make grade_views``):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean, ``sg13g2_buf_4`` at the port (ns)
     - range (ns)
     - mean, ideal edge (ns)
     - range (ns)
   * - ``clk_core``
     - slow
     - 1.784
     - 1.601 to 2.055
     - 1.728
     - 1.546 to 2.000
   * - ``clk_core``
     - typical
     - 1.142
     - 1.015 to 1.308
     - 1.109
     - 0.982 to 1.275
   * - ``clk_core``
     - fast
     - 0.778
     - 0.686 to 0.889
     - 0.759
     - 0.666 to 0.869
   * - ``clk_fabric``
     - slow
     - 0.565
     - 0.558 to 0.599
     - 0.420
     - 0.413 to 0.454
   * - ``clk_fabric``
     - typical
     - 0.352
     - 0.346 to 0.372
     - 0.271
     - 0.266 to 0.292
   * - ``clk_fabric``
     - fast
     - 0.230
     - 0.226 to 0.241
     - 0.187
     - 0.184 to 0.199

The ``clk_core`` range is wider than the base's on purpose. The 72 head-match flags and the 160 read entries' next
pointers take their clock up to 0.25 ns after the mean at the slow corner, through short buffer chains, because they
have time to spare after them, and the clock gates of the R port and skid registers sit one level higher than the
tree gave them, so that those registers arrive no later than the mean. The skew over registers and SRAM clock pins
is 0.453 ns at slow, within the 0.6 ns limit. Sign-off's clocks check on run r7 reports mean arrivals of 1.776,
1.137 and 0.775 ns on ``clk_core`` and 0.563, 0.350 and 0.229 ns on ``clk_fabric`` (slow, typical, fast), and puts
every one of the 752 ``clk_core`` and 80 ``clk_fabric`` registers on a port path in functional mode within 0.242 ns
and 0.032 ns of the mean at the slow corner, against 0.5 ns and 0.6 ns allowed. The latest of them are the region
match bits (``u_region_table.match[15]`` at 2.018 ns). The top balances to the mean as for the base. The hand-off SDCs read clean with worst functional setup +0.073 ns at slow and hold +0.103 ns
at fast, and the timing views agree with the flat layout within 11.1 ps at every corner in both modes.

Release 1.2: a full read tracker
--------------------------------

From release 1.2 a read no longer waits a cycle when all 32 read entries are valid and the last R beat of one of
them is taken: the read takes that entry at the same edge. At the ports this shows as follows. The last beat of a
read is transferred at edge h and, taken by the ROB in cycle h + 1, frees its entry then, and a read at the head of issue in that cycle
shows on AR from cycle h + 2, where release 1.1 showed it from h + 3. With every R beat 30 edges after its AR, the
block keeps one read a cycle on AR with 32 reads outstanding (``full_read_rate_pct`` 100 % in the testbench run
``workload,full_reads``, against 97.0 % for release 1.1). A read whose entry frees and that takes the same ID as the
freed read leaves AR in the same order as before; the R beats of an ID still return to the reads of that ID in
issue order. Nothing else at the ports changes. The base and the ECO revision carry the change from release 1.2
on, since release 1.4 in layouts made from synthesis (``build/lsu_base_status/handoff``, ``build/lsu_eco/handoff``); outline,
pins and port budgets are those of release 1.1, and the clock tree was built anew to the same limits. The 150 MHz grade carries it from release 1.3, in
its own layout; release 1.2 shipped the grade's release 1.1 layout and views, in which a read still waits one cycle
after an entry frees with all 32 read entries valid.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - scan shift
   * - ``clk_core``
     - 137 MHz (7.30 ns)
     - 25 MHz (40 ns)
   * - ``clk_fabric``
     - 50 MHz (20.0 ns), asynchronous to ``clk_core``
     - 25 MHz (40 ns)

The constraints carry 0.22 ns of setup and 0.05 ns of hold uncertainty and 5 % early and late derates on cells and
nets. The two clocks meet only in the configuration handshake and the reset status inside the block, so the top needs
no timing relation between them. ``clk_core`` must keep its insertion delay within 3.0 ns and its skew within 0.6 ns
over registers and SRAM clock pins at every corner. Our clock report on the mended release 1.4 base layout gives an
insertion delay of 2.064 ns with 0.248 ns of skew at the slow corner, 1.338 and 0.158 ns at typical, and 0.920 and
0.115 ns at fast, as on the layout before the ECO, and the same on the ECO layout (commit dea14a9).

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
   * - ``rst_core_n``
     - asynchronous, clears the core domain and drops every outstanding AXI transaction. It is the
       reset (ARESETn) of the AXI interface, and the slave side must be reset with it
     - through the core reset synchronizer at the second ``clk_core`` edge. ``req_ready`` and the AXI readys rise
       within 4 edges. Core-side registers answer ERROR on AHB, and ``STATUS`` bit 0 stays high, for up to 6 fabric
       cycles after the release
   * - ``rst_fabric_n``
     - asynchronous, clears the AHB slave
     - the slave stays in reset for two more ``clk_fabric`` edges, so the first AHB transfer starts no earlier than
       the third rising edge of ``clk_fabric`` after the release. From that transfer on, ``STATUS`` bit 0 and the
       ERROR answer of core-side registers follow the core domain, whichever reset is released first

Each reset must be held low for at least 160 ns (8 fabric cycles, 22 core cycles) with both clocks running. The
specification sets no order between the two: either reset may be asserted and released alone or together with the
other. Software polls ``STATUS`` before its first core-side access (*Load-store unit specification*, Clocks and
resets).

Scan is full, with eight chains from ``scan_in[i]`` to ``scan_out[i]``. In functional mode ``scan_mode`` and
``scan_en`` must be held low. With ``scan_mode`` high, the reset synchronizers are bypassed, so the resets come
straight from their ports, and ``scan_en`` forces the clock gates open. Shift runs both clocks at 25 MHz. Outside shift
each ``scan_out`` shows the last flop of its chain, and the interface leaves its value free there, so the top must not
use it in functional mode. The chain lengths are those of the base's scan stitching, and the ECO changes no register.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0 to 5
     - ``clk_core``
     - 1,337 each
   * - 6
     - ``clk_core``
     - 1,332
   * - 7
     - ``clk_fabric``
     - 86

Supply and power grid
---------------------

The supply pins ``VDD`` and ``VSS`` are the TopMetal1 straps of the block, which run north-south from y 10.7 to
907.8 um. Each strap is 2.2 um wide, each net repeats at 75.6 um, and the two nets alternate 37.8 um apart, starting
with ``VSS`` centred at x 23.68 um. The abstract has 48 ``VDD`` and 49 ``VSS`` straps. Under them Metal5 straps run
east-west (1.2 um at a pitch of 75.6 um over the cells, 2.2 um at 19.6 um across the SRAMs' Metal4 supply pins) and
Metal1 rails follow the rows. The block uses no TopMetal2, which the top uses to reach the straps.

The static IR drop limit of 3 % per rail covers the top's grid and the block's together, since their drops add. The
block's own drop, with the supply held at every TopMetal1 strap, was 0.917 mV (0.076 %) on the base and on the ECO
revision and 1.203 mV (0.100 %) on the 150 MHz grade, in the whole sign-off runs of *Sign-off with the start-up
poll*, which leaves about 2.9 % for the top's grid down to the straps. Power on the locked testbench's workload at the
typical corner was 55.0 mW on the base and on the ECO revision (clock 14.6 mW, SRAMs 10.7 mW) and 67.6 mW on the
grade at 6.67 ns (clock 16.6 mW, SRAMs 10.9 mW), in the same runs.

Timing views
------------

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
     - SPEF capacitance
   * - ``slow_1p08V_125C``
     - slow, 1.08 V, 125 C
     - slow, 1.08 V, 125 C
     - 1.12 x nominal
   * - ``typ_1p20V_25C``
     - typical, 1.20 V, 25 C
     - typical, 1.20 V, 25 C
     - nominal
   * - ``fast_1p32V_m40C``
     - fast, 1.32 V, -40 C
     - fast, 1.32 V, -55 C (the kit's only fast view)
     - 0.88 x nominal

- Each Liberty view ``lsu_<corner>.lib`` is written in a session of its own, with only its corner's libraries and
  SPEF, because with several corners loaded the fast view would take the slow clock-to-output. It is written from the
  functional constraints without ``set_driving_cell``, so its arcs start at an ideal edge at each port.
- The SPEF comes from one extraction of the final layout. ``lsu_typ_1p20V_25C.spef`` is nominal, and the slow and fast
  files differ from it only in their ``*C_UNIT`` line, which scales every capacitance while resistance stays
  nominal. Our extraction reads about 1.5 % more capacitance than sign-off's, mostly on short nets (*Flow timing
  against sign-off*).
- The shift views ``lsu_shift_<corner>.lib`` are written in the same way from the shift constraints, each corner in a
  session of its own. Their library names carry ``shift``, and the cell is ``lsu`` in both sets, so a top loads one set
  for each mode.
- The setup and hold arcs of the inputs carry the constraints' 5 % derates of the paths inside the block, while the
  clock-to-output and clock tree path arcs are nominal, and no arc carries clock uncertainty. We checked this at the
  fast corner in our own timing session on the base layout. The hold arc of ``req_valid`` (0.532 ns at zero slews)
  equals the derated path, which is 0.489 ns without derates. The clock-to-output arc of ``wb_valid`` (1.104 ns) is
  within 3 ps of the nominal path, against 1.162 ns derated, and its early and late arcs differ by 1 ps. The top
  applies its own uncertainty everywhere and its own derates to the output and clock arcs.

``make view_check`` times each revision's views of both modes in a wrapper with the block's ports and compares every
port with the flat layout and its SPEF at the same corner (``scripts/check_views.tcl``, ``scripts/compare_views.tcl``).
Both sides read the mode's hand-off SDC with the port delays counted from the clock edge at the port instead of from
the reference register, which the wrapper does not have, and the wrapper keeps the 5 % derates, as a top would. It
fails where a view reads a port's setup or hold slack more than 5 ps better or 20 ps worse than the layout, or times a
port that the layout does not. Every port of both revisions agreed within the bounds in both modes at every corner.
The largest differences were 15.5 ps worse on setup (``req_rlist[2]``, slow) and 2.2 ps worse on hold
(``ahb_hrdata[22]`` in the functional mode and ``ahb_hrdata[30]`` in shift, slow), and no view read a port better than
the layout by more than 1.5 ps. Without the top's derates the views read the outputs up to 78 ps better than the layout
at the fast corner, so the top must derate the views' delay arcs. The port paths do not depend on the exceptions of the
clock crossings, which the views leave out, since the wrapper has none and still agrees. ``make view_cases`` reads the
slow view at the fast corner, which the check rejects (setup 2.42 ns worse and hold 2.05 ns better at ``axi_rready``).

The figures of the release 1.4 base views at zero slews and the smallest load of each table are as follows. A setup
figure is how long before the clock edge at the port the data must arrive (a negative figure lets it come after the
edge), a hold figure how long after the edge it must stay, and an output figure when the data leaves after the edge.

.. list-table::
   :header-rows: 1

   * - ports
     - input setup, slow (ns)
     - input hold, fast (ns)
     - output, latest at slow (ns)
     - output, earliest at fast (ns)
   * - ``req_*``
     - 1.545 (``req_addr[14]``)
     - 0.616 (``req_rlist[3]``)
     - 2.623 (``req_ready``)
     - 1.104 (``req_ready``)
   * - ``wb_*``
     -
     -
     - 3.674 (``wb_store_error``)
     - 1.057 (``wb_rd1[2]``)
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - 0.222 (``axi_awready``)
     - 0.503 (``axi_awready``)
     -
     -
   * - ``axi_r*``, ``axi_b*`` inputs
     - -0.313 (``axi_rdata[23]``)
     - 0.661 (``axi_rdata[40]``)
     -
     -
   * - AXI outputs
     -
     -
     - 3.615 (``axi_awvalid``)
     - 1.065 (``axi_wstrb[6]``)
   * - ``ahb_*``
     - 2.487 (``ahb_haddr[5]``)
     - -0.064 (``ahb_haddr[10]``)
     - 0.897 (``ahb_hrdata[3]``)
     - 0.314 (``ahb_hrdata[24]``)

For example, ``req_valid`` must be held 0.451 ns after the ``clk_core`` edge at the port at the fast corner. Every input
hold figure lies below its clock's fast mean arrival at an ideal edge (0.793 ns on ``clk_core``, 0.116 ns on
``clk_fabric``), so a top that launches at that mean meets them with the budgets' minimum delay of 0 ns. The largest
are those of the R and B inputs (0.661 ns).

The ECO views differ from the base's in the R and B arcs and in those arcs whose wires ran beside the old R and B wires
or now run beside the new ones, since the extraction counts that coupling. The changes at the slow corner are these.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - base (ns)
     - ECO (ns)
   * - ``axi_rready`` output
     - 3.582
     - 3.670
   * - ``axi_bready`` output
     - 2.662
     - 2.549
   * - ``axi_r*``, ``axi_b*`` input setup, worst
     - -0.313 (``axi_rdata[23]``)
     - -0.284 (``axi_rdata[24]``)
   * - R and B input hold at fast, worst
     - 0.661
     - 0.658

The other figures of the table above are the same in both views.

Routing over the block
----------------------

The block routes its signals on Metal1 to Metal5, and the SRAMs block Metal1 to Metal4 over their own area. TopMetal1
carries only the supply straps. The abstract blocks Metal1 to TopMetal1 over the whole outline, so the top may route
only TopMetal2 across the block. It reaches the pins at the edges, on Metal2 and Metal4 at the north and south edges
and on Metal3 at the west edge and the ECO's east edge. The abstract carries the antenna areas of each pin, except
for five inputs that drive nothing inside the block (``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``axi_bresp[0]`` and
``axi_rresp[0]``).

``make abstract_check`` places each revision's abstract as a fixed macro in a top of its own, 50 um inside a larger
die, with a top port facing every signal pin. Global and detailed routing join each port to its pin, and a TopMetal2
grid of 10 um stripes joins the TopMetal1 straps through TopVia2. The check decodes each net's routed wire and passes
only with every pin and port reached, every net in one piece, no violation from the detailed router and a via on every
strap. Both revisions pass: 585 of 585 pins reached, 0 violations, 97 of 97 straps joined (*The LEF abstract in a top
of its own*). ``make abstract_cases`` shows it rejecting an abstract with an obstruction that reaches 2 um past the west
edge over its pin row (141 violations). An obstruction inside the outline over a pin goes unseen, because the router
does not hold a block's obstruction against that block's own pins. The routes are short and straight, and the top was
not taken through DRC or LVS.

Sign-off status
---------------

.. list-table::
   :header-rows: 1

   * - revision and layout
     - sign-off run
     - result
   * - base, commit 84dba6a
     - whole run (*Sign-off of the routed layout*)
     - SIGNOFF PASS, setup +0.049 ns at slow, hold +0.088 ns at fast
   * - base, commit 2e97349 (handed over)
     - whole run
     - SIGNOFF PASS, 30 checks, setup +0.330 ns at slow, hold +0.085 ns at fast
   * - ECO, on the base of commit 2e97349
     - whole run
     - SIGNOFF PASS, 31 checks with the frozen check, setup +0.333 ns at slow, hold +0.085 ns at fast,
       ``axi_rready`` output setup +1.570 ns
   * - base, release run of commit 4d93717 (same layout)
     - ``make signoff``, then ``--release`` (*Release run*)
     - SIGNOFF PASS with the release bars, 31 checks, setup +0.330 ns, hold +0.085 ns
   * - ECO, release run of commit 4d93717 (same layout)
     - ``make signoff``, then ``--release``
     - SIGNOFF PASS with the release bars, 32 checks, setup +0.333 ns, hold +0.085 ns
   * - base, release run of 1.0.1, commit 84fb4ec (same layout)
     - ``make signoff``, then ``--release`` (*Release run of 1.0.1*)
     - SIGNOFF PASS with the release bars, 31 checks, setup +0.330 ns, hold +0.085 ns
   * - ECO, release run of 1.0.1, commit 84fb4ec (same layout)
     - ``make signoff``, then ``--release``
     - SIGNOFF PASS with the release bars, 32 checks, setup +0.333 ns, hold +0.085 ns

DRC (with the extra rules) and LVS on both revisions' GDS are clean: 0 violations, LVS 11 of 11 items, with the
SRAMs as the kit's black boxes. Sign-off's antenna check reads the SRAMs through their LEF views, so ``make signoff``
also runs a stricter copy of the kit's antenna deck on the three shipped GDS (``make antenna_strict``), in which a net
into an SRAM gets no credit from a driver that only a higher metal joins. It found nothing on any of them in all 31
rule categories, and ``make antenna_cases`` shows it rejecting a copy of the base GDS with a Metal4 plate on one SRAM
data input (*Antennas into the SRAMs*). The edited deck is written to a temporary folder outside the repository and
removed after each run; the logs and reports stay in ``build/antenna``.

Open or unchecked
-----------------

- The abstract was routed in a top of its own with short, straight routes from facing ports. Routing over the block on
  TopMetal2, and an obstruction inside the outline over a pin, are not checked, and that top had no DRC or LVS.
- The hand-off SDCs name the reference registers that the hand-off SPEF gives. Sign-off extracts afresh and chose
  other registers near the mean, so port slacks in a top's session can differ from sign-off's by up to about 0.1 ns.
- The views were compared with the block's own flat timing in a wrapper, not inside a real top with its own paths
  and clock tree.
- The stricter antenna deck was not tried on a net that is protected only by a diode of 0.16 um2 or less.
