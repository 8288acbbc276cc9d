Closing the 150 MHz grade
=========================

The trial (*Trial of the 150 MHz grade*) left the issue loop at -1.335 ns, the freed-ID loop and the ROB's head
pointers a few tens of ps short, and the SRAM reads passing with the macro clocked after its registers. Each run
below changed one thing for a cause that a path report named, and was read by ``scripts/path_classes.tcl`` at the
final stage with the slow extraction.

SRAM reads at the macro pins
----------------------------

Two stage hooks of the grade (``grade/flow``) make the SRAM reads independent of placement and tree:

- Before the repair after scan stitching, each of the 256 registers behind an SRAM read output moves next to its
  pin, just outside the halo, and the 93 buffers and inverter pairs that the earlier repair put on those nets go.
- After the tree, each macro's read clock ``B_CLK`` moves up its branch until it arrives no later than the earliest
  of its output registers. Six of the ten macros moved one level, and four already arrived earlier.

.. list-table::
   :header-rows: 1

   * - macro
     - ``B_CLK`` after the tree (ns)
     - earliest output register (ns)
     - levels moved
   * - ``u_rob.u_data_hi``
     - 1.679
     - 1.786
     - 1
   * - ``u_rob.u_data_lo``
     - 1.672
     - 1.779
     - 1
   * - ``u_rob.u_desc_hi``
     - 1.797
     - 1.805
     - 0
   * - ``u_rob.u_desc_lo``
     - 1.760
     - 1.791
     - 0
   * - ``u_sb_data.u_drn_check``
     - 1.771
     - 1.780
     - 0
   * - ``u_sb_data.u_drn_data_lo``
     - 1.706
     - 1.801
     - 1
   * - ``u_sb_data.u_drn_data_hi``
     - 1.713
     - 1.804
     - 1
   * - ``u_sb_data.u_fwd_check``
     - 1.691
     - 1.806
     - 1
   * - ``u_sb_data.u_fwd_data_lo``
     - 1.800
     - 1.804
     - 0
   * - ``u_sb_data.u_fwd_data_hi``
     - 1.819
     - 1.829
     - 0

Arrivals are the midpoint of early and late at the slow corner with placement estimates, as the hook reads them.

.. list-table::
   :header-rows: 1

   * - class, final stage
     - trial (ns)
     - SRAM hooks (ns)
   * - drain-copy read
     - +0.209
     - +0.566
   * - ROB read
     - +0.089
     - +0.607
   * - forwarding-copy read
     - +0.217
     - +0.405
   * - SRAM inputs
     - +0.085
     - +0.162
   * - issue loop
     - -1.335
     - -0.579
   * - freed-ID loop
     - -0.026
     - -0.721
   * - whole design
     - -1.335
     - -0.721

The reads gained 0.19 to 0.52 ns and the SRAM inputs did not lose. The loops moved by placement: this run's repair on
the extraction did not break down as the trial's did, and its freed-ID paths from ``u_axi_port.b_skid_valid`` to the
tracker's clock gates run through 55 cells. Both loops are logic that no placement shortens.

Synthesis at high effort
------------------------

Synthesis estimated the released RTL 0.10 ns short at 6.67 ns. At its high effort it gave 49,215 cells in place of
53,404 and an estimate 0.02 ns over the clock. Laid out with the SRAM hooks, the run ended at -0.611 ns, with the
issue loop the worst class and 1,271 endpoints of it below zero. The two runs differ by 0.11 ns in the worst slack
and by far more per class (the freed-ID loop moved from -0.721 to -0.033 ns), which is the spread of placement, so the
higher effort was not kept.
