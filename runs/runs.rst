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

Run times of the last run on eight threads: synthesis about 1 minute, floorplan to detailed placement 27 s, clock
tree 9 s, repair behind the tree 76 s, global routing with repair 44 s, detailed routing 16 s, repair on the
extraction 12 s, final views and extraction 7 s, GDS about 20 s.

A second build of the last run into another folder, from synthesis on, gave byte-identical DEF files at detailed
placement, after the repair behind the tree, and at the end.
