Clock tree: designed trunk against the tree builder
====================================================

The plan builds ``clk_core`` from a designed trunk: placed buffers on a wide, double-spaced rule running east down the
band, with leaf trees hung from taps. We built that trunk and measured it against one call of the tree builder over
the whole clock, both on the same detailed placement (51,347-cell netlist).

Trunk as built
--------------

- A root buffer at the west edge and two repeaters carry the clock 1.8 mm to the middle of the band.
- A binary trunk of ``sg13g2_buf_16`` cells along the middle of the band splits three times, so eight taps sit at the
  middles of eight 453 um slices, all at the same depth and wire length. Trunk nets got a rule of double width and
  spacing.
- Every register, clock gate and SRAM clock pin joined the tap of its slice (338 to 948 sinks a tap), and the tree
  builder built the leaf trees with ``-clk_nets`` on the tap nets.
- A balancing step put delay buffers ahead of the taps whose last sink came early.

What it gave
------------

With only the tap nets listed, each leaf tree was balanced through its clock gates, but the nets behind the gates got
no buffers. Of the 1,353 gates, 393 drive registers spread over more than 100 um and 45 over more than 400 um (up to
990 um), so gated registers saw clock slews up to 1.39 ns::

    [INFO CTS-0901]  Latency 1072.1 - 1253.4 ps, skew 181.2 ps, largest slew at a register 1391.0 ps, wire 56271 um

Listing the gated nets as well gave them trees and slews under 85 ps, but the tree builder then does not balance
them against the tap they hang from. Within one tap the registers then spread over up to 0.72 ns, and balancing the
taps could not remove that::

    tap clock_trunk_011_leaves: 1569 sinks, 1.689 to 2.406 ns

.. list-table::
   :header-rows: 1

   * - slow corner, placement
     - insertion delay
     - spread of late arrivals, registers and SRAM pins
     - largest register clock slew
   * - trunk, tap nets only
     - 2.61 ns
     - 0.29 ns
     - 1.39 ns
   * - trunk, tap and gated nets
     - 2.50 ns
     - 0.81 ns
     - 0.08 ns
   * - tree builder, whole clock
     - 1.79 ns
     - 0.11 ns
     - 0.11 ns

Decision
--------

The flow uses one call of the tree builder over each clock, with leaf clusters of eight, a skew bound of 0.30 ns and
double spacing on the upper half of the levels. It balances the gated branches, and its insertion delay of 1.8 to
1.9 ns at the slow corner is well under the 3.0 ns that the trunk was meant to secure. The specification's Clocking
section still describes the trunk. The trunk would need a tree of its own for each scattered clock gate, balanced
against its tap, before it can compete, and that is left open.

On the routed layout the clock report reads, with extracted wires:

.. code-block:: text

    mode   corner     earliest     latest  insertion       skew  verdict
    func   slow          1.653      1.826      1.917      0.173  pass
    func   typical       1.096      1.206      1.267      0.110  pass
    func   fast          0.773      0.845      0.888      0.072  pass
    shift  slow          1.653      1.826      1.917      0.173  pass
    shift  typical       1.096      1.206      1.267      0.110  pass
    shift  fast          0.773      0.845      0.888      0.072  pass

The report was seen to fail once, with its limits set under the measured figures::

    func   slow          1.564      1.740      1.827      0.177  FAIL, insertion delay over 1.5 ns, skew over 0.15 ns
    Error: clock_report.tcl, 91 clock_report: 2 of 6 scenes over the limits of 1.5 ns insertion delay and 0.15 ns skew

Its first version read every scene alike, because ``get_property`` on a pin gives the extremes over all scenes. A
guard against two scenes with the same figures caught that; the report now reads each sink's arrival scene by scene.
