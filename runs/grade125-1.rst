Layout of grade 125
===================

The release 1.7 layout is closed at a ``clk`` period of 8 ns and judged by
both configurations, ``signoff/mbe.toml`` at 10 ns and ``signoff/mbe125.toml``
at 8 ns. It carries the six RTL changes that the trial called for
(``runs/trial-125.rst``), each named in its commit with the trial line
behind it. The flow, floorplan, spare clusters, spare groups, decap and grid
are those of release 1.6, with two changes that the runs below called for.

Placement
---------

The fixed RTL synthesized at 8 ns to 30,345 cells and 8,564 registers. Its
placed layout, with placement parasitics and ideal clocks, before repair
(``make path-classes`` on ``3_place.def`` of run ``m3``):

.. code-block:: text

   class      endpoints    worst  start -> end
   history          256   -0.285  ...g_bank[0].u_scheduler.u_sram.u_macro/A_DOUT[43] -> ...u_scheduler.capture[43]
   sumstore         298    0.258  ...g_macro[0].u_sram.u_macro/A_DOUT[52] -> ...g_macro[0].capture_register[52]
   setup            203    0.383  u_geometry.u_setup.clear_row -> u_geometry.u_setup.origin[83]
   collar             8    0.450  u_pass1.u_pair.odd_valid -> u_pass1.u_sumstore.g_macro[1].u_collar.fail
   norm             120    0.462  u_pass1.g_component[2].u_runsum.sum[2] -> u_pass1.u_norm_chroma.partial_low[11]
   plane             95    0.684  u_geometry.g_length[0].u_plane.line_value[0] -> u_geometry.g_length[0].u_plane.value[39]
   addrgen           46    0.993  u_pass1.g_pixel[3].phase_register[2] -> u_pass1.u_addrgen.r4_tail1[2]
   loop              30    0.998  u_pass1.g_component[2].u_runsum.sum[2] -> u_pass1.g_component[2].u_runsum.sum[12]

The copy class has left the list, since no copy path lies within 2.6 ns of
the period. The worst placed path is the history read at -0.285 ns, which
fails only with ideal clocks: the macro clock lead that the tree gives the
SRAMs is not there yet. Every other class is positive, so placed timing is
within 4% of the period, and the layout went on to the tree and routing.

Runs
----

Run ``m1`` (RTL with the copy change alone) reached the GDS and sign-off in
both grades. Two checks failed:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ctl_rst_n
   FAIL  slack        35 of 36 items passed            (signoff/mbe125.toml)
           fail setup/func/slow_1p08V_125C: -0.032828 ns, u_mbist.g_stream[0].stage_invert[3]$_DFF_P_/Q
           to u_pass0.u_history.g_bank[1].u_scheduler.u_collar.fail$_DFF_PP0_/D

The repair that follows the clock tree removed a rebuffer that had stood
between ``ctl_rst_n`` and its synchronizer, so the port met a flip-flop
directly. The flow now runs its port-buffer check again after that repair.
The collar path ran through an ``sg13g2_a21o_1`` with 176 fF and 1.11 ns of
slew and an ``sg13g2_nor3_1`` with 69 fF, cells that repair had left small.
The flow's own extraction read the same layout at +0.420 ns, and the trial's
at +0.300 ns where sign-off read +0.014 ns: the nominal extraction reads 0.3
to 0.45 ns better than sign-off's maximum RC at 8 ns. Repair after the tree
now aims 0.3 ns above zero slack (``SETUP_SLACK_MARGIN``).

Run ``m2`` (all six changes) put 28 input port buffers back after repair,
and sign-off's extraction failed on 56 nets, because the new buffers and
their nets were named after the ports with a bus bit's brackets:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 56 of 39911 loaded nets have no or partial parasitics
           (unrouted or open?): s_axis_tdata[0], s_axis_tdata[11], ...

The port buffers are now named without brackets. Run ``m3`` is ``m2`` with
that name alone changed, and gave the same flow figures.

Sign-off of m3
--------------

Both configurations passed 30 checks and failed only ``record``, whose file
held no row of this layout (``mbe125`` none at all). The record runs
``m3-record`` and ``m3-125-record`` took the rows with ``--record``.

.. code-block:: text

   SIGNOFF FAIL mbe (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL mbe125 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels
   mbe     power_mw=54.061 period_ns=10 setup_slack_ns=2.3193 hold_slack_ns=0.063924
   mbe125  power_mw=67.555 period_ns=8 setup_slack_ns=0.31931 hold_slack_ns=0.063924

.. code-block:: text

   figure                          t1 (trial)   m1 (copy)   m3 (release 1.7)   g2 (release 1.6)
   clk period                      8 ns         8 ns        8 ns / 10 ns       10 ns
   setup, func, slow               +0.014       -0.033      +0.319 / +2.319    +1.300
   hold, fast                      +0.056       -           +0.064             +0.039
   workload energy, 8 ns (nJ)      37,042       36,775      36,582             -
   workload energy, 10 ns (nJ)     -            36,786      36,594             37,008
   energy with access counts (nJ)  -            -           40,580 / 40,592    41,004
   synthesized cells               30,626       30,785      30,345             30,714
   placed cells                    41,417       41,660      41,383             41,333
   hold buffers                    1,357        1,589       1,444              1,296

Every hold buffer count is of the routed layout: the buffers of the repair
after the tree and of the repair at global route, which are all the cells
whose names begin with ``hold``. Release 1.6 had 973 after the tree and
1,296 in all (run ``g2`` built again from commit 5346e2b). An earlier
version of this table and of the trial record gave release 1.6's count
after the tree, 973, beside the routed counts of the other runs.

The energies of ``m1`` are the sums of its power tables, since its runs
were stopped after the power check. The copy change took 267 nJ from the
trial's 37,042 nJ at 8 ns, and the five other changes took 193 nJ more
together. Those five were not laid out one at a time, so they have one
energy line between them. The flip-flops and clock buffers of ``m3`` at
8 ns draw 19.63 and 9.40 mW (sign-off's groups), against 19.89 and 9.93 mW
in the trial, with 99 more registers.

Routed classes at 8 ns
----------------------

``make path-classes`` at 8 ns on the routed ``m3`` with the parasitics of
sign-off run ``m3-125``, beside the trial's routed classes:

.. code-block:: text

   class      m3 endpoints  worst    t1 endpoints  worst   m3 worst path
   history          256    +0.319        256    +0.300   ...g_bank[1].u_scheduler.u_sram.u_macro/A_DOUT[60] -> ...capture_high[60]
   setup            190    +0.710        286    +0.388   u_geometry.u_setup.add_line -> u_geometry.u_setup.origin[39]
   plane            100    +0.795        165    +0.858   u_geometry.g_length[1].u_plane.line_value[0] -> ...u_plane.value[41]
   collar             8    +0.945          8    +0.013   u_mbist.g_stream[1].stage_invert[3] -> ...g_macro[0].u_collar.fail
   loop              11    +1.103         46    +0.782   ...u_runsum.word_select0[3] -> ...u_runsum.sum[12]
   addrgen           45    +1.114         60    +1.052   u_pass1.g_pixel[3].phase_register[1] -> u_pass1.u_addrgen.r4_tail1[2]
   norm             119    +1.275        144    +0.808   u_pass0.g_length[8].length_register[2] -> ...partial_low[11]
   copy               -         -         79    +0.405   none within 2.6 ns

The history read now sets the grade, as the plan expected: the read access
and the capture flop's setup leave +0.319 ns with the macro clock lead of
release 1.6, which is kept. ``pipe_hold`` reaches the SRAM enables with
+2.692 ns at 8 ns (hand-off report). The loop class holds the word tails'
select and the one add, and its worst path starts at a word select, no longer
at a tail register.

Not run
-------

The whole DRC deck, with the extra rules, ran on ``m3`` after this record
with no marker (``drc-full.rst``). The scratch metal change of release 1.6 was not repeated on this layout.
