Scratch metal-only change on a release 1.6 layout
=================================================

Release 1.6 clocks the 160 spare flops through 16 spare clock gates, ten
flops to a gate, and every gate is enabled by the spare enable register,
which the workload never sets. A metal change that takes a spare flop into
service must therefore open its group first (review G3). This scratch change
does both on a copy of scratch layout ``g2``, a routed release 1.6 candidate
(the layout on which commit 5837a94 tried the gated branch; its views name
commit c020a13 with changes not yet committed). It keeps the function, so
that every check can judge it, and it is not released. The clean-checkout
build of release 1.6 (commit 5346e2b) gave the same DEF as ``g2`` and a GDS
equal to it shape for shape (``signoff-9.rst``), so ``g2`` is the release
layout and the change stands on it as made.

The deciding run is flow run ``metal-eco-trial``, made by ``make
metal-eco-trial FLOW_THREADS=4`` with ``ECO_BASE`` naming flow run ``g2``,
at commit 45a5034 with the edit file of commit 2a21c82 (30 s for the stage,
fill, final report and GDS). It was judged by ``signoff run
signoff/mbe_metal_eco.toml -D results=... -D
base=.../g2/results/ihp-sg13g2/mbe/base --record -j 4`` into
``build/signoff/metal-eco-trial-record`` (51 minutes, beside another
sign-off run on the machine), whose figures are the rows ``mbe_metal_eco``
of ``runs/signoff.csv``. The base
figures come from the sign-off run ``g2`` of the same layout with
``signoff/mbe.toml``. The own checks ran by ``make metal-eco-trial-checks``
on the same layout.

The edit file
-------------

``eco/spare_flop_trial.tcl`` names one register and finds every spare by
rule at run time, because a rebuilt layout can group the spare flops
differently. The register is ``u_geometry.u_setup.busy``. It is clocked by
``clk`` without a clock gate and reset by the core reset, as a spare flop is
once its gate is open. It has four functional loads, over 5 ns of setup
slack at the slow corner into D and out of Q, and 0.48 ns of hold into D at
the fast corner, and it stands 35.4 um from a spare flop. Of the 20 ungated
core-reset registers of ``g2`` with two or more loads, only two of the
register file lie nearer to one (``u_regs.status_sticky[3]`` and
``u_regs.commit_ack``). The register file was left alone, because ``rtl``
could not pair a clone of one of its sticky bits in release 1.4, while it
paired a clone of ``busy`` in a probe of that trial. Its fan-out ends at
``clk`` registers alone. The rule then takes:

#. the unused spare flop nearest to the register;
#. the spare clock gate above that flop's clock buffers;
#. the unused spare inverter nearest to that gate, whose input is already on
   its cluster's tie-low net, so that its output is a constant 1.

The inverter's output takes the gate's ``GATE`` pin, which opens the group
in both modes, while the test enable stays on ``scan_en``. The flop's D joins
the register's D, and its Q takes the half of the register's functional
loads nearest to it. Both flops keep their own scan links and clock leaves.
The edit file stops before any routing on a register behind a clock gate,
whose clone on an open gate would be clocked on every edge
(``make metal-eco-trial-bad``, with ``u_geometry.last_line[10]``).

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - edit
     - cells
     - connections
   * - group opened
     - ``spare_gate_12``, ``spare_74_inv_1``, 80.1 um apart
     - ``spare_74_inv_1/Y`` drives the new net ``eco_spare_open``, which
       takes ``spare_gate_12/GATE`` off ``net14992``, a buffer of the
       enable tree that still enables gates 9 and 13
   * - clone
     - ``spare_74_flop``, 35.4 um from ``u_geometry.u_setup.busy``
     - D off ``spare_74_low`` onto ``net15382``, the D of ``busy`` and of
       ``u_stall.setup_busy``; its Q net ``spare_74_flop_Q_scan`` takes
       ``_23741_/C`` and ``_43470_/A`` besides its scan link. ``busy`` keeps
       ``_23396_/B``, ``rebuffer11682/A`` and its scan link

Group 12 holds the spare flops of clusters 58, 59, 67, 68, 74, 75, 83, 84,
96 and 108, with four buffers below the gate (two ``buf_8`` and two
``buf_4``). The stage report lists 6 touched nets (the two new or changed
enable nets, the shared D, both Q nets and ``spare_74_low``, which lost the
flop's D) and 6 nets whose wires changed, so the router drew no net again
beside them. The touched nets use Metal2 to Metal5 and Via1 to Via4 (Metal2
53 shapes, Metal3 35, Metal4 39, Metal5 17, Via1 43, Via2 36, Via3 15, Via4
20). The global router found one antenna fault, which the detailed route
cured with metal alone, and ``check_antennas`` found none after it.

Frozen figures
--------------

The ``[frozen]`` table starts from the DEF of ``g2`` and keeps the base
layers, the ports, the clock tree, the pins, the pin order and the outline,
and the layers TopVia1 and TopMetal1. Each of its eight items passed with no
change. The clock tree item holds because the opened flops stay on their
leaves and only the gate's enable moves.

=================  =====  ====
figure             value  goal
=================  =====  ====
cells_added        0      0
cells_removed      0      0
cells_resized      0      0
cells_moved        0      0
nets_rerouted      6      10
=================  =====  ====

Energy of the opened group
--------------------------

From sign-off's ``power/instances.tsv`` of both runs, over the same
workload window of 676,890 ns (``make metal-eco-trial-energy``):

=========================  =========  =========  =========  =========  =========
cells                      base mW    change mW  base nJ    change nJ  added nJ
=========================  =========  =========  =========  =========  =========
``spare_gate_12``          0.0015     0.0044     1.0        3.0        +2.0
4 buffers below it         0.0000     0.0555     0.0        37.6       +37.6
10 spare flops             0.0004     0.0432     0.3        29.2       +29.0
together                   0.0019     0.1031     1.3        69.8       +68.5
=========================  =========  =========  =========  =========  =========

The opened group costs 68.5 nJ of the workload, against the plan's estimate
of about 51 nJ. The flops draw 4.3 uW each, but the four
buffers that the tree builder put below the gate draw 55.5 uW, more than
the ten flops. The whole block rose by 68.4 nJ, so the clone and the moved
loads cost nothing that the figures show. The 70 nJ that both energy goals
of release 1.6 keep below the goal of 41,270 nJ still cover this group, by
1.5 nJ only. A group with a wider spread or more leaf buffers, or a second
opened group, would not fit, so the margin should be set from the costliest
group of the release layout, not from the flops alone. On the release layout
itself the count-based energy is 41,004 nJ (``signoff-9.rst``), so with
this group open it comes to about 41,073 nJ, 197 nJ under the goal; the
1.5 nJ hold only for a layout at the caps of 37,200 and 41,200 nJ.

===================================  ==========  ==========
figure                               ``g2``      change
===================================  ==========  ==========
power (mW)                           54.674      54.775
workload energy (nJ)                 37,008.2    37,076.6
clock power (mW)                     7.883       7.942
sequential power (mW)                15.957      15.999
static drop, VDD (mV)                0.628       0.628
clk skew (ns)                        0.351       0.350
clk port skew, slow corner (ns)      0.137       0.136
wire length (um)                     3,180,063   3,180,118
vias                                 332,974     332,978
===================================  ==========  ==========

Slack and the clone's clock
---------------------------

From sign-off's ``slack`` check, worst slack in ns:

=====  ======  ===========  ===========  ===========  ===========
mode   corner  setup, g2    setup,       hold, g2     hold,
                            change                    change
=====  ======  ===========  ===========  ===========  ===========
func   slow    +1.2996      +1.2996      +0.2155      +0.2155
func   fast    +4.2725      +4.2726      +0.0388      +0.0387
shift  slow    +4.0843      +4.0843      +0.2583      +0.2586
shift  fast    +4.6605      +4.6605      +0.0388      +0.0387
=====  ======  ===========  ===========  ===========  ===========

The worst hold path at the fast corner stays ``scan_in[0]`` to
``spare_135_flop/SCD``, in another group. The mean ``clk`` arrival at the
port registers, from which the port delays count, moved by 0.3 ps, and that
path moved by 0.1 ps with it. It keeps 0.0057 ns above the release's
+0.033 ns.

``make metal-eco-paths`` with sign-off's parasitics of the change
(functional mode) gives the clone's clock arrival against the register that
it copies, and the worst paths through the used spares:

==========================  ======  ==============  ==============  ==========
clock pin                   corner  late (ns)       early (ns)      clone later
==========================  ======  ==============  ==============  ==========
``spare_74_flop``           slow    2.404           2.175
``busy``                    slow    2.351           2.127           +0.053
``spare_74_flop``           fast    1.062           0.961
``busy``                    fast    1.045           0.946           +0.017
==========================  ======  ==============  ==============  ==========

==========================  ======  ==============  ============
paths                       corner  setup           hold
==========================  ======  ==============  ============
into the clone              slow    +6.313          +1.262
into the clone              fast    +8.373          +0.468
from the clone              slow    +5.517          +0.624
from the clone              fast    +8.127          +0.197
==========================  ======  ==============  ============

The clone is clocked 53 ps later than ``busy`` at the slow corner, through
the gate and two buffer levels of its branch, which the tree builder
balanced against the ungated leaves. Its setup paths start at
``u_pass1.u_pair.odd_valid`` and end at
``u_geometry.g_length[0].u_plane.origin[34]``, the worst hold paths come
from ``u_geometry.state[2]`` and end at the scan link
``u_geometry.last_line[7]/SCD``. The inverter is reported as a constant
and the gate's enable as a constant from it. The gate's own ``GCLK``
arrives at 2.007 ns late at the slow corner and 0.905 ns at the fast one.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - check
     - verdict
   * - sign-off ``metal-eco-trial-record``, 34 checks
     - SIGNOFF PASS: 30 pass, among them ``frozen``, ``equiv``, ``rtl``,
       ``gatesim``, ``bench``, ``mutants``, ``coverage``, ``structure``,
       ``crossings``, ``constrained``, ``clocks``, ``electrical``,
       ``slack``, ``antenna``, ``routing``, ``drc``, ``lvs``, ``power``,
       ``ir``, ``goals`` (11 of 11) and ``faults``. ``record`` wrote its 17
       figures, ``lock`` had no lock to compare in this work tree, and
       ``rebuilt`` and ``levels`` had nothing to judge
   * - ``rtl``
     - pass: 8,526 of 8,595 registers' next states proved (8,524 of 8,593
       on ``g2``), and the same 69 points as on ``g2`` rest on random
       cycles, ``spare_74_flop`` not among them. The clone of
       ``status_sticky[1]`` that ``rtl`` could not pair in release 1.4 fed
       a ``ctl_clk`` register, and this clone reaches ``clk`` registers
       alone (183 endpoints)
   * - ``equiv``
     - pass: 8,477 of 8,477 registers (8,465 on ``g2``)
   * - ``gatesim``
     - pass: the twelve runs on the synthesized and the final netlist from
       three random starts and from all ones
   * - ``power``, ``ir``, ``goals``
     - pass: 54.775 mW, 37,077 nJ (ceiling 37,276), drop 0.052% on VDD
   * - ``faults``
     - pass, 5 of 5; the two faults of the hand-off views are left out,
       since no views are built for a scratch change
   * - first sign-off run ``metal-eco-trial``, without ``--record`` (49
       minutes)
     - the same 30 pass with the same figures, and ``record`` failed on
       ``power_mw`` 54.775 against 55.964, the row of the release 1.4 trial
       under the same configuration name.
       Those rows were stale since that configuration was retired, and the
       recording run replaced them
   * - ``make metal-eco-trial-checks``
     - below

.. code-block:: text

   spare-report    FAIL  SPARE REPORT FAIL
   check-floorplan PASS  floorplan check: all passed
   scan-flush      PASS  scan-flush: PASS, 8 chains, 8626 flops (160 spare), 1381 shift cycles
   eco-paths       PASS  fast_1p32V_m40C PATHS spare_gate_12 enable constant, from spare_74_inv_1
   eco-paths-bad   PASS  metal-eco-paths-bad: the unused spare is reported
   energy          PASS  opened groups: +68.5 nJ; whole block: +68.4 nJ
   energy-bad      PASS  metal-eco-trial-energy-bad: the missing gate row is reported

``make metal-eco-bad`` and ``make metal-eco-trial-bad`` also passed on
``g2``: the added buffer and the moved inverter stop the stage, and the
gated register stops the edit file, each before any routing.

What failed
-----------

The spare report first failed on the opened gate by its own rules::

   FAIL used list: 3 used spares listed, 1 of them no spare cell of the layout (spare_gate_12)
   OPENED spare_gate_12: GATE from spare_74_tielo/L_LO

Its gate check accepted an opened gate only when the used list named it,
but its used-list check accepted only cluster members, and the spare clock
gates belong to no cluster. The used-list check now accepts a spare clock
gate of the layout, and the report on the same layout and used list passes:

.. code-block:: text

   PASS used list: 3 used spares listed, 0 of them no spare cell of the layout
   OPENED spare_gate_12: GATE from spare_74_tielo/L_LO
   PASS enable register: spare_enable on the ungated clk tree, D on spare_48_low, ..., Q enabling 15 gates
   SPARE REPORT PASS

The flops, gates, enable register, chains and the reach of the clusters as
laid out (141.4 um) pass. After the change 159 clusters are still whole, and
their reach is 257.5 um (a figure), so a second change near cluster 74 must
reach farther than the rule. The report prints the opened gate's enable at
the tie behind the inverter, because it traces through inverters.

The stage's list of used spares first named ``spare_48_tielo`` as well,
because the spare enable register's D hangs on that tie in the base layout,
and the stage counted every load outside a cluster as a use. The stage now
counts only loads that the edits added (commit 45a5034), and the run was
made again.

What was not checked
--------------------

The edit file selects by rule, so that it serves a layout whose groups
differ, but it has run only on ``g2``. Energy was measured on the locked workload only. No
hand-off views were built, so ``views-check``, ``lef-compare`` and their
faults were not run, nor were ``make
power-report``, ``decap-report``, ``density`` and ``clock-levels`` on the
change. The whole DRC deck with its extra rules was not run. ``lock`` had
nothing to compare in this work tree. The guard after the route still has
no planted input, as in releases 1.4 and 1.5.
