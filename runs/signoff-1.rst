First whole sign-off run
========================

The first whole run of ``signoff run signoff/mbe.toml`` (``full-1``) judged
the routed layout of flow run ``r9`` (commit 7a0af26 with the clock-tree and
routing scripts not yet committed). Because the flow rebuilds a run folder in
place, the DEF, GDS, netlists and placement log were first copied to
``build/signoff/layout-1`` from run ``r8``, whose DEF was identical to
``r9``'s, and the run was given that folder with
``-D results=build/signoff/layout-1``. It took 16 minutes on
8 cores, with the kit's extra DRC rules left out (``[decks] extra_rules =
false``, about 39,000 cells).

.. code-block:: text

   SIGNOFF FAIL mbe (not signed off): 20 passed; failed: gatesim, equiv, rtl,
   structure, crossings, power, ir, drc, parasitics; open: record;
   not applicable: frozen, rebuilt, levels, faults

Timing, electrical limits, clocks, routing, antennas, the grid, LVS, the
bench, coverage, mutants and the throughput goal pass. Setup slack is
+1.748 ns (``func``, slow corner) and hold slack +0.080 ns (fast corner), the
clock skew over the registers is 0.326 ns and the clock slew 62.5 ps.

Final netlist that no check can read
------------------------------------

Seven checks stop at the same line of the netlist that the command writes from
the DEF:

.. code-block:: text

   ERROR run: yosys exited with 1: layout/final.v:123596: ERROR: Cannot add cell
   `\scan_en_tree_1_0' because a signal with the same name was already created

The enable-tree script of the placement step names every buffer of the
``scan_en`` and ``test_mode`` trees and the net that it drives alike
(``scan_en_tree_1_0`` and so on, 1,249 in all). Verilog keeps instances and
nets in one name space, so gatesim (final netlist), equiv, rtl, structure,
crossings, power and ir all fail to read it. The same clash leaves the 1,248
``scan_en`` tree nets without parasitics at every corner:

.. code-block:: text

   fail slow_1p08V_125C: 1248 of 39349 loaded nets have no or partial parasitics
   (unrouted or open?): scan_en_tree_1_0, scan_en_tree_1_1, ...

The fix is a net name of its own for each new tree net in
``flow/enable_tree.tcl``. To see what lies behind the clash, the same checks
were run (``build/signoff/diag-1``) on a copy of the DEF in which only those
1,249 net names carry a suffix. The rename changes no shape or connection,
but this copy is not the deliverable, so its results stand as the expected
outcome once the flow is fixed, not as sign-off figures:

============  ============================================================
check         copy with renamed tree nets
============  ============================================================
parasitics    pass, every loaded net annotated
gatesim       pass, 12 runs on the synthesized and the final netlist
equiv         pass, 8,529 of 8,529 registers proved
power         pass, 63.9 mW on the workload at the typical corner
ir            pass, 0.064 % on VDD (0.77 mV), 0.081 % on VSS (0.98 mV)
structure     fail, then pass after two ``[[allow]]`` entries (below)
crossings     fail, then pass after the shift-mode entry was removed
rtl           fail, 3,841 of 8,375 registers differ from the RTL
============  ============================================================

Structure listed the output bits ``m_axis_tdata[31:30]`` as constant and 11
inputs as unread: ``s_axis_tdata[31:30]``, ``s_axil_wdata[31:24]`` and
``s_axil_wstrb[3]``. The specification leaves all of them without function,
so they are now listed under ``[[allow]]`` with that reason. Crossings failed
the ``[[crossing]]`` entry for the resets in shift mode, because the command
searches no crossing in a mode that only shifts the chains. The entry was
removed. A run of both checks on the copy then passed (``diag-2``).

The rtl check on the copy found 3,841 registers whose next state differs from
the RTL and 9 SRAM enable and write inputs of the running-sum stores, with 214
RTL registers and 164 netlist registers without a partner
(``rtl/points.txt``), most of them in the running sums, the histories and the
normalizers. Equiv proves the final netlist equal to the synthesized one, and
the flow's own equivalence check proved the placed netlist of run ``main``
equal to the RTL, which points to the way the command pairs the synthesized
registers with the RTL's rather than to the layout. The cause is not found
yet, and the item is open for synthesis.

DRC beside the SRAMs
--------------------

.. code-block:: text

   fail rule/NBL.c: 72 of '5.3.NBL.c : Min. PWell width between nBuLay regions
     (different net) is 3.2 um' at (2257.79, 990.85), (39.71, 990.85), ...
   fail rule/NBL.d: 577 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell
     (different net) is 2.2 um' at (824.60, 650.16), (3042.68, 650.16), ...
   fail rule/NW.b1: 401 of '5.1.NW.b1 : Min. PWell width between NWell regions
     (different net) is 1.8 um' at (3042.68, 650.16), (824.60, 650.16), ...

Every marker lies on the east or west edge of one of the eight SRAMs, none on
the pin edges. The rows are cut only 0.48 um from the macros in x
(``cut_rows -halo_width_x 0.48``), so fill cells and some logic stand 0.6 um
from the macro outline, inside the wells' spacing to the macros' nBuLay. The
next floorplan should cut the rows at least 3.2 um from the east and west
edges of each macro, which takes no routing resource, and the deck should be
run again. The front-end and back-end rules found nothing, and LVS passed with
the SRAMs as black boxes.

Settings proved by this run
---------------------------

* No ``[[timing.macro_pin]]`` entry is needed. The command reads the SRAM views
  with the A_DOUT capacitance limit as 0.064 pF, and the worst A_DOUT load is
  23.9 fF at the slow corner.
* The power window is given by the figures that the workload prints,
  ``window_start_ns`` and ``window_end_ns`` (1,175 to 678,065 ns).
* The feed points (``signoff/mbe_feeds.toml``) stand for TopMetal2 straps of
  each supply every 150 um, 451 points on VDD and 410 on VSS.

Own checks on the same layout
-----------------------------

=============================  ======  ================================================
check                          result  figures
=============================  ======  ================================================
hand-off report                pass    ``pipe_hold`` depth 9, +4.107 ns (``func``)
clock report                   pass    register skew 0.326 ns, with SRAM clock pins
                                       1.283 ns (slow corner)
scan shift, final netlist      pass    8 chains, 8,529 flops, 1,367 shift cycles
four-state reset               pass    128 of 128 output pixels
floorplan check, r8 placement  pass    80 items
=============================  ======  ================================================

The hand-off and clock reports read the parasitics of this run
(``build/signoff/full-1/parasitics``).

Placement against the routed layout
-----------------------------------

======================================  ================  ================
figure                                  ``main`` placed   r9 routed
======================================  ================  ================
worst setup slack, slow (ns)            +1.597 ideal      +1.748
worst hold slack, fast (ns)             -0.29 ideal       +0.080
standard cells                          35,454            38,795
cell area (um2)                         792,846           834,256
utilization with macros                 52.2 %            53.1 %
``pipe_hold`` tree depth, slack (ns)    6, +3.45          9, +4.11
======================================  ================  ================

The hold enable's tree is 9 levels deep in ``r9``, against the 6 that the
architecture's budget allows, but its slack grew by 0.66 ns over placement.
The later routed layout of run ``main`` has 6 levels and +4.45 ns with nominal
extraction (``make reports``).

Not checked in this run: the kit's extra DRC rules and density, the insides
of the SRAMs, power and IR on the layout itself, and the ``scan_en`` tree with
its wires, whose nets carried no parasitics. The mutant check passed with
three survivors (the never-reset conflict flag of one bank scheduler and two
terms of pass 1's pair stage), each of which still needs a better test.

Every miss stands in ``signoff/pending`` with its figure. The next layout
needs distinct names for the tree nets and rows cut at least 3.2 um from the
east and west edges of the SRAMs, and then a second whole run.
