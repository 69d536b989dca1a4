Runs
====

One row per run that reached a stage worth recording. Slack is in ns at the
slow corner for setup and the fast corner for hold, with ideal clocks before
the clock tree. Overflow is the global router's, first pass to last. Area is
the standard-cell area in um2.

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
