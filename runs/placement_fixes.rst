Placement: scan chains, tie cells, reset and scan enable trees
================================================================

The store buffer went from 32 to 24 entries, which gave 52,834 cells and 9,456 registers at synthesis. On that
netlist the placement flow stopped at scan stitching, tied every constant pin with its own cell, and built the core
reset as a chain. These runs fixed all three at placement, before any later stage was written.

Scan chains
-----------

The stitch stage stopped on the chain limit::

    Error: scan_stitch.tcl, 111 scan_stitch: 9370 flops need chains of 1339, over 1000

The eight scan ports are fixed, and chain 7 holds the 86 flops of ``clk_fabric``, so the 9,370 core flops need ten
chains of 1,000. We keep eight chains and balance the seven core chains. The stage now prints the shortfall and goes
on, and the floorplan check reports each chain against the target. Without a row in ``signoff/pending`` the check
fails; with the row it reports the chains as open::

    FAIL scan_chain_flops: chain 0: 1339 flops on clk_core, over 1000
    Error: check_floorplan.tcl, 272 check_floorplan: 7 faults

    OPEN scan_chain_flops: chain 0: 1339 flops on clk_core, over 1000
    check_floorplan: all targets held but 1 open in signoff/pending

The 1,000-flop figure stays open. Meeting it needs more scan ports or compression, which the interface does not have.

Tie cells
---------

Every register without a reset has its reset pin tied high, and the SRAM test and unused write pins are tied low.
Placement gave each of the 8,201 tied pins its own cell (1,850 low, 6,351 high). The ties are now placed one per pin,
so that each lands beside its load, and then the register pins of each 40 um tile are grouped in runs of eight along
x, each run keeping one tie cell at its middle. SRAM pins keep a tie each: the first run grouped them as well, and the
repair after it split them again because a few SRAM inputs fill a tie cell's capacitance limit (RSZ-9912, 1,726 added).

.. list-table::
   :header-rows: 1

   * - tie cells
     - low
     - high
     - total
   * - one per pin
     - 1,850
     - 6,351
     - 8,201
   * - shared, registers only
     - 1,831
     - 1,367
     - 3,198

Of the 1,831 low ties, 1,818 drive a single SRAM pin. The counts are those of the last layout's detailed
placement (51,347-cell netlist). The high ties drive 6,069 register reset pins, eight at most, and the SRAM delay pins.

Core reset
----------

The synchronized core reset drives 3,374 reset pins. Placement and repair left it as a chain of up to 32 buffers,
mostly ``load_slew`` repeaters of one and four drive strengths, so the reset reached the far registers 6.5 to 6.7 ns
after the clock edge. With ideal clocks recovery passed by only 0.10 to 0.30 ns, which the clock tree's skew would
have taken::

    u_core_reset.u_sync.second$_DFF_PN0_/Q  ...  32 buffers  ...  6.683 ^ u_tracker.whead_ptr[0]$_DFFE_PP0P_/RESET_B
    0.100   slack (MET)

The tree is now designed: the loads are split in halves across the longer side of their bounding box until each group
has eight, every group gets a buffer at its centre, and the buffers are grouped the same way up to the driver. The
synchronizer and its scan bypass move to the middle of the top buffers, so the longest reset wire is halved; only the
asynchronous assertion from ``rst_core_n`` crosses from the west edge. The tree is kept from later repairs, which
otherwise rebuilt it as a chain.

.. list-table::
   :header-rows: 1

   * - core reset, placement, ideal clocks
     - buffers on the latest path
     - latest arrival
     - recovery slack
   * - repair's chain
     - 32
     - 6.68 ns
     - +0.10 ns
   * - designed tree
     - 14
     - 3.31 ns
     - +3.51 ns

The latest reset path is now the one from the ``rst_core_n`` port to the synchronizer in the middle of the band. It
crosses 1.8 mm through 25 small repeaters (3.4 ns) and passed sign-off's recovery check by 0.40 ns at the slow corner.

Scan enable
-----------

Scan enable drives 10,809 scan and clock gate enables and is held constant by case analysis in both modes. It gets
the same designed tree (1,546 buffers in four levels). The repair sees no slew on a constant net, so the first
routed layout still had a 3 mm top wire, which sign-off read at 4.4 ns of slew (limit 2.5 ns)::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst scan_en_tree_3_2/A 4.398 ns (at most 2.507)

Repair at global placement now also cuts wires over 600 um, which put 11 repeaters into the top of the tree.
