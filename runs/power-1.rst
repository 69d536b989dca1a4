Power recovery of release 1.2
=============================

Release 1.2 carries the stall count of release 1.1 in the RTL and takes
energy out of the block at the same 100 MHz, outline, pin order and limits.
The goal is ``workload_energy_nj`` at most 41,270 nJ, 94% of release 1.1's
43,905 nJ. Every figure below is sign-off's power check at the typical corner
over the workload window of 676,890 ns (67,689 ``clk`` cycles, 1,175 to
678,065 ns) at 726 input pixels per 1,000 cycles, the same window and
throughput in every run. The class tables come from ``make power-report``
and are kept in ``power-p0.txt``, ``power-p1.txt`` and ``power-p2.txt``. The
runs ``mem`` and ``rtl`` to ``rtl4`` ran sign-off's power check alone, whose
report lacks the bench's window figures, so the report by class refuses them
and only their totals are given.

Start
-----

Run ``p0`` is release 1.1's function in the RTL (commit 9006d0f) laid out
with the release 1.1 flow, signed off with every check passing but the
energy goal and the record of release 1.0. It draws 64.578 mW, 43,712 nJ,
0.4% less than release 1.1 (64.863 mW), because the stall counter now sits
where the placer puts it rather than where the ECO found room.

==============================  =======  ========  ========
class (run p0)                  cells    mW        nJ
==============================  =======  ========  ========
SRAM macros                     8        33.168    22,451
flip-flops                      8,586    19.117    12,940
clock gates                     178      0.686     465
clock buffers, ``clk``          1,546    8.817     5,968
clock buffers, ``ctl_clk``      103      0.189     128
other buffers and inverters     6,531    1.407     953
other logic and delay cells     18,574   1.193     808
total                                    64.578    43,712
==============================  =======  ========  ========

The report ordered the work. The four history macros drew 4.12 mW each and
the per-macro counts of the workload (``make sram-counts``, ``runs/memory-reads.rst``)
showed 43,004 of their 86,008 reads fetching the word that the macro had just
read. Flip-flops clocked on 72.6% of the edges whose Q changed on almost none
of them came next (line, stripe and phase bits, reciprocal and walk-offset
registers, plane values), and the ``clk`` leaf buffers, 1,158 of them with
351 ``sg13g2_buf_8`` and 13 ``sg13g2_buf_16`` on at most eight clock pins.

Changes
-------

Each change was measured alone against ``p0`` on its own layout. The steps
of the register work include some variation between layouts, so the flop
groups in the specification's table are the firmer guide.

==========================================  ==========  =========  ==========
change                                      run         mW         nJ
==========================================  ==========  =========  ==========
none                                        ``p0``      64.578     43,712
clock tree: leaves sized, trunk sized       ``p1``      63.066     42,689
memories: repeated history read skipped     ``mem``     59.639     40,369
registers A to E                            ``rtl``     62.143     42,064
registers A to G                            ``rtl2``    61.834     41,855
registers A to H                            ``rtl3``    60.707     41,092
registers A to I                            ``rtl4``    60.177     40,733
all three                                   ``p2``      53.888     36,476
==========================================  ==========  =========  ==========

Clock tree (``p1``, commit 75c7177). The tree builder sizes every leaf for
the libraries' pace of 83.6 ps at the registers. After the tree, each
``clk`` leaf buffer now takes the smallest size whose slew at its sinks stays
within 0.15 ns at the slow corner and whose sinks come no more than 0.1 ns
later (``flow/clock_leaves.tcl``), which made 1,029 of 1,210 leaves smaller.
The lighter leaves speed up the trunk above them, so the mean register
arrival fell from 2.318 to 2.124 ns. The trunk drivers are then sized up to
the slowest leaf's slew (``flow/clock_trunk.tcl``), and clock nets route on
Metal3 to Metal5. ``ctl_clk`` keeps the release 1.1 arguments. Gain 1.512
mW, 1,024 nJ, of which 1.41 mW in the ``clk`` buffers.

Memories (``mem``, commit 442516a). The bank scheduler compares a read's
address with the access held in its input registers, and when the held
access was a read of the same word the macro stays disabled and keeps the
word on its output. The schedule, the conflicts and so the held cycles are
those of release 1.1, and the throughput stays 726. History reads fell from
86,008 to 43,076 in the window, and the history macros from 4.12 to 2.85 mW
each. Gain 4.939 mW, 3,343 nJ.

Registers (``rtl`` to ``rtl4``, commits d2be1c9 to 92d8b04). Each change
names the group of the power report that gave its reason: 156 reciprocal
flops of the six normalizers (0.438 mW) replaced by a decode of the stage 8
length (A), 112 walk-offset flops (0.351 mW) formed from the stage 3 phase
(B), 104 plane values (0.323 mW) clocked at line starts when the column step
is zero (C), 45 position flops of the geometry unit (0.137 mW) on a gate of
their own (E), 216 line and stripe bits of the pass stages (0.642 mW) loaded
with the first pixel of a line (D), 88 phase bits (0.224 mW) joining them
when the major axis is y (F), 44 stage bits of the geometry unit (0.135 mW)
likewise (G), 104 flops of the running-sum copy (0.393 mW) removed (H), and
168 columns-left flops (0.582 mW) formed from a per-line span where they are
read (I). Gain of A to I 4.401 mW, 2,979 nJ. Synthesis went from 29,947
cells and 8,586 registers to 28,464 and 8,242, with 194 clock gates for 178.
C and F save only on fields whose column step is zero and whose major axis is
y, as in the workload.

All three together (``p2``, commit 4b56448, recorded at 09efcae) draw
53.888 mW, 36,476 nJ, 83.1% of release 1.1's energy and 4,794 nJ inside the
goal.

==============================  =======  ========  ========
class (run p2)                  cells    mW        nJ
==============================  =======  ========  ========
SRAM macros                     8        28.088    19,012
flip-flops                      8,250    15.889    10,755
clock gates                     194      0.662     448
clock buffers, ``clk``          1,562    6.433     4,355
clock buffers, ``ctl_clk``      91       0.153     104
other buffers and inverters     6,715    1.494     1,012
other logic and delay cells     17,266   1.167     790
total                                    53.888    36,476
==============================  =======  ========  ========

Clock tree before and after
---------------------------

Both trees are 11 levels deep from the ``clk`` port. Slews are those at the
loads at the slow corner with sign-off's parasitics (``make clock-levels``),
latency and spread sign-off's own figures.

====================================  ===============================  ===============================
``clk``                               ``p0``                           ``p2``
====================================  ===============================  ===============================
gated leaf buffers by size            1: 30, 2: 69, 4: 695, 8: 351,    1: 96, 2: 695, 4: 326, 8: 25,
                                      16: 13                           16: 1
gated intermediate                    262                              274
ungated trunk and leaves              111 and 15                       128 and 17
worst leaf slew                       0.128 ns                         0.143 ns
worst trunk slew                      0.386 ns (``sg13g2_buf_8``)      0.203 ns (``sg13g2_buf_16``)
mean register latency, slow           2.318 ns                         2.066 ns
register spread, slow                 0.210 ns                         0.383 ns
clock slew at typical, worst          64 ps                            93 ps
clock power (sign-off group)          9.692 mW                         7.249 mW
====================================  ===============================  ===============================

The smaller leaves are slower than the ones they replace, and the tree is
not balanced again after them, so the register spread rose from 0.210 to
0.383 ns, over the tree builder's bound of 0.25 ns. It costs setup and hold
slack but passes every sign-off bar (port skew 0.187 ns of 0.3, setup
+1.658 ns, hold +0.033 ns at the fast corner). Four trunk nets stay slower
than the slowest leaf, the worst at 0.203 ns on a ``sg13g2_buf_16``, the
largest buffer of the library. No clock gate is cloned (194 in synthesis and
in the layout).

The core reset's synchronizer is still clocked through three buffers that
also drive clock gates (``clkbuf_leaf_3_clk``, ``clkbuf_leaf_20_clk``,
``clkbuf_leaf_66_clk``) before its own leaf, and the control reset's through
one. The tree builder delays the ungated synchronizer to the latency of the
gated branches that way. A leaf of its own nearer the trunk would clock it
earlier than the registers that its reset reaches and cut the removal slack,
and it was not tried.

Tried and left out
------------------

Clock-tree settings were judged on the ``p0`` placement with the power
estimate of ``make power-estimate`` and the stage report, before routing.

================================================  ==========================================
try                                               outcome
================================================  ==========================================
slew aim of 0.15 ns for the tree builder          1.0 mW less, spread 0.247 ns, but the aim
                                                  binds every clock, and ``ctl_clk`` arrived
                                                  0.1 ns earlier
a separate aim for each clock                     the builder takes the tightest for both
``ctl_clk`` built alone first                     a tree on named nets leaves the gated
                                                  branches unbuilt (slew 10 ns)
a longest distance of 500 or 800 um between       insertion 3.4 and 2.6 ns
tree cells
set root, tree and leaf cells                     1,952 buffers, 0.6 mW more than the aim
                                                  alone
the builder's own evening after leaf sizing       the round made the skew worse and was
                                                  undone
a repeater on each slow trunk net                 spread 0.538 ns, because it delays one
                                                  branch against the others
leaf sizing with sinks at most 0.03 ns later      0.95 mW less, spread 0.281 ns
leaf sizing without a bound on lateness           1.52 mW less, spread 0.366 ns
rounds that size late leaves up and early         no effect on the spread, which lies above
leaves down                                       the leaves
================================================  ==========================================

The 0.1 ns bound was kept, which gives the energy of the unbounded sizing.

Mutants
-------

A mutant on new logic that the locked bench cannot catch enables a gate or a
macro more often and leaves the output exact. Further draws on the new code
found such survivors: ``last_read`` stuck at 0 and ``access_enable`` stuck at
1 in the bank scheduler (seeds 5 and 6), ``column_moves`` stuck at 1 in the
plane (configured draw), the line-gate enable ``column == 0`` stuck at 1 (seed
7) and ``~walk.major_y`` stuck at 1 (seed 8, set aside). The SRAM access
counts catch the first two (``make sram-counts`` holds repeated reads to 0.1
mW). On the register changes the draw of seed 7 caught 26 of 30 and 16 of 20,
and that of seed 8 25 of 30, one below the bar, with no survivor on changed
logic. ``runs/mutants-12.rst`` examines the draws of seeds 3 and 4.

Not checked
-----------

The SRAM power is sign-off's estimate, which takes the pins ``A_MEN``,
``A_WEN`` and ``A_REN`` as independent. The counts times the Liberty's energy
per access give 39.8 mW for the macros of ``p0`` and 34.0 mW for those of
``p2``, where sign-off gives 33.2 and 28.1 mW, so the saving in silicon may
differ. Glitch power is left out, since the
activity comes from a run without delays. That the line-gated register
groups keep the function exact rests on the locked bench and on the argument
that every pixel of a line follows its column-0 pixel, with no assertion.
