Mutant draws of seeds 3 and 4 on the release 1.2 sources
========================================================

The record of release 1.1 (Mutants and coverage of the stall counter, Survivors
elsewhere) ran six extra mutant draws on the patched copy of release 1.0. The
draws of seeds 3 and 4 caught 25 of 30 mutants over all modules, one below the
bar of 26, and their survivors were listed as logic of release 1.0 that was
not examined. The stall count now lives in ``rtl/``, so both draws were run
again on the sources of commit 9006d0f, and every survivor was examined.

Runs
----

.. code-block:: text

   signoff run signoff/mbe.toml --only design,bench,mutants --seed 3 -j 3 --out build/signoff/mutants-seed3
   signoff run signoff/mbe.toml --only design,bench,mutants --seed 4 -j 3 --out build/signoff/mutants-seed4

   FAIL  mutants      1 of 2 items passed, 277 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   FAIL  mutants      1 of 2 items passed, 306 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

=====  ===========  =============  =====================================
seed   all modules  control logic  set aside or replaced
=====  ===========  =============  =====================================
3      25 of 30     17 of 20       1 proved equivalent
4      25 of 30     17 of 20       1 proved equivalent, 1 caught by a hang
=====  ===========  =============  =====================================

Both draws hold the same 51 mutants as on the patched copy, at the same
expressions and with the same verdicts, because the draw follows the text of
each expression and no drawn line changed. The bench run passed 16 of 16
items in both. Coverage and the netlist simulations were not part of these
runs.

How the survivors were examined
-------------------------------

The RTL at each mutated place was read first. Three kinds of scratch runs,
kept outside the repository, then tested the reasoning with the locked bench
and the sign-off command's simulator:

* the unmutated design with counters of the edges at which the mutated
  expression differs from the original, over all twelve bench runs;
* the survivors themselves, through the binaries of the mutant check, on the
  ``workload`` run and on cases written with the model's case generator into
  a scratch folder, from which the bench reads them under the name of a run;
* copies of the RTL with the change made by hand, with and without the RTL's
  assertions, which the mutant check leaves out.

A hand-made copy matched the drawn mutant wherever both ran: the same bench
verdicts and the same workload figure. For mutant 11 of seed 4 the name does
not say which stage of ``need`` is changed. Its stage 0 form survives as the
drawn mutant does, and its stage 3 form fails seven runs at the ports, so
the drawn one is the stage 0 form.

Survivors
---------

"Shown" means that a scratch case made the mutant fail the bench while the
unmutated design passed it, or failed it only on the expected end status of
an early mark. The counts of the unmutated design are over the twelve bench
runs.

.. list-table::
   :header-rows: 1
   :widths: 8 22 20 10 40

   * - mutant
     - place
     - change
     - short run reaches it
     - reason
   * - 3/21
     - ``mbe_plane.sv:68``, origin gate of ``g_length[1]``
     - ``advance`` stuck at 1 in ``advance & next_origin``
     - yes, shown
     - The origin is loaded while the pixel at column 480 of a first line
       waits. Only an early mark right after that pixel leaves the stale
       column behind, and the mutant then overwrites the new field's origin
       on the first edge after the setup. A field ended after column 480,
       followed by a field with vertical motion, made the second field's
       output wrong from its second line on. Ended after column 479 it
       matched.
   * - 3/22
     - ``mbe_geometry.sv:94``
     - 480 read as 488 in ``image_width < STRIPE_USEFUL``
     - yes, shown
     - Widths of 482 to 486 get a first stripe that is too wide, and a
       482-wide field failed. No bench field is between 481 and 487 wide.
   * - 3/23
     - ``mbe_bank_scheduler.sv:119``, pass 0, bank 0
     - a write is urgent at age 2 instead of 3
     - timing only
     - 13,752 edges of the workload differ, and the output stays
       bit-exact. Writes go ahead of reads after two pixels instead of the
       three of the specification (Bank scheduler), which no port outcome
       depends on. The workload figure rises to 778.
   * - 3/24
     - ``mbe_bank_scheduler.sv:104``, pass 0, bank 0
     - the case item of stage 3 compares a changed stage, so a stage 3 read
       takes ``first_address[0]``
     - no
     - No bank issues a read at stage 3 in any bench run, nor in seven
       extra walks with L shrinking along diagonals. That needs an urgent
       write on the edge of a pixel's stage 2 read, and no input that does
       so is known.
   * - 3/28
     - ``mbe_geometry.sv:141``
     - ``in_valid`` stuck at 1 in ``in_valid & in_user[1]``
     - yes, shown
     - The input buffer keeps the mark word after its transfer, so a mark
       followed by no input looks like a new mark. After a one-pixel field,
       a committed field of another set was blurred with the old set,
       because the mutant had copied it too early. A
       mark followed by an input gap longer than the drain and setup reaches
       it as well. The bench never leaves the mark word alone in the buffer.
   * - 3/96 (control)
     - ``mbe_bank_scheduler.sv:284``, pass 1, bank 0
     - ``access_valid & access_write`` stuck at 0 in ``busy``
     - no
     - The pixel whose pair is written stays in stages 8 to 10 of the pass
       until the write is done, so the pass is busy anyway. At no drain of
       the bench or of the scratch cases was the write the last busy term.
   * - 3/97 (control)
     - ``mbe_pass.sv:449``, pass 1
     - ``pair_busy`` stuck at 0 in ``busy``
     - yes, shown
     - The setup can start while the last pair of a field waits at the entry
       of pass 1, and the pair then takes the new walk. At the end of a whole
       field that pair is apron, which is not output. Fields ended early in
       their useful columns, followed by a field in another direction under
       the pair gaps of ``chroma``, gave 4 of 30 seeds with errors (a gap of
       20 or more cycles before the last pair).
   * - 3/102 (control)
     - ``mbe_bank_scheduler.sv:86``, pass 0, bank 1
     - ``issued[3] < need[3]`` stuck at 1
     - timing only at the ports
     - Held edges repeat reads that were already issued. The output stays
       bit-exact, and the workload figure falls to 570 pixels per 1,000
       cycles, below the 664 of the interface description, which the bench
       prints but does not judge. With the RTL's assertions, "bank read
       performed after its pixel left" fails 7 of the 12 runs.
   * - 4/8
     - ``mbe_setup.sv:235``
     - bit 19 of ``denominator`` stuck at 0 in ``denominator >= numerator``
     - yes, shown
     - Bit 19 is 128 pixels of velocity, so steep directions within 128
       pixels of the diagonal at a centre speed above 128 pixels turn
       shallow. Fields with centre velocities of (130, 130) and (129, 131)
       and a shutter of 12/256 failed from their first output pixels. No
       bench field moves that fast.
   * - 4/11
     - ``mbe_history.sv:143``, pass 0, bank 0, stage 0
     - the bank of the second read stuck at 0
     - no
     - Bank 0 also reads at stage 0 for a pixel whose second tail lies in
       bank 1 (450 edges in ``lengths``). That pixel takes no word from
       bank 0, so the extra word is never selected. Output and workload
       figure are unchanged, with and without the RTL's assertions.
   * - 4/18
     - ``mbe_stall.sv:34``
     - the busy terms stuck at 1 in ``pipeline_empty``
     - yes, shown
     - The setup starts at the first bubble that reaches the output filter.
       In the bench every drain ends with apron pixels, which are not
       output, and the workload only shortens by 30 cycles. Fields ended
       early under random input gaps, each followed by a field in another
       direction, failed at all 12 seeds tried.
   * - 4/25
     - ``mbe_bank_scheduler.sv:89``, pass 1, bank 1
     - bit 0 of ``need[0]`` stuck at 0 in ``need[0] != 2'd0``
     - timing only
     - One-word reads are issued at stage 1 instead of stage 0 (12,336 edges
       of the workload). The output stays bit-exact and the workload figure
       rises to 742.
   * - 4/26
     - ``mbe_norm.sv:81``, pass 1 luma
     - bit 9 of the sum of rows 0 to 5 stuck at 0
     - no
     - Row i is at most 65,536 shifted right by 13 - i, so rows 0 to 5 add
       to at most 8 + 16 + ... + 256 = 504 and bit 9 is always 0. The
       mutant is equivalent, and the check's proof did not finish in time.
   * - 4/97 (control)
     - ``mbe_bank_scheduler.sv:222``, pass 1, bank 0
     - ``fresh`` never reset
     - no, at the ports
     - A word flag kept over a reset (7 of the 48 resets of ``resets``) is
       cleared on the first advancing edge. It counts a word only for owner
       2 or in a conflict, and the reset clears both. With the RTL's
       assertions, "bank word at the output leaves unread" fails every run.
   * - 4/106 (control)
     - ``mbe_bank_scheduler.sv:284``, pass 1, bank 0
     - ``access_write`` stuck at 1 in ``busy``
     - no
     - A read in the access register belongs to a pixel in the history
       stages, which keeps the pass busy. The read was never the last busy
       term at a drain.
   * - 4/109 (control)
     - ``mbe_addrgen.sv:86``, pass 1
     - ``~info_buffered`` stuck at 1 in ``store_read``
     - no
     - The store is also read for a pixel whose predecessor comes from the
       line-end buffer. The buffer's sums are used, and the captured word is
       not. Output and workload figure are unchanged.

Compared with the record of release 1.1, the survivors are not one kind.
Six can be reached by a short run and change the output. Three change only
the timing, and the slow one (102) breaks the throughput goal. Seven cannot
reach an output or were not reached. Two of those seven (102 of seed 3 and
97 of seed 4) fail the RTL's own assertions, which the mutant check does
not simulate. Mutants 23 and 25 make the workload faster (778 and 742
against 726 pixels per 1,000 cycles), because a write or a one-word read
then takes a bank edge earlier. Whether such a scheduler keeps its conflict
rules for every input was not examined.

Better tests
------------

The bench and its cases are locked for release 1.2, so nothing was added.
These tests follow the release:

* a field ended by a mark right after column 480 of a stripe's first line,
  then a field with vertical motion (3/21);
* fields of width 482 to 486 (3/22);
* a field whose centre speed exceeds 128 pixels near the diagonal, with a
  small shutter (4/8);
* a field mark followed by an input gap longer than the drain and setup,
  and a one-pixel field followed by a commit of another set (3/28);
* fields ended early in their useful columns under input gaps, with the
  last pair behind a gap of 20 or more cycles, each followed by a field in
  another direction (3/97, 4/18);
* a workload run that fails below 664 pixels per 1,000 cycles (3/102).

With these, seed 3 would catch 28 of 30 and 19 of 20, and seed 4 27 of 30
and 17 of 20, as each of these tests made its mutant fail in the scratch
runs. The timing-only mutants 23 and 25 would need a cycle-count reference,
which the interface description does not give, because it leaves the
latencies free.

Not checked
-----------

* Whether any input makes a bank issue a read at stage 3 (3/24).
* The scratch cases are not in the repository, and the bench was not
  changed. They show reachability, not the final form of the tests.
* Coverage, the netlist simulations and the other seeds were not run again.
