Mutant draw of release 1.6
==========================

Release 1.6 carries the release 1.5 function in the RTL (commit c020a13). The
memory test stops the input once the sequencer drains, the geometry unit
clears its pair flag when the input is stopped and the input buffer is
empty, and ``ID`` reads 0x4D424504. The bench is the locked release 1.5
bench, which takes no new test in this release, so the survivors keep their
written reasons. The proof that survivor 29 changes no signal is now one of
the project's checks.

Runs
----

Sign-off run ``fold-function``, on commit c020a13:

.. code-block:: text

   signoff run signoff/mbe.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/fold-function

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 61 s
   PASS  mutants      2 of 2 items passed, 191 s
           note: survivor 1 (all): rtl/mbe_bank_scheduler.sv:262: u_pass0.u_history.g_bank[0].u_scheduler.conflict is never reset
           note: survivor 11 (all): rtl/mbe_plane.sv:31: u_geometry.g_length[0].u_plane.column_moves stuck at 1
           note: survivor 29 (all): rtl/mbe_pair.sv:40: u_pass1.u_pair.in_odd stuck at 1
   SIGNOFF PARTIAL mbe (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The draw caught 27 of 30 over all modules (90%, at least 85) and 20 of 20
in control logic (at least 70), with none proved equivalent or set aside.
Coverage reached 999 of 1,000 lines and 333 of 342 branches, and the
uncovered line is the stage 3 read of a bank scheduler
(``mbe_bank_scheduler.sv``, line 114), as before. The ``workload`` run gave
726 input pixels per 1,000 cycles over 67,689 cycles, with 18.7 s of RTL
simulation (``rtl_simulation_s``).

==============================  ===========  =============  ==========
draw                            all modules  control logic  survivors
==============================  ===========  =============  ==========
release 1.4 (1c6ae40)           27 of 30     20 of 20       1, 11, 29
release 1.5 patched (0b8f0f8)   27 of 30     20 of 20       1, 11, 29
release 1.6 (c020a13)           27 of 30     20 of 20       1, 11, 29
==============================  ===========  =============  ==========

In the RTL the folding changed ``mbe.sv``, ``mbe_geometry.sv`` and
``mbe_regs.sv`` only. No drawn mutant lies on a changed line, and the
survivors stand at the same lines as in release 1.4.

Survivors
---------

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
     - Conf. 24 of release 1.3 (line 261 there). Redundant logic. The flag
       loads 0 one edge into the reset, while the output-full copy holds the
       pipeline (Palpable-MBE verification, Draw of release 1.0).
   * - 11
     - ``mbe_plane.sv:31``, ``g_length[0]``
     - ``column_moves`` stuck at 1
     - Conf. 11 of release 1.3. The accumulator value is clocked on every
       advancing pixel and loads the same value. Only the power changes.
   * - 29
     - ``mbe_pair.sv:40``, pass 1
     - ``in_odd`` stuck at 1
     - Changes no signal in any state reached after a core reset with
       ``scan_en`` low, which ``make mutant29-proof`` proves (below). It is
       mutant 24 of the release 1.0 draw, and the check set it aside in the
       release 1.2 draw (Palpable-MBE verification, Release 1.2).

The check's own proof of mutant 29 again ended without an answer, because it
cuts pass 1's pairing stage from pass 0. Its log ends with "No output failed
in 7 frames" and "Reached limit on the number of timeframes (8)".

Mutant 29
---------

``in_odd`` is read in two terms only, ``pair_done`` (``in_odd & even_valid``)
and the hold term of the waiting-even bit (``even_valid & ~in_odd``). Both
depend on it only while ``even_valid`` is 1. Pass 0's pairing releases an
even pixel only together with its odd partner, the stages of pass 0 move
valid bits and columns together on the advancing edges that pass 1 shares,
and so pass 1's pairing sees a valid odd pixel at its input in every cycle in
which an even pixel waits (Mutant draw of release 1.4, Mutant 29).

The argument holds on the folded RTL without change. ``mbe_pass.sv`` and
``mbe_pair.sv`` are as in release 1.4, and ``mbe`` connects the passes as
before. The new clear of the geometry unit's pair flag drops a lone even
pixel before it reaches pass 0. It changes only what enters pass 0, which
the proof leaves free.

The proof runs on the RTL of the checkout with the open formal tools
(SymbiYosys 0.68 and Yosys 0.69, RTL read with ``read_slang``, engine
``abc pdr``). The harness and its proof script are in
``tests/formal/mutant29``, and the proof has:

* Pass 0 (``mbe_pass``) with ``scan_en`` and ``test_mode`` at 0 and every
  other input free, ``pipe_hold`` included.
* Two copies of the pairing stage, fed from pass 0 as ``mbe`` feeds pass 1,
  with their ``in_info`` free. The proof script sets ``in_odd`` of the
  second copy to 1 after reading the RTL, which is mutant 29.
* The reset, low until the first ``clk`` edge and free after it, and
  ``clk`` itself free (``multiclock on``).
* The behavioural model of the clock gate cell (``sg13g2_slgcp_1``) behind
  ``mbe_clock_gate``.
* Stubs of both SRAM wrappers, whose read data is free on every step.
* The RTL's own assertions removed by the script.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - property
     - statement
   * - ``reference_partner``
     - the unmutated stage's waiting-even bit implies a valid odd pixel at
       the stage input
   * - ``mutant_partner``
     - the same on the mutated copy
   * - ``mutant_valid``
     - ``next_valid``, ``out_valid`` and ``busy`` of both copies are equal
   * - ``mutant_next``
     - next pixel and info are equal while ``next_valid`` is 1
   * - ``mutant_out``
     - output pixel, Cb and Cr are equal while ``out_valid`` is 1

``reference_partner`` is the written argument. ``mutant_partner`` shows that
in every state that the mutated stage reaches, its two terms take the values
of the unmutated ones, so from the same reset state and inputs it passes
through the same states as the unmutated stage. The
data registers of the copies start with independent values and load only
with their valid bits, so their data is compared where it is valid.

.. code-block:: text

   make mutant29-proof
   (cd tests/formal/mutant29 && sby -f -d .../build/formal/mutant29/proof mutant29.sby proof)

   engine_0: Property proved.  Time =     6.42 sec
   summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:11 (11)
   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)

The time and work folder are cut from each line. The model that the solver
reads holds 2,505 flip-flops and 29,327 AND gates, and the whole target
takes about 12 s.

Bad inputs
----------

``make mutant29-proof-bad`` runs two variants of the same harness. Each must
end as a failed proof with a counterexample to ``reference_partner``, and
the first also to ``mutant_valid``, which shows that the mutant is applied.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - task
     - change
     - result
   * - ``free_input``
     - both copies fed from a free input in place of pass 0
     - FAIL at step 3: ``reference_partner``, ``mutant_partner``,
       ``mutant_valid``
   * - ``no_partner``
     - the partner term of both partner properties set to 0
     - FAIL at step 25: ``reference_partner``, ``mutant_partner``, so a
       waiting even pixel is reached

A step is one setting of the free inputs, ``clk`` among them, so a
``clk`` cycle takes at least two steps. Both variants took 15 s together.
The results match those of the scratch proof of release 1.4.

Not checked
-----------

* The SRAMs are abstracted. Their read data is free on every step, and the
  wrappers' own enable logic is left out.
* ``scan_en`` and ``test_mode`` are held at 0. With ``scan_en`` high every
  clock gate opens and the pairing registers load on every edge, so the
  argument does not hold in scan shift. The interface description gives
  ``scan_en`` as 0 in operation.
* Only pass 0 and the pairing stage are in the proof. The geometry unit, the
  stall control and the reset synchronizer are replaced by free inputs, and
  the rest of pass 1 reads the stage only through the outputs that the
  proof compares.
* The proof is on the RTL with the behavioural clock gate, not on a netlist.
* The bench runs with the mutant and the port hashes of release 1.4 were not
  repeated on the folded RTL, and no further seed was drawn. The netlist
  simulations were not part of run ``fold-function``.
