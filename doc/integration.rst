Palpable-MBE integration notes
==============================

Each DVE channel has one ``mbe`` block between the transform resampler and the
compositor. The block is a hard macro in IHP SG13G2 with two clocks, two
resets, two video streams and an AXI4-Lite register port. Its outline is a
rectangle whose north side is about twice its east side. The outline and the
pin order are fixed at RTL freeze and do not change after it.

The die is 3079.68 um wide (north side) and 1553.58 um high, 4.785 mm2, with
the core at 3060.48 x 1530.90 um. The release 1.2 layout holds 35,788 cells,
filler cells and macros apart, and the eight SRAM macros, at 52.5% of the
core (53.3% in release 1.1).

Release 1.2 has the function of release 1.1. Release 1.1 added one read-only
register, ``STALL_COUNT`` at 0x18, which gives for the last complete field the
number of ``clk`` cycles in which the engine refused offered input, and the
number of such updates (interface description, Stall count). ``ID`` reads
0x4D424502 from release 1.1 on. Releases 1.1 and 1.2 behave the same at the
ports, and a driver cannot tell them apart.

Release 1.2 is a new layout of the block, built from the RTL, which takes
energy out of the block: the ``clk`` tree is sized for its loads, a history
macro is left disabled for a read of the word that it has just read, and
register groups load on rarer events (specification, Clock tree, Bank
scheduler and Clock gating). The ports, pins, outline, clocks, modes, budgets,
layers and supply pins are those of releases 1.0 and 1.1. Every cell, tree and
route inside the block is new, so the chip must take every view of release
1.2 and time the block again with them.

Deliverables
------------

``make views`` builds every hand-off view from the routed layout of a flow run
into ``build/flow/RUN/views/``. The views are built, never committed, and
``make views-check`` holds each of them against the block. ``make signoff``
builds the layout from a clean checkout in a flow run of its own, named by
``SIGNOFF_RUN`` (``signoff`` by default), so its views are in
``build/flow/signoff/views/``.

The figures in these notes come from the release 1.2 layout, flow run ``p2``,
with its sign-off run ``p2`` and ``make reports`` on that layout with the
parasitics of that run (``runs/signoff-5.rst``). Where a figure of release
1.1 (ECO run ``eco1-r1``, ``runs/eco-1.rst``) differs and the difference
matters to the chip, it is given in brackets.

=========================  ===============================================  ==========================
view                       content                                          use in the chip
=========================  ===============================================  ==========================
``mbe.gds``                the routed block with its standard cells and     assembly, DRC, LVS
                           the SRAM layouts merged
``mbe.lef``                outline, signal pins, TopMetal1 supply pins and  placement and routing
                           blockages on Metal1 to TopMetal1
``mbe_slow.lib``,          timing of the block at the slow corner (1.08 V,  chip timing
``mbe_fast.lib``           125 C) and the fast corner (1.32 V, -40 C)
``mbe.v``                  routed netlist with the scan chains, at the      LVS, simulation
                           kit's cells and SRAM macros
``mbe_slow.spef``,         parasitics of the routed block at the slow       flat timing
``mbe_fast.spef``          corner (maximum RC) and the fast corner
                           (minimum RC)
``mbe.def``                placement and routing of the block               flat timing
``mbe_func.sdc``,          constraints of each mode with the port delays    chip timing at the slow
``mbe_shift.sdc``          resolved at the slow corner                      corner
``mbe_func_fast.sdc``,     the same, resolved at the fast corner            chip timing at the fast
``mbe_shift_fast.sdc``                                                      corner
``pin_order.txt``          the order of the north-edge pins                 the neighbours' pins
=========================  ===============================================  ==========================

The parasitics of the views are those that sign-off times. The sign-off
command extracts the routed layout once with the kit's rules and writes one
SPEF for each corner. The two files differ only in ``*C_UNIT``, which scales
every capacitance by 1.12 at the slow corner and by 0.88 at the fast corner,
so a reader that ignores the unit times both corners at the nominal
capacitance. ``make views`` copies the slow and fast files from the
parasitics folder of a sign-off run on the same layout (``VIEWS_SPEF_DIR``,
by default ``build/signoff/RUN/parasitics``) and stops without them. The
flow's own nominal extraction is not handed off, and neither is the typical
corner, for which the block has no Liberty view.

Each Liberty view is written in a session with its corner alone and that
corner's SPEF, from the constraints without their driving cells, which would
count into every arc. The port delays of the mode constraints count from the
clock arrival inside the block, which the constraints read from the built
tree. An SDC view holds the resolved numbers instead, with no path of the
build machine and no command of the sign-off tools. It is resolved with the
SPEF view of its corner, and its first lines name the flow run, the commit,
the corner and that SPEF. Because the arrival at the fast corner is less than
half that at the slow corner, each mode has a view for each corner, and a chip
run must read the views and the SPEF of the corner that it times.

The sign-off command's planted faults read the views, so ``make signoff``
builds them before the whole run. It first runs the extraction alone
(``signoff run --only parasitics``, 51 s in run ``p2``), builds the views from
it, and then runs the whole sign-off. In run ``p2`` the extraction alone gave
the same files as the whole sign-off run, but for the date line.

``make views-check`` compares the LEF pins, their edges and their order with
``flow/pin_order.txt``, the SDC views with the mode constraints on the routed
layout, and the SPEF views with the sign-off extraction of their corner, line
for line but for the date. It reads each SPEF view onto the routed DEF and
requires parasitics on every net that has a load. It compares the Liberty
views with the block's own timing of its stream and AXI4-Lite ports at each
corner, links the netlist against the LEF view and the kit's libraries, and
looks for both SRAM layouts in the GDS. The block's own timing at each corner
reads that corner's SPEF view, in the SDC and the Liberty comparisons alike.
In ``make signoff`` the SPEF views are compared with the extraction of the
whole run.

In run ``p2`` both SPEF views equalled the sign-off extraction and annotated
every loaded net of the layout's 36,409. The 63 drivers without parasitics
drive nothing (unread input bits and unused SRAM outputs). The SDC views gave
the block's own port slack within 0.1 ps at both corners in both modes, and
the Liberty views within 5.7 ps at the slow corner and 4.3 ps at the fast
corner, against a tolerance of 20 ps (``runs/views-2.rst`` describes the
method).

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
come from ``make reports`` on the release 1.2 layout (run ``p2``) with the
parasitics of its sign-off run, and include the uncertainties and derates of
the SDC.

=======================  ==============  ==============  ==============
path                     slow corner     typical corner  fast corner
=======================  ==============  ==============  ==============
``clk`` to ``ctl_clk``   setup +5.927,   setup +7.281,   setup +8.046,
                         hold +1.140     hold +0.666     hold +0.409
``ctl_clk`` to ``clk``   setup +2.326,   setup +4.930,   setup +6.456,
                         hold +0.601     hold +0.346     hold +0.213
=======================  ==============  ==============  ==============

A ``ctl_clk`` edge that arrives late at its pin takes from the setup slack of
the paths out of ``ctl_clk`` and from the hold slack of the paths into it, and
an early edge the reverse. The block therefore tolerates ``ctl_clk`` up to
0.409 ns after ``clk`` and up to 0.213 ns before it, both bounded by hold at
the fast corner.

This window is narrower than that of release 1.1 (0.588 ns late, 0.228 ns
early). ``ctl_clk`` keeps the tree of release 1.1 and reaches its registers
0.028 ns sooner at the fast corner, but the faster ``clk`` tree of release 1.2
clocks its registers 0.168 ns sooner, which takes hold slack from the paths
from ``clk`` into ``ctl_clk``. A chip that was designed to
the window of release 1.1 must check that its ``ctl_clk`` arrives no more than
0.409 ns after ``clk`` at the block's pins.

The insertion delay runs from each clock pin to the clock pins of its
registers, midway between the early and late arrival. It is the latency that
the chip must allow for when it balances its own tree to the block's clock
pins, and the port delays of the SDC views count from it. The SRAM clock pins
hang on an earlier point of the ``clk`` tree on purpose, to give the SRAM
inputs their hold time.

===========  ===============  ======  =====================  =====================  =====================
clock        sinks            count   slow (min, mean, max)  typical                fast
===========  ===============  ======  =====================  =====================  =====================
``clk``      registers        7,885   1.862, 2.066, 2.244    1.203, 1.332, 1.440    0.825, 0.904, 0.971
``clk``      SRAM clock pins  8       1.093, 1.265, 1.361    0.723, 0.839, 0.901    0.501, 0.585, 0.631
``ctl_clk``  registers        365     1.370, 1.415, 1.436    0.904, 0.930, 0.943    0.632, 0.648, 0.655
===========  ===============  ======  =====================  =====================  =====================

All times are in ns (``make reports`` on ``p2``). Sign-off gives the same
2.066 ns as the block's insertion delay at the slow corner. In release 1.1 the
mean arrival at the ``clk`` registers was 2.569, 1.612 and 1.072 ns at the
slow, typical and fast corners, and at the ``ctl_clk`` registers 1.582, 1.005
and 0.676 ns. The ``clk`` tree of release 1.2 is faster because its leaf
buffers are sized for their load and its trunk drivers for the leaves' slew,
and the spread of its registers grew to 0.383 ns at the slow corner [0.283].
The ``ctl_clk`` tree is built with the arguments of release 1.1 in a new
placement. The registers at the ports
lie within 0.187 ns of their clock's mean at every corner [0.100] (sign-off
check ``clocks``), so the chip can time the boundary against the mean. The
chip must deliver both clocks at the pins with their rising edges together
and within the window above, with a slew at the pins no worse than that of
the ``sg13g2_buf_2`` that drives every input in the block's timing.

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

Each synchronized reset reaches its registers through a balanced buffer tree
that is built at placement (``runs/closure-1.rst``). In the ``func`` mode the
release 1.2 layout gives the figures below (``make reports`` on ``p2``). In
the ``shift`` mode ``test_mode`` holds both resets inactive, so they have no
recovery or removal check there.

=============  =====  =====  ==========================  ==========================
reset          sinks  depth  recovery slack slow / fast  removal slack slow / fast
=============  =====  =====  ==========================  ==========================
core           716    11     +6.813 / +8.532 ns          +1.856 / +0.687 ns
control        346    12     +16.594 / +18.267 ns        +2.182 / +0.858 ns
=============  =====  =====  ==========================  ==========================

The depth counts the repeaters on the wire from the synchronizer to the top of
the tree and the levels of the tree, which has 6 levels for the core reset and
5 for the control reset. Release 1.1 had 708 core reset sinks at depth 9, with
+0.273 ns of removal slack at the fast corner.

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

Chains 0 to 6 carry the ``clk`` flip-flops, 1,126 or 1,127 each (1,127 in
chains 1, 3 and 5), and chain 7 carries the 365 ``ctl_clk`` flip-flops, 8,250
in all. Release 1.2 removes or recomputes some register groups, so its chains
are shorter than the 1,174 or 1,175 flops of release 1.1. The lengths are
traced in the routed netlist of the release layout by the scan shift
simulation, which shifts a pattern through every chain in 1,327 shift cycles
of 40 ns (``make scan-flush`` on ``p2``). The shift mode runs both clocks at
25 MHz with their rising edges together, and its SDC views time the scan
ports with a quarter of that period each way.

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

Power
-----

The block's power is measured by sign-off at the typical corner (1.20 V,
25 C) with the activity of the testbench's ``workload`` run. Its window holds
three whole fields with the input always valid and the output always ready,
676,890 ns (67,689 ``clk`` cycles) at 726 input pixels per 1,000 cycles, and
the energy is the power times that window. The same window and throughput
hold for release 1.1.

==========================  =================  =================
figure                      release 1.2        release 1.1
==========================  =================  =================
power                       53.89 mW           64.86 mW
energy over the window      36,476 nJ          43,905 nJ
SRAM macros                 28.09 mW           33.2 mW
clock network               7.25 mW            9.89 mW
==========================  =================  =================

The figures of release 1.2 are ``power_mw``, ``workload_energy_nj``,
``macro_power_mw`` and ``clock_power_mw`` of sign-off run ``p2``, and those
of release 1.1 come from ``eco1-r1``. The goal of release 1.2 is at most
41,270 nJ, 94% of release 1.1's energy, and the block uses 83.1%. The SRAM power
is sign-off's estimate, which takes the macro pins as independent, and the
activity comes from a run without delays, so glitch power is left out. Both
make the figure an estimate for the chip's power budget
(``runs/memory-reads.rst``, ``runs/power-1.rst``).

Power grid
----------

The block's grid has Metal1 followpins on the rows, Metal5 straps across the
rows and the SRAM towers (the SRAM supply pins are on Metal4), and vertical
TopMetal1 straps. The TopMetal1 straps are the block's supply pins in the LEF.
The block uses no TopMetal2, which belongs to the chip grid. The chip's
horizontal TopMetal2 straps cross the block's TopMetal1 straps and must connect
to them at every crossing.

The supply nets are ``VDD`` and ``VSS``. Each has 41 TopMetal1 straps, 3 um
wide, at a pitch of 75.74 um, which run the height of the core. The first
``VSS`` strap is centred 19.6 um from the west edge of the die, 10 um inside
the core, and each ``VDD`` strap is centred 8 um east of its ``VSS`` strap.

The chip must provide horizontal TopMetal2 straps of each supply over the
block at a pitch of 150 um or finer, ``VDD`` and ``VSS`` alternating 75 um
apart. The block's static IR analysis feeds its grid at the crossings of such
a grid with its TopMetal1 straps, the first ``VDD`` strap 37.5 um and the first
``VSS`` strap 112.5 um above the south edge of the die, each crossing an ideal
source at the nominal supply: 451 points on ``VDD`` and 410 on ``VSS``
(``scripts/feed_points.py``, which writes ``signoff/mbe_feeds.toml`` from the
routed DEF). A coarser chip grid needs the block's analysis run again at the
chip's pitch.

At the power of the workload run (Power, above), the sign-off run ``p2``
measured a worst static drop of 0.482 mV (0.040%) on ``VSS`` and 0.438 mV
(0.037%) on ``VDD`` [0.548 mV, 0.046%, on ``VDD`` at 64.86 mW]. The
specification allows 3% on each rail from the supplies, and the drops of the
levels add, so 2.96% of each rail (35.5 mV at 1.2 V) remains for the chip's
grid from its supplies down to the TopMetal2 straps over the block.

Layers, fill and DRC
--------------------

The block routes on Metal2 to TopMetal1 and draws nothing on TopMetal2. The
chip may route over the block only on TopMetal2.

The block is handed off without metal fill, and the chip fills over it. The
flow's stock fill put shapes on TopMetal2, which belongs to the chip, and left
the lower metals short of their global minimum all the same
(``runs/route-main.rst``). Every layer of the block lies below the global
minimum density of the kit's rules except GatPoly, and none lies above a
maximum, so the chip's fill must add Activ and every metal over the block.
The densities of the release 1.2 GDS (run ``p2``), from ``make density``
(``scripts/layer_density.py``, windows of 800 um stepped by 400 um as in the
kit's density rules), in percent:

=========  ======  ============  =====  ===============  =============  ===============
layer      global  global limit  room   windows min-max  window limit   room in windows
=========  ======  ============  =====  ===============  =============  ===============
Activ      31.54   35 to 55      23.46  30.80 to 33.75   25 to 65       31.25
GatPoly    25.27   at least 15   none   19.89 to 30.53   none           none
Metal1     25.54   35 to 60      34.46  18.46 to 33.69   25 to 75       41.31
Metal2     16.01   35 to 60      43.99  3.41 to 31.55    25 to 75       43.45
Metal3     18.18   35 to 60      41.82  4.08 to 34.91    25 to 75       40.09
Metal4     19.25   35 to 60      40.75  3.00 to 39.14    25 to 75       35.86
Metal5     6.10    35 to 60      53.90  2.67 to 9.48     25 to 75       65.52
TopMetal1  9.01    25 to 70      60.99  7.60 to 11.38    none           none
TopMetal2  0.00    25 to 70      70.00  0.00             none           none
=========  ======  ============  =====  ===============  =============  ===============

Room is the maximum less the block's density. The sparsest windows of Metal1
to Metal5 lie on the south edge at x = 1200 to 2000 um, between the two SRAM
towers.

The sign-off run holds the release GDS to the kit's main DRC rules with no
marker, and to LVS, with the SRAMs as black boxes whose pins and surroundings
are checked. Run ``p2`` found no marker with the main deck. The kit's whole
deck, the extra rules included (862 rules against the 590 of the main deck),
ran with ``make drc-full`` on the layouts of releases 1.0 and 1.1 and found no
marker (``runs/drc-full.rst``). It has not been run on the release 1.2 layout.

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

The table comes from ``make reports`` on the release 1.2 layout (run ``p2``)
at the slow corner, with the parasitics of its sign-off run. Depth is the
deepest tree of the row's nets, sinks the most loads of one tree, and the
slack the worst of the row.

===============  =====  =====  =====  ===================  ====================
net              nets   depth  sinks  ``func`` slack (ns)  ``shift`` slack (ns)
===============  =====  =====  =====  ===================  ====================
``pipe_hold``    1      3      68     +3.945               +33.945
length           57     6      26     +2.612               +32.612
reciprocal       6      6      26     +2.612               +32.612
tail select      64     1      5      +7.808               +37.808
tail address     40     0      4      +7.176               +37.176
===============  =====  =====  =====  ===================  ====================

Release 1.2 registers no reciprocal. Each normalizer decodes it from the
stage 8 length, so the reciprocal row follows the nets of the stage 8 length
registers, which also belong to the length row. Those registers now drive the
decode in the three normalizers of their pass, and they give both rows their
worst slack, at 6 buffer levels [depth 4 and +6.407 ns for the length, depth
2 and +3.948 ns for the reciprocal registers]. The report step of ``make signoff`` in run
``p2`` still looked for the reciprocal registers and failed. The table is
from ``make reports`` run again on the same layout and parasitics once the
row followed the stage 8 length (``runs/signoff-5.rst``). ``pipe_hold`` had
+3.729 ns in release 1.1.

The worst setup slack of the whole block is +1.658 ns in ``func`` and
+4.160 ns in ``shift`` [+0.880, +4.163], on other paths. In ``func`` it lies
in the per-field setup of the geometry unit. The worst hold slack is
+0.033 ns at the fast corner [+0.085], into the data pins of a history SRAM.

Pin order
---------

``flow/pin_order.txt`` lists every north-edge pin from west to east and every
west-edge pin from south to north, and ``make views`` copies it beside the
LEF view. It is the reference for the pins of the resampler, the compositor
and the register bus along the render spine, and it does not change after the
RTL freeze.
