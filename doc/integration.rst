Palpable-MBE integration notes
==============================

Each DVE channel has one ``mbe`` block between the transform resampler and the
compositor. The block is a hard macro in IHP SG13G2 with two clocks, two
resets, two video streams and an AXI4-Lite register port. Its outline is a
rectangle whose north side is about twice its east side. The outline and the
pin order are fixed at RTL freeze and do not change after it.

The die is 3079.68 um wide (north side) and 1553.58 um high, 4.785 mm2, with
the core at 3060.48 x 1530.90 um.

Deliverables
------------

The Makefile builds every hand-off view from a clean checkout.

==========  ===================================================  ==========================
view        content                                              use in the chip
==========  ===================================================  ==========================
GDS         the routed block, its standard cells and SRAM        assembly, DRC, LVS
            macros merged
LEF         outline, signal pins, TopMetal1 supply pins and      placement and routing
            routing blockages
Liberty     timing of the block at the slow corner (1.08 V,      chip timing
            125 C) and the fast corner
netlist     routed Verilog netlist with the scan chains, at the  LVS, simulation
            kit's cells and SRAM macros
SPEF        parasitics of the routed block                       flat timing
SDC         one file for each mode, ``func`` and ``shift``       clocks, port budgets and
                                                                 case analysis
pin order   ``flow/pin_order.txt``                               north-edge pin order
==========  ===================================================  ==========================

``make views`` writes them to ``build/flow/main/views/`` as ``mbe.gds``,
``mbe.lef``, ``mbe_slow.lib``, ``mbe_fast.lib``, ``mbe.v``, ``mbe.spef``,
``mbe.def``, ``mbe_func.sdc``, ``mbe_shift.sdc`` and ``pin_order.txt``. Each
Liberty view is written in a session with its corner alone, from an SDC
without the driving-cell lines.

The block routes on Metal2 to TopMetal1, so the chip routes nothing over it
below TopMetal2.

Pins
----

=====  ==============================================================
edge   pins
=====  ==============================================================
north  ``s_axis_*``, ``m_axis_*`` and ``s_axil_*``, in that order from
       west to east
west   ``clk``, ``ctl_clk``, ``rst_n``, ``ctl_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]``
=====  ==============================================================

The north-edge order follows the chip's render spine. ``flow/pin_order.txt``
holds the order of every north-edge pin and is the reference for the
neighbouring blocks.

North pins are on Metal2 and west pins on Metal3. Along the north edge the
input stream takes x = 257.28 to 607.20 um and the output stream x = 1364.64
to 1714.56 um, both at a 10 um pitch, and AXI4-Lite x = 2356.80 to 2938.56 um
at a 6 um pitch. On the west edge the clocks and resets lie at y = 890.82 to
908.88 um, at the height of the history channels, and the 18 test pins at
y = 1366.68 to 1468.74 um.

Clocks
------

``clk`` runs the core, and ``ctl_clk`` runs the AXI4-Lite slave and the shadow
registers. The block does not make ``ctl_clk``. The chip divides it by two from
``clk``, outside the block, so that every rising edge of ``ctl_clk`` coincides
with a rising edge of ``clk``. The two clocks are synchronous and timed
together, and the paths between them are ordinary single-cycle paths without
synchronizers.

The SDC of each mode defines both clocks at their pins, with coinciding rising
edges and no latency outside the block. The chip must deliver ``ctl_clk`` with
that phase at the block boundary, so that each rising edge at the ``ctl_clk``
pin arrives together with a rising edge at the ``clk`` pin, within the skew
that the block tolerates. The AXI4-Lite master must run on the same ``ctl_clk``, because the
register port's budgets count from that clock.

The paths between the two clocks bound that skew. Their worst slacks below
come from ``make reports`` on the routed layout of flow run ``r9``, with the
parasitics of sign-off run ``full-1`` (``runs/signoff-1.rst``), and include
the uncertainties and derates of the SDC.

=======================  ==============  ==============
path                     slow corner     fast corner
=======================  ==============  ==============
``clk`` to ``ctl_clk``   setup +5.367,   setup +7.882,
                         hold +1.917     hold +0.617
``ctl_clk`` to ``clk``   setup +2.394,   setup +6.364,
                         hold +0.360     hold +0.197
=======================  ==============  ==============

A ``ctl_clk`` edge that arrives late at its pin takes from the setup slack of
the paths out of ``ctl_clk`` and from the hold slack of the paths into it, and
an early edge the reverse. The block therefore tolerates ``ctl_clk`` up to
0.617 ns after ``clk`` and up to 0.197 ns before it, both bounded by hold at
the fast corner.

The insertion delay runs from each clock pin to the clock pins of its
registers, midway between the early and late arrival. The SRAM clock pins hang
on an earlier point of the ``clk`` tree on purpose, to give the SRAM inputs
their hold time. The figures are from the same report.

===========  ===============  ==========  =====================  =====================
clock        sinks            count       slow (min, mean, max)  fast (min, mean, max)
===========  ===============  ==========  =====================  =====================
``clk``      registers        8,164       2.413, 2.514, 2.739    0.983, 1.032, 1.093
``clk``      SRAM clock pins  8           1.457, 1.682, 1.768    0.604, 0.689, 0.714
``ctl_clk``  registers        365         1.306, 1.330, 1.343    0.607, 0.652, 0.666
===========  ===============  ==========  =====================  =====================

All times are in ns. The registers at the ports lie within 0.083 ns of their
clock's mean at every corner (sign-off run ``full-1``, check ``clocks``), so
the chip can time the boundary against the mean.

In the ``shift`` mode both clocks run at the shift frequency of 25 MHz, again
with coinciding rising edges.

Resets
------

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``ctl_rst_n`` for ``ctl_clk``. Each reset pin reaches only a synchronizer
inside the block, which asserts and releases the reset on its own clock, so the
chip may drive either pin from any source. Both clocks must run while either
reset is low, and each reset must stay low for at least the minimum length in
the specification (Resets).

A reset takes effect a few cycles after its pin falls, and the interface
description (Resets at the ports) gives the counts. The neighbours see these
effects:

* ``rst_n`` withdraws an output pixel that waits for ``m_axis_tready``, and the
  engine then discards input until the next field mark. The compositor must
  accept the withdrawal or be reset with the block, and the resampler should
  restart at a field start.
* ``rst_n`` clears the active parameter set. Unless a commit is still pending,
  the block passes video through unchanged until the host commits a set again.
* ``ctl_rst_n`` ends an AXI4-Lite transfer in progress without a response. The
  host's AXI4-Lite master must be reset with it, or have no transfer
  outstanding when it falls.

Port budgets
------------

A budget is the share of the clock period that the chip may use outside the
block, in the ``func`` mode. It counts from the mean clock arrival at the
block's port registers, so the chip times each boundary path against the
block's clock insertion delay. Minimum delays are 0 ns, so an input may change
at the clock edge. The block is timed with every input driven by a
``sg13g2_buf_2`` and every output loaded with 20 fF. The chip must drive no
weaker and load no more, or time the boundary again with its own values. No
combinational path runs from one port to another.

=================================================  =====  ===========  ===========
ports                                              dir    clock        delay (ns)
=================================================  =====  ===========  ===========
``s_axis_tdata``, ``s_axis_tuser``,                in     ``clk``      4.5
``s_axis_tvalid``
``s_axis_tready``                                  out    ``clk``      4.5
``m_axis_tdata``, ``m_axis_tuser``,                out    ``clk``      4.0
``m_axis_tvalid``
``m_axis_tready``                                  in     ``clk``      4.0
``s_axil_*`` inputs                                in     ``ctl_clk``  11.0
``s_axil_*`` outputs                               out    ``ctl_clk``  11.0
=================================================  =====  ===========  ===========

The scan ports have budgets of their own. In the ``shift`` mode, at 40 ns on
both clocks, every port, the scan ports included, has 10 ns each way, a
quarter of the period. In the ``func`` mode ``scan_in[6:0]`` and
``scan_out[6:0]`` have 2.5 ns on ``clk`` and ``scan_in[7]`` and
``scan_out[7]`` 5.0 ns on ``ctl_clk``, again a quarter of their clock's
period, because the scan data pins of the flip-flops are timed whatever
``scan_en`` holds.

Test
----

The block has full scan in eight chains, from ``scan_in[i]`` to
``scan_out[i]``. Each chain holds the flip-flops of one clock, and the
``ctl_clk`` flip-flops form a chain of their own. The chains are stitched by
placement, so the flow sets their lengths and order.

Chains 0 to 6 carry the ``clk`` flip-flops, 1,166 or 1,167 each, and chain 7
carries the 365 ``ctl_clk`` flip-flops, 8,529 in all. The lengths are traced
in the routed netlist of flow run ``r9`` by the scan shift simulation, which
shifts a pattern through every chain.

=============  ===========  =====  =======
pin            operation    shift  capture
=============  ===========  =====  =======
``test_mode``  0            1      1
``scan_en``    0            1      0
=============  ===========  =====  =======

``scan_en`` is the test enable of every clock gate, so the gated clocks run
during shift. While ``test_mode`` is high, the synchronized resets are held
inactive, so the reset pins do not disturb the chains, and no SRAM is enabled.
The macros are then neither read nor written and their outputs keep what they
last read, so the registers that capture SRAM read data take values that the
pattern generator cannot predict. It must treat the macro outputs as unknown.

The block has no memory BIST. The BIST ports of the eight macros are tied off
inside the block, so the SRAM arrays are exercised only through the video path
in functional operation.

Power grid
----------

The block's grid has Metal1 followpins on the rows, Metal5 straps across the
rows and the SRAM towers (the SRAM supply pins are on Metal4), and vertical
TopMetal1 straps. The TopMetal1 straps are the block's supply pins in the LEF.
The block uses no TopMetal2, which belongs to the chip grid. The chip's
horizontal TopMetal2 straps cross the block's TopMetal1 straps and must connect
to them at every crossing.

The supply nets are ``VDD`` and ``VSS``. Each has 41 TopMetal1 straps, 3 um
wide, at a pitch of 75.8 um, which run the height of the core. The first
``VSS`` strap is centred 19.6 um from the west edge of the die, 10 um inside
the core, and each ``VDD`` strap is centred 8 um east of its ``VSS`` strap.
These figures are read from the routed layout of flow run ``r9``.

The block's static IR analysis feeds the grid at the crossings of its TopMetal1
straps with an assumed chip TopMetal2 grid, each crossing an ideal source at
the nominal supply. The assumed pitch is a parameter of the script that
computes the feed points. The chip's TopMetal2 pitch over the block must be no
coarser, or the block's analysis must be run again at the chip's pitch.

The analysis assumes horizontal TopMetal2 straps of each supply every 150 um,
``VDD`` and ``VSS`` alternating 75 um apart, with the first ``VDD`` strap
37.5 um and the first ``VSS`` strap 112.5 um above the south edge of the die.
Every crossing with a TopMetal1 strap of the same net is a feed point, 451 for
``VDD`` and 410 for ``VSS``. The width of the TopMetal2 straps does not enter
the analysis, because each feed point is an ideal source.
``scripts/feed_points.py`` computes the points from the routed DEF into
``signoff/mbe_feeds.toml``.

The specification limits the block's static IR drop to 3% of each rail,
measured from those crossings at the power of the workload run. Drops of the
levels add, so the chip must budget its own drop, from its supplies to the
crossings, on top of the block's measured figure.

The whole sign-off run ``full-1`` could not measure the drop, because the
final netlist that it writes could not be read (``runs/signoff-1.rst``). On
a copy of that layout in which only the names of 1,249 tree nets were changed
(run ``diag-1``), the workload drew 63.9 mW at the typical corner (33.2 mW of
it in the SRAMs), and the worst static drop was 0.77 mV (0.064 %) on ``VDD``
and 0.98 mV (0.081 %) on ``VSS``. These figures are expected to hold for the
fixed layout, but they are not sign-off figures until a whole run measures
them.

Hand-off report
---------------

The hold enable ``pipe_hold`` is decided in the cycle in which it is needed,
so pipelining cannot shorten it, and it reaches the clock-gate enables of every
pipeline stage and the enable gates of the eight SRAMs across the whole
outline. The smear length, the reciprocal select and the tail addresses are
pipelined, but each is broadcast to the component datapaths and SRAM address
ports of its pass. The hand-off report gives, in every mode, the worst setup
slack of each of these nets and the depth of its buffer tree, counted in
buffers and inverters from the driving register to the farthest load.

The table comes from ``make reports`` on the routed layout of flow run ``r9``
at the slow corner, with the parasitics of sign-off run ``full-1``. Depth is
the deepest tree of the row's nets, sinks the most loads of one tree, and the
slack the worst of the row.

===============  =====  =====  =====  ===================  ====================
net              nets   depth  sinks  ``func`` slack (ns)  ``shift`` slack (ns)
===============  =====  =====  =====  ===================  ====================
``pipe_hold``    1      9      68     +4.107               +34.261
length           24     4      17     +6.642               +36.642
reciprocal       156    1      9      +4.123               +28.622
tail select      64     0      5      +8.351               +38.351
tail address     40     0      4      +7.543               +37.543
===============  =====  =====  =====  ===================  ====================

The worst setup slack of the whole block is +1.748 ns in ``func`` and
+4.009 ns in ``shift``, on other paths.
