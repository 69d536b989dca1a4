Spare flops on a gated branch
=============================

Release 1.6 takes the 160 spare flops off the running clock (architecture
notes, Release 1.6 plan, Spare flops). Each group of at most ten spare flops
is clocked by a spare clock gate (``sg13g2_slgcp_1``), a sink of the ungated
``clk`` tree, whose functional enable is the spare enable register and whose
test enable is ``scan_en``. The spares exist only from the first global
placement on, so the branch was tried on scratch layouts built through spare
insertion, the scan stitch and the clock tree before it entered the flow.

Trial g1
--------

``make FLOW_RUN=g1 cts`` built the folded RTL (commit c020a13) through the
clock tree in 35 s. The flow was that of commit 5837a94 less two refinements
that came from this run: the groups were plain halves of the cluster set
across its longer extent, and each gate stood at the nearest free place to
its group's centre.

The early sign-off on the tree's database judged the constraints in both
modes with ideal clocks:

.. code-block:: text

   signoff run signoff/mbe.toml --early build/flow/g1/.../4_cts.def -j 4 --out build/signoff/g1-early
   PASS  exceptions   3 of 3 items passed, 32 s
   PASS  constrained  19 of 19 items passed, 33 s
   PASS  sdc          21 of 21 items passed, 33 s
   figures: timed_endpoints=36570 exceptions=12 excepted_endpoints=12 max_delays_ns=5
   SIGNOFF PARTIAL mbe (not signed off): 4 passed; not applicable: placement

Among the ``constrained`` items, ``clock/func`` and ``clock/shift`` found no
register clock pin without a clock, ``endpoints/func`` and
``endpoints/shift`` no unconstrained endpoint, and ``registers`` no register
clocked in no mode. The gated branch therefore stays clocked under the
functional case analysis, where a tied enable had left the parity register
of release 1.5's first scratch layout unclocked and the scan data pin after
it unconstrained. Timed endpoints rose by 30 against release 1.5 (36,540),
for the gates' enable and test-enable pins and the enable register.

Sign-off's power check could not judge the tree's database, because it
extracts routed wires:

.. code-block:: text

   signoff run signoff/mbe.toml --only power -D results=build/flow/g1/... -D stage=4_cts --out build/signoff/g1-power-cts
   ERROR power        0 of 1 items passed, 174 s
           error run: extraction found no routed net

The spare line was therefore measured on the routed layout of run g2 below,
whose flow differs from g1 only in the grouping.

The spare report on the tree's DEF failed once, on its own rule: the spare
tie of cluster 48 also drove the enable register's D, which the report did
not yet allow. It also showed groups up to 1,068 um across, because the
halves near the SRAM towers held clusters on both sides of a tower. The
report now allows the enable register's D on a cluster tie, and the flow
swaps members between groups while that brings them nearer to their groups'
medoids, and places each gate beside its group's central cluster.

Run g2
------

``make FLOW_RUN=g2 gds`` at commit 5837a94 built the folded RTL to GDS (37 s
through the tree, 42 s from there). The spare report on its tree passed,
with 16 groups of ten flops whose farthest flop lies 416 to 675 um from its
gate. Sign-off on the routed layout failed on the record alone, which still
held release 1.4's figures:

.. code-block:: text

   signoff run signoff/mbe.toml -D results=build/flow/g2/... -j 8 --out build/signoff/g2
   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 54.674, recorded as 55.963 (within 1.12)
   SIGNOFF FAIL mbe (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

``make power-report`` on that run gives the spare line in operation:

.. code-block:: text

   spare line in operation              cells       mW        nJ  cells by size
   spare clock gates                       16    0.024      16.2  slgcp_1 16
   spare enable register                    1    0.004       2.9  sdfrbp_1 1
   spare flops                            160    0.014       9.4  sdfrbp_1 152, sdfrbp_2 8
   their own clock buffers                 74    0.029      19.4  buf_1 15, buf_2 2, buf_4 14, buf_8 43
   spare line                             251    0.071      48.0  at most 0.15 mW
   note, not in the spare line: the spare cells' share of the shared buffers is 0.089 mW

==================================  ============  ============
figure                              release 1.5   run g2
==================================  ============  ============
spare line (mW)                     1.367         0.071
workload energy (nJ)                37,877        37,008
energy with SRAM access counts      41,873        41,004
``clk`` ungated trunk (mW)          2.167         2.022
setup, slow corner (ns)             +1.487        +1.300
hold, fast corner (ns)              +0.054        +0.039
==================================  ============  ============

Release 1.5's spare line is the same report on its run ``eco2``
(``runs/energy-counts-1.rst``), with the spare flops and the 82 buffers that
clocked them alone. The gated branch meets the spare line's cap of 0.15 mW
with room, so it entered the flow, and the fallback of 20 spare flops on the
ungated tree was not built.

Not checked
-----------

* The spare line was not measured on the tree's database, for the reason
  above.
* The trial's groups were judged by the report's distances alone. The
  latency of the gated branches is judged by sign-off's clock checks on the
  routed layout, and a spare flop's clock arrival against a register's only
  on the scratch metal change.
