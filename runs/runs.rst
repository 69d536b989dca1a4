Runs
====

One row per run that reached a stage worth recording. Slack is in ns at the
slow corner for setup and the fast corner for hold, with ideal clocks before
the clock tree. Overflow is the global router's, first pass to last. Area is
the standard-cell area in um2, filler cells aside. DRC counts the detailed
router's violations. Run names are reused from one release to the next
(``s1`` of release 1.4 is not ``s1`` of release 1.3), and the commit tells
them apart. The rows after ``e1`` are those of release 1.4, those from
``eco2-scratch`` on of release 1.5, those from ``g1`` on of release 1.6, and those from ``t1`` on of
release 1.7, built at 8 ns, and those from ``m4`` on of release 1.8, on
release 1.7's placement (same DEF at ``3_place``). The rows from ``c0`` on
are the compact derivative of release 1.9, at 10 ns in its own outline
(``compact-1.rst``): ``c`` runs placed at density 0.60, ``p`` runs at 0.70.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r3
     - RTL of 22:36, not committed
     - detailed placement
     - +0.598
     - 0
     - not read
     - 1,776 to 0
     - not routed
     - 791,797
     - ``place-main.rst``
   * - r4
     - RTL of 22:36, not committed
     - detailed placement
     - +1.585
     - 0
     - -0.29
     - 1,633 to 2
     - not routed
     - 792,486
     - ``place-main.rst``
   * - r6
     - RTL of 23:09, not committed
     - detailed placement
     - +1.597
     - 0
     - not read
     - 962 to 0
     - not routed
     - 792,846
     - ``place-main.rst``
   * - r7
     - as r6, no placement regions
     - detailed placement
     - +1.518
     - 0
     - not read
     - 1,241 to 0
     - not routed
     - not read
     - ``place-main.rst``
   * - main
     - fb2d38b
     - detailed placement
     - +1.597
     - 0
     - -0.29
     - 962 to 0
     - not routed
     - 792,846
     - ``place-main.rst``
   * - r8
     - b854b36, tree and route scripts not committed
     - GDS
     - +1.81
     - 0
     - +0.08
     - 1,102 to 1
     - 0
     - 833,258
     - ``route-main.rst``
   * - r9
     - 7a0af26, scripts not committed
     - GDS
     - +1.77
     - 0
     - +0.08
     - 1,174 to 1
     - 0
     - 834,256
     - ``route-main.rst``
   * - r10
     - as r9, metal fill
     - GDS
     - +1.75
     - 0
     - +0.07
     - 1,174 to 1
     - 0
     - 834,256
     - ``route-main.rst``
   * - r11
     - as main, SRAM clocks without lead
     - clock trees
     - +1.42
     - 0
     - +0.10
     - not routed
     - not routed
     - 835,499
     - ``cts-sram-clock.rst``
   * - r12
     - as r9, tree arguments moved
     - GDS
     - +1.77
     - 0
     - +0.08
     - 1,174 to 1
     - 0
     - 834,256
     - ``route-main.rst``
   * - r13
     - as r12, SRAM grid starts with VDD
     - GDS
     - +1.93
     - 0
     - +0.07
     - 984 to 0
     - 0
     - 834,472
     - ``route-main.rst``
   * - r15
     - 3a807a7, scripts not committed, hold margin 0.15
     - GDS
     - +1.98
     - 0
     - +0.03
     - 1,515 to 0
     - 0
     - 856,687
     - ``route-main.rst``
   * - r16
     - as r15, hold margin 0.1, hold repair after routing at 0.1
     - GDS
     - +1.94
     - 0
     - +0.11
     - 1,525 to 1
     - 0
     - 855,742
     - ``route-main.rst``
   * - main
     - as r16, hold repair after routing at 0.05
     - GDS
     - +1.94 (sign-off +1.943)
     - 0
     - +0.10 (sign-off +0.088)
     - 1,525 to 1
     - 0
     - 846,577
     - ``route-main.rst``, ``cts-sram-clock.rst``
   * - sign-off ``full-1``
     - layout of r9
     - whole sign-off, FAIL
     - +1.748
     - 0
     - +0.080
     - as r9
     - 0 (deck: 1,050)
     - 834,256
     - ``signoff-1.rst``
   * - sign-off ``full-2``
     - layout of main, commit 3a807a7 with the routing scripts of e30c8e8
     - whole sign-off, FAIL (stale pending rows, feed points of r9)
     - +1.943
     - 0
     - +0.088
     - as main
     - 0 (deck: 0)
     - 846,577
     - ``signoff-2.rst``
   * - sign-off ``full-3``
     - layout of main, commit 22a8caa
     - whole sign-off, all checks pass but record (written by this run)
     - +1.943
     - 0
     - +0.088
     - as main
     - 0 (deck: 0)
     - 846,577
     - ``signoff-2.rst``
   * - ``make signoff`` from a clean checkout
     - 9a3672c
     - whole sign-off, SIGNOFF PASS, own checks pass
     - +1.943
     - 0
     - +0.088
     - as main
     - 0 (deck: 0)
     - 846,577
     - ``signoff-2.rst``
   * - base
     - main repeated at 08ddd48
     - GDS
     - +1.94
     - 0
     - +0.10
     - 1 at the end
     - 0
     - 846,577
     - ``closure-1.rst``
   * - e2
     - base, clock tree of buffers every 200 um
     - GDS
     - +2.01
     - 0
     - +0.08
     - 0 at the end
     - 0
     - 846,882
     - ``closure-1.rst``
   * - e6
     - base, clock tree of buffers every 400 um
     - GDS
     - +1.96
     - 0
     - +0.06
     - 0 at the end
     - 0
     - 828,852
     - ``closure-1.rst``
   * - e15
     - base, clock tree of buffers without a set distance
     - GDS
     - +1.94
     - 0
     - +0.08
     - 0 at the end
     - 0
     - 828,865
     - ``closure-1.rst``
   * - t2
     - e15, wide nets as trees in row bands
     - GDS
     - +1.12
     - 0
     - +0.08
     - 1 at the end
     - 0
     - 828,734
     - ``closure-1.rst``
   * - t9
     - e15, wide nets as clustered trees, shared SRAM tie cells
     - GDS
     - +1.85
     - 0
     - +0.08
     - 0 at the end
     - 0
     - 832,737
     - ``closure-1.rst``
   * - t10, r20
     - t9 without the running-sum regions; r20 from 96b4ee5 and f51c391
     - GDS
     - +1.74
     - 0
     - +0.09
     - 2 at the end
     - 0
     - 835,088
     - ``closure-1.rst``
   * - ``make signoff`` from a clean checkout
     - a90b12b (layout as r20)
     - whole sign-off, FAIL (electrical: a clock tap net with 9 loads; record)
     - +1.740
     - 0
     - +0.083
     - as r20
     - 0 (deck: 0)
     - 835,088
     - ``signoff-3.rst``
   * - r21
     - cd625a0, SRAM clock taps within the fanout limit
     - GDS
     - +1.81
     - 0
     - +0.10
     - 1 at the end
     - 0
     - 835,288
     - ``closure-1.rst``, ``signoff-3.rst``
   * - sign-off ``record-r21``
     - layout of r21, commit e9a1440 records its figures
     - whole sign-off with --record, SIGNOFF PASS
     - +1.812
     - 0
     - +0.085
     - as r21
     - 0 (deck: 0)
     - 835,288
     - ``signoff-3.rst``
   * - ``make signoff`` from a clean checkout, release 1.0
     - 1cbde8e (layout identical to r21)
     - whole sign-off, SIGNOFF PASS, own checks pass; ``--release`` SIGNOFF PASS
     - +1.812
     - 0
     - +0.085
     - as r21
     - 0 (deck: 0; whole deck with extra rules: 0)
     - 835,288
     - ``signoff-3.rst``, ``drc-full.rst``
   * - ECO ``eco1``, first
     - ECO scripts of 06:36, not committed; RTL patch 58610af; base r21
     - ECO to GDS
     - +0.03
     - 0
     - +0.08
     - 0
     - 0
     - 840,971
     - ``eco-1.rst`` (counter spread)
   * - ECO ``eco1``, second
     - ECO scripts of 06:37, not committed; base r21
     - ECO to GDS
     - -2.55
     - -4.53
     - +0.08
     - 0
     - 0
     - not read
     - ``eco-1.rst`` (tap on an SRAM clock net)
   * - ECO ``eco1``, sign-off ``dev1``
     - ECO scripts of 06:39, not committed; base r21
     - ECO to GDS, sign-off without the bench: electrical FAIL, stopped
     - +1.17 (flow)
     - 0
     - +0.10
     - 0
     - 0
     - not read
     - ``eco-1.rst``
   * - ECO ``eco1-s3``, sign-off ``dev3``
     - ECO scripts of 07:04, not committed; base r21
     - ECO to GDS, sign-off without the bench: all layout checks pass, one
       fault's views out of date
     - +0.880
     - 0
     - +0.085
     - 0
     - 0
     - 840,896
     - ``eco-1.rst``
   * - ECO ``eco1-r1``, sign-off ``eco1-r1``
     - e0e219a; base r21
     - ECO to GDS, whole sign-off of ``mbe_eco1`` with --record, SIGNOFF PASS,
       own checks pass
     - +0.880
     - 0
     - +0.085
     - 0
     - 0
     - 840,896
     - ``eco-1.rst``
   * - ``make signoff`` from a clean checkout, release 1.1
     - 561f21c (1.0 layout identical to r21, ECO netlist identical to
       ``eco1-r1``)
     - whole sign-off of ``mbe`` and ``mbe_eco1``, SIGNOFF PASS for both, own
       checks pass; ``--release`` of ``mbe_eco1`` SIGNOFF PASS
     - +0.880
     - 0
     - +0.085
     - 0
     - 0 (deck: 0)
     - 840,896
     - ``signoff-4.rst``
   * - ``p0``, sign-off ``p0``
     - 9006d0f (release 1.1 function in the RTL, release 1.1 flow)
     - ``make signoff``: SIGNOFF FAIL on the energy goal (43,712 nJ) and the
       record of release 1.0 alone; own checks pass
     - +1.676
     - 0
     - +0.047
     - 2 to 0
     - 0
     - 844,650
     - ``power-1.rst``
   * - ``c1`` to ``c23``
     - clock-tree scripts of the day on the ``p0`` placement, not committed
     - clock tree, seven of them to GDS; power estimate before routing
     - not read
     - 0
     - not read
     - not read
     - not routed
     - not read
     - ``power-1.rst`` (tried and left out)
   * - ``p1``, sign-off ``p1``
     - 75c7177 (clock tree of release 1.2)
     - GDS, sign-off without bench draws and faults: all pass but the energy
       goal (42,689 nJ)
     - +1.709
     - 0
     - +0.079
     - 0
     - 0
     - 838,784
     - ``power-1.rst``
   * - ``mem``, power check ``mem-power``
     - 442516a (repeated history read skipped)
     - GDS, sign-off's power check alone: 40,369 nJ
     - +2.12 (flow)
     - 0
     - +0.07 (flow)
     - not read
     - not read
     - not read
     - ``memory-reads.rst``
   * - ``rtl`` to ``rtl4``, power checks ``rtl-power`` to ``rtl4-power``
     - 60f936a, c259817, 401d0e0, 92d8b04 (register groups)
     - GDS, sign-off's power check: 42,064, 41,855, 41,092 and 40,733 nJ;
       ``rtl4`` slack and electrical pass
     - +1.645 (``rtl4``)
     - 0
     - +0.073 (``rtl4``)
     - not read
     - not read
     - not read
     - ``power-1.rst``
   * - ``p2``, sign-off ``p2`` and ``p2-record``
     - 4b56448, recorded at 09efcae
     - ``make signoff``: the hand-off report and its fault missed the
       reciprocal nets, which the register change A removed; with its
       pattern mended, the whole sign-off with --record
     - +1.658
     - 0
     - +0.033
     - 0
     - 0
     - 804,420
     - ``power-1.rst``, ``signoff-5.rst``
   * - ``make signoff`` from a clean checkout, release 1.2
     - c62b897 (layout identical to ``p2``)
     - whole sign-off, SIGNOFF PASS (31 checks), own checks pass;
       ``--release`` SIGNOFF PASS
     - +1.658
     - 0
     - +0.033
     - 0
     - 0
     - 804,420
     - ``signoff-5.rst``
   * - ``q1``
     - 223e8a0 with the flow of release 1.3 (decap, pins, constraints)
     - GDS; the first layout with the memory self-test
     - +1.540 (flow)
     - 0
     - +0.030 (flow)
     - 71 to 8 after repair, 0 at detailed route
     - 0
     - not read
     - ``mbist-1.rst``
   * - ``q2``
     - aa48579 (register file read data as an OR)
     - GDS
     - +1.980 (flow)
     - 0
     - +0.090 (flow)
     - small, 0 at detailed route
     - 0
     - not read
     - ``mbist-1.rst``
   * - ``q3``
     - 924a456 (release 1.3 RTL)
     - GDS
     - +1.820 (flow)
     - 0
     - +0.070 (flow)
     - 51 to 8 after repair, 0 at detailed route
     - 0
     - not read
     - ``decap-1.rst``
   * - ``s1``, sign-off ``s1``
     - 20ef448 (layout identical to ``q3``)
     - ``make signoff``: SIGNOFF FAIL on the record of release 1.2 alone,
       30 checks passing; every own check passing
     - +1.627
     - 0
     - +0.061
     - 51 to 8 after repair, 0 at detailed route
     - 0
     - 845,599
     - ``mbist-1.rst``, ``decap-1.rst``, ``signoff-6.rst``
   * - ``make signoff`` from a clean checkout, release 1.3
     - 0ae29e4 (layout identical to ``s1``)
     - whole sign-off, SIGNOFF PASS (31 checks), own checks pass, the
       memory self-test's planted faults included; ``--release`` SIGNOFF PASS
     - +1.627
     - 0
     - +0.061
     - 51 to 8 after repair, 0 at detailed route
     - 0
     - 845,599
     - ``signoff-6.rst``
   * - ``e0``
     - 60191a8 (release 1.3 RTL)
     - clock tree
     - +1.550 (flow)
     - 0
     - +0.100 (flow)
     - not routed
     - not routed
     - 843,197
     - ``energy-1.rst``
   * - ``e1``
     - e6fc0ee (self-test gates merged)
     - clock tree
     - +1.900 (flow)
     - 0
     - +0.100 (flow)
     - not routed
     - not routed
     - 837,313
     - ``energy-1.rst``
   * - ``s1``
     - af03060
     - whole sign-off: FAIL on ``port_buffers`` (two ports without a buffer) and the record; spare report FAIL (reach 415.4 um)
     - +1.139
     - 0
     - +0.064
     - 5,193 to 12, 0 at detailed route
     - 0
     - 873,851
     - ``spares-1.rst``
   * - ``s2``
     - 759211c (uncommitted at launch, same content)
     - sign-off power, slack and clocks
     - +1.596
     - 0
     - +0.061
     - 6,072 to 61, 0 at detailed route
     - 0
     - 874,737
     - ``energy-1.rst``
   * - ``s3``
     - e6fc0ee RTL with the spare cover of ad2a9dd
     - sign-off power, slack and clocks
     - +0.866
     - 0
     - +0.069
     - 3,889 to 59, 0 at detailed route
     - 0
     - 880,786
     - ``energy-1.rst``
   * - ``s4``
     - ad2a9dd
     - whole sign-off: FAIL on the record and the views faults (views not built); spare report FAIL (reach 248.5 um)
     - +1.325
     - 0
     - +0.062
     - 4,562 to 16, 0 at detailed route
     - 0
     - 880,510
     - ``spares-1.rst``
   * - ``s5``
     - df074f6
     - GDS; spare report FAIL (reach 150.4 um)
     - +1.390 (flow)
     - 0
     - +0.070 (flow)
     - 4,848 to 39, 0 at detailed route
     - 0
     - 888,858
     - ``spares-1.rst``
   * - ``s6``
     - 0296a0e
     - GDS; hold -0.020 ns at the slow corner (flow), ``clk`` spread 0.671 ns
     - +1.550 (flow)
     - 0
     - +0.010 (flow)
     - 4,808 to 27, 0 at detailed route
     - 0
     - 882,455
     - ``spares-1.rst``
   * - ``s7``
     - ef2ac9f
     - whole sign-off: every check passes but the record of release 1.3; every own check passes
     - +1.487
     - 0
     - +0.054
     - 4,648 to 13, 0 at detailed route
     - 0
     - 882,339
     - ``spares-1.rst``, ``window-1.rst``
   * - ``metal-trial``, sign-off ``trial``
     - 37ccd27 (metal-only change on ``s1``, not released)
     - whole sign-off of ``signoff/mbe_metal_eco.toml``: SIGNOFF FAIL on
       ``rtl``, ``electrical`` (as on ``s1``) and ``record``, 28 checks
       passing; own checks pass but the spare report, not yet on this line
     - +1.139
     - 0
     - +0.064
     - not run, incremental route of 8 nets
     - 0
     - 873,851
     - ``metal-eco-1.rst``
   * - ``metal-trial-s7``, sign-off ``metal-trial-s7-signoff``
     - 118e4cc (metal-only change on ``s7``, not released)
     - whole sign-off of ``signoff/mbe_metal_eco.toml`` with ``--record``:
       29 checks pass, ``rtl`` open on the clone, ``electrical`` and
       ``record`` failed on stale pending rows (removed); every own check
       passes
     - +1.487
     - 0
     - +0.054
     - not run, incremental route of 9 nets
     - 0
     - 882,339
     - ``metal-eco-1.rst``
   * - ``signoff`` (clean checkout), ``release``
     - 346f14c (layout identical to ``s7``)
     - whole sign-off, SIGNOFF PASS (31 checks), every own check passes, the
       spare report included; ``--release`` SIGNOFF PASS
     - +1.487
     - 0
     - +0.054
     - 4,648 to 13, 0 at detailed route
     - 0
     - 882,339
     - ``signoff-7.rst``
   * - ``eco2-scratch``
     - cbb6478 (release 1.5 by metal on ``s7``, first edit file)
     - sign-off without the bench checks: SIGNOFF FAIL on ``constrained``,
       ``electrical`` and ``goals`` (``cells_added`` 2)
     - +1.490
     - 0
     - +0.054
     - not run, incremental route of 30 nets
     - 0
     - 882,339
     - ``eco2-1.rst``
   * - ``eco2-scratch3``
     - 432189e (release 1.5, the released edit file)
     - sign-off without the bench checks: 24 checks pass; the whole DRC
       deck, 0 markers
     - +1.487
     - 0
     - +0.054
     - not run, incremental route of 22 nets
     - 0
     - 882,339
     - ``eco2-1.rst``, ``drc-full.rst``
   * - ``eco2``, sign-off ``eco2`` and ``eco2-faults``
     - 432189e layout, ab96d92 and 31889ab configuration
     - whole sign-off of ``signoff/mbe_eco2.toml`` with ``--record``: 30
       checks pass, ``faults`` erred on one clean run (fixed, then 7 of 7);
       every own check of ``make eco2-checks`` passes
     - +1.487
     - 0
     - +0.054
     - not run, incremental route of 22 nets
     - 0
     - 882,339
     - ``eco2-1.rst``
   * - ``signoff`` and ``eco2`` (clean checkout), ``eco2-release``
     - 316e2d4 (layouts identical to ``s7`` and ``eco2``)
     - whole sign-off of both configurations, SIGNOFF PASS (31 and 32
       checks), every own check passes; ``--release`` of the change SIGNOFF
       PASS
     - +1.487
     - 0
     - +0.054
     - not run, incremental route of 22 nets
     - 0
     - 882,339
     - ``signoff-8.rst``
   * - ``g1``
     - c020a13 RTL, flow of 5837a94 before the grouping refinements
     - clock tree; early sign-off on its database: lock, ``exceptions``,
       ``constrained`` (both modes) and ``sdc`` pass, 36,570 timed endpoints
     - +1.390
     - 0
     - +0.100
     - not routed
     - not routed
     - 878,418
     - ``gates-1.rst``
   * - ``g2``, sign-off ``g2`` and ``g2-record``
     - 5837a94 (release 1.6 flow, RTL of c020a13)
     - GDS; whole sign-off: 30 checks pass, ``record`` fails on release
       1.4's figures, then ``--record``; every own check of ``make
       signoff`` passes; whole DRC deck
     - +1.300
     - 0
     - +0.039
     - 4,944 to 45, 0 at detailed route
     - 0
     - 884,839
     - ``gates-1.rst``, ``signoff-9.rst``
   * - ``t1``, sign-off ``t1-125``
     - c08e82d (release 1.6 RTL, constraints at 8 ns)
     - GDS; sign-off at 8 ns of bench, parasitics, slack and power
       (37,042 nJ)
     - +0.014
     - 0
     - +0.056
     - not read
     - 0
     - 885,727
     - ``trial-125.rst``
   * - ``m1``
     - eac326e (copy change alone)
     - GDS; sign-off in both grades stopped after the power check:
       ``port_buffers`` fails on ``ctl_rst_n``, setup -0.033 at 8 ns on the
       self-test collar
     - -0.033
     - -0.033
     - not read
     - not read
     - 0
     - 897,894
     - ``grade125-1.rst``
   * - ``m2``
     - 4ded6cc (all six changes)
     - GDS; sign-off fails ``parasitics`` on 56 port buffer nets
     - not read
     - not read
     - not read
     - not read
     - 0
     - 896,504
     - ``grade125-1.rst``
   * - ``m3``, sign-off ``m3``, ``m3-125``, ``m3-record``, ``m3-125-record``
     - 02e35f9 (the release RTL but the running sums' assertions, which make no logic)
     - GDS; whole sign-off in both grades: 30 checks pass, ``record`` fails
       on missing rows, then ``--record``; every own check of ``make
       signoff`` passes
     - +0.319 (8 ns), +2.319 (10 ns)
     - 0
     - +0.064
     - 41 at global route, 0 at detailed route
     - 0
     - 896,504
     - ``grade125-1.rst``, ``mutants-17.rst``
   * - ``signoff`` (clean checkout), sign-off ``signoff``, ``signoff-125``,
       ``release``, ``release-125``
     - 61de82e (release 1.7)
     - GDS; ``make signoff``: SIGNOFF PASS in both grades (31 checks each)
       and every own check; ``--release`` in both grades; the same DEF as
       ``m3`` and a GDS equal to it shape for shape
     - +0.319 (8 ns), +2.319 (10 ns)
     - 0
     - +0.064
     - 41 at global route, 0 at detailed route
     - 0
     - 896,504
     - ``signoff-10.rst``
   * - ``m4``, ``m5``
     - scripts of b8d9f4d in development, not committed
     - tree step (``m4``); GDS and sign-off parasitics (``m5``)
     - +0.480 (flow, 8 ns)
     - 0
     - +0.070 (flow)
     - 21 at global route
     - 0
     - 890,883
     - ``trees-1.rst``: SRAM clocks hung again after the balance, spread
       0.316 ns
   * - ``m6``
     - as ``m5`` with the corrections of ``m5``
     - GDS and sign-off parasitics
     - +0.420 (flow)
     - 0
     - +0.070 (flow)
     - 16 at global route
     - 0
     - 893,222
     - ``trees-1.rst``: spread 0.298 ns, ``ctl_clk`` -0.113 ns slow
   * - ``m7`` to ``m11``
     - scripts of b8d9f4d in development, not committed
     - tree step read from the log; routed without a sign-off extraction
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``trees-1.rst``: gates inside branches, hang before the balance,
       relays, whole-round judging
   * - ``m12``
     - as b8d9f4d with the corrections of ``m6``
     - GDS, sign-off parasitics, branch, SRAM lead, setup and hold tables
     - +0.410 (flow), +0.436 (8 ns, setup list)
     - 0
     - +0.070 (flow)
     - 25 at global route
     - 0
     - 888,098
     - ``trees-1.rst``: spread 0.235 ns
   * - ``m13``, sign-off ``m13``, ``m13-125``, ``m13-record``, ``m13-125-record``
     - b8d9f4d (corrections of ``m12``)
     - GDS; whole sign-off in both grades: SIGNOFF PASS (31 checks each),
       then ``--record``; every own check of ``make signoff`` passes
     - +0.430 (8 ns), +2.430 (10 ns)
     - 0
     - +0.073
     - 21 at global route, 0 at detailed route
     - 0
     - 888,359
     - ``trees-1.rst``
   * - ``signoff`` (clean checkout), sign-off ``signoff``, ``signoff-125``,
       ``release``, ``release-125``
     - 131f368 (release 1.8)
     - GDS; ``make signoff``: SIGNOFF PASS in both grades (31 checks each)
       and every own check; ``--release`` in both grades; the same DEF as
       ``m13`` and a GDS equal to it shape for shape
     - +0.430 (8 ns), +2.430 (10 ns)
     - 0
     - +0.073
     - 21 at global route, 0 at detailed route
     - 0
     - 888,359
     - ``signoff-11.rst``
   * - ``c0``
     - 87b0ccb, no corrections, no SRAM lead floors
     - GDS, sign-off parasitics, tables
     - +1.63 (flow)
     - 0
     - +0.06 (flow)
     - 164 tracks on 139 edges over the adjusted capacity, all with free
       tracks
     - 0
     - 888,160
     - ``compact-1.rst``: spread 0.276 ns, 739 hold cells at the SRAM inputs
   * - ``c1`` to ``c5``
     - 10c478d to 5c6d545 (corrections of the run before, half way from
       ``c3`` on; ``c5`` with a repair margin after global routing, not
       committed)
     - GDS, sign-off parasitics, tables; sign-off of ``c2`` and ``c4``
     - +1.53 to +1.86 (flow)
     - 0
     - +0.06 to +0.07 (flow)
     - 84 to 100 edges over the adjusted capacity, all with free tracks
     - 0
     - 879,057 to 880,869
     - ``compact-1.rst``: ``c2`` 37,814 nJ and electrical limits missed,
       ``c4`` corrections within 0.025 ns and 37,764 nJ
   * - ``p0`` to ``p2``
     - 3b90a41 to f0fc213 (no corrections, then those of the run before)
     - GDS, sign-off parasitics and power, tables
     - +2.71 to +2.73 (flow)
     - 0
     - +0.07 (flow)
     - 25 to 35 edges over the adjusted capacity, all with free tracks
     - 0
     - 873,098 to 876,001
     - ``compact-1.rst``: 37,010 to 37,027 nJ; ``p2`` offset +0.206 ns
   * - ``p3``, sign-off ``p3-record``
     - e9e6a41 (corrections of ``p2`` half way, ``ctl_clk`` root chain
       searched whole)
     - GDS; whole sign-off with ``signoff/mbe_compact.toml``: SIGNOFF PASS
       (30 checks), with ``--record``; every own check but the corrections
       compare passes; whole DRC deck ``drc-full-p3``
     - +2.540 (10 ns)
     - 0
     - +0.084
     - 25 at global route, 0 at detailed route
     - 0
     - 874,067
     - ``compact-1.rst``: the derivative's release layout
   * - ``p4``
     - 817c3a9 (corrections of ``p3`` half way)
     - GDS, sign-off parasitics and power, tables
     - +2.71 (flow)
     - 0
     - +0.05 (flow)
     - not read
     - 0
     - 874,840
     - ``compact-1.rst``: spread 0.287 ns, not kept
   * - ``signoff``, ``signoff-compact`` (clean checkout), sign-off
       ``signoff``, ``signoff-125``, ``signoff-compact``, ``release``,
       ``release-125``, ``release-compact``
     - dcc1d7d (release 1.9)
     - GDS of both products; ``make signoff``: SIGNOFF PASS with each
       configuration (31 checks each), every own check but the derivative's
       corrections compare; ``--release`` with each; release 1.8's DEFs equal
       to ``m13``'s, the derivative's final DEF equal to ``p3``'s
     - +2.430 and +0.430 (release 1.8), +2.540 (derivative)
     - 0
     - +0.073, +0.084
     - 21 and 25 at global route, 0 at detailed route
     - 0
     - 888,359 and 874,067
     - ``signoff-12.rst``
   * - ``signoff``, ``signoff-compact`` (clean checkout of 21bbbf0),
       sign-off ``signoff``, ``signoff-125``, ``signoff-compact``,
       ``record``, ``record-125``, ``record-compact``
     - 21bbbf0 (the pan throughput)
     - GDS of both products, the layouts of release 1.9; ``make signoff``:
       each configuration failed ``record`` for want of the new figure,
       every own check passed but the derivative's corrections compare; the
       record runs: SIGNOFF OPEN with each configuration, the release goal
       of throughput (670 against 726) the only failure, listed; the same
       again from a clean checkout of 87b9b03, with ``record`` and ``lock``
       passing
     - +2.430 and +0.430 (release 1.8), +2.540 (derivative)
     - 0
     - +0.073, +0.084
     - 21 and 25 at global route, 0 at detailed route
     - 0
     - 888,359 and 874,067
     - ``signoff-13.rst``, ``throughput-1.rst``
