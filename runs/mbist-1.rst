Memory self-test of release 1.3
===============================

Release 1.3 adds a memory built-in self-test of the eight SRAM macros through
their functional ports (specification, Memory self-test). This record gives
the runs that test it on the RTL, on the netlists and against planted faults,
its test time and power, and what was not run. The mutant draws are in
``mutants-13.rst``.

Bench run
---------

The clean test is folded into the bench run ``registers``. After a core reset
with the engine idle, ``mbist_run`` rises between two ``clk`` edges, and the
bench checks the edges of the interface description: ``s_axis_tready`` low
from ``R + 3``, ``mbist_done`` high at exactly ``R + 22,536`` with
``mbist_fail`` low, both steady while ``mbist_run`` stays high and low two
edges after it is sampled low, ``MBIST_STATUS`` at 0x200 during the test and
0x100 after it, SLVERR for a write to it, ``ID`` 0x4D424503, and then video
after a core reset, compared with the model. The entry case of review M4
runs at the end of ``stalls`` and ``stalls +seed=2``: the test is requested in
mid-line while the output buffer holds a refused pixel. Seed 1 stops the input
at ``R + 3``, seed 2 at ``R + 312`` after the odd pixel that completes the
pair, and in both every output word matches the model and no word leaves
during the test. ``fieldmarks`` requests a test while a marked pixel waits
through the drain and the setup, and the test starts at ``R + 94``, after the
marked pair has left.

In sign-off run ``s1`` (flow run ``s1``, commit 20ef448) the bench passed 16
of 16 items on the RTL and gatesim 24 of 24 on the synthesized and final
netlists from three random starts and from all ones, so the folded test ran
on both netlists. ``make sim`` passed the twelve runs in the simulator with
the RTL's assertions live, ``make xcheck`` passed with ``mbist_done`` and
``mbist_fail`` judged after reset, and the scan shift passed through 8 chains
of 8,466 flops in 1,358 shift cycles.

Planted faults
--------------

``make mbist-faults`` replaces the kit's SRAM models with the project's own
(``tests/mbist``), which take one fault at run time on one macro, and runs two
tests in each simulation, the second without a core reset. A monitor on every
macro checks each access against the algorithm at ``S + k + 2``. Each fault
must set ``mbist_fail`` and exactly the faulted macro's ``FAIL`` bit.

.. code-block:: text

   run                   fault        macro  status 1/2
   clean                 none         -      100/100      PASS
   stuck_at_1            stuck bit    0      101/101      PASS
   stuck_at_0            stuck bit    7      180/180      PASS
   alias_write           alias        1      102/102      PASS
   alias_word            alias        6      140/140      PASS
   address_pin_9         open pin     4      110/110      PASS
   address_pin_0         open pin     3      108/108      PASS
   coupling_rise         coupling     5      120/120      PASS
   coupling_fall         coupling     2      104/104      PASS
   bridge_and            coupling     1      102/102      PASS
   write_enable_sum      write enable 2      104/104      PASS
   write_enable_history  write enable 5      120/120      PASS
   last_read_sum         read flip    3      108/100      PASS
   last_read_history     read flip    4      110/100      PASS
   first_read            read flip    7      180/100      PASS
   15 passed, 0 failed

Every run gave ``mbist_done`` at ``R + 22,536`` and, for the second test,
``R + 22,535``. The read flips are wrong for one cycle only, so the second
test, which clears the first result, passes clean. Seeds 2 and 7 gave 15 of
15 as well. ``make mbist-faults-bad`` runs the same check on a copy of the RTL
whose running-sum collars of odd lines never compare (``FAIL`` bits 3 and 7)
and fails with 11 passed and 4 failed, naming ``stuck_at_0``,
``address_pin_0``, ``last_read_sum`` and ``first_read`` as missed.

.. list-table:: Coverage by fault class
   :header-rows: 1

   * - class
     - planted
     - caught
   * - stuck bit cell
     - 2
     - 2
   * - aliased addresses
     - 2
     - 2
   * - open address pin
     - 2
     - 2
   * - coupling or bridge of neighbouring bits
     - 3
     - 3
   * - stuck write enable
     - 2
     - 2
   * - one wrong read (first and last read of a word)
     - 3
     - 3

Test time and power
-------------------

The test takes 22,536 ``clk`` cycles from the first edge that samples
``mbist_run`` high, 225.4 us at 100 MHz. Each history macro makes 11,264
reads and 11,264 writes, and each running-sum macro 5,632 of each in the
first 11,264 cycles. With the energies of the typical Liberty (91.83 and
110.92 pJ for a read and a write of the 1024x64 macro, 68.90 and 80.02 pJ of
the 512x64 one, ``memory-reads.rst``) the macros draw 70.3 mW while all eight
run and 40.6 mW once the running-sum macros have finished, 55.4 mW over the
whole test, 12.49 uJ. These are estimates from the Liberty, not a sign-off
power run. The sign-off command measures power on the workload alone.

Sign-off's static drop on the workload is 0.576 mV (0.048%) at 54.48 mW.
Scaled by power to the test, with the workload's 26.39 mW outside the
macros taken as an upper bound for the logic, it is about 1.02 mV (0.085%)
at 96.7 mW, inside the 3% limit. The drop was not computed for the test's own
distribution of current, which is weighted to the macro towers.

Not run
-------

No bench run raises ``mbist_fail``, because the sign-off bench uses fault-free
models, and the planted faults run on the RTL only, not on the netlists. No
run lowers ``mbist_run`` during the drain or the test, asserts the core
reset during a test or raises ``test_mode`` during a test. The faults sit at
fixed addresses and bits, with no random sweep, and neither A_BM nor the BIST
ports are tested, because both are tied. The monitor of the planted-fault
check is written from the same specification as the RTL, so a misreading
shared by both would pass.
