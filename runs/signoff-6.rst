Sign-off of release 1.3
=======================

Release 1.3 is a new full layout of the block with the memory self-test and
the decap (``mbist-1.rst``, ``decap-1.rst``). The runs below were made on 8
cores with the kit's extra DRC rules left out, as for the earlier releases.

Run s1
------

``make signoff SIGNOFF_RUN=s1`` at commit c8d115e, with the commit 20ef448
that followed it in the working tree (CI and document changes and the views
check's list of timed ports, which the views check of this run already read),
built the block from the RTL to GDS and its views in 20 minutes and ran the
sign-off command and the own checks. Its layout is identical to that of flow
run ``q3``, whose RTL differs only in the assertions, which synthesis leaves
out. Sign-off failed on the record alone, which still held the figures of
release 1.2:

.. code-block:: text

   FAIL  record       13 of 19 items passed, 0 s
           fail cell_area_um2: 8.456e+05, recorded as 8.0442e+05 (within 1.61e+04)
           fail synth_cells: 30758, recorded as 28604 (within 572)
           fail wire_length_um: 3.0334e+06, recorded as 2.7081e+06 (within 5.42e+04)
   SIGNOFF FAIL mbe (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

Every own check passed (``build/signoff/s1-logs/verdicts.txt``):

.. code-block:: text

   xcheck          PASS  xcheck: PASS
   scan-flush      PASS  scan-flush: PASS, 8 chains, 8466 flops, 1358 shift cycles
   reports         PASS  CELLS PASS
   check-floorplan PASS  floorplan check: all passed
   views-check     PASS  VIEWS CHECK PASS
   density         PASS  density: PASS
   stall-count     PASS  grep -Fxq 'STALL COUNT PASS' build/stall_count/unit.log
   power-report    PASS  POWER CLASSES PASS
   decap-report    PASS  DECAP PASS
   clock-levels    PASS  LEVELS ungated trunk        sg13g2_buf_8        27 nets, worst load slew 0.137 ns, deepest level 10

The feed points computed from the final layout equalled the committed
``signoff/mbe_feeds.toml``, and the checkout was left unmodified.
``make feeds-bad`` and ``make decap-report-bad`` failed on their planted
inputs on the same layout.

Record run s1-record
--------------------

``signoff run signoff/mbe.toml -D results=build/flow/s1/... --record`` at
commit 8c72ddd on the same layout:

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mbe: 30 passed; not applicable: frozen, rebuilt, levels, record

============================  ============  ============
figure                        release 1.2   release 1.3
============================  ============  ============
``power_mw``                  53.888        54.479
``workload_energy_nj``        36,476        36,876
``setup_slack_ns``            +1.658        +1.627
``hold_slack_ns``             +0.033        +0.061
``clock_skew_ns``             0.383         0.340
``port_skew_ns``              0.187         0.192
``synth_cells``               28,604        30,758
``placed_cells``              35,788        38,647
``cell_area_um2``             804,420       845,599
``wire_length_um``            2,708,136     3,033,352
``ir_drop_mv``                0.482         0.576
``exceptions``                8             12
============================  ============  ============

The exceptions are four more because ``mbist_run`` has a maximum delay and a
false hold path in each mode. Mutants caught 28 of 30 of the configured draw
and 20 of 20 in control logic, coverage reached 99.9% of lines and 97.4% of
branches, and the rtl check rests 69 of 27,965 compare points on random
cycles. The goals held: throughput 726, workload energy 36,876 nJ against
41,270, die area 4,784,529 um2.

Clean checkout of 0ae29e4
-------------------------

Release 1.3 is commit 0ae29e4, which holds the record of ``s1-record``, the
documents that name its runs, and a ``make signoff`` that runs the planted
faults of the memory self-test among its own checks. ``make signoff`` ran on
a clean checkout of it beside the lock. It rebuilt the block from the RTL to
GDS and its views, whose final DEF is identical to that of ``s1``, signed it
off and ran the own checks (``build/signoff/signoff-logs/verdicts.txt``):

.. code-block:: text

   signoff         PASS  SIGNOFF PASS mbe: 31 passed; not applicable: frozen, rebuilt, levels
   xcheck          PASS  xcheck: PASS
   scan-flush      PASS  scan-flush: PASS, 8 chains, 8466 flops, 1358 shift cycles
   reports         PASS  CELLS PASS
   check-floorplan PASS  floorplan check: all passed
   views-check     PASS  VIEWS CHECK PASS
   density         PASS  density: PASS
   stall-count     PASS  grep -Fxq 'STALL COUNT PASS' build/stall_count/unit.log
   mbist-faults    PASS  15 passed, 0 failed
   power-report    PASS  POWER CLASSES PASS
   decap-report    PASS  DECAP PASS
   clock-levels    PASS  LEVELS ungated trunk        sg13g2_buf_8        27 nets, worst load slew 0.137 ns, deepest level 10

The record of ``s1-record`` matched, ``signoff/pending`` is empty, the feed
points equalled the committed ones, and the checkout was left unmodified.
Two earlier clean checkouts, of a5c8c79 and df93013, gave the same verdicts
on the same layout without the planted-fault step, and ``--release`` on the
layout of df93013 gave SIGNOFF PASS (31 checks).

Release bars
------------

``signoff run signoff/mbe.toml --release`` on the layout of that checkout, in
its own output folder (``build/signoff/release``), with nothing open:

.. code-block:: text

   SIGNOFF PASS mbe: 31 passed; not applicable: frozen, rebuilt, levels

A CI run (``.ci/run``) on a clean clone of 0ae29e4 with an empty home folder
passed in 4 minutes 6 seconds.
