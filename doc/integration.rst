Palpable-MBE integration notes
==============================

Each DVE channel has one ``mbe`` block between the transform resampler and the
compositor. The block is a hard macro in IHP SG13G2 with two clocks, two
resets, two video streams and an AXI4-Lite register port. Its outline is a
rectangle whose north side is about twice its east side. The outline and the
pin order are fixed at RTL freeze and do not change after it.

The die is 3079.68 um wide (north side) and 1553.58 um high, 4.785 mm2, with
the core at 3060.48 x 1530.90 um. The release 1.4 layout holds 41,266 cells,
filler and decap cells and macros apart, 2,400 of them spare cells, and the
eight SRAM macros, at 54.2% of the core (53.4% in release 1.3).

Release 1.5 is the first change of the block by metal alone. It fixes the
memory self-test's input stop, which in release 1.4 could wait for ever when
the last accepted pixel was the even pixel of a pair and no partner came,
and it moves ``ID`` to 0x4D424504 (version 4), so that a driver can tell it
from release 1.4. Every cell, its place and orientation, the fill, the pins,
the outline, TopVia1 and TopMetal1 are those of the release 1.4 layout, and
only Metal1 to Metal5 and Via1 to Via4 are rewired, to ten spare cells of
three clusters (Spare cells). For the chip:

* ``s_axis_tready`` falls at the edge after the self-test's sequencer leaves
  idle in every case (the third edge after ``mbist_run`` is sampled high),
  and an even pixel whose partner was not accepted by then is dropped
  without output. A test requested with such a pixel waiting starts one edge
  later than from an idle engine, and ``mbist_done`` rises at
  ``R + 22,537`` (interface description, Memory self-test).
* ``ID`` reads 0x4D424504.
* Nothing else changes at the ports. The LEF keeps the outline and every pin
  of release 1.4, so a chip that holds the release 1.4 views can take the
  release 1.5 ones in their place, GDS, netlist, SPEF and Liberty included.

The change moved no figure of these notes by more than its last digit:
slack is equal at every corner, and the workload power is 55.957 mW against
55.963 mW (``runs/eco2-1.rst``, flow run ``eco2``). The sections below
therefore keep the figures of the release 1.4 layout, run ``s7``, except
where they name release 1.5.

Release 1.4 readies the block for changes made once the chip's base layers
are frozen, and it states the window in which the chip may deliver ``ctl_clk``. The rows
hold 160 clusters of spare cells, so that a fix can go in by metal and vias
alone (Spare cells). The constraints allow ``ctl_clk`` to arrive up to
0.30 ns early or late against ``clk`` at the pins, and every timing run of
the block holds that window (Clocks). Nine of the 26 clock gates of the
memory self-test are merged into others, which takes energy out of the
ungated ``clk`` tree (Power). The bench gains cases of the
self-test across mode changes and resets, and the self-test's planted faults
also run on the routed netlist (Test).

The ports, the registers and the function are those of release 1.3. ``ID``
still reads 0x4D424503 (version 3), so a driver cannot tell release 1.4 from
release 1.3 and has no need to. The memory built-in self-test (MBIST) of
release 1.3 tests the eight SRAM macros through their functional ports. It
is run from three west-edge pins, ``mbist_run``, ``mbist_done`` and
``mbist_fail``, and its result per macro is read in the read-only register
``MBIST_STATUS`` at 0x1C (interface description, Memory self-test). With
``mbist_run`` held low the block behaves at its ports as release 1.2 does,
``STALL_COUNT`` at 0x18 included.

Release 1.4 is a new layout of the block, built from the RTL. The pins,
outline, clocks, modes, stream and AXI4-Lite budgets, layers and supply pins
are those of release 1.3. Every cell, tree and route inside the block is new,
so the chip must take every view of release 1.4 and time the block again
with them.

Deliverables
------------

``make views`` builds every hand-off view from the routed layout of a flow run
into ``build/flow/RUN/views/``. The views are built, never committed, and
``make views-check`` holds each of them against the block. ``make signoff``
builds the layout from a clean checkout in a flow run of its own, named by
``SIGNOFF_RUN`` (``signoff`` by default), so its views are in
``build/flow/signoff/views/``. The views of release 1.5, which the chip
takes, come from the changed layout in ``build/flow/eco2/views/``.

The figures in these notes come from the release 1.4 layout, flow run ``s7``
(commit ef2ac9f), with its sign-off run ``s7`` and ``make reports`` on that
layout with the parasitics of that run. Where a figure of release 1.3 (run
``s1``, ``runs/signoff-6.rst``) differs and the difference matters to the
chip, it is given in brackets. Sign-off run ``s7`` passed every check but
``record``, which holds a run's figures against those recorded for release
1.3. It failed on the cell area, the power and the wire length, which the
spare cells and the new layout moved beyond the record's tolerance, and the
release records its own figures in their place.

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

The SDC views of run ``s7`` name commit f212b81, the commit at which the
views were built. The layout was made at commit ef2ac9f, and f212b81 adds
only two run records to it.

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

In run ``s7`` the LEF view held the 195 signal ports in the order of
``flow/pin_order.txt``, 170 on the north edge and 25 on the west edge. Both
SPEF views equalled the sign-off extraction and annotated every loaded net of
the layout's 39,808 [39,269]. The 2,251 drivers without parasitics drive
nothing [11], and most of them are the open outputs of the spare cells. The
SDC views gave the block's own port slack within 0.1 ps at both corners in
both modes, and the Liberty views within 5.3 ps at the slow corner and
2.9 ps at the fast corner, against a tolerance of 20 ps (``runs/views-2.rst``
describes the method). The netlist view has 41,274 instances, all linked
[38,655].

The spare list, ``doc/spare_cells.csv``, is generated from the routed layout
and committed beside these notes (Spare cells).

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
at a 6 um pitch. On the west edge the clocks and resets lie at y = 890.82 to
908.88 um, at the height of the history channels. The 21 test pins lie in the
north band at a pitch of about 6 um, from ``test_mode`` at y = 1357.44 um to
``mbist_fail`` at y = 1477.56 um. The floorplan is that of release 1.3, and
so are the pin positions in the LEF view of ``s7``.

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
pin arrives together with a rising edge at the ``clk`` pin, within the window
below. The AXI4-Lite master must run on the same ``ctl_clk``, because the
register port's budgets count from that clock.

From release 1.4 the SDC states that window. ``ctl_clk`` may arrive at its pin
up to 0.30 ns before or after ``clk``, at every corner and in both modes. The
constraints carry the window as inter-clock uncertainty on the paths between
the two clocks, in both directions:

=====  ===========  ========================================================
check  uncertainty  made of
=====  ===========  ========================================================
hold   0.35 ns      the specification's hold uncertainty of 0.05 ns and the
                    window
setup  0.9 ns       the 0.6 ns that allows for the divider's jitter and the
                    window
=====  ===========  ========================================================

Every timing run of the block and sign-off therefore check the window, and
the hold repair of the flow closes the crossing paths against it. Up to
release 1.3 these notes gave a measured tolerance instead, which no
constraint held and which moved with each layout (0.443 ns late and
0.168 ns early in release 1.3). A chip designed to that
tolerance is inside the window on the early side, but it must check that its
``ctl_clk`` arrives no more than 0.30 ns after ``clk`` at the block's pins.

The worst slacks of the paths between the clocks come from ``make reports``
on the release 1.4 layout (run ``s7``) with the parasitics of its sign-off
run. They include the window, and the last two columns give what is left
beyond it. A ``ctl_clk`` edge that arrives late takes from the hold slack of
the paths into ``ctl_clk``, and an early edge from the hold slack of the paths
out of it.

=========  ===========  ===========  ===========  ===========  ===========  ===========
corner     ``clk`` to   ``clk`` to   ``ctl_clk``  ``ctl_clk``  beyond the   beyond the
           ``ctl_clk``  ``ctl_clk``  to ``clk``   to ``clk``   window,      window,
           setup        hold         setup        hold         late         early
=========  ===========  ===========  ===========  ===========  ===========  ===========
slow       +5.647       +0.770       +1.518       +1.086       0.770        1.086
typical    +6.985       +0.343       +4.340       +0.514       0.343        0.514
fast       +7.735       +0.116       +5.979       +0.202       0.116        0.202
=========  ===========  ===========  ===========  ===========  ===========  ===========

All times are in ns. The window holds at every corner, with 0.116 ns to spare
for a late ``ctl_clk`` and 0.202 ns for an early one, both at the fast corner.
The block is specified to the window alone, and a later layout may use that
margin.

The ``ctl_clk`` tree is not balanced to ``clk``. Its registers are clocked
0.60 ns before the ``clk`` registers at the slow corner and 0.27 ns before
them at the fast corner (insertion delays below), so a path from the shadow
set into the active set needs about 0.6 ns of data delay at the fast corner
to meet 0.35 ns of hold uncertainty. The hold repair put 711 cells on the
worst hold paths of the 189 endpoints that ``ctl_clk`` reaches in the ``clk``
domain (296 ``sg13g2_buf_1``, 404 ``sg13g2_dlygate4sd3_1``, 9
``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1``, 2 ``sg13g2_buf_4``).
It put none on the 111 endpoints that ``clk`` reaches in the ``ctl_clk``
domain, whose paths run through the read multiplexers of the register file.
The block holds 1,248 hold buffers in all [998] (``runs/window-1.rst``). The
delay also lengthens the long paths through the same D pins, so the worst
``ctl_clk`` to ``clk`` setup path, from a shadow transform register through
the subtractor into the active set, has +1.518 ns at the slow corner
[+2.314].

The insertion delay runs from each clock pin to the clock pins of its
registers, midway between the early and late arrival. It is the latency that
the chip must allow for when it balances its own tree to the block's clock
pins, and the port delays of the SDC views count from it. The SRAM clock pins
hang on an earlier point of the ``clk`` tree on purpose, to give the SRAM
inputs their hold time.

===========  ===============  ======  =====================  =====================  =====================
clock        sinks            count   slow (min, mean, max)  typical                fast
===========  ===============  ======  =====================  =====================  =====================
``clk``      registers        8,261   1.975, 2.142, 2.291    1.271, 1.377, 1.468    0.853, 0.935, 1.000
``clk``      SRAM clock pins  8       1.193, 1.300, 1.383    0.805, 0.872, 0.935    0.566, 0.618, 0.667
``ctl_clk``  registers        365     1.491, 1.542, 1.560    0.959, 0.987, 1.000    0.650, 0.667, 0.677
===========  ===============  ======  =====================  =====================  =====================

All times are in ns (``make reports`` on ``s7``). Sign-off gives the same
2.142 ns as the block's insertion delay at the slow corner [2.111]. The
``clk`` registers include the 160 spare flops, which hang on the ungated part
of the tree. The tree serves 211 clock gates [220], and its ungated part has
153 trunk and 80 leaf buffers [197 and 14] (``make power-report`` on sign-off
run ``s7``). The spread of its registers is 0.316 ns at the slow corner
[0.340], which is still over the tree builder's bound of 0.25 ns. Part of
the spread came from trunk nets that were sized before the SRAM clock taps
were hung on them, and the trunk is now sized again after the taps
(``runs/spares-1.rst``, Clock tree). The ``ctl_clk`` tree is built with
the arguments of release 1.1 in a new placement. The registers at the ports
lie within 0.133 ns of their clock's mean at every corner [0.192] (sign-off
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
* ``rst_n`` returns the memory self-test to idle, clears ``MBIST_STATUS`` and
  reopens the input that a self-test has stopped. After a self-test
  ``s_axis_tready`` stays low until the next core reset.
* ``ctl_rst_n`` ends an AXI4-Lite transfer in progress without a response. The
  host's AXI4-Lite master must be reset with it, or have no transfer
  outstanding when it falls.

Each synchronized reset reaches its registers through a balanced buffer tree
that is built at placement (``runs/closure-1.rst``). In the ``func`` mode the
release 1.4 layout gives the figures below (``make reports`` on ``s7``). In
the ``shift`` mode ``test_mode`` holds both resets inactive, so they have no
recovery or removal check there.

=============  ===========  ===========  ==========================  ==========================
reset          sinks        depth        recovery slack slow / fast  removal slack slow / fast
=============  ===========  ===========  ==========================  ==========================
core           936 [776]    11 [24]      +6.225 / +8.361 ns          +2.017 / +0.772 ns
                                         [+4.782 / +7.732]           [+3.398 / +1.340]
control        346          21 [36]      +15.334 / +17.773 ns        +3.245 / +1.283 ns
                                         [+13.744 / +17.077]         [+4.729 / +1.907]
=============  ===========  ===========  ==========================  ==========================

The depth counts the repeaters on the wire from the synchronizer to the top of
the tree and the levels of the tree. The core reset also reaches the 160
spare flops. Both trees are shallower than in release 1.3, whose depths of
24 and 36 were not traced, and the cause of the change was not traced
either. The smallest margin is the removal slack of the core reset at the
fast corner, +0.772 ns.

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

Chains 0 to 6 carry the ``clk`` flip-flops, 1,180 or 1,181 each, and chain 7
carries the 365 ``ctl_clk`` flip-flops, 8,626 in all [1,157 or 1,158 on
``clk``, 8,466 in all]. The 160 spare flops (Spare cells) are stitched into
the ``clk`` chains by location, with the chains kept balanced:

=====  ===========  ===========  ============
chain  clock        flip-flops   spare flops
=====  ===========  ===========  ============
0      ``clk``      1,180        37
1      ``clk``      1,180        14
2      ``clk``      1,180        17
3      ``clk``      1,181        17
4      ``clk``      1,180        14
5      ``clk``      1,180        14
6      ``clk``      1,180        47
7      ``ctl_clk``  365          0
=====  ===========  ===========  ============

The lengths are traced in the routed netlist of the release layout by the scan
shift simulation, which shifts a pattern through every chain in 1,381 shift
cycles of 40 ns [1,358] (``make scan-flush`` on ``s7``), and the floorplan
check finds every spare flop on a chain. An unused spare flop captures 0,
because its D input is tied low. A spare flop that a later change puts into
the function stays on its chain, so no register of the change is left
without scan. The shift mode runs both clocks at 25 MHz with their rising
edges together, and its SDC views time the scan ports with a quarter of that
period each way.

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
100 MHz. A tester can wait that count or watch ``mbist_done``. A test
raised during video, which the production sequence avoids, starts once the
accepted pixels have left. From release 1.5 it always starts: a lone even
pixel is dropped, and with nothing else in the engine ``mbist_done`` rises
one edge later. In release 1.4 such a test waited until a core reset. The test is
made at the ``clk`` frequency that the chip supplies, and its timing is
signed off at 100 MHz.

The interface description (Memory self-test, and Requests that meet) gives
what the block does when ``mbist_run`` falls during the drain or the test, or
when a reset arrives during the test, and the specification (Memory
self-test, Mode changes) gives the edges. Release 1.4 adds a bench case for
each of these. Note that the synchronizer of ``mbist_run`` samples the pin
through a core reset. A ``mbist_run`` that is still high at the first
``clk`` edge that samples ``rst_n`` high starts a new test, which stops the
video input again, so the chip must lower ``mbist_run`` no later than it
releases ``rst_n`` when video is to follow.

The faults planted in the project's SRAM models, which stand in for the
macros, ran on the RTL alone in release 1.3. From release 1.4 the clean model
and one fault of each class also run on a netlist. ``make
mbist-faults-netlist`` on the routed netlist of ``s7`` passed all seven runs,
each in about 2 s with two simulator threads (``runs/mbist-netlist-1.rst``
describes the check).

While all eight macros are accessed on every edge, the macros draw about
70.3 mW at the typical corner, about 1.3 times the block's whole workload
power. Once the running-sum macros have finished, about halfway through,
the history macros draw 40.6 mW. Over the whole test the macros take
55.4 mW on average and 12.49 uJ. These figures are estimates from the access
energies of the typical Liberty (91.83 pJ a read and 110.92 pJ a write of a
1024x64 macro, 68.90 and 80.02 pJ of a 512x64 macro) and the access counts
of the test (``runs/mbist-1.rst``). Sign-off measures power on the workload
alone. With the workload's 27.87 mW outside the macros (run ``s7``) taken as
an upper bound for the logic, the block draws at most about 98.2 mW during
the test [96.7]. Each DVE channel has one block, so two blocks tested
together draw about twice that.

Sign-off's static drop on the workload, 0.506 mV at 55.96 mW (run ``s7``),
scales by power to about 0.89 mV (0.074% of the rail) at 98.2 mW. The drop
was not computed for the test's own distribution of current, which is
weighted to the macro towers, so the figure is an estimate.

Power
-----

The block's power is measured by sign-off at the typical corner (1.20 V,
25 C) with the activity of the testbench's ``workload`` run. Its window holds
three whole fields with the input always valid and the output always ready,
676,890 ns (67,689 ``clk`` cycles) at 726 input pixels per 1,000 cycles, and
the energy is the power times that window. The same window and throughput
hold for release 1.3. The memory self-test is idle in the window, and the
spare flops are clocked on every edge of it.

================================  ===========  ===========  ===========
class                             release 1.4  release 1.3  change
                                  (mW)         (mW)         (nJ)
================================  ===========  ===========  ===========
SRAM macros                       28.090       28.091       -0.5
flip-flops, spare flops apart     15.909       15.920       -7.6
spare flops                       0.702        none         +475.1
clock gates                       0.695        0.720        -16.6
clock buffers, ``clk``            7.631        6.783        +573.8
clock buffers, ``ctl_clk``        0.172        0.156        +10.8
other buffers and inverters       1.425        1.470        -30.3
delay cells                       0.012        0.019        -4.7
other logic                       1.254        1.245        +6.0
spare gates and ties              0.000        none         +0.2
fillers and decap                 0.073        0.074        -1.1
total                             55.963       54.479       +1,005.0
================================  ===========  ===========  ===========

The total is sign-off's ``power_mw`` of runs ``s7`` and ``s1``, and the
classes divide sign-off's per-instance power (``make power-report``,
``runs/power-s1.txt`` for release 1.3). The energy over the window is
37,881 nJ [36,876], and sign-off's own clock network figure
(``clock_power_mw``) is 8.50 mW [7.66]. The goal is at most 41,270 nJ, 94%
of release 1.1's energy, and the block uses 86.3% of release 1.1's
43,905 nJ [84.0%].

The energy is 1,005 nJ (2.7%) above release 1.3's, and most of it is the
spare flops. With their share of the ``clk`` leaf buffers they take
1.195 mW, 809 nJ over the window or 7.47 uW a flop. Of that, 475 nJ is in
the flops themselves and 334 nJ in the leaves, each leaf buffer's power
divided over the clock pins that it drives. The ungated trunk above those
leaves is not divided by sink, so the whole cost of the spare flops is
somewhat higher. The estimate before layout had been about 2 uW a flop
besides its leaves, where a flop alone takes 4.4 uW. Without the spare flops
and their leaves the energy would be 37,072 nJ, 0.5% above release 1.3's.

The merged clock gates took about 231 nJ out, measured at sign-off on two
layouts that differ in the merge (runs ``s2`` and ``s3``,
``runs/energy-1.rst``). Of the other 240 nJ that the ``clk`` buffers add,
176 nJ is in the ungated trunk, 2.167 mW in 153 buffers [1.907 mW in 197],
which now also reaches the spare flops all over the core, and 59 nJ in the
gated leaves.

The SRAM power is sign-off's estimate, which takes the macro pins as
independent. The workload's access counts times the Liberty's energy per
access give 33.99 mW instead of 28.09 mW (``make sram-counts`` on the
release 1.4 RTL), which would put the energy at about 41,875 nJ, above the
goal of 41,270 nJ [40,870 nJ, inside it]. Sign-off judges the goal on its own
estimate, which the block meets. The activity comes from a run without
delays, so glitch power is left out. Both make the figure an estimate, and
the chip's power budget should allow for the higher SRAM figure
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
routed DEF). ``make signoff`` computes the points again from the final layout
and fails unless they equal the committed file, and ``make feeds`` on ``s7``
found them equal. A coarser chip grid needs the block's analysis run again at
the chip's pitch.

At the power of the workload run (Power, above), the sign-off run ``s7``
measured a worst static drop of 0.506 mV (0.042%) on ``VDD`` and 0.427 mV
(0.036%) on ``VSS`` [0.576 mV, 0.048%, on ``VDD`` at 54.48 mW]. The
specification allows 3% on each rail from the supplies, and the drops of the
levels add, so 2.95% of each rail (35.4 mV at 1.2 V) remains for the chip's
grid from its supplies down to the TopMetal2 straps over the block. During
the memory self-test the block's drop is about 0.074% (Memory self-test), and
2.92% (35.1 mV) remains.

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
region is left for hold repair after routing. The spare clusters are placed
before the decap, which keeps its free share around them. ``make
decap-report`` on ``s7`` gives the figures below. The capacitance is
simulated from the kit's cell netlists at 1.2 V and 25 C with the typical
models (17.92 fF for ``sg13g2_decap_4``, 35.48 fF for ``sg13g2_decap_8``),
because neither the Liberty nor the LEF gives it.

=======================================  ===========================  ===========================
figure                                   release 1.4                  release 1.3
=======================================  ===========================  ===========================
decap cells                              93,632 (3,470                95,598 (3,428
                                         ``sg13g2_decap_4``, 90,162   ``sg13g2_decap_4``, 92,170
                                         ``sg13g2_decap_8``)          ``sg13g2_decap_8``)
capacitance                              3.26 nF                      3.33 nF
per mm2 of core (4.685 mm2)              0.696 nF                     0.711 nF
per mm2 of rows (2.954 mm2)              1.104 nF                     1.128 nF
free sites kept beside the decap         32.4% to 38.9% by region     32.3% to 38.4% by region
cells added after routing                0                            0
=======================================  ===========================  ===========================

In ``s7`` the hold repair inserted 780 buffers after the clock tree and 468
at global route, which are all 1,248 hold buffers of the layout, so the
repair after routing added no cell (flow logs of ``s7``).

The block is handed off without metal fill, and the chip fills over it. The
flow's stock fill put shapes on TopMetal2, which belongs to the chip, and left
the lower metals short of their global minimum all the same
(``runs/route-main.rst``). Every layer of the block lies below the global
minimum density of the kit's rules except GatPoly, and none lies above a
maximum, so the chip's fill must add Activ and every metal over the block.
Every layer lies within 0.25 percentage points of its density in release
1.3. The
densities of the release 1.4 GDS (run ``s7``), from ``make density``
(``scripts/layer_density.py``, windows of 800 um stepped by 400 um as in the
kit's density rules), in percent:

=========  ======  ============  =====  ===============  =============  ===============
layer      global  global limit  room   windows min-max  window limit   room in windows
=========  ======  ============  =====  ===============  =============  ===============
Activ      34.89   35 to 55      20.11  31.05 to 38.44   25 to 65       26.56
GatPoly    25.65   at least 15   none   19.90 to 30.94   none           none
Metal1     34.30   35 to 60      25.70  33.58 to 35.40   25 to 75       39.60
Metal2     16.21   35 to 60      43.79  4.16 to 31.56    25 to 75       43.44
Metal3     18.69   35 to 60      41.31  4.95 to 35.20    25 to 75       39.80
Metal4     19.65   35 to 60      40.35  4.03 to 39.19    25 to 75       35.81
Metal5     6.95    35 to 60      53.05  3.88 to 10.04    25 to 75       64.96
TopMetal1  8.88    25 to 70      61.12  7.84 to 10.55    none           none
TopMetal2  0.00    25 to 70      70.00  0.00             none           none
=========  ======  ============  =====  ===============  =============  ===============

Room is the maximum less the block's density. The sparsest windows of Metal2
to Metal5 lie on the south edge at x = 1200 to 2000 um, between the two SRAM
towers.

The sign-off run holds the release GDS to the kit's main DRC rules with no
marker, and to LVS, with the SRAMs as black boxes whose pins and surroundings
are checked. Run ``s7`` found no marker with the main deck of 590 rules, and
LVS compared 237,585 instances, 42,048 nets and 197 ports without a fault.
The kit's whole deck, the extra rules included (862 rules), ran on the
release 1.4 layout with ``make drc-full`` as run ``drc-full-s7`` and found no
marker in 1,886 s, rule M1.b included, so the decap and the spare cells are
clean. The GDS held the same cells and wires as the database. The whole deck
found no marker on the layouts of releases 1.0, 1.1 and 1.3 either
(``runs/drc-full.rst``), and it was not run on the release 1.2 layout.

Spare cells
-----------

From release 1.4 the rows hold 160 clusters of spare cells, so that a fix
found after the chip's base layers are made can go in by metal and vias
alone. Each cluster holds fifteen cells: two inverters, two NAND2 and two
NOR2 gates, an AOI21, an OAI21, a multiplexer, an XOR2, a
``sg13g2_buf_4``, a delay cell, one scan flip-flop with reset, and a tie-low
and a tie-high cell of its own. The specification (Spare cells) gives the
cells and their instance names, which begin with ``spare_`` and the cluster
number. Every input of a spare gate is tied to its cluster's tie-low cell,
and every output is open. The gates and tie cells are ``dont_touch``, so no
repair uses, sizes or removes them.

The spare flop is a full ``clk`` register. Its clock is a sink of the ungated
``clk`` tree, its reset is on the core reset tree and its scan enable on the
``scan_en`` tree, and it is stitched into a ``clk`` scan chain (Test). Only
its D input is tied low, so it holds 0 in operation. It is not
``dont_touch``, so that the tree builder can buffer its clock, and the repair
sized five of the 160 up to ``sg13g2_sdfrbp_2``.

Every logic cell and register of the block lies within 150 um (Manhattan, to
the farthest cell of the cluster) of a whole cluster, and the count follows
from that rule. The clusters lie over the whole free core, the SRAM
channels, the strips beside the towers and the north band included. None
lies in the 10 um bands along the macro pin edges.

=======================================  ======================================
figure                                   release 1.4
=======================================  ======================================
clusters                                 160
spare cells                              2,400, of which 160 flip-flops
area                                     33,403 um2, 208.8 um2 a cluster
largest distance from a logic cell to    138.6 um, none of 37,161 logic
a whole cluster                          cells beyond 150 um
largest distance from a register         138.1 um
share of the core in the rows            0.72% (of 4.646 mm2)
utilization in the rows                  54.64% with the spares, 53.92%
                                         without
=======================================  ======================================

The figures come from ``make spare-report`` on ``s7``, which also checks that
every cluster is whole, tied, ``dont_touch`` and placed, and that every spare
flop is clocked, reset and on a chain. The report measures the core as the
extent of the rows (4.646 mm2), where sign-off takes the whole core
(4.685 mm2) for the utilization of 54.2% given above. The largest distance
lies between a NOR2 gate in the north band at (2198.4, 1321.1) um and cluster
85.

``doc/spare_cells.csv`` is the spare list. It gives each spare's cluster,
instance, cell, placement point (x and y in um, as in the DEF) and
orientation, and whether release 1.5 uses it, 2,400 rows generated from
the changed layout by ``make spare-list`` with the change's used list, and
its first line names the run. A change finds its
spares there and by name in the DEF and netlist views.

A metal-only change runs on the routed layout with ``make metal-eco``, which
takes the flow run and an edit file that connects spares to the change's
nets. The stage keeps the master, place and orientation of every cell, and
routes the touched nets again. A trial change on the release 1.4 layout
(``runs/metal-eco-1.rst``) came first, and release 1.5 is the first real
one (``runs/eco2-1.rst``). It uses ten spares:

=========  ==============================================  =====================================
cluster    spares                                          change
=========  ==============================================  =====================================
73         ``inv_0``, ``inv_1``, ``oai``                   clear of the pair flag
82         ``tielo``                                       D of the parity register
86         ``buf``, ``inv_0``, ``inv_1``, ``nor_0``,       ``ID`` read data bits 0 to 2
           ``nor_1``, ``mux``
=========  ==============================================  =====================================

The release 1.5 spare list marks them in its ``used`` column. Clusters 73,
82 and 86 are no longer whole, so 157 whole clusters are left for a next
change. Their reach is 262.8 um, and 834 of the 37,161 logic cells lie more
than 150 um from a whole cluster, the farthest a buffer at (1440.5,
1203.9) um beside cluster 73 (``make spare-report`` with the used list, a
figure that the report does not judge). A next change near those places has to reach farther or use the
free cells of the used clusters.

The spare gates and tie cells only leak, 0.2 nJ over the workload window.
The spare flops are clocked on every edge, and with their share of the
``clk`` leaves they take 1.195 mW, 809 nJ of the workload's energy
(Power).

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

The table comes from ``make reports`` on the release 1.4 layout (run ``s7``)
at the slow corner, with the parasitics of its sign-off run. Depth is the
deepest tree of the row's nets, sinks the most loads of one tree, and the
slack the worst of the row.

===============  =====  ========  ========  ===================  ====================
net              nets   depth     sinks     ``func`` slack (ns)  ``shift`` slack (ns)
===============  =====  ========  ========  ===================  ====================
``pipe_hold``    1      4 [3]     72 [70]   +3.642 [+3.907]      +33.643
length           57     5 [7]     25 [27]   +2.465 [+2.427]      +32.465
reciprocal       6      5 [7]     25 [27]   +2.465 [+2.427]      +32.465
tail select      64     1         5         +7.964 [+8.159]      +37.964
tail address     40     0         4         +7.041 [+6.732]      +37.041
===============  =====  ========  ========  ===================  ====================

The block registers no reciprocal. Each normalizer decodes it from the stage
8 length, so the reciprocal row follows the nets of the stage 8 length
registers, which also belong to the length row. Those registers drive the
decode in the three normalizers of their pass and the running-sum store's
write data, and they give both rows their worst slack, now at 5 buffer
levels. The stage 8 length register takes the memory self-test's data
through a multiplexer at its D input. From release 1.4 it runs on the clock
gate of the luma running-sum loop, which has the same enable, where in
release 1.3 it had a gate of its own.

The worst setup slack of the whole block is +1.487 ns in ``func`` and
+3.603 ns in ``shift`` [+1.627, +4.119] (sign-off run ``s7``). In ``func``
it lies in the geometry unit's per-field setup, from a step register to an
origin register, and in ``shift`` on the bound from ``rst_n`` to its
synchronizer. The worst hold slack is +0.054 ns at the fast corner [+0.061],
on a scan path from the spare flop ``spare_102_flop`` into the scan data pin
of a history register (``u_pass0.u_history.line_sample[85]``).

Pin order
---------

``flow/pin_order.txt`` lists every north-edge pin from west to east and every
west-edge pin from south to north, and ``make views`` copies it beside the
LEF view. It is the reference for the pins of the resampler, the compositor
and the register bus along the render spine. The north-edge order does not
change after the RTL freeze. Release 1.3 appended the three memory self-test
pins to the west-edge list, and release 1.4 changes no pin.
