Sign-off from a clean checkout
==============================

``make signoff`` ran in a clone of main with ``build`` a plain folder inside the clone, as in a clean checkout,
with the lock beside it. It checks three changes, none of which touches the RTL, the constraints, the flow or a
layout:

- the strict antenna deck writes its edited copy of the kit's deck to a temporary folder outside the repository
  (under ``TMPDIR``, or ``/tmp``) and removes it after the run, and only its log, report and run time go to
  ``build/antenna``;
- the grade's pin comparison is a target of its own, ``grade_pins``, whose command text is not echoed, so the log
  shows only its verdict;
- each line of the shadow-write proofs of the base and the grade reads "proven" for an invariant and "rejected" for
  a broken copy, and names the proof.

Checks of the changes on their own
----------------------------------

In a second clone at commit 035930b, the grade's layout with the reset-status ECO was built from synthesis
(``make status_grade``, then ``make grade_views``), and on it:

- ``make grade_pins`` gave ``pins: PASS, the grade's 585 signal pins are the base's (doc/pins_base.csv)``; a copy of
  the pin file with one pin moved by 0.84 um gave ``pins: FAIL, ... differs from doc/pins_base.csv (lines
  differing: 1)`` and a missing file ``pins: FAIL, no pin file ...``, each with make's exit 2;
- the strict deck on the grade's GDS, with its result folder inside the clone, gave ``antenna strict: PASS
  build/lsu_150_status/lsu.gds, 31 categories, 0 violations, 2316 s, 4.8 GB`` and left no folder in ``/tmp``; with
  ``TMPDIR`` inside the repository the script stopped with ``antenna strict: FAIL ..., the deck's folder ... lies
  inside the repository, where no copy of the kit's deck may go`` and exit 1, before copying the deck.

Both shadow-write proofs ran on their own first (grade 77 s, base 85 s), each with both invariants proven and its
three broken copies rejected.

Whole run
---------

The clone was made at commit 035930b. The first steps of ``make signoff`` (the base's layout with the reset-status
ECO, then the grade's flow up to the repair behind the clock tree) ran there and were stopped; the clone was then
moved to commit 2418ab3, which holds the three changes, and ``make signoff`` started. A stage reruns when the
content of its inputs changes and none of the three changes feeds a stage, so the base's stages did not run again
and the grade's flow went on from global routing. Every other step, and every sign-off run, ran in this run.

The project's own steps before the sign-off runs all passed: the grade's DEF before the ECO against run r7's
(``build/lsu_150/final.def: OK``) and its changed sum rejected, equivalence of both mended final netlists with their
mended RTL (EQUIVALENT, exit 0, twice), the ECO revision's change list (5 of 73,319 instances), the hand-off views
with their SDCs read afresh and the three bad SDCs rejected, the view check of both modes and its bad case, the
abstract routed in a top for all three layouts and its blocked case, the floorplan and scan targets, the clock
reports, scan shift through the three final netlists and the four-state reset check. The grade's pins gave::

    pins: PASS, the grade's 585 signal pins are the base's (doc/pins_base.csv)

The three sign-off runs, with the lock and the record compared::

    build/lsu_base_status/logs/signoff.log:SIGNOFF PASS lsu: 31 passed; not applicable: frozen, levels, faults
    build/lsu_eco/logs/signoff.log:SIGNOFF PASS lsu_eco: 32 passed; not applicable: levels, faults
    build/lsu_150_status/logs/signoff.log:SIGNOFF PASS lsu_150: 31 passed; not applicable: frozen, levels, faults

Each record check passed 20 of 20 items, and these figures equal those of *Sign-off with the start-up poll* (setup
+0.100, +0.100 and +0.086 ns; hold +0.093, +0.086 and +0.108 ns; power 55.04, 55.04 and 67.61 mW; 48,557, 48,557
and 59,106 cells). Bench 16 of 16, gate-level runs 24 of 24, coverage, mutants, power, IR drop, LVS 11 of 11 and DRC
with the kit's extra rules (6,309, 6,339 and 6,945 s) passed on all three, with goals 10 of 10, 10 of 10 and 9 of 9.

The RTL proofs of the base and the grade passed with every broken copy rejected, among them::

    shadow write proof: PASS, both invariants proven and the three broken copies rejected

and the tracker simulation with its two failing cases rejected. The strict antenna deck, with its results in
``build/antenna`` inside the clone, gave::

    antenna strict: PASS build/lsu_base_status/lsu.gds, 31 categories, 0 violations, 1971 s, 4.3 GB
    antenna strict: PASS build/lsu_eco/lsu.gds, 31 categories, 0 violations, 1911 s, 4.2 GB
    antenna strict: PASS build/lsu_150_status/lsu.gds, 31 categories, 0 violations, 2307 s, 4.9 GB
    antenna cases: PASS, net12392 (u_rob.u_data_hi.u_macro/A_DIN[16], 693.97 um2 of Metal4, ratio 3455 against 200.0) rejected by Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2, largest ratio 3493, ...

and left no folder in ``/tmp``.

``make signoff`` ended with exit 0 after 4 h 25 min (15,879 s), with at most two sign-off runs at once. ``free``,
read six times during the run, showed 19 to 37 of the machine's 47 GB in use.

Lines of the log that hold FAIL or NOT-EQUIVALENT on a passing run are the own checks' verdicts on their bad inputs,
each followed by the line of its case: ``abstract blocked: FAIL`` (then ``abstract cases: PASS``), ``views
slow_view_at_fast: FAIL`` inside ``view cases: PASS``, ``tracker x: FAIL`` inside ``case release_1_2_both: rejected
as expected``, and the equivalence verdict of the swapped freed-ID select (then ``restructure case: PASS``).

CI: ``.ci/run`` on a clean clone of commit 98d4522 with an empty HOME passed (exit 0, 1,691 s), beside the grade's
sign-off run.

Not run here: the release run (``signoff run --release`` on the three configurations).
