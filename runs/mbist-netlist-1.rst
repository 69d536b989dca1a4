Planted memory faults on netlists
=================================

Release 1.3 planted its SRAM faults on the RTL alone, so nothing showed that
the memory test of a synthesized or routed netlist finds them. Release 1.4
runs one fault of each class and the clean model on a gate-level netlist as
well, with ``make mbist-faults-netlist`` (verification, Faults on a netlist).
The netlist is simulated with the PDK's standard-cell models, functional and
without timing, and the project's SRAM models stand in for the eight macros,
as in the RTL check.

Runs
----

Each netlist ran at commit a203013 with two simulator threads and seed 1.
The routed netlists are ``6_final.v`` of two flow runs of the block's build
cache, copied before the runs and not rebuilt for this record. ``s1`` is the
flow run of the release 1.3 layout, and ``s2`` a layout with the spare cells
of release 1.4, not a release.

=================  =========================================  ==================  =========
netlist            source, MD5 of the file                    result              wall time
=================  =========================================  ==================  =========
synthesized        ``make synth`` at a203013 (30,758 cells)   7 passed, 0 failed  19.2 s
routed ``s1``      fe3054a095760aab2a829b0e5e786567           7 passed, 0 failed  15.7 s
routed ``s2``      9b140c27572d84bc085669673846f653           7 passed, 0 failed  16.4 s
=================  =========================================  ==================  =========

On ``s2`` the same runs took 17.2 s at one thread. Compiling the netlist
takes most of each run of about 2.5 s, so the thread count matters little.
The check is far under the 30 minutes that a step of ``make signoff`` may
take, so ``make signoff`` runs it on its own routed netlist as the step
``mbist-netlist``.

The seven runs gave the same results on all three netlists, as on the RTL:

.. code-block:: text

   run               fault         expected  at macros  mbist_fail  MBIST_STATUS  mbist_done R+  verdict
   clean             none          00        00/00      0/0         100/100       22536/22535    PASS
   stuck_at_1        stuck         01        01/01      1/1         101/101       22536/22535    PASS
   alias_write       alias_write   02        02/02      1/1         102/102       22536/22535    PASS
   address_pin_9     address_pin   10        10/10      1/1         110/110       22536/22535    PASS
   coupling_rise     coupling      20        20/20      1/1         120/120       22536/22535    PASS
   write_enable_sum  write_enable  04        04/04      1/1         104/104       22536/22535    PASS
   last_read_sum     read_flip     08        08/00      1/0         108/100       22536/22535    PASS
   7 passed, 0 failed

The routed netlists hold scan flops, clock-tree buffers and, in ``s2``, the
spare cells. With ``scan_en`` and ``test_mode`` low they simulate from
unknown values without an unknown pin, and the monitors saw every macro's
22 N accesses on their edges.

Bad input
---------

``make mbist-faults-netlist-bad`` ties to 0 the D inputs of the fail-bit
registers of pass 0's history bank 1 and of its running-sum macro of line
parity 1 in a copy of the netlist. On the synthesized netlist and on ``s2``
it reported both faults in those macros as missed and ended with
``5 passed, 2 failed``:

.. code-block:: text

   plant: D of u_pass0.u_history.g_bank[1].u_scheduler.u_collar.fail tied to 1'b0
   plant: D of u_pass0.u_sumstore.g_macro[1].u_collar.fail tied to 1'b0
   MISS alias_write: fault alias_write in u_pass0.u_history.g_bank[1].: test 1: MBIST_STATUS FAIL 00 and mbist_fail 0, expected 02 and 1; ...
   MISS last_read_sum: fault read_flip in u_pass0.u_sumstore.g_macro[1].: test 1: MBIST_STATUS FAIL 00 and mbist_fail 0, expected 08 and 1; ...
   5 passed, 2 failed

Not run
-------

The routed netlist of release 1.4 did not exist for this record. Its result
and time come from the ``mbist-netlist`` step of the release's
``make signoff``. Only one fault of each class runs on a netlist, the cells
carry no delays, and no fault was planted in a cell or net of the netlist
itself. ``s1`` was not given the bad input.
