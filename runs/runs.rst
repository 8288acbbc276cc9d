Runs
====

Each row is one run of the flow that decided something; its record is named in the last column by the first word of its title. Setup is the worst
slack at the slow corner and hold the worst at the fast corner. Where sign-off timed the layout, its figures are
given, else our own. Overflow counts global-route edges over the full capacity; the routes of every run kept to it,
with some tens of edges over the adjusted capacity by one track each. DRC is the detailed router's count at the end.
Area is the cell and macro area that the design reports, without fill.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - setup
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - flow as handed over
     - 52,834 cells
     - scan stitching, stopped on the chain limit
     -
     -
     -
     -
     -
     -
     - *Placement*
   * - chains balanced, ties shared, reset and scan enable trees
     - 52,834 cells
     - detailed placement, ideal clocks
     - +0.09 ns
     - 0
     -
     - 0
     -
     - 1,970,999 um2
     - *Placement*
   * - clock trees, repair, routing, GDS
     - 51,347 cells
     - sign-off timing
     - -0.168 ns (sign-off)
     - -1.09 ns
     - +0.039 ns
     - 0
     - 0
     - 2,037,504 um2
     - *Clock tree*, *Routing*
   * - wire-length repair, 0.30 ns margins, repair on extraction
     - 51,347 cells
     - sign-off timing
     - -0.132 ns (sign-off)
     - -2.39 ns
     - +0.047 ns
     - 0
     - 0
     - 2,056,860 um2
     - *Routing*
   * - LEF via resistance, port buffers kept
     - 51,347 cells
     - sign-off timing
     - +0.017 ns (sign-off)
     - 0
     - +0.084 ns
     - 0
     - 0
     - 2,066,268 um2
     - *Routing*
   * - tree nets renamed apart from their buffers
     - 51,347 cells
     - whole sign-off
     - +0.049 ns (sign-off)
     - 0
     - +0.088 ns
     - 0
     - 0
     - 2,069,153 um2
     - *Sign-off*
   * - fixed 4:1 outline, RTL after freeze, at most eight registers per clock gate
     - 52,307 cells
     - sign-off timing
     - -0.203 ns (sign-off)
     - -0.55 ns
     - not read
     - 0
     - 0
     - not kept
     - *Closure*
   * - corner capacitance in the flow, 0.20 ns margins
     - 52,307 cells
     - final views
     - -0.264 ns (own)
     - not kept
     - +0.095 ns (own)
     - 0
     - 0
     - not kept
     - *Flow timing*, *Closure*
   * - repair priced for period
     - 52,307 cells
     - sign-off timing
     - +0.223 ns (sign-off)
     - 0
     - +0.0995 ns
     - 0
     - 0
     - 2,078,250 um2
     - *Closure*
   * - clock-gate roots and tree leaves taken back, base
     - 52,307 cells
     - whole sign-off
     - +0.330 ns (sign-off)
     - 0
     - +0.085 ns
     - 0
     - 0
     - 2,060,881 um2
     - *Area*, *Sign-off*
   * - ECO: R and B pins on the east edge
     - 52,307 cells
     - whole sign-off
     - +0.333 ns (sign-off)
     - 0
     - +0.085 ns
     - 0
     - 0
     - 2,060,881 um2
     - *Trial*, *ECO*, *Sign-off*
   * - release run of 1.0, base and ECO, from a clean checkout
     - 52,307 cells
     - whole sign-off and ``--release``
     - +0.330 / +0.333 ns (sign-off)
     - 0
     - +0.085 / +0.085 ns
     - 0
     - 0
     - 2,060,881 um2
     - *Release*, *Timing views*
   * - release run of 1.0.1, base and ECO, from a clean checkout
     - 52,307 cells
     - whole sign-off and ``--release``
     - +0.330 / +0.333 ns (sign-off)
     - 0
     - +0.085 / +0.085 ns
     - 0
     - 0
     - 2,060,881 um2
     - *Release run of 1.0.1*
   * - 150 MHz grade trial: released RTL and base flow at 6.67 ns
     - 53,404 cells
     - final, flow timing
     - -1.335 ns
     - -376 ns
     - +0.099 ns
     - 0
     - 0
     - 2,097,537 um2
     - *Trial of the 150 MHz grade*
   * - 150 MHz grade, SRAM reads at the macro pins (x1)
     - 53,404 cells
     - final, flow timing
     - -0.721 ns
     - -104.7 ns
     - +0.10 ns
     - 0
     - 0
     - 2,115,108 um2
     - *Closing the 150 MHz grade*
   * - 150 MHz grade, head-flag patches (p1)
     - 56,002 cells
     - final, flow timing
     - -0.273 ns
     - -11.4 ns
     - +0.10 ns
     - 0
     - 0
     - 2,074,792 um2
     - *Closing the 150 MHz grade*
   * - 150 MHz grade, freed-ID patch, base pins, repair at high effort (v1)
     - 60,687 cells
     - final, flow timing
     - -0.140 ns
     - -2.9 ns
     - +0.09 ns
     - 0
     - 0
     - 2,193,288 um2
     - *Closing the 150 MHz grade*
   * - 150 MHz grade, request-input select (z1)
     - 68,858 cells
     - final, flow timing
     - +0.001 ns
     - 0
     - +0.10 ns
     - 0
     - 0
     - 2,285,674 um2
     - *Closing the 150 MHz grade*
   * - release run of 1.1: base, ECO and 150 MHz grade
     - 52,297 / 52,297 / 68,848 cells
     - whole sign-off and ``--release``
     - +0.330 / +0.333 / +0.122 ns (sign-off)
     - 0
     - +0.085 / +0.085 / +0.094 ns
     - 0
     - 0
     - 2,060,881 / 2,285,674 um2 (base and grade)
     - *Release run of 1.1*
   * - 1.2 functional ECO of the base on its 1.1 layout, and the ECO revision's pin move from it (fx6)
     - 52,655 cells (synthesis of the 1.2 RTL); 1,095 instances added to the layout
     - whole sign-off, both revisions
     - +0.164 / +0.164 ns (sign-off)
     - 0
     - +0.087 / +0.087 ns
     - 0
     - 0
     - 1,267,910 um2 of cells
     - *Functional ECO of release 1.2*
   * - 1.2 functional ECO of the base with scan pins kept and start repeaters open to repair (fx9), and the ECO
       revision from it
     - 52,655 cells (synthesis of the 1.2 RTL); 1,060 instances added, resized or moved in the layout
     - ``--record`` on every check but DRC, LVS, RTL equivalence and gate-level simulation, both revisions
     - +0.260 / +0.261 ns (sign-off)
     - 0
     - +0.087 / +0.087 ns
     - 0
     - 0
     - 2,072,858 um2
     - *Functional ECO of release 1.2*
   * - 1.2 functional ECO of the 150 MHz grade, three attempts (g1 to g3), not shipped
     - 172 to 244 patch cells; 2,445 / 2,236 / 2,971 instances changed (limit 2,862)
     - path classes at the final stage, own slow extraction
     - -2.187 / -0.958 / -0.864 ns (own)
     - not read; 1,368 / 1,979 / 1,962 endpoints below 0
     - not read
     - not read
     - not read
     - not read
     - *Functional ECO of release 1.2*
   * - release run of 1.2: base and ECO with the functional ECO, 150 MHz grade at release 1.1
     - 52,655 / 52,655 / 68,848 cells
     - whole sign-off and ``--release``
     - +0.260 / +0.261 / +0.122 ns (sign-off)
     - 0
     - +0.087 / +0.087 / +0.094 ns
     - 0
     - 0
     - 2,072,858 / 2,072,858 / 2,285,674 um2
     - *Release run of 1.2*
   * - 150 MHz grade from its 1.2 RTL with the release 1.1 flow (n1), next pointers' clocks later (n2), R port and
       skid gates up the tree (n3)
     - 70,160 cells
     - sign-off slack and clocks; n3 also power, layout, function and logic
     - -0.129 / +0.008 / +0.182 ns (sign-off)
     - not read
     - +0.116 / +0.107 / +0.110 ns
     - not read
     - 0 (n3)
     - 1,439,509 um2 of cells (n3)
     - *Implementation of the 150 MHz grade, release 1.3*
   * - grade recovery steps r1 to r6: synthesis at high effort, power recovery, the two compare-once forms, ROB flag
       groups, shadow write
     - 55,063 to 65,301 cells
     - sign-off slack, clocks, power and layout (r2, r3: path classes only)
     - +0.033 to +0.253 ns (sign-off); r2, r3 -0.114 / -0.146 ns (own)
     - not read
     - +0.067 to +0.106 ns
     - not read
     - 0
     - 1,385,700 to 1,459,900 um2 of cells
     - *Implementation of the 150 MHz grade, release 1.3*
   * - grade layout of release 1.3 (r7): all three recovery patches, four synthesis seeds, power recovery
     - 59,104 cells
     - sign-off function, logic, slack, clocks, power, electrical and layout; DRC, LVS, antenna and IR not run
     - +0.086 ns (sign-off)
     - not read
     - +0.108 ns
     - not read
     - 0
     - 1,430,400 um2 of cells
     - *Implementation of the 150 MHz grade, release 1.3*
   * - grade's whole sign-off on r7's layout after the switch, with ``--record``
     - 59,104 cells
     - whole sign-off (DRC with the kit's extra rules, LVS, antenna, IR)
     - +0.086 ns (sign-off)
     - 0
     - +0.108 ns
     - 0
     - 0
     - 1,430,400 um2 of cells
     - *Implementation of the 150 MHz grade, release 1.3*
   * - release run of 1.3: base and ECO as in release 1.2, 150 MHz grade at its 1.3 layout (r7)
     - 52,655 / 52,655 / 59,104 cells
     - whole sign-off and ``--release``
     - +0.260 / +0.261 / +0.086 ns (sign-off)
     - 0
     - +0.087 / +0.087 / +0.108 ns
     - 0
     - 0
     - 1,265,200 / 1,265,200 / 1,430,400 um2 of cells
     - *Release run of 1.3*
   * - base 1.4 reference (ref): the 1.2 RTL from synthesis, the base's flow unchanged, pins from the pin file
     - 52,655 cells
     - sign-off slack, clocks, power, size, placement and routing
     - +0.125 ns (sign-off)
     - 0
     - +0.086 ns
     - not read
     - 0
     - 1,301,800 um2 of cells
     - *Implementation of the 137 MHz revisions, release 1.4*
   * - base 1.4 r1: ref at high synthesis effort
     - 48,007 cells
     - as ref
     - +0.151 ns (sign-off)
     - 0
     - +0.105 ns
     - not read
     - 0
     - 1,247,600 um2 of cells
     - *Implementation of the 137 MHz revisions, release 1.4*
   * - base 1.4 r2 and p2: r1 with the three RTL patches, p2 also with power recovery
     - 48,555 cells
     - as ref
     - -0.083 / -0.088 ns (sign-off)
     - not read
     - +0.099 ns
     - not read
     - 0
     - 1,256,600 um2 of cells
     - *Implementation of the 137 MHz revisions, release 1.4*
   * - base 1.4 r3 and p3 (seed 0, kept): r2 with repair at high effort, p3 also with power recovery
     - 48,555 cells
     - as ref; ECO revision from p3 also frozen
     - +0.058 / +0.057 ns (sign-off)
     - 0
     - +0.093 ns (ECO +0.086 ns)
     - not read
     - 0
     - 1,257,200 um2 of cells
     - *Implementation of the 137 MHz revisions, release 1.4*
   * - base 1.4 seeds 1 to 3 of p3's flow
     - 50,110 / 49,571 / 49,207 cells
     - as ref
     - +0.326 / -0.036 / +0.052 ns (sign-off)
     - not read
     - +0.110 / +0.098 / +0.102 ns
     - not read
     - 0
     - 1,294,200 / 1,300,700 / 1,289,300 um2 of cells
     - *Implementation of the 137 MHz revisions, release 1.4*
   * - base and ECO revision of release 1.4 after the switch (p3 with the closing repair), whole sign-off with
       ``--record``
     - 48,555 cells
     - whole sign-off (DRC with the kit's extra rules, LVS, antenna, IR)
     - +0.100 / +0.100 ns (sign-off)
     - 0
     - +0.093 / +0.086 ns
     - 0
     - 0
     - 1,257,200 um2 of cells
     - *Implementation of the 137 MHz revisions, release 1.4*
   * - reset-status ECO on the base's 1.4 layout: two tie cells on the reset pins of the fabric side's
       synchronizer of the core reset status, incremental global and detailed route
     - 48,557 cells
     - final, GDS
     - +0.035 ns
     - 0
     - +0.105 ns
     - 0
     - 0
     - 2,064,907 um2
     - *Reset-status ECO*
   * - reset-status ECO on the grade's run r7
     - 59,106 cells
     - final, GDS
     - +0.094 ns (6.67 ns)
     - 0
     - +0.110 ns
     - 0
     - 0
     - 2,238,048 um2
     - *Reset-status ECO*
   * - whole sign-off of the mended layouts in ``make signoff`` (base and ECO revision; grade)
     - 48,557 / 59,106 cells
     - whole sign-off (DRC with the kit's extra rules, LVS, antenna, IR): base and ECO SIGNOFF PASS, grade FAIL on
       its record item, bench-dependent items open
     - +0.100 / +0.100 / +0.086 ns (sign-off)
     - 0
     - +0.093 / +0.086 / +0.108 ns
     - 0
     - 0
     - 1,257,225 / 1,430,400 um2 of cells
     - *Reset-status ECO*
   * - whole sign-off of the mended layouts in ``make signoff`` with the start-up poll and ``--record`` (base and ECO
       revision; grade)
     - 48,557 / 59,106 cells
     - whole sign-off (DRC with the kit's extra rules, LVS, antenna, IR): SIGNOFF PASS on all three
     - +0.100 / +0.100 / +0.086 ns (sign-off)
     - 0
     - +0.093 / +0.086 / +0.108 ns
     - 0
     - 0
     - 1,257,225 / 1,430,366 um2 of cells
     - *Sign-off with the start-up poll*
   * - whole sign-off in ``make signoff`` from a clone with ``build`` inside it, lock and record compared (base and
       ECO revision; grade)
     - 48,557 / 59,106 cells
     - whole sign-off (DRC with the kit's extra rules, LVS, antenna, IR): SIGNOFF PASS on all three
     - +0.100 / +0.100 / +0.086 ns (sign-off)
     - 0
     - +0.093 / +0.086 / +0.108 ns
     - 0
     - 0
     - 1,257,225 / 1,430,366 um2 of cells
     - *Sign-off from a clean checkout*

The release runs of 1.2 and 1.3 rebuilt the layouts of the fx9 row with identical DEF files, the release run of 1.3
rebuilt r7's with an identical DEF file, and the record of 1.2 gives its stage
times. Run times of the base run before it on eight threads: synthesis 30 s, floorplan to detailed placement about
25 s, clock tree 24 s, repair behind the tree 149 s, global routing with repair 121 s, detailed routing 15 s, repair on the
extraction and its routing 13 s, final views and extraction 7 s, GDS about 20 s. The ECO's stages take about
1.5 minutes, the hand-off views about 40 s for both revisions.

A second build of the last run into another folder, from synthesis on, gave byte-identical DEF files at detailed
placement, after the repair behind the tree, and at the end.
