Sign-off of release 1.9
=======================

Release 1.9 builds two products from commit dcc1d7d: the release 1.8 layout,
signed off at 100 MHz by ``signoff/mbe.toml`` and at 125 MHz by
``signoff/mbe125.toml``, and the compact derivative, signed off at 100 MHz
by ``signoff/mbe_compact.toml`` (``compact-1.rst``). The runs below were made
with the kit's extra DRC rules left out, as for the earlier releases; the
whole deck ran on both layouts (``drc-full.rst``, ``drc-full-m13`` and
``drc-full-p3``: 862 rules, no marker).

Record run
----------

``signoff run signoff/mbe_compact.toml -D results=build/flow/p3/... -j 8
--record --out build/signoff/p3-record`` on flow run ``p3``:

.. code-block:: text

   SIGNOFF PASS mbe_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

The row ``mbe_compact`` of ``signoff.csv`` was committed with the documents
that name it in dcc1d7d. The rows ``mbe`` and ``mbe125`` are release 1.8's,
from ``m13-record`` and ``m13-125-record``, since release 1.8's layout is
unchanged.

Clean checkout of dcc1d7d
-------------------------

``make signoff`` on a fresh clone of dcc1d7d, with an empty build folder,
ran in 62 minutes: both flows side by side, then the three configurations
side by side on five jobs each, then the own checks. The release 1.8 layout
that it built (flow run ``signoff``) has the placed and final DEF of ``m13``
by digest, and the derivative's (flow run ``signoff-compact``) has the
placed DEF of ``p0`` and the final DEF of ``p3``, byte for byte. The clone's
working tree stayed clean. Each configuration gave **SIGNOFF PASS**, and
every own check passed but the derivative's corrections compare, the listed
miss of ``tb/pending`` (``compact-target:corrections``), so the target ended
with an error. ``build/signoff/signoff-logs/verdicts.txt``:

.. code-block:: text

   def-compare                PASS  PASS 6_final: 2295707a7d13c524 equals 2295707a7d13c524
   def-compare-bad            PASS  def-compare-bad: the moved cell is reported
   signoff-compact            PASS  SIGNOFF PASS mbe_compact: 31 passed; not applicable: frozen, rebuilt, levels
   signoff                    PASS  SIGNOFF PASS mbe: 31 passed; not applicable: frozen, rebuilt, levels
   signoff125                 PASS  SIGNOFF PASS mbe125: 31 passed; not applicable: frozen, rebuilt, levels
   xcheck                     PASS  xcheck: PASS
   scan-flush                 PASS  scan-flush: PASS, 8 chains, 8725 flops (160 spare), 1373 shift cycles
   reports                    PASS  CELLS PASS
   reports125                 PASS  CELLS PASS
   check-floorplan            PASS  floorplan check: all passed
   views-check                PASS  VIEWS CHECK PASS
   lef-compare                PASS  LEF COMPARE PASS
   lef-compare-bad            PASS  lef-compare-bad: the swapped pins are reported
   density                    PASS  density: PASS
   stall-count                PASS  grep -Fxq 'STALL COUNT PASS' build/stall_count/unit.log
   mutant29-proof             PASS  grep -qF 'DONE (PASS, rc=0)' build/formal/mutant29/proof.log
   mbist-faults               PASS  15 passed, 0 failed
   mbist-netlist              PASS  7 passed, 0 failed
   power-report               PASS  POWER CLASSES PASS
   power-report-bad           PASS  power-report-bad: the missing SRAM row and the spare flops clocked on every edge are reported
   power-report125            PASS  POWER CLASSES PASS
   sram-counts                PASS  sram-counts: PASS
   sram-counts125             PASS  sram-counts: PASS
   energy-counts              PASS  ENERGY COUNTS PASS
   energy-counts-bad          PASS  energy-counts-bad: the missing macro and the raised accesses are reported
   energy-counts125           PASS  ENERGY COUNTS PASS
   decap-report               PASS  DECAP PASS
   spare-report               PASS  SPARE REPORT PASS
   spare-report-bad           PASS  spare-report-bad: every planted fault reported
   clock-levels               PASS  LEVELS ungated trunk        sg13g2_buf_8        32 nets, worst load slew 0.153 ns, deepest level 8
   clock-spread               PASS  PASS clk register spread at the slow corner 0.220 ns (1.957 to 2.177 ns, 8209 registers), at most 0.25 ns
   path-classes               PASS  PATH CLASSES PASS
   path-classes-bad           PASS  path-classes-bad: the unparsed line and the cut-off list are reported
   branch-table               PASS  OFFSET fast: ctl_clk register mean less clk register mean +0.023 ns
   branch-table-bad           PASS  branch-table-bad: the cut-off log, the unparsed line and the late ctl_clk at the fast corner are reported
   sram-leads                 PASS  SRAM LEADS PASS
   hold-list                  PASS  HOLD LIST PASS
   balance-corrections-bad    PASS  balance-corrections-bad: the unparsed survey line and the missing gate are reported
   clock-spread-bad           PASS  clock-spread-bad: the moved register, the cut-off log, the unparsed line and the session error fail
   corrections-check          PASS  CORRECTIONS flow/balance_corrections.txt fit 4_cts.def
   corrections-check-bad      PASS  corrections-check-bad: the file and none pass, and every bad file stops the check
   scan-flush-compact         PASS  scan-flush: PASS, 8 chains, 8678 flops (113 spare), 1366 shift cycles
   reports-compact            PASS  CELLS PASS
   check-floorplan-compact    PASS  floorplan check: all passed
   views-check-compact        PASS  true
   density-compact            PASS  density: PASS
   mbist-netlist-compact      PASS  7 passed, 0 failed
   power-report-compact       PASS  POWER CLASSES PASS
   energy-counts-compact      PASS  ENERGY COUNTS PASS
   decap-report-compact       PASS  DECAP PASS
   spare-report-compact       PASS  SPARE REPORT PASS
   spare-report-bad-compact   PASS  spare-report-bad: every planted fault reported
   clock-levels-compact       PASS  LEVELS ungated trunk        sg13g2_buf_8        33 nets, worst load slew 0.152 ns, deepest level 9
   clock-spread-compact       PASS  PASS clk register spread at the slow corner 0.204 ns (2.035 to 2.239 ns, 8162 registers), at most 0.25 ns
   clock-spread-bad-compact   PASS  clock-spread-bad: the moved register, the cut-off log, the unparsed line and the session error fail
   path-classes-compact       PASS  PATH CLASSES PASS
   branch-table-compact       PASS  OFFSET fast: ctl_clk register mean less clk register mean -0.032 ns
   branch-table-bad-compact   PASS  branch-table-bad: the cut-off log, the unparsed line and the late ctl_clk at the fast corner are reported
   sram-leads-compact         PASS  SRAM LEADS PASS
   hold-list-compact          PASS  HOLD LIST PASS
   corrections-check-compact  PASS  CORRECTIONS flow/balance_corrections_compact.txt fit 4_cts.def
   corrections-yield-compact  PASS  mv build/balance_corrections.txt build/reports/signoff-compact/balance_corrections.txt
   corrections-compare-compact FAIL  FAIL 3 branches beyond 0.025 ns, 0 in one file only

Release runs
------------

``signoff run signoff/mbe.toml --release -D results=build/flow/signoff/... -j 4
--out build/signoff/release``, the same with ``signoff/mbe125.toml`` into
``release-125``, and with ``signoff/mbe_compact.toml`` on
``build/flow/signoff-compact`` into ``release-compact``, side by side on the
clean checkout's layouts, each in its own output folder:

.. code-block:: text

   SIGNOFF PASS mbe: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS mbe125: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS mbe_compact: 31 passed; not applicable: frozen, rebuilt, levels

They took 45, 46 and 35 minutes on four jobs each, partly beside the own
checks of ``make signoff``. Nothing of the command was open in any of them;
the rows of ``tb/pending`` are the project's own targets.

CI
--

``.ci/run`` on a fresh clone of dcc1d7d with an empty ``HOME`` passed in
7 minutes 13 seconds. It placed both products, held release 1.8's placed
DEF to its digest (``PASS 3_place: aa256434cf0461e6 equals
aa256434cf0461e6``), proved both placed netlists equal to the RTL and ran
the early sign-off of the three configurations, each SIGNOFF PARTIAL with
nothing failed.

Not run
-------

The kit's extra DRC rules ran only in ``drc-full-m13`` and ``drc-full-p3``,
on the same DEFs. The derivative's setup at 8 ns is taken for information
only (``compact-1.rst``).
