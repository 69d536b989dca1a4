Runs
====

One row per run that reached a stage worth recording. Slack is in ns at the
slow corner for setup and the fast corner for hold, with ideal clocks before
the clock tree. Overflow is the global router's, first pass to last. Area is
the standard-cell area in um2, filler cells aside. DRC counts the detailed
router's violations.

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
