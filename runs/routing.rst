Routing and the setup gap to sign-off
=======================================

The stages behind placement were added in one pass: the clock tree, repair of setup and hold at the slow and fast
corners of both modes together, global routing with repair and antenna diodes, detailed routing on Metal2 to Metal5
with Metal1 for pin access, fill cells, the final views with extraction, and the GDS. Global routing keeps back 0.65 of
Metal2, 0.5 of Metal3 and 0.15 above it; placement keeps its own lighter settings. Every layout in this record routed
with no violation left, in under 20 s of detailed routing, and the full flow from synthesis to GDS takes 5 to 6
minutes on eight threads.

First routed layout
-------------------

Our own timing of the first routed layout, with the platform's extraction rules, met every scene: setup +0.10 ns at
the slow corner and hold +0.06 ns at the fast one. Sign-off's timing and electrical checks did not::

    FAIL  slack        41 of 42 items passed, 181 s
            fail setup/func/slow_1p08V_125C: -0.16844 ns (at least 0), u_axi_port.r_skid_valid$_DFF_PP0_/Q to
            u_rob.wr_codeword[93]$_DFFE_PP_/D; 29 of 20701 endpoints miss, by 1.094 ns in all
    FAIL  electrical   15 of 19 items passed, 180 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst scan_en_tree_3_2/A 4.398 ns (at most 2.507)

Sign-off times the slow corner with the maximum RC, about 11 % over nominal, so the worst path read 0.27 ns worse
than in our extraction. The path itself is the read beat's ID match and check-bit encode in one cycle, from the R skid
register through 30 cells to the ROB write codeword (see the RTL note below). One ``sg13g2_nand2_1`` on it drives
111 fF at 1.03 ns of slew and takes 0.86 ns; the repair on global routes had seen less wire there.

The scan enable slew is explained in the placement record: the repair sees no slew on a constant net.

Fixes
-----

- Repair at global placement cuts wires over 600 um, which also covers the constant scan enable tree.
- Repair behind the tree and on global routes aims at 0.30 ns of setup slack. It reached 0.12 ns behind the tree and
  0.29 ns on global routes, but the extracted layout still read +0.03 ns, so the margin alone did not close the gap.
- A last stage repairs on the extracted layout: it extracts, repairs setup with 0.30 ns of margin and hold with
  0.05 ns, legalizes, and routes the changed nets again. On the first layout it resized 133 cells, the extracted
  setup slack went from +0.03 to +0.16 ns, and detailed routing ended with no violation.

With these, sign-off still missed, on another path, and one port had lost its buffer::

    fail setup/func/slow_1p08V_125C: -0.13165 ns (at least 0), u_tracker.rvalid[3]$_DFFE_PP0P_/Q to
    u_tracker.rnext_valid[4]$_DFFE_PP0P_/D; 53 of 20701 endpoints miss, by 2.39 ns in all
    fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_rdata[40]

Our extracted slack was +0.16 ns there, so the gap had stayed near 0.29 ns. Sign-off extracts with the resistance of
one via cut as the technology LEF gives it (20 ohm on Via1 to Via4), while the platform's estimate values take 2 ohm
and our extraction took the rules' own. The port buffer of ``axi_rdata[40]`` had been rebuilt by the wire-length
repair into plain buffers, which the next setup repair took out, leaving the R port register straight on its pin.

- Estimates and our extraction now use the LEF's via resistances.
- Port buffers are kept from later repairs once they are placed.

.. list-table::
   :header-rows: 1

   * - layout
     - own extraction, setup / hold
     - sign-off setup, slow
     - sign-off hold
     - endpoints missing
   * - first routed
     - +0.10 / +0.06 ns
     - -0.168 ns
     - +0.039 ns
     - 29
   * - margins and repair on extraction
     - +0.16 / +0.10 ns
     - -0.132 ns
     - +0.047 ns
     - 53
   * - via resistance, port buffers kept
     - +0.34 / +0.08 ns
     - +0.017 ns
     - +0.084 ns
     - 0

Sign-off's slack and electrical groups then passed (42 and 19 items). The setup slack of 0.017 ns at the slow corner
is thin: our own extraction still reads 0.32 ns better than sign-off, so the margin we repair to does not foretell the
sign-off figure, and the next netlist change may miss again.

RTL note
--------

On the first layouts the worst setup paths at sign-off ran from ``u_axi_port.r_skid_valid`` through the tracker's ID match into the SEC-DED
encode of ``u_rob.wr_codeword[*]``, about 30 cells and 6.8 ns of data path at the slow corner. The other close paths
end at the enables of clock gates (``clockgate$_328/GATE`` and its neighbours), whose clock pins sit earlier in the
tree than the registers they gate. The RTL is frozen for this work, so both are reported rather than changed.
