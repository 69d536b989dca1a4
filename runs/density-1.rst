Layer density of the routed block
=================================

The block is handed off without metal fill, and the chip fills over it. This
run measures the density of each fill-relevant layer of the merged GDS, so
that the chip's fill can be planned against the kit's density rules.

``make density`` runs ``scripts/layer_density.py`` on ``6_final.gds`` of the
flow run and writes ``build/flow/$(FLOW_RUN)/density.txt``. The script takes
the layer numbers from the kit's KLayout layer properties and the limits and
window sizes from the rule values that the kit's KLayout density rule deck
reads, at run time. Each layer is joined as that deck joins it (drawing and
filler shapes, Activ also with its mask shapes, metals without their slits),
and the die is the layout extent, as in the deck when the GDS has no
prBoundary drawing. The SRAM macros are merged into the GDS, so their own
shapes count. The windows are placed as in the deck: 800 x 800 um windows
stepped by 400 um from the lower left corner, plus a row and a column that end
on the top and right edges, which gives 21 windows over the die.

The report fails when the GDS cannot be read, when a layer has no shapes
(TopMetal2 aside, which must stay empty because the chip grid owns it), or
when a density is above a maximum of the rules.

Run
---

``make density FLOW_RUN=faults-dev`` at commit 5b88f7a, on the GDS of flow run
``faults-dev``, an unchanged copy of the signed-off run ``main``
(die 3079.68 x 1553.58 um, 4.7845 mm2). It took 29 s on 4 processes.

.. list-table:: Block density against the kit's density rules (percent)
   :header-rows: 1

   * - layer
     - global
     - global limits
     - room
     - windows, min to max
     - window limits
     - room in windows
   * - Activ
     - 31.63
     - 35 to 55
     - 23.37
     - 30.86 to 33.59
     - 25 to 65
     - 31.41
   * - GatPoly
     - 25.07
     - at least 15
     - no maximum
     - 19.74 to 30.19
     - none
     - no maximum
   * - Metal1
     - 25.78
     - 35 to 60
     - 34.22
     - 18.56 to 33.71
     - 25 to 75
     - 41.29
   * - Metal2
     - 16.09
     - 35 to 60
     - 43.91
     - 3.67 to 31.63
     - 25 to 75
     - 43.37
   * - Metal3
     - 18.30
     - 35 to 60
     - 41.70
     - 4.56 to 34.78
     - 25 to 75
     - 40.22
   * - Metal4
     - 19.19
     - 35 to 60
     - 40.81
     - 3.11 to 39.04
     - 25 to 75
     - 35.96
   * - Metal5
     - 6.15
     - 35 to 60
     - 53.85
     - 2.66 to 9.58
     - 25 to 75
     - 65.42
   * - TopMetal1
     - 8.37
     - 25 to 70
     - 61.63
     - 7.65 to 9.45
     - none
     - no maximum
   * - TopMetal2
     - 0.00
     - 25 to 70
     - 70.00
     - 0.00
     - none
     - no maximum

Room is the maximum of the rule less the block's density. The limits are the
kit's rules AFil.g to AFil.g3 (section 5.6), GFil.g (5.9), M1.j and M1.k
(5.16), Mn.j and Mn.k (5.17), MFil.h and MFil.k (5.18), TM1.c and TM1.d
(5.22) and TM2.c and TM2.d (5.25). GatPoly, TopMetal1 and TopMetal2 have only
global rules, and their window figures are given for information. No layer
has shapes on its filler datatype, and no layer is above a maximum.

Every layer is below its global minimum except GatPoly, so the chip's fill
must add Activ and every metal over the block. The sparsest windows of
Metal2 to Metal5 lie at x = 1200 to 2000 um along the south edge, between the
two SRAM towers. The sparsest Metal1 and TopMetal1 window lies at x = 800 to
1600 um on the same edge.

Against the kit's deck
----------------------

The kit's own density deck was run once on the same GDS for comparison
(``run_drc.py --density_only`` with 4 threads, 12 minutes, output in
``build/flow/faults-dev/density-deck``). Its global densities equal the
table's to the last digit, and its sparsest windows have the same place and
coverage (Metal2 3.666% at x = 1200 um, Metal5 2.663%). It flags the block as
a chip would be flagged without fill:

==========  =========================================  ===============================
layer       global rule                                windows below 25%
==========  =========================================  ===============================
Activ       AFil.g, 31.63% below 35%                   none (AFil.g2)
Metal1      M1.j, 25.78% below 35%                     9 of 21
Metal2      Mn.j, 16.09% below 35%                     17 of 21
Metal3      Mn.j, 18.30% below 35%                     15 of 21
Metal4      Mn.j, 19.19% below 35%                     13 of 21
Metal5      Mn.j, 6.15% below 35%                      21 of 21
TopMetal1   TM1.c, 8.37% below 25%                     no window rule
TopMetal2   TM2.c, 0% below 25%                        no window rule
==========  =========================================  ===============================

Every one of these is a minimum, which the chip's fill and the chip's
TopMetal2 grid are meant to meet. No maximum was exceeded.

Bad input
---------

``make density-bad FLOW_RUN=faults-dev`` runs the report on two copies of the
GDS, one without Metal3 (layer 30/0 deleted) and one cut off after 1,000,000
bytes. Both runs failed, and the target passed:

.. code-block:: text

   density: Metal3 has no shapes in .../density-bad/no_metal3.gds
   density: FAIL
   density: FAIL, cannot read .../density-bad/cut.gds: Unexpected end-of-file (position=999998, ...)
   density-bad: the missing layer and the unreadable GDS are reported

Not checked
-----------

The chip's windows are placed from the chip's corner, not the block's, so
the window figures show the spread of the block's density, not the values
that the chip's deck will find. The Metal slit rule and the fill shapes' own spacing rules are the
chip fill's concern and were not measured.
