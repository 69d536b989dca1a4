Release 1.1: the stall count as an ECO on the routed 1.0 layout
================================================================

Release 1.1 adds ``STALL_COUNT`` to the routed layout of release 1.0 (flow
run ``r21``, commit 1cbde8e) as an ECO. The 1.0 placement, pins, outline and
clock tree stay, and only the new logic and the nets that it touches change.
The deciding run is ``eco1-r1``, made by ``make eco ECO_BASE_RUN=r21
ECO_RUN=eco1-r1`` at commit e0e219a and judged by ``signoff run
signoff/mbe_eco1.toml --record`` into ``build/signoff/eco1-r1``: **SIGNOFF
PASS** (31 checks, ``[frozen]`` judged, the die-area goal and the ECO's goals
met, the seven planted faults caught).

How the change is made
----------------------

The patched copy (``make eco-source``) is synthesized with the 1.0 script.
Re-synthesis maps much of the unchanged logic differently (29,947 cells
against 29,138), so the patch is not taken from a comparison of the two
netlists. The router's netlist change instead pairs registers, macros and
ports by name, proves the nets that still serve equal, and adds only what the
patch needs (``tools/README.rst``, ECO of release 1.1)::

  Of 45833 inputs of registers, blocks and output ports 323 get another signal. 112 gates of the
  new netlist come, 15 signals are mended by a few gates, 9 inputs of gates move. The solver proved
  1495 nets equal and gave up on 0.
  Of 201244 cells 5 go and 293 come; 38 pins of cells that stay change nets; 386 nets have other pins.

``eco/connect.tcl`` then gives the new cells what the layout adds to a
netlist. The counter's 150 cells are gathered beside the input buffer that
watches ``s_axis_tvalid`` (692, 1436 um). Each new clock gate drives four
leaf buffers of at most eight flops and takes ``clk`` from the ungated leaf
net ``clknet_leaf_24_clk``, chosen from the arrivals of the tree so that its
flops arrive at 2.78 ns against the mean register arrival of 2.66 ns at the
slow corner. New loads of the reset and scan-enable trees go to nets of the
same tree with room, or to 12 new buffers fed from them; new loads of input
ports go behind the port buffers. The 57 new flops enter the seven ``clk``
chains, eight or nine each, ahead of the flop of each chain nearest to them.

Placement and routing of what changed keep every 1.0 cell ``FIRM``; the
fillers are taken out and put back around the new cells. Before repair every
1.0 cell and every net that touches no new cell is held, so repair reaches
the new paths alone: 16 buffers in 13 nets, one cell sized, 20% margin on
capacitance and slew, and a setup aim of 1 ns.

Netlist difference
------------------

From ``scripts/eco_diff.py`` on the start and final DEF. No 1.0 cell moved or
changed its size. The fillers went from 164,755 to 164,414.

========================  =====  =======
cell type                 added  removed
========================  =====  =======
``sg13g2_sdfrbpq_1``         56        0
``sg13g2_sdfrbpq_2``          1        0
``sg13g2_slgcp_1``            2        0
``sg13g2_buf_1/2/4/16``      36        0
``sg13g2_inv_1/4``           23        2
two-input gates              97        2
other gates                  50        0
``sg13g2_tiehi``              6        0
``sg13g2_tielo``              1        1
total                       272        5
========================  =====  =======

The five removed cells are three gates and an inverter of the read
multiplexer, and the tie cell that held read-data bits 25, 28, 29 and 31 at
0, which now carry ``FIELDS``. They and the new clock-tree cells are named
under ``except`` of ``[frozen]`` in ``signoff/mbe_eco1.toml``.

.. image:: ../doc/eco1_layout.png
   :width: 600

.. image:: ../doc/eco1_counter.png
   :width: 450

The new cells are green (``make eco-picture``): the counter at the north
edge beside the input buffer, and a few gates of the read multiplexer near
the register file on the right.

New paths
---------

From ``make eco-paths`` with sign-off's parasitics and 5% OCV, worst slack in
ns of the paths into the new flops and gates and of the paths that start at
the new flops:

=====  ======  ==============  =============  ==============  =============
mode   corner  into, setup     into, hold     from, setup     from, hold
=====  ======  ==============  =============  ==============  =============
func   slow    +0.880          +0.456         +0.880          +0.526
func   fast    +4.341          +0.148         +6.401          +0.174
shift  slow    +27.391         +0.456         +30.880         +0.526
shift  fast    +28.841         +0.148         +36.401         +0.174
=====  ======  ==============  =============  ==============  =============

The worst path of the block is now the enable of the running count's clock
gate, from the count's flops through its 24-bit increment and full detect,
at +0.880 ns. The gate's clock arrives ahead of its flops' clock by the delay
of the gate and its leaf buffers, and synthesis maps the increment as a chain
of two-input gates.

Before and after
----------------

=====================================  ====================  ====================
figure                                 1.0 (``record-r21``)  1.1 (``eco1-r1``)
=====================================  ====================  ====================
setup, func, slow (ns)                 +1.812                +0.880
setup, shift, slow (ns)                +4.166                +4.163
hold, fast (ns)                        +0.085                +0.085
hold, slow (ns)                        +0.298                +0.298
placed cells                           36,481                36,748
scan flops, chains 0 to 6 / 7          8,529; 1,166-1,167    8,586; 1,174-1,175
                                       / 365                 / 365
clock gates                            176                   178
``clk`` register spread, slow (ns)     0.284                 0.283
port skew (ns)                         0.104                 0.100
power, workload (mW)                   64.79                 64.86
static IR drop                         0.547 mV, 0.046%      0.548 mV, 0.046%
wire length (m)                        2.731                 2.839
utilization                            53.2%                 53.3%
router violations, DRC, LVS            0, 0, clean           0, 0, clean
=====================================  ====================  ====================

The ECO rerouted 420 nets (``nets_rerouted``); the wire length grew by 108 mm,
mostly on the 32 read-data bits from the counter to the register file and on
the 14 scan links into and out of the new flops, which join chains whose
nearest flops lie far from the counter. The own checks passed on the ECO's
final layout: four-state reset check on the patched copy, the stall counter's
unit bench, scan shift through all eight chains (1,375 shift cycles), the
hand-off, clock, tree and cell reports, the floorplan check on the final DEF,
the views and their checks, and the density report.

Failed attempts
---------------

==========  ==========================================================================
attempt     what happened, and the change that followed
==========  ==========================================================================
plain       The netlist change given the synthesized netlist without scan swapped all
netlist     8,525 scan flops back to plain flops, took out 1,327 cells and removed the
            wires of 15,996 nets. The patched netlist now gets the layout's scan
            masters and chains first (``eco/scan_netlist.py``): 5 cells go.
spread      With the new cells at the netlist change's first places, the counter
counter     spread from x = 880 to 2,850 um along the read paths. The gate's clock
            arrived 1.18 ns before its flops' clock, setup read -1.58 ns before repair
            and +0.03 ns after it (flow's timing).
tap from    Choosing the tap again from the measured branch delay took an SRAM clock
an SRAM     net for one gate; its flops arrived at 4.01 ns and setup was -2.55 ns at 2
clock       ends after repair. SRAM clock nets are no longer taps, and the counter is
            gathered beside the input buffer; setup +0.47 ns, then +1.17 ns with the
            1 ns setup aim (flow's timing).
sign-off    ``electrical`` failed: 305.0 and 304.9 fF on the outputs of ``FIELDS`` bits
``dev1``    1 and 3 (at most 300 at the slow corner's RC), 9 loads on a reset tree net
            that a new gate's reset term joined, and 5 ``s_axil_araddr`` ports that
            met a new gate with no buffer between. Repair now uses 20% margin on
            capacitance and slew, loads of every tree net are spread, and port loads go
            behind the port buffers. The run was stopped when its layout was rebuilt.
``dev2``    Stopped: the views target, called on the ECO run with a relative ``-o``
            path, remade the whole flow from the patched netlist in the ECO's run
            folder under the running sign-off. ``make signoff`` passes an absolute path.
``dev3``    All layout and timing checks passed; the fault
            ``view_constraints_not_resolved`` failed without its fault, because the
            views predated the per-corner parasitics of the views (``runs/views-2.rst``).
==========  ==========================================================================

What was not run
----------------

The ECO was not run against a chip router with the block's LEF, and the
increment was not restructured, since synthesis gives the new logic and the
slack is met. The run ``eco1-r1`` starts from ``r21``; ``make signoff`` starts
the ECO from the 1.0 layout that it rebuilds itself (``build/flow/signoff``).
