Release run
===========

The release run for 1.0 was made on commit 4d93717, from a clean checkout with an empty build folder, on eight
threads. It had two parts.

1. ``make signoff``: synthesis to GDS, the ECO on the base's routed layout, the hand-off views of both revisions,
   the view comparison and its bad input, the floorplan check, the clock report on both layouts, the scan shift
   through the final netlist, the four-state reset check, and ``signoff run`` on both configurations side by side.
   It passed in 5,014 s (83.6 minutes) with a peak of 10.5 GB in one process.
2. ``signoff run signoff/lsu.toml --release`` and ``signoff run signoff/lsu_eco.toml --release``, side by side on
   the same checkout. Both gave SIGNOFF PASS, the base in 1,110 s
   (31 checks) and the ECO in 1,158 s (32 checks with the frozen check), with peaks of 8.6 and 10.9 GB.

A first try of the second part passed ``--release`` together with ``--record`` and stopped at once with SIGNOFF
ERROR, since a release run compares its figures with the record and must not write it. The sign-off runs inside
``make signoff`` had shown the lock check as not applicable, because the checkout stood where the locked limits
could not be found. The checkout was moved beside them, with its build folder unchanged, and the release runs
then compared the lock.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis
     - 30 s
   * - floorplan to detailed placement, with scan stitching
     - 23 s
   * - clock tree
     - 19 s
   * - repair behind the tree
     - 115 s
   * - global routing with repair
     - 107 s
   * - detailed routing
     - 13 s
   * - repair on the extraction, final views, GDS
     - 31 s
   * - ECO stages and GDS
     - 36 s
   * - hand-off views and view comparison of both revisions
     - about 70 s
   * - own checks
     - about 30 s
   * - sign-off of the base, inside make signoff
     - 72.7 minutes (DRC 4,358 s, LVS 1,111 s)
   * - sign-off of the ECO, inside make signoff
     - 74.3 minutes (DRC 4,457 s, LVS 1,175 s, frozen 670 s)

The base's DEF files at the end of the flow and of the ECO are identical to those of the build of commit 2e97349,
so the layouts are the ones signed off before.

Results
-------

The release runs end as follows (from their logs)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1096 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lsu: 31 passed; not applicable: frozen, levels, faults

    PASS  frozen       6 of 6 items passed, 565 s
    PASS  drc          3 of 3 items passed, 1152 s
    SIGNOFF PASS lsu_eco: 32 passed; not applicable: levels, faults

With ``--release`` the DRC check ran 590 rules and left out the kit's extra rules, which the sign-off command does
for a release of over 10,000 cells. The sign-off runs inside ``make signoff`` on the same checkout ran all 862 rules,
the extra ones included, and found 0 violations on both GDS. Every figure of the release runs equals that of the
runs inside ``make signoff``, except the RTL simulation time, and the record check found every recorded figure
within its tolerance.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - verdict with ``--release``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks
   * - setup slack, slow corner
     - +0.330 ns (``u_sb_data.u_drn_check`` read to ``drn_word_q[70]``)
     - +0.333 ns (the same path)
   * - hold slack, fast corner
     - +0.085 ns (``req_addr[22]`` to ``u_req_port.prev_block[16]``)
     - +0.085 ns (the same path)
   * - shift mode, setup at slow and hold at fast
     - +5.872 ns, +0.085 ns
     - +5.872 ns, +0.085 ns
   * - ``axi_rready`` output setup, slow
     - +1.623 ns
     - +1.570 ns
   * - mean ``clk_core`` arrival, slow
     - 1.921 ns
     - 1.923 ns
   * - clock skew; port registers about the mean
     - 0.186 ns; 0.107 ns
     - 0.186 ns; 0.106 ns
   * - static IR drop
     - 1.60 mV (0.134 %)
     - 1.24 mV (0.103 %)
   * - power on the workload, typical corner
     - 65.4 mW (clock 16.5 mW)
     - 65.4 mW
   * - DRC, LVS, antennas
     - 0 violations, 11 of 11, 0 nets
     - 0 violations, 11 of 11, 0 nets
   * - coverage, lines / branches
     - 99.65 % / 99.38 %
     - same netlist
   * - mutants, all / control
     - 100 % / 100 %
     - 100 % / 100 %
   * - ECO changes (frozen check)
     -
     - 0 changes outside the 81 R and B pins; 15 of 73,132 instances moved (own list)
   * - cells at synthesis; registers
     - 52,297; 9,440
     - 52,297; 9,440

Own checks in the same run::

    eco changes: PASS, 15 of 73132 instances changed (limit 2193), no macro moved, 0 port registers in the clock tree
    views slow_1p08V_125C: PASS, 1128 slacks, largest difference setup -0.0155 ns at req_rlist[2], hold -0.0022 ns at ahb_hrdata[22]
    view cases: PASS, the slow view at the fast corner rejected
    check_floorplan: all targets held
    clock_report: insertion delay at most 3.0 ns and skew at most 0.6 ns in every scene
    scan shift: PASS, 8 chains, 1637 core and 1528 fabric shifts, build/lsu/final.v
    reset x: PASS, 15 control outputs known at 304 samples, netlist build/lsu/synth.v

What stays open or unchecked
----------------------------

- The RTL check settles 300 of 31,203 compare points by 20,000 random cycles, not by a proof (the SRAM data inputs
  behind the encoders). The count moves between runs of the check (540 in the run of 2e97349).
- The IR drop is the block's own share, with the supply held at every TopMetal1 strap.
- The stricter antenna deck for nets into the SRAMs was not rerun on the release GDS. The layouts are unchanged
  from those it passed (*Antennas into the SRAMs*), and it was never seen failing on a bad input.
- The abstract was not read by a top-level router.
