Closure of the first full pass
==============================

The first full pass (run ``main``, signed off at 9a3672c) met every target,
but its layout carried deep buffer chains on the resets and enables, a clock
spread of 0.665 ns against the tree builder's bound of 0.25 ns, 1,884 hold
buffers and 2,826 tie cells. This record follows each to its cause and gives
the fix. Every run here starts from the same synthesized netlist (29,138
cells, unchanged since the RTL freeze at 22a8caa), on 8 threads or 4, and
repeats exactly. Figures are the flow's own, from ``6_final_report.txt`` of
each run folder: setup at the slow corner, hold at the fast corner, both on
extracted parasitics, clock arrival at the registers as the mean of early
and late.

Run ``base`` repeated ``main`` from an empty folder on this session's
checkout and gave the same figures to the last digit.

Clock spread
------------

Cause
~~~~~

Per-register arrival on the routed ``base`` (``clk``, slow corner, 8,164
registers):

.. code-block:: text

   register arrival   2.458 to 3.124 ns, mean 2.646 ns
   clock-gate inputs  1.561 to 2.715 ns (160 gates with registers)
   below each gate    0.137 to 1.060 ns
   tree depth         24 to 28 levels
   by x, 300 um bins  mean 2.55 ns at the centre, 2.78 at the west edge, 2.94 at the east edge

The latest registers are pass 1's running sums, whose gates take the clock
at 2.41 ns and add 0.65 to 0.70 ns below them for 26 to 40 registers. The
expanded clock path of one of them shows the trunk: fifteen inverters, most
with a fanout of one, of sizes from ``inv_1`` to ``inv_16``, at the 200 um
spacing that the tree's arguments set, before the first buffer. The tree
builder's own estimate of that tree was 284 ps of skew, the timer's 557 ps
at the same stage. Inverter pairs of mixed sizes have delays that depend on
the slew they pass on, and the builder's model misses that on a 28-level
path. The SRAM taps and the cut rows beside the macros are not the cause:
the registers next to the towers lie in the middle of the distribution.

Experiments
~~~~~~~~~~~

Each run changes only the tree's arguments, from the placement of ``base``.

.. list-table::
   :header-rows: 1

   * - run
     - tree arguments (beside -sink_clustering_size 8 -max_skew 0.25)
     - spread slow / fast (ns)
     - mean latency slow (ns)
     - hold buffers
     - setup (ns)
     - hold fast (ns)
   * - ``base``
     - -distance_between_buffers 200
     - 0.665 / 0.263
     - 2.646
     - 1,884
     - +1.94
     - +0.10
   * - ``e2``
     - 200 um, -no_inverters
     - 0.305 / 0.133
     - 2.933
     - 1,797
     - +2.01
     - +0.08
   * - ``e10``
     - 300 um, -no_inverters
     - 0.390 / 0.154
     - 3.421
     - 1,654
     - +1.94
     - +0.08
   * - ``e6``
     - 400 um, -no_inverters
     - 0.468 / 0.183
     - 2.745
     - 748
     - +1.96
     - +0.06
   * - ``e15``
     - no distance, -no_inverters (and -clone_clock_gates, which copied nothing)
     - 0.346 / 0.149
     - 2.000
     - 1,022
     - +1.94
     - +0.08
   * - ``e5``
     - no distance, -no_inverters, -root_buf sg13g2_buf_16
     - 0.406 / 0.177
     - 2.091
     - 1,152
     - +1.95
     - +0.06
   * - ``e11``
     - 200 um, -no_inverters, -sink_clustering_max_diameter 60
     - 0.521 / 0.209
     - 3.437
     - 1,999
     - +1.99
     - +0.06
   * - ``e12``
     - 400 um, -no_inverters, -sink_clustering_max_diameter 60
     - 0.737 / 0.290
     - 3.267
     - 1,252
     - +2.01
     - +0.08

A buffer-only tree (``e2``) halves the spread, and the builder's estimate
then agrees with the timer (180 ps against 278 ps at the tree stage,
against 284 and 557). Without a set distance the builder places its own
repeaters, the tree is 9 to 11 levels deep instead of 24 to 28, and the
mean latency falls by a quarter (``e15``). Runs ``e7`` and ``e8`` added
four rounds of the router's clock-tree evening after the tree, judged by
skew: on the tree of ``e2`` it lengthened the tree by 0.5 ns and widened the
spread at the tree stage from 0.278 to 0.354 ns, and on the tree without a
set distance it changed nothing. It was left out. Copying clock gates was
allowed in ``e13`` to ``e15`` and made no copy.

Hold buffers do not follow the spread alone. Split by the pin they feed
(``e2``): 974 sit ahead of D pins and 458 ahead of scan inputs, on
register-to-register paths with no logic, which are held by the derates of
the constraints (0.95 early, 1.05 late) on the part of the clock path that
the two registers do not share, and by the 0.1 ns margin of the repair.
Consecutive pipeline stages sit behind different clock gates, so that part
is the gate and the whole branch below it, and a lower latency leaves less
to derate. 103 more sit on paths from ``ctl_clk`` to ``clk``, whose trees
end 1.05 ns apart in ``e2``.

The flow now builds the tree of buffers alone, without a set distance
(``tools/flow.mk``, as in ``e15``).

Resets and wide enables
-----------------------

The chains were not built by the repair at placement but by the timing
driven global placement, which buffers high-fanout nets as it goes: the
2,487 rebuffer cells of ``base`` are already in its global placement. Every
net of 32 loads or more (90 nets, the two resets and both test inputs
among them) is now rebuilt right after global placement, in
``flow/enable_tree.tcl``: the buffers on it are taken out, its loads are
split by halving along the longer side into clusters of 8 at the leaves and
4 above, each cluster gets a buffer at its middle, and loads of inverse
polarity hang on a second tree behind one inverter. The trees are kept from
later repair with dont_touch.

Runs on the way there (all with the tree of ``e15``):

* ``t1`` missed the inverted resets: its first version skipped every net
  with an inverter in front of logic.
* ``t2`` rebuilt 88 nets from row bands of 30 um. Cells fell to 37,273, but
  the router warned that crosstalk could move a level-2 net of the core
  reset by 0.75 of the supply, because a band of 8 leaves could span most of
  the die's width.
* ``t5`` left the trees open to repair: the repair at placement strung the
  core reset back to 19 levels.
* ``t6`` to ``t8`` clustered by halving and tried stronger upper levels and
  a fanout of 4 above the leaves; the warning moved from level 2 to a leaf
  net driven by ``sg13g2_buf_2`` (0.64 of the supply).
* ``t9`` uses ``sg13g2_buf_4`` at the leaves and ``sg13g2_buf_8`` above,
  with no crosstalk warning left.

.. list-table:: Depth counts buffer and inverter levels, long-wire repeaters on the root net included
   :header-rows: 1

   * - net
     - sinks
     - depth ``base``
     - depth ``r20``
   * - core reset (``u_core_reset`` or ``test_mode``)
     - 649
     - 21
     - 8 (3 repeaters to the tree's top, 5 levels)
   * - control reset
     - 346
     - 19
     - 13 (7 repeaters to the tree's top, 1 inverter, 5 levels)
   * - pass 1 store read parity
     - 107
     - 13
     - 4
   * - enables of pass 0 (``_02581_``, ``_02557_``, ``_02579_``)
     - 290, 265, 202
     - 8, 9, 10
     - 5, 4, 5
   * - history age decodes (``_08262_``, ``_14920_``)
     - 60
     - 12
     - 2

Reset timing (slow corner recovery, fast corner removal, func mode):

.. list-table::
   :header-rows: 1

   * - reset
     - recovery slow ``base`` / ``r20`` (ns)
     - removal fast ``base`` / ``r20`` (ns)
   * - core
     - +3.473 / +7.207
     - +0.176 / +0.659
   * - control
     - +14.496 / +16.567
     - +0.785 / +0.887

In the shift mode ``test_mode`` holds both resets inactive by case
analysis, so they have no recovery or removal check there.
``make reports`` tables every tree with its sinks, depth and slack at both
corners in both modes (``trees.txt``).

Tie cells
---------

The floorplan gives every tied pin its own tie cell, and the repair at
placement joins those of standard cells within its own limit of pins and
wire (6,485 removed in ``base``), but leaves each SRAM pin its own. Merging
all loads within 40 um at placement (``t3``) was undone by the repair, which
split them again. The flow now merges only SRAM pins within 15 um, 8 at most
to a tie cell, and keeps those ties from the repair (``flow/tie_merge.tcl``):
1,176 SRAM pins share 368 tie cells instead of 1,176. The 538 tie cells
with one load each that remain drive reset pins of flops without reset,
which the repair keeps apart because crosstalk on a longer tie wire could
reset the flop.

Running-sum regions
-------------------

Run ``t10`` is ``t9`` without the placement regions of the running sums.

.. list-table::
   :header-rows: 1

   * - run
     - pass 0 loop (ns)
     - pass 1 loop (ns)
     - worst setup (ns)
     - global route overflow (final, H / V / total)
     - router violations
   * - ``t9``, regions
     - +1.906
     - +2.533
     - +1.85
     - 0 / 0 / 0
     - 0
   * - ``t10``, no regions
     - +2.119
     - +2.902
     - +1.74
     - 0 / 1 / 2
     - 0

Both loops (the running-sum registers to themselves) have more slack without
the regions, the worst path (the geometry setup's adder, not a loop) moved by
0.1 ns, and the two edges of overflow were routed clean by the detailed
router. The regions are removed (``flow/regions.tcl`` is gone). ``r20`` is
``t10`` from the committed scripts and repeats it exactly.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``base``
     - ``r20``
   * - cells, filler cells apart
     - 39,645
     - 36,555
   * - rebuffer cells
     - 2,490
     - 1,364
   * - hold buffers
     - 1,884
     - 860
   * - clock tree buffers
     - 2,584
     - 1,586
   * - tie cells
     - 2,826
     - 1,769
   * - ``clk`` spread slow / fast (ns)
     - 0.665 / 0.263
     - 0.284 / 0.132
   * - ``clk`` mean latency slow / fast (ns)
     - 2.646 / 1.110
     - 2.381 / 1.010
   * - ``ctl_clk`` mean latency slow (ns)
     - 1.822
     - 1.516
   * - setup slow (ns)
     - +1.94
     - +1.74
   * - hold slow / fast (ns)
     - +0.25 / +0.10
     - +0.23 / +0.09
   * - SRAM input hold slow / fast (ns)
     - +0.24 / +0.10
     - +0.26 / +0.10

Release layout
~~~~~~~~~~~~~~

The whole sign-off of ``r20`` (``make signoff`` from a clean checkout of
a90b12b, ``signoff-3.rst``) failed the fanout limit at one clock net: six of
the eight SRAM clock taps had joined ``clknet_2_0_0_clk``, which then drove 9
pins. The tap search now passes over a tree net with 8 loads
(``flow/sram_clock.tcl``), and ``r21`` is the layout that results. Its SRAM
clocks lead the registers' mean arrival by 0.39 to 1.23 ns at the slow corner,
where ``r20`` had 0.53 to 0.75 ns, because one tap had to move to an earlier
net, and all 576 SRAM inputs meet hold at both corners.

.. list-table:: ``r21``, the release layout (flow reports; sign-off figures in ``signoff-3.rst``)
   :header-rows: 1

   * - figure
     - ``r21``
   * - cells, filler cells apart
     - 36,481
   * - rebuffer cells / hold buffers / clock tree buffers / tie cells
     - 1,372 / 736 / 1,586 / 1,769
   * - ``clk`` spread slow / fast (ns)
     - 0.300 / 0.140
   * - ``clk`` mean latency slow / fast (ns)
     - 2.491 / 1.079
   * - setup slow / hold fast (ns)
     - +1.81 / +0.10
   * - SRAM input hold slow / fast (ns)
     - +0.26 / +0.11

With the sign-off command's parasitics (``make reports``, ``clocks.txt``) the
spread is 0.284 ns at the slow corner and 0.130 ns at the fast corner.

Cells by class
~~~~~~~~~~~~~~

From ``scripts/cell_classes.py`` (``make reports``, ``cells.txt``), against
the 29,138 cells of synthesis, of which 888 are buffers that the
timing-driven placement takes out.

.. list-table::
   :header-rows: 1

   * - class
     - ``base``
     - ``r21``
     - cause
   * - scan flops
     - 8,529
     - 8,529
     - every flop swapped for its scan twin, not added
   * - clock gates
     - 176
     - 176
     - instantiated in the RTL
   * - tie cells
     - 2,826
     - 1,769
     - constant pins; SRAM pins now share them
   * - clock tree and SRAM taps
     - 2,592
     - 1,594
     - the tree of buffers without a set distance
   * - hold buffers
     - 1,884
     - 736
     - shorter clock paths below the points where registers part
   * - timing rebuffers
     - 2,490
     - 1,372
     - those of the wide nets replaced by their trees
   * - trees of wide nets
     - 0
     - 1,321
     - resets and enables of 32 loads or more
   * - test input trees
     - 1,249
     - 1,251
     - ``scan_en`` and ``test_mode``
   * - design repair
     - 402
     - 317
     - slew, capacitance, fanout and wire length
   * - port buffers
     - 159
     - 159
     - a buffer at each port
   * - antenna diodes
     - 1
     - 0
     - antenna repair
   * - rebuilt logic
     - 0
     - 125
     - logic rebuilt by timing repair
   * - logic of the netlist
     - 19,337
     - 19,132
     - synthesized cells, resized in place
   * - total
     - 39,645
     - 36,481
     -

What limits the spread
~~~~~~~~~~~~~~~~~~~~~~

``r21`` ends 0.034 ns over the builder's bound of 0.25 ns at the slow
corner (sign-off parasitics). The remainder lies in the branches behind the clock gates, whose
delays the builder makes up for by feeding the gates at arrivals from 1.06
to 1.87 ns (``e15``), not exactly. From one run to the next, placement
changes that touch no clock moved the spread between 0.27 and 0.50 ns
(``t2`` to ``t10``), so a figure near the bound is not a property of the
arguments alone. The clock gates are single ``sg13g2_slgcp_1`` cells, the
only size the kit has.

Run ``x1`` added the router's evening of the routed clock trees
(``repair_clock_tree -max_skew 0.25 -judge_by skew``) ahead of the hold
repair after routing, on the route of ``r21``. It counts the SRAM clock pins,
which lead on purpose, into the skew of ``clk`` (1,841 ps), so its one round
changed 823 clock cells, gained nothing by that measure and was undone. The
layout came out equal to ``r21``, and the step was not taken into the flow.

Not done
--------

* ``ctl_clk`` still ends 0.87 ns earlier than ``clk`` at the slow corner,
  and the hold buffers on its paths into ``clk`` stay.
* The 7 repeaters ahead of the control reset's tree carry it from its
  synchronizer to the middle of its registers. Placing the tree's top at the
  driver instead was not tried.
* Setup slack fell from +1.94 ns to +1.74 ns. The worst path is the same
  adder of the geometry setup, now with its capture register 0.24 ns earlier
  on the tree than its launch.
