Sign-off of release 1.6
=======================

Release 1.6 is a new full layout of the block. Its RTL carries the function
of release 1.5, and its spare flops sit on a gated branch
(``gates-1.rst``). The runs below were made on 8 cores with the kit's extra
DRC rules left out, as for the earlier releases. The whole deck ran on the
same layout (``drc-full.rst``, ``drc-full-g2``: 862 rules, no marker).

The folded RTL
--------------

Synthesis of the tree at commit c020a13 gave 30,714 cells and 8,465
registers, and its netlist is byte for byte that of the patched copy of
release 1.5. The locked release 1.5 bench passed its twelve runs on the
RTL in the simulator (``make sim``) and in sign-off's ``bench`` check, and
on the synthesized netlist from three random starts and from all ones:

.. code-block:: text

   signoff run signoff/mbe.toml --only gatesim -D results=build/gatesim-synth -j 4 --out build/signoff/gatesim-synth
   synth/test=workload        pass  passes from seed1, seed2, seed3, ones
   ...
   synth/test=stalls,seed=2   pass  passes from seed1, seed2, seed3, ones

Twelve of thirteen items passed. The thirteenth, the routed netlist, erred
because the folder held no layout, and the routed netlist passed in every
whole run below. The mutant draw of the folded RTL is that of the patched
copy (``mutants-16.rst``).

Record run g2-record
--------------------

``signoff run signoff/mbe.toml -D results=build/flow/g2/... -j 8 --record
--out build/signoff/g2-record`` on flow run ``g2`` (flow of commit 5837a94)
at commit 37644f3, with the release 1.6 goals in the configuration:

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mbe: 30 passed; not applicable: frozen, rebuilt, levels, record

The figures were committed with the documents that name them in 5346e2b.

Clean checkout of 5346e2b
-------------------------

``make signoff`` on a fresh clone of 5346e2b, with an empty build folder,
passed in 41 minutes. The layout that it built (flow run ``signoff``) has
the same DEF as ``g2``, and its GDS equals that of ``g2`` shape for shape
(``strmcmp``). The clone's working tree stayed clean, so the feed points
were rebuilt unchanged (``build/signoff/signoff-logs/verdicts.txt``):

.. code-block:: text

   signoff         PASS  SIGNOFF PASS mbe: 31 passed; not applicable: frozen, rebuilt, levels
   xcheck          PASS  xcheck: PASS
   scan-flush      PASS  scan-flush: PASS, 8 chains, 8626 flops (160 spare), 1381 shift cycles
   reports         PASS  CELLS PASS
   check-floorplan PASS  floorplan check: all passed
   views-check     PASS  VIEWS CHECK PASS
   lef-compare     PASS  LEF COMPARE PASS
   lef-compare-bad PASS  lef-compare-bad: the swapped pins are reported
   density         PASS  density: PASS
   stall-count     PASS  grep -Fxq 'STALL COUNT PASS' build/stall_count/unit.log
   mutant29-proof  PASS  grep -qF 'DONE (PASS, rc=0)' build/formal/mutant29/proof.log
   mbist-faults    PASS  15 passed, 0 failed
   mbist-netlist   PASS  7 passed, 0 failed
   power-report    PASS  POWER CLASSES PASS
   power-report-bad PASS  power-report-bad: the missing SRAM row and the spare flops clocked on every edge are re
   sram-counts     PASS  sram-counts: PASS
   energy-counts   PASS  ENERGY COUNTS PASS
   energy-counts-bad PASS  energy-counts-bad: the missing macro and the raised accesses are reported
   decap-report    PASS  DECAP PASS
   spare-report    PASS  SPARE REPORT PASS
   spare-report-bad PASS  spare-report-bad: every planted fault reported
   clock-levels    PASS  LEVELS ungated trunk        sg13g2_buf_8        36 nets, worst load slew 0.098 ns, deepe
   clock-spread    PASS  BRANCHES 211, means 2.143 to 2.422 ns (0.279 apart), widest branch 0.109 ns

In the run ``bench`` passed 16 of 16, ``gatesim`` 24 of 24, ``mutants`` and
``coverage`` their bars, ``goals`` 7 of 7, ``faults`` 7 of 7, and ``record``
19 of 19 against the rows of ``g2-record``.

Release run
-----------

``signoff run signoff/mbe.toml --release -D results=build/flow/signoff/...
-j 8 --out build/signoff/release`` on the clone's layout, in its own output
folder, applied the release bars:

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 207 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mbe: 31 passed; not applicable: frozen, rebuilt, levels

Release 1.6 is commit 5346e2b. Its figures are those of ``g2-record``:

================================  ============  ============
figure                            release 1.5   release 1.6
================================  ============  ============
``power_mw``                      55.957        54.674
``workload_energy_nj``            37,877        37,008
``setup_slack_ns``                +1.487        +1.300
``hold_slack_ns``                 +0.054        +0.039
``clock_skew_ns``                 0.316         0.351
``port_skew_ns``                  0.133         0.137
``synth_cells``                   30,714        30,714
``placed_cells``                  41,266        41,333
``cell_area_um2``                 882,339       884,839
``wire_length_um``                3,163,245     3,180,063
``ir_drop_mv``                    0.506         0.628
``timed_endpoints``               36,540        36,570
================================  ============  ============

Release 1.5's figures are those of run ``eco2``, the release 1.4 layout
changed by metal, whose cell and wire figures are release 1.4's. The own
energy reports on the same run: the workload energy with the SRAM access
counts is 41,004 nJ (at most 41,200) and the spare line 0.071 mW (at most
0.15), both on ``g2`` and on the clone's run.
