Placement on the designed floorplan
===================================

The run ``main`` (commit fb2d38b, ``make place``) is the placement that CI
repeats. Synthesis gave 29,395 cells (621,391 um2). The floorplan script
added the area of the scan flops (8,529 swaps, 123,822 um2), the tie cells that
the flow inserts at the floorplan (67,546 um2), an allowance of 1,000 SRAM hold
buffers (16,330 um2) and the macros (1,656,194 um2), and sized the core at 53%
starting utilization to 3062.88 x 1530.90 um (405 rows), with a die of
3082.08 x 1553.58 um.

.. code-block:: text

   stage 3_place
   cells 35464 (logic 20510, buffers and inverters 6249, scan flops 8529, clock gates 176), area 792486 um2
   macros 8, 1656194 um2; core 4689698 um2; utilization 52.2 %
   worst setup slack 1.585 ns, total negative setup slack 0.00 ns

The figures above are from run r4; ``main`` gave +1.597 ns and 792,846 um2.

Running-sum loop (r3 to r4)
---------------------------

In r3 the worst path was pass 1's running-sum loop at +0.60 ns. Its
registers were spread over the east channels and the 30 um strip beside the
east tower, with 0.165 pF wires and 2.1 ns slews. A placement region that
keeps the running-sum registers against each tower's inner side raised the
loop's slack to 2.29 ns (r4). Keeping the regions off the channel mouths (r6)
gave 2.86 and 2.81 ns for the two passes and cut the first-pass overflow of
the trial global route from 1,705 to 962. Without the regions (r7) the loops
had 2.58 and 2.91 ns on the same netlist, so the regions now gain little.

Worst paths of main
-------------------

The worst setup path runs from an SRAM's A_DOUT to its capture register,
limited by the 7.66 ns access of the 1024x64 macro. The control clock's worst
path, the AXI4-Lite read data, has +5.5 ns. Hold at the fast corner misses by
0.29 ns on SRAM inputs with ideal clocks, which the clock tree's earlier SRAM
clock and the hold repair address.

Hold enable and broadcast nets
------------------------------

.. list-table::
   :header-rows: 1

   * - net
     - buffer-tree depth
     - worst setup slack (ns)
   * - ``pipe_hold``
     - 6 (68 sinks)
     - +3.45
   * - length
     - 5
     - +6.56
   * - reciprocal
     - 2
     - +4.19
   * - tail select
     - 0
     - +8.47
   * - tail address
     - 0
     - +7.64

The OR that forms ``pipe_hold`` is placed at the die centre at the height of
the history channels. The depth read 7 in r1 and r2 and 3 in r3. Only the
functional mode was timed.

Not checked in this run
-----------------------

Clock trees, routing, extracted parasitics, IR drop and the shift mode were
not run. The trial global route is an estimate.
