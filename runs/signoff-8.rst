Sign-off of release 1.5
=======================

Release 1.5 is release 1.4 changed by metal alone: the memory self-test's
input stop and ``ID`` version 4 (``eco2-1.rst``). A release build makes
both: ``make signoff`` rebuilds the release 1.4 layout from the netlist,
signs it off with ``signoff/mbe.toml``, makes the change on it with
``make eco2-signoff`` and signs that off with ``signoff/mbe_eco2.toml``. The
runs below were made on 8 cores with the kit's extra DRC rules left out, as
for the earlier releases. The whole deck ran on the same changed layout
(``drc-full.rst``, ``drc-full-eco2-scratch3``: 862 rules, no marker).

Record run eco2
---------------

The figures of the change were recorded by sign-off run ``eco2`` on flow run
``eco2`` and committed with the documents that name them in 316e2d4
(``eco2-1.rst``).

Clean checkout of 316e2d4
-------------------------

``make signoff`` on a fresh clone of 316e2d4, with an empty build folder,
took about 68 minutes and passed. The release 1.4 layout that it built
(flow run ``signoff``) has the DEF digest of ``s7``, so the change's digest
check passed, and the changed layout (flow run ``eco2`` of the clone) has
the same DEF as the record's flow run ``eco2`` and a GDS equal to it shape
for shape (``strmcmp``). The clone's working tree stayed clean, so the feed
points and the spare list were rebuilt unchanged.

Release 1.4, ``signoff/mbe.toml``:

.. code-block:: text

   signoff         PASS  SIGNOFF PASS mbe: 31 passed; not applicable: frozen, rebuilt, levels
   xcheck          PASS  xcheck: PASS
   scan-flush      PASS  scan-flush: PASS, 8 chains, 8626 flops (160 spare), 1381 shift cycles
   reports         PASS  CELLS PASS
   check-floorplan PASS  floorplan check: all passed
   views-check     PASS  VIEWS CHECK PASS
   density         PASS  density: PASS
   stall-count     PASS  grep -Fxq 'STALL COUNT PASS' build/stall_count/unit.log
   mbist-faults    PASS  15 passed, 0 failed
   mbist-netlist   PASS  7 passed, 0 failed
   power-report    PASS  POWER CLASSES PASS
   decap-report    PASS  DECAP PASS
   spare-report    PASS  SPARE REPORT PASS
   spare-report-bad PASS  spare-report-bad: every planted fault reported
   clock-levels    PASS  LEVELS ungated trunk        sg13g2_buf_8        43 nets, worst load slew 0.145 ns, deepe

Release 1.5, ``signoff/mbe_eco2.toml``:

.. code-block:: text

   signoff         PASS  SIGNOFF PASS mbe_eco2: 32 passed; not applicable: rebuilt, levels
   sim             PASS  sim: PASS, 12 runs
   xcheck          PASS  xcheck: PASS
   mbist-faults    PASS  15 passed, 0 failed
   mbist-netlist   PASS  7 passed, 0 failed
   scan-flush      PASS  scan-flush: PASS, 8 chains, 8626 flops (160 spare), 1381 shift cycles
   check-floorplan PASS  floorplan check: all passed
   reports         PASS  CELLS PASS
   views-check     PASS  VIEWS CHECK PASS
   lef-compare     PASS  LEF COMPARE PASS
   lef-compare-bad PASS  eco2-lef-compare-bad: the swapped pins are reported
   density         PASS  density: PASS
   power-report    PASS  POWER CLASSES PASS
   decap-report    PASS  DECAP PASS
   spare-report    PASS  SPARE REPORT PASS
   eco-paths       PASS  fast_1p32V_m40C PATHS spare_86_buf through hold 0.404 from s_axil_araddr[2] to u_regs.s_
   eco-paths-bad   PASS  metal-eco-paths-bad: the unused spare is reported
   clock-levels    PASS  LEVELS ungated trunk        sg13g2_buf_8        43 nets, worst load slew 0.145 ns, deepe
   base-check-bad  PASS  eco2-base-check-bad: the moved cell stops the change
   metal-eco-bad   PASS  metal-eco-bad: the added and the moved cell stop the stage

In the change's run ``bench`` passed 16 of 16, ``gatesim`` 24 of 24 (on
the synthesis of the patched copy and the changed netlist), ``mutants`` and
``coverage`` their bars, ``faults`` 7 of 7, and ``record`` 19 of 19 against
the rows of ``eco2``.

Release run
-----------

``signoff run signoff/mbe_eco2.toml --release -D results=build/flow/eco2/...
-D base=build/flow/signoff/... -j 8 --out build/signoff/eco2-release`` on the
clone's changed layout, in its own output folder, applied the release bars:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mbe_eco2: 32 passed; not applicable: rebuilt, levels

Release 1.5 is commit 316e2d4. Its figures are those of ``eco2-1.rst``:
setup +1.487 ns (func, slow) and +3.603 ns (shift), hold +0.054 ns (fast),
55.957 mW and 37,877 nJ on the workload, throughput 726, static drop
0.506 mV, 0 cells added, removed, moved or resized and 22 nets rerouted.
The release 1.4 configuration was not run with ``--release`` again, since
its layout and sign-off were those of release 1.4 (``signoff-7.rst``).
