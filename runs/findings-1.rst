Findings on the release 1.8 layout
==================================

Three figures of release 1.8 (flow run ``m13``, commit 131f368) were taken
again after its sign-off: the branch corrections that the layout yields, the
hold cells at the input ports against release 1.7 (flow run ``m3``), and the
minimum period of the slow Liberty view. Timing is taken at 8 ns
(``MBE_CLK_PERIOD=8``, 16 ns on ``ctl_clk``) with the parasitics of the grade
125 sign-off runs ``m13-125`` and ``m3-125``, at the fast corner for hold and
the slow corner for setup. No layout was changed.

Branch corrections of m13
-------------------------

``make balance-corrections FLOW_RUN=m13`` on the branch tables of ``m13``
with the ``m13-125`` parasitics (232 branches at each corner) wrote the
corrections that the layout yields. ``make corrections-compare`` holds them
against ``flow/balance_corrections.txt``, the corrections of run ``m12`` that
built ``m13``. Both files name the same 236 entries.

.. code-block:: text

   u_pass0.u_sumstore.g_macro[0].u_capture_gate.u_cell             +0.036   +0.010   -0.026
   u_pass0.u_history.g_bank[1].u_scheduler.u_capture_gate.u_cell   +0.046   +0.028   -0.018
   u_pass1.g_pixel[7].u_line_gate.u_cell                           -0.046   -0.063   -0.017
   ctl_clk.slow                                                    -0.024   -0.025   -0.001
   ctl_clk.fast                                                    +0.009   +0.006   -0.003

   LARGEST -0.026 ns at u_pass0.u_sumstore.g_macro[0].u_capture_gate.u_cell
   OVER 1 of 236 branches differ by more than 0.025 ns
   FAIL 1 branches beyond 0.025 ns, 0 in one file only

One branch of 236 lies beyond 0.025 ns, the capture branch of pass 0's first
sum store macro, by 0.001 ns. The changes average 0.004 ns in size, and 22
branches move by more than 0.010 ns, 6 by more than 0.015 ns. By the bar of
0.025 ns a branch the loop of release 1.8 has not converged at ``m13``.
Release 1.8 has no target on this figure, and its layout stays as signed off.

Hold cells at the input ports
-----------------------------

``make port-trace`` gives the worst hold path from an input port into every
input port endpoint of the hold list of each layout, with the hold cells on
it, and the paths from ``s_axil_araddr[7]`` and ``s_axil_awaddr[7]`` at the
slow corner (``PORT_TRACE_CORNER=slow_1p08V_125C``).

The port delays count from the clock arrival of the register nearest each
clock's mean. The delay cells at the root of ``ctl_clk`` moved its registers
and its port reference together:

=======================================  =========  =========  =========  =========
figure (ns)                              ``m3``     ``m13``    ``m3``     ``m13``
                                         slow       slow       fast       fast
=======================================  =========  =========  =========  =========
``clk`` register mean                    2.098      2.070      0.901      0.907
``clk`` port reference                   2.203      2.174      0.856      0.861
``ctl_clk`` register mean                1.394      2.059      0.642      0.930
``ctl_clk`` port reference               1.464      2.162      0.609      0.883
=======================================  =========  =========  =========  =========

The references are the late arrival at the slow corner and the early one at
the fast corner, as setup and hold use them. The AXI4-Lite input delays moved
0.698 ns later at the slow corner and 0.274 ns at the fast corner, with the
``ctl_clk`` registers, so the AXI4-Lite budgets did not move. The only cost
of the root cells on these paths is their derate, because the timer gives a
port path no common clock path with its capture register: 0.07 ns of setup
at the slow corner (``ctl_clk_delay_0`` 0.583 ns late against 0.527 ns early).

The hold repair saw the ports as sign-off does. The flow writes the reference
pins that it chose after the tree into its stage constraints
(``u_pass0.u_pair.odd_pixel[24]$_DFF_P_/CLK`` and
``u_regs.g_transform[5].transform_value[16]$_DFF_PP0_/CLK`` in ``m13``). With
them, the final layout of ``m13`` at the fast corner gives every ``clk`` port
path 0.006 to 0.007 ns less hold slack than sign-off's constraints and every
``ctl_clk`` port path 0.004 ns more (``m3``: 0.027 to 0.028 ns less and 0.003
to 0.004 ns more). The router's timer reads the same constraints on ``m13`` to
within 0.002 ns (``u_input_skid.spare_data[30]`` +0.0995 against +0.1000 ns).
Both layouts were repaired against the flow's hold margin of 0.1 ns.

=======================================  =====================  =====================
hold list, input ports                   ``m3``                 ``m13``
=======================================  =====================  =====================
endpoints (input stream, AXI4-Lite)      43 (39, 4)             60 (53, 7)
cells reaching them                      40                     66
counted under the cause                  24                     63
by cell                                  17 dlygate4sd3,        43 buf_1,
                                         15 dlygate4sd2,        15 dlygate4sd1,
                                         1 dlygate4sd1,         8 dlygate4sd2
                                         6 buf_1, 1 buf_2
placed by the tree step's repair         35                     41
worst slack                              +0.131                 +0.100
input skid registers reached, any cause  68                     55
cells reaching them, any cause           41                     58
=======================================  =====================  =====================

The increase lies on the input stream, from ``s_axis_tdata`` and
``s_axis_tuser`` into ``u_input_skid.out_data`` and ``spare_data``. Counted
over every cause, the hold cells there grew from 41 to 58, and much of the
rise from 24 to 63 comes from the split by cause. ``m3`` was repaired with
one large delay cell on each port net ahead of the split into ``out_data``
and ``spare_data`` (``hold16846``, a dlygate4sd3, reaches both
``out_data[12]`` and ``spare_data[12]``). That delay made the path from
``spare_data`` the worst into 27 ``out_data`` registers, which the hold list
of ``m3`` therefore counts, with their cells, under ``clk`` to ``clk``.
``m13`` was repaired with small cells on each branch, 25 of its 66 after
global routing, and its port paths stay the worst.

The hold need of these registers fell. They are clocked 0.088 to 0.117 ns
after the ``clk`` reference in ``m3`` (with the derate) and 0.064 to
0.091 ns after it in ``m13``. The worst port path less the delay of its own
hold cells keeps +0.007 to +0.139 ns in ``m3`` (36 endpoints, mean +0.055)
and +0.029 to +0.156 ns in ``m13`` (53 endpoints, mean +0.074). ``m3`` ended
well above the margin (+0.140 to +0.305 ns), ``m13`` at +0.100 to
+0.215 ns. The hold cells on the worst port paths add up to 6.50 ns of delay
at the fast corner in ``m3`` and 3.89 ns in ``m13``. On the AXI4-Lite ports,
two of the seven endpoints of ``m13`` (``shadow_height[2]`` and
``g_transform[5].transform_value[2]``) share their three cells with the new
``clk`` to ``ctl_clk`` repair.

The read setup did fall, for another reason. The +1.702 ns of release 1.7 in
the integration notes is the path from ``s_axil_awaddr[7]`` to a transform
register. The same paths in both layouts:

=================================================  ==========  ==========
worst setup path, slow corner (ns)                 ``m3``      ``m13``
=================================================  ==========  ==========
``s_axil_awaddr[7]`` to a register                 +1.702      +1.089
``s_axil_araddr[7]`` to ``s_axil_rdata[14]``       +2.013      +0.741
``s_axil_araddr[7]`` to a register                 +1.860      +0.741
=================================================  ==========  ==========

.. code-block:: text

   m13  13.1617  v input external delay
        15.4538  ^ _41977_/Y (sg13g2_inv_1)
        16.0528  ^ hold16637/X (sg13g2_dlygate4sd3_1)
        16.1709  ^ hold17095/X (sg13g2_buf_1)
        16.2776  ^ hold17269/X (sg13g2_buf_1)
        16.2779    data arrival time
         0.7413    slack (MET)

Of the 1.272 ns lost to ``s_axil_rdata[14]``, 0.823 ns are the three hold
cells at its D pin, 0.407 ns the read decode and 0.063 ns the clocks, less
0.022 ns of setup time. The hold list puts ``s_axil_rdata[14]`` under
``clk`` to ``ctl_clk`` (+0.176 ns at the fast corner). ``m13`` has 76 such
endpoints and ``m3`` none, because ``ctl_clk`` no longer runs 0.26 ns ahead
of ``clk`` at the fast corner. The setup of the AXI4-Lite paths pays
for that crossing repair, as the release 1.8 plan expected. The decode is
slower because setup repair left it weakly driven (``_41697_`` a
``nor2b_1`` in place of ``m3``'s ``nor2b_2``, and ``_41723_`` driving
0.029 pF at a slew of 0.44 ns without ``m3``'s rebuffer), since the path kept
more than the flow's 0.3 ns setup margin.

Neither change is a fault of the flow or of its constraints. The count of
input port hold cells follows from where the repair placed its cells and how
the hold list splits them by cause, and the read setup from the crossing
repair that balancing ``ctl_clk`` to ``clk`` calls for. The dlygate4sd3 cells
that hold repair chose on ``s_axil_rdata`` give about 0.6 ns at the slow
corner each, so a repair that preferred buffers there would give setup back,
but no script that release 1.8 runs was changed.

Minimum period of the slow Liberty view
---------------------------------------

The 7.681 ns and 8.365 ns of release 1.7 are the ``minimum_period`` arcs of
the ``clk`` and ``ctl_clk`` pins of the slow view of ``m3`` (7.68078 and
8.36505), rounded. No script in the history took them, and no run record names
them. ``make liberty-period`` reads every clock pin's arc and gives the same
figures on that view. On the slow view of ``m13`` (``views/mbe_slow.lib``,
sha256 eea21913..., equal to the view of the clean-checkout release build):

.. code-block:: text

   PERIOD mbe clk 7.571 ns (rise 7.57059, fall 7.57059)
   PERIOD mbe ctl_clk 8.357 ns (rise 8.35702, fall 8.35702)

Not checked
-----------

The repair's own view at the tree step and after global routing (placement and
global route parasitics) was not reproduced, only the constraints that it
wrote, on the final layout. The flow's constraints at the fast corner were
read by ``make port-trace`` with ``PORT_TRACE_SDC`` naming a copy of the final
SDC in which the driving cell lines name the fast library in place of the slow
one, because the session loads only the fast library. The corrections that
``m3`` and ``m12`` yield were not compared.
