Palpable-MBE integration notes
==============================

Each DVE channel has one ``mbe`` block between the transform resampler and the
compositor. The block is a hard macro in IHP SG13G2 with two clocks, two
resets, two video streams and an AXI4-Lite register port. Its outline is a
rectangle whose north side is about twice its east side. The outline and the
pin order are fixed at RTL freeze and do not change after it.

The die is 3079.68 um wide (north side) and 1553.58 um high, 4.785 mm2, with
the core at 3060.48 x 1530.90 um. The release 1.6 layout holds 41,333 cells,
filler and decap cells and macros apart, 2,417 of them spare cells, and the
eight SRAM macros, at 54.2% of the core (54.2% in release 1.5).

Release 1.6 is a new layout of the block, built from RTL that now carries the
function of release 1.5. The ports, the registers and the function are those
of release 1.5, and ``ID`` still reads 0x4D424504. The 160 spare flops no
longer run on the core clock in operation. Each group of ten is clocked
through a spare clock gate that stays closed, and a change by metal opens the
group whose flop it needs (Spare cells). For the chip:

* Nothing changes at the ports. The LEF view keeps the outline and all 197
  pins of release 1.5, in direction, use and shapes (``make lef-compare`` on
  flow run ``g2``).
* Every cell, tree and route inside the block is new, so the chip must take
  every view of release 1.6 and time the block again with them.
* The workload energy falls from 37,877 nJ to 37,008 nJ, because the spare
  flops are no longer clocked (Power).

Release 1.5 was the first change of the block by metal alone, made on the
release 1.4 layout with ten spare cells of three clusters. It fixed the
memory self-test's input stop, which in release 1.4 could wait for ever when
the last accepted pixel was the even pixel of a pair and no partner came,
and it moved ``ID`` to 0x4D424504 (version 4), so that a driver can tell it
from release 1.4. From release 1.5:

* ``s_axis_tready`` falls at the edge after the self-test's sequencer leaves
  idle in every case (the third edge after ``mbist_run`` is sampled high),
  and an even pixel whose partner was not accepted by then is dropped
  without output. A test requested with such a pixel waiting starts one edge
  later than from an idle engine, and ``mbist_done`` rises at
  ``R + 22,537`` (interface description, Memory self-test).
* ``ID`` reads 0x4D424504.
* Nothing else changed at the ports, and the LEF of release 1.5 kept the
  outline and every pin of release 1.4.

Release 1.4 readied the block for changes made once the chip's base layers
are frozen and stated the window in which the chip may deliver ``ctl_clk``. The rows hold 160 clusters of spare cells, so that a fix can go
in by metal and vias alone (Spare cells). The constraints allow ``ctl_clk``
to arrive up to 0.30 ns early or late against ``clk`` at the pins, and every
timing run of the block holds that window (Clocks). The memory built-in
self-test (MBIST) of release 1.3 tests the eight SRAM macros through their
functional ports. It is run from three west-edge pins, ``mbist_run``,
``mbist_done`` and ``mbist_fail``, and its result per macro is read in the
read-only register ``MBIST_STATUS`` at 0x1C (interface description, Memory
self-test). With ``mbist_run`` held low the block behaves at its ports as
release 1.2 does, ``STALL_COUNT`` at 0x18 included.

Deliverables
------------

``make views`` builds every hand-off view from the routed layout of a flow run
into ``build/flow/RUN/views/``. The views are built, never committed, and
``make views-check`` holds each of them against the block. ``make signoff``
builds the layout from a clean checkout in a flow run of its own, named by
``SIGNOFF_RUN`` (``signoff`` by default), so its views are in
``build/flow/signoff/views/``. The views of release 1.6, which the chip
takes, are those of that run.

The figures in these notes come from the release 1.6 layout, flow run ``g2``
(commit 5837a94), with its sign-off run ``g2`` and the project's own reports
on that layout with the parasitics of that run (``runs/gates-1.rst``). Where
a figure of release 1.5 differs and the difference matters to the chip, it
is given in brackets. Release 1.5 changed the release 1.4 layout by metal
alone and moved no figure of these notes by more than its last digit, so a
bracketed figure comes from run ``s7`` of release 1.4 (commit ef2ac9f,
``runs/signoff-7.rst``) unless it names run ``eco2`` (``runs/eco2-1.rst``).
Sign-off run ``g2`` passed 30 checks and failed ``record`` alone, because the
record still held the figures of release 1.4, and the power of 54.674 mW
lies more than the tolerance of 1.12 mW from the recorded 55.963 mW. The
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

In run ``g2`` the LEF view held the 195 signal ports in the order of
``flow/pin_order.txt``, 170 on the north edge and 25 on the west edge. Both
SPEF views equalled the sign-off extraction and annotated every loaded net of
the layout's 39,874. The 2,252 drivers without parasitics drive nothing, and
most of them are the open outputs of the spare cells. The SDC views gave the
block's own port slack within 0.1 ps at both corners in both modes, and the
Liberty views within 6.7 ps at the slow corner and 5.6 ps at the fast
corner, against a tolerance of 20 ps (``runs/views-2.rst`` describes the
method). The netlist view has 41,340 instances, all linked. ``make
lef-compare`` holds the LEF view against the outline and pins of release
1.5, kept in the repository without antenna figures and obstructions, which
are therefore not compared, and ``make signoff`` runs it.

The spare list, ``doc/spare_cells.csv``, is generated from the routed layout
of the release and committed beside these notes (Spare cells).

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
the pin positions in the LEF view of ``g2`` are those of release 1.5.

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
on the release 1.6 layout (run ``g2``) with the parasitics of its sign-off
run. They include the window, and the last two columns give what is left
beyond it. A ``ctl_clk`` edge that arrives late takes from the hold slack of
the paths into ``ctl_clk``, and an early edge from the hold slack of the paths
out of it.

=========  ===========  ===========  ===========  ===========  ===========  ===========
corner     ``clk`` to   ``clk`` to   ``ctl_clk``  ``ctl_clk``  beyond the   beyond the
           ``ctl_clk``  ``ctl_clk``  to ``clk``   to ``clk``   window,      window,
           setup        hold         setup        hold         late         early
=========  ===========  ===========  ===========  ===========  ===========  ===========
slow       +5.509       +0.967       +1.300       +1.087       0.967        1.087
typical    +6.931       +0.457       +4.179       +0.530       0.457        0.530
fast       +7.733       +0.163       +5.838       +0.242       0.163        0.242
=========  ===========  ===========  ===========  ===========  ===========  ===========

All times are in ns. The window holds at every corner, with 0.163 ns to spare
for a late ``ctl_clk`` and 0.242 ns for an early one, both at the fast corner
[0.116 and 0.202].
The block is specified to the window alone, and a later layout may use that
margin.

The ``ctl_clk`` tree is not balanced to ``clk``. Its registers are clocked
0.74 ns before the ``clk`` registers at the slow corner and 0.30 ns before
them at the fast corner (insertion delays below), so a path from the shadow
set into the active set needs about 0.65 ns of data delay at the fast corner
to meet 0.35 ns of hold uncertainty. The hold repair put 613 cells [711] on
the worst hold paths of the 189 endpoints that ``ctl_clk`` reaches in the
``clk`` domain (535 ``sg13g2_dlygate4sd3_1``, 58 ``sg13g2_buf_1``, 20
``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1``). It put none on the
111 endpoints that ``clk`` reaches in the ``ctl_clk`` domain, whose paths
run through the read multiplexers of the register file. The block holds
1,296 hold buffers in all [1,248] (``runs/window-1.rst`` describes the
window's repair). The delay also lengthens the long paths through the same
D pins, so the worst ``ctl_clk`` to ``clk`` setup path, from a shadow
transform register through the subtractor into the active set, has
+1.300 ns at the slow corner [+1.518]. It is the worst setup path of the
block in ``func``.

The insertion delay runs from each clock pin to the clock pins of its
registers, midway between the early and late arrival. It is the latency that
the chip must allow for when it balances its own tree to the block's clock
pins, and the port delays of the SDC views count from it. The SRAM clock pins
hang on an earlier point of the ``clk`` tree on purpose, to give the SRAM
inputs their hold time.

===========  ===============  ======  =====================  =====================  =====================
clock        sinks            count   slow (min, mean, max)  typical                fast
===========  ===============  ======  =====================  =====================  =====================
``clk``      registers        8,261   2.110, 2.284, 2.461    1.370, 1.479, 1.600    0.938, 1.012, 1.094
``clk``      SRAM clock pins  8       1.422, 1.499, 1.577    0.935, 0.991, 1.043    0.654, 0.694, 0.731
``ctl_clk``  registers        365     1.500, 1.549, 1.566    1.002, 1.019, 1.029    0.697, 0.712, 0.719
===========  ===============  ======  =====================  =====================  =====================

All times are in ns (``make reports`` on ``g2``). Sign-off gives the same
2.284 ns as the block's insertion delay at the slow corner [2.142]. The
``clk`` registers include the 160 spare flops, which hang on the branches of
the 16 spare clock gates, and the spare enable register, which hangs on the
ungated part of the tree. The tree serves the 210 clock gates of the RTL and
the 16 spare clock gates [211 clock gates]. Its ungated part has 248 trunk
and 17 leaf buffers, and 74 buffers below the spare gates clock spare flops
alone [132, 19 and 82 such buffers on the ungated part, run ``eco2``]
(``make power-report``). The spread of its registers is 0.351 ns at the slow
corner [0.316], which is still over the tree builder's bound of 0.25 ns.
It lies between the gated branches, whose mean arrivals are 0.279 ns apart
(the latest in pass 0's SRAM capture and history bank branches in the
south-west, the earliest on small gates near the core centre), while no
branch spreads over more than 0.109 ns (``make clock-spread``, run ``g2``).
The tree builder balances the gated branches against each other only
coarsely. The ``ctl_clk`` tree is built with
the arguments of release 1.1 in a new placement. The registers at the ports
lie within 0.137 ns of their clock's mean at every corner [0.133] (sign-off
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
release 1.6 layout gives the figures below (``make reports`` on ``g2``). In
the ``shift`` mode ``test_mode`` holds both resets inactive, so they have no
recovery or removal check there.

=============  ===========  ===========  ==========================  ==========================
reset          sinks        depth        recovery slack slow / fast  removal slack slow / fast
=============  ===========  ===========  ==========================  ==========================
core           936          10 [11]      +6.309 / +8.354 ns          +1.994 / +0.758 ns
                                         [+6.225 / +8.361]           [+2.017 / +0.772]
control        346          11 [21]      +16.679 / +18.295 ns        +2.053 / +0.824 ns
                                         [+15.334 / +17.773]         [+3.245 / +1.283]
=============  ===========  ===========  ==========================  ==========================

The depth counts the repeaters on the wire from the synchronizer to the top of
the tree and the levels of the tree. The core reset also reaches the 160
spare flops and the spare enable register. The control reset tree is ten
levels shallower than in release 1.5, and the cause was not traced. The
smallest margin is the removal slack of the core reset at the fast corner,
+0.758 ns.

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
carries the 365 ``ctl_clk`` flip-flops, 8,626 in all [the same]. The 160
spare flops and the spare enable register (Spare cells) are stitched into
the ``clk`` chains by location, with the chains kept balanced. Chain 3 holds
the enable register beside its 17 spare flops.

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
cycles of 40 ns [1,381] (``make scan-flush`` on ``g2``), and the floorplan
check finds every spare flop on a chain. In capture a group of spare flops is
clocked only when the pattern has shifted 1 into the spare enable register,
and an unused spare flop then captures 0, because its D input is tied low.
Otherwise it keeps the bit shifted into it. A spare flop that a later change
puts into the function stays on its chain, so no register of the change is
left without scan. The shift mode runs both clocks at 25 MHz with their rising
edges together, and its SDC views time the scan ports with a quarter of that
period each way.

=============  ===========  =====  =======  ================
pin            operation    shift  capture  memory self-test
=============  ===========  =====  =======  ================
``test_mode``  0            1      1        0
``scan_en``    0            1      0        0
``mbist_run``  0            any    pattern  1
=============  ===========  =====  =======  ================

``scan_en`` is the test enable of every clock gate, the spare clock gates
included, so the gated clocks run during shift. While ``test_mode`` is high, the synchronized resets are held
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
mbist-faults-netlist`` on the routed netlist of ``g2`` passed all seven runs,
each in 2.5 to 3.7 s (``runs/mbist-netlist-1.rst`` describes the check).

While all eight macros are accessed on every edge, the macros draw about
70.3 mW at the typical corner, about 1.3 times the block's whole workload
power. Once the running-sum macros have finished, about halfway through,
the history macros draw 40.6 mW. Over the whole test the macros take
55.4 mW on average and 12.49 uJ. These figures are estimates from the access
energies of the typical Liberty (91.83 pJ a read and 110.92 pJ a write of a
1024x64 macro, 68.90 and 80.02 pJ of a 512x64 macro) and the access counts
of the test (``runs/mbist-1.rst``). Sign-off measures power on the workload
alone. With the workload's 26.58 mW outside the macros (run ``g2``) taken as
an upper bound for the logic, the block draws at most about 96.9 mW during
the test [98.2]. Each DVE channel has one block, so two blocks tested
together draw about twice that.

Sign-off's static drop on the workload, 0.628 mV at 54.67 mW (run ``g2``),
scales by power to about 1.11 mV (0.093% of the rail) at 96.9 mW. The drop
was not computed for the test's own distribution of current, which is
weighted to the macro towers, so the figure is an estimate.

Power
-----

The block's power is measured by sign-off at the typical corner (1.20 V,
25 C) with the activity of the testbench's ``workload`` run. Its window holds
three whole fields with the input always valid and the output always ready,
676,890 ns (67,689 ``clk`` cycles) at 726 input pixels per 1,000 cycles, and
the energy is the power times that window. The same window and throughput
hold for release 1.5. The memory self-test is idle in the window, and the
spare clock gates stay closed through it.

================================  ===========  ===========  ===========
class                             release 1.6  release 1.5  change
                                  (mW)         (mW)         (nJ)
================================  ===========  ===========  ===========
SRAM macros                       28.090       28.090       +0.3
flip-flops                        15.938       15.904       +23.0
spare line                        0.071        1.367        -877.3
clock gates                       0.689        0.695        -4.0
clock buffers, ``clk``            6.937        6.966        -19.2
clock buffers, ``ctl_clk``        0.204        0.172        +22.1
other buffers and inverters       1.377        1.425        -32.9
delay cells                       0.016        0.012        +2.2
other logic                       1.278        1.252        +17.4
tie cells, spare gates and ties   0.000        0.000        0.0
fillers and decap                 0.073        0.073        -0.1
total                             54.674       55.957       -868.7
================================  ===========  ===========  ===========

The total is sign-off's ``power_mw`` of runs ``g2`` and ``eco2``, and the
classes divide sign-off's per-instance power (``make power-report`` on both
runs, ``runs/energy-counts-1.rst`` for release 1.5). The energy over the
window is 37,008 nJ [37,877], and sign-off's own clock network figure
(``clock_power_mw``) is 7.88 mW [8.50]. The specification's goal is at most
41,270 nJ, 94% of release 1.1's energy, and the block uses 84.3% of release
1.1's 43,905 nJ [86.3%]. Release 1.6 holds sign-off's figure to at most
37,200 nJ and the figure with the SRAM access counts (below) to at most
41,200 nJ, both 70 nJ inside that goal, so that the first change that opens
a group of spare flops still meets it.

The spare line holds the spare cells that draw clock power and the clock
buffers that clock spare cells alone. The clock gates line holds the gates of
the RTL.

=================================  ==================  ==================
part of the spare line             release 1.6         release 1.5
=================================  ==================  ==================
spare clock gates                  16, 0.024 mW        none
spare enable register              1, 0.004 mW         none
spare flops                        160, 0.014 mW       160, 0.702 mW
their own clock buffers            74, 0.029 mW        82, 0.665 mW
spare line                         251, 0.071 mW       242, 1.367 mW
over the window                    48.0 nJ             925.3 nJ
=================================  ==================  ==================

The line meets its bar of 0.15 mW. Release 1.5 clocked its spare flops on
every edge from the ungated ``clk`` tree, and 82 buffers of that tree
clocked spare flops alone. In release 1.6 the spare flops and the 74
buffers below the gates hang behind gates that stay closed through the
window. The spare
cells' share of the clock buffers that they share with other sinks, each
buffer's power divided over the pins that it drives, is 0.089 mW [0.256]
and stays in the clock buffer lines. With it the spare cells take
0.160 mW, 1.00 uW a spare flop [1.623 mW, 10.14 uW]. Outside the spare line
the energy moved by +8.6 nJ (0.02%). The ungated ``clk`` trunk takes
2.022 mW in 248 buffers [1.950 mW in 132, and a further 0.217 mW in 21
trunk buffers that reached spare flops alone].

A change by metal that opens one group of ten spare flops clocks them and
their own buffers on every edge. The scratch metal change on the release
1.6 layout opened the group of ``spare_gate_12`` and added 68.5 nJ to the
workload: 29.0 nJ in the ten flops, 37.6 nJ in the four buffers below the
gate and 2.0 nJ in the gate, where the estimate before layout was about
51 nJ (``runs/metal-eco-16.rst``). The chip's power budget should allow for
about 70 nJ, or 0.10 mW, for each group that a change opens.

The SRAM power is sign-off's estimate, which takes the macro pins as
independent. The workload's access counts times the Liberty's energy per
access give 23,009.9 nJ over the window (33.99 mW) instead of sign-off's
19,014.0 nJ (28.09 mW). With them the workload energy is 41,004 nJ
[41,873], inside the bar of 41,200 nJ and 266 nJ under the specification's
goal [869 nJ above it] (``make energy-counts`` on run ``g2``, with the
counts of ``make sram-counts`` on the release 1.6 RTL). The two ways of
counting differ by about 3,996 nJ in both releases, because the RTL and the
workload fix the access counts. Sign-off judges the goal on its own
estimate. The activity comes from a run without delays, so glitch power is
left out. Both make the figure an estimate, and the chip's power budget
should allow for the higher SRAM figure (``runs/memory-reads.rst``,
``runs/energy-counts-1.rst``).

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
and fails unless they equal the committed file, and ``make feeds`` on ``g2``
found them equal. A coarser chip grid needs the block's analysis run again at
the chip's pitch.

At the power of the workload run (Power, above), the sign-off run ``g2``
measured a worst static drop of 0.628 mV (0.052%) on ``VDD`` and 0.455 mV
(0.038%) on ``VSS`` [0.506 mV, 0.042%, on ``VDD`` at 55.96 mW]. The worst
point on ``VDD`` lies at a clock buffer at (928.56, 1088.13) um. The drop is
higher than in release 1.5 at less power, and the cause was not traced. The
specification
allows 3% on each rail from the supplies, and the drops of the levels add,
so 2.95% of each rail (35.4 mV at 1.2 V) remains for the chip's grid from
its supplies down to the TopMetal2 straps over the block. During the memory
self-test the block's drop is about 0.093% (Memory self-test), and 2.91%
(34.9 mV) remains.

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
decap-report`` on ``g2`` gives the figures below. The capacitance is
simulated from the kit's cell netlists at 1.2 V and 25 C with the typical
models (17.92 fF for ``sg13g2_decap_4``, 35.48 fF for ``sg13g2_decap_8``),
because neither the Liberty nor the LEF gives it.

=======================================  ===========================  ===========================
figure                                   release 1.6                  release 1.5
=======================================  ===========================  ===========================
decap cells                              93,388 (3,422                93,632 (3,470
                                         ``sg13g2_decap_4``, 89,966   ``sg13g2_decap_4``, 90,162
                                         ``sg13g2_decap_8``)          ``sg13g2_decap_8``)
capacitance                              3.25 nF                      3.26 nF
per mm2 of core (4.685 mm2)              0.694 nF                     0.696 nF
per mm2 of rows (2.954 mm2)              1.101 nF                     1.104 nF
free sites kept beside the decap         32.3% to 38.9% by region     32.4% to 38.9% by region
cells added after routing                0                            0
=======================================  ===========================  ===========================

In ``g2`` the hold repair inserted 973 buffers after the clock tree and 323
at global route, which are all 1,296 hold buffers of the layout, so the
repair after routing added no cell (flow logs of ``g2``).

The block is handed off without metal fill, and the chip fills over it. The
flow's stock fill put shapes on TopMetal2, which belongs to the chip, and left
the lower metals short of their global minimum all the same
(``runs/route-main.rst``). Every layer of the block lies below the global
minimum density of the kit's rules except GatPoly, and none lies above a
maximum, so the chip's fill must add Activ and every metal over the block.
Every layer lies within 0.2 percentage points of its density in release 1.4
(run ``s7``), globally and in every window's extreme. The densities of the
release 1.6 GDS (run ``g2``), from ``make density``
(``scripts/layer_density.py``, windows of 800 um stepped by 400 um as in the
kit's density rules), in percent:

=========  ======  ============  =====  ===============  =============  ===============
layer      global  global limit  room   windows min-max  window limit   room in windows
=========  ======  ============  =====  ===============  =============  ===============
Activ      34.89   35 to 55      20.11  31.05 to 38.46   25 to 65       26.54
GatPoly    25.65   at least 15   none   19.93 to 31.08   none           none
Metal1     34.30   35 to 60      25.70  33.62 to 35.47   25 to 75       39.53
Metal2     16.19   35 to 60      43.81  4.03 to 31.55    25 to 75       43.45
Metal3     18.73   35 to 60      41.27  5.02 to 35.15    25 to 75       39.85
Metal4     19.69   35 to 60      40.31  3.91 to 39.21    25 to 75       35.79
Metal5     6.95    35 to 60      53.05  3.83 to 10.00    25 to 75       65.00
TopMetal1  8.89    25 to 70      61.11  7.66 to 10.56    none           none
TopMetal2  0.00    25 to 70      70.00  0.00             none           none
=========  ======  ============  =====  ===============  =============  ===============

Room is the maximum less the block's density. The sparsest windows of Metal2
to Metal5 lie on the south edge at x = 1200 to 2000 um, between the two SRAM
towers.

The sign-off run holds the release GDS to the kit's main DRC rules with no
marker, and to LVS, with the SRAMs as black boxes whose pins and surroundings
are checked. Run ``g2`` found no marker with the main deck of 590 rules, and
LVS compared 237,399 instances, 42,115 nets and 197 ports without a fault.
The GDS held the same cells and wires as the database. The kit's whole deck,
the extra rules included (862 rules), found no marker on the release 1.6
layout (run ``drc-full-g2``, 2,310 s), with the spare clock gates and the
enable register, nor on the layouts of releases 1.0, 1.1 and 1.3 to 1.5,
rule M1.b included (``runs/drc-full.rst``). It was not run on the release
1.2 layout.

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

The spare flop is a full ``clk`` register. Its reset is on the core reset
tree and its scan enable on the ``scan_en`` tree, and it is stitched into a
``clk`` scan chain (Test). Only its D input is tied low. It is not
``dont_touch``, so that the tree builder can buffer its clock, and the repair
sized eight of the 160 up to ``sg13g2_sdfrbp_2``.

From release 1.6 the spare flops are clocked through 16 spare clock gates
(``spare_gate_0`` to ``spare_gate_15``, ``sg13g2_slgcp_1``), one for each
group of ten nearby clusters. Each gate is a sink of the ungated ``clk`` tree
beside the central cluster of its group, and its output clocks the spare
flops of the group and nothing else. The functional enable of every gate is
the spare enable register ``spare_enable`` (``sg13g2_sdfrbp_1``), which is
reset low on the core reset tree, takes its D from the tie-low cell of the
cluster nearest the core centre, hangs on the ungated ``clk`` tree and is on
a scan chain. The gates therefore stay closed in operation, and a spare flop
holds 0 from the core reset. The test enable of every gate is ``scan_en``,
so the chains shift through every spare flop (Test). The specification
(Spare cells, Spare clock gates) gives the rules, and ``make spare-report``
fails on a spare flop that hangs on the ungated tree. In releases 1.4 and 1.5
the spare flops were sinks of the ungated tree and were clocked on every
edge.

Every logic cell and register of the block lies within 150 um (Manhattan, to
the farthest cell of the cluster) of a whole cluster, and the count follows
from that rule. The clusters lie over the whole free core, the SRAM
channels, the strips beside the towers and the north band included. None
lies in the 10 um bands along the macro pin edges.

=======================================  ======================  ======================
figure                                   release 1.6             release 1.5
=======================================  ======================  ======================
clusters                                 160                     160
spare cells                              2,417: 2,400 in the     2,400
                                         clusters, 16 spare
                                         clock gates, the
                                         enable register
flip-flops among them                    161                     160
area of the clusters                     33,414 um2, 208.8 um2   33,403 um2, 208.8 um2
                                         a cluster               a cluster
largest distance from a logic cell to    141.4 um, none of       138.6 um, none of
a whole cluster                          37,196 beyond 150 um    37,161 beyond 150 um
largest distance from a register         141.3 um                138.1 um
share of the core in the rows            0.72% (of 4.646 mm2)    0.72%
utilization in the rows                  54.70% with the         54.64% with the
                                         spares, 53.98%          spares, 53.92%
                                         without                 without
=======================================  ======================  ======================

The figures come from ``make spare-report`` on ``g2`` [``s7``], which also
checks that every cluster is whole, tied, ``dont_touch`` and placed, that
every spare flop is reset, on a chain and clocked through a spare clock gate
of at most ten flops, and that every gate is enabled by the enable register. The report measures the core as the
extent of the rows (4.646 mm2), where sign-off takes the whole core
(4.685 mm2) for the utilization of 54.2% given above. The largest distance
lies between an AOI22 gate in the north band at (2165.8, 1351.4) um and
cluster 98. In ``g2`` the enable register sits beside cluster 48, and the
groups are these:

====================  ==================================================  =============
gate                  clusters of its spare flops                         farthest flop
                                                                          (um)
====================  ==================================================  =============
``spare_gate_0``      0, 7, 8, 9, 19, 132, 133, 135, 158, 159             612.5
``spare_gate_1``      53, 102, 105, 119, 120, 124, 138, 139, 147, 153     675.4
``spare_gate_2``      52, 77, 78, 90, 103, 123, 140, 143, 149, 157        449.5
``spare_gate_3``      79, 80, 91, 92, 93, 106, 112, 113, 116, 141         449.8
``spare_gate_4``      1, 10, 11, 20, 26, 32, 33, 39, 128, 134             459.5
``spare_gate_5``      2, 12, 21, 22, 27, 28, 34, 40, 41, 129              455.2
``spare_gate_6``      45, 46, 47, 54, 55, 56, 64, 65, 71, 146             480.0
``spare_gate_7``      57, 66, 72, 73, 81, 82, 94, 95, 107, 114            472.6
``spare_gate_8``      3, 4, 5, 13, 14, 23, 24, 121, 125, 126              433.3
``spare_gate_9``      29, 30, 35, 36, 37, 42, 43, 48, 49, 50              444.3
``spare_gate_10``     15, 16, 31, 44, 104, 122, 130, 136, 142, 156        544.6
``spare_gate_11``     6, 17, 18, 25, 38, 51, 131, 150, 151, 152           494.3
``spare_gate_12``     58, 59, 67, 68, 74, 75, 83, 84, 96, 108             416.4
``spare_gate_13``     60, 69, 76, 85, 86, 97, 98, 109, 115, 137           416.5
``spare_gate_14``     61, 62, 87, 99, 100, 110, 117, 118, 144, 145        655.6
``spare_gate_15``     63, 70, 88, 89, 101, 111, 127, 148, 154, 155        520.7
====================  ==================================================  =============

``doc/spare_cells.csv`` is the spare list. It gives each spare's cluster,
instance, cell, placement point (x and y in um, as in the DEF) and
orientation, and whether a change by metal uses it, 2,400 rows generated
from the release layout by ``make spare-list``, and its first line names
the run. A change finds its spares there, and the spare clock gates and the
enable register by name in the DEF and netlist views.

A metal-only change runs on the routed layout with ``make metal-eco``, which
takes the flow run and an edit file that connects spares to the change's
nets. The stage keeps the master, place and orientation of every cell, and
routes the touched nets again. A trial change on the release 1.4 layout
(``runs/metal-eco-1.rst``) came first, and release 1.5 was the first real
one, with ten spares of clusters 73, 82 and 86 of that layout
(``runs/eco2-1.rst``). Release 1.6 is a new layout in which every cluster is
whole and no spare is used.

A change that takes a spare flop into service also opens the flop's group.
It moves the GATE pin of the group's spare clock gate from the enable
register's output (net ``spare_enable_q``) to the output of a spare inverter
of a nearby cluster, whose input stays on that cluster's tie-low net, so the
gate's enable is a constant 1. From then on the ten flops of that group are
clocked on every edge, and the other groups stay closed. The energy that
this adds is given under Power.

In operation the spare line takes 0.071 mW, 48.0 nJ of the workload's
energy, and the spare gates and tie cells of the clusters only leak, 0.2 nJ
over the window (Power).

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

The table comes from ``make reports`` on the release 1.6 layout (run ``g2``)
at the slow corner, with the parasitics of its sign-off run. Depth is the
deepest tree of the row's nets, sinks the most loads of one tree, and the
slack the worst of the row.

===============  =====  ========  ========  ===================  ====================
net              nets   depth     sinks     ``func`` slack (ns)  ``shift`` slack (ns)
===============  =====  ========  ========  ===================  ====================
``pipe_hold``    1      4         69 [72]   +3.084 [+3.642]      +33.084
length           57     4 [5]     25        +2.413 [+2.465]      +32.413
reciprocal       6      4 [5]     25        +2.413 [+2.465]      +32.413
tail select      64     1         5         +6.124 [+7.964]      +28.624
tail address     40     0         4         +6.711 [+7.041]      +36.712
===============  =====  ========  ========  ===================  ====================

The block registers no reciprocal. Each normalizer decodes it from the stage
8 length, so the reciprocal row follows the nets of the stage 8 length
registers, which also belong to the length row. Those registers drive the
decode in the three normalizers of their pass and the running-sum store's
write data, and they give both rows their worst slack, now at 4 buffer
levels [5]. The stage 8 length register takes the memory self-test's data
through a multiplexer at its D input. From release 1.4 it runs on the clock
gate of the luma running-sum loop, which has the same enable, where in
release 1.3 it had a gate of its own.

The worst setup slack of the whole block is +1.300 ns in ``func`` and
+4.084 ns in ``shift`` [+1.487, +3.603] (sign-off run ``g2``). In ``func``
it lies on the ``ctl_clk`` to ``clk`` path from a shadow transform register
through the subtractor into the active set (``u_regs.difference[47]``,
Clocks), where release 1.5's lay in the geometry unit's per-field setup. In
``shift`` it lies on the bound from ``mbist_run`` to its synchronizer. The
worst hold slack is +0.039 ns at the fast corner [+0.054], on the scan path
from ``scan_in[0]`` into the scan data pin of the spare flop
``spare_135_flop``, against the release goal of at least +0.033 ns.

Pin order
---------

``flow/pin_order.txt`` lists every north-edge pin from west to east and every
west-edge pin from south to north, and ``make views`` copies it beside the
LEF view. It is the reference for the pins of the resampler, the compositor
and the register bus along the render spine. The north-edge order does not
change after the RTL freeze. Release 1.3 appended the three memory self-test
pins to the west-edge list, and releases 1.4 to 1.6 change no pin.
