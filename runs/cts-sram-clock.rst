Clock trees and the early SRAM clock
====================================

The clock trees of ``clk`` and ``ctl_clk`` are built on the placement of
``main`` with clusters of at most 8 sinks, 200 um between tree buffers and a
skew bound of 0.25 ns. The SRAM clock pins are taken off ``clk`` before the
tree is built, so that the tree balances the registers alone. Each SRAM then
gets a buffer of its own beside its pin, fed from the net of the ungated tree
whose arrival puts the pin about 0.7 ns ahead of the mean register arrival at
the slow corner (``flow/sram_clock.tcl``). The first choice of net goes by an
estimate of the buffer and wire delay, and up to four more rounds correct each
pin by its measured miss. The constraints are then read again, so that the
port delays count from the built tree, and timing is repaired at the slow and
fast corners together with a hold margin of 0.1 ns.

Why an own tap
--------------

The 1024x64 and 512x64 inputs need about 1.0 ns of hold at the slow corner
(up to 1.38 ns in the Liberty tables, for sharp edges) against a register
clock-to-output of about 0.4 ns. The clock gates already reach their
registers' branches about 1 ns before the registers, so the tree has the
room, but it balances every sink it is given. Run r11 hung the SRAMs with no
lead (taps aimed at the mean register arrival) and ``main`` with 0.7 ns, on
the same placement. Both were measured after the taps and before hold repair,
then after repair:

.. list-table::
   :header-rows: 1

   * - figure
     - r11, no lead
     - main, 0.7 ns lead
   * - SRAM clock lead over the mean register arrival, slow (ns)
     - -0.32 to +0.21
     - +0.55 to +0.73
   * - SRAM input hold before repair, slow corner (worst ns, failing pins)
     - -1.05, 260
     - +0.15, 0
   * - SRAM input hold before repair, fast corner (worst ns, failing pins)
     - -0.43, 263
     - +0.07, 0
   * - hold buffers added after the tree
     - 1,255
     - 765
   * - cell area after repair (um2)
     - 841,891
     - 836,901
   * - worst setup slack after repair, slow corner (ns)
     - +1.31
     - +1.86
   * - read path, SRAM to capture register, slow corner (ns)
     - +1.31
     - +2.28

The taps alone meet hold on all 576 SRAM inputs that are not tied off, and
the read path gains the lead. With no lead the taps land at leaf level, where
the loads move the arrivals, hence the spread of r11's first row. The
remaining hold buffers serve paths between registers. The worst of these
before repair, -0.42 ns in ``main``, ends at ``u_regs.status_clear_seen[1]``.

Hold at the SRAM inputs (R10)
-----------------------------

Run ``main``, after the tree and its repair (placement parasitics) and after
routing (extracted). 77 inputs of each 1024x64 macro and 67 of each 512x64
macro are timed; the byte masks and the rest are held by tie cells. The slack
of every pin is in ``4_cts_sram_hold.tsv`` and ``6_final_sram_hold.tsv`` of the
run folder.

.. list-table::
   :header-rows: 1

   * - macro
     - clock after the tree, slow (ns)
     - after the tree, slow / fast (ns)
     - routed, slow / fast (ns)
   * - pass 0 history bank 0
     - 1.950
     - +0.24 / +0.10
     - +0.28 / +0.11
   * - pass 0 history bank 1
     - 2.003
     - +0.24 / +0.10
     - +0.25 / +0.10
   * - pass 0 running sums 0
     - 2.128
     - +0.28 / +0.17
     - +0.34 / +0.16
   * - pass 0 running sums 1
     - 2.128
     - +0.28 / +0.18
     - +0.34 / +0.16
   * - pass 1 history bank 0
     - 1.975
     - +0.34 / +0.10
     - +0.41 / +0.15
   * - pass 1 history bank 1
     - 2.001
     - +0.26 / +0.10
     - +0.30 / +0.12
   * - pass 1 running sums 0
     - 2.021
     - +0.91 / +0.37
     - +0.65 / +0.25
   * - pass 1 running sums 1
     - 2.006
     - +0.93 / +0.42
     - +0.69 / +0.27

No SRAM input fails hold at either corner. After routing the SRAM clocks
arrive at 1.92 to 2.13 ns (slow) against a mean register arrival of 2.65 ns.
The sign-off timing of the routed layout (its own extraction) gave a worst
hold slack of +0.088 ns over the whole design.

Trees
-----

From ``4_cts_report.txt`` (arrival midway between early and late, registers
only):

.. code-block:: text

   clk     slow  8164 registers, insertion 2.582 to 3.122 ns, mean 2.728 ns, spread 0.540 ns
   clk     fast  8164 registers, insertion 1.104 to 1.316 ns, mean 1.168 ns, spread 0.212 ns
   ctl_clk slow   365 registers, insertion 1.888 to 1.907 ns, mean 1.899 ns, spread 0.018 ns
   ctl_clk fast   365 registers, insertion 0.808 to 0.872 ns, mean 0.863 ns, spread 0.064 ns
   clock gates 176: 174 drive a buffer tree, 2 drive their registers directly, 0 over 8 loads

The ``clk`` tree is 28 levels deep and the ``ctl_clk`` tree 23, most of it
repeaters on the 2 to 3 mm from the west pins to the far registers. The two
clock gates without a tree of their own drive one to three registers each.
The latest ``clk`` registers, about 0.4 ns after the mean, are pass 1's
running sums against the inner side of the east tower. On the same netlist
the earlier row cut of 1.44 um gave a spread of 0.31 ns (r18), so the wider
cut of 3.84 um (``route-main.rst``) costs about 0.2 ns of spread. The cause
was not traced. Sign-off's port skew check read 0.316 ns against its bound of
0.5 ns.
``report_clock_skew`` reads about 1.4 ns at the slow corner because it counts
the clock gates and the SRAMs, which are early on purpose.

The scan enable tree
--------------------

In the first run of the tree step (r8) the repair after the tree restrung the
``scan_en`` tree with inverter pairs, from 5 levels to 13. The ``scan_en`` and
``test_mode`` trees are now kept as built at placement (``set_dont_touch`` in
``flow/pre_cts.tcl``), and ``scan_en`` keeps its 5 levels and 8,706 loads
through routing.

Not checked
-----------

Hold in the shift mode was read from the sign-off timing only. The typical
corner was not timed by the flow.
