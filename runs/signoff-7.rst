Sign-off of release 1.4
=======================

Release 1.4 is a new full layout of the block with spare cell clusters, the
``ctl_clk`` window in the constraints and nine of the self-test's clock gates
merged (``spares-1.rst``, ``window-1.rst``, ``energy-1.rst``). The runs below
were made on 8 cores with the kit's extra DRC rules left out, as for the
earlier releases. The whole deck ran separately on the same layout
(``drc-full.rst``, ``drc-full-s7``: 862 rules, no marker).

Run s7
------

``make FLOW_RUN=s7 gds`` at commit ef2ac9f built the layout, and ``signoff
run signoff/mbe.toml -D results=build/flow/s7/... -j 8 --out
build/signoff/s7`` judged it. Sign-off failed on the record alone, which
still held the figures of release 1.3:

.. code-block:: text

   FAIL  record       16 of 19 items passed, 0 s
           fail cell_area_um2: 8.8234e+05, recorded as 8.456e+05 (within 1.69e+04)
           fail power_mw: 55.963, recorded as 54.479 (within 1.09)
           fail wire_length_um: 3.1632e+06, recorded as 3.0334e+06 (within 6.07e+04)
   SIGNOFF FAIL mbe (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The own checks ran on the same layout one by one, and each passed once the
views check had learned to read the open outputs of the spare gates (commit
5957d92, see below).

Record run s7-record
--------------------

``signoff run signoff/mbe.toml -D results=build/flow/s7/... --record`` on
the same layout at commit f3fb726 (the record was committed as ef57312):

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mbe: 30 passed; not applicable: frozen, rebuilt, levels, record

============================  ============  ============
figure                        release 1.3   release 1.4
============================  ============  ============
``power_mw``                  54.479        55.963
``workload_energy_nj``        36,876        37,881
``setup_slack_ns``            +1.627        +1.487
``hold_slack_ns``             +0.061        +0.054
``clock_skew_ns``             0.340         0.316
``port_skew_ns``              0.192         0.133
``synth_cells``               30,758        30,766
``placed_cells``              38,647        41,266
``cell_area_um2``             845,599       882,339
``wire_length_um``            3,033,352     3,163,245
``ir_drop_mv``                0.576         0.506
``exceptions``                12            12
============================  ============  ============

The energy is 2.7% above release 1.3's. The class table's line of the spare
flops with their share of the ``clk`` leaves gives 809 nJ of it, and the rest
is +0.5% (``make power-report``, integration notes, Power). Mutants caught 27
of 30 of the configured draw, which the merged gates re-seeded, and 20 of 20
in control logic (``mutants-14.rst``), coverage reached 99.9% of lines and
97.4% of branches, and the rtl check rests 69 of 8,594 next states on random
cycles. The goals held: throughput 726, workload energy 37,881 nJ against
41,270, die area 4,784,529 um2.

Clean checkout of 346f14c
-------------------------

Release 1.4 is commit 346f14c, which holds the record of ``s7-record``, the
documents that name its runs and the trial metal-only change
(``metal-eco-1.rst``). ``make signoff`` ran on a clean checkout of it beside
the lock. It rebuilt the block from the RTL to GDS and its views, whose final
DEF is identical to that of ``s7``, signed it off and ran the own checks
(``build/signoff/signoff-logs/verdicts.txt``):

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
   clock-levels    PASS  LEVELS ungated trunk        sg13g2_buf_8        43 nets, worst load slew 0.145 ns, deepest level 11

The record of ``s7-record`` matched (19 of 19 items), the feed points
equalled the committed ones, ``signoff/pending`` holds only the trial
configuration's open ``rtl`` item, and the checkout was left unmodified. CI
(``.ci/run``) passed on a clean clone of the same commit with an empty HOME
in 4 minutes 8 seconds.

Release bars
------------

``signoff run signoff/mbe.toml --release`` on the layout of that checkout, in
its own output folder (``build/signoff/release``):

.. code-block:: text

   PASS  faults       7 of 7 items passed, 179 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mbe: 31 passed; not applicable: frozen, rebuilt, levels

Views check on s7
-----------------

The first views check on ``s7`` failed on its SPEF sessions: every open
output of a spare gate made the timer's net lookup warn (``object 'NULL' not
found``, 2,002 times), and the check counts warnings. ``scripts/view_spef.tcl``
now reads a driver's loads from the database, where an open output has none,
and the check passed; ``make views-check-bad`` still fails on its planted
views.
