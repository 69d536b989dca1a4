Mutant draw of release 1.4
==========================

Release 1.4 merges nine of the memory self-test's clock gates into others
(commit e6fc0ee). The draw follows the text of each drawn expression, so the
configured draw changed with it. It was run on commit 1c6ae40, whose bench is
that of release 1.4 with the mode-change cases.

Runs
----

.. code-block:: text

   signoff run signoff/mbe.toml --only mutants -j 4 --out build/signoff/mutants

   PASS  mutants      2 of 2 items passed, 182 s
           all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
           control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

======================  ===========  =============  ==============
draw                    all modules  control logic  survivors
======================  ===========  =============  ==============
release 1.3 (c8d115e)   28 of 30     20 of 20       11, 24
release 1.4 (1c6ae40)   27 of 30     20 of 20       1, 11, 29
======================  ===========  =============  ==============

Nothing was set aside or proved equivalent by the check. The same command
on the branch of this record, whose RTL and bench are unchanged, gave the
same draw and survivors in 170 s (``--out build/signoff/mutants-after``).
Coverage and the netlist simulations were not part of either run.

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
       ``scan_en`` low (below). It is mutant 24 of the release 1.0 draw, and
       the check set it aside in the release 1.2 draw (Palpable-MBE
       verification, Release 1.2).

The check's proof of mutant 29 cut the pass 1 pairing stage from pass 0, so
its inputs were free, and it stopped at its frame limit without an answer.
Its proof log ends with "No output failed in 7 frames" and "Reached limit on
the number of timeframes (8)".

Mutant 29
---------

``in_odd`` is read in two terms only: ``pair_done`` (``in_odd & even_valid``)
and the hold term of the waiting-even bit (``even_valid & ~in_odd``). Both
depend on it only while ``even_valid`` is 1, so the mutant changes nothing
unless pass 1's pairing stage sees a cycle with an even pixel waiting and no
odd pixel at its input. That cycle cannot occur:

* Pass 0's pairing releases an even pixel on an advancing edge with
  ``pair_done``, which also sets ``odd_valid``. The next advancing edge moves
  the odd pixel, whose column bit 0 is 1, into the output register. Between
  the two edges only held cycles can occur, and ``odd_valid`` is cleared only
  by an advancing edge or the core reset.
* Stages 2 to 10 of pass 0 move their valid bits and columns together on every
  advancing edge and on no other edge. Both passes share ``pipe_hold`` and the
  core reset, and the reset clears every valid bit.
* Pass 1 therefore sets ``even_valid`` on the advancing edge that takes an
  even pixel from pass 0's stage 10, and after that edge stage 10 holds the
  odd partner until the next advancing edge, which clears ``even_valid``
  again unless another even pixel arrives. ``in_odd`` is 1 in every cycle in
  which ``even_valid`` is 1.

With ``scan_en`` high every clock gate opens and the pairing registers load on
every edge, so the argument does not hold. That is scan shift, and the
interface description gives ``scan_en`` as 0 in operation. No bench run
raises it.

A scratch proof under ``build/scratch/m29/formal`` (not committed) checks the
argument with the open formal tools (SymbiYosys, PDR engine). Its harness
connects pass 0 to a second pairing stage as ``mbe`` connects pass 1, with
``scan_en`` and ``test_mode`` at 0, every other input of pass 0 free, the
reset low until the first ``clk`` edge and free after it, the project's
behavioural clock gate, the SRAM wrappers replaced by stubs whose read data
is free, and the RTL's own assertions removed. It asserts that the second
stage's waiting-even bit implies a valid odd pixel at its input. The proof
passed in about a second. Two variants failed as they must: with the stage fed from the free
input in place of pass 0 (counterexample at step 3), and with the assertion
replaced by a constant 0, which shows that a waiting even pixel is reached
(step 25).

The argument was also checked on the twelve bench runs in the project's
simulator. Scratch copies under ``build/scratch/m29`` added a probe to ``mbe`` that
counts, at every ``clk`` edge with the core reset released, the edges on which
each pass's pairing has an even pixel waiting, and those of them with no odd
pixel at its input. A copy of the bench hashed every output port at every
``clk`` edge. One copy of the RTL applied the mutant to pass 1 alone, the
other had none.

==================  ==========  ==================  ===============  ======
run                 edges       port hash           pass 1 waiting   lone
==================  ==========  ==================  ===============  ======
workload            68,025      aa5b48b1f4ee0e4b    33,744           0
octants             23,835      61c55883d6aa53aa    11,400           0
rising              9,509       4e04e0656183ee41    4,224            0
lengths             33,715      980ff0545da61529    16,392           0
edges               49,767      15ceb4639935d0ea    24,420           0
stalls              246,785     2cf22ab90267359f    27,634           0
registers           86,631      1b63c91c1052fe61    7,851            0
resets              120,573     f96fc6f836de1f87    19,028           0
fieldmarks          44,847      a9ee12e5ca99a194    7,399            0
chroma              28,139      8e127f4b197154b4    6,080            0
linestart           11,711      f99627bc43256a05    5,389            0
stalls, seed 2      257,283     c2f24879817404e7    34,802           0
==================  ==========  ==================  ===============  ======

Every run gave BENCH PASS on both copies, and the hash, the edge count and the
probe counts were the same on both. The mutant changes no port value on any
run, and no bench case can catch it, so the bench is unchanged.

The unchanged bench passes on the branch of this record:

.. code-block:: text

   signoff run signoff/mbe.toml --only lock,design,bench --out build/signoff/bench
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 37 s

   make sim SIM_THREADS=4
   sim: PASS, 12 runs

The bench check took 19.5 s of simulation (``rtl_simulation_s``), and the
workload run gave 726 input pixels per 1,000 cycles over 67,689 cycles, as
before. The lock check was not applicable, because no locked copy of the
limits was present to compare with.

Not checked
-----------

* The proof of mutant 29 abstracts the SRAMs and holds ``scan_en`` at 0. It
  is a scratch run and not one of the project's checks, and the rest of pass
  1 is left out because ``in_odd`` is read only in the pairing stage.
* The netlist simulations and coverage were not run with this draw.
* No further seeds were drawn on the release 1.4 sources.
