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

Head flags for the issue loop
-----------------------------

The issue loop ran from the request register through the head block's multiplexer into 56 block compares and the
region lookup, and from there into the issue row and the clock-gate enables. Three RTL patches move the compares out
of the cycle: per-entry flags that hold "same thread and block as the head" in the tracker and the tags, the region
table's 16 match bits in flops, shallow compare trees, and a one-hot ID choice (the specification lists them under
*150 MHz grade*). They add 77 registers, so they were reviewed first (*Design review*, section *Review of the 150 MHz
grade changes*) and proven by 53 induction runs (``make grade_proof``). The run kept the SRAM hooks.

.. code-block:: text

    class                       worst ns endpoints  negative  worst path
    request inputs                -0.273       154        72  req_valid -> u_region_table.match[10]$_DFFE_PP0P_/D
    freed-ID loop                 -0.122       940        13  u_axi_port.r_skid[68]$_DFFE_PP_/Q -> clockgate$_242/GATE
    issue loop                    +0.100      1434         0  u_req_port.entry0[108]$_DFFE_PP_/Q -> u_rob.space[2][6]$_DFF_PP1_/D

The issue loop closed, and the compares now hang off the request inputs: ``req_valid`` took 1.74 ns of select logic
before the target multiplexer, then 1.2 ns of compare into the flags. The flags had 0.9 to 1.0 ns to spare after
them, so a hook after the tree gives their clock a chain of buffers. A first try delayed them by 0.25 to 0.30 ns on
the tree's own arrival and reached -0.094 ns, but the clock report then failed (skew 0.628 ns against 0.6) and the
flags arrived 0.43 ns after the mean, where sign-off holds registers on port paths within 0.3 ns of it. The hook now
stops each chain 0.25 ns after the registers' mean arrival, which left the request inputs at -0.144 ns.

Freed-ID loop
-------------

With the issue loop closed, the freed-ID loop ran from the R skid register through the ID lookup, the busy-count
decrement and the pairwise compare into the read entries' next pointers, about 50 cells. A fourth patch frees per ID
from the port registers and precomputes each pair's compare on the registered counts, so that the freed ID only
selects. It adds no register, and the equivalence checker proves the RTL equal to a synthesis of the reviewed
patches (``make grade_restructure``), and rejects a copy with two selects swapped. A SymbiYosys miter of the tracker
alone, two copies from one shared arbitrary state, had not finished after 10 minutes at depth 1 and was stopped; it is
not part of the project.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - request inputs (ns)
     - freed-ID loop (ns)
     - issue loop (ns)
   * - t1
     - freed-ID patch
     - -0.231
     - -0.212
     - +0.028
   * - u1
     - next pointers without clock gates
     - -0.175
     - -0.191
     - -0.059
   * - v1
     - base pins, repair at high effort
     - -0.140
     - -0.061
     - +0.199
   * - w1
     - next pointers' clocks later
     - -0.226
     - -0.067
     - -0.074

In t1, 30 of the 34 freed-ID endpoints below zero were the clock gates of the 32 next pointers, which arrive at their
gate about 0.5 ns before the launching register. Synthesis of the grade keeps those 160 registers off clock gates
(u1), so the paths end at a register with its leaf clock.

Until u1 the grade's pins were placed by the pin placer for the grade's own netlist, and 562 of the 585 lines of its
pin file differed from the base's. From v1 on a hook places every pin from the base's pin file, and the grade's
check compares the two files (its first run on u1's layout failed, as it should). The same run raised the router's
repair to its high effort and had it close every end within reach, as its messages offered (RSZ-9945).

w1 gave the next pointers later clocks as well (they have 3.6 ns to spare after them). Within the 0.25 ns bound it
gained nothing and moved the other classes by placement spread, so it was not kept.

Request-input select
--------------------

A fifth patch compares each flag against the request inputs and, separately, against the target that the
registered candidates give, and picks the one-bit result with ``req_valid`` at the end. It compares the request
against both blocks it can start in, and the region table does the same. It adds no register, and 6,500 to 8,000
cells, most of them the region table's second set of range compares. A miter of the changed modules, from one
shared state that satisfies the request port's invariant, proves both copies reach the same next state and outputs
(``make grade_input_proof``, 73 runs), and rejects a select that ignores entry1. The equivalence checker, given the
whole grade RTL against the reviewed synthesis, ended INCONCLUSIVE after 811 s, which is why this patch has a proof of
its own. That proof checks the invariant and the outputs other than the flags without a bad input of their own; only
one flag run is repeated on the broken copy.

Run z1 (all five patches, v1's flow) met the clock at the final stage. Synthesis gave 68,858 cells.

.. code-block:: text

    class                       worst ns endpoints  negative  worst path
    request inputs                +0.001       201         0  req_addr[7] -> u_region_table.match[4]$_DFFE_PP0P_/D
    freed-ID loop                 +0.111      1023         0  u_axi_port.r_skid_valid$_DFF_PP0_/Q -> u_tracker.g_read[20].next_r[0]$_DFFE_PP_/D
    issue loop                    +0.138      1382         0  u_req_port.entry0[109]$_DFFE_PP_/Q -> u_region_table.match[15]$_DFFE_PP1P_/D

Sign-off's slack check passed on it (42 of 42 items). This is the grade's layout; *Release run of 1.1* gives its
sign-off figures.

.. list-table::
   :header-rows: 1

   * - class, final stage (ns)
     - trial
     - SRAM hooks
     - head flags
     - z1
   * - drain-copy read
     - +0.209
     - +0.566
     - +0.390
     - +0.561
   * - ROB read
     - +0.089
     - +0.607
     - +0.501
     - +0.450
   * - forwarding-copy read
     - +0.217
     - +0.405
     - +0.458
     - +0.513
   * - issue loop
     - -1.335
     - -0.579
     - +0.100
     - +0.138
   * - freed-ID loop
     - -0.026
     - -0.721
     - -0.122
     - +0.111
   * - request inputs
     - +0.37 or more
     - not in the worst 20
     - -0.273
     - +0.001
   * - AXI inputs and outputs
     - +0.37 or more
     - not in the worst 20
     - +0.716, +0.891
     - +0.600, +0.586

The head-flag column is the first run with the patches (p1), before the late clocks; its pins were not yet the
base's. Every figure here is from ``scripts/path_classes.tcl`` at the final stage with the slow extraction.
