Memory reads of the workload (release 1.2)
==========================================

Release 1.1 spends about half of the block's power in its eight SRAM macros
(33.17 mW of 64.58 mW in the sign-off power check of the release 1.2 start
run ``p0``, sources of commit 9006d0f). This record counts the accesses of
each macro on the workload, finds the reads that fetch a word the macro has
just read, and removes them in the bank scheduler.

Counts
------

``make sram-counts`` runs the workload of the testbench with an access
monitor bound into both SRAM wrappers (``tests/sram_counts``), and
``scripts/sram_access_count.py`` counts the accesses of each macro between the
``window_start_ns`` and ``window_end_ns`` figures of that run (1,175 to
678,065 ns, 67,689 cycles, 726 pixels per 1,000 cycles). A repeated read is a
read of the same address as the macro's previous read with no write to that
address in between. Its distance is counted in accesses of the same macro.

The energy per access is the A_CLK internal power of the typical Liberty
(1.20 V, 25 C) under the read and the write conditions of the macro pins.

.. list-table::
   :header-rows: 1

   * - macro
     - read (pJ)
     - write (pJ)
     - idle edge (pJ)
   * - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 91.83
     - 110.92
     - 0.44
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 68.90
     - 80.02
     - 0.35

Counts of commit 6cba07d (the RTL of release 1.1), over the window:

.. list-table::
   :header-rows: 1

   * - macro
     - reads
     - writes
     - repeated reads
     - at the next access
     - within 2
     - within 8
     - reads (mW)
     - repeated (mW)
   * - pass 0 history bank 0
     - 21,504
     - 12,287
     - 10,752
     - 10,728
     - 10,752
     - 10,752
     - 2.92
     - 1.46
   * - pass 0 history bank 1
     - 21,504
     - 12,288
     - 10,752
     - 10,740
     - 10,752
     - 10,752
     - 2.92
     - 1.46
   * - pass 0 sum store 0
     - 24,240
     - 24,240
     - 0
     - 0
     - 0
     - 0
     - 2.47
     - 0
   * - pass 0 sum store 1
     - 18,180
     - 24,240
     - 0
     - 0
     - 0
     - 0
     - 1.85
     - 0
   * - pass 1 history bank 0
     - 21,500
     - 12,285
     - 10,750
     - 10,726
     - 10,750
     - 10,750
     - 2.92
     - 1.46
   * - pass 1 history bank 1
     - 21,500
     - 12,285
     - 10,750
     - 10,738
     - 10,750
     - 10,750
     - 2.92
     - 1.46
   * - pass 1 sum store 0
     - 24,240
     - 24,240
     - 0
     - 0
     - 0
     - 0
     - 2.47
     - 0
   * - pass 1 sum store 1
     - 18,180
     - 24,236
     - 0
     - 0
     - 0
     - 0
     - 1.85
     - 0
   * - total
     - 170,848
     - 146,101
     - 43,004
     - 42,932
     - 43,004
     - 43,004
     - 20.30
     - 5.83

Exactly half of the history reads fetch the word that the bank read last.
Neighbouring pixels of a line have their tails in neighbouring pixels of an
older line, and a history word holds two of them, so the second pixel of a
pair asks for the word that its partner's read has just fetched. Nearly all
of these follow at the next access. The 72 that do not have one write of
another word in between. The running-sum macros never read a word twice,
because each pixel reads its own predecessor's word.

Counts times energy give 20.30 mW of reads and 19.51 mW of writes, 39.8 mW
in all, against the 33.17 mW of the sign-off power check. That check takes the
probabilities of the macro pins from the workload's activity and combines
them as if they were independent. It gives each history macro 4.12 mW where
the counts give 4.93 mW. The counts rank the macros and size the saving, and
the sign-off check judges it.

Decision
--------

The repeated reads are worth 5.83 mW over the window at the typical corner,
well above the 1 mW that justifies a change of the bank scheduler, so the
change below was made. The trace does not show whether a read's data reaches
an output, so reads with no use were not counted. Every history read is
issued for a tail of a valid pixel and every store read for a predecessor in
the store, and all of them enter the running sums. Some of those sums,
however, only reach pixels of the apron that the output drops. From the
stripe geometry, the right apron (16 of 512 columns) holds about 3% of the
pixels of each pass, which bounds the reads of this kind at roughly that share
on this workload. Removing them would need a change of the address generator.
It was not sized further.

Change
------

The bank scheduler (commit 442516a) compares the address of each read that it
loads into the macro input registers with the address already held there. If
they are equal and the held access is a read, a new enable register
(``access_enable``) stays low and the macro is left disabled at the access
edge. A disabled macro keeps A_DOUT, and every access loaded into the input
registers is made at the next bank edge, so the word at A_DOUT is the one
asked for. A write in between ends the match, so the design never relies on
A_DOUT across a write, and the 72 reads with a write in between are still
made. Everything else in the scheduler is unchanged: the issued and captured
counts, the conflict flag, the captures and the write queue treat a skipped
read as a read. The schedule, the held cycles and the throughput stay the
same, and the conflict path and the A_MEN gate are as before. The cost is two
flip-flops and a 10-bit comparator per bank (synthesis 29,947 to 30,007
cells).

Counts of commit 442516a over the same window:

.. list-table::
   :header-rows: 1

   * - macro
     - reads before
     - reads after
     - repeated reads after
     - reads (mW) after
   * - each history bank
     - 21,500 to 21,504
     - 10,762 to 10,776
     - 12 or 24
     - 1.46
   * - sum stores
     - 18,180 or 24,240
     - unchanged
     - 0
     - unchanged
   * - total
     - 170,848
     - 127,916
     - 72
     - 14.48

Sign-off power
--------------

Flow run ``mem`` (commit 442516a, 3 threads) reached GDS with setup slack
2.120 ns at the slow corner and hold slack 0.070 ns at the fast corner (flow
report of the run). The sign-off power check ran on its results
(``--only power``, run ``mem-power``) and is compared with the start run
``p0``:

.. list-table::
   :header-rows: 1

   * - figure
     - p0
     - mem
     - change
   * - power_mw
     - 64.578
     - 59.639
     - -4.939
   * - macro_power_mw
     - 33.168
     - 28.087
     - -5.080
   * - each history macro (mW)
     - 4.118 to 4.120
     - 2.848 to 2.850
     - -1.270
   * - sequential_power_mw
     - 19.117
     - 19.174
     - +0.058
   * - combinational_power_mw
     - 2.601
     - 2.682
     - +0.081
   * - clock_power_mw
     - 9.692
     - 9.695
     - +0.003
   * - workload_ns
     - 676,890
     - 676,890
     - 0
   * - workload_energy_nj
     - 43,712
     - 40,369
     - -3,343

The energy falls by 7.6%, to 91.9% of release 1.1's 43,905 nJ, with the
window and the throughput unchanged. Run ``mem`` also differs from ``p0`` in
its layout (1,114 hold buffers against 851, 37,536 placed cells against
37,274). The sequential and combinational figures include that difference
as well as the new flip-flops. In the hand-off report of run ``mem``,
``pipe_hold`` keeps its three buffer levels and 68 sinks at 4.695 ns of setup
slack in the functional mode (3.867 ns in ``p0``).

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off ``lock``, ``design``, ``bench`` (run ``bench``)
     - pass, 726 pixels per 1,000 cycles, 67,689 cycles
   * - sign-off ``coverage`` (run ``mut``)
     - lines 808 of 809, branches 276 of 285, the same uncovered points as
       ``p0``
   * - sign-off ``mutants``, configured draw (run ``mut``)
     - 27 of 30, control 20 of 20
   * - ``make xcheck``
     - pass
   * - ``make synth``, ``make equivalence``
     - 30,007 cells, equivalent
   * - ``make sram-counts``, ``make sram-counts-bad``
     - pass, 0.01 mW of repeated reads; both planted faults fail
   * - new assertions of the scheduler
     - each fails once on a copy of the RTL with the fault it names
       (``access_enable`` held at 1, and without its write term)

Mutants
-------

The configured draw and three further draws (``--seed 5`` to ``--seed 7``,
``--only design,bench,mutants``) ran on commit 442516a. The same three draws
ran on the start sources of commit 9006d0f for comparison. The configured
draw of the start sources is that of sign-off run ``p0``.

.. list-table::
   :header-rows: 1

   * - draw
     - all, start
     - all, new
     - control, start
     - control, new
     - mutants on the new lines
   * - configured
     - 28 of 30
     - 27 of 30
     - 20 of 20
     - 20 of 20
     - 1, caught (``rising``)
   * - seed 5
     - 27 of 30
     - 27 of 30
     - 17 of 20
     - 16 of 20
     - 1, survivor
   * - seed 6
     - 27 of 30
     - 27 of 30
     - 19 of 20
     - 18 of 20
     - 1, survivor
   * - seed 7
     - 27 of 30
     - 27 of 30
     - 17 of 20
     - 17 of 20
     - 1, caught (``rising``)

Survivors on the new logic, and the one that the change turned into a
survivor:

.. list-table::
   :header-rows: 1

   * - draw
     - number
     - change
     - reason
   * - seed 5
     - 102
     - ``last_read`` stuck at 0
     - Every repeated read is made again. The word is the same, so the
       output is exact and the bench cannot see it. ``make sram-counts``
       fails on it (``sram-counts-bad`` runs this fault).
   * - seed 6
     - 106
     - ``access_enable`` stuck at 1
     - The macro reads on every bank edge, and the words of the extra reads
       are never captured. The output is exact. ``make sram-counts`` fails
       on it (a read with an unknown address inside the window, seen on a
       copy of the RTL with the macro enable tied to 1).
   * - configured
     - 29
     - ``u_pass1.u_pair.even_valid`` inverted in ``even_valid & ~in_odd``
     - A line of release 1.0. On the start sources the rule for reads that
       no output uses set it aside, and on the new sources it stays a
       survivor. The likely cause is that its extra reads now also change
       which repeated reads are made, and a repeated read is used. This was
       not traced.

The other survivors of these draws are the same mutants as on the start
sources. The bench is locked, so no bench test was added. The test for the
two survivors of the new logic is ``make sram-counts``, which now fails when
the repeated reads of the window cost more than 0.1 mW, and which CI runs.

Not done
--------

The whole sign-off was not run on layout ``mem``. Only its power check ran,
so timing with sign-off's extraction, IR drop, DRC and LVS of this layout are
unchecked here. The reads whose sums reach only the dropped apron were not
counted. The equivalence proof ran with the four threads of its job file,
one more than this work was given, for 7 seconds.
