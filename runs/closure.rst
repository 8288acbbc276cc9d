Closure of the base revision
============================

The frozen base passed sign-off with +0.049 ns of setup slack at the slow corner (*Sign-off of the routed layout*),
too little for the ECO to start from. This record follows the changes that took it to +0.223 ns, each judged on a
full build and on sign-off's ``slack``, ``electrical`` and ``clocks`` checks.

Worst paths of the frozen layout
--------------------------------

On the first routed layouts the worst sign-off paths ran from the R skid register through the tracker's ID match
and the whole (96,88) encode into the ROB write codeword::

    fail setup/func/slow_1p08V_125C: -0.16844 ns (at least 0), u_axi_port.r_skid_valid$_DFF_PP0_/Q to
            u_rob.wr_codeword[93]$_DFFE_PP_/D

Repair brought that path to +0.30 ns in the frozen layout, whose worst paths then ended at clock gate enables::

    slack max setup 0.049464  clockgate$_322/GATE              u_req_port.entry0[11]$_DFFE_PP_/Q
    slack max setup 0.125370  u_tracker.rcount[22]$_DFFE_PP0P_/D  u_req_port.entry0[11]$_DFFE_PP_/Q

Two causes sat in the clock. The launching request register is behind its own clock gate and a buffer tree behind
that gate (2.01 ns of clock arrival), while the capturing gate's clock pin sits ahead of its registers' tree
(1.46 ns). The gate's enable thus lost 0.55 ns against a register-to-register path.

Changes
-------

- RTL, after the freeze and for the report above: the check bits of the read data are formed at the port from both
  the port and the skid register, the descriptor's share is added after the ID match, and both candidate IDs are
  looked up before the port's select. No cycle is added.
- Synthesis puts at most eight registers behind an inferred clock gate, the Liberty fanout limit, so that no tree is
  built behind a gate and its clock pin arrives close to its registers.
- The flow times each scene with its corner's capacitance (*Flow timing against sign-off*). With it, the repair saw
  the paths that sign-off sees, and the margins came down from 0.30 to 0.20 ns.
- Setup repair had stopped 0.2 ns short of its target with 90 % of the core's room free, because its default price
  of area made further steps look dearer than the slack they gained (RSZ-9933). The repair stages now price a percent
  of period at 20 % of area and run the longer rounds (a settings hook in tools/).

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - sign-off setup, slow
     - sign-off hold, fast
     - worst path
     - ``wr_codeword`` worst setup
   * - frozen (84dba6a)
     - +0.049 ns
     - +0.088 ns
     - request register to ``clockgate$_322`` enable
     - +0.30 ns (sign-off)
   * - RTL and gate size changed, nominal flow
     - -0.203 ns
     - not read
     - ``u_cfg_cdc.core_addr[9]`` to ``u_cfg_regs.cfg_rdata[16]``, which our nominal timing read at +0.32 ns
     - +0.24 ns (sign-off, from ``r_port[70]``)
   * - corner capacitance in the flow, margins 0.20 ns
     - not run (own -0.264 ns)
     - not run (own +0.095 ns)
     - ``u_axi_port.b_skid_valid`` to the ``next_r`` gates of the tracker's read entries
     -
   * - repair priced for period (8dd31f0)
     - +0.223 ns
     - +0.0995 ns
     - ``u_req_port.piece`` to ``u_tracker.g_read[25].info_r[2]``
     - +0.88 ns (own)

On the last layout our final stage read +0.209 ns of setup and +0.098 ns of hold, 14 ps and 2 ps under sign-off.
The closest paths are now spread over the request register, the ID choice and the read allocation::

    slack max setup 0.223044  u_tracker.g_read[25].info_r[2]$_DFFE_PP_/D  u_req_port.piece$_DFFE_PP0P_/Q
    slack max setup 0.294676  clockgate$_238/GATE                        u_req_port.entry0[3]$_DFFE_PP_/Q
    slack min hold  0.099522  u_rob.u_desc_hi.u_macro/A_MEN              u_rob.wr_valid$_DFF_PP0_/Q

What limits the slack now is the issue-to-allocation cycle: from the request register through the region check,
the hazard checks and the ID choice, which also takes the IDs that B and last R beats free in the same cycle, into
the enables of the tracker's 32 read entries. It is about 6 ns of logic in one cycle, as the specification's rule
for freed IDs requires. The sign-off figures above are those of ``signoff run --only slack,electrical,clocks``; the
whole sign-off of the rebuilt base is in *Sign-off of the routed layout*.
