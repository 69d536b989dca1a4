Palpable-MBE integration notes
==============================

Each DVE channel has one ``mbe`` block between the transform resampler and the
compositor. The block is a hard macro in IHP SG13G2 with two clocks, two
resets, two video streams and an AXI4-Lite register port. Its outline is a
rectangle whose north side is about twice its east side. The outline and the
pin order are fixed at RTL freeze and do not change after it.

The die is 3079.68 um wide (north side) and 1553.58 um high, 4.785 mm2, with
the core at 3060.48 x 1530.90 um. The release 1.8 layout holds 40,803 cells,
filler and decap cells and macros apart, 2,417 of them spare cells, and the
eight SRAM macros, at 54.3% of the core (54.5% in release 1.7).

Release 1.8 rebuilds the clock trees of the release 1.7 layout, with the same
RTL, netlist, floorplan and placement. The gated branches of ``clk`` now end
together at their registers, within 0.220 ns at the slow corner where release
1.7's spread over 0.407 ns, and ``ctl_clk`` is clocked with the ``clk``
registers instead of 0.70 ns before them. For the chip:

* The insertion delays change, ``ctl_clk`` most: its registers are now
  clocked at 2.059 ns (slow) and 0.930 ns (fast) after its pin, 0.66 and
  0.29 ns later than in release 1.7, and together with the ``clk``
  registers (Clocks). The chip must balance its ``ctl_clk`` to the new
  insertion delay, as it does ``clk``, so that the edges meet at the pins
  within the window. The ``clk`` insertion delay falls from 2.098 to
  2.070 ns at the slow corner.
* The port delays still count from each clock's mean arrival, so the port
  budgets do not move, and the window at the pins is met with 0.124 ns late
  and 0.155 ns early to spare at the fast corner [0.131 and 0.154].
* Every clock buffer, hold buffer and route is new, so the chip must take
  every view of release 1.8 and time the block again with them. The outline
  and all 197 pins are those of release 1.7 (``make lef-compare`` on flow run
  ``m13``).
* The workload energy is 36,693 nJ in grade 100 and 36,681 nJ in grade 125
  [36,594 and 36,582] (Power).

Release 1.7 added a speed grade. One layout of the block, closed at a ``clk``
period of 8 ns, is signed off at 100 MHz (grade 100) and at 125 MHz (grade
125). The outline, pins, pin order, port delays, registers, modes and cycle
counts are those of release 1.6, and ``ID`` still reads 0x4D424504. The RTL
reaches 8 ns without a new pipeline stage and keeps every cycle count. The
transform differences are now registered in the ``ctl_clk`` domain, so the
copy into the active set crosses from register to register. The running sums,
the setup steps and field planes of the geometry unit, the sum store's length
select and the normalizers' partial sums were shortened within their stages.
For the chip:

* Every cell, tree and route inside the block was new, so the chip had to
  take every view of release 1.7 and time the block again with them. The LEF
  view kept the outline and all 197 pins of release 1.6 in direction, use
  and shapes (``make lef-compare`` on flow run ``m3``).
* The chip chooses a grade by its clocks alone, ``clk`` at 10 ns or 8 ns and
  ``ctl_clk`` at twice that. The window, the uncertainties and every port
  delay are the same in both grades, and besides the periods only the bound
  on ``rst_n``, ``ctl_rst_n`` and ``mbist_run`` follows the grade (Speed
  grades).
* Each grade has its own set of SDC views, and a chip run must read the set
  of its grade. The GDS, LEF, netlist, SPEF and Liberty views serve both.
* The workload energy was 36,594 nJ in grade 100 and 36,582 nJ in grade 125
  [37,008], at 54.06 mW and 67.56 mW.

Release 1.6 was a new layout of the block, built from RTL that carried the
function of release 1.5 with its ports and registers. Its 160 spare flops no
longer ran on the core clock in operation. Each group of ten is clocked
through a spare clock gate that stays closed, and a change by metal opens the
group whose flop it needs (Spare cells). The LEF kept the outline and every
pin of release 1.5, and the workload energy fell from 37,877 nJ to 37,008 nJ.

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
into ``build/flow/RUN/views/``, in files named by the run's product. The
release 1.8 block's views keep the names below, and the compact derivative's
are named in its own section (Compact derivative). The views are built, never committed, and
``make views-check`` holds each of them against the block. ``make signoff``
builds the layout from a clean checkout in a flow run of its own, named by
``SIGNOFF_RUN`` (``signoff`` by default), and signs it off in both grades, so
its views are in ``build/flow/signoff/views/``. The views of release 1.8,
which the chip takes, are those of that run.

The figures in these notes come from the release 1.8 layout, flow run
``m13`` (commit b8d9f4d). Grade 100 is signed off on it by sign-off run
``m13`` (``signoff/mbe.toml``) and grade 125 by ``m13-125``
(``signoff/mbe125.toml``), each with SIGNOFF PASS (31 checks). The project's
own reports are ``make reports`` on flow run ``m13`` for each grade, with the
parasitics of that grade's sign-off run, and each figure names the run of its
grade. Where a figure of release 1.7 differs and the difference matters to
the chip, it is given in brackets, from flow run and sign-off runs ``m3`` and
``m3-125`` (commit 02e35f9, ``runs/grade125-1.rst``). The release 1.8 layout
keeps release 1.7's placement, so the sections on resets, test, the memory
self-test, density and the spare cells give release 1.7's figures from
``m3`` where they say so; the clock trees, the hold repair and the routes
differ.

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
``mbe_func.sdc``,          grade 100, constraints of each mode with the     chip timing at the slow
``mbe_shift.sdc``          port delays resolved at the slow corner          corner
``mbe_func_fast.sdc``,     grade 100, the same resolved at the fast         chip timing at the fast
``mbe_shift_fast.sdc``     corner                                           corner
``mbe125_func.sdc``,       grade 125, constraints of each mode with the     chip timing at the slow
``mbe125_shift.sdc``       port delays resolved at the slow corner          corner
``mbe125_func_fast.sdc``,  grade 125, the same resolved at the fast         chip timing at the fast
``mbe125_shift_fast.sdc``  corner                                           corner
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
count into every arc. Its arcs do not depend on the clock period, so one view
of each corner serves both grades. The port delays of the mode constraints
count from the clock arrival inside the block, which the constraints read
from the built tree. An SDC view holds the resolved numbers instead, with no
path of the build machine and no command of the sign-off tools. It is
resolved with the SPEF view of its corner, and its first lines name the flow
run, the commit, the corner and that SPEF. Because the arrival at the fast
corner is less than half that at the slow corner, each mode has a view for
each corner in each grade. A chip run must read the SDC views of its grade
and of the corner that it times, with the SPEF view of that corner. The
``shift`` views of the two grades differ only in the bound on the
asynchronous inputs.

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
The SDC views of grade 125, and the Liberty views once more, are judged at
8 ns. In ``make signoff`` the SPEF views are compared with the extraction of
the whole run.

In run ``m3`` the LEF view held the 195 signal ports in the order of
``flow/pin_order.txt``, 170 on the north edge and 25 on the west edge. Both
SPEF views equalled the sign-off extraction and annotated every loaded net of
the layout's 39,924. The 2,252 drivers without parasitics drive nothing, and
most of them are the open outputs of the spare cells. The SDC views of both
grades gave the block's own port slack within 0.1 ps at both corners in both
modes, and the Liberty views within 4.9 ps at the slow corner and 3.8 ps at
the fast corner in both grades, against a tolerance of 20 ps
(``runs/views-2.rst`` describes the method). The netlist view has 41,390
instances, all linked. ``make lef-compare`` holds the LEF view against the
outline and pins of release 1.6, which equal those of release 1.5. They are
kept in the repository without antenna figures and obstructions, which are
therefore not compared, and ``make signoff`` runs it.

The spare list, ``doc/spare_cells.csv``, is generated from the routed layout
of the release and committed beside these notes (Spare cells).

Speed grades
------------

The block has one layout, closed at a ``clk`` period of 8 ns, and two speed
grades that are signed off on it. The grades differ in the two clock periods
and in the bound on the asynchronous inputs ``rst_n``, ``ctl_rst_n`` and
``mbist_run``, which holds the wire from the pin to the first stage of the
input's synchronizer to half the ``clk`` period in both modes. Every other
constraint is the same in both.

==========================  ==============================  ==============================
figure                      grade 100                       grade 125
==========================  ==============================  ==============================
``clk`` period              10 ns (100 MHz)                 8 ns (125 MHz)
``ctl_clk`` period          20 ns (50 MHz)                  16 ns (62.5 MHz)
setup uncertainty           0.3 ns ``clk``, 0.6 ns          0.3 ns ``clk``, 0.6 ns
                            ``ctl_clk``, 0.9 ns between     ``ctl_clk``, 0.9 ns between
                            the clocks                      the clocks
hold uncertainty            0.05 ns each clock, 0.35 ns     0.05 ns each clock, 0.35 ns
                            between the clocks              between the clocks
``ctl_clk`` window          0.30 ns early or late           0.30 ns early or late
input stream delays         4.5 ns                          4.5 ns
output stream delays        4.0 ns                          4.0 ns
AXI4-Lite delays            11.0 ns                         11.0 ns
scan delays in ``func``     2.5 ns ``clk``, 5.0 ns          2.5 ns ``clk``, 5.0 ns
                            ``ctl_clk``                     ``ctl_clk``
self-test output delays     2.5 ns                          2.5 ns
asynchronous input bound    5.0 ns                          4.0 ns
``shift`` mode              40 ns on both clocks            40 ns on both clocks
``MBE_CLK_PERIOD``          10                              8
sign-off configuration      ``signoff/mbe.toml``            ``signoff/mbe125.toml``
design file                 ``design.json``                 ``design125.json``
SDC views                   ``mbe_*.sdc``                   ``mbe125_*.sdc``
sign-off run                ``m13``                         ``m13-125``
==========================  ==============================  ==============================

The constraints of both modes take the ``clk`` period from ``MBE_CLK_PERIOD``,
8 ns when it is not set, and derive the ``ctl_clk`` period and the bound from
it. The two sign-off configurations share ``signoff/mbe_block.toml`` and judge
the same layout, and the bench runs of grade 125 take ``+period_ns=8``.

Grade 125 keeps every port delay of grade 100, so that the chip's neighbours
keep their budgets, and the block takes the whole of the shorter period
inside. What is left inside is the period less the delay outside and the
setup uncertainty. At 8 ns that is 3.2 ns for the input stream
(8 - 4.5 - 0.3), 3.7 ns for the output stream (8 - 4.0 - 0.3) and 4.4 ns for
AXI4-Lite (16 - 11.0 - 0.6), where grade 100 leaves 5.2, 5.7 and 8.4 ns (Port
budgets).

The slow Liberty view of release 1.8 gives the block a minimum period of
7.571 ns on ``clk`` and 8.357 ns on ``ctl_clk`` (flow run ``m13``, ``make
liberty-period``), against 7.681 ns and 8.365 ns for release 1.7 (run
``m3``). The block is specified at the two grades alone.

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
the pin positions in the LEF view of ``m3`` are those of releases 1.5 and 1.6.

Clocks
------

``clk`` runs the core, and ``ctl_clk`` runs the AXI4-Lite slave and the shadow
registers. The block does not make ``ctl_clk``. The chip divides it by two from
``clk``, outside the block, so that every rising edge of ``ctl_clk`` coincides
with a rising edge of ``clk``. The two clocks are synchronous and timed
together, and the paths between them are ordinary single-cycle paths without
synchronizers. This holds in both grades (Speed grades).

The SDC of each mode defines both clocks at their pins, with coinciding rising
edges and no latency outside the block. The chip must deliver ``ctl_clk`` with
that phase at the block boundary, so that each rising edge at the ``ctl_clk``
pin arrives together with a rising edge at the ``clk`` pin, within the window
below. The AXI4-Lite master must run on the same ``ctl_clk``, because the
register port's budgets count from that clock.

From release 1.4 the SDC states that window. ``ctl_clk`` may arrive at its pin
up to 0.30 ns before or after ``clk``, at every corner, in both modes and in
both grades. The constraints carry the window as inter-clock uncertainty on
the paths between the two clocks, in both directions:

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
on the release 1.8 layout, for grade 100 with the parasitics of sign-off run
``m13`` and for grade 125 with those of ``m13-125``. They include the window,
and the last two columns give what is left beyond it. A ``ctl_clk`` edge that
arrives late takes from the hold slack of the paths into ``ctl_clk``, and an
early edge from the hold slack of the paths out of it.

=====  =======  ===========  ===========  ===========  ===========  ===========  ===========
grade  corner   ``clk`` to   ``clk`` to   ``ctl_clk``  ``ctl_clk``  beyond the   beyond the
                ``ctl_clk``  ``ctl_clk``  to ``clk``   to ``clk``   window,      window,
                setup        hold         setup        hold         late         early
=====  =======  ===========  ===========  ===========  ===========  ===========  ===========
100    slow     +5.296       +0.844       +6.432       +0.814       0.844        0.814
100    typical  +6.832       +0.384       +7.477       +0.380       0.384        0.380
100    fast     +7.667       +0.124       +8.059       +0.155       0.124        0.155
125    slow     +3.296       +0.844       +4.432       +0.814       0.844        0.814
125    typical  +4.832       +0.384       +5.477       +0.380       0.384        0.380
125    fast     +5.667       +0.124       +6.059       +0.155       0.124        0.155
=====  =======  ===========  ===========  ===========  ===========  ===========  ===========

All times are in ns. The setup slacks of grade 125 are 2 ns less, the
difference of the ``clk`` periods, and the hold slacks do not depend on the
period. The window holds at every corner in both grades, with 0.124 ns to
spare for a late ``ctl_clk`` and 0.155 ns for an early one, both at the fast
corner (release 1.7: 0.131 and 0.154 ns, release 1.6: 0.163 and 0.242 ns).
The block is specified to the window alone, and a later layout may use that
margin.

From release 1.8 the ``ctl_clk`` tree is balanced to ``clk``. Two cells at
its root (``ctl_clk_delay_0``, a ``sg13g2_dlygate4sd3_1``, and
``ctl_clk_delay_1``, a ``sg13g2_buf_2``) were chosen at both corners at once,
and the ``ctl_clk`` registers are clocked 0.012 ns before the ``clk``
registers at the slow corner and 0.023 ns after them at the fast corner
[0.704 and 0.260 ns before]. A path from the control domain into the active
set therefore needs the window's 0.35 ns of data delay and no more. The hold
repair put 495 cells on the worst hold paths of the 189 endpoints that
``ctl_clk`` reaches in the ``clk`` domain (242 ``sg13g2_buf_1``, 187
``sg13g2_dlygate4sd3_1``, 66 ``sg13g2_dlygate4sd1_1`` and ``sd2_1``)
[589, of them 522 ``sg13g2_dlygate4sd3_1``], and 79 cells on the 112
endpoints that ``clk`` reaches in the ``ctl_clk`` domain, whose margin had
rested on the offset [none] (``make reports`` on ``m13``). The block holds
1,051 hold buffers in all [1,444], counted as every cell of the hold repair
after the tree, at global route and after routing (``make hold-list``,
``runs/trees-1.rst``).

The transform differences are registered in the ``ctl_clk`` domain from
release 1.7, so the worst ``ctl_clk`` to ``clk`` setup path is a copy from
register to register. It has +6.432 ns at the slow corner in grade 100 and
+4.432 ns in grade 125 [+6.696 and +4.696]. It is not the worst setup path of
the block (Hand-off report).

The insertion delay runs from each clock pin to the clock pins of its
registers, midway between the early and late arrival. It is the latency that
the chip must allow for when it balances its own tree to the block's clock
pins, and the port delays of the SDC views count from it. The SRAM clock pins
hang on an earlier point of the ``clk`` tree on purpose, to give the SRAM
reads their margin and the SRAM inputs their hold time.

===========  ===============  ======  =====================  =====================  =====================
clock        sinks            count   slow (min, mean, max)  typical                fast
===========  ===============  ======  =====================  =====================  =====================
``clk``      registers        8,209   1.957, 2.070, 2.177    1.259, 1.332, 1.414    0.856, 0.907, 0.973
``clk``      SRAM clock pins  8       0.767, 0.983, 1.258    0.483, 0.646, 0.812    0.325, 0.450, 0.556
``ctl_clk``  registers        516     2.018, 2.059, 2.085    1.310, 1.338, 1.352    0.912, 0.930, 0.939
===========  ===============  ======  =====================  =====================  =====================

All times are in ns (``make reports`` on ``m13``), and the tree and its delays
are the same in both grades [``clk`` registers 1.918, 2.098, 2.325 slow;
``ctl_clk`` registers 1.355, 1.394, 1.425 slow and 0.642 ns mean fast].
Sign-off gives 2.070 ns as the block's ``clk`` insertion delay at the slow
corner in runs ``m13`` and ``m13-125`` [2.098]. The ``clk`` registers
include the 160 spare flops, which hang on the branches of the 16 spare clock
gates, and the spare enable register, which hangs on the ungated part of the
tree. The tree serves the 212 clock gates of the RTL and the 16 spare clock
gates.

The spread of the ``clk`` registers is 0.220 ns at the slow corner [0.407],
inside the tree builder's bound of 0.25 ns, and 0.117 ns at the fast corner
[0.189]. The tree builder balances the gate inputs as sinks and builds each
branch below its gate to a depth of its own, so in release 1.7 the means of
the gated branches lay 0.382 ns apart. From release 1.8 the flow moves every
branch into a common window at its registers after the tree is built, by
re-tapping a gate on the trunk, resizing the buffers of its branch, placing it
at the centre of its loads, or last by a buffer after the gate; the branch
means now lie 0.211 ns apart, and no branch spreads over more than 0.096 ns
(``make branch-table``, ``runs/trees-1.rst``). Each SRAM clock is hung once,
against the registers it will have after the balance, and keeps at least its
release 1.7 lead over its own capture and input registers. Six of them hang
on a tap far up the trunk through a relay buffer beside the tap, so that the
trunk carries a buffer input rather than the long wire. Their leads at the
slow corner:

=========================  ==========================  ==========================
macro                      over capture registers      over input registers
=========================  ==========================  ==========================
pass 0 history bank 0      1.331 [0.887]               1.334 [0.817]
pass 0 history bank 1      0.820 [0.786]               0.852 [0.748]
pass 0 sum store 0         1.201 [0.961]               1.272 [0.827]
pass 0 sum store 1         1.287 [0.865]               1.242 [0.826]
pass 1 history bank 0      0.956 [0.770]               0.927 [0.716]
pass 1 history bank 1      0.946 [0.807]               0.920 [0.741]
pass 1 sum store 0         1.049 [1.031]               1.077 [0.870]
pass 1 sum store 1         1.149 [1.036]               1.058 [0.869]
=========================  ==========================  ==========================

All in ns (``make sram-leads`` on ``m13`` at 8 ns). The worst SRAM read has
+0.430 ns of setup slack at 8 ns [+0.319], and the SRAM inputs keep at least
+0.088 ns of hold at the fast corner [+0.064].

The registers at the ports lie within 0.100 ns of their clock's mean at
every corner [0.196] (sign-off check ``clocks``, runs ``m13`` and
``m13-125``), so the chip can time the boundary against the mean. The chip
must deliver both clocks at the pins with their rising edges together and
within the window above, with a slew at the pins no worse than that of the
``sg13g2_buf_2`` that drives every input in the block's timing.

In the ``shift`` mode both clocks run at the shift frequency of 25 MHz, again
with coinciding rising edges, in both grades.

Resets
------

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``ctl_rst_n`` for ``ctl_clk``. Each reset pin reaches only a synchronizer
inside the block, which asserts and releases the reset on its own clock, so the
chip may drive either pin from any source. The wire from each pin to the first
stage of its synchronizer is bounded to half the ``clk`` period (Port
budgets). Both clocks must run while either reset is low, and each reset must
stay low for at least the minimum length in the specification (Resets).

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
that is built at placement (``runs/closure-1.rst``). In the ``func`` mode of
grade 100 the release 1.7 layout gives the figures below (``make reports`` on
``m3``). In the ``shift`` mode ``test_mode`` holds both resets inactive, so
they have no recovery or removal check there.

=============  ===========  ===========  ==========================  ==========================
reset          sinks        depth        recovery slack slow / fast  removal slack slow / fast
=============  ===========  ===========  ==========================  ==========================
core           938 [936]    8 [10]       +6.893 / +8.607 ns          +1.420 / +0.544 ns
                                         [+6.309 / +8.354]           [+1.994 / +0.758]
control        498 [346]    9 [11]       +17.083 / +18.448 ns        +1.699 / +0.678 ns
                                         [+16.679 / +18.295]         [+2.053 / +0.824]
=============  ===========  ===========  ==========================  ==========================

The depth counts the repeaters on the wire from the synchronizer to the top of
the tree and the levels of the tree. The core reset also reaches the 160
spare flops and the spare enable register, and the control reset now also
reaches the registered transform differences. In grade 125 (``make reports``
on ``m3-125``) the trees, their depths and the removal slacks are the same,
and the recovery slacks are shorter by the change of period, +4.893 /
+6.607 ns for the core reset and +13.083 / +14.448 ns for the control reset.
The smallest margin in both grades is the removal slack of the core reset at
the fast corner, +0.544 ns.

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

The delays are the same in both grades, so a neighbour's budget does not
depend on the grade. What the block keeps inside is the period less the
delay and the setup uncertainty of its clock (0.3 ns on ``clk``, 0.6 ns on
``ctl_clk``), and it is 2 ns less in grade 125 on ``clk`` and 4 ns less on
``ctl_clk``.

=================================================  =====  ===========  ==========  ==========  ==========
ports                                              dir    clock        delay (ns)  inside,     inside,
                                                                                   grade 100   grade 125
                                                                                   (ns)        (ns)
=================================================  =====  ===========  ==========  ==========  ==========
``s_axis_tdata``, ``s_axis_tuser``,                in     ``clk``      4.5         5.2         3.2
``s_axis_tvalid``
``s_axis_tready``                                  out    ``clk``      4.5         5.2         3.2
``m_axis_tdata``, ``m_axis_tuser``,                out    ``clk``      4.0         5.7         3.7
``m_axis_tvalid``
``m_axis_tready``                                  in     ``clk``      4.0         5.7         3.7
``s_axil_*`` inputs                                in     ``ctl_clk``  11.0        8.4         4.4
``s_axil_*`` outputs                               out    ``ctl_clk``  11.0        8.4         4.4
``mbist_done``, ``mbist_fail``                     out    ``clk``      2.5         7.2         5.2
=================================================  =====  ===========  ==========  ==========  ==========

In grade 125 the path classes (``make path-classes`` on ``m3-125``) name three
input paths as the worst of their class. They leave +0.922 ns from
``s_axis_tuser[1]`` to the enable of the stall counter's snapshot clock gate,
+1.301 ns from ``s_axis_tvalid`` to the clock gate of the input buffer and
+1.702 ns from ``s_axil_awaddr[7]`` to a transform register. The worst output
is ``s_axis_tready``, with +2.158 ns in grade 125 and +4.158 ns in grade 100
(sign-off runs ``m3-125`` and ``m3``).

The scan ports have budgets of their own. In the ``shift`` mode, at 40 ns on
both clocks, every clocked port, the scan and memory self-test ports
included, has 10 ns each way, a quarter of the period. In the ``func`` mode
``scan_in[6:0]`` and ``scan_out[6:0]`` have 2.5 ns on ``clk`` and
``scan_in[7]`` and ``scan_out[7]`` 5.0 ns on ``ctl_clk`` in both grades, a
quarter of their clock's period in grade 100, because the scan data pins of
the flip-flops are timed whatever ``scan_en`` holds.

``mbist_done`` and ``mbist_fail`` are register outputs that stay steady from
the end of a self-test until ``mbist_run`` falls, so a tester reads them as
levels and needs no budget at the ``clk`` edge. They keep 2.5 ns in both
grades, as the scan outputs do, which holds the route from the sequencer in
the core to the west edge short.

``mbist_run`` is asynchronous to both clocks and enters only the first stage
of a two-flop synchronizer on ``clk``. It is bounded like ``rst_n`` and
``ctl_rst_n``, to at most half the ``clk`` period from the pin to that stage,
without the clock latency and with no hold check, in both modes. The bound is
5.0 ns in grade 100 and 4.0 ns in grade 125, and the slack of the tightest
of the three bounds is given under Hand-off report. The chip may drive
``mbist_run`` from any source, such as a tester pin or a test controller
register, and must hold it low in normal operation, because a rise stops the
video input until the next core reset.

Test
----

The block has full scan in eight chains, from ``scan_in[i]`` to
``scan_out[i]``. Each chain holds the flip-flops of one clock, and the
``ctl_clk`` flip-flops form a chain of their own. The chains are stitched by
placement, so the flow sets their lengths and order.

Chains 0 to 6 carry the ``clk`` flip-flops, 1,172 or 1,173 each, and chain 7
carries the 516 ``ctl_clk`` flip-flops, 8,725 in all [8,626]. The 160
spare flops and the spare enable register (Spare cells) are stitched into
the ``clk`` chains by location, with the chains kept balanced. Chain 3 holds
the enable register beside its 17 spare flops.

=====  ===========  ===========  ============
chain  clock        flip-flops   spare flops
=====  ===========  ===========  ============
0      ``clk``      1,173        35
1      ``clk``      1,172        16
2      ``clk``      1,173        17
3      ``clk``      1,173        17
4      ``clk``      1,173        14
5      ``clk``      1,172        14
6      ``clk``      1,173        47
7      ``ctl_clk``  516          0
=====  ===========  ===========  ============

The lengths are traced in the routed netlist of the release layout by the scan
shift simulation, which shifts a pattern through every chain in 1,373 shift
cycles of 40 ns [1,381] (``make scan-flush`` on ``m3``), and the floorplan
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
100 MHz and 180.3 us at 125 MHz. A tester can wait that count or watch
``mbist_done``. A test
raised during video, which the production sequence avoids, starts once the
accepted pixels have left. From release 1.5 it always starts: a lone even
pixel is dropped, and with nothing else in the engine ``mbist_done`` rises
one edge later. In release 1.4 such a test waited until a core reset. The test is
made at the ``clk`` frequency that the chip supplies, and its timing is
signed off at 100 MHz and at 125 MHz.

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
mbist-faults-netlist`` on the routed netlist of ``m3`` passed all seven runs,
each in 2.0 to 3.0 s (``runs/mbist-netlist-1.rst`` describes the check).

While all eight macros are accessed on every edge at 100 MHz, the macros draw
about 70.3 mW at the typical corner, about 1.3 times the block's whole
workload power. Once the running-sum macros have finished, about halfway
through, the history macros draw 40.6 mW. Over the whole test the macros take
55.4 mW on average and 12.49 uJ. These figures are estimates from the access
energies of the typical Liberty (91.83 pJ a read and 110.92 pJ a write of a
1024x64 macro, 68.90 and 80.02 pJ of a 512x64 macro) and the access counts
of the test (``runs/mbist-1.rst``). At 125 MHz the test makes the same
accesses in four fifths of the time, so the energy stays at 12.49 uJ and the
macros draw about 87.9 mW, 50.8 mW and 69.3 mW on average. Sign-off measures
power on the workload alone. With the workload's power outside the macros
taken as an upper bound for the logic, 26.12 mW in grade 100 (run ``m13``)
and 32.63 mW in grade 125 (run ``m13-125``), the block draws at most about
96.5 mW during the test at 100 MHz [96.3] and 120.5 mW at 125 MHz [120.3]. Each DVE
channel has one block, so two blocks tested together draw about twice that.

Sign-off's static drop on the workload (Power grid) scales by power to about
3.60 mV (0.30% of the rail) at 96.5 mW in grade 100 and 4.50 mV (0.38%) at
120.5 mW in grade 125. The drop was not computed for the test's own
distribution of current, which is weighted to the macro towers, so the
figures are estimates.

Power
-----

The block's power is measured by sign-off at the typical corner (1.20 V,
25 C) with the activity of the testbench's ``workload`` run. Its window holds
three whole fields with the input always valid and the output always ready,
67,689 ``clk`` cycles at 726 input pixels per 1,000 cycles (the rate of these
fields alone, where the direction with the most bank conflicts gives 670,
specification, Throughput), and the energy is
the power times that window. The window is 676,890 ns in grade 100, as in
release 1.6, and 541,512 ns in grade 125, where the bench runs at 8 ns. The
memory self-test is idle in the window, and the spare clock gates stay
closed through it.

================================  =========  =========  ===========  =========  =========
class                             grade 100  grade 125  release 1.7  grade 100  grade 125
                                  (mW)       (mW)       grade 100    (nJ)       (nJ)
                                                        (mW)
================================  =========  =========  ===========  =========  =========
SRAM macros                       28.087     35.108     28.087       19,011.8   19,011.2
flip-flops                        15.700     19.624     15.687       10,627.4   10,626.6
spare line                        0.078      0.098      0.075        52.9       52.9
clock gates                       0.682      0.853      0.686        461.7      461.7
clock buffers, ``clk``            6.797      8.496      6.616        4,600.7    4,600.6
clock buffers, ``ctl_clk``        0.163      0.203      0.161        110.1      110.1
other buffers and inverters       1.359      1.699      1.378        920.1      919.9
delay cells                       0.014      0.017      0.047        9.3        9.3
other logic                       1.256      1.569      1.253        849.9      849.5
ties, spare gates                 0.000      0.000      0.000        0.3        0.2
fillers and decap                 0.072      0.072      0.072        48.7       38.9
total                             54.208     67.738     54.061       36,692.9   36,681.0
================================  =========  =========  ===========  =========  =========

The totals are sign-off's ``power_mw`` of runs ``m13``, ``m13-125`` and
``m3``, and the classes divide sign-off's per-instance power (``make
power-report`` on each run). The energy over the window is 36,693 nJ in
grade 100 and 36,681 nJ in grade 125 [36,594 and 36,582], inside the
release's bar of 36,700 nJ by 7 and 19 nJ. Both grades do the same work in
the same cycles, so every class but the fillers and decap, which only leak,
takes the same energy in both to within 1 nJ. The ``clk`` buffers take
122 nJ more than in release 1.7: six relay buffers beside far taps of the
SRAM clocks carry the long wires to the macros (137.5 nJ), and two cells at
the ``ctl_clk`` root and three buffers after clock gates take 8.2 nJ
(``runs/trees-1.rst``). The delay cells lost 22.5 nJ with the hold repair
that the balanced trees no longer need. Sign-off's own clock network figure
(``clock_power_mw``) is 7.70 mW in grade 100 and 9.63 mW in grade 125 [7.52
and 9.40]. The specification's goal is at most 41,270 nJ, 94% of release
1.1's energy, and both grades use 83.6% of release 1.1's 43,905 nJ [83.3%].

The spare line holds the spare cells that draw clock power and the clock
buffers that clock spare cells alone. The clock gates line holds the gates of
the RTL.

=================================  ==================  ==================  ==================
part of the spare line             grade 100           grade 125           release 1.7,
                                                                           grade 100
=================================  ==================  ==================  ==================
spare clock gates                  16, 0.024 mW        16, 0.030 mW        16, 0.024 mW
spare enable register              1, 0.004 mW         1, 0.005 mW         1, 0.004 mW
spare flops                        160, 0.013 mW       160, 0.016 mW       160, 0.013 mW
their own clock buffers            70, 0.037 mW        70, 0.046 mW        69, 0.034 mW
spare line                         247, 0.078 mW       247, 0.098 mW       246, 0.075 mW
over the window                    52.9 nJ             52.9 nJ             51.1 nJ
=================================  ==================  ==================  ==================

The line meets its bar of 0.15 mW in both grades. The spare flops and the 70
buffers below the gates hang behind gates that stay closed through the
window. The ungated ``clk`` trunk takes 2.034 mW in grade 100 in 237 buffers
[1.876 mW in 232], the relays among them.

A change by metal that opens one group of ten spare flops clocks them and
their own buffers on every edge. The scratch metal change on the release
1.6 layout opened the group of ``spare_gate_12`` and added 68.5 nJ to the
workload: 29.0 nJ in the ten flops, 37.6 nJ in the four buffers below the
gate and 2.0 nJ in the gate (``runs/metal-eco-16.rst``, commit 5346e2b). It
was not repeated on the release 1.7 or 1.8 layouts, whose spare groups hold
the same flops. The energy of an opened group is spent on its clock edges,
so it is about the same in both grades, and the chip's power budget should
allow for about 70 nJ for each group that a change opens, 0.10 mW in grade
100 and 0.13 mW in grade 125. Such a change would take the release 1.8
layout over the specification's 36,700 nJ bar of this release, not over the
goal of 41,270 nJ.

The SRAM power is sign-off's estimate, which takes the macro pins as
independent. The workload's access counts times the Liberty's energy per
access give 23,009.9 nJ over the window (33.99 mW in grade 100, 42.49 mW in
grade 125) instead of sign-off's 19,011.8 nJ and 19,011.2 nJ. With them the
workload energy is 40,691 nJ in grade 100 and 40,680 nJ in grade 125
[40,592 and 40,580], inside the bar of 41,200 nJ (``make energy-counts`` on
runs ``m13`` and ``m13-125``, with the counts of ``make sram-counts`` on the
RTL at each grade's period). The two ways of counting differ by about 3,998 nJ in both
grades, because the RTL and the workload fix the access counts. Sign-off
judges the goal on its own estimate. The activity comes from a run without
delays, so glitch power is left out. Both make the figure an estimate, and
the chip's power budget should allow for the higher SRAM figure
(``runs/memory-reads.rst``, ``runs/energy-counts-1.rst``).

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
and fails unless they equal the committed file, and on ``m13`` it found them
equal. A coarser chip grid needs the block's analysis run again at the
chip's pitch.

At the power of the workload run (Power, above), sign-off measured these
worst static drops. The worst point on ``VSS`` lies at (834, 812) um, where
``clkbuf_1_0_0_clk`` and four relay buffers of the SRAM clocks, which hang on
it, stand side by side; on ``VDD`` it lies beside them at (829, 816) um. The
specification allows 3% on each rail from the supplies, and the drops of the
levels add, so the last row gives what remains of each rail at 1.2 V for the
chip's grid from its supplies down to the TopMetal2 straps over the block.

=========================  ===================  ===================  ===================
figure                     grade 100 (``m13``)  grade 125            release 1.7,
                                                (``m13-125``)        grade 100
=========================  ===================  ===================  ===================
workload power             54.208 mW            67.738 mW            54.061 mW
drop on ``VDD``            0.817 mV (0.068%)    1.02 mV (0.085%)     0.545 mV (0.045%)
drop on ``VSS``            2.021 mV (0.168%)    2.53 mV (0.211%)     0.401 mV (0.033%)
left for the chip          2.83% (34.0 mV)      2.79% (33.5 mV)      2.95% (35.5 mV)
=========================  ===================  ===================  ===================

During the memory self-test the block's drop is about 0.30% in grade 100
and 0.38% in grade 125 (Memory self-test), and 2.70% (32.4 mV) and 2.62%
(31.5 mV) remain.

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
decap-report`` on ``m13`` gives the figures below. The capacitance is
simulated from the kit's cell netlists at 1.2 V and 25 C with the typical
models (17.92 fF for ``sg13g2_decap_4``, 35.48 fF for ``sg13g2_decap_8``),
because neither the Liberty nor the LEF gives it.

=======================================  ===========================  ===========================
figure                                   release 1.8                  release 1.7
=======================================  ===========================  ===========================
decap cells                              92,633 (3,554                92,254 (3,590
                                         ``sg13g2_decap_4``, 89,079   ``sg13g2_decap_4``, 88,664
                                         ``sg13g2_decap_8``)          ``sg13g2_decap_8``)
capacitance                              3.22 nF                      3.21 nF
per mm2 of core (4.685 mm2)              0.688 nF                     0.685 nF
per mm2 of rows (2.954 mm2)              1.091 nF                     1.087 nF
free sites kept beside the decap         33.3% to 38.4% by region     33.3% to 38.6% by region
=======================================  ===========================  ===========================

In ``m13`` the hold repair inserted 664 buffers after the clock tree and 387
at global route, which are all 1,051 hold buffers of the layout [1,007 and
437, 1,444], so the repair after routing added no cell. The antenna repair
left no diode in the final layout [one] (flow logs of ``m13``).

The block is handed off without metal fill, and the chip fills over it. The
flow's stock fill put shapes on TopMetal2, which belongs to the chip, and left
the lower metals short of their global minimum all the same
(``runs/route-main.rst``). Every layer of the block lies below the global
minimum density of the kit's rules except GatPoly, and none lies above a
maximum, so the chip's fill must add Activ and every metal over the block.
Every layer lies within 0.1 percentage points of its global density in
release 1.7 (run ``m3``), and within 0.6 points in every window's extreme.
The densities of the release 1.8 GDS (flow run ``m13``), from ``make density``
(``scripts/layer_density.py``, windows of 800 um stepped by 400 um as in the
kit's density rules), in percent:

=========  ======  ============  =====  ===============  =============  ===============
layer      global  global limit  room   windows min-max  window limit   room in windows
=========  ======  ============  =====  ===============  =============  ===============
Activ      34.90   35 to 55      20.10  31.04 to 38.46   25 to 65       26.54
GatPoly    25.64   at least 15   none   19.93 to 31.15   none           none
Metal1     34.26   35 to 60      25.74  33.37 to 35.52   25 to 75       39.48
Metal2     16.16   35 to 60      43.84  4.03 to 31.54    25 to 75       43.46
Metal3     18.78   35 to 60      41.22  5.04 to 34.88    25 to 75       40.12
Metal4     19.65   35 to 60      40.35  4.08 to 39.16    25 to 75       35.84
Metal5     6.86    35 to 60      53.14  3.65 to 9.45     25 to 75       65.55
TopMetal1  9.00    25 to 70      61.00  8.05 to 10.30    none           none
TopMetal2  0.00    25 to 70      70.00  0.00             none           none
=========  ======  ============  =====  ===============  =============  ===============

Room is the maximum less the block's density. The sparsest windows of Metal2
to Metal5 lie on the south edge at x = 1200 to 2000 um, between the two SRAM
towers.

The sign-off runs hold the release GDS to the kit's main DRC rules with no
marker, and to LVS, with the SRAMs as black boxes whose pins and surroundings
are checked. Runs ``m13`` and ``m13-125`` found no marker with the main deck
of 590 rules, and LVS compared 235,681 instances, 41,586 nets and 197 ports
without a fault. The GDS held the same cells and wires as the database. The
kit's whole deck, the extra rules included (862 rules), found no marker on
the release 1.8 layout (run ``drc-full-m13``, 2,239 s), nor on the release
1.7 layout (run ``drc-full-m3``, 2,196 s), nor on the release
1.6 layout (run ``drc-full-g2``, 2,310 s), nor on the layouts of releases 1.0, 1.1
and 1.3 to 1.5, rule M1.b included (``runs/drc-full.rst``). It was not run on
the release 1.2 layout either.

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
``dont_touch``, so that the tree builder can buffer its clock, and in ``m3``
the repair sized two of the 160 (``spare_38_flop`` and ``spare_136_flop``)
up to ``sg13g2_sdfrbp_2`` [eight].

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
figure                                   release 1.7             release 1.6
=======================================  ======================  ======================
clusters                                 160                     160
spare cells                              2,417: 2,400 in the     2,417
                                         clusters, 16 spare
                                         clock gates, the
                                         enable register
flip-flops among them                    161                     161
area of the clusters                     33,392 um2, 208.7 um2   33,414 um2, 208.8 um2
                                         a cluster               a cluster
largest distance from a logic cell to    142.7 um, none of       141.4 um, none of
a whole cluster                          37,260 beyond 150 um    37,196 beyond 150 um
largest distance from a register         142.3 um                141.3 um
share of the core in the rows            0.72% (of 4.646 mm2)    0.72%
utilization in the rows                  54.95% with the         54.70% with the
                                         spares, 54.23%          spares, 53.98%
                                         without                 without
=======================================  ======================  ======================

The figures come from ``make spare-report`` on ``m3`` [``g2``], which also
checks that every cluster is whole, tied, ``dont_touch`` and placed, that
every spare flop is reset, on a chain and clocked through a spare clock gate
of at most ten flops, and that every gate is enabled by the enable register. The report measures the core as the
extent of the rows (4.646 mm2), where sign-off takes the whole core
(4.685 mm2) for the utilization of 54.5% given above. The largest distance
lies between an AOI22 gate at (985.4, 1026.3) um and cluster 55. In ``m3``
the enable register sits beside cluster 48, and the groups are these:

====================  ==================================================  =============
gate                  clusters of its spare flops                         farthest flop
                                                                          (um)
====================  ==================================================  =============
``spare_gate_0``      0, 7, 8, 9, 19, 131, 133, 136, 158, 159             623.6
``spare_gate_1``      53, 102, 105, 119, 120, 123, 138, 139, 146, 153     670.1
``spare_gate_2``      52, 77, 78, 90, 103, 124, 140, 143, 149, 157        453.8
``spare_gate_3``      79, 80, 91, 92, 93, 106, 112, 113, 116, 141         448.8
``spare_gate_4``      1, 10, 11, 20, 26, 32, 33, 39, 128, 134             460.1
``spare_gate_5``      2, 12, 21, 22, 27, 28, 34, 40, 41, 129              467.8
``spare_gate_6``      45, 46, 47, 54, 55, 56, 64, 65, 71, 148             466.1
``spare_gate_7``      57, 66, 72, 73, 81, 82, 94, 95, 107, 114            460.6
``spare_gate_8``      3, 4, 5, 13, 14, 23, 24, 121, 125, 126              431.3
``spare_gate_9``      29, 30, 35, 36, 37, 42, 43, 48, 49, 50              450.5
``spare_gate_10``     15, 16, 31, 44, 104, 122, 130, 137, 142, 156        552.3
``spare_gate_11``     6, 17, 18, 25, 38, 51, 132, 150, 151, 152           499.0
``spare_gate_12``     58, 59, 67, 68, 74, 75, 83, 84, 96, 108             404.7
``spare_gate_13``     60, 69, 76, 85, 86, 97, 98, 109, 115, 135           385.7
``spare_gate_14``     61, 62, 87, 99, 100, 110, 117, 118, 144, 145        657.1
``spare_gate_15``     63, 70, 88, 89, 101, 111, 127, 147, 154, 155        521.6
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
(``runs/eco2-1.rst``). Releases 1.6 and 1.7 are new layouts in which every
cluster is whole and no spare is used.

A change that takes a spare flop into service also opens the flop's group.
It moves the GATE pin of the group's spare clock gate from the enable
register's output (net ``spare_enable_q``) to the output of a spare inverter
of a nearby cluster, whose input stays on that cluster's tie-low net, so the
gate's enable is a constant 1. From then on the ten flops of that group are
clocked on every edge, and the other groups stay closed. The energy that
this adds is given under Power.

In operation the spare line takes 0.075 mW in grade 100 and 0.094 mW in
grade 125, 51.1 nJ of the workload's energy in both, and the spare gates and
tie cells of the clusters only leak, 0.2 nJ over the window (Power).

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

The table comes from ``make reports`` on the release 1.8 layout at the slow
corner, for grade 100 with the parasitics of sign-off run ``m13`` and for
grade 125 with those of ``m13-125``. Depth is the deepest tree of the row's
nets, sinks the most loads of one tree, and the slack the worst of the row;
brackets give release 1.7's (``m3``). The trees are the same in both grades,
and so is the ``shift`` mode, which runs at 40 ns in both.

=================  =======  =====  =======  ===============  ===============  ===============
net                nets     depth  sinks    ``func`` slack,  ``func`` slack,  ``shift``
                                            grade 100 (ns)   grade 125 (ns)   slack (ns)
=================  =======  =====  =======  ===============  ===============  ===============
``pipe_hold``      1        4      70       +3.912 [+3.975]  +1.912 [+1.975]  +33.912
``pipe_hold_men``  1        4      8        +4.781 [+4.692]  +2.781 [+2.692]  no timed path
length             57       3 [5]  25       +3.307 [+3.275]  +1.307 [+1.275]  +33.307
reciprocal         6        3 [5]  25       +3.307 [+3.275]  +1.307 [+1.275]  +33.307
tail select        60       1 [2]  7        +3.238 [+3.271]  +1.238 [+1.271]  +33.238
tail address       40       0      4        +6.764 [+6.705]  +4.764 [+4.705]  +36.764
=================  =======  =====  =======  ===============  ===============  ===============

The ``pipe_hold_men`` row follows ``pipe_hold`` to the ``A_MEN`` enables of
the eight SRAMs alone. In ``shift`` ``test_mode`` disables the SRAMs, so the
row has no timed path there. The SRAM clocks of release 1.8 lead their
registers by more than release 1.7's, which gives the enables more time.

The block registers no reciprocal. Each normalizer decodes it from the stage
8 length, so the reciprocal row follows the nets of the stage 8 length
registers, which also belong to the length row. Those registers drive the
decode in the three normalizers of their pass and the running-sum store's
write data, and they give both rows their worst slack, at 3 buffer levels
[5]. The stage 8 length register takes the memory self-test's data
through a multiplexer at its D input. From release 1.4 it runs on the clock
gate of the luma running-sum loop, which has the same enable, where in
release 1.3 it had a gate of its own.

The worst setup slack of the whole block in ``func`` is +2.430 ns in grade
100 and +0.430 ns in grade 125 [+2.319 and +0.319] (sign-off runs ``m13`` and
``m13-125``). It lies on the history read of pass 0, from the ``A_DOUT`` pins
of a macro into its capture register
(``u_pass0.u_history.g_bank[1].u_scheduler.capture[59]``). In ``shift`` it
is +3.812 ns in grade 100 and +2.812 ns in grade 125 [+3.816 and +2.816], on
the bound from ``rst_n`` to its synchronizer, which follows the grade (Port
budgets). The worst hold slack is +0.073 ns at the fast corner in both
grades [+0.064], on the scan path from a spare flop into a capture register
of pass 0's sum store, against the release goal of at
least +0.033 ns.

Compact derivative
------------------

The compact derivative is the release 1.8 block in a smaller outline, for a
chip with less room. It has the same RTL and netlist, function, ports,
register map, ``ID`` (0x4D424504), clocks, modes, port budgets, pin order and
cycle counts, and it is offered at 100 MHz only. Its figures below come from
flow run ``p3`` (commit e9e6a41) and its sign-off run ``p3-record``
(``signoff/mbe_compact.toml``, SIGNOFF PASS), with the own reports of
``make signoff`` on that run at 10 ns. Release 1.8's grade 100 figures (run
``m13``) are in brackets.

The two products' views describe a cell named ``mbe`` with the same pins in
other places, so the two sets must never be read together. The derivative's
views are ``mbe_compact.gds``, ``mbe_compact.lef``, ``mbe_compact.def``,
``mbe_compact.v``, ``mbe_compact_slow.lib`` and ``mbe_compact_fast.lib``,
``mbe_compact_slow.spef`` and ``mbe_compact_fast.spef``, ``pin_order.txt``
and one SDC set at 10 ns (``mbe_compact_func.sdc``, ``mbe_compact_shift.sdc``,
``mbe_compact_func_fast.sdc``, ``mbe_compact_shift_fast.sdc``), from the flow
run ``signoff-compact`` of ``make signoff``. ``make views-check`` judges them
as it judges release 1.8's, and ``make lef-compare`` applies to release 1.8
alone.

=============================  ==========================================
item                           compact derivative
=============================  ==========================================
die                            2583.84 x 1413.72 um, 3.653 mm2, north
                               side 1.83 times the east side [3079.68 x
                               1553.58 um, 4.785 mm2]
core                           2564.64 x 1391.04 um, 368 rows, margins
                               9.60 and 11.34 um as release 1.8's
placed cells                   39,449, filler and decap apart, at 70.9%
                               of the core with the macros [40,803, 54.3%]
macros                         pass 0 at the west end, pass 1 at the east
                               end, 935.4 um of logic between them
spare clusters                 113, each logic cell within 143.2 um of a
                               whole cluster [160]
=============================  ==========================================

The pins keep their edges and their order. On the north edge the input
stream spans x 883.20 to 1233.12 um and the output stream 1350.72 to
1700.64 um at a 10 um pitch, both over the logic between the towers, and
AXI4-Lite 1860.96 to 2442.72 um at a 6 um pitch over the east tower. On the
west edge the clocks and resets span y 879.48 to 897.54 um, at the history
channel, and the test pins 1281.84 to 1401.96 um, in the north band.

Clock insertion delays at the registers, from the pin (sign-off run
``p3-record``):

=========  ============================  ============================
corner     ``clk`` mean (range)          ``ctl_clk`` mean (range)
=========  ============================  ============================
slow       2.137 (2.035 to 2.239) ns     2.123 (2.044 to 2.161) ns
typical    1.380 ns                      1.351 ns
fast       0.942 (0.872 to 1.015) ns     0.910 (0.871 to 0.934) ns
=========  ============================  ============================

The ``ctl_clk`` register mean lies -0.015 ns from the ``clk`` mean at the
slow corner and -0.032 ns at the fast corner, and the ``clk`` registers
spread over 0.204 ns at the slow corner [0.220]. The SRAM clocks arrive at
0.682 to 1.062 ns (slow) and 0.293 to 0.503 ns (fast), 1.07 to 1.51 ns before
their own capture registers at the slow corner. The chip balances both
clocks to these delays, as for release 1.8, whose are about 0.07 ns less at
the slow corner.

Between the clocks, with the window of the constraints, the worst slacks at
the fast corner are +7.262 ns setup and +0.128 ns hold from ``clk`` to
``ctl_clk`` and +8.136 and +0.098 ns from ``ctl_clk`` to ``clk``, so the
window is met with 0.128 ns late and 0.098 ns early to spare [0.124 and
0.155]. At the slow corner the margins are 0.767 and 0.820 ns. Sign-off finds
the window met at every corner in both modes.

Setup in ``func`` at 10 ns is +2.540 ns, on the self-test collar's compare
path, and +3.692 ns in ``shift``; hold is +0.084 ns at the fast corner. Each
macro's history or running-sum read has +2.784 to +3.698 ns, and its inputs
meet hold by +0.155 to +0.335 ns at the fast corner with no hold cell in
front of them. The layout holds 736 hold cells [1,051]: 364 on the
``ctl_clk`` to ``clk`` crossing [494], 33 on ``clk`` to ``ctl_clk`` [78],
none at the SRAM inputs [102], 48 between ``clk`` registers [113], 240 on
the scan chains [201] and 51 behind input ports [63] (``make hold-list``).
The derivative is not offered at 8 ns: there its AXI4-Lite reads miss by up
to 0.324 ns (``runs/compact-1.rst``).

The slow Liberty view of the derivative gives a minimum period of 7.460 ns on
``clk`` and 9.324 ns on ``ctl_clk`` (``make liberty-period``); release 1.8's
gives 7.571 ns and 8.357 ns.

The workload draws 54.711 mW over the window of 676,890 ns, 37,033 nJ
[36,693], of which the clock takes 8.262 mW [7.705] and the SRAMs 28.087 mW.
With the SRAM energy from the workload's access counts the figure is
41,031 nJ [40,691]. The static IR drop is 1.482 mV on VSS (0.12%) and
0.947 mV on VDD, worst at the ``clk`` root buffer ``clkbuf_0_clk`` on the
west edge (x 12.9, y 986.3 um), beside which stand the relays of pass 1's
two history macros. The feed points stand for an assumed chip TopMetal2 grid
at a 150 um pitch over the derivative's outline: 350 on VDD and 315 on VSS,
on the 35 TopMetal1 straps of each net (``signoff/mbe_compact_feeds.toml``).

Pin order
---------

``flow/pin_order.txt`` lists every north-edge pin from west to east and every
west-edge pin from south to north, and ``make views`` copies it beside the
LEF view. It is the reference for the pins of the resampler, the compositor
and the register bus along the render spine. The north-edge order does not
change after the RTL freeze. Release 1.3 appended the three memory self-test
pins to the west-edge list, and releases 1.4 to 1.7 change no pin.
