Sign-off of release 1.1
=======================

Release 1.1 is commit 561f21c. It holds the ECO's scripts, its sign-off
configuration ``signoff/mbe_eco1.toml`` and the figures of the sign-off run
``eco1-r1`` in ``runs/signoff.csv`` (``eco-1.rst``). Both runs below were made
on 8 cores with the kit's extra DRC rules left out, as for release 1.0.

Clean checkout of 561f21c
-------------------------

``make signoff`` ran on a clean checkout of 561f21c beside the project's
other checkouts, so the lock check compared both locked limit files. It
rebuilt release 1.0 from the RTL to GDS and its views, signed it off, and
then built release 1.1 on that layout with ``make eco``, its views from the
ECO's own extraction, and signed it off. The 1.0 layout was identical to
that of ``r21``, and the ECO's routed netlist was identical to that of
``eco1-r1``. The verdicts of 1.0 (``build/signoff/signoff-logs/verdicts.txt``):

.. code-block:: text

   signoff         PASS  SIGNOFF PASS mbe: 31 passed; not applicable: frozen, rebuilt, levels
   xcheck          PASS  xcheck: PASS
   scan-flush      PASS  scan-flush: PASS, 8 chains, 8529 flops, 1367 shift cycles
   reports         PASS  CELLS PASS
   check-floorplan PASS  floorplan check: all passed
   views-check     PASS  VIEWS CHECK PASS
   density         PASS  density: PASS

and of 1.1 (``build/signoff/signoff-eco1-logs/verdicts.txt``):

.. code-block:: text

   signoff         PASS  SIGNOFF PASS mbe_eco1: 32 passed; not applicable: rebuilt, levels
   xcheck          PASS  xcheck: PASS
   stall-count     PASS  grep -Fxq 'STALL COUNT PASS' build/stall_count/unit.log
   scan-flush      PASS  scan-flush: PASS, 8 chains, 8586 flops, 1375 shift cycles
   reports         PASS  CELLS PASS
   check-floorplan PASS  floorplan check: all passed
   views-check     PASS  VIEWS CHECK PASS
   density         PASS  density: PASS

The sign-off of ``mbe_eco1`` judged ``[frozen]`` against the rebuilt 1.0
layout (6 of 6 items: placement, pins, pin order, outline and clock tree, with
the cells under ``except``), met every goal (8 items: the die area within
its two bounds, the throughput of 726, and the ECO's own, 0 cells of 1.0
moved and 0 resized, 5 removed of at most 10, 272 added of at most 400 and
420 nets rerouted of at most 1,000), caught its seven planted faults on the ECO's
layout, and compared its figures with the record of ``eco1-r1`` (``record``
19 of 19).

Release run
-----------

``signoff run signoff/mbe_eco1.toml --release`` on the ECO layout of the same
checkout, into its own output folder ``build/signoff/release-eco1``:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        8 of 8 items passed
   PASS  faults       7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS mbe_eco1: 32 passed; not applicable: rebuilt, levels

With the release bars nothing may be open, and ``signoff/pending`` is
empty.

What was not run
----------------

The kit's extra DRC rules ran once on the release 1.1 layout, outside these
runs (``drc-full.rst``). The rtl check rests 129 of 28,348 compare points on
random cycles, as it does for release 1.0. No typical-corner view is handed
off.
