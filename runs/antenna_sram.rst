Antennas into the SRAMs
=======================

The router's antenna check and sign-off's antenna check read the SRAMs through their LEF views, and the kit's
antenna deck credits a net with a diode wherever a driver joins it, even through a higher metal only. A net into an
SRAM input could therefore break the antenna rule in the GDS while both pass. We ran a stricter copy of the kit's
antenna deck, in which a diode counts only where it is larger than 0.16 um2 and a plain driver gives no credit, over
the merged GDS, where the SRAMs' own gates are present. The copy is made at run time from the kit's deck, as the
sign-off command's notes on IHP describe, and is not kept in the repository.

.. list-table::
   :header-rows: 1

   * - GDS
     - run time
     - peak memory
     - violations
   * - base of commit 84dba6a (15 threads)
     - 1,355 s
     - 4.1 GB
     - 0
   * - base of commit 6a96e92 (4 threads)
     - 1,810 s
     - 4.0 GB
     - 0
   * - ECO made from it (4 threads)
     - 1,704 s
     - 4.0 GB
     - 0
   * - base of commit 2e97349, the signed-off layout (3 threads)
     - 2,214 s
     - 3.8 GB
     - 0
   * - ECO made from it (2 threads)
     - 1,420 s
     - 3.8 GB
     - 0

Each run evaluated all 31 rule categories (Ant.a to Ant.i and the ratio of each layer from Metal1 to TopMetal2) and
wrote no item. Nothing needed a fix. The check was not tried on a GDS with a known antenna fault, so that it fails on
one is not shown here; the categories and layer counts in its log show that it read every layer.

Release layouts in the make flow
--------------------------------

The check now runs in the make flow. ``make antenna_strict`` runs ``scripts/antenna_strict.sh`` on both revisions side
by side, each in its own folder under ``build/antenna`` with ``ANTENNA_THREADS`` threads (4 by default). The script
makes the strict copy of the kit's deck in that folder, and stops if any of its four edits does not change exactly one
line, so that a kit deck of another shape cannot pass unchanged. In the copy a layer's ratio is zero where the net, as
connected up to that layer, holds more than 0.16 um2 of diffusion, and the net-wide diode flag is dropped. A net is
therefore held to the limit without diode (200) on every layer below the one where such diffusion joins it. The run
fails on any item in the report, on a missing or unreadable report, on an error in the log, when the log or the report
lacks one of the 31 rule categories, or when the log shows no polygons read on the front-end layers, Metal1 to Metal5
or Via1 to Via4.

We ran both targets on the GDS of the release layouts, at 4 threads per run and at most two runs at a time. Peak
memory is the resident set that ``/usr/bin/time`` reports.

.. list-table::
   :header-rows: 1

   * - GDS
     - run time
     - peak memory
     - categories
     - violations
   * - base (``build/lsu/lsu.gds``)
     - 1,379 s
     - 4.0 GB
     - 31
     - 0
   * - ECO (``build/lsu_eco/lsu.gds``)
     - 1,324 s
     - 4.0 GB
     - 31
     - 0
   * - base with a Metal4 plate on one SRAM input (bad input)
     - 1,357 s
     - 3.9 GB
     - 31
     - 8

::

    antenna strict: PASS build/lsu_eco/lsu.gds, 31 categories, 0 violations, 1324 s, 3.8 GB
    antenna strict: PASS build/lsu/lsu.gds, 31 categories, 0 violations, 1379 s, 3.8 GB

These lines gave the peak in GiB. The script now prints it in GB, as the table does.

Bad input
~~~~~~~~~

``make antenna_cases`` runs ``tests/cases/antenna_plate.sh`` on the base GDS. It reads the placement of
``u_rob.u_data_hi.u_macro`` from the base DEF and the shape of its data input ``A_DIN[0]`` from the kit's LEF view
(Metal2, on the south edge of the macro, 0.20085 um2 of gate). The router took this net (``net121746``, driven by
``load_slew147548`` about 330 um to the east) up to Metal5 and back down beside the pin. Up to Metal4 the part of the
net on the SRAM therefore holds the SRAM's gates and no driver. The script traces that stub in the GDS from the pin up
to Metal4, checks that it closes within 40 um of the pin and never reaches Metal1, and draws a Metal4 plate of
689.4 um2 (x 10.08 to 142.09 um, y 764.73 to 769.98 um) in the halo below the macro, 0.3 um clear of every other
Metal4 shape. This gives a Metal4 ratio of 3,433 against the limit of 200.

The whole deck ran on the whole plated copy, without clipping, and rejected it::

    antenna strict: FAIL build/antenna/cases/plate.gds, 31 categories, 8 violations, 1357 s, 3.8 GB (Ant.b_Metal4 2,
        Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2)
    antenna cases: PASS, net121746 (u_rob.u_data_hi.u_macro/A_DIN[0], 689.42 um2 of Metal4, ratio 3433 against 200.0)
        rejected by Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2, largest ratio 3454, gates at
        (21.77,783.92;21.9,784.48) inside u_rob.u_data_hi.u_macro

The items are the two input gates of the SRAM on that net (0.0728 and 0.1281 um2, 14 to 16 um inside the macro),
which add up to the gate area of the LEF view. The ratio is cumulative, so every layer from Metal4 up reports it. The
case passes only if every item lies inside that SRAM and carries at least half the plate's ratio, and Ant.b_Metal4 is
among them.

Not checked:

- The kit's own deck was not run on the plated copy, so the difference between the two decks rests on their rules and
  not on a run.
- The bad input covers a stub that floats below the layer where its driver joins. A net held only by a diode of
  0.16 um2 or less was not tried.
