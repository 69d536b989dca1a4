Second and third whole sign-off runs
====================================

Both runs judged the routed layout of flow run ``main`` (``make gds``), built
from the netlist of commit 3a807a7 with the clock-tree, routing and report
scripts committed in e30c8e8. The layout was copied to
``build/signoff/layout-2`` and given to the command with
``-D results=build/signoff/layout-2``, so that later flow runs could not
change it under the run. Each took about ten minutes on 8 cores, with the
kit's extra DRC rules left out (``[decks] extra_rules = false``).

Run full-2
----------

The two flow faults of ``full-1`` were gone. The scan-enable tree nets have
names of their own, so every check read the final netlist, and the rows stop
3.84 um from the SRAMs, so the deck found nothing. What failed was the
configuration:

.. code-block:: text

   fail pending/run: nothing fails under the pending row mbe:rtl:run: remove the row
   fail pending/rule/NBL.c: nothing fails under the pending row mbe:drc:rule/NBL.c: remove the row
   error drop/VDD: power.sources: ['TopMetal1', 1998.4, 37.5] lies on no wire of VDD

Eleven pending rows no longer covered a failure, and the feed points had
been computed from the DEF of ``r9``, whose die was 2.4 um wider. The rtl
check passed its registers and SRAM inputs after the synthesis fix recorded
in ``rtl-check.rst``. The feed points were generated again from the routed
DEF (``scripts/feed_points.py``, which ``make signoff`` also runs) and the
pending list was cut to the record row. A run of power and ir alone on the
same layout then passed (``ir-2``).

Run full-3
----------

``signoff run signoff/mbe.toml -D results=build/signoff/layout-2 --record``
passed every check except ``record``, whose only failure was the pending row
that it made obsolete:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row mbe:record: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mbe (not signed off): 29 passed; failed: record

The run wrote ``runs/signoff.csv``, and the pending list is now empty.

.. list-table:: Figures of full-3
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast (ns)
     - +1.943 / +4.084 / +4.514
   * - setup slack, shift, slow (ns)
     - +4.179
   * - hold slack, func and shift, fast / slow (ns)
     - +0.088 / +0.287
   * - clock latency, clk, slow / fast (ns)
     - 2.751 / 1.097
   * - clock skew over the registers (ns)
     - 0.671
   * - port skew (ns)
     - 0.316
   * - clock slew at the typical corner (ps)
     - 52.3
   * - power on the workload (mW)
     - 65.2 (macros 33.2, clock 10.4)
   * - static IR drop
     - 0.082% (0.99 mV), against the specification's 3%
   * - router violations, DRC markers
     - 0, 0
   * - placed cells, cell area (um2), utilization
     - 39,645, 846,577, 53.4%
   * - lines and branches covered
     - 99.9%, 96.7%
   * - mutants caught, all and control
     - 90%, 100%

Not checked
-----------

The kit's extra DRC rules and its density rules were not run. The density
rules fail without metal fill, which the flow does not add yet (its stock
fill put shapes on TopMetal2, which belongs to the chip grid). The SRAMs are
black boxes to DRC and LVS. The IR figure rests on an assumed chip TopMetal2
grid with straps of each net every 150 um.

Run make-signoff-1, from a clean checkout
-----------------------------------------

``make signoff`` in a fresh clone of commit 9a3672c rebuilt synthesis, the
floorplan, placement, clock trees, routing and the GDS (flow run
``signoff``), generated the feed points again (the same points as in the
committed file; only its header line, which names the DEF, differed), ran
the whole command and then the project's own checks. It took 14 minutes on
8 cores.

.. code-block:: text

   signoff         PASS  SIGNOFF PASS mbe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   xcheck          PASS  xcheck: PASS
   scan-flush      PASS  scan-flush: PASS, 8 chains, 8529 flops, 1367 shift cycles
   reports         PASS  CLOCKS PASS
   check-floorplan PASS  floorplan check: all passed

The rebuilt layout gave the same figures as ``full-3``, and the record check
found all 19 of them within 2% of ``runs/signoff.csv``. The hand-off report
on the rebuilt layout, slow corner, with the command's parasitics:

.. code-block:: text

   mode   net            nets depth  sinks  setup slack (ns)
   func   pipe_hold         1     4     68             3.306
   func   length           24     4     17              6.07
   func   reciprocal      156     2      9             3.795
   func   tail_select      64     5      5             8.098
   func   tail_address     40     4      4             7.284
   shift  pipe_hold         1     4     68            33.306
   shift  length           24     4     17             36.07
   shift  reciprocal      156     2      9            33.795
   shift  tail_select      64     5      5            38.098
   shift  tail_address     40     4      4            37.283

Clock insertion at the slow corner is 2.751 ns on average over the 8,164
``clk`` registers (skew 0.671 ns) and 1.982 ns at the eight SRAM clock pins,
and 1.930 ns over the 365 ``ctl_clk`` registers (skew 0.079 ns). The worst
path between the clocks has +2.520 ns of setup slack (``ctl_clk`` to ``clk``,
slow corner).
