Trial of grade 125
==================

Grade 125 closes the layout at a ``clk`` period of 8 ns (architecture notes,
Release 1.7 plan). The trial built release 1.6's RTL (commit c020a13 onward,
unchanged on main at 0018698) with the grade 125 constraints, so that the
failing path classes and the power are known before any RTL change. Flow
run ``t1`` took synthesis at 8 ns, placement, the clock tree with repair at
both corners, routing and the GDS, with the release 1.6 flow and floorplan.

Synthesis at 8 ns gave 30,626 cells and 8,465 registers, against 30,714
cells at 10 ns. Its estimate of the worst slack was -2.052 ns, which the
timing-driven placement and repair recover.

Path classes
------------

``make path-classes`` lists every setup endpoint within 2.6 ns of failing at
the slow corner in ``func`` and sorts it into the plan's classes. The first
two columns are the routed release 1.6 layout (flow run ``g2``) with its
sign-off parasitics, at 10 ns and at 8 ns; they repeat the plan's table. The
trial's placed layout has placement parasitics and ideal clocks and comes
before timing repair. Its routed layout was judged with sign-off's
parasitics (sign-off run ``t1-125``).

.. code-block:: text

   class      release 1.6 at 10 ns   release 1.6 at 8 ns   t1 placed, 8 ns   t1 routed, 8 ns
   copy          41  +1.300            94  -0.700            61  +0.653         79  +0.405
   setup        109  +1.560           287  -0.440           289  -0.309        286  +0.388
   loop           9  +1.574            52  -0.426            46  +0.486         46  +0.782
   plane         23  +2.068           194  +0.068           170  +0.861        165  +0.858
   collar         1  +2.304             8  +0.303             8  +0.785          8  +0.013
   history      252  +2.337           256  +0.337           256  -0.286        256  +0.300
   addrgen        4  +2.377            73  +0.377            78  -0.547         60  +1.052
   norm           9  +2.413           151  +0.413           134  +1.038        144  +0.808

Each line gives the endpoints in the class and the worst slack in ns. The
worst paths of the trial, as the class report names them:

.. code-block:: text

   t1 placed (3_place.def at 8 ns)
   addrgen   78 -0.547  u_pass0.u_sumstore.read_parity_r3 -> u_pass0.u_addrgen.r4_tail1[2]
   setup    289 -0.309  u_geometry.u_setup.step[2] -> u_geometry.u_setup.origin[43]
   history  256 -0.286  ...g_bank[1].u_scheduler.u_sram.u_macro/A_DOUT[60] -> ...u_scheduler.capture_high[60]
   loop      46  0.486  u_pass0.g_component[0].u_runsum.tail[0][7] -> u_pass0.g_component[0].u_runsum.sum[12]
   copy      61  0.653  u_regs.g_transform[6].transform_value[0] -> u_regs.difference[23]
   collar     8  0.785  u_mbist.g_stream[1].stage_checkerboard[3] -> u_pass0.u_sumstore.g_macro[0].u_collar.fail
   norm     134  1.038  u_pass1.g_late[8].column_register[0] -> u_pass1.u_norm_chroma.partial_high[15]

   t1 routed (6_final.def at 8 ns, sign-off parasitics)
   collar     8  0.013  u_mbist.g_stream[0].stage_invert[3] -> u_pass0.u_history.g_bank[1].u_scheduler.u_collar.fail
   history  256  0.300  ...g_bank[1].u_scheduler.u_sram.u_macro/A_DOUT[62] -> ...u_scheduler.capture_high[62]
   setup    286  0.388  u_geometry.u_setup.step[3] -> u_geometry.u_setup.origin[43]
   copy      79  0.405  u_regs.g_transform[6].transform_value[1] -> u_regs.difference[23]

At placement the history read fails because the clocks are ideal, and the
macro clock lead that the tree gives it is not yet there. The address
generator's path from the sum store's parity register fails before repair
and has +1.052 ns after it, so its cause is the register's fanout rather
than logic depth. The copy, the setup steps and the loop meet after repair
and routing in this trial only because repair upsized and rebuffered them
(1,678 rebuffer cells and 1,357 hold buffers, against 1,534 and 1,296 in
release 1.6; every count is of the routed layout, the buffers of the repair
after the tree and at global route together). Each of those classes is a path that the plan fixes in the
RTL. The self-test collar, with +0.013 ns, is the worst class of the routed
trial.

Sign-off of the trial
---------------------

``signoff run signoff/mbe125.toml -D results=build/flow/t1/... --only
bench,parasitics,slack,power,goals`` passed the bench at 8 ns (726 pixels
per 1,000 cycles), the parasitics and slack in both modes at every corner,
and measured the power. The goals check failed only because the run left
out the checks that measure the outline.

.. code-block:: text

   figures: bench_pixels_per_kcycle=726 bench_cycles=67689 bench_window_start_ns=940
            bench_window_end_ns=5.4245e+05 power_mw=68.405 period_ns=8
            setup_slack_ns=0.013542 hold_slack_ns=0.055935

The workload energy was 37,042 nJ, 34 nJ above release 1.6's 37,008 nJ at
10 ns and 158 nJ inside the goal of 37,200 nJ.

Power by class
--------------

``make power-report`` on the trial's sign-off run, beside release 1.6's
(sign-off run ``g2``). The trial is the base against which each RTL change
of grade 125 gives its energy line.

.. code-block:: text

   class                               t1 cells      mW        nJ     g2 cells      mW        nJ
   SRAM macros                                8  35.108  19,011.6            8  28.090  19,014.0
   flip-flops                             8,465  19.865  10,757.0        8,465  15.938  10,788.5
   spare flops, clock gates, leaves         254   0.133      72.0          251   0.071      48.0
   clock gates                              210   0.862     467.0          210   0.689     466.7
   clock buffers, clk                     1,758   8.782   4,755.5        1,716   6.937   4,695.8
   clock buffers, ctl_clk                    93   0.172      93.0           93   0.204     138.2
   other buffers and inverters            7,517   1.767     956.9        7,465   1.377     932.0
   delay cells                              636   0.037      20.0          678   0.016      10.6
   other logic                           18,523   1.606     869.8       18,478   1.278     865.2
   fillers and decaps                   195,903   0.072      39.2      196,058   0.073      49.1
   total                                         68.405  37,042.3               54.674  37,008.2

At the same cycle count the window shrinks from 676,890 ns to 541,512 ns, so
the energy of each class is nearly that of release 1.6. The trial's spare
line (72.0 nJ, 0.133 mW) holds 24 nJ more than release 1.6's, in the spare
gates' own clock buffers (78 cells, 43.0 nJ, against 74 cells and 19.4 nJ).

Not run
-------

The trial had no whole sign-off, no DRC or LVS, and no own check beyond the
path classes and the power classes.
