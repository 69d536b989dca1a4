Sign-off of release 1.7
=======================

Release 1.7 is one layout closed at a ``clk`` period of 8 ns and signed off
in two grades, at 100 MHz by ``signoff/mbe.toml`` and at 125 MHz by
``signoff/mbe125.toml`` (``grade125-1.rst``). The runs below were made with
the kit's extra DRC rules left out, as for the earlier releases; the whole
deck ran on the same layout (``drc-full.rst``, ``drc-full-m3``: 862 rules,
no marker).

Record runs
-----------

``signoff run signoff/mbe.toml -D results=build/flow/m3/... -j 7 --record
--out build/signoff/m3-record`` and the same with ``signoff/mbe125.toml``
into ``m3-125-record``, side by side, on flow run ``m3``:

.. code-block:: text

   SIGNOFF PASS mbe: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS mbe125: 30 passed; not applicable: frozen, rebuilt, levels, record

The rows ``mbe`` and ``mbe125`` of ``signoff.csv`` were committed with the
documents that name them in 61de82e.

Clean checkout of 61de82e
-------------------------

``make signoff`` on a fresh clone of 61de82e, with an empty build folder,
passed in 48 minutes, the two configurations side by side on seven jobs
each. The layout that it built (flow run ``signoff``) has the same DEF as
``m3``, and its GDS equals that of ``m3`` shape for shape (``strmcmp``).
The clone's working tree stayed clean, so the feed points were rebuilt
unchanged. Every figure of both runs equals that of ``m3`` and ``m3-125``
(setup +2.319 and +0.319 ns, hold +0.064 ns, 36,594 and 36,582 nJ).
``build/signoff/signoff-logs/verdicts.txt``:

.. code-block:: text

   signoff            PASS  SIGNOFF PASS mbe: 31 passed; not applicable: frozen, rebuilt, levels
   signoff125         PASS  SIGNOFF PASS mbe125: 31 passed; not applicable: frozen, rebuilt, levels
   xcheck             PASS  xcheck: PASS
   scan-flush         PASS  scan-flush: PASS, 8 chains, 8725 flops (160 spare), 1373 shift cycles
   reports            PASS  CELLS PASS
   reports125         PASS  CELLS PASS
   check-floorplan    PASS  floorplan check: all passed
   views-check        PASS  VIEWS CHECK PASS
   lef-compare        PASS  LEF COMPARE PASS
   lef-compare-bad    PASS  lef-compare-bad: the swapped pins are reported
   density            PASS  density: PASS
   stall-count        PASS  grep -Fxq 'STALL COUNT PASS' build/stall_count/unit.log
   mutant29-proof     PASS  grep -qF 'DONE (PASS, rc=0)' build/formal/mutant29/proof.log
   mbist-faults       PASS  15 passed, 0 failed
   mbist-netlist      PASS  7 passed, 0 failed
   power-report       PASS  POWER CLASSES PASS
   power-report-bad   PASS  power-report-bad: the missing SRAM row and the spare flops clocked on every edge are reported
   power-report125    PASS  POWER CLASSES PASS
   sram-counts        PASS  sram-counts: PASS
   sram-counts125     PASS  sram-counts: PASS
   energy-counts      PASS  ENERGY COUNTS PASS
   energy-counts-bad  PASS  energy-counts-bad: the missing macro and the raised accesses are reported
   energy-counts125   PASS  ENERGY COUNTS PASS
   decap-report       PASS  DECAP PASS
   spare-report       PASS  SPARE REPORT PASS
   spare-report-bad   PASS  spare-report-bad: every planted fault reported
   clock-levels       PASS  LEVELS ungated trunk        sg13g2_buf_8        30 nets, worst load slew 0.155 ns, deepest level 8
   clock-spread       PASS  BRANCHES 212, means 1.933 to 2.315 ns (0.382 apart), widest branch 0.104 ns
   path-classes       PASS  PATH CLASSES PASS
   path-classes-bad   PASS  path-classes-bad: the unparsed line and the cut-off list are reported

Release runs
------------

``signoff run signoff/mbe.toml --release -D results=build/flow/signoff/... -j 7
--out build/signoff/release`` and the same with ``signoff/mbe125.toml`` into
``release-125``, side by side on the clean checkout's layout, each in its own
output folder:

.. code-block:: text

   SIGNOFF PASS mbe: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS mbe125: 31 passed; not applicable: frozen, rebuilt, levels

Both took about 34 minutes on seven jobs each. Nothing was open in either,
and ``tb/pending`` holds no row.

Not run
-------

The kit's extra DRC rules ran only in ``drc-full-m3``, on the same DEF. The
scratch metal change of release 1.6 was not repeated on this layout.
