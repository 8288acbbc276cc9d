ECO revision: R and B pins on the east edge
===========================================

The ECO revision moves the 81 R and B pins to the east edge, as the *Trial of the pin move* planned, with the R and B
port registers left on their leaves and no cell added. It runs as make stages on the base's final database
(``make eco``, with the base built), and writes its own layout, netlists, parasitics and GDS beside the base's.

Stages
------

The ECO reads the base's ``final.odb`` rather than ``12_route_repair.odb``. Both hold the same layout, but the final
database is the one whose DEF the base sign-off judges and the ECO's frozen check starts from, and its make target
stands for a finished base.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - run time
   * - ``base``
     - extracts the base as the final stage does, and records the slack of the moved ports' paths and the clock leaf
       and arrival of each of the 79 R and B port registers
     - 9.8 s
   * - ``pins``
     - plans and places the pins, moves the port buffers that sat at the old pins, takes the wires off their nets,
       and legalizes the moved cells with every other cell LOCKED
     - 2.9 s
   * - ``route_global``
     - incremental global route of the nets without wires
     - 8.8 s
   * - ``route_detail``
     - detailed routing of those nets, antennas cured with bridges, fill put back in the gaps
     - 9.7 s
   * - ``final``
     - database, DEF, netlists, extraction and reports, with the clocks of the port registers
     - 11.2 s
   * - changed instances
     - the list of changed instances from both DEFs, and its check
     - 35 s

Each stage reruns when the content of its inputs changes. The run times are those of one run on four threads.

Results
-------

The run used the base layout as built by the flow of commit 8dd31f0, and took 1 min 30 s on four threads. The pins
came out at y 158.34 to 391.44 um (R) and 579.18 to 596.82 um (B) on Metal3.

The share of changed instances counts against every instance of the base but fill. Fill carries no function and is
taken out and put back around every cell that the ECO places, so it is listed apart in the list of changed instances.
The kit's cells need no well taps, and the base has none.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - instances changed, without fill (limit 3 %, 2,216 of 73,875)
     -
     - 16 moved (0.02 %)
   * - fill cells taken out and put in, fill cells of another size
     -
     - 20 and 20, 12
   * - clock buffers, clock gates and registers changed
     -
     - 0
   * - clock insertion delay and skew, slow corner (clock report)
     - 2.180 ns, 0.194 ns
     - 2.180 ns, 0.194 ns
   * - wire of the 79 R and B pin nets
     - 18,674 um
     - 33,489 um
   * - R and B inputs, own timing, setup / hold
     - 1.08 / 0.26 ns
     - 1.06 / 0.23 ns
   * - ``axi_rready`` and ``axi_bready``, own timing, setup / hold
     - 1.44 / 0.36 ns
     - 1.33 / 0.25 ns
   * - sign-off setup, func, slow corner
     - +0.223 ns
     - +0.223 ns
   * - sign-off output setup, func, slow corner (``axi_rready``)
     - +1.584 ns
     - +1.467 ns
   * - sign-off hold, fast corner
     - +0.0995 ns
     - +0.0995 ns
   * - detailed route violations, antenna violations
     -
     - 0, 0 (60 jumpers)

The changed instances are listed in ``eco/changed_instances.txt``: the port buffers of 15 R inputs and of
``axi_bready``, each moved beside its pin. Its check passed::

    eco changes: PASS, 16 of 73875 instances changed (limit 2216), no macro moved, 0 port registers in the clock tree

The sign-off command, run on the ECO with the slack, electrical and frozen groups only, passed all three::

    PASS  frozen       6 of 6 items passed, 142 s
    PASS  electrical   19 of 19 items passed, 166 s
    PASS  slack        42 of 42 items passed, 167 s
            pass setup/func/slow_1p08V_125C: 0.22304 ns (at least 0), u_req_port.piece$_DFFE_PP0P_/Q to
            u_tracker.g_read[25].info_r[2]$_DFFE_PP_/D
            pass hold/func/fast_1p32V_m40C: 0.099522 ns (at least 0), u_rob.wr_valid$_DFF_PP0_/Q to
            u_rob.u_desc_hi.u_macro/A_MEN
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=16 nets_rerouted=96

The base figures come from the same slack group run on the base's DEF with the ECO's configuration. The worst
setup and hold paths lie away from the move and read the same in both. The 96 rerouted nets are the 79 pin nets,
the other nets of the 16 moved cells and a few neighbours that the router moved aside.

An earlier run on the base as built before the last flow changes failed the setup check by 0.200 ns on 40 endpoints,
from ``u_axi_port.b_skid_valid`` to a clock gate enable. The base failed it on the same path by the same amount, and
the move cost 0.4 ps there, so the ECO needed no change of its own when the base was rebuilt.

Not run
-------

- The rest of sign-off on the ECO: DRC and LVS on its GDS, routing, antenna, clocks (port skew), equivalence,
  gate-level simulation and power. The GDS was written and its merge passed its own checks.
- A timing repair round: the moved paths keep over 1 ns of setup slack, so the stages hold none.

On the rebuilt base of commit 2e97349, whose clock-gate roots and tree leaves were taken back, the same stages moved
15 of 73,132 instances (the 14 port buffers and one hold cell within reach of an old pin), none in the clock tree, and
the whole sign-off of the ECO passed (*Sign-off of the routed layout*, Rebuilt base and the ECO revision).
