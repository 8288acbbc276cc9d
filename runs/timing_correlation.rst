Flow timing against sign-off
============================

The routed layout built from commit 84dba6a passed sign-off with +0.049 ns of setup slack at the slow corner and
+0.088 ns of hold slack at the fast corner (*Sign-off of the routed layout*). Our final stage read +0.31 ns of setup
slack on the same layout, so the margins that repair aims at told us little about the sign-off figure. We timed a copy
of that layout in the flow's own session with several sets of parasitics, to tell the timer, the extraction and the
corner RC apart.

Cause
-----

Sign-off extracts the layout once, with the same rules file and the same via resistances as we do, and writes three
SPEF files that differ only in their ``*C_UNIT`` line: 1.12 pF at the slow corner, 0.88 pF at the fast one and 1 pF at
typical. Every capacitance, ground and coupling, is scaled, and the resistance stays nominal. Our estimates and our
extraction were nominal in every scene.

The timer itself agrees with sign-off. With sign-off's own slow and fast files read into the scenes of our final
stage, the worst slow setup path reads +0.0491 ns (sign-off +0.0495 ns) and the worst fast hold path +0.0885 ns
(sign-off +0.0883 ns), on the same paths. Derates, the SRAM views, slews and the clock reconvergence credit
(0.060 ns on the worst path) are therefore the same in both. On the worst slow setup path the parts add up as
follows:

.. list-table::
   :header-rows: 1

   * - parasitics in our session
     - setup slack, slow
   * - sign-off's slow SPEF (C x 1.12)
     - +0.049 ns
   * - sign-off's typical SPEF (nominal)
     - +0.339 ns
   * - our own extraction, nominal
     - +0.309 ns
   * - our own extraction, C x 1.12
     - +0.016 ns

So the capacitance of the corner is worth 0.29 ns on this path, and the gap we saw was that alone, less 0.03 ns that
our extraction adds over sign-off's.

Our extraction of sign-off's own DEF gives exactly our numbers, so the layout is the same, but our extractor finds
1.5 % more capacitance in total than sign-off's. The difference sits on short nets: the median net has 4 % more, nets
under 2 fF have 13 to 31 % more, and nets over 32 fF agree within 1 %. Neither the coupling reach nor the context
depth of our extraction removes it. It makes our figures pessimistic, by about one picosecond per stage on the worst
path.

One more difference is in the port budgets. They count from a reference register near the mean clock arrival, which
the constraints choose when they are read. Sign-off reads them once per corner with the extracted wires, and for
``clk_core`` it picks ``u_sb_tags.g_entry[3].g_used.mask_r[15]`` at slow and ``u_sb_tags.g_entry[21].g_used.size_r[1]``
at fast. Our session reads them once for all scenes, before there are wires, and picks
``u_tracker.g_read[11].info_r[5]``. This moves port paths by about 20 ps, in slow hold (``req_*`` into
``u_req_port``) and fast setup (``axi_rdata`` into ``u_axi_port.r_port``). Neither of the two sign-off figures is
a port path on this layout. Reading the constraints after the parasitics picked a third register and put the fast
hold figure 13 ps off, so the order was kept.

``report_scenes`` took each slack from the two-decimal text of ``report_checks -format end`` and printed it with
three. Setup and hold at the slow corner were really 0.309 and 0.313 ns, so both showed as 0.310. It also copied
every report into the log.

Fix
---

- ``corner_capacitance`` in the routing settings holds the scale of each corner: slow 1.12, typical 1.0, fast 0.88.
- The estimates of every scene take the platform's layer and wire values with the capacitance of the scene's corner
  (``set_layer_rc`` and ``set_wire_rc`` with ``-corner``). The single scene of the placement stages is the slow one.
- ``extract_layout`` still extracts once. It writes the nominal SPEF under the given name, which serves the typical
  corner and the hand-off, and copies beside it for slow and fast whose ``*C_UNIT`` line carries the scale
  (``final_slow.spef``, ``final_fast.spef``). Each scene reads the file of its corner with ``read_spef -corner``.
- ``report_scenes`` asks ``worst_slack`` for each scene.

``read_spef -name`` with ``define_scene -spef`` would be the newer way to give a scene its parasitics, but the files
must then be read before the scenes are defined, and a second ``define_scene`` with the same name adds a scene rather
than replacing it. The stages define their scenes before they extract, so the older ``-corner`` form is used.

Results
-------

The final stage on the copy of the layout, before and after the fix::

    scene func_slow  setup 0.310  hold 0.310
    scene func_fast  setup 2.320  hold 0.090

    scene func_slow  setup   0.016  hold   0.318
    scene func_fast  setup   2.406  hold   0.090
    scene shift_slow setup   5.886  hold   0.318
    scene shift_fast setup   6.763  hold   0.090

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - flow before
     - flow after
     - after, less sign-off
   * - setup, func, slow
     - +0.049 ns
     - +0.309 ns
     - +0.016 ns
     - -0.034 ns
   * - hold, func, fast
     - +0.088 ns
     - +0.091 ns
     - +0.090 ns
     - +0.002 ns
   * - hold, func, slow
     - +0.340 ns
     - +0.313 ns
     - +0.318 ns
     - -0.023 ns
   * - setup, func, fast
     - +2.368 ns
     - +2.323 ns
     - +2.406 ns
     - +0.038 ns
   * - setup, shift, slow
     - +5.892 ns
     - +5.938 ns
     - +5.886 ns
     - -0.006 ns
   * - hold, shift, fast
     - +0.088 ns
     - +0.091 ns
     - +0.090 ns
     - +0.002 ns

Endpoint by endpoint, against the slacks that sign-off lists for every endpoint:

.. list-table::
   :header-rows: 1

   * - endpoints
     - our slack less sign-off's, median (5 % to 95 %)
   * - 2,592 within 1 ns, setup at slow, before
     - +0.162 ns (+0.098 to +0.231)
   * - the same, after
     - -0.056 ns (-0.079 to -0.004)
   * - the same, sign-off's SPEF in our session
     - 0.000 ns (largest difference 0.024 ns, on port paths)
   * - 23,671 within 1 ns, hold at fast, before
     - +0.007 ns (0.000 to +0.038)
   * - the same, after
     - +0.001 ns (-0.003 to +0.004)

What is open or unchecked
-------------------------

- The worst slow setup path reads 34 ps below sign-off, and near-critical endpoints 56 ps below at the median. This
  is our extractor's extra capacitance on short nets. The error is on the safe side, but 30 ps was the aim.
- The stages before the final one were not rerun on this layout. Placement and repair now see the maximum RC at the
  slow corner, so they will work harder. The setup margins of the repair behind the tree and of the repair on the
  extraction (0.30 ns each) were set to cover that RC and now count it twice.
- The port-budget reference is chosen once for all scenes, as described above.
- The clock report still reads the nominal SPEF in all its scenes.
- The typical corner was not compared, and the shift mode only by its worst figures.
