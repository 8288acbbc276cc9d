Release notes
=============

Changes on main after release 1.3
---------------------------------

Main holds two changes that no release has shipped yet. The base and the ECO revision are laid out again from
synthesis of the base's 1.2 RTL with three patches of release 1.4 (run record *Implementation of the 137 MHz
revisions, release 1.4*), and all three configurations take the reset-status mend below (run record *Reset-status
ECO*). ``make signoff`` on main gave SIGNOFF PASS on the base, the ECO revision and the 150 MHz grade (run record
*Sign-off with the start-up poll*). The release run has not been made.

Changes
~~~~~~~

- ``STATUS`` bit 0 and the ERROR answer of core-side registers are right from the first AHB transfer after a fabric
  release, whichever reset is released first. The fabric side's synchronizer of the core reset status has no reset
  and samples the core's status while the slave is held in reset; before, it was cleared to "running" and read 0 at
  fabric edges 3 and 4 after a fabric release with the core still in reset (*Load-store unit specification*,
  *Clocks and resets* and *RTL freeze*; *Design review*, row RS1).
- The change is made on the routed layouts of the base and of the 150 MHz grade by an ECO that ties the reset pins
  of the synchronizer's two registers high, with a tie cell of its own beside each (2 cells added in each layout,
  no other cell moved). The ECO revision's pin move runs again from the mended base. Ports, pins, outline, clock
  tree and port budgets are unchanged.
- The testbench and model are the locked copies. The testbench's AHB master starts the first transfer after a fabric
  release at the third edge, its run ``reset_both`` releases the fabric 600 ns ahead of the core, and its start-up
  polls ``STATUS`` until bit 0 reads 0 before the first core-side access. The model gives an AR and its data check to
  the later of two loads of one word when the earlier, forwarded, load writes back before any read data (*Design
  review*, rows RS3 and RS4).

Known limits
~~~~~~~~~~~~

- The core side's synchronizer of the fabric reset status keeps its clear to "running". Nothing at a port follows
  from it (row RS2), which rests on reading the RTL.

Release 1.3
-----------

Release 1.3 lays the 150 MHz grade out again from its 1.2 RTL and recovers its power and area. The grade now carries
the 1.2 change (a full read tracker takes the entry that frees in its issue cycle) in its own RTL and passes the
locked 1.2 testbench, which closes review findings O1 and V4 for it. The base and the ECO revision are those of
release 1.2: their RTL, patches, scripts and settings are unchanged, and their layouts rebuild to the DEF files of
release 1.2.

The release run was ``make signoff`` from a clean checkout of commit 62f728e, followed by ``signoff run --release`` on
``signoff/lsu.toml``, ``signoff/lsu_eco.toml`` and ``signoff/lsu_150.toml`` (*Release run of 1.3*). ``make signoff``
ended with exit 0 after 2 h 41 min; every step passed, and its sign-off runs, with the kit's extra DRC rules, gave
SIGNOFF PASS on all three configurations. The strict antenna deck found no violation on the three shipped GDS. All
three ``--release`` runs gave SIGNOFF PASS with signoff/pending empty and every figure equal to the record: the base
and the ECO revision at +0.260 and +0.261 ns setup and +0.087 ns hold as in release 1.2, the grade at +0.086 ns setup
(6.67 ns) and +0.108 ns hold. The base's and the ECO revision's final DEF files matched those of release 1.2 byte for
byte, and the grade's matched that of its run of record (run r7).

Changes
~~~~~~~

- The grade's RTL is the 1.2 RTL with the grade's patches in their 1.2 form (``grade/rtl``, ``fix/rtl``) and three
  recovery patches (``grade/recovery``): the request-input select compares once, with the pop's block below
  resolved late; the ROB's slot flags are written in groups of eight under one enable; and the shadow table is
  written one cycle later from registers, with the pending write merged into an apply copy of that cycle
  (*Load-store unit specification*, section *150 MHz grade*). Each recovery patch has a proof that a broken copy
  fails, and the shadow-write patch was reviewed (*Design review*, rows SW1 to SW11).
- The grade's layout is made from synthesis (``make grade_final``): synthesis at high effort in four builds from
  different seeds, the next pointers' clocks 0.30 ns later than the balanced tree, the R port and skid registers'
  clock gates moved up the tree, and power recovery on the routed layout with the SRAM input repeaters kept and hold
  repaired at the fast corner of both modes.
- Against the release 1.1 layout that release 1.2 shipped: 59,104 cells in place of 68,848 (-14.2 %), 67.2 mW in
  place of 81.5 mW (-17.6 %), 1.430 mm2 of cells in place of 1.478 (-3.2 %) and 7.04 m of wire in place of 7.72 m
  (-8.8 %). The grade's configuration has the goals ``synth_cells`` at most 60,000 and ``power_mw`` at most 72.3,
  and ``bench_full_read_rate_pct`` at least 99.
- ``make signoff`` builds the grade from synthesis, runs its allocation and recovery proofs, and compares the base's
  and the ECO revision's final DEF files with those of release 1.2 (``fix/shipped_defs.sha256``).
- The grade's release 1.1 testbench copy and its ECO rules are removed; release 1.2 still builds from its commit.

Known limits
~~~~~~~~~~~~

- The grade's worst setup slack is +0.086 ns at 6.67 ns, against +0.122 ns in release 1.1; the request-input class
  is its closest (+0.094 ns on the project's extraction).
- The next pointers are not gated again (review finding P3): their enables still come out of the issue decision.
- Review findings F11 (the base's ``rdec`` is X in four-state simulation when an idle ``axi_rid`` is X) and F8 (the
  grade's proofs assume the match bits equal a lookup in every state) are open; neither changes two-state behaviour.
- The base's freed-ID loop has 0.196 ns less slack at the final stage than in release 1.1 (+0.186 against +0.382 ns).


Release 1.2
-----------

Release 1.2 makes a read take the entry that frees in its issue cycle when all 32 read entries are valid, so that
32 entries sustain one read a cycle at a read round trip of 32 cycles (*Load-store unit specification*, *Reads and
the tracker* and *Issue stalls*; review finding O1). The change was made by a functional ECO on the routed release
1.1 layout of the base, and the ECO revision's pin move was run again from the changed base. The 150 MHz grade ships
its release 1.1 layout, RTL and testbench: its ECO was proven equal to its 1.2 RTL but did not close at 6.67 ns.

The release run was ``make signoff`` from a clean checkout of commit 92acd5b, followed by ``signoff run --release`` on
``signoff/lsu.toml``, ``signoff/lsu_eco.toml`` and ``signoff/lsu_150.toml`` (*Release run of 1.2*). ``make signoff`` ended with exit 0 after 3 h 21 min, every step passed and its sign-off runs, with the kit's extra DRC rules, gave SIGNOFF PASS on all three configurations; the strict antenna deck found no violation on the three shipped GDS. All
three ``--release`` runs gave SIGNOFF PASS with signoff/pending empty and every figure equal to the record: the base
and the ECO revision at +0.260 and +0.261 ns setup and +0.087 ns hold, the grade at +0.122 ns (6.67 ns) and +0.094 ns
as in release 1.1. The rebuilt release 1.1 layouts of the base and the grade matched the DEF files that release 1.1
signed off, byte for byte.

Changes
~~~~~~~

- RTL: ``fix/rtl/lsu.patch`` on the released RTL, applied by make to a copy in ``build/lsu_fix/rtl``; ``design.json``
  names it. ``rd_full`` counts the entry being freed, the entry's registers, list and busy count take the
  allocation and the free at one edge, and a freeing entry that was its ID's only one, re-taken by that ID, starts a
  new one-entry list (review finding E2).
- Testbench: three new phases within the twelve runs: ``workload,full_reads`` (32 reads outstanding at an exact
  32-cycle round trip, checked each cycle, ``FIGURE full_read_rate_pct``), ``regions,apply_cases`` (review finding
  V13, with an oracle for the copy edge) and ``latency,id_choice`` (the grade's surviving ID-choice mutant and the
  write busy count of ID 14). The goal ``bench_full_read_rate_pct`` >= 99 is in the base and ECO configurations.
- Layout of the base: 350 patch cells found on the routed netlist from register names, proven equal to a synthesis
  of the 1.2 RTL at every register by ABC's ``cec`` and in scan shift to the start layout; 1,060 of 73,132 instances
  added, resized or moved, no register, clock gate, clock buffer, macro or pin changed (``fix/changed_instances.txt``).
  The ECO revision: the same 15 instances moved and 81 pins as in release 1.1 (``eco/changed_instances.txt``).
- ``make signoff`` rebuilds the release 1.1 layouts of the base and the grade, compares their DEF files with those
  that release 1.1 signed off, makes the ECOs and the hand-off views of the shipped layouts, runs the strict antenna
  deck on all three shipped GDS one at a time, and runs at most two sign-off runs at once.

Known limits
~~~~~~~~~~~~

- The 150 MHz grade keeps O1 and V4 (*Design review*) and the ID-choice mutant that survives its release 1.1
  testbench. Its best ECO attempt reached -0.958 ns worst setup within the change limit (run record *Functional ECO
  of release 1.2*).
- Review finding F11 (the base's ``rdec`` is X in four-state simulation when an idle ``axi_rid`` is X) and F8 (the
  grade's proofs assume the match bits equal a lookup in every state) are open; neither changes two-state behaviour.
- The base's freed-ID loop has 0.196 ns less slack at the final stage than in release 1.1 (+0.186 against +0.382 ns).

Release 1.1
-----------

Release 1.1 adds the 150 MHz grade ``lsu_150``: the base revision with ``clk_core`` at 6.67 ns, the base's outline,
pins, macros and port budgets in ns, built from the released RTL with five patches and signed off as a third
configuration. The two 137 MHz revisions are unchanged. Their RTL, constraints and stage scripts are those of
release 1.0.1, and both rebuild to DEF files identical to those of release 1.0.

The release run was ``make signoff`` from a clean checkout of commit 1b3ff3c, followed by ``signoff run
--release`` on ``signoff/lsu.toml``, ``signoff/lsu_eco.toml`` and ``signoff/lsu_150.toml`` (*Release run of 1.1*).
All three configurations gave SIGNOFF PASS with the release bars, with signoff/pending empty and every figure equal
to the record. Inside ``make signoff`` the base and the grade gave SIGNOFF PASS with the kit's extra DRC rules, and
the ECO's run was stopped by the out-of-memory killer, since three sign-off runs at once did not fit in the machine.
That run was made again alone on the same build and passed. ``make signoff`` now runs the grade's sign-off after the
other two.

Changes
~~~~~~~

- The grade's RTL is the released RTL with five patches kept in ``grade/rtl`` and applied by make to a copy in
  ``build/lsu_150`` (*Load-store unit specification*, section *150 MHz grade*). The first three add head-match flags
  and were reviewed before use (*Design review*, section *Review of the 150 MHz grade changes*); the last two change
  only logic between the same registers and are proven equal to the patches before them.
- The grade's flow is the base's with hooks: SRAM output registers at the macro pins and each SRAM read clock no
  later than its registers, late clocks for the head-match flags within 0.25 ns of the mean, every pin at the base's
  place, the read entries' next pointers kept off clock gates in synthesis, and repair at the router's high effort.
- ``make signoff`` builds and signs off all three configurations, with the grade's hand-off views, its own checks
  (floorplan, clocks, scan shift, four-state reset, hand-off SDCs, views, abstract, pins against the base's) and its
  RTL proofs. The grade's sign-off follows the base and ECO runs, and the strict antenna deck runs one GDS at a time
  beside them.
- CI places the grade and runs sign-off's early checks and the floorplan targets on it.

Known limits
~~~~~~~~~~~~

- One mutant survives the locked testbench on the grade's RTL, and the review found two apply cases that no released
  run reaches. The specification lists them with the runs that would catch them. The testbench is not extended.
- Review finding V4 (X on the idle AR ID after an early apply) and O1 (a full read tracker stalls for a cycle when an
  entry frees, against the model-checking section) are open (*Design review*).
- The strict antenna deck runs on the two 137 MHz GDS only; the grade's GDS passes sign-off's antenna check.
- The grade has 68,848 cells against 60,000 planned (at most 90,000 allowed), and 56.7 % utilization at the floorplan
  in the base's outline.


Release 1.0.1
-------------

Release 1.0.1 is release 1.0 with hand-off views that stand alone and more checks of them. The layouts, the RTL, the
constraints and the flow are those of release 1.0, and both revisions rebuild to DEF files identical to those of
release 1.0.

The release run was ``make signoff`` from a clean checkout of commit 84fb4ec, followed by ``signoff run
signoff/lsu.toml --release`` and ``signoff run signoff/lsu_eco.toml --release``. Both revisions gave SIGNOFF PASS with
the release bars, with signoff/pending empty and every figure equal to the record (*Release run of 1.0.1*). The
sign-off runs inside ``make signoff`` ran the kit's extra DRC rules, which ``--release`` leaves out at this size, and
both GDS were clean.

Changes
~~~~~~~

- Each hand-off folder holds the SDC of each mode at each corner (``lsu_func_<corner>.sdc``,
  ``lsu_shift_<corner>.sdc``), generated from the committed constraints with the reference register of each clock
  written out by name. They source nothing, and ``make handoff_sdc_check`` reads each one in a fresh timing session
  with only the hand-off netlist and SPEF. The integration notes list the registers (*Integration of the load-store
  unit*, Port budgets). The hand-off no longer holds copies of the committed constraints, which source the sign-off
  environment's script.
- Liberty views of the shift mode (``lsu_shift_<corner>.lib``) are written beside the functional ones, each corner in
  a session of its own, and the view comparison covers both modes.
- ``make abstract_check`` places each revision's LEF abstract in a top of its own, routes every signal pin to a top
  port and joins the TopMetal1 straps with a TopMetal2 grid (*The LEF abstract in a top of its own*).
- ``make antenna_strict`` runs the stricter antenna deck for nets into the SRAMs on both GDS, beside the sign-off runs
  (*Antennas into the SRAMs*).
- Each new check is seen failing on a bad input: three bad SDCs, an abstract with a blocked pin row, and a GDS with a
  plate on an SRAM input.
- The README shows the floorplan (``doc/layout_floorplan.png``), and the routed pictures stay in ``doc/``.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - verdict with ``--release``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks
   * - setup slack, slow corner
     - +0.330 ns
     - +0.333 ns
   * - hold slack, fast corner
     - +0.085 ns
     - +0.085 ns
   * - hand-off SDCs read afresh, worst functional setup at slow
     - +0.335 ns
     - +0.338 ns
   * - views against the layout, largest difference, both modes
     - 15.5 ps worse (setup, ``req_rlist[2]``)
     - the same
   * - abstract in a top: pins reached, violations, straps joined
     - 585 of 585, 0, 97 of 97
     - 585 of 585, 0, 97 of 97
   * - strict antenna deck
     - 0 violations in 31 categories
     - 0 violations in 31 categories
   * - DRC and LVS
     - clean
     - clean

Block size
~~~~~~~~~~

The requirements estimate the block at about 30,000 cells. The first synthesis of the full RTL gave 52,834 cells with
24 store-buffer entries and 55,944 with 32 (*Store-buffer size*), because the region table (shadow and active copies,
1,920 flops), the read tracker and the store-buffer tags hold most of the 9,456 registers, and every register takes
a flop with a reset pin. The store buffer was set to 24 entries, the size nearest 30,000 cells, and the specification
derives the outline from that synthesis (*Load-store unit specification*, Store buffer and Floorplan). The limits plan
60,000 cells (``cells = 60000``, which allows up to 1.5 times that at synthesis), and the release's 52,297 cells at
synthesis are 87 % of it. The area record (*Area added behind synthesis*) books only the growth from the synthesized
netlist to the routed layout, from 894,633 to 1,261,470 um2 of standard cells. The release notes of 1.0 wrongly cited
it for the difference from the estimate.

Known limits
~~~~~~~~~~~~

- Sign-off's RTL check settles 300 of 31,203 compare points by random cycles, not by a proof, as in release 1.0.
- The flow-to-sign-off gap is 34 ps on the frozen layout, against an aim of 30 ps, on the safe side.
- The hand-off SDCs name the reference registers that the hand-off SPEF gives. Sign-off extracts afresh and chose
  other registers near the mean, so a top's port slacks can differ from sign-off's by up to about 0.1 ns.
- The abstract was routed in a top of its own with short, straight routes. Routing over the block on TopMetal2, an
  obstruction inside the outline over a pin, and DRC or LVS of that top are not checked.
- The views were compared with the block's flat timing in a wrapper, not inside a real top.
- The IR drop figure is the block's own share. The SRAMs' fast view is at -55 C.
- ``scan_out`` shows the last flop of each chain outside shift, and its value there is free.

Release 1.0
-----------

Release 1.0 is the ``lsu`` block, the load-store unit of the four-thread RV32 core, hardened flat in IHP SG13G2 at
137 MHz and handed over in two revisions. The base revision has the AXI R and B pins on the south edge. The ECO
revision is made by a scripted change on the base's routed layout and has them on the east edge, under the tighter
budgets on ``wb_*`` outputs (3.8 ns) and R and B inputs (3.65 ns). Both revisions have the same netlist, placement
and clock tree.

The release run was ``make signoff`` from a clean checkout of commit 4d93717, followed by ``signoff run
signoff/lsu.toml --release`` and ``signoff run signoff/lsu_eco.toml --release``. Both revisions gave SIGNOFF PASS
with the release bars and with signoff/pending empty (*Release run*). With ``--release`` the DRC check leaves out the
kit's extra rules for a design of this size. The sign-off runs inside ``make signoff`` on the same checkout ran
them, and both GDS were clean.

Contents
~~~~~~~~

- The RTL in Verilog (23 modules, frozen, with the two changes since the freeze listed in the specification), the
  reference model, the self-checking testbench with its 12 runs, and the Murphi models of the protocol.
- The specification, the interface document, the design review, the integration notes and the run records.
- Constraints for the functional and scan shift modes.
- The flow from synthesis to GDS, one script per stage with a checkpoint each, and the ECO's stages on the base's
  routed database with the generated list of changed instances.
- The sign-off configurations of both revisions, with the locked limits and the ECO's own limits and frozen table.
- The project's own checks: floorplan and scan targets, scan shift through every chain, the four-state reset check,
  the clock report, the ECO change list, and the timing views against the flat layout.
- The committed pin placement of both revisions and the ECO's list of changed instances, each rebuilt and compared
  at sign-off.

``make handoff`` builds, for each revision, the routed database, GDS, LEF abstract, Liberty views and SPEF at the
slow, typical and fast corners, the final netlist with and without supplies, the SDC of each mode, the pin placement
and the limits. Netlists, databases, GDS, SPEF and logs are built and never committed.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - verdict with ``--release``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks
   * - setup slack, slow corner
     - +0.330 ns
     - +0.333 ns
   * - hold slack, fast corner
     - +0.085 ns
     - +0.085 ns
   * - ECO changes
     -
     - 15 of 73,132 instances moved (0.02 %), none added, removed or resized; no clock buffer, gate or flop changed
   * - DRC and LVS
     - clean
     - clean

The README's table gives every target of the requirements against these figures.

Changes since the sign-off of commit 2e97349
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The design, constraints and flow are those of commit 2e97349. Two hand-off changes followed, and the release run
covers both.

- The LEF abstract marks ``clk_core`` and ``clk_fabric`` as ``USE CLOCK``. They were written as signals before.
- ``make view_check`` compares each revision's Liberty views with its flat layout at every port and corner, and
  ``make view_cases`` shows it rejecting the slow view read at the fast corner. Both run in ``make signoff``.

Known limits
~~~~~~~~~~~~

- Sign-off's RTL check settles 300 of 31,203 compare points (the SRAM data inputs behind the ECC encoders) by 20,000
  random cycles, not by a proof. The netlist check against synthesis is a full proof.
- Our flow's last timing reads the worst slow setup path 34 ps worse than sign-off on the frozen layout, against an
  aim of 30 ps, because our extraction finds about 1.5 % more capacitance on short nets (*Flow timing against
  sign-off*). The error is on the safe side.
- The abstract has not been read by a top-level router, and no top grid has been joined to the TopMetal1 straps.
- The hand-off constraints find the reference register for the port budgets through a script of the sign-off
  environment. A top without it must name its own reference register. The registers that sign-off chose in the
  release run are listed in the integration notes (*Integration of the load-store unit*, Port budgets).
- The Liberty views cover the functional mode only, and their delay arcs are without OCV derates, which the top
  applies. They read port slacks up to 15.5 ps worse than the flat layout, and never more than 5 ps better.
- The IR drop figure is the block's own share, with the supply held at every TopMetal1 strap. The top's grid takes
  the rest of the 3 % limit.
- The SRAMs' fast view is at -55 C, against -40 C for the standard cells, as the kit provides.
- The stricter antenna deck for nets into the SRAMs found nothing on either GDS, but it was not seen failing on a bad
  input.
- The block has 52,297 cells at synthesis (9,440 registers), against the estimate of about 30,000 in the
  requirements. Release 1.0.1 corrects the reference that these notes gave for the difference (see there).
- The store buffer has 24 entries, the low end of the accepted 24 to 32, which the throughput measurement shows is
  enough for one store per cycle (*Store-buffer size*).
- ``scan_out`` shows the last flop of each chain outside shift, and its value there is free.
