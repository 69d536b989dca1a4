Mutants and coverage of the stall counter (release 1.1)
=======================================================

Release 1.1 adds ``mbe_stall_count`` (the running count, the started flag and
the ``STALLS`` and ``FIELDS`` registers behind their clock gates) and the read
decode of ``STALL_COUNT`` in ``mbe_regs``. The bench patch
``eco/03-bench.patch`` checks the register against a count that the bench
takes at the ports. These runs judge that bench on the patched copy with the
sign-off's bench, coverage and mutant checks.

Runs
----

The configured run used the patched copy of ``make eco-source`` with the three
patches of ``eco/`` and the bench of commit 7625e89:

.. code-block:: text

   make eco-source
   signoff run signoff/mbe_eco1.toml --only bench,mutants,coverage -j 4 --out build/eco-tb/mut-final

   PASS  bench        16 of 16 items passed, 40 s
   PASS  coverage     3 of 3 items passed, 42 s
   PASS  mutants      2 of 2 items passed, 168 s
     note: survivor 1 (all): mbe_bank_scheduler.sv:222: u_pass0.u_history.g_bank[0].u_scheduler.conflict is never reset
     note: survivor 25 (all): mbe_pair.sv:40: u_pass1.u_pair.in_odd stuck at 1

The twelve runs took 7.3 s of simulation together (``rtl_simulation_s``),
against the limit of 40 s. The bench of the earlier commit 98897b6, without
the long output hold of the ``stalls`` runs, took 6.2 s and gave the same
draw and the same verdicts.

Six further draws (``--seed 2`` to ``--seed 7``, ``--only mutants``) were run
with the bench of commit 98897b6, in addition to the configured draw, to
place more mutants on the new code. They used a second copy of the patched
sources under ``build/eco-tb`` with the same three patches, and a copy of
the configuration that names its design description, because
``build/eco1`` is rewritten by every ``make eco-source``.

============  ==========  ==============  ===============
draw          all         control logic   on new code
============  ==========  ==============  ===============
configured    28 of 30    20 of 20        2, both caught
seed 2        30 of 30    17 of 20        1, caught
seed 3        25 of 30    17 of 20        4, all caught
seed 4        25 of 30    17 of 20        1, caught
seed 5        26 of 30    17 of 20        1, caught
seed 6        27 of 30    19 of 20        1, caught
seed 7        27 of 30    17 of 20        1, caught
============  ==========  ==============  ===============

Mutants on the new code
-----------------------

Eleven of the 350 drawn mutants fall in ``mbe_stall_count``. None falls on
the changed lines of ``mbe_regs`` (the ``stalls`` and ``fields`` ports, the
identifier, the index of ``STALL_COUNT`` and its read decode). The other
mutants of ``mbe_regs`` in these draws lie on lines of release 1.0.

=======  ======  ====================================================  ==============
draw     number  change                                                caught by
=======  ======  ====================================================  ==============
config.  14      ``mark_transfer`` stuck at 0 as the condition of      ``rising``
                 the running count's clear
config.  93      bit 1 of the running count inverted at the adder      ``rising``
seed 2   7       ``input_valid & input_ready`` stuck at 0 in           ``rising``
                 ``mark_transfer``
seed 3   3       ``input_valid`` stuck at 0 in ``stall_cycle``         ``rising``
seed 3   91      ``mark_transfer`` stuck at 1                          ``rising``
seed 3   95      ``~running_full`` stuck at 0 in the count gate's      ``rising``
                 enable
seed 3   101     ``~input_ready`` stuck at 1 in ``stall_cycle``        ``rising``
seed 4   16      bit 0 of the increment constant inverted              ``rising``
seed 5   15      ``running_full`` stuck at 1                           ``rising``
seed 6   13      ``running_full`` inverted in the count gate's         ``rising``
                 enable
seed 7   8       bit 0 of the ``FIELDS`` increment inverted            ``linestart``
=======  ======  ====================================================  ==============

Every mutant on the new code was caught, so no test was added for a
survivor. The column names the run that the check reports, which is the
first to fail. Ten of the eleven are caught by the reads of ``STALL_COUNT``
in ``rising``, the shortest run.

Reach of the bench
------------------

The largest figure in any run is 117,495 stalls (``stalls``, after an output
hold of 117,468 cycles), far below the saturation at 16,777,215. The
following mutants are therefore out of the bench's reach. None of them was
drawn, and each would survive.

* Saturation taken out, ``~running_full`` stuck at 1 or ``running_full``
  stuck at 0. The count would wrap after 16,777,215 stalls in one field, which
  is more than eleven times the bench's run limit of 1,500,000 cycles. The
  unit test of the counter at a width of 4 covers this case.
  ``make stall-count-test`` passes on the patched copy with 1,858 updates,
  270 of them at the limit of 15, and ``make stall-count-test-bad`` shows that
  the same bench fails on exactly this fault (``one beyond the limit: stalls 0
  fields 4, expected stalls 15 fields 4``).
* Bits 17 to 23 of the running count or of ``STALLS`` stuck at 0, and the
  carries into them. No run sets them. Before commit 7625e89 no run set
  bits 15 and 16 either (largest figure 20,963). The ``stalls`` runs now
  end with a field of over 2**16 stalls, which sets bits 14 to 16.
* The reset of the running count removed. The started flag is cleared by
  the same reset, and the first mark transfer after it clears the running
  count before any figure is published, so the count's own reset changes no
  port.

Coverage
--------

The configured run covered 803 of 804 lines (99.88%) and 274 of 283 branches
(96.82%). ``mbe_stall_count`` and the changed lines of ``mbe_regs`` are
covered in full. The nine points not reached are all code of release 1.0: four
in ``mbe_bank_scheduler``, two in ``mbe_geometry`` and one each in
``mbe_norm``, ``mbe_regs`` (a read response held while ``s_axil_rready`` is
low) and ``mbe_setup``.

Survivors elsewhere
-------------------

The two survivors of the configured draw (1 and 25) are logic of release 1.0
that the verification description already lists as redundant. The further
draws left 36 survivors, all in logic of release 1.0: 13 in the bank
scheduler, 6 in the geometry unit and its planes, 3 in the address
generator, 2 each in the history, the setup, the stall control, the
running-sum store and the top level (a useful-column compare and an SRAM
test-mode term), and one each in a pass, the normalizer, a skid buffer and
an SRAM wrapper. The draws of seeds 3 and 4 caught 25 of 30 over all
modules, below the bar of 26. These survivors are outside the new code and
were not examined here.

Not run
-------

Gate-level simulation of the new bench, the four-state reset simulation and
the scan shift simulation were not part of these runs.
