Mutant draw of release 1.7
==========================

The configured draw ran on the release 1.7 RTL, with the copy, running-sum,
setup, plane, sum store and normalizer changes of grade 125, in the sign-off
runs ``m3`` (``signoff/mbe.toml``) and ``m3-125`` (``signoff/mbe125.toml``)
of flow run ``m3``. The bench is the locked release 1.5 bench and takes no
new test in this release.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1422 s
           note: survivor 1 (all): rtl/mbe_bank_scheduler.sv:262: u_pass0.u_history.g_bank[0].u_scheduler.conflict is never reset
           note: survivor 10 (all): rtl/mbe_plane.sv:31: u_geometry.g_length[0].u_plane.column_moves stuck at 1
           note: survivor 29 (all): rtl/mbe_pair.sv:40: u_pass1.u_pair.in_odd stuck at 1

Both configurations drew the same mutants and gave the same verdicts: 27 of
30 caught over all modules (at least 85%) and 20 of 20 in control logic (at
least 70%). Coverage reached 1,025 of 1,026 lines and 334 of 343 branches,
and the uncovered line is again the stage 3 read of a bank scheduler.

.. code-block:: text

   draw                            all modules  control logic  survivors
   release 1.6 (c020a13)           27 of 30     20 of 20       1, 11, 29
   release 1.7 (run m3)            27 of 30     20 of 20       1, 10, 29

The survivors are the three mutants of release 1.6, at the same lines. The
draw follows the text of the RTL, so the ``column_moves`` mutant of the
planes is number 10 where it was 11, because the plane's file changed. No
new survivor came with the changes of release 1.7.

.. list-table::
   :header-rows: 1
   :widths: 9 24 20 47

   * - mutant
     - place
     - change
     - reason
   * - 1
     - ``mbe_bank_scheduler.sv:262``, pass 0, bank 0
     - ``conflict`` never reset
     - Redundant logic, as in release 1.6: the flag loads 0 one edge into the
       reset, while the output-full copy holds the pipeline.
   * - 10
     - ``mbe_plane.sv:31``, ``g_length[0]``
     - ``column_moves`` stuck at 1
     - The value register is clocked on every advancing pixel and loads the
       value that it holds, since the column step is zero. Only the power
       changes (survivor 11 of release 1.6).
   * - 29
     - ``mbe_pair.sv:40``, pass 1
     - ``in_odd`` stuck at 1
     - Changes no signal in any state reached after a core reset with
       ``scan_en`` low, which ``make mutant29-proof`` proves on the release
       1.7 RTL (it passes in CI and in ``make signoff``).

The new clock gate of the transform differences (``u_difference_gate``)
opens only at the edge after a transform write. A mutant that holds it open
would load the same differences at every ``ctl_clk`` edge, which no port
shows. It was not drawn in this release, and if drawn it would survive for
that reason.
