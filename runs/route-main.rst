Routing of main
===============

Run ``main`` (``make gds``, commit 3a807a7 with the clock-tree, routing and
report scripts not yet committed) takes the placement of ``main`` through the
clock trees (``cts-sram-clock.rst``), global routing with repair on its
parasitics, antenna repair, detailed routing on Metal2 to TopMetal1, filler
cells and the final extraction, and merges the SRAM layouts into the GDS.
From an empty run folder the whole flow, synthesis aside, takes about 80 s on
8 threads, and gives the same figures each time. Every stage leaves a DEF
beside its database, and the tree, global route and final stages leave a
report (``4_cts_report.txt``, ``5_1_grt_report.txt``, ``6_final_report.txt``
in the run folder).

Global routing keeps 65% of Metal2, 50% of Metal3 and 15% of the layers above
for the detailed router, on tracks of 0.48 um (x) and 0.42 um (y). Antennas
are repaired on the global routes with a 30% margin on the ratios. After
detailed routing, hold is repaired once more on extracted parasitics with a
margin of 0.05 ns, and the touched nets are routed again. The filler cells are
the plain ``sg13g2_fill_*`` cells, because the decap cells break rule M1.b of
the kit's deck.

Results by stage
----------------

Setup at the slow corner, hold at both. The placement is timed with ideal
clocks, the tree stage on placement estimates, the global route on its own
estimates and the final stage on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold slow / fast (ns)
     - overflow
     - router violations
     - antennas
     - cells
     - cell area (um2)
     - utilization
   * - placement
     - +1.54
     - not read / -0.29
     - 1,305 (trial)
     - not routed
     - not read
     - 35,172
     - 790,458
     - 52.2%
   * - clock trees and repair
     - +1.86
     - +0.23 / +0.10
     - not routed
     - not routed
     - not read
     - 38,397
     - 836,901
     - 53.2%
   * - global route and repair
     - +1.83
     - +0.23 / +0.10
     - 1,525 to 1
     - not routed
     - 50 to 0
     - 38,767
     - 839,982
     - 53.3%
   * - detailed route, hold repair, fillers
     - +1.94
     - +0.25 / +0.10
     - not read
     - 0
     - 0
     - 39,645
     - 846,577
     - 53.4%

TNS is 0 at every stage. The cells exclude the 164,781 filler cells. The one
gcell edge left over by one track at global routing had free tracks on other
layers. Extraction after detailed routing read the worst hold slack as
+0.03 ns at the fast corner, against +0.10 ns on the global routes, and the
repair on the routed design added 877 hold buffers to bring it back to
+0.10 ns. A margin of 0.1 ns there took 2,062 buffers for +0.11 ns (r16), and
raising the margin of the earlier repairs to 0.15 ns took 2,791 and left
+0.03 ns (r15). The detailed router ended with no violations, and so did its
checker when run again on the final database, with no open or dangling wire.
It cured the antenna violations on its routes with metal jumpers, and the
final layout holds one diode.

The sign-off command, on this layout with its own extraction, passed the
groups slack, electrical, clocks, placement, macros, grid, routing, antenna
and parasitics (every loaded net annotated at every corner). It read a worst
setup slack of +1.943 ns and a worst hold slack of +0.088 ns. Its port skew
check read 0.316 ns against 0.5 ns for ``clk``.

Clocks after routing:

.. code-block:: text

   clk     slow  8164 registers, insertion 2.459 to 3.124 ns, mean 2.646 ns, spread 0.665 ns
   clk     fast  8164 registers, insertion 1.031 to 1.294 ns, mean 1.110 ns, spread 0.263 ns
   ctl_clk slow   365 registers, insertion 1.783 to 1.878 ns, mean 1.822 ns, spread 0.095 ns
   ctl_clk fast   365 registers, insertion 0.753 to 0.803 ns, mean 0.795 ns, spread 0.050 ns

Hold enable and broadcast nets
------------------------------

.. list-table::
   :header-rows: 1

   * - net
     - buffer-tree depth, placed
     - buffer-tree depth, routed
     - worst setup slack, routed (ns)
   * - ``pipe_hold`` (68 sinks)
     - 4
     - 4
     - +3.61
   * - length
     - 5
     - 4
     - +6.20
   * - reciprocal
     - 2
     - 2
     - +3.87
   * - tail select
     - 0
     - 5
     - +8.17
   * - tail address
     - 0
     - 4
     - +7.40

Depth counts buffer and inverter levels. The tail nets gained their trees
from the hold repair after routing, whose buffers they now pass. In r9 the
repair after the tree had restrung ``pipe_hold`` into 9 levels of small
inverters (+4.35 ns). Only the functional mode was timed here.

Runs
----

r8 was the first route. The repair after the tree had restrung the
``scan_en`` tree from 5 levels to 13 (see the clock-tree record), which r9
cured by keeping both test input trees as built. r12 repeated r9 exactly from
an empty folder with the tree's arguments moved.

The final report of r9 found that 64.9% of the VDD! pin area of pass 0's
history bank 0 was joined to no strap, and the same held for pass 1's. Most
VDD! pin stripes of a macro reach only 38.8 um in from its pin edge. The
Metal5 straps over the macros are 50.4 um apart and started with VSS at
10 um, so the VDD straps lay at 35.2 um and every 50.4 um after it, and none
crossed the pin-edge stripes of the two mirrored history macros (297.6 to
336.5 um). The grid now starts with VDD, which puts a VDD strap within 31 um
of both edges of every macro (r13), and every pin shape is joined.

The kit's DRC deck (main rules, density apart) on the GDS of r13 found two
broken rules. NW.b (4,298 markers) lay along the side edges of the towers:
the rows stopped one site (0.48 um) short of the macros, which left the
fillers' NWell 0.24 um from the SRAMs'. The first whole sign-off run
(``signoff-1.rst``, on the layout of r9) also found NBL.c, NBL.d and NW.b1
there, which ask for 1.8 to 3.2 um between the cells' wells and the SRAMs'
buried layer. The rows now stop eight sites (3.84 um) short of the east and
west edges of every macro (``flow/tapcell.tcl``), and the deck's NWell,
nBuLay and PWell-block tables pass on ``main``. The wider cut costs about
0.2 ns of clock spread (``cts-sram-clock.rst``). The other rule,
``metal1_pin_Offgrid`` (8,192 markers), comes from the SRAM layouts of the
kit, whose Metal1 pin shapes lie off the 5 nm grid inside the macro (2,102 of
120,420 pin edges of the 1024x64 layout alone).

The same sign-off run could not read the final netlist, because the
placement's test input trees named each buffer and the net that it drives
alike, and Verilog keeps both in one name space. The nets now have names of
their own (``flow/enable_tree.tcl``), and sign-off annotates every loaded
net of ``main`` at every corner.

r10 tried the flow's metal fill on r9. The kit's density rules, run alone
on the merged GDS of each:

.. list-table::
   :header-rows: 1

   * - rule
     - r9, no fill
     - r10, fill
   * - global density Metal1 to Metal4, Activ (35%)
     - all under
     - all under
   * - global density Metal5 (35%), TopMetal1 and TopMetal2 (25%)
     - under
     - met
   * - 800 um windows, Metal1 / 2 / 3 / 4 / 5
     - 9 / 17 / 15 / 13 / 21
     - 9 / 6 / 5 / 2 / 0

The fill also put shapes on TopMetal2, which belongs to the chip grid, and
left the global densities of Metal1 to Metal4 and Activ short, so it was not
taken into the flow. Timing moved by 0.02 ns.

Rebuffer chains
---------------

The placement's repair left 2,558 rebuffer cells in r13, with runs of up to
10 of them in series, and ``main`` carries 2,490 after the tree. In r13 they
sat on the high-fanout control nets, which the repair buffers as chains
rather than trees: the core reset (649 loads) was 19 levels deep and four
other enables 7 to 12 levels, all with 3.2 ns of setup slack or more. No
failing path runs through them, so they were left as they are.

Not met or not checked
----------------------

* The metal density rules of the kit (above). A tiled fill of Activ, GatPoly
  and Metal1 to TopMetal1 on the GDS is still to be written, and TopMetal2
  density can only be met by the chip.
* ``metal1_pin_Offgrid`` inside the kit's SRAM layouts.
* The deck's extra rules, LVS, the IR drop at the sign-off feed points and the
  power were not run in this round. The flow's own IR analysis feeds every
  TopMetal1 strap and reads 0.20%, which says little.
* The typical corner and the shift mode were timed only by the sign-off
  command.
