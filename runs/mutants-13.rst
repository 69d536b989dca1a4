Mutant draws of release 1.3
===========================

Release 1.3 adds the memory self-test (``mbe_mbist``, ``mbe_mbist_march``,
``mbe_mbist_collar`` and ``mbe_sync``, with the input stop in ``mbe.sv``) and
opens the bench again. These runs judge the bench of the merged sources
(commit c8d115e) with the sign-off mutant check: the configured draw, the
draws of seeds 3, 4 and 8 that release 1.2 left at 25 of 30, and draws
restricted to the memory test. Every survivor was read at its place in the
RTL. Those that only change the test's own accesses or its result were made
by hand in a copy of the RTL and run through the planted-fault check
(``make mbist-faults``, Palpable-MBE specification, Memory self-test).

All draws over all modules now meet both bars. Seed 8 left one survivor
that a short run reaches (a status clear taken without a write transfer),
and the ``registers`` run gained a check for it in commit a3b0381. The draws
on the memory test leave the 512-word operation stream and the fail path,
which the bench cannot see with fault-free memories, and each of those
survivors fails the planted-fault check.

Runs
----

.. code-block:: text

   signoff run signoff/mbe.toml --only design,bench,mutants --seed 3 -j 3 --out build/signoff/mutants-seed3
   signoff run signoff/mbe.toml --only design,bench,mutants --seed 4 -j 3 --out build/signoff/mutants-seed4
   signoff run signoff/mbe.toml --only design,bench,mutants --seed 8 -j 3 --out build/signoff/mutants-seed8
   signoff run signoff/mbe.toml --only design,bench,mutants --seed 8 -j 3 --out build/signoff/mutants-seed8-after
   signoff run build/scratch/mbe_mbist_only.toml --only design,bench,mutants --seed N -j 3 --out build/signoff/mutants-mbist-seedN
   make mbist-faults-sim SIM_THREADS=1 MBIST_FAULTS_DIR=build/scratch/hand/NAME/out MBIST_FAULTS_RTL=build/scratch/hand/NAME/files.f

   PASS  mutants      2 of 2 items passed, 293 s      (seed 3)
   PASS  mutants      2 of 2 items passed, 286 s      (seed 4)
   PASS  mutants      2 of 2 items passed, 328 s      (seed 8)
           all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  mutants      2 of 2 items passed, 290 s      (seed 8, bench of a3b0381)
           all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)

The configured draw is that of sign-off run ``int-function`` on the same
sources, which also ran the lock, bench and coverage checks:

.. code-block:: text

   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   lines: 99.9 % (at least 90), 1003 of 1004 covered; not rtl/mbe_bank_scheduler.sv:112
   branches: 97.391 % (at least 90), 336 of 345 covered

Its bench passed 16 of 16 items with 13.2 s of simulation
(``rtl_simulation_s``). The draws of seeds 3, 4 and 8 and draw A used the
bench of c8d115e. The second seed 8 run, the draws B and the bench runs
below used the bench of a3b0381, whose only change is in the ``registers``
run. Coverage and the netlist simulations were not part of these runs.

Draws over all modules
----------------------

The bars are 26 of 30 over all modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - draw
     - all modules
     - control logic
     - release 1.2
     - set aside or proved
     - survivors
   * - configured
     - 28 of 30
     - 20 of 20
     - 28 of 30, 20 of 20
     - none
     - 11, 24
   * - seed 3
     - 28 of 30
     - 19 of 20
     - 25 of 30, 17 of 20
     - 25 set aside, 26 equivalent
     - 28, 30, 97
   * - seed 4
     - 28 of 30
     - 19 of 20
     - 25 of 30, 17 of 20
     - 8 equivalent
     - 9, 14, 100
   * - seed 8
     - 26 of 30
     - 18 of 20
     - 25 of 30, 17 of 20
     - 11 set aside
     - 12, 14, 18, 30, 97, 103
   * - seed 8, bench of a3b0381
     - 27 of 30
     - 18 of 20
     -
     - 11 set aside
     - 14, 18, 30, 97, 103

The draw follows the text of each expression, so most mutants of release
1.2 moved with the new code. Seven of the release 1.2 survivors were drawn
again at the same expression (3/28, 3/30 and 3/97 of seed 3 against 3/23,
3/24 and 3/96 there, 4/14 and 4/100 against 4/11 and 4/97, and the two of
the configured draw), and their reasons are those of the release 1.2 record
(Mutant draws of seeds 3 and 4 on the release 1.2 sources). Those were
identified by seed, place and change and were not run again. Twenty of the
mutants of the three seeds fall in the memory test modules or the input
stop. One was set aside (3/25), 4/9 survives, and the other 18 were caught,
most of them by the memory test of ``fieldmarks``.

Draws on the memory test
------------------------

A scratch configuration under ``build/scratch`` includes ``signoff/mbe.toml``,
sets the name ``mbe`` and lists modules under ``[[mutants.keep]]`` with the
reason "draw on the memory test modules alone". The check limits what such a
list can hold, so the draw could not be held to the four memory test modules
exactly:

* the top cannot be kept, so ``mbe.sv`` (input stop, test pins, output
  filter) is always in the draw;
* a module whose every instance lies inside a kept module cannot be listed;
* the collars sit inside ``mbe_bank_scheduler`` and ``mbe_sumstore``, so
  keeping ``mbe_pass`` keeps them out.

Two configurations were therefore run.

* A keeps ``mbe_addrgen``, ``mbe_bank_scheduler``, ``mbe_clock_gate``,
  ``mbe_geometry``, ``mbe_history``, ``mbe_norm``, ``mbe_pair``, ``mbe_pass``,
  ``mbe_plane``, ``mbe_regs``, ``mbe_reset_sync``, ``mbe_runsum``,
  ``mbe_setup``, ``mbe_skid``, ``mbe_sram_1024x64``, ``mbe_sram_512x64``,
  ``mbe_stall``, ``mbe_stall_count`` and ``mbe_sumstore``. The check failed
  the eleven items of the modules that have no instance outside a kept one,
  and drew on ``mbe``, ``mbe_mbist``, ``mbe_mbist_march`` and ``mbe_sync``,
  without the collars.
* B keeps ``mbe_addrgen``, ``mbe_clock_gate``, ``mbe_geometry``,
  ``mbe_norm``, ``mbe_pair``, ``mbe_regs``, ``mbe_reset_sync``,
  ``mbe_runsum``, ``mbe_skid``, ``mbe_sram_1024x64``, ``mbe_sram_512x64``,
  ``mbe_stall`` and ``mbe_stall_count``. It draws on the four memory test
  modules and also on ``mbe``, ``mbe_pass``, ``mbe_history``,
  ``mbe_bank_scheduler`` and ``mbe_sumstore``, which hold the collars.
  Clock gates inside the memory test modules are kept.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 30 28

   * - draw
     - all modules
     - control logic
     - on the memory test modules
     - survivors
   * - A, seed 1
     - 25 of 30
     - 15 of 20
     - 38, of which 26 caught, 2 equivalent, 10 survive
     - 5, 7, 10, 18, 30, 90, 95, 103, 104, 108
   * - B, seed 1
     - not run
     - not run
     - the bench did not build
     -
   * - B, seed 2
     - 25 of 30
     - 15 of 20
     - 11, of which 9 caught, 1 equivalent, 1 survives
     - 17, 19, 21, 29, 31, 90, 98, 102, 104, 109
   * - B, seed 3
     - 26 of 30
     - 15 of 20
     - 13, of which 10 caught, 1 equivalent, 2 survive
     - 1, 11, 12, 30, 90, 95, 98, 103, 104

Draw A falls below the bar of 26 over all modules, and B at seed 2 as
well. In B at seed 1 the check wrote a mutant on one bit of the
``line_sample`` bus of ``mbe_pass``, which feeds an unpacked array port of
the kept ``mbe_runsum``, as a concatenation that the simulator refused
("Assignment pattern with too many elements"), and the check ended with an
error. That is a fault of the check with this configuration, and seed 3 was
run in its place.

Survivors
---------

"Shown" means that a run made the mutant fail. A hand-made copy applies the
drawn change under ``build/scratch/hand``. Both march streams are
instances of one module, so the copies select the stream by
``ADDRESS_BITS`` (10 for the 1024-word stream, 9 for the 512-word one). Where the copy could not select one instance it
applies the change to both passes, as the table says. Every copy was run
with ``make mbist-faults-sim`` and ``MBIST_FAULTS_RTL`` naming its
``files.f``, as ``make mbist-faults-bad`` runs its patched copy.

.. list-table::
   :header-rows: 1
   :widths: 9 22 22 11 36

   * - mutant
     - place
     - change
     - short run reaches it
     - reason
   * - conf. 11
     - ``mbe_plane.sv:31``, ``g_length[0]``
     - ``column_moves`` stuck at 1
     - no
     - An accumulator value is clocked on every advancing pixel and loads
       the same value. Only the power changes (release 1.2, configured 9).
   * - conf. 24
     - ``mbe_bank_scheduler.sv:261``, pass 0, bank 0
     - ``conflict`` never reset
     - no
     - Redundant logic. The flag loads 0 one edge into the reset, while the
       output-full copy holds the pipeline (Palpable-MBE verification, Draw of
       release 1.0).
   * - 3/28, B3/11
     - ``mbe_bank_scheduler.sv:127``, pass 0, bank 0
     - a write is urgent at age 2 instead of 3
     - timing only
     - Writes go ahead of reads one bank edge earlier. The output stays
       exact and the workload becomes faster (778 in release 1.2, 3/23).
       The bench judges throughput only against floors.
   * - 3/30, B3/12
     - ``mbe_bank_scheduler.sv:112``, pass 0, bank 0
     - the stage 3 case item compares a changed stage
     - no
     - No bench run issues a read at stage 3, and line 112 is the one line
       that the configured run's coverage does not reach (release 1.2,
       3/24).
   * - 3/97, B3/95 (control)
     - ``mbe_bank_scheduler.sv:360``, pass 1, bank 0
     - ``access_valid & access_write`` stuck at 0 in ``busy``
     - no
     - The pixel whose pair is written keeps the pass busy anyway (release
       1.2, 3/96).
   * - 4/9
     - ``mbe_mbist.sv:143``, 1024-word stream
     - ``stage_valid[3]`` stuck at 0 in ``compare.valid``
     - no, fail path
     - The history collars never compare, so with fault-free memories
       every pin and MBIST_STATUS bit is as specified. Shown: the copy gives
       "8 passed, 7 failed", MISS for ``stuck_at_1``, ``alias_write``,
       ``address_pin_9``, ``coupling_rise``, ``bridge_and``,
       ``write_enable_history`` and ``last_read_history``, for example
       "MISS stuck_at_1: ... test 1: MBIST_STATUS FAIL 00 and mbist_fail 0,
       expected 01 and 1".
   * - 4/14
     - ``mbe_history.sv:148``, pass 0, bank 0, stage 0
     - the bank of the second read stuck at 0
     - no
     - Bank 0 also reads for a pixel whose second tail is in bank 1, and
       that word is never selected (release 1.2, 4/11).
   * - 4/100 (control)
     - ``mbe_bank_scheduler.sv:261``, pass 1, bank 0
     - ``fresh`` never reset
     - no
     - Cleared on the first edge after reset (release 1.2, 4/97).
   * - 8/12
     - ``mbe_regs.sv:283``
     - ``write_accept`` inverted in the status clear
     - yes, shown
     - The clear is taken whenever the write lines show STATUS with valid
       low, and not on the transfer itself. Every bench write holds its
       lines before and after the transfer, so the flags were cleared as
       expected. The ``registers`` run now changes the lines to STATUS with
       both valids low and reads EARLY_MARK back. The second seed 8 run
       catches it there: "EARLY_MARK after the burst of field marks and
       idle write lines: read of 0x08 gave 00000000".
   * - 8/14
     - ``mbe_geometry.sv:468``
     - ``accumulate_valid`` stuck at 0 in ``busy``
     - no
     - Redundant. A pixel pair passes the geometry unit's three stages on
       consecutive edges, so whenever the accumulate stage holds a pixel
       the pair or output stage holds its partner.
   * - 8/18
     - ``mbe_stall_count.sv:43``
     - bit 20 of the running count stuck at 0
     - no
     - 2**20 stall cycles in one field exceed any run. The counter's unit
       bench covers the carry at a width of 4.
   * - 8/30
     - ``mbe_bank_scheduler.sv:261``, pass 1, bank 0
     - ``issued`` never reset
     - no
     - Stale counts shift out on the first three bank edges after reset.
       A count only matters where its stage has a need, and a pixel enters
       stage 1 with a fresh count. By reasoning, not shown.
   * - 8/97 (control)
     - ``mbe_skid.sv:49``, output buffer
     - ``spare_valid`` never reset
     - no
     - Redundant. The internal reset lasts at least two edges and holds
       ``out_valid`` low, so the spare flag loads 0 on the first of them.
   * - 8/103 (control)
     - ``mbe_addrgen.sv:274``, pass 1
     - ``r4_read0_valid`` never reset
     - no
     - Stage 4 is clocked only when the pipeline advances, so a stale read
       flag survives the reset and asks for one history read that no pixel
       takes. By reasoning, not shown.
   * - A/5
     - ``mbe_mbist_march.sv:100``, 512-word stream
     - the checkerboard also set in elements 12 and 13
     - no, test accesses
     - The address pass of the running-sum macros writes and compares the
       same changed word, so a fault-free memory passes. Shown: "0 passed,
       15 failed", clean run "2048 macro accesses that differ from the
       algorithm".
   * - A/7
     - ``mbe_mbist_march.sv:52``, 512-word stream
     - the ascending step adds 0
     - no, test accesses
     - The stream stays at address 0. ``mbist_done`` follows the 1024-word
       stream and is on time. Shown: "0 passed, 15 failed", clean run 90,120
       differing accesses.
   * - A/10
     - ``mbe_mbist_march.sv:86``, 512-word stream
     - ``valid`` stuck at 1
     - no, test accesses
     - Shown: "0 passed, 15 failed", clean run 45,076 differing accesses.
   * - A/18
     - ``mbe_mbist_march.sv:94``, 512-word stream
     - ``address_word`` inverted
     - no, test accesses
     - Every element but the address pass uses the address word and the
       address pass does not, on both sides of the compare. Shown: "0
       passed, 15 failed", clean run 22,528 differing accesses.
   * - A/30, B2/90 (control)
     - ``mbe_mbist_march.sv:50`` and ``:52``, 512-word stream
     - ``valid_next`` 0 after the first read of a paired element, or after
       the first address step
     - no, test accesses
     - The stream stops early. Shown: "0 passed, 15 failed" each, clean run
       43,008 and 45,056 differing accesses, and MISS for every fault of a
       running-sum macro (``stuck_at_0``, ``alias_word``, ``address_pin_0``
       and ``coupling_fall`` among them).
   * - A/90 (control)
     - ``mbe_mbist_march.sv:45``, 512-word stream
     - ``start`` inverted for ``valid_next``
     - no, test accesses
     - The stream never starts. Shown: "0 passed, 15 failed", clean run
       45,060 differing accesses.
   * - A/95 (control)
     - ``mbe_mbist.sv:67``
     - ``failed & done_next`` stuck at 0
     - no, fail path
     - ``mbist_fail`` is high for one edge only. With fault-free memories
       it is never high. Shown: "1 passed, 14 failed", every fault with
       "mbist_done 1, mbist_fail 0 after edge R+22537, not steady".
   * - A/103 (control)
     - ``mbe_mbist_march.sv:86``, 512-word stream
     - ``valid`` stuck at 0
     - no, test accesses
     - Shown: "0 passed, 15 failed", clean run 45,060 differing accesses.
   * - A/104 (control)
     - ``mbe_mbist_march.sv:22``, 512-word stream
     - ``descending`` stuck at 0 in ``element_end``
     - no, test accesses
     - Shown: "0 passed, 15 failed", clean run 34,800 differing accesses.
   * - A/108 (control)
     - ``mbe_mbist_march.sv:54``, 512-word stream
     - ``element == LAST_ELEMENT`` inverted for ``valid_next``
     - no, test accesses
     - The stream stops after element 0. Shown: "0 passed, 15 failed",
       clean run 43,012 differing accesses.
   * - B2/17
     - ``mbe_sumstore.sv:170``, pass 1, macro 0
     - ``scan_en`` inverted at the test enable of the high capture gate
     - no
     - Bits 63:55 of the capture load on every edge, and only the collar's
       compare reads them. In shift the gate stays closed, which the scan
       shift simulation of a netlist would find (not run).
   * - B2/19
     - ``mbe_pass.sv:476``, pass 0, stage 8
     - ``scan_en`` stuck at 1 at a line gate's test enable
     - no
     - The line-gated registers load with every pixel, the same values.
       Only the power changes.
   * - B2/21
     - ``mbe_pass.sv:201``, pass 0
     - bit 55 of the pixel at the address generator stuck at 0
     - no
     - Bit 55 is chroma bit 2, which the address generator does not read.
       The kept instance is cut out of the check's proof, so it stays
       undecided.
   * - B2/29
     - ``mbe_bank_scheduler.sv:190``, pass 1, bank 0
     - a queue entry's valid stuck at 0 where it selects the entry address
     - not examined
     - No bench run fails. Whether a write can arrive with the first entry
       shifted out on the same edge was not worked out.
   * - B2/98 (control)
     - ``mbe_bank_scheduler.sv:160``, pass 1, bank 1
     - ``~capture_word`` stuck at 0 in ``fresh_next``
     - not examined
     - A fresh word outlives an edge only in a conflict that is not its
       own. No bench run fails, and no run was made to find such an edge.
   * - B2/102 (control)
     - ``mbe_bank_scheduler.sv:261``, pass 0, bank 1
     - ``captured[0]`` stuck at 1
     - no
     - ``captured`` is read only on conflict edges, and a stuck bit 0 ends
       a conflict early only when it starts with no word captured. That
       needs a tail read still outstanding when its pixel enters stage 3,
       that is a stage 3 read, which no bench run issues (as 3/30). By
       reasoning, not shown.
   * - B2/104 (control)
     - ``mbe_bank_scheduler.sv:286``, pass 1, bank 0
     - ``last_read`` loaded on every edge
     - no
     - Idle edges clear it, so fewer repeated reads are skipped. Only the
       power changes. The SRAM access count (``make sram-counts``) is the
       check for it and was not run.
   * - B2/109 (control)
     - ``mbe_bank_scheduler.sv:261``, pass 1, bank 1
     - ``entry_valid`` never reset
     - no
     - A queued write survives the reset and writes a stale pair into a
       history word that the next field writes before it reads it. By
       reasoning, not shown.
   * - B2/31
     - ``mbe_bank_scheduler.sv:94``, pass 0, bank 0
     - ``conflict`` inverted in ``pending[3]``
     - no
     - A stage 3 read would be pending only on moving edges, where every
       stage 3 pixel is complete. No bench run issues a stage 3 read (as
       3/30).
   * - B3/1
     - ``mbe_pass.sv:165``, pass 1, stage 3
     - bit 7 of ``span_register`` inverted in ``columns_left``
     - no
     - Every stage carries the span and recomputes ``columns_left``, and
       stage 3's value is read only by the RTL assertion on it, which the
       mutant check leaves out. By reasoning, not shown.
   * - B3/30
     - ``mbe_mbist_march.sv:100``, 1024-word stream
     - ``element_next >= 4'd6`` stuck at 0
     - no, test accesses
     - The history macros get the solid background twice, written and
       compared alike. Shown: "0 passed, 15 failed", clean run 20,480
       differing accesses.
   * - B3/90 (control)
     - ``mbe_mbist_collar.sv:50``, pass 0, bank 1
     - the fail gate's enable stuck at 0
     - no, fail path
     - The collar never sets its fail bit. The copy applies the change to
       bank 1 of both passes, because the bank scheduler has no parameter
       that tells the passes apart. Shown: "11 passed, 4 failed", MISS for
       ``alias_write``, ``bridge_and`` (macro 1), ``coupling_rise`` and
       ``write_enable_history`` (macro 5).
   * - B3/98 (control)
     - ``mbe_pass.sv:144``, pass 1, stage 7
     - ``~walk.major_y`` stuck at 0 in the line gate
     - no
     - In x-major walks the stage 7 line group then loads only at column
       0. No bench run fails, which suggests that nothing after stage 7
       uses that group in those walks. This was not checked. The RTL
       assertion on the stage phase checks this load and was not run on
       it.
   * - B3/103 (control)
     - ``mbe_bank_scheduler.sv:261``, pass 0, bank 0
     - ``last_read`` inverted
     - no
     - After a write the same word is never read next, because reads do not
       pass writes to one word. After a read the repeat is no longer
       skipped, which changes only the power. By reasoning, not shown.
   * - B3/104 (control)
     - ``mbe_sumstore.sv:172``, pass 1, macro 0
     - ``read_done`` stuck at 1 in the high capture gate
     - no
     - The high capture bits load on every test edge. The compare still
       takes the word one edge after its capture, so the test result is the
       same. The copy (both passes) passes the planted-fault check, 15 of
       15.

Every survivor in the memory test modules changes the test's own accesses
or its result, and none changes a port that the bench observes with
fault-free memories. Each fails the planted-fault check on its copy. Ten of
them lie in
the 512-word stream, whose last compare comes 11,264 edges before
``mbist_done``, so that stream can stop, stall or repeat without changing
the exact edge that the bench checks.

Better tests
------------

Of the survivors examined, only 8/12 is reached by a short bench run and
changes a port, and commit
a3b0381 adds its check to ``registers``: the write address, data and strobes
are changed to STATUS with both valids low for four ``ctl_clk`` cycles, and
EARLY_MARK must still read back. The ``registers`` run was also made in the
project's own simulator on the RTL (with its assertions) and on a hand-made
copy of 8/12:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - design
     - bench of c8d115e
     - bench of a3b0381
   * - RTL
     - BENCH PASS (sign-off)
     - BENCH PASS
   * - copy with the status clear of 8/12
     - BENCH PASS
     - BENCH FAIL, 1 error at cycle 15,507

The other survivors either change no port of the block with fault-free
memories, or change only the power or the timing, or were not examined. The
bench has no reach into the design, and its runs and their number stay as
they are.

Not checked
-----------

* The new check ran in the sign-off bench and in the ``registers`` run of
  the simulator. The other eleven runs of ``make sim``, coverage and the
  netlist simulations were not run with it.
* B2/29 and B2/98 were not examined beyond the bench result.
* The verdicts on 8/30, 8/103, B2/102, B2/109, B3/1 and B3/103 rest on
  reading the RTL. The RTL assertions were not run on any survivor.
* The scan shift simulation (B2/17) and the SRAM access count (B2/104,
  B3/103) were not run.
* The hand-made copies of the march stream mutants use ``ADDRESS_BITS`` to
  pick the stream, and B3/90 and B3/104 change both passes. The copy of
  A/18 inverts the register's input rather than its output, which is the
  same after its first load because the register has no reset.
* The restricted draws include ``mbe`` and, in B, the pass, history, bank
  scheduler and running-sum store modules. A draw on the four memory test
  modules alone was not possible with ``[[mutants.keep]]``.
