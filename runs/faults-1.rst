Sign-off faults of the project's own checks
===========================================

The sign-off command now plants a bad input for each of the project's own
checks and requires the check to fail on it. Each ``[[fault]]`` entry in
``signoff/mbe.toml`` names a build that plants the input in a copy of the
project and of the judged flow run, and a command that must pass on a clean
copy and fail on the planted one with the given message. The checks read the
run through ``RESULTS``, the results folder that the command gets with
``-D results``, so a whole sign-off plants and judges the layout that it signs
off.

Three changes made the checks runnable on such a copy. The floorplan check
no longer has the placed DEF as a make prerequisite, because the copied
layout is older than the scripts and make would have rebuilt the whole flow.
The scan flush driver takes ``--plant`` to write a bug file's edits into the
netlist itself. ``make signoff`` passes a relative results folder, since a
build given an absolute path would damage the real run.

Faults
------

=======================  ================================================  ==============================  ==================================
fault                    planted input                                     command                         message required
=======================  ================================================  ==============================  ==================================
floorplan_bad_layout     ``tests/cases/floorplan_bad/mbe.def`` copied      ``make check-floorplan``         ``FAIL north edge order``
                         over the placed DEF
scan_cut_link            ``tests/scan/cut_link.bug`` in the final          ``make scan-flush`` on the      ``SCAN FAIL: 1 of 8 chains``
                         netlist (chain 7, scan data of flop 101 open)     final netlist
scan_swapped_links       ``tests/scan/swap_links.bug`` in the final        ``make scan-flush`` on the      ``SCAN FAIL: 1 of 8 chains``
                         netlist (chain 3, links 500 and 501 exchanged)    final netlist
pair_valid_reset         ``tests/xcheck/pair_valid_reset.patch`` on the    ``make xcheck``                 ``XCHECK ERROR m_axis_tvalid
                         RTL (odd-pixel valid bit without reset)                                           unknown``
handoff_missing_nets     the final DEF with ``u_stall.output_full`` and    ``make reports``                ``MISSING pipe_hold: no register
                         ``length_register`` renamed                                                       matches``
=======================  ================================================  ==============================  ==================================

Run
---

The run judged flow run ``faults-dev``, a copy of the routed and signed-off
run ``main``, at commit 2a95121:

.. code-block:: text

   signoff run signoff/mbe.toml --only faults \
     -D results=build/flow/faults-dev/results/ihp-sg13g2/mbe/base --out build/signoff/faults-2 -j 4

   PASS  faults       5 of 5 items passed, 137 s
     pass pair_valid_reset: the command exited with 2 and printed 'XCHECK ERROR m_axis_tvalid unknown'
     pass floorplan_bad_layout: the command exited with 2 and printed 'FAIL north edge order'
     pass scan_swapped_links: the command exited with 2 and printed 'SCAN FAIL: 1 of 8 chains'
     pass scan_cut_link: the command exited with 2 and printed 'SCAN FAIL: 1 of 8 chains'
     pass handoff_missing_nets: the command exited with 2 and printed 'MISSING pipe_hold: no register matches'
   SIGNOFF PARTIAL mbe (not signed off): 1 passed; not run: lock, design, ...

Every fault was caught, and no fault was left uncaught. The first run
(``faults-1``, on the uncommitted tree) had the same four faults without
``scan_swapped_links`` and caught all four. On the clean copies the same
commands gave ``floorplan check: all passed``, ``scan-flush: PASS, 8 chains,
8529 flops, 1367 shift cycles``, ``XCHECK PASS`` and ``CLOCKS PASS``.

Each check caught more than the required message:

* The bad floorplan layout failed 36 items, among them the outline, the
  macro orientation, the keep-outs, the pin order, TopMetal2 use and every
  chain.
* The cut link was found by the netlist trace (``chain 7: after 101 flops
  ... reaches nothing``, 264 flops on no chain) and by the shift simulation
  (1002 of 1002 bits unknown on chain 7).
* The swapped links were found by the trace (``chain 3: 1165 flops traced,
  1166 expected``) and by the simulation (106 of 201 bits wrong on chain 3).
* The reset patch made ``m_axis_tvalid`` unknown for one cycle and
  ``m_axis_tuser`` for 188 samples (189 errors).
* The hand-off report printed ``HANDOFF FAIL`` with both missing groups in
  both modes.

Limits
------

The faults need the results folder of a flow run under ``build/flow``,
because the checks find the stitch report and the floorplan derivation
beside it. A run given a copied layout folder, as ``full-1`` to ``full-3``
were, fails these faults. The copy holds only the files of over 1 MB that the
entries list under ``needs`` (the placed DEF, the final DEF and the final
netlist). The faults take about two minutes, most of it the hand-off and
clock reports, so a whole sign-off grows from about 15 to about 17 minutes.
The faults were run alone. No whole sign-off with them has been run yet.
