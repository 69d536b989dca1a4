Sign-off of release 1.8
=======================

Release 1.8 is the release 1.7 layout with its clock trees rebuilt, one
layout closed at a ``clk`` period of 8 ns and signed off at 100 MHz by
``signoff/mbe.toml`` and at 125 MHz by ``signoff/mbe125.toml``
(``trees-1.rst``). The runs below were made with the kit's extra DRC rules
left out, as for the earlier releases; the whole deck ran on the same layout
(``drc-full.rst``, ``drc-full-m13``: 862 rules, no marker).

Record runs
-----------

``signoff run signoff/mbe.toml -D results=build/flow/m13/... -j 6 --record
--out build/signoff/m13-record`` and the same with ``signoff/mbe125.toml``
into ``m13-125-record``, side by side, on flow run ``m13``:

.. code-block:: text

   SIGNOFF PASS mbe: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS mbe125: 30 passed; not applicable: frozen, rebuilt, levels, record

The rows ``mbe`` and ``mbe125`` of ``signoff.csv`` were committed with the
documents that name them in 131f368.

Clean checkout of 131f368
-------------------------

``make signoff`` on a fresh clone of 131f368, with an empty build folder,
passed in 49 minutes, the two configurations side by side on seven jobs
each. The layout that it built (flow run ``signoff``) has the same DEF as
``m13``, and its GDS equals that of ``m13`` shape for shape (``strmcmp``).
The clone's working tree stayed clean. Every figure of both runs equals that
of ``m13`` and ``m13-125`` (setup +2.430 and +0.430 ns, hold +0.073 ns,
36,693 and 36,681 nJ, ``clk`` spread 0.220 ns).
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
   clock-levels       PASS  LEVELS ungated trunk        sg13g2_buf_8        32 nets, worst load slew 0.153 ns, deepest level 8
   clock-spread       PASS  BRANCHES 212, means 1.960 to 2.171 ns (0.211 apart), widest branch 0.096 ns
   path-classes       PASS  PATH CLASSES PASS
   path-classes-bad   PASS  path-classes-bad: the unparsed line and the cut-off list are reported
   branch-table       PASS  OFFSET fast: ctl_clk register mean less clk register mean +0.023 ns
   branch-table-bad   PASS  branch-table-bad: the cut-off log and the unparsed line are reported
   sram-leads         PASS  SRAM LEADS PASS
   hold-list          PASS  HOLD LIST PASS
   balance-corrections-bad PASS  balance-corrections-bad: the unparsed survey line and the missing gate are reported

Release runs
------------

``signoff run signoff/mbe.toml --release -D results=build/flow/signoff/... -j 7
--out build/signoff/release`` and the same with ``signoff/mbe125.toml`` into
``release-125``, side by side on the clean checkout's layout, each in its own
output folder:

.. code-block:: text

   SIGNOFF PASS mbe: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS mbe125: 31 passed; not applicable: frozen, rebuilt, levels

Both took about 28 minutes on seven jobs each. Nothing was open in either,
and ``tb/pending`` holds no row.

CI
--

``.ci/run`` on a fresh clone of 131f368 with an empty ``HOME`` passed in
6 minutes 36 seconds.

Not run
-------

The kit's extra DRC rules ran only in ``drc-full-m13``, on the same DEF. The
scratch metal change of release 1.6 is not built by main (commit 5346e2b
holds it).
