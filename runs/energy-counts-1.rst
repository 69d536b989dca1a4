Spare line and energy with access counts on release 1.5
=======================================================

Release 1.6 judges two power figures with the project's own reports: the
spare line of the class table (``make power-report``, at most 0.15 mW) and
the workload energy with the SRAM access counts (``make energy-counts``, at
most 41,200 nJ). Both were first run on sign-off run ``eco2`` of release 1.5
(commit 316e2d4) with the routed netlist of flow run ``eco2``, read as they
stand. The access counts came from ``make sram-counts`` on the RTL of commit
c020a13, which carries the release 1.5 function and synthesizes to the
netlist of the release 1.5 change byte for byte, with the locked release 1.5
bench. The window is 676,890 ns (1,175 to 678,065 ns) in the run and in the
counts. Release 1.5 clocks its spare flops on every edge and prices its SRAMs
with sign-off's own estimate, so both reports fail on it as expected.

Spare line
----------

The spare flops hang from the ungated ``clk`` tree, and 82 buffers of that
tree clock spare flops alone: 61 leaves (0.448 mW) and 21 trunk buffers
(0.217 mW) that reach only such leaves. The report of release 1.5 looked
only at buffers that drive a spare flop's clock pin, so it missed those trunk
buffers. The new note on shared buffers also counts the input of a buffer of
the spare line as a spare pin, so it takes a share of the trunk as well::

  spare flops                            160    0.702     475.1  sdfrbp_1 155, sdfrbp_2 5
  their own clock buffers                 82    0.665     450.2  buf_1 19, buf_2 15, buf_4 34, buf_8 14
  spare line                             242    1.367     925.3  at most 0.15 mW
  shared clock buffers: 80 clock spare cells and other sinks (clk ungated leaf 11, clk ungated trunk 69), 1.705 mW
  FAIL spare line 1.367 mW is above its bar of 0.15 mW

======================================  ======================  ==========
figure                                  report of release 1.5   new report
======================================  ======================  ==========
spare flops                             0.702 mW                0.702 mW
buffers clocking spare flops alone      0.448 mW, in the share  0.665 mW
spare line                                                      1.367 mW
share of shared buffers                 0.493 mW                0.256 mW
spare flops with every share            1.195 mW                1.623 mW
a spare flop                            7.47 uW                 10.14 uW
======================================  ======================  ==========

With every share, the spare flops cost 1.623 mW (1,099 nJ) in release 1.5
rather than 1.195 mW (809 nJ). The class table still adds up to the run's
55.957 mW. Its clock buffer line for ``clk`` falls from 1,685 buffers
(7.631 mW) to 1,603 (6.966 mW), because the 82 buffers move to the spare
line.

Energy with the access counts
-----------------------------

::

  all macros                                 19,013.7 127,916 146,101   23,009.9   +3,996.2
  sign-off workload energy                         37,876.9 nJ
  less sign-off SRAM energy over the window       -19,013.7 nJ
  plus SRAM energy from the access counts         +23,009.9 nJ
  workload energy with the SRAM access counts      41,873.1 nJ, at most 41,200 nJ
  FAIL workload energy with the SRAM access counts 41,873.1 nJ is above its bar of 41,200 nJ

The counts add 3,996.2 nJ to sign-off's SRAM energy. Each running-sum macro
is priced 567 to 585 nJ higher and each history macro 423 nJ higher.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - planted input
     - failure line
   * - power table with one SRAM row removed
     - ``classes add up to 53.107 mW, sign-off's power_mw is 55.957 mW
       (-5.094%, at most 0.1%)``
   * - power table with every spare flop at 4.39 uW
     - ``spare line 1.368 mW is above its bar of 0.15 mW``
   * - counts without pass 1's running-sum macro 1
     - ``no counts of u_pass1.u_sumstore.g_macro[1].u_sram in
       build/reports/energy-bad/missing_macro.json``
   * - counts with every macro's reads and writes 5% higher (+1,151.0 nJ)
     - ``workload energy with the SRAM access counts 43,024.1 nJ is above its
       bar of 41,200 nJ``

``make power-report-bad`` and ``make energy-counts-bad`` passed, each with
its bad inputs failing as required.

On release 1.5 the clean inputs fail as well, so the bars were also set
above them once. With ``ENERGY_COUNTS_MAX_NJ=42500`` the clean counts pass
and the raised counts fail (43,024.1 nJ). With ``POWER_SPARE_MAX_MW=1.4`` the
clean table passes and so does the planted one (1.368 mW), because every
release 1.5 spare flop already draws 4.39 uW on average. On this run the
planted spare flops cannot be told from the clean ones.

The spare gates and the enable register exist in no layout yet, so that part
of the report was tried on a scratch copy of run ``eco2`` made by a script
outside the repository. Its netlist gained the enable register
``spare_enable``, 16 gates ``spare_gate_K`` that each gate ten spare flops,
and one buffer below gate 0. Its power table gained the same cells, the spare
flops were set to 0.02 uW, and ``power_mw`` was changed to match. With the gates on one ungated leaf that also
clocks other registers, the spare line was 0.012 mW and the report passed,
and the planted copy failed at 0.712 mW. With each gate on the leaf net of
its first flop, the line was 0.251 mW and failed. The reason is that 23
buffers above the gates still clocked spare cells alone, so they stayed in
the line. A gate therefore belongs on a leaf that is shared with other sinks.

Not checked
-----------

No release 1.6 layout was judged. The enable net's repair buffers, which the
release 1.6 layout may add, are signal buffers and fall in the class of
other buffers, not in the spare line. The energy report takes the energy per
access from the typical Liberty and sign-off's SRAM rows at the typical
corner, so its result is an estimate.
