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
