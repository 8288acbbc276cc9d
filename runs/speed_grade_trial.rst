Trial of the 150 MHz grade
==========================

The released RTL was synthesized and laid out at 6.67 ns with the grade's constraints (``constraints/lsu_150_func.sdc``
and ``lsu_150_shift.sdc``), in ``build/lsu_150``, with every flow setting of the base. Synthesis gave 53,404 cells
(9,440 registers), against 52,297 at 7.30 ns, and estimated that the clock is missed by 0.10 ns. The trial was read
after the clock tree, after the repair behind it, and at the final stage with the slow extraction, with
``scripts/path_classes.tcl``, which takes the worst path to each endpoint at the slow corner of the functional mode
(5,000 endpoints) and groups them by where they start and end. The base's final layout at 7.30 ns was read the same
way for comparison. Flow runs took 10 minutes on four threads, 7 of them in the repair behind the tree.

Slack by class
--------------

.. list-table::
   :header-rows: 1

   * - class
     - base, 7.30 ns, final (ns)
     - grade, after the tree (ns)
     - grade, after the repair (ns)
     - grade, final (ns)
     - grade, endpoints below 0 at final
   * - issue loop: request register into clock-gate enables and the issue row
     - +0.358
     - -1.687
     - -0.096
     - -1.335
     - 692
   * - freed-ID loop: R and B port registers into the tracker, tags and ROB
     - +0.382
     - -0.300
     - +0.097
     - -0.026
     - 1
   * - ROB internal (head pointers into the read flags)
     - +0.652
     - -0.245
     - +0.188
     - -0.071
     - 2
   * - drain-copy read into ``drn_word_q``
     - +0.335
     - +0.120
     - +0.120
     - +0.209
     - 0
   * - ROB read into ``word_q``
     - +0.528
     - -0.068
     - +0.045
     - +0.089
     - 0
   * - forwarding-copy read into ``fwd_word_q``
     - +0.661
     - +0.024
     - +0.199
     - +0.217
     - 0
   * - SRAM write inputs
     - +0.692
     - -0.276
     - +0.149
     - +0.085
     - 0
   * - request inputs
     - +0.708
     - -0.069
     - +0.281
     - +0.368
     - 0
   * - AXI inputs
     - +1.485
     - +0.504
     - +0.865
     - +0.964
     - 0
   * - AXI outputs
     - +1.592
     - +0.270
     - +0.767
     - +0.725
     - 0
   * - writeback outputs
     - +1.796
     - +1.003
     - +1.042
     - +1.144
     - 0

After the tree the slacks are those before any repair. The repair's figures use placement estimates, and the final
ones the extraction. The final stage of the grade reads -1.335 ns in all (hold +0.099 ns at fast).

What the paths show
-------------------

- The issue loop is the wall, and it is far deeper than the plan's 0.3 ns. Its worst path runs from
  ``u_req_port.entry0[3]`` through the region and forwarding checks to the enable of ``clockgate$_241``, which gates
  tracker registers. Of its 2,197 endpoints, 692 miss at the final stage, nearly all clock-gate enables of the tracker
  (``rcount``, ``rhead_ptr``, ``rnext_valid``, ``wcount``) and those registers' own data inputs.
- On that path the launching register's clock arrives at 2.488 ns and the gate's at 1.866 ns. The gate sits ahead of
  the leaf buffers of its registers, so 0.62 ns of the period goes to skew, 0.10 ns more than on the base's worst
  path (1.995 and 1.483 ns).
- Two ``sg13g2_a22oi_1`` on the path drive 55 and 53 fF at slews of 0.74 and 0.60 ns and take 1.41 ns between them.
  The repair on the extraction read the layout at -0.681 ns, and its incremental global route then left an overflow
  of 1,072 on 129 nets, which the router took round the congestion. The rerouted nets brought the final stage to
  -1.335 ns. On the base the same step took the layout from -0.053 to +0.335 ns.
- The grade's clock tree is later than the base's: 2.166 to 2.284 ns at the tree stage against 1.898 to 2.025 ns, on
  the same 9,374 sinks with 1,687 buffers against 1,643. Each path that crosses it pays the 5 % derates on that much
  more latency.
- The SRAM reads are not short in this trial. The drain-copy read (+0.209 ns) runs from
  ``u_sb_data.u_drn_data_hi.u_macro`` through two inverters that repair put on the wire to ``drn_word_q[62]``, and the
  macro is clocked 0.20 ns after that register (2.398 against 2.197 ns). The register's setup time is 0.338 ns.
- The freed-ID loop and the ROB's head pointers miss by 26 and 71 ps at the final stage.
- The port paths keep at least +0.37 ns under the base's budgets in ns.

Not checked
-----------

- The trial was not taken through sign-off. Its slacks are those of the flow's own timing, which read 34 ps worse than
  sign-off on the base's frozen layout.
- Hold was read only as the flow's worst figure at the fast corner.
