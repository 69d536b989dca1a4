Sign-off of the closed layout and release 1.0
=============================================

Three whole sign-off runs followed the closure work (``closure-1.rst``), each
on 8 cores with the kit's extra DRC rules left out (``[decks] extra_rules =
false``; the whole deck ran on its own, ``drc-full.rst``).

Clean checkout of a90b12b
-------------------------

``make signoff`` on a clean checkout of a90b12b (layout as flow run ``r20``)
passed 28 checks and the seven planted faults, and failed two:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_2_0_0_clk/X 9 (at most 8)
   FAIL  record       18 of 19 items passed
           fail setup_slack_ns: 1.7402, recorded as 1.9434 (within 0.2)

Six SRAM clock taps had joined one net of the shallower tree. The tap search
now keeps the fanout limit (cd625a0), and the layout that results is flow run
``r21``. The setup figure had moved with the closure work, as expected, and
is recorded anew below. The checkout lay outside the project's parent folder,
so the lock check had nothing to compare (N/A).

Run record-r21
--------------

``signoff run signoff/mbe.toml -D results=build/flow/r21/results/ihp-sg13g2/mbe/base --record``
on the layout of ``r21``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       7 of 7 items passed, 196 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mbe: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func slow / typ / fast (ns)
     - +1.812 / +3.914 / +4.409
   * - setup slack, shift slow (ns)
     - +4.166
   * - hold slack, func slow / typ / fast (ns)
     - +0.298 / +0.177 / +0.085
   * - hold slack, shift fast (ns)
     - +0.085
   * - ``clk`` port skew slow (ns)
     - 0.104 (at most 0.5)
   * - clock slew at the registers, typical (ps)
     - 63.3 (at most 150)
   * - power of the workload, typical (mW)
     - 64.79 (SRAMs 33.17, clock 9.86)
   * - static IR drop ``VDD`` / ``VSS``
     - 0.0456% (0.547 mV) / 0.0435% (0.522 mV)
   * - placed cells, sign-off count
     - 36,481
   * - utilization
     - 53.18%
   * - die area (goal 4,784,000 to 4,785,000 um2)
     - 4,784,529 um2
   * - wire length, vias
     - 2,731,150 um, 304,687

The own checks on the same layout, with the parasitics of this run:
``make reports`` (``HANDOFF PASS``, ``CLOCKS PASS``, ``TREES PASS``,
``CELLS PASS``), ``make scan-flush`` on ``6_final.v`` (``SCAN PASS``, 8
chains, 8,529 flops, 1,367 shift cycles), ``make views`` and
``make views-check`` (``VIEWS CHECK PASS``), ``make views-check-bad`` and
``make reports-bad`` (every planted fault reported), and ``make density``
(``density: PASS``). The rtl check again rests 132 of 28,181 compare points on
random cycles.

Release 1.0
-----------

Release 1.0 is commit 1cbde8e (the repository holds no tag). ``make signoff`` ran on a
clean checkout of it beside the project's other checkouts, so the lock check
compared the locked limits this time. It rebuilt synthesis and the flow to
GDS and the views, and gave a layout identical to that of ``r21`` (the same
routed netlist, and the same DEF apart from its header). Its verdicts
(``build/signoff/signoff-logs/verdicts.txt``):

.. code-block:: text

   signoff         PASS  SIGNOFF PASS mbe: 31 passed; not applicable: frozen, rebuilt, levels
   xcheck          PASS  xcheck: PASS
   scan-flush      PASS  scan-flush: PASS, 8 chains, 8529 flops, 1367 shift cycles
   reports         PASS  CELLS PASS
   check-floorplan PASS  floorplan check: all passed
   views-check     PASS  VIEWS CHECK PASS
   density         PASS  density: PASS

The reports step also ended with ``HANDOFF PASS``, ``CLOCKS PASS`` and
``TREES PASS``. Every figure of the sign-off command lay within 2% of
``runs/signoff.csv`` (``record``, 19 of 19), the die area met its goal
(``goals``, 3 of 3) and the seven planted faults were caught (``faults``).

``signoff run signoff/mbe.toml --release`` on the same layout, with its own
output folder (``build/signoff/release``), ended with:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 151 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mbe: 31 passed; not applicable: frozen, rebuilt, levels

Not applicable in both runs: ``frozen`` (the configuration freezes nothing),
``rebuilt`` (no committed view is compared; the views are built, never
committed) and ``levels`` (no hardened block inside). The kit's extra DRC
rules are left out of both, as at every release above 10,000 cells, and ran
on the same layout on their own (``drc-full.rst``). ``signoff/pending`` is
empty.
