Spare cells of release 1.4
==========================

Release 1.4 inserts clusters of spare cells after the first global placement
(``flow/spares.tcl``, sourced first in ``flow/post_global_place.tcl``), so
that the scan stitch, the reset and ``scan_en`` trees and the clock tree take
the spare flops like any other ``clk`` flop. The specification (Spare cells)
gives the cluster, the names and the reach rule, and ``make spare-report``
judges the final DEF.

Placement of the clusters
-------------------------

The clusters were first placed on a diagonal lattice over the logic as it
stood after global placement, with a greedy top-up for logic out of reach.
Each run's spare report showed cells that arrive later in places that held
no logic at global placement, so the cover grew in four steps.

==========  =========  ========  =============================================  ====================================
run         commit     clusters  largest distance (spare report)                cause and fix
==========  =========  ========  =============================================  ====================================
``s1``      af03060    117       415.4 um, ``clkbuf_6_26_0_clk`` at the east     the clock trunk, the reset and
                                 edge (22 cells over 150 um)                    ``scan_en`` trees and the
                                                                                ``scan_in`` buffers go into the strips
                                                                                beside the towers later; strips
                                                                                sampled
``s4``      ad2a9dd    131       248.5 um, ``load_tree_6_n_1_14`` in the north   tree buffers also fill the north band
                                 band (18 cells)                                above the towers; the whole free
                                                                                core sampled
``s5``      df074f6    159       150.4 um, ``rebuffer12530`` in the pass 1       legalization moved a cluster's
                                 running-sum channel (1 cell)                   cells; gates and ties placed FIRM on
                                                                                legal sites
``s6``      0296a0e    160       139.3 um                                       two clusters overlapped in the first
                                                                                try (detailed placement stopped);
                                                                                chosen outlines became keep-outs
``s7``      ef2ac9f    160       138.6 um                                       passes
==========  =========  ========  =============================================  ====================================

The final method samples the free core every 6 um, adds the logic cells as
placed, and covers them first with a diagonal lattice and then greedily with
the free place, on a 20 um grid, that reaches the most samples still out of
reach. A candidate reaches 125.1 um, which is the 150 um rule less the
distance to the cluster's farthest cell centre (12.9 um) and 12 um for the
sampling and for the flop, which legalization may move. Of the 160 clusters
of ``s7`` 102 lie on the lattice. A first cover over the logic alone gave 117
clusters and failed the rule. The plan's estimate of about a hundred did not
allow for the strips beside the towers and the north band.

Clock tree
----------

Run ``s6`` reached the rule but its ``clk`` register spread was 0.671 ns at
the slow corner (flow report), and the post-route hold repair left
``spare_78_flop/SCD`` at -0.020 ns at the slow corner. The 2,002 latest
registers belong to the pass 0 running-sum store, 0.4 ns behind the mean. The
trunk net above them, ``clknet_3_0_0_clk``, was driven by a ``sg13g2_buf_4``
that the trunk sizing had judged before the SRAM clock taps were hung on the
tree. Three of the eight taps hang on that net, each a ``sg13g2_buf_8`` with
up to 2.5 mm of wire into the west tower's channels. ``flow/post_cts.tcl``
now sizes the trunk again once the taps hang on it.

==========================================  =========  =========
figure (flow reports)                       ``s6``     ``s7``
==========================================  =========  =========
``clk`` register spread, slow corner        0.671 ns   0.288 ns
``clk`` register spread, fast corner        0.236 ns   0.125 ns
hold, slow corner                           -0.020 ns  +0.150 ns
hold, fast corner                           +0.010 ns  +0.070 ns
setup, slow corner                          +1.550 ns  +1.500 ns
hold buffers                                1,316      1,248
==========================================  =========  =========

The same late branch explains part of the spread that release 1.3 left open
(0.340 ns at sign-off). The sign-off figures of ``s7`` are in the release
record.

Other faults found on the way
-----------------------------

* Run ``s1`` failed sign-off's ``port_buffers`` item on ``ctl_rst_n`` and
  ``s_axis_tvalid``. The timing-driven global placement removes buffers and
  had taken the port buffers off both inputs. ``flow/port_buffers.tcl`` puts
  a buffer back beside the pin of any data port that lost it (one port,
  ``s_axis_tvalid``, on ``s7``).
* On run ``s3`` the cover stopped on a cell that global placement had left in
  the blocked gap between two macros of a tower. Cells on macros and
  blockages are left out of the cover, since legalization moves them out.
* The repair sizes a few spare flops up to ``sg13g2_sdfrbp_2`` (three on
  ``s5``). The flop is not ``dont_touch``, so that the tree builder can
  buffer its clock, and the spare report accepts either size.

Not checked
-----------

The cover is judged on the final DEF by the spare report. No run checks that a
cluster's cells stay within reach after a later change moves them, which a
metal-only change cannot do.
