Trial metal-only change on the release 1.4 layout
==================================================

Release 1.4 places spare cell clusters so that a later fix can go in by metal
and vias alone. The trial uses spares on a scratch copy of the release 1.4
layout, flow run ``s7``, in a change that keeps the function, so that every
check of sign-off and every own check can judge the spares before a real
change needs them (review S3). The trial is not released.

The deciding run is flow run ``metal-trial-s7``, made by ``make
metal-eco-trial ECO_BASE=build/flow/s7 TRIAL_RUN=metal-trial-s7`` at commit
118e4cc (33 s), judged by ``signoff run signoff/mbe_metal_eco.toml -D
results=... -D base=... --record -j 8`` into
``build/signoff/metal-trial-s7-signoff`` (21 minutes), and by ``make
metal-eco-trial-checks TRIAL_RUN=metal-trial-s7``. Sign-off passed 29 checks
and left ``rtl`` open on the clone (below). It also failed ``electrical`` and
``record`` on two rows of ``signoff/pending`` that a first trial on run
``s1`` had needed and under which nothing failed any more; both rows are
removed. Every own check passed.

The stage
---------

``make metal-eco`` takes the base run's ``6_final.odb``, its constraints and
synthesized netlist into a flow run of its own and never writes the base run.
``flow/metal_eco.tcl`` sources the edit file (``ECO_EDITS``) with every
``dont_touch`` lifted and set again after it, and stops unless every cell
keeps its master, place and orientation. It then destroys the wires of every
net whose pins changed, routes those nets again with the incremental global
route and the detailed route, and checks again that no cell changed, that no
antenna fault is left and that every net is routed. The flow's own fill,
final report and GDS merge follow, with the stage report, the router's rule
check and the ``dont_touch`` list. The router cures antennas with metal alone
(``tools/README.rst``). The stage writes ``eco_report.txt`` (touched and
rerouted nets with their pins, shapes by layer) and ``used_spares.txt`` into
the run folder. ``make metal-eco-bad`` plants an added buffer and a moved
spare inverter, and the stage stops on each before routing.

Edits
-----

``eco/trial_edits.tcl`` names two registers and takes the nearest cluster
whose spares are still unused.

.. list-table::
   :header-rows: 1

   * - edit
     - cells
     - connections
   * - inverter pair in a D net
     - ``spare_45_inv_0``, ``spare_45_inv_1``, beside
       ``u_pass0.u_history.g_bank[0].u_scheduler.access_data[48]``
     - ``_37196_/Y`` drives ``spare_45_inv_0/A``, new nets
       ``eco_trial_inverted`` and ``eco_trial_data`` take the pair to the
       register's D
   * - clone of an ungated register
     - ``spare_76_flop``, beside ``u_regs.status_sticky[1]``
     - the clone's D joins ``net15509`` (the original's D), and its Q net
       ``spare_76_flop_Q_scan`` takes ``_42217_/A``, one of the original's
       two functional loads. The original keeps ``_42663_/A1`` and its scan
       link

Both flops hang on ungated ``clk`` leaves and on the core reset tree, so the
clone resets to 0 as the original does, and both keep their scan links. The
stage report (``eco_report.txt``) lists 8 touched nets (the six above and
``spare_45_low`` and ``spare_76_low``, which lost the spares' inputs) and 9
nets whose wires changed, the ninth ``spare_45_flop_Q_scan``, which the
router drew again beside them. The touched nets use Metal2 to Metal5 and
Via1 to Via4 (Metal2 67 shapes, Metal3 32, Metal4 6, Metal5 4, Via1 62, Via2
38, Via3 8, Via4 4).

Frozen figures
--------------

The ``[frozen]`` table starts from the DEF of ``s7`` and keeps the base
layers, pins, outline and the layers TopVia1 and TopMetal1. A listed layer is
compared wire by wire, so it names the layers that the change must leave,
not those it may use: with Metal1 to TopMetal1 listed the check failed on
Metal1 to Metal5 in a first trial on ``s1``.

=================  =====  ====
figure             value  goal
=================  =====  ====
cells_added        0      0
cells_removed      0      0
cells_resized      0      0
cells_moved        0      0
nets_rerouted      9      20
=================  =====  ====

Slack before and after
----------------------

From sign-off's ``slack`` check, worst slack in ns, ``s7`` from its record
run ``s7-record`` and the trial from its sign-off run:

=====  ======  ===========  ===========  ===========  ===========
mode   corner  setup, s7    setup,       hold, s7     hold,
                            trial                     trial
=====  ======  ===========  ===========  ===========  ===========
func   slow    +1.487       +1.487       +0.189       +0.189
func   fast    +4.073       +4.073       +0.054       +0.054
shift  slow    +3.603       +3.603       +0.213       +0.213
shift  fast    +4.528       +4.528       +0.054       +0.054
=====  ======  ===========  ===========  ===========  ===========

The paths through the used spares, from ``make metal-eco-paths`` with
sign-off's parasitics of the trial (functional mode):

=============================  ======  ==============  ============
paths                          corner  setup           hold
=============================  ======  ==============  ============
through the inverter pair      slow    +5.381          +0.974
through the inverter pair      fast    +8.092          +0.371
into the clone                 slow    +5.523          +1.343
into the clone                 fast    +8.017          +0.352
from the clone                 slow    +6.194          +0.629
from the clone                 fast    +7.938          +0.218
=============================  ======  ==============  ============

Power (55.964 mW against 55.963), workload energy, static drop (0.506 mV),
clock spread (0.316 ns) and port skew (0.133 ns) stayed within 0.01%. The
wire length grew by 237 um and the vias by 18.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - sign-off, 31 checks judged
     - 29 pass: ``frozen``, ``equiv``, ``gatesim``, ``bench``, ``structure``,
       ``crossings``, ``clocks``, ``constrained``, ``electrical``,
       ``slack``, ``antenna``, ``routing``, ``drc``, ``lvs``, ``ir``,
       ``power``, ``goals`` and the five faults among them
   * - ``rtl``
     - open: ``2 of 8514 registers' next states differ from the RTL:
       u_regs.s_axil_rdata[1], u_regs.status_sticky``, with the three
       ``status_sticky`` bits and ``spare_76_flop`` left without a partner
   * - ``electrical``, ``record``
     - failed only on the stale pending rows of the trial on ``s1`` (the
       ports now have their buffers, and ``--record`` wrote the trial's row
       in ``runs/signoff.csv``); the rows are removed
   * - spare report, with ``used_spares.txt``
     - PASS: the three used spares accepted, every other spare tied, open
       and ``dont_touch``, 160 flops on the chains, reach 138.6 um over the
       clusters as laid out; the 158 clusters still whole reach 250.1 um,
       with 358 logic cells beyond 150 um (a figure)
   * - floorplan check on the final DEF
     - PASS
   * - scan flush on the final netlist
     - PASS, 8 chains, 8,626 flops (160 spare), 1,381 shift cycles
   * - decap report, density, feeds
     - PASS

What the spares broke
---------------------

``rtl`` pairs registers of the final netlist with those of the RTL. With
``spare_76_flop`` as a second copy of ``status_sticky[1]`` it paired none of
the three sticky bits, and ``s_axil_rdata[1]``, whose ``ctl_clk`` read now
takes the clone through ``_42217_``, lost its proof. ``equiv``, which
compares the final netlist with the synthesized one, proved all 8,477 next
states, and the bench passed on the final netlist in ``gatesim``, so the
function is kept. The project's own equivalence check, run on the trial's
netlist against the RTL, ended without an answer (exit 2, no relation found
for the clone, 12 minutes), which is no pass. Two probes on the first trial,
not released, narrow the cause:

* the clone renamed ``u_regs.status_sticky[1]$_DFF_PP0__clone`` in the DEF:
  ``frozen`` passed, since it compares cells by master and place, and
  ``rtl`` failed as before;
* spare flops as clones of ``u_geometry.u_setup.busy`` and
  ``u_geometry.u_setup.step[3]``: ``frozen`` and ``rtl`` passed.

A spare flop as a clone is therefore accepted in general, and neither its
name nor its cell is the cause. The open item is the clone of a register
that a ``ctl_clk`` register reads, and it stays in ``signoff/pending`` for
the trial configuration. The trial register was not swapped for one that
passes.

The spare report judges the reach on the clusters as laid out, which a
metal-only change cannot move, and gives the reach of the clusters still
whole as a figure: after the trial it is 250.1 um, so a second change near
clusters 45 or 76 must reach farther than the rule.

What was not run
----------------

The views were not built for the trial, so their two faults and
``views-check`` are left out of its configuration. The guard after the route
has no planted input, because the router cannot be made to add a cell on
purpose. The sign-off run was not repeated after the two stale pending rows
were removed.
