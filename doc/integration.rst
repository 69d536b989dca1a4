Palpable-MBE integration notes
==============================

Each DVE channel has one ``mbe`` block between the transform resampler and the
compositor. The block is a hard macro in IHP SG13G2 with two clocks, two
resets, two video streams and an AXI4-Lite register port. Its outline is a
rectangle whose north side is about twice its east side. The outline and the
pin order are fixed at RTL freeze and do not change after it.

The die is 3079.68 um wide (north side) and 1553.58 um high, 4.785 mm2, with
the core at 3060.48 x 1530.90 um.

Release 1.1 adds one read-only register, ``STALL_COUNT`` at 0x18, which gives
for the last complete field the number of ``clk`` cycles in which the engine
refused offered input, and the number of such updates (interface description,
Stall count). ``ID`` reads 0x4D424502 from release 1.1, so a driver tells the
releases apart by it. The ports, pins, outline, clocks, modes and budgets are
those of release 1.0, and the change is an ECO on the routed 1.0 layout.

Deliverables
------------

``make views`` builds every hand-off view from the routed layout of a flow run
into ``build/flow/RUN/views/``. The views are built, never committed, and
``make views-check`` holds each of them against the block. Release 1.1 is an
ECO on the routed layout of release 1.0, and its views are built from the
ECO's layout (``build/flow/signoff-eco1/views/`` in ``make signoff``). The
figures in these notes come from the release 1.1 layout, ECO run ``eco1-r1``
on the 1.0 layout of flow run ``r21`` (``runs/eco-1.rst``), which ``make
signoff`` rebuilds from a clean checkout. Where a figure of release 1.0
differs, it is given beside it.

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
(``signoff run --only parasitics``, 102 s with four jobs on a copy of
``r21``), builds the views from it, and then runs the whole sign-off. On
``r21`` the extraction alone gave the same files as the whole sign-off run
``record-r21``, but for the date line.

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

On a copy of ``r21`` (``runs/views-2.rst``) both SPEF views equalled the
sign-off extraction and annotated every loaded net of the layout's 37,102.
The 63 drivers without parasitics drive nothing (unread input bits and
unused SRAM outputs). The SDC views gave the block's own port slack within
0.1 ps at both corners in both modes, and the Liberty views within 4.9 ps at
the slow corner and 3.4 ps at the fast corner, against a tolerance of 20 ps.
The views of release 1.0, written with the flow's nominal extraction, were
107 ps and 45 ps away from the block timed with sign-off's parasitics.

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
come from ``make reports`` on the release 1.1 layout with the parasitics of
its sign-off run, and include the uncertainties and derates of the SDC. The
paths from ``clk`` to ``ctl_clk`` now include the reads of ``STALL_COUNT``,
whose registers lie beside the input buffer, far from the register file,
so their setup slack at the slow corner fell from +5.827 ns in release 1.0.

=======================  ==============  ==============  ==============
path                     slow corner     typical corner  fast corner
=======================  ==============  ==============  ==============
``clk`` to ``ctl_clk``   setup +3.849,   setup +6.206,   setup +7.486,
                         hold +1.535     hold +0.928     hold +0.588
``ctl_clk`` to ``clk``   setup +2.028,   setup +4.721,   setup +6.315,
                         hold +0.646     hold +0.379     hold +0.228
=======================  ==============  ==============  ==============

A ``ctl_clk`` edge that arrives late at its pin takes from the setup slack of
the paths out of ``ctl_clk`` and from the hold slack of the paths into it, and
an early edge the reverse. The block therefore tolerates ``ctl_clk`` up to
0.588 ns after ``clk`` and up to 0.228 ns before it, both bounded by hold at
the fast corner.

The insertion delay runs from each clock pin to the clock pins of its
registers, midway between the early and late arrival. It is the latency that
the chip must allow for when it balances its own tree to the block's clock
pins, and the port delays of the SDC views count from it. The SRAM clock pins
hang on an earlier point of the ``clk`` tree on purpose, to give the SRAM
inputs their hold time.

===========  ===============  ======  =====================  =====================  =====================
clock        sinks            count   slow (min, mean, max)  typical                fast
===========  ===============  ======  =====================  =====================  =====================
``clk``      registers        8,221   2.430, 2.569, 2.713    1.516, 1.612, 1.700    1.003, 1.072, 1.133
``clk``      SRAM clock pins  8       0.853, 1.338, 1.616    0.555, 0.854, 1.016    0.383, 0.577, 0.676
``ctl_clk``  registers        365     1.526, 1.582, 1.612    0.970, 1.005, 1.025    0.648, 0.676, 0.692
===========  ===============  ======  =====================  =====================  =====================

All times are in ns (``make reports`` on ``eco1-r1``; the ``clk`` registers
include the 57 new flops and count 8,164 in release 1.0, whose figures differ
by at most 12 ps). The registers at the ports lie within 0.100 ns of their
clock's mean at every corner (sign-off check ``clocks``), so the chip can time
the boundary against the mean. The chip must deliver both clocks at the pins
with their rising edges together and with no more than the skew above, with a
slew at the pins no worse than that of the ``sg13g2_buf_2`` that drives every
input in the block's timing.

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
release 1.1 layout gives these figures; in the ``shift`` mode ``test_mode``
holds both resets inactive, so they have no recovery or removal check there.
The core reset gained the 57 flops and two gate enables of the stall count,
which the ECO hung on nets of its tree with room or on new buffers below them.
Release 1.0 had 649 sinks, depth 8, and +0.645 ns of removal slack at the fast
corner.

=============  =====  =====  ==========================  ==========================
reset          sinks  depth  recovery slack slow / fast  removal slack slow / fast
=============  =====  =====  ==========================  ==========================
core           708    9      +6.755 / +8.583 ns          +0.772 / +0.273 ns
control        346    13     +16.503 / +18.240 ns        +2.206 / +0.858 ns
=============  =====  =====  ==========================  ==========================

The depth counts the repeaters on the wire from the synchronizer to the top of
the tree, 3 for the core reset and 7 and an inverter for the control reset,
and 5 levels of tree. The buffers that the ECO put below the core reset's tree
for the new loads add a sixth level there.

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

Chains 0 to 6 carry the ``clk`` flip-flops, 1,174 or 1,175 each (1,175 in
chains 0, 1 and 5), and chain 7 carries the 365 ``ctl_clk`` flip-flops, 8,586 in
all. Release 1.1 added its 57 new flops to chains 0 to 6, eight or nine each,
where release 1.0 had 1,166 or 1,167. The lengths are traced in the routed
netlist of the release layout by the scan shift simulation, which shifts a
pattern through every chain in 1,375 shift cycles of 40 ns. The shift mode runs both clocks at 25 MHz with their
rising edges together, and its SDC views time the scan ports with a quarter of
that period each way.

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

At the power of the workload run, 64.86 mW at the typical corner (33.2 mW of
it in the SRAMs, 9.9 mW in the clock network; 64.79 mW in release 1.0), the
sign-off run ``eco1-r1`` measured a worst static drop of 0.548 mV (0.046%) on
``VDD``. Release 1.0 measured 0.547 mV on ``VDD`` and 0.522 mV (0.044%) on
``VSS``. The specification allows 3% on each rail
from the supplies, and the drops of the levels add, so 2.95% of each rail
(35.5 mV at 1.2 V) remains for the chip's grid from its supplies down to the
TopMetal2 straps over the block.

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
The densities of the release 1.1 GDS, from ``make density`` (``scripts/layer_density.py``,
windows of 800 um stepped by 400 um as in the kit's density rules), in
percent:

=========  ======  ============  =====  ===============  =============  ===============
layer      global  global limit  room   windows min-max  window limit   room in windows
=========  ======  ============  =====  ===============  =============  ===============
Activ      31.66   35 to 55      23.34  30.82 to 33.75   25 to 65       31.25
GatPoly    25.13   at least 15   none   19.88 to 30.61   none           none
Metal1     25.78   35 to 60      34.22  18.24 to 33.69   25 to 75       41.31
Metal2     16.06   35 to 60      43.94  3.27 to 31.58    25 to 75       43.42
Metal3     18.22   35 to 60      41.78  3.91 to 35.01    25 to 75       39.99
Metal4     19.31   35 to 60      40.69  2.60 to 39.19    25 to 75       35.81
Metal5     6.44    35 to 60      53.56  2.49 to 9.34     25 to 75       65.66
TopMetal1  9.59    25 to 70      60.41  8.25 to 11.86    none           none
TopMetal2  0.00    25 to 70      70.00  0.00             none           none
=========  ======  ============  =====  ===============  =============  ===============

Room is the maximum less the block's density. The sparsest windows of Metal1
to Metal5 lie on the south edge at x = 1200 to 2000 um, between the two SRAM
towers.

The sign-off run holds the release GDS to the kit's main DRC rules with no
marker, and to LVS, with the SRAMs as black boxes whose pins and surroundings
are checked. The kit's whole deck, the extra rules included (862 rules
against the 590 of the main deck), ran once on the release layout with
``make drc-full`` and found no marker (``runs/drc-full.rst``).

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

The table comes from ``make reports`` on the release 1.1 layout at the slow
corner, with the parasitics of its sign-off run. Depth is the deepest tree of
the row's nets, sinks the most loads of one tree, and the slack the worst of
the row.

===============  =====  =====  =====  ===================  ====================
net              nets   depth  sinks  ``func`` slack (ns)  ``shift`` slack (ns)
===============  =====  =====  =====  ===================  ====================
``pipe_hold``    1      3      68     +3.729               +33.729
length           24     4      17     +6.407               +36.408
reciprocal       156    2      9      +3.948               +33.948
tail select      64     1      5      +7.744               +37.745
tail address     40     1      4      +7.476               +37.476
===============  =====  =====  =====  ===================  ====================

The worst setup slack of the whole block is +0.880 ns in ``func`` and
+4.163 ns in ``shift``, on other paths. In ``func`` it is the clock-gate enable
of the stall count that release 1.1 added (``runs/eco-1.rst``); release 1.0
had +1.812 ns. ``pipe_hold`` has 0.181 ns less than in release 1.0
(+3.910 ns). The ECO left its cells as they were but rerouted 420 nets, some
of them beside the counter and the stall logic; the change was not traced
further.

Pin order
---------

``flow/pin_order.txt`` lists every north-edge pin from west to east and every
west-edge pin from south to north, and ``make views`` copies it beside the
LEF view. It is the reference for the pins of the resampler, the compositor
and the register bus along the render spine, and it does not change after the
RTL freeze.
