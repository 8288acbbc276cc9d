The LEF abstract in a top of its own
====================================

Until this run, no router had read the hand-off LEF abstract of either revision. ``make abstract_check`` places each
revision's abstract as a fixed macro in a top of its own, joins its supply straps to a top grid, routes every signal
from a top port to its block pin and checks the result (``scripts/check_abstract.tcl``, run by
``scripts/check_abstract.sh``).

The top
-------

- The die is 3,774.72 x 1,024.38 um. The block sits 50.40 um from the east and west edges and 52.92 um from the north
  and south edges. Both margins are whole numbers of tracks and rows, so every block pin stays on a top track.
- The top netlist is generated from the ports of the revision's hand-off netlist. It has one port for each of the 585
  signal pins of the abstract, on a net of the same name. The run stops if an abstract pin has no port.
- Each top port lies on the die edge that faces its block pin, on the same layer and track and with the same shape.
  The run stops if a port is not on its edge and track.
- VDD and VSS of the block are joined by a pdngen macro grid of horizontal TopMetal2 stripes, 10 um wide, at 100.8 um
  for each net, with the kit's TopVia2 rule on every crossing with a strap of the same net.
- Signals are routed on Metal2 to Metal5 by global and detailed routing, with 4 threads.

The check
---------

The check passes only if all of these hold:

- Every block pin and every top port is reached. The routed shapes of each net are decoded from its wire in the
  database, segments and via metal alike. Shapes on one layer join where they overlap or abut, and the metal of one
  via joins its layers. A port is reached where a wire touches its shape, and a block pin where its shape lies in the
  same piece as the port. Every net must also be in one piece.
- The detailed router leaves no violation. Its last count in the log and the entries of its report must agree.
- Every TopMetal1 strap of the block holds the centre of at least one TopMetal1 to TopMetal2 via of its own net.

A run that stops, a figure that is missing or a report entry that cannot be parsed fails the check.

Results
-------

.. list-table::
   :header-rows: 1

   * - revision
     - pins per edge (W, E, S, N)
     - pins and ports reached
     - nets in one piece
     - violations
     - straps joined
     - run time
   * - base
     - 108, 0, 274, 203
     - 585 and 585 of 585
     - 585
     - 0
     - 97 of 97
     - 0.2 s
   * - ECO
     - 108, 81, 193, 203
     - 585 and 585 of 585
     - 585
     - 0
     - 97 of 97
     - 0.3 s

::

    abstract lsu: PASS, 585 of 585 pins and 585 of 585 ports reached, 585 nets whole, 0 violations, 97 of 97 TopMetal1 straps joined, 0.2 s
    abstract lsu_eco: PASS, 585 of 585 pins and 585 of 585 ports reached, 585 nets whole, 0 violations, 97 of 97 TopMetal1 straps joined, 0.3 s

The routes run straight from port to pin, with 30,686 um of wire on the base and 30,481 um on the ECO. The router's
antenna repair changed the layer of 3 nets with jumpers, which gives the 10 vias of each top, and the antenna check
after routing found no violation. The grid has 9 stripes for each net and 873 vias of five
cuts, at least one on each of the 48 VDD and 49 VSS straps. Run times are wall time of the whole tool run.

Blocked abstract
----------------

``make abstract_cases`` copies the base abstract into ``build/abstract/cases`` and adds a Metal3 obstruction over the
west edge that reaches 2 um past the outline, across the way into all 108 west pins. The check rejects it::

    abstract blocked: FAIL, 585 of 585 pins and 585 of 585 ports reached, 585 nets whole, 141 violations, 97 of 97
    TopMetal1 straps joined, 1.2 s; violation: Short scan_in[7] u_lsu Metal3 (49.7750, 212.4200); ...

The router still reaches every pin, but only through the obstruction, and each such wire is a short. We first put
the obstruction inside the outline only, over the west pin shapes, and that copy passed. The router does not hold an
obstruction of a block against that block's own pins, which is also how it reaches every pin through the
whole-outline obstruction of the abstract.

Not checked
-----------

- An obstruction inside the outline that covers a pin goes unseen, for the reason above.
- The ports face their pins, so the routes are 50 um long and straight. Routing over the block (TopMetal2 only) and
  pins reached from other directions are not tried.
- The grid is checked for its vias on the straps, not for DRC. Its vias land inside the TopMetal1 obstruction of the
  abstract, and no rule deck ran on the top.
- The top has no supply ports, timing, IR drop, LVS or GDS.
