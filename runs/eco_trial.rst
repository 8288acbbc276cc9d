Trial of the pin move
=====================

In the ECO revision the 81 R and B pins (``axi_r*`` and ``axi_b*``: 79 inputs, ``axi_rready`` and ``axi_bready``)
leave the south edge at the east strip for the east edge, where the bus bridge will sit. The inputs then have 3.65 ns
of input delay and the writeback outputs 3.8 ns, which the constraints already set for the base. We tried the move on
a copy of the routed base of commit 0972337 (``final.odb`` and ``final.def``) with the stage scripts in ``eco/``,
before writing them up as make targets. Every timing figure below is our own timing of that copy, extracted as the final
stage extracts, with the slow corner at maximum and the fast corner at minimum capacitance.

Where the data goes
-------------------

.. list-table::
   :header-rows: 1

   * - cells
     - place in the base (um)
   * - 71 R port registers (``u_axi_port.r_port``, ``r_port_valid``)
     - x 2,680 to 3,430, y 26 to 410, median y 181
   * - ``axi_rready`` register
     - (2,501, 374)
   * - six B port registers (``u_axi_port.b_port``, ``b_port_valid``) and the ``axi_bready`` register
     - x 3,315 to 3,386, y 574 to 594
   * - store-buffer tags, drain control
     - x 2,640 to 3,365, y 229 to 622, and y 180 to 340 along the south
   * - tracker, ROB
     - tracker from x 1,450 eastwards, ROB at the west end
   * - east strips
     - x 3,387 to 3,664, no macros, and density caps only until detailed placement

The R data goes from its port registers west into the tracker's ID match and the ROB, and the hub sits between those
registers and the east edge. So the R pins belong at the south end of the east edge and the B pins near y 590 um.
Routing at the east end of the band was light in the base: 17 % of the Metal3 tracks, 9 % of Metal4 and 4 % of Metal5
carried wire.

Pin plan
--------

- Each pin aims at the mean height of the registers behind it, found through buffers (the driving register for an
  output). The two unread inputs, ``axi_rresp[0]`` and ``axi_bresp[0]``, aim at their group's mean.
- Pins sit on the Metal3 tracks of the east edge, a group at a time with 10 um between groups, at least a set number
  of tracks apart. The heights nearest to the aims are found by pooling neighbours that would cross.
- Pins stay 10 um inside the band between the macro rows, so the lowest R pin is at y 158.34 um although some R port
  registers sit lower, in the south east strip.
- A port buffer within 40 um of its old pin follows the pin, so that its net does not run back to the south edge.
  That moved 16 cells: 12 R input buffers, three delay cells on R inputs and the output buffer of ``axi_bready``. Only
  these cells were legalized, with the fill beside them taken out and every other cell LOCKED, and the fill was put
  back after detailed routing.
- The nets of the moved pins and cells lost their wires and were routed again by an incremental global route and
  detailed routing. Other wires stayed, but for a few that the router moved aside (96 nets were rerouted in all).

Variants
--------

All variants ran on the same copy. Wire is that of the 79 R and B pin nets. Overflow is the count that the incremental
global route reported before it moved neighbouring global routes aside.

.. list-table::
   :header-rows: 1

   * - layout
     - R pins, y (um)
     - B pins, y (um)
     - pin net wire
     - overflow
     - R and B inputs, setup / hold
     - outputs, setup / hold
   * - base copy (south edge)
     -
     -
     - 20,929 um
     -
     - 1.78 / 0.11 ns
     - 1.58 / 0.30 ns
   * - bus order, centred on the band, 4 tracks
     - 391 to 512
     - 522 to 534
     - 46,183 um
     - 0
     - 1.77 / 0.12 ns
     - 1.49 / 0.19 ns
   * - register aims, 4 tracks
     - 158 to 411
     - 577 to 596
     - 34,504 um
     - 18
     - 1.75 / 0.10 ns
     - 1.51 / 0.20 ns
   * - register aims, 6 tracks
     - 158 to 412
     - 575 to 596
     - 36,049 um
     - 0
     - 1.74 / 0.09 ns
     - 1.48 / 0.19 ns

The paths from the R and B port registers kept their slack (setup 0.16 ns, hold 0.14 ns). The worst setup slack of
the whole layout at the slow corner reads -0.190 ns before and after every variant, on paths that the move does not
reach. The worst hold slack at the fast corner stayed at 0.096 ns, except with 6 tracks, where an R input path set it
at 0.089 ns.

With register aims and 6 tracks, the 23,903 setup endpoints compare as follows against the base copy:

- No endpoint outside the moved paths went below 0.05 ns, and the count of failing endpoints (4) and the TNS
  (-0.56 ns) did not change.
- Of the endpoints with under 0.5 ns of setup slack, none lost more than 10 ps, the resolution of the reports. The
  largest losses, 0.20 ns, were on drain write-data paths with over 2 ns to spare, whose wires now run beside the new
  R wires.
- Hold lost at most 20 ps at endpoints with under 0.3 ns of hold slack.

Routing at the east end of the band rose to 18 % of Metal3, 9 % of Metal4 and 7 % of Metal5. In the south east strip
Metal5 went from 6 % to 12 % and Metal4 fell from 21 % to 15 %, as the old pin wires left it. The hub west of
x 3,387 um changed by no more than 0.1 point on any layer. Detailed routing ended with no violation, and 27 of the new
nets broke the antenna rule until the router bridged them with 61 jumpers.

Other findings
--------------

- The router's own antenna cure put 18 diodes on the new nets and refilled the gaps around them with fill that held
  seven ``sg13g2_decap_4`` cells, which can break Metal1 spacing after routing. With bridges alone it added no cell.
- On the layout of the commit before the RTL change, the R port registers sat 1,800 um west of the pins. A first try
  there placed the pins in bus order from y 420 um. One drain-copy net beside the new wires gained 32 fF, and its path
  lost 94 ps, which took the worst setup slack of that layout from 0.31 to 0.27 ns. Aiming each pin at its registers
  keeps the new wires short and out of the band's middle.

Decision
--------

- The R and B port registers stay where they are, on their leaves. Every budget closes without a new buffer, so the
  ECO moves the 81 pins and the 16 port buffers at them, and nothing else.
- Pins aim at their registers, 6 tracks (2.52 um) apart, which routes without overflow for 1,545 um more pin wire
  than 4 tracks.
- The router cures antennas on the new nets with bridges only.
- The ECO runs from the base's final database. No change to the base flow is needed.
