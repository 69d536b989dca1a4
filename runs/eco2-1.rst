Release 1.5 by metal on the release 1.4 layout
==============================================

Release 1.5 changes the memory self-test's input stop and moves ``ID`` to
version 4 (specification, Memory self-test, Sequence, and Release 1.5). The
change starts from the routed release 1.4 layout, flow run ``s7`` (the layout
of commit 346f14c, whose clean-checkout rebuild gave the same DEF and
netlist), and rewires Metal1 to Metal5 and Via1 to Via4 to spare cells.

The deciding run is flow run ``eco2``, made by ``make eco2-layout
ECO2_BASE=build/flow/s7`` with the edit file of commit 432189e (35 s), and
judged by ``signoff run signoff/mbe_eco2.toml -D results=... -D base=...
--record -j 8`` into ``build/signoff/eco2`` (about 25 minutes, on commit
ab96d92), whose figures are the rows ``mbe_eco2`` of ``runs/signoff.csv``.
Thirty checks passed, ``faults`` failed on the clean run of one fault, and
``rebuilt``, ``levels`` and ``record`` had nothing to judge. After the fix
below, ``--only faults`` on the same layout (``eco2-faults``, commit
31889ab) passed 7 of 7. The own checks ran by ``make eco2-checks`` on the
same layout at commit 4762493.

Edits
-----

``eco/eco2_edits.tcl`` names each spare by hand, in the whole cluster
nearest to the logic it changes. Distances are Manhattan, between placement
points, on the release 1.4 layout.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - change
     - spares
     - connections
   * - input stop
     - none
     - ``_43832_`` (``a21o``, the stop flag's next value): input A1, which
       carried the pair-boundary term ``_21753_``, joins A2, the drain
       ``u_mbist.draining``
   * - parity register constant
     - ``spare_82_tielo``, 72 um from the register
     - ``input_next_odd`` D to ``spare_82_low``
   * - pair flag clear
     - ``spare_73_inv_0``, ``spare_73_inv_1``, ``spare_73_oai``, 111 um from
       the flag, 145 um from the input buffer's valid, 152 um from the stop
       flag
     - ``oai`` of the inverted stop flag, the input buffer's valid and the
       old next value ``_21748_``, inverted into the D of
       ``u_geometry.pair_valid``
   * - ``ID`` version 4
     - ``spare_86_buf``, ``inv_0``, ``inv_1``, ``nor_0``, ``nor_1``,
       ``mux``, 27 to 72 um from the read data flops, 173 um from the decode
     - the buffer takes ``_20841_`` (read address 0x00, ``_42919_``); read
       data bits 0 and 1 become the NOR of it and the inverted word bit,
       bit 2 the mux of the word bit and the decode

The stage report lists 22 touched nets (among them the three cluster tie
nets that lost spare inputs, and ``_21753_`` and ``_21751_``, which lost
their loads) and 22 nets whose wires changed, so the router drew no net
again beside them. The touched nets use Metal2 to Metal5 and Via1 to Via4:
Metal2 143 shapes, Metal3 74, Metal4 16, Metal5 10, Via1 118, Via2 86, Via3
14, Via4 10. The logic of the old pair-boundary term (``_43829_`` to
``_43831_``) stays in place with no load.

Scratch sign-offs
-----------------

Three scratch layouts of earlier edit files came first, each on ``s7`` and
judged without the bench checks, since the bench patch was not yet written.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - run
     - what failed
     - what was changed
   * - ``eco2-scratch``
     - ``constrained``: ``input_stopped/SCD`` unconstrained in both modes.
       ``electrical``: ``_24814_/X`` and ``_31846_/Y`` drive 9 pins (at
       most 8). ``goals``: ``cells_added`` 2 (at most 0)
     - The parity register's clock gate had its enable tied low, as the
       plan drew it, which left the register unclocked and the scan data
       pin behind it without an arrival. Its D is tied low instead. The
       edit decoded address 0x00 again from the address decode's terms,
       which added a load to two nets at 8. It takes the existing decode
       ``_20841_`` instead. The two ``tiehi`` cells that it used have no
       connection in the release 1.4 netlist, and sign-off counted each as
       added once connected. The stop term joins the drain, and bit 2's
       mux selects the decode itself, so no tie-high cell is used
   * - ``eco2-scratch2``
     - not judged
     - layout only, with the second fix alone
   * - ``eco2-scratch3``
     - nothing: 24 checks passed, ``goals`` erred only on the bench's
       throughput figure, which the run did not make
     - the edit file of 432189e, the one released

``equiv`` and ``rtl`` passed on the first scratch layout as well, with the
parity register's clock gated off, so the register that the patched RTL
lacks did not stop either check.

Frozen figures
--------------

=================  =====  ====
figure             value  goal
=================  =====  ====
cells_added        0      0
cells_removed      0      0
cells_resized      0      0
cells_moved        0      0
nets_rerouted      22     30
=================  =====  ====

``frozen`` passed its five items: base layers, pins, outline, TopVia1 and
TopMetal1, each with 0 changes against the DEF of ``s7``.

Slack before and after
----------------------

From sign-off's ``slack`` check, worst slack in ns, ``s7`` from its record
run ``s7-record`` and the change from ``eco2``:

=====  ======  ===========  ===========  ===========  ===========
mode   corner  setup, s7    setup, eco2  hold, s7     hold, eco2
=====  ======  ===========  ===========  ===========  ===========
func   slow    +1.487       +1.487       +0.189       +0.189
func   fast    +4.073       +4.073       +0.054       +0.054
shift  slow    +3.603       +3.603       +0.213       +0.213
shift  fast    +4.528       +4.528       +0.054       +0.054
=====  ======  ===========  ===========  ===========  ===========

The paths through the used spares, from ``make metal-eco-paths`` with
sign-off's parasitics of ``eco2`` (functional mode), worst of each group:

==============================  ======  ==============  ============
paths                           corner  setup           hold
==============================  ======  ==============  ============
pair flag clear (cluster 73)    slow    +4.591          +0.901
pair flag clear (cluster 73)    fast    +7.830          +0.319
``ID`` bits (cluster 86)        slow    +4.509          +1.040
``ID`` bits (cluster 86)        fast    +6.921          +0.211
==============================  ======  ==============  ============

The setup paths through cluster 73 start at a pass 0 bank-conflict flag and
end at the pair flag, those through cluster 86 start at ``s_axil_araddr[3]``
and end at the read data flops. ``spare_82_tielo`` drives a constant and
lies on no timed path.

=====================  ==========  ==========
figure                 ``s7``      ``eco2``
=====================  ==========  ==========
power (mW)             55.963      55.957
workload energy (nJ)   37,881      37,877
clock power (mW)       8.498       8.498
static drop (mV)       0.506       0.506
clock spread (ns)      0.316       0.316
port skew (ns)         0.133       0.133
wire length (um)       3,163,245   3,164,070
timed endpoints        36,542      36,540
=====================  ==========  ==========

The energy fell by 0.01%, and the count of timed endpoints by two, whose
cause was not traced.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - sign-off ``eco2``, 34 checks
     - 30 pass, among them ``bench`` (16 of 16), ``gatesim`` (24 of 24),
       ``mutants``, ``coverage``, ``equiv``, ``rtl``, ``frozen``,
       ``slack``, ``electrical``, ``constrained``, ``drc``, ``lvs``,
       ``ir``, ``power`` and ``goals`` (10 of 10, throughput 726). ``faults``
       erred on ``handoff_missing_nets``, whose clean run needs the flow
       run's synthesized netlist. The change's run reads the patched copy's
       netlist instead, so the project copy made for the faults lacked the
       file. The fault now names it in ``needs``, and ``eco2-faults`` passed
       7 of 7
   * - whole DRC deck, ``drc-full-eco2-scratch3``
     - 862 rules, 0 markers (``drc-full.rst``), on a GDS equal to that of
       ``eco2`` shape for shape
   * - own checks, ``make eco2-checks``
     - see below

``make eco2-checks`` on ``eco2`` gave these verdicts:

.. code-block:: text

   sim             PASS  sim: PASS, 12 runs
   xcheck          PASS  xcheck: PASS
   mbist-faults    PASS  15 passed, 0 failed
   mbist-netlist   PASS  7 passed, 0 failed
   scan-flush      PASS  scan-flush: PASS, 8 chains, 8626 flops (160 spare), 1381 shift cycles
   check-floorplan PASS  floorplan check: all passed
   reports         PASS  CELLS PASS
   views-check     PASS  VIEWS CHECK PASS
   lef-compare     PASS  LEF COMPARE PASS
   lef-compare-bad PASS  eco2-lef-compare-bad: the swapped pins are reported
   density         PASS  density: PASS
   power-report    PASS  POWER CLASSES PASS
   decap-report    PASS  DECAP PASS
   spare-report    PASS  SPARE REPORT PASS
   eco-paths       PASS  fast_1p32V_m40C PATHS spare_86_buf through hold 0.404 from s_axil_araddr[2] to u_regs.s_axil_rdata[2]$_DFF_P_/D
   eco-paths-bad   PASS  metal-eco-paths-bad: the unused spare is reported
   clock-levels    PASS  LEVELS ungated trunk        sg13g2_buf_8        43 nets, worst load slew 0.145 ns, deepest level 11
   base-check-bad  PASS  eco2-base-check-bad: the moved cell stops the change
   metal-eco-bad   PASS  metal-eco-bad: the added and the moved cell stop the stage

Two own checks failed on their first run and were mended in the stage and
its bad input, not in the layout. The spare report failed on
``spare_82_tielo``, a tie whose net now holds the parity register's D,
because the stage's used list named only spares whose pins moved. The
stage now lists a tie whose net reaches a cell outside its cluster, and
``make metal-eco-paths`` reports a used tie as a constant. ``make
metal-eco-bad`` failed because its moved spare is FIRM on the release 1.4
layout, so the database refused the move before the stage's guard could
see it. The bad input now lifts FIRM first, and the guard reports the move.
The flow run was made again with the mended stage, and its DEF and netlist
kept their digests and its GDS its shapes.

What was not run
----------------

The guard after the route has no planted input, as in release 1.4. The
release 1.4 trial configuration is retired, so its ``rtl`` item on a clone
is no longer open. No register is cloned in release 1.5.
