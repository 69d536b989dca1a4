Clock gates of the memory self-test
===================================

The memory self-test of release 1.3 added 26 clock gates, and the ungated
``clk`` trunk grew from 128 buffers and 1.480 mW to 197 buffers and
1.907 mW (+289 nJ, ``power-s1.txt``) to reach them. Most of these gates
enable one to nine registers that never load in video, so the trunk that
reaches a gate can cost more than the gate saves. This record judges each
gate by that balance, merges the ones that lose, and compares two layouts
at the clock tree. Every figure below is an estimate from the clock-tree
stage, and the workload energy comes from sign-off on a routed layout.

Runs
----

Both runs take the flow to the clock tree with 4 threads (``make cts``).
Run ``e0`` is the release 1.3 RTL (commit 60191a8), and its ungated tree has
exactly the buffers of sign-off run ``s1`` by size (211, of which 110
``sg13g2_buf_1`` and 35 ``sg13g2_buf_16``). Run ``e1`` is the RTL of commit e6fc0ee, which differs from the one laid
out in a comment alone.

The sign-off activity that ``make power-estimate`` needs is written only by
the power check on a routed layout, and neither run was routed, so that
target did not run. The power figures come instead from a walk of the
``clk`` tree in the timer at the typical corner with placement parasitics,
with every data net at zero activity and the clock running freely. An
ungated buffer or gate then takes its full video power. A gated branch takes
the power that it would draw on an open clock, which is what its gate saves
when it stays closed. The walk is not part of the repository. On the tree of
``e0`` it gives 2.289 mW for the ungated buffers, where sign-off gave
2.018 mW for the same tree after routing.

Cost and saving of each gate
----------------------------

A gate's trunk share is the power of each ungated buffer above it divided
by the number of ungated sinks (gates and registers) below that buffer.
Savings assume the workload's rates, in which every gate of the test stays
closed, the parity gate opens for 726 of every 1,000 edges and the stage 8
length gate for each moving pixel. Figures are in uW for each gate, run
``e0``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 22 10 10 10

   * - gates (count)
     - place
     - registers each
     - enable
     - saving
     - gate
     - trunk share
   * - sequencer state (1)
     - centre
     - 7
     - ``run``, drain, test or done
     - 65.5
     - 4.4
     - 9.0
   * - sequencer test (1)
     - centre
     - 88
     - test
     - 455.3
     - 4.3
     - 5.5
   * - sequencer streams (2)
     - centre
     - 19, 20
     - start or stream valid
     - 91.0 to 99.7
     - 3.3 to 3.7
     - 5.2 to 7.8
   * - collar fail bits (8)
     - tower
     - 1
     - start or compare
     - 3.5
     - 3.5
     - 7.6 to 16.2
   * - history bank test bits (4)
     - tower
     - 8
     - test
     - 34.7 to 39.7
     - 3.3 to 3.7
     - 14.3 to 14.6
   * - store data bits 63:55 (2)
     - tower
     - 9
     - test
     - 39.1 to 40.1
     - 4.1 to 4.2
     - 12.3 to 15.1
   * - store capture bits 63:55 (4)
     - tower
     - 9
     - test and read of the macro
     - 38.7 to 48.1
     - 3.3 to 5.1
     - 15.1 to 25.0
   * - input parity flag (1)
     - north
     - 1
     - input transfer, 72.6% of edges
     - 1.0
     - 3.5
     - 6.7
   * - input stop flag (1)
     - north
     - 1
     - drain
     - 3.5
     - 3.5
     - 6.7
   * - stage 8 length (2)
     - centre
     - 3
     - moving stage 7 pixel or test
     - 2.8 to 4.0
     - 3.4 to 4.9
     - 15.1 to 16.2

The shares add up to 351 uW for the 26 gates, against 9.2 uW for the mean
gate of the block. Only 13 ungated buffers serve test gates alone, because
the tree builder balances every sink to the same depth. A gate with one
register sits at level 9 or 10 of the ungated tree, where a gate with a
deep gated branch sits at level 5 to 7, so the trunk reaches the shallow
gates through further levels that they share with their neighbours.

Change
------

The fail gates, the stop gate and the length gates cost more than they
save. Gates were merged only where the registers keep their value after
every edge and no register gains logic:

* The two collars of a pass's history banks share one fail gate, and the
  two banks one test gate, in ``u_history``, because their enables were
  identical and the gates stood side by side (83 um apart in pass 0).
* The two collars of a pass's running-sum macros share one fail gate.
* The stage 8 length register runs on the luma running-sum loop gate,
  which has its enable.
* The input stop flag runs on the sequencer's state gate. Outside the drain
  the flag's next value is its own.

The store's capture gates and data gates have enables of their own and save
more than they cost, so they stay, as do the sequencer's gates. The parity
flag would save about 2.5 uW on the open clock. It would stay a sink of the
ungated tree there, and it would need a multiplexer on the path from
``s_axis_tvalid``, so it keeps its gate.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure, clock-tree stage
     - ``e0``
     - ``e1``
   * - synthesized cells, registers, clock gates
     - 30,758, 8,466, 220
     - 30,821, 8,466, 211
   * - cells after the tree, area (um2)
     - 38,393, 843,197
     - 37,965, 837,313
   * - ungated ``clk`` buffers
     - 211
     - 237
   * - of them ``buf_1``, ``buf_2``, ``buf_4``, ``buf_8``, ``buf_16``
     - 110, 8, 18, 40, 35
     - 160, 14, 11, 27, 25
   * - ungated ``clk`` buffers, power (mW)
     - 2.289
     - 1.923
   * - gates on ``clk``, power of their clock (mW)
     - 204, 0.876
     - 195, 0.839
   * - gated branch buffers, power on an open clock (mW)
     - 1,449, 14.141
     - 1,464, 14.080
   * - worst ungated net slew, slow corner (ns)
     - 0.334
     - 0.625 (``clknet_3_0_0_clk``, ``sg13g2_buf_8``)
   * - register latency mean and spread, slow (ns)
     - 2.801, 0.431
     - 2.648, 0.525
   * - register spread, fast (ns)
     - 0.320
     - 0.413
   * - setup WNS slow, hold WNS slow and fast (ns)
     - +1.550, +0.170, +0.100
     - +1.900, +0.220, +0.100
   * - hold buffers
     - 789
     - 534
   * - ``pipe_hold`` levels and slack, ``func`` (ns)
     - 3, +2.764
     - 3, +2.291
   * - length and reciprocal levels and slack, ``func`` (ns)
     - 7, +2.201
     - 4, +1.934
   * - ``ctl_clk`` window at the fast corner, late and early (ns)
     - 0.567, -0.006
     - 0.193, -0.011

Buffer counts come from ``make clock-levels``, timing from the flow's
``4_cts_report.txt`` and ``make reports``, power from the walk above. The
ungated buffers and the gates draw 0.403 mW less, about 273 nJ over the
workload window of 676,890 ns, or about 240 nJ scaled by the ratio of
sign-off to the walk on ``e0``. That would leave release 1.3's 36,876 nJ at
about 36,640 nJ before the spare cells. The tree has 26 more ungated
buffers, mostly ``sg13g2_buf_1``, but 10 fewer ``sg13g2_buf_16`` and 13
fewer ``sg13g2_buf_8``. The change is committed.

Note that synthesis maps the whole netlist anew after the change, so the
two placements differ throughout, and one layout of each cannot separate
the merge from the tree builder's response to a new placement. The worse
register spread, the slow trunk net and the narrower ``ctl_clk`` window
before its repair belong to that difference as much as to the merge. The
routed release run must confirm the energy.

Checks on commit e6fc0ee
------------------------

* ``make sim``: 12 of 12 bench runs pass.
* Sign-off ``--only lock,design,bench`` (``build/signoff/bench``): design
  and bench pass (16 of 16), throughput 726. Lock was not applicable in
  the working folder, because no lock folder lies beside it.
* ``make equivalence`` on the synthesized netlist, and on the placed
  netlist of ``e1`` with its chains and ``scan_en`` held low: equivalent.
* ``make xcheck``, ``make mbist-faults`` (15 of 15) and
  ``make mbist-faults-bad`` pass. The bad input now ties the clock input of
  the collar of line parity 1 low, since the collar no longer owns its gate.

Not run: routing, sign-off power and every layout check, the mutant draws
and coverage, the netlist simulations, the scan shift simulation, and
``make power-estimate`` (no activity file, as above). The walk's power
figures assume free-running clocks on the gated branches, so the change of
the functional branches between the two trees (0.061 mW at full rate) is
not weighed by their enables.

Routed result
-------------

Two routed layouts with the spare cells and the ``ctl_clk`` window of
release 1.4 judge the merge at sign-off: flow run ``s2`` has the 26 gates of
release 1.3 (commit 759211c), and ``s3`` the merged gates (RTL of commit
e6fc0ee, spare cover of commit ad2a9dd). Their sign-off power checks
(``--only power,slack,clocks``) read:

=============================  ==========  ==========
figure                         ``s2``      ``s3``
=============================  ==========  ==========
sign-off power                 55.864 mW   55.522 mW
workload energy                37,814 nJ   37,582 nJ
clock gates                    220         211
spare clusters                 117         115
setup, slow corner             +1.596 ns   +0.866 ns
hold, fast corner              +0.061 ns   +0.069 ns
=============================  ==========  ==========

The merge saves 0.342 mW, 231 nJ over the workload window, close to the
estimate of about 240 nJ. Two spare clusters fewer account for about 16 nJ
of it (spare report on ``s1``: 7.96 uW for each spare flop with its share of
the leaves). The merge stays in release 1.4. The lower setup slack of ``s3``
is on the ``ctl_clk`` to ``clk`` crossings, which carry the hold delay of
the new window, and moves between layouts. The clock spread of the merged
trees is treated in ``spares-1.rst`` (Clock tree).
