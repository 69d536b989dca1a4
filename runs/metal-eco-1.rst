Trial metal-only change on the release 1.4 layout
==================================================

Release 1.4 places spare cell clusters so that a later fix can go in by metal
and vias alone. The trial uses spares on a scratch copy of the first release
1.4 layout with spares, flow run ``s1``, in a change that keeps the function,
so that every check of sign-off and every own check can judge the spares
before a real change needs them. The trial is not released.

The deciding run is flow run ``metal-trial``, made by ``make metal-eco-trial
ECO_BASE=build/flow/s1`` at commit 37ccd27, and judged by ``make
metal-eco-trial-signoff ECO_BASE=build/flow/s1 TRIAL_OUT=build/signoff/trial``
(``signoff/mbe_metal_eco.toml``, 8 jobs, 28 minutes): **SIGNOFF FAIL** on
``rtl``, ``electrical`` and ``record``, with the other 28 checks passing.
The stage itself took about 25 seconds, of which the detailed route took
one.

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
     - ``spare_37_inv_0``, ``spare_37_inv_1``, 11.8 um from
       ``u_pass0.u_history.g_bank[0].u_scheduler.access_data[48]``
     - ``_35990_/Y`` drives ``spare_37_inv_0/A``, new nets
       ``eco_trial_inverted`` and ``eco_trial_data`` take the pair to the
       register's D
   * - clone of an ungated register
     - ``spare_76_flop``, 18.6 um from ``u_regs.status_sticky[1]``
     - the clone's D joins ``net15633`` (the original's D), and its Q net
       ``spare_76_flop_Q_scan`` takes ``_42112_/A``, one of the original's two
       functional loads. The original's Q net ``u_regs.status_sticky[1]``
       keeps ``_42543_/A1`` and its scan link

``u_regs.status_sticky[1]`` and ``spare_76_flop`` hang on the same ungated
leaf ``clknet_leaf_81_clk``, and their resets are leaves of the core reset
tree under ``_02007_``, so the clone resets to 0 as the original does. Both
keep their own scan links, so the clone stays on its chain, ahead of
``u_regs.status_clear_seen[1]``.

Eight nets were rerouted: the six above and ``spare_37_low`` and
``spare_76_low``, which lost the spares' inputs. The touched nets use Metal2
to Metal5 with Via1 to Via4, and Metal1 only in the enclosures of Via1
(stage report: Metal2 78 shapes, Metal3 27, Metal4 3, Metal5 1, Via1 62,
Via2 38, Via3 4, Via4 2). No other net got new wires.

Frozen figures
--------------

The ``[frozen]`` table starts from the DEF of ``s1`` and keeps the base
layers, pins, outline and the layers TopVia1 and TopMetal1. A listed layer is
compared wire by wire, so it names the layers that the change must leave, not
those it may use. With Metal1 to TopMetal1 and their vias listed, the check
failed on the nine layers from Metal1 to Metal5 (sign-off run
``dev1-frozen``, ``--only frozen``, on an earlier run of the same edits).

=================  =====  ====
figure             value  goal
=================  =====  ====
cells_added        0      0
cells_removed      0      0
cells_resized      0      0
cells_moved        0      0
nets_rerouted      8      20
=================  =====  ====

Slack before and after
----------------------

From sign-off's ``slack`` check, worst slack in ns, ``s1`` from the sign-off
run of the release layout and ``metal-trial`` from ``build/signoff/trial``:

=====  ======  ===========  ===========  ===========  ===========
mode   corner  setup, s1    setup,       hold, s1     hold,
                            trial                     trial
=====  ======  ===========  ===========  ===========  ===========
func   slow    +1.139       +1.139       +0.223       +0.223
func   fast    +4.131       +4.131       +0.064       +0.064
shift  slow    +3.901       +3.901       +0.223       +0.223
shift  fast    +4.600       +4.600       +0.064       +0.064
=====  ======  ===========  ===========  ===========  ===========

The paths through the used spares, from ``make metal-eco-paths`` with
sign-off's parasitics of the trial (functional mode):

=============================  =====================  ==============  ============
paths                          corner                 setup           hold
=============================  =====================  ==============  ============
through the inverter pair      slow                   +5.507          +0.956
through the inverter pair      fast                   +8.145          +0.346
into the clone                 slow                   +5.295          +1.487
into the clone                 fast                   +7.944          +0.407
from the clone                 slow                   +6.412          +0.494
from the clone                 fast                   +8.027          +0.171
=============================  =====================  ==============  ============

Power (55.820 mW), workload energy (37,784 nJ), static drop (0.547 mV),
clock skew (0.331 ns) and port skew (0.161 ns) moved by less than 0.1%. The
wire length grew by 99 um and the vias by 15.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - sign-off, 31 checks judged
     - 28 pass. ``frozen``, ``equiv``, ``gatesim``, ``structure``,
       ``crossings``, ``clocks``, ``constrained``, ``antenna``, ``routing``,
       ``drc``, ``lvs``, ``ir``, ``goals`` and the five faults pass
   * - ``rtl``
     - FAIL: ``2 of 8514 registers' next states differ from the RTL:
       u_regs.s_axil_rdata[1], u_regs.status_sticky``, with the three
       ``status_sticky`` bits and ``spare_76_flop`` left without a partner
   * - ``electrical``
     - FAIL: ``2 ports meet logic with no buffer or pad between: ctl_rst_n,
       s_axis_tvalid``, the same as on the sign-off run of ``s1``, so it
       comes from the release layout, not from the trial
   * - ``record``
     - ERROR: ``runs/signoff.csv`` has no row for ``mbe_metal_eco``
   * - spare report
     - not run on this line: ``make spare-report`` does not exist here yet,
       and ``make metal-eco-trial-checks`` lists it as FAIL
   * - floorplan check on the final DEF
     - PASS, 8 chains, 8,583 scan flops, none without scan
   * - scan flush on the final netlist
     - PASS, 8 chains, 8,583 flops, 1,374 shift cycles
   * - decap report
     - PASS, 94,359 decap cells
   * - density
     - PASS
   * - feeds
     - PASS, equal to ``signoff/mbe_feeds.toml``

What the spares broke
---------------------

``rtl`` pairs registers of the final netlist with those of the RTL. With
``spare_76_flop`` as a second copy of ``status_sticky[1]`` it paired none of
the three sticky bits, and ``s_axil_rdata[1]``, which now reads the clone
through ``_42112_``, lost its proof. ``equiv``, which compares the final
netlist with the synthesized one, proved all 8,477 next states, and the bench
passed on the final netlist in ``gatesim``, so the function is kept. Two
probes, not released, narrow the cause:

* ``trial-rename``: the same layout with the clone renamed
  ``u_regs.status_sticky[1]$_DFF_PP0__clone`` in the DEF. ``frozen`` passed,
  since it compares cells by master and place, and ``rtl`` failed as before.
* ``clone-probe``: spare flops as clones of ``u_geometry.u_setup.busy``
  (a scalar, whose moved loads carry its own feedback) and
  ``u_geometry.u_setup.step[3]`` (one bit of a vector). ``frozen`` and
  ``rtl`` passed.

A spare flop as a clone is therefore accepted in general, and neither its
name nor its cell is the cause. The miss stays listed in ``signoff/pending``
for the trial configuration, beside the inherited ``electrical`` miss and
the missing record. The rows were added after this run, which was not
repeated with them.

The spare report (``scripts/spare_report.py`` of commit 2683c49, not yet on
this line) was run by hand on the final DEF with ``used_spares.txt``. It
accepts the used list and every other item, and fails the reach: it counts
only whole clusters, so clusters 37 and 76 drop out, the largest register
distance grows from 146.8 um on ``s1`` to 252.8 um
(``u_regs.g_transform[8].transform_value[1]`` to cluster 105), and 384 logic
cells lie beyond 150 um against 22 on ``s1``. The 22 of ``s1`` are tree and
repair buffers placed after the spares. Any first use of a spare fails that
item, so it judges the release layout only.

What was not run
----------------

The views were not built for the trial, so their two faults and
``views-check`` are left out of its configuration. The guard after the route
has no planted input, because the router cannot be made to add a cell on
purpose. The run was not recorded with ``--record``. The trial starts from
``s1``, and a trial on the final release layout is made by the same targets
with its flow run as ``ECO_BASE``.
