Implementation of the 137 MHz revisions, release 1.4
====================================================

Release 1.4 lays the base's 1.2 RTL out again from synthesis, with the base's release 1.4 patches, and recovers the
power and area that release 1.1 spent. The work runs in build folders of its own (``make base_final
BASE_BUILD=...``), so the release 1.2 base and ECO revision keep building as they were until the switch.

Choosing among synthesis seeds
------------------------------

Synthesis draws its cells in an order that a seed sets, and the issue loop's slack moved by up to 0.3 ns between
builds of the same RTL (runs r1, x1, r2 and r3 below). Several builds are therefore laid out from seeds 0 to 3 of
the same RTL and settings, and one is kept by a rule fixed before they run:

- A build counts only if sign-off's slack, clock, power, size, placement and routing checks pass on its final
  layout, it meets the three goals (``power_mw`` at most 61.4, ``cell_area_um2`` at most 1,265,180,
  ``synth_cells`` at most 52,655), and the ECO revision made from it meets its budgets and the 3 % limit.
- Of those, the build with the least cost is kept, where cost = power / 61.4 mW + cell area / 1,265,180 um2 -
  setup slack / 7.30 ns. One percent of the power goal, of the area goal and of the period then weigh the same.
- Every figure of the builds not kept is recorded below.
