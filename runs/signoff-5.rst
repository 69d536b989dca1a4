Sign-off of release 1.2
=======================

Release 1.2 is a new full layout of the block with the function of release
1.1 in its RTL and the power recovery of ``power-1.rst``. The runs below were
made on 8 cores with the kit's extra DRC rules left out, as for the earlier
releases.

Run p2
------

``make signoff SIGNOFF_RUN=p2`` at commit 4b56448 built the block from the
RTL to GDS and its views and ran the sign-off command and the own checks.
Sign-off failed on two checks:

.. code-block:: text

   ERROR faults       6 of 7 items passed, 40 s
           error handoff_missing_nets: the command fails without the fault
   FAIL  record       16 of 19 items passed, 0 s
           fail power_mw: 53.888, recorded as 64.787 (within 1.3)

The record still held the figures of release 1.0, as expected before a
record run. The hand-off report failed on its own:

.. code-block:: text

   FAIL func: MISSING reciprocal: no driven net matches *reciprocal_*
   HANDOFF FAIL

Release 1.2 decodes the reciprocal in each normalizer from the stage 8
length instead of registering it, so no net is named after it any more. The
report's reciprocal row now follows the stage 8 length register's nets, which
carry it to the three normalizers of each pass (commit 09efcae), and the
report passed on the same layout: 6 buffer levels and +2.612 ns of setup
slack in ``func``. Every other own check passed: four-state reset check,
scan shift through 8 chains (8,250 flops, 1,327 shift cycles), floorplan
check, views check, density, the stall counter's unit bench, the power report
by class and the clock-tree levels.

Record run p2-record
--------------------

``signoff run signoff/mbe.toml -D results=build/flow/p2/... --record`` at
commit 09efcae on the same layout:

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mbe: 30 passed; not applicable: frozen, rebuilt, levels, record

============================  ============  ============
figure                        release 1.1   release 1.2
============================  ============  ============
``power_mw``                  64.863        53.888
``workload_energy_nj``        43,905        36,476
``setup_slack_ns``            +0.880        +1.658
``hold_slack_ns``             +0.085        +0.033
``clock_skew_ns``             0.283         0.383
``port_skew_ns``              0.100         0.187
``synth_cells``               29,947        28,604
``cell_area_um2``             840,896       804,420
``wire_length_um``            2,838,773     2,708,136
``ir_drop_mv``                0.548         0.482
============================  ============  ============

Mutants caught 28 of 30 of the configured draw and 20 of 20 in control logic,
coverage reached 99.9% of lines and 96.9% of branches, and the rtl check
rests 85 of 27,331 compare points on random cycles.

Clean checkout of c62b897
-------------------------

Release 1.2 is commit c62b897, which holds these figures and the documents
that name the run. ``make signoff`` ran on a clean checkout of it beside the
lock. It rebuilt the block from the RTL to GDS and its views, whose final
DEF is identical to that of ``p2``, signed it off and ran the own checks
(``build/signoff/signoff-logs/verdicts.txt``):

.. code-block:: text

   signoff         PASS  SIGNOFF PASS mbe: 31 passed; not applicable: frozen, rebuilt, levels
   xcheck          PASS  xcheck: PASS
   scan-flush      PASS  scan-flush: PASS, 8 chains, 8250 flops, 1327 shift cycles
   reports         PASS  CELLS PASS
   check-floorplan PASS  floorplan check: all passed
   views-check     PASS  VIEWS CHECK PASS
   density         PASS  density: PASS
   stall-count     PASS  grep -Fxq 'STALL COUNT PASS' build/stall_count/unit.log
   power-report    PASS  POWER CLASSES PASS
   clock-levels    PASS  LEVELS ungated trunk        sg13g2_buf_8        20 nets, worst load slew 0.142 ns, deepest level 10

The record of ``p2-record`` matched, and ``tb/pending`` is empty.

Release bars
------------

``signoff run signoff/mbe.toml --release`` on the layout of that checkout, in
its own output folder (``build/signoff/release``), with nothing open:

.. code-block:: text

   SIGNOFF PASS mbe: 31 passed; not applicable: frozen, rebuilt, levels

