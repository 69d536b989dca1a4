Palpable-MBE integration notes
==============================

Each DVE channel has one ``mbe`` block between the transform resampler and the
compositor. The block is a hard macro in IHP SG13G2 with two clocks, two
resets, two video streams and an AXI4-Lite register port. Its outline is a
rectangle whose north side is about twice its east side. The outline and the
pin order are fixed at RTL freeze and do not change after it.

The die is 3079.68 um wide (north side) and 1553.58 um high, 4.785 mm2, with
the core at 3060.48 x 1530.90 um. The release 1.3 layout holds 38,647 cells,
filler and decap cells and macros apart, and the eight SRAM macros, at 53.4%
of the core (52.5% in release 1.2).

Release 1.3 adds a memory built-in self-test (MBIST) of the eight SRAM macros
through their functional ports. It is run from three new pins on the west
edge, ``mbist_run``, ``mbist_done`` and ``mbist_fail``, and its result per
macro is read in the read-only register ``MBIST_STATUS`` at 0x1C (interface
description, Memory self-test). ``ID`` reads 0x4D424503 (version 3), so a
driver can tell release 1.3 from releases 1.1 and 1.2, which read
0x4D424502. With ``mbist_run`` held low the block behaves at its ports as
release 1.2 does, ``STALL_COUNT`` at 0x18 included. Release 1.3 also places
decap cells in the rows.

Release 1.3 is a new layout of the block, built from the RTL. The north pins,
outline, clocks, modes, stream and AXI4-Lite budgets, layers and supply pins
are those of release 1.2. On the west edge the test pins moved to make room
for the three new pins (Pins). Every cell, tree and route inside the block is
new, so the chip must take every view of release 1.3 and time the block
again with them.

Deliverables
------------

``make views`` builds every hand-off view from the routed layout of a flow run
into ``build/flow/RUN/views/``. The views are built, never committed, and
``make views-check`` holds each of them against the block. ``make signoff``
builds the layout from a clean checkout in a flow run of its own, named by
``SIGNOFF_RUN`` (``signoff`` by default), so its views are in
``build/flow/signoff/views/``.

The figures in these notes come from the release 1.3 layout, flow run ``s1``,
with its sign-off run ``s1`` and ``make reports`` on that layout with the
parasitics of that run (``runs/signoff-6.rst``). Where a figure of release
1.2 (run ``p2``, ``runs/signoff-5.rst``) differs and the difference matters
to the chip, it is given in brackets.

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
``pin_order.txt``          the order of the north-edge and west-edge pins   the neighbours' pins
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

The SDC views of run ``s1`` name commit c8d115e, the commit that the run
checked out. The changes of commit 20ef448, which the run had in its working
tree, touch no RTL, constraint or layout script (``runs/signoff-6.rst``).

The sign-off command's planted faults read the views, so ``make signoff``
builds them before the whole run. It first runs the extraction alone
(``signoff run --only parasitics``, 79 s in run ``s1``), builds the views
from it, and then runs the whole sign-off.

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

In run ``s1`` the LEF view held the 195 signal ports in the order of
``flow/pin_order.txt``, 170 on the north edge and 25 on the west edge [192
and 22]. Both SPEF views equalled the sign-off extraction and annotated every
loaded net of the layout's 39,269 [36,409]. The 11 drivers without
parasitics drive nothing [63]. The SDC views gave the block's own port slack
within 0.1 ps at both corners in both modes, and the Liberty views within
8.0 ps at the slow corner and 5.9 ps at the fast corner, against a tolerance
of 20 ps (``runs/views-2.rst`` describes the method). The netlist view has
38,655 instances, all linked.

Pins
----

=====  ==============================================================
edge   pins
=====  ==============================================================
north  ``s_axis_*``, ``m_axis_*`` and ``s_axil_*``, in that order from
       west to east
west   ``ctl_rst_n``, ``ctl_clk``, ``clk``, ``rst_n``, then
       ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``, ``mbist_run``, ``mbist_done`` and
       ``mbist_fail``, from south to north
=====  ==============================================================

The north-edge order follows the chip's render spine. ``flow/pin_order.txt``
holds the order of every pin on both edges and is the reference for the
neighbouring blocks.

North pins are on Metal2 and west pins on Metal3. Along the north edge the
input stream takes x = 257.28 to 607.20 um and the output stream x = 1364.64
to 1714.56 um, both at a 10 um pitch, and AXI4-Lite x = 2356.80 to 2938.56 um
at a 6 um pitch, as in release 1.2. On the west edge the clocks and resets
lie at y = 890.82 to 908.88 um, at the height of the history channels, as
before. The 21 test pins lie in the north band at a pitch of about 6 um:

=================  ===========  ===========
pin                release 1.3  release 1.2
=================  ===========  ===========
``test_mode``      1357.44      1366.68
``scan_out[7]``    1459.50      1468.74
``mbist_run``      1465.38      none
``mbist_done``     1471.26      none
``mbist_fail``     1477.56      none
=================  ===========  ===========

The table gives the pin centres in um. Every test pin of release 1.2 moved
9.24 um south, so the chip must take the west pins from the LEF view of
release 1.3.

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
that the block tolerates. The AXI4-Lite master must run on the same
``ctl_clk``, because the register port's budgets count from that clock.

The paths between the two clocks bound that skew. Their worst slacks below
come from ``make reports`` on the release 1.3 layout (run ``s1``) with the
parasitics of its sign-off run, and include the uncertainties and derates of
the SDC.

=======================  ==============  ==============  ==============
path                     slow corner     typical corner  fast corner
=======================  ==============  ==============  ==============
``clk`` to ``ctl_clk``   setup +5.897,   setup +7.274,   setup +8.043,
                         hold +1.107     hold +0.682     hold +0.443
``ctl_clk`` to ``clk``   setup +2.314,   setup +4.956,   setup +6.480,
                         hold +0.532     hold +0.288     hold +0.168
=======================  ==============  ==============  ==============

A ``ctl_clk`` edge that arrives late at its pin takes from the setup slack of
the paths out of ``ctl_clk`` and from the hold slack of the paths into it, and
an early edge the reverse. The block therefore tolerates ``ctl_clk`` up to
0.443 ns after ``clk`` and up to 0.168 ns before it, both bounded by hold at
the fast corner [0.409 ns late, 0.213 ns early].

The late bound grew and the early bound shrank. Both trees reach their
registers later than in release 1.2 at the fast corner, by 0.022 ns on
average for ``clk`` and 0.023 ns for ``ctl_clk``, so the means do not explain
the change. It comes from the clock arrival at the few registers on the
worst crossings, which the new placement and tree set. At the fast corner
the late bound is set by the read of ``STALL_COUNT``, from a stall-count
register clocked at 0.890 ns to an ``s_axil_rdata`` register clocked at
0.697 ns. The early bound is set by the commit copy from a shadow register
clocked at 0.640 ns into the active set, whose registers sit behind the
active-set gate and are clocked at 1.012 ns, 0.086 ns after the ``clk``
mean. These paths were reported from the ``s1`` layout in a timing session
set up as ``make reports`` sets it. The paths of release 1.2 were not
reported, so the change is not traced to single cells. A chip that was
designed to the window of release 1.2 must check that its ``ctl_clk``
arrives no more than 0.168 ns before ``clk`` at the block's pins.

The insertion delay runs from each clock pin to the clock pins of its
registers, midway between the early and late arrival. It is the latency that
the chip must allow for when it balances its own tree to the block's clock
pins, and the port delays of the SDC views count from it. The SRAM clock pins
hang on an earlier point of the ``clk`` tree on purpose, to give the SRAM
inputs their hold time.

===========  ===============  ======  =====================  =====================  =====================
clock        sinks            count   slow (min, mean, max)  typical                fast
===========  ===============  ======  =====================  =====================  =====================
``clk``      registers        8,101   1.918, 2.111, 2.259    1.245, 1.361, 1.448    0.843, 0.926, 0.979
``clk``      SRAM clock pins  8       1.221, 1.329, 1.433    0.800, 0.875, 0.945    0.554, 0.608, 0.659
``ctl_clk``  registers        365     1.467, 1.514, 1.535    0.941, 0.979, 0.991    0.641, 0.671, 0.680
===========  ===============  ======  =====================  =====================  =====================

All times are in ns (``make reports`` on ``s1``). Sign-off gives the same
2.111 ns as the block's insertion delay at the slow corner [2.066]. The
``clk`` tree reaches 216 more flip-flops and 26 more clock gates than in
release 1.2, 18 of the gates at the towers, in the channels or at their
mouths, and its ungated trunk grew from 128 to 197 buffers to reach them
(``runs/power-s1.txt``). The spread of its registers is 0.340 ns at the slow
corner [0.383]. The ``ctl_clk`` tree is built with the arguments of release
1.1 in a new placement. The registers at
the ports lie within 0.192 ns of their clock's mean at every corner [0.187]
(sign-off check ``clocks``), so the chip can time the boundary against the
mean. The chip must deliver both clocks at the pins with their rising edges
together and within the window above, with a slew at the pins no worse than
that of the ``sg13g2_buf_2`` that drives every input in the block's timing.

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
* ``rst_n`` returns the memory self-test to idle, clears ``MBIST_STATUS`` and
  reopens the input that a self-test has stopped. After a self-test
  ``s_axis_tready`` stays low until the next core reset.
* ``ctl_rst_n`` ends an AXI4-Lite transfer in progress without a response. The
  host's AXI4-Lite master must be reset with it, or have no transfer
  outstanding when it falls.

Each synchronized reset reaches its registers through a balanced buffer tree
that is built at placement (``runs/closure-1.rst``). In the ``func`` mode the
release 1.3 layout gives the figures below (``make reports`` on ``s1``). In
the ``shift`` mode ``test_mode`` holds both resets inactive, so they have no
recovery or removal check there.

=============  ===========  ===========  ==========================  ==========================
reset          sinks        depth        recovery slack slow / fast  removal slack slow / fast
=============  ===========  ===========  ==========================  ==========================
core           776 [716]    24 [11]      +4.782 / +7.732 ns          +3.398 / +1.340 ns
                                         [+6.813 / +8.532]           [+1.856 / +0.687]
control        346 [346]    36 [12]      +13.744 / +17.077 ns        +4.729 / +1.907 ns
                                         [+16.594 / +18.267]         [+2.182 / +0.858]
=============  ===========  ===========  ==========================  ==========================

The depth counts the repeaters on the wire from the synchronizer to the top of
the tree and the levels of the tree. The core reset has 60 more sinks than in
release 1.2. The depth of both trees grew to 24 and 36, against 11 and 12 in
release 1.2, although the control reset kept its sinks. The cause was not
traced. Delay that the hold repair added on the reset
wires to meet removal would fit the lower recovery and the higher removal
slack, but it was not confirmed. Both slacks keep a margin of more than
1.3 ns at both corners.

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
``mbist_done``, ``mbist_fail``                     out    ``clk``      2.5
=================================================  =====  ===========  ===========

The scan ports have budgets of their own. In the ``shift`` mode, at 40 ns on
both clocks, every clocked port, the scan and memory self-test ports
included, has 10 ns each way, a quarter of the period. In the ``func`` mode
``scan_in[6:0]`` and ``scan_out[6:0]`` have 2.5 ns on ``clk`` and
``scan_in[7]`` and ``scan_out[7]`` 5.0 ns on ``ctl_clk``, again a quarter of
their clock's period, because the scan data pins of the flip-flops are timed
whatever ``scan_en`` holds.

``mbist_done`` and ``mbist_fail`` are register outputs that stay steady from
the end of a self-test until ``mbist_run`` falls, so a tester reads them as
levels and needs no budget at the ``clk`` edge. They keep a quarter of the
``clk`` period, as the scan outputs do, which holds the route from the
sequencer in the core to the west edge short.

``mbist_run`` is asynchronous to both clocks and enters only the first stage
of a two-flop synchronizer on ``clk``. It is bounded like ``rst_n`` and
``ctl_rst_n``: at most 5.0 ns from the pin to that stage, without the clock
latency, and no hold check, in both modes. The chip may drive it from any
source, such as a tester pin or a test controller register, and must hold it
low in normal operation, because a rise stops the video input until the next
core reset.

Test
----

The block has full scan in eight chains, from ``scan_in[i]`` to
``scan_out[i]``. Each chain holds the flip-flops of one clock, and the
``ctl_clk`` flip-flops form a chain of their own. The chains are stitched by
placement, so the flow sets their lengths and order.

Chains 0 to 6 carry the ``clk`` flip-flops, 1,157 or 1,158 each (1,158 in
chains 1 and 5), and chain 7 carries the 365 ``ctl_clk`` flip-flops, 8,466
in all [1,126 or 1,127 on ``clk``, 8,250 in all]. The 216 flip-flops of the
memory self-test join the ``clk`` chains. The lengths are traced in the
routed netlist of the release layout by the scan shift simulation, which
shifts a pattern through every chain in 1,358 shift cycles of 40 ns
(``make scan-flush`` on ``s1``). The shift mode runs both clocks at 25 MHz
with their rising edges together, and its SDC views time the scan ports with
a quarter of that period each way.

=============  ===========  =====  =======  ================
pin            operation    shift  capture  memory self-test
=============  ===========  =====  =======  ================
``test_mode``  0            1      1        0
``scan_en``    0            1      0        0
``mbist_run``  0            any    pattern  1
=============  ===========  =====  =======  ================

``scan_en`` is the test enable of every clock gate, so the gated clocks run
during shift. While ``test_mode`` is high, the synchronized resets are held
inactive, so the reset pins do not disturb the chains, and no SRAM is enabled.
The macros are then neither read nor written and their outputs keep what they
last read, so the registers that capture SRAM read data take values that the
pattern generator cannot predict. It must treat the macro outputs as unknown.
Scan therefore does not reach the SRAM arrays nor the nets from the SRAM
input registers to the macro pins, and the memory self-test covers both.

Memory self-test
~~~~~~~~~~~~~~~~

The memory self-test runs March C- on a solid and a checkerboard background,
then an address pass, on all eight macros at once through their functional
ports. Its sequencer sits in the core, and a collar beside each macro makes
the data and compares the read word one cycle after it is captured at the
macro pins (specification, Memory self-test). The macros' own BIST ports stay
tied off and A_BM stays all ones, so their BIST logic and the write mask are
not tested.

The self-test runs in the ``func`` mode, with ``test_mode`` and ``scan_en``
low and both clocks running, from three west-edge pins:

=================  =====  ===============================================
pin                dir    use
=================  =====  ===============================================
``mbist_run``      in     high: run one test, then hold the result. Low:
                          return to idle. Asynchronous
``mbist_done``     out    high from the end of the test until
                          ``mbist_run`` is seen low
``mbist_fail``     out    high with ``mbist_done`` when any macro returned
                          a wrong word
=================  =====  ===============================================

The production sequence is the one in the interface description (Memory
self-test): both resets, ``mbist_run`` raised and held, ``mbist_done`` and
``mbist_fail`` read as levels, ``mbist_run`` lowered, and a core reset before
any video. ``MBIST_STATUS`` gives the failing macros over AXI4-Lite, with
the numbering of the specification (Memory self-test, Macro numbering). The
test overwrites the history and the running sums and leaves the video input
stopped, so the core must be reset before video follows.

After a reset, with the engine idle, ``mbist_done`` rises 22,536 ``clk``
edges after the first edge that samples ``mbist_run`` high, 225.4 us at
100 MHz. A tester can wait that count or watch ``mbist_done``. The test is
made at the ``clk`` frequency that the chip supplies, and its timing is
signed off at 100 MHz.

While all eight macros are accessed on every edge, the macros draw about
70.3 mW at the typical corner, about 1.3 times the block's whole workload
power. Once the running-sum macros have finished, about halfway through,
the history macros draw 40.6 mW. Over the whole test the macros take
55.4 mW on average and 12.49 uJ. These figures are estimates from the access energies of
the typical Liberty (91.83 pJ a read and 110.92 pJ a write of a 1024x64
macro, 68.90 and 80.02 pJ of a 512x64 macro) and the access counts of the
test (``runs/mbist-1.rst``). Sign-off measures power on the workload alone.
With the workload's 26.39 mW outside the macros taken as an upper bound for
the logic, the block draws at most about 96.7 mW during the test. Each DVE
channel has one block, so two blocks tested together draw about twice that.

Sign-off's static drop on the workload, 0.576 mV at 54.48 mW, scales by power
to about 1.02 mV (0.085% of the rail) at 96.7 mW. The drop was not computed
for the test's own distribution of current, which is weighted to the macro
towers, so the figure is an estimate.

Power
-----

The block's power is measured by sign-off at the typical corner (1.20 V,
25 C) with the activity of the testbench's ``workload`` run. Its window holds
three whole fields with the input always valid and the output always ready,
676,890 ns (67,689 ``clk`` cycles) at 726 input pixels per 1,000 cycles, and
the energy is the power times that window. The same window and throughput
hold for release 1.2. The memory self-test is idle in the window.

==========================  =================  =================
figure                      release 1.3        release 1.2
==========================  =================  =================
power                       54.48 mW           53.89 mW
energy over the window      36,876 nJ          36,476 nJ
SRAM macros                 28.09 mW           28.09 mW
clock network               7.66 mW            7.25 mW
fillers and decap           0.074 mW           0.000 mW
==========================  =================  =================

The figures are ``power_mw``, ``workload_energy_nj``, ``macro_power_mw`` and
``clock_power_mw`` of sign-off runs ``s1`` and ``p2``, and the leakage of the
fillers and decap comes from ``make power-report`` on them. The goal is at
most 41,270 nJ, 94% of release 1.1's energy, and the block uses 84.0% of
release 1.1's 43,905 nJ.

The energy is 400 nJ (1.10%) above release 1.2's, while the memory self-test
and the decap were allowed 1%. The class table of ``make power-report``
(``runs/power-s1.txt``) gives the cause. The ungated ``clk`` trunk grew from
128 buffers and 1.480 mW to 197 buffers and 1.907 mW (+289 nJ) to reach the
new clock gates of the self-test, while the gated levels below it fell a
little, so the ``clk`` buffers as a whole add 237 nJ. The gates themselves
add 39 nJ, the decap's leakage 50 nJ, other logic 57 nJ and the flip-flops
21 nJ. The SRAM macros take the same power as in release 1.2. No attempt was
made to share the self-test's clock gates.

The SRAM power is sign-off's estimate, which takes the macro pins as
independent. The workload's access counts times the Liberty's energy per
access give 33.99 mW instead of 28.09 mW (``make sram-counts``), which would
put the energy at 40,870 nJ, still inside the goal. The activity comes from a
run without delays, so glitch power is left out. Both make the figure an
estimate for the chip's power budget (``runs/memory-reads.rst``,
``runs/power-1.rst``).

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
routed DEF). ``make signoff`` computes the points again from the final layout
and fails unless they equal the committed file, and in run ``s1`` they did.
A coarser chip grid needs the block's analysis run again at the chip's pitch.

At the power of the workload run (Power, above), the sign-off run ``s1``
measured a worst static drop of 0.576 mV (0.048%) on ``VDD`` and 0.396 mV
(0.033%) on ``VSS`` [0.482 mV, 0.040%, on ``VSS`` at 53.89 mW]. The
specification allows 3% on each rail from the supplies, and the drops of the
levels add, so 2.95% of each rail (35.4 mV at 1.2 V) remains for the chip's
grid from its supplies down to the TopMetal2 straps over the block. During
the memory self-test the block's drop is about 0.085% (Memory self-test), and
2.91% (35.0 mV) remains.

Layers, fill and DRC
--------------------

The block routes on Metal2 to TopMetal1 and draws nothing on TopMetal2. The
chip may route over the block only on TopMetal2.

From release 1.3 the rows hold decap cells. They are placed before detailed
routing, where the router draws around them and the kit's rule M1.b stays
clean, and fillers take the sites left after routing. No decap lies in the
SRAM channels (from the core edge to 30 um past the inner edge of each
tower), within 10 um of a macro pin edge, in the tower gaps or under a
placement blockage, and at least a quarter of the free sites of every other
region is left for hold repair after routing. ``make decap-report`` on
``s1`` gives the figures below. The capacitance is simulated from the kit's
cell netlists at 1.2 V and 25 C with the typical models (17.92 fF for
``sg13g2_decap_4``, 35.48 fF for ``sg13g2_decap_8``), because neither the
Liberty nor the LEF gives it.

=======================================  =====================================
figure                                   release 1.3
=======================================  =====================================
decap cells                              95,598 (3,428 ``sg13g2_decap_4``,
                                         92,170 ``sg13g2_decap_8``)
capacitance                              3.33 nF
per mm2 of core (4.685 mm2)              0.711 nF
per mm2 of rows (2.954 mm2)              1.128 nF
free sites kept beside the decap         32.3% to 38.4% by region
cells added after routing                0
=======================================  =====================================

The block is handed off without metal fill, and the chip fills over it. The
flow's stock fill put shapes on TopMetal2, which belongs to the chip, and left
the lower metals short of their global minimum all the same
(``runs/route-main.rst``). Every layer of the block lies below the global
minimum density of the kit's rules except GatPoly, and none lies above a
maximum, so the chip's fill must add Activ and every metal over the block.
Activ, GatPoly and Metal1 are denser than in release 1.2 (31.54%, 25.27% and
25.54%), because the rows now hold decap where they held fillers, and each is
still below its global minimum where it has one. The densities of the release 1.3 GDS (run ``s1``), from
``make density`` (``scripts/layer_density.py``, windows of 800 um stepped by
400 um as in the kit's density rules), in percent:

=========  ======  ============  =====  ===============  =============  ===============
layer      global  global limit  room   windows min-max  window limit   room in windows
=========  ======  ============  =====  ===============  =============  ===============
Activ      34.85   35 to 55      20.15  31.03 to 38.45   25 to 65       26.55
GatPoly    25.82   at least 15   none   19.98 to 31.37   none           none
Metal1     34.26   35 to 60      25.74  33.52 to 35.46   25 to 75       39.54
Metal2     16.19   35 to 60      43.81  4.04 to 31.56    25 to 75       43.44
Metal3     18.59   35 to 60      41.41  4.79 to 35.10    25 to 75       39.90
Metal4     19.48   35 to 60      40.52  3.72 to 39.09    25 to 75       35.91
Metal5     6.71    35 to 60      53.29  3.53 to 9.86     25 to 75       65.14
TopMetal1  8.69    25 to 70      61.31  7.92 to 10.13    none           none
TopMetal2  0.00    25 to 70      70.00  0.00             none           none
=========  ======  ============  =====  ===============  =============  ===============

Room is the maximum less the block's density. The sparsest windows of Metal2
to Metal5 lie on the south edge at x = 1200 to 2000 um, between the two SRAM
towers.

The sign-off run holds the release GDS to the kit's main DRC rules with no
marker, and to LVS, with the SRAMs as black boxes whose pins and surroundings
are checked. Run ``s1`` found no marker with the main deck of 590 rules, and
LVS compared 238,326 instances, 39,269 nets and 197 ports without a fault. The
kit's whole deck, the extra rules included (862 rules), ran on the release
1.3 layout with ``make drc-full`` as run ``drc-full-s1`` and found no marker
in 2,193 s, rule M1.b included, so the decap placed before routing is clean
(``runs/drc-full.rst``). It found no marker on the layouts of releases 1.0
and 1.1, and it was not run on the release 1.2 layout.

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

The table comes from ``make reports`` on the release 1.3 layout (run ``s1``)
at the slow corner, with the parasitics of its sign-off run. Depth is the
deepest tree of the row's nets, sinks the most loads of one tree, and the
slack the worst of the row.

===============  =====  ========  ========  ===================  ====================
net              nets   depth     sinks     ``func`` slack (ns)  ``shift`` slack (ns)
===============  =====  ========  ========  ===================  ====================
``pipe_hold``    1      3 [3]     70 [68]   +3.907 [+3.945]      +33.907
length           57     7 [6]     27 [26]   +2.427 [+2.612]      +32.427
reciprocal       6      7 [6]     27 [26]   +2.427 [+2.612]      +32.427
tail select      64     1 [1]     5 [5]     +8.159 [+7.808]      +38.159
tail address     40     0 [0]     4 [4]     +6.732 [+7.176]      +36.732
===============  =====  ========  ========  ===================  ====================

The block registers no reciprocal. Each normalizer decodes it from the stage
8 length, so the reciprocal row follows the nets of the stage 8 length
registers, which also belong to the length row. Those registers drive the
decode in the three normalizers of their pass and the running-sum store's
write data, and they give both rows their worst slack, now at 7 buffer
levels. In release 1.3 the stage 8 length register also takes the memory
self-test's data through a multiplexer at its D input and has a clock gate of
its own. From release 1.4 it shares the gate of the luma running-sum loop,
which has the same enable. ``pipe_hold`` had +3.729 ns in release 1.1.

The worst setup slack of the whole block is +1.627 ns in ``func`` and
+4.119 ns in ``shift`` [+1.658, +4.160]. In ``func`` it lies in the
running-sum loop of pass 1 (a tail register to a sum register of the key
component), one of the two paths that pipelining cannot relieve, and in
``shift`` on the bound from ``mbist_run`` to its synchronizer. The worst hold
slack is +0.061 ns at the fast corner [+0.033], into A_DIN[62] of a history
SRAM from one of the registers of data bits 63:60, which the memory
self-test loads.

Pin order
---------

``flow/pin_order.txt`` lists every north-edge pin from west to east and every
west-edge pin from south to north, and ``make views`` copies it beside the
LEF view. It is the reference for the pins of the resampler, the compositor
and the register bus along the render spine. The north-edge order does not
change after the RTL freeze. Release 1.3 appends the three memory self-test
pins to the west-edge list.
