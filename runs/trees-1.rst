Balanced clock trees (release 1.8)
==================================

Release 1.8 rebuilds the clock trees of the release 1.7 layout. The RTL, the
synthesized netlist (30,345 cells, equal to run ``m3``'s), the floorplan and
the placement are kept: the placed DEF of every run below equals that of
``m3``. Every figure is taken at 8 ns with the sign-off parasitics of the run
(maximum RC at the slow corner, minimum RC at the fast corner), by the
committed reports ``make branch-table``, ``make sram-leads``, ``make
setup-list`` (with ``setup-list-compare``) and ``make hold-list``.

Before: release 1.7, run ``m3``
-------------------------------

The tree builder balances the gate inputs as sinks and builds each branch
below its gate to a depth of its own. A gate with few registers near the
trunk is early and a wide branch is late.

.. code-block:: text

   CLOCK slow clk: 8209 registers, 1.918 to 2.325 ns, spread 0.407, mean 2.098; 195 RTL and 16 spare gates,
         branch means 1.933 to 2.315 (0.382 apart), widest branch 0.104
   CLOCK slow ctl_clk: 516 registers, 1.355 to 1.425 ns, spread 0.070, mean 1.394
   OFFSET slow: ctl_clk register mean less clk register mean -0.704 ns
   OFFSET fast: ctl_clk register mean less clk register mean -0.260 ns

   earliest  u_pass1.u_control_gate          1627,815  input 1.577  delay 0.357    9 regs  1.918-1.946
             u_pass1.u_addrgen.u_control_gate 1678,879  input 1.786  delay 0.161    2 regs  1.947
   latest    spare_gate_0                      461,210  input 1.718  delay 0.585   10 regs  2.288-2.325  reach 624 um
             u_pass0.u_sumstore.g_macro[0].u_capture_gate 386,221  input 1.718  delay 0.598  55 regs  2.312-2.318

The 21 gates that sit inside another gate's branch (in the geometry unit)
have rows of their own. The spare gates' branch means lie between 1.957 and
2.303 ns.

SRAM leads, A_CLK against the mean clock arrival of the macro's own capture
and input registers (slow corner), with the read setup slack and the input
hold slack:

.. code-block:: text

   macro                   capture  input   read    hold slow  hold fast
   pass 0 history bank 0   0.887    0.817   0.394   0.586      0.162
   pass 0 history bank 1   0.786    0.748   0.319   0.362      0.114
   pass 0 sum store 0      0.961    0.827   1.323   0.549      0.138
   pass 0 sum store 1      0.865    0.826   1.339   0.547      0.137
   pass 1 history bank 0   0.770    0.716   0.367   0.246      0.073
   pass 1 history bank 1   0.807    0.741   0.370   0.172      0.064
   pass 1 sum store 0      1.031    0.870   1.182   0.790      0.201
   pass 1 sum store 1      1.036    0.869   1.420   0.789      0.200

The setup list holds 256 paths within 0.24 ns of the worst (+0.319 to
+0.559 ns), all history reads from the four history macros into their
capture branches and into the pass's ``u_history.u_test_gate`` branch (bits
60 to 63). No other class lies within the window; the setup unit's origin
paths follow at +0.71 ns.

The hold list splits the 1,444 hold cells by the cause of the endpoint with
the least slack that each reaches (every cell once):

.. code-block:: text

   cause                cells   sg13g2_buf_1  dlygate4sd1/2/3_1
   ctl_clk to clk         587             57   2 / 8 / 520
   clk to ctl_clk           0
   SRAM inputs            241            113   13 / 30 / 77
   clk to clk             153            114   9 / 0 / 18
   scan chain             439            325   54 / 23 / 25
   input ports             24              6   1 / 15 / 1
   total                1,444

Cause and method
----------------

The flow's placement estimate priced the clock trunk at the platform's clock
wire value (2.49 ohm/um), about four times the Metal3 to Metal5 wires that
the router uses for the clock. Compared with sign-off, the per-branch error
of the OpenROAD estimate on ``m3``'s tree database had a deviation of
0.093 ns. The router's own placement estimate, which prices the clock
trunks by their routing layers, brought it to 0.023 ns, and the remaining
error is systematic: long branches along the macros end later than the
estimate and the wide spare groups earlier.

``flow/branch_balance.tcl`` runs after the tree builder, the leaf and trunk
sizing, in the tree step. Every sink of the ungated ``clk`` tree (a gate's
clock input, a gate inside a gated branch, an ungated register) whose
registers lie outside a window of 0.20 ns takes the next change on its list.
An early gate has its branch's first buffers made smaller, is tapped later
on the trunk, or gets a buffer after it. A late gate is tapped earlier, has
its leaf buffers made larger, is placed at the centre of its loads, or has
its trunk driver made larger. A gate inside a branch is moved one buffer
level up its branch instead of re-tapped. A change stays only if the
registers of all sinks then lie less far outside the window in all, since a
change also moves its neighbours. No cell goes ahead of a gate. Each sink's
estimate carries a correction from the previous routed run, its sign-off
mean less the flow's estimate less the mean of those differences, written
by ``make balance-corrections`` into ``flow/balance_corrections.txt``.

The SRAM clocks are hung before the balance, once, against the registers
that they will have after it: each macro's own capture and input registers
are clamped into the window, and the aim keeps release 1.7's leads in the
flow's estimate (``MBE_SRAM_LEADS``) with 0.02 ns of margin. A tap farther
than 400 um gets a relay buffer beside its driver, so that the trunk sees one
buffer input rather than millimetres of wire. ``ctl_clk`` is delayed at its
root by the cells that bring its register mean nearest the ``clk`` mean at
both corners at once (``flow/clock_offset.tcl``).

Runs
----

============  ==========  =========  ==========  ===============  =================
run           clk spread  latest     ctl offset  SRAM leads       note
============  ==========  =========  ==========  ===============  =================
``m3``        0.407       2.325      -0.704 /    release 1.7      release 1.7
                                     -0.260
``m5``        0.316       2.328      -0.045 /    not taken        SRAM clocks hung again after the
                                     +0.014                       balance onto the trunk's top nets
``m6``        0.298       2.270      -0.113 /    two short        corrections of ``m5``
                                     -0.030
``m12``       0.235       2.171      +0.081 /    all kept         hung once before the balance,
                                     +0.065                       relays, one change at a time
``m13``       0.220       2.177      -0.012 /    all kept         corrections of ``m12``
                                     +0.023
============  ==========  =========  ==========  ===============  =================

Spread and latest register are at the slow corner, the offset is the
``ctl_clk`` register mean less the ``clk`` mean at the slow and the fast
corner, all in ns. ``m4`` and ``m7`` to ``m11`` stopped at the tree step or
were routed without a sign-off extraction. In ``m4`` and ``m5`` the SRAM
clocks hung again after the balance moved onto nets near the trunk's root,
and their wire slowed every branch below by about 0.05 ns. In ``m9`` every
macro clock on a top net slowed the whole tree by 0.45 ns, which led to the
relay buffers. In ``m10`` a gate inside a branch, lifted onto its parent's
upper net, delayed the parent's registers by 0.29 ns while its own improved,
which led to judging every change by all sinks. ``m7`` added the gates inside
branches as sinks of their own; before, their registers were not balanced at
all (``u_geometry.u_output_line_gate`` ended 0.1 ns after the window in
``m6``).

After: run ``m13``
------------------

.. code-block:: text

   CLOCK slow clk: 8209 registers, 1.957 to 2.177 ns, spread 0.220, mean 2.070; 195 RTL and 16 spare gates,
         branch means 1.960 to 2.171 (0.211 apart), widest branch 0.096
   CLOCK slow ctl_clk: 516 registers, 2.018 to 2.085 ns, spread 0.067, mean 2.059
   CLOCK fast clk: 8209 registers, 0.856 to 0.973 ns, spread 0.117, mean 0.907
   CLOCK fast ctl_clk: 516 registers, 0.912 to 0.939 ns, spread 0.027, mean 0.930
   OFFSET slow: ctl_clk register mean less clk register mean -0.012 ns
   OFFSET fast: ctl_clk register mean less clk register mean +0.023 ns

The spare gates' branch means lie between 1.969 and 2.128 ns. The balance
kept 24 changes: 11 leaf resizes, 5 smaller first buffers, 3 re-taps, 2
larger trunk drivers and 3 buffers after a gate.

.. code-block:: text

   macro                   capture  input   read    hold slow  hold fast
   pass 0 history bank 0   1.331    1.334   0.906   0.598      0.279
   pass 0 history bank 1   0.820    0.852   0.430   0.262      0.104
   pass 0 sum store 0      1.201    1.272   1.722   0.803      0.313
   pass 0 sum store 1      1.287    1.242   1.733   0.772      0.290
   pass 1 history bank 0   0.956    0.927   0.561   0.299      0.110
   pass 1 history bank 1   0.946    0.920   0.557   0.233      0.088
   pass 1 sum store 0      1.049    1.077   1.050   0.926      0.291
   pass 1 sum store 1      1.149    1.058   1.552   0.905      0.276

Every lead is at least release 1.7's, the closest pass 1 sum store 0's
capture lead (1.049 against 1.031 ns). The worst read is +0.430 ns
(+0.319 ns), and the SRAM input hold is at least +0.088 ns at the fast
corner (+0.064 ns).

``make setup-list-compare`` against ``m3``'s list: all 256 paths improved
(the worst from +0.319 to +0.430 ns), none lost. The
window of ``m13`` holds 203 paths from +0.430 ns. Besides the history reads
it takes 8 paths of the setup unit's origin, from its control branch into its
accumulator branch, at +0.523 ns (+0.710 ns in ``m3``), clocked at 2.095 and
2.106 ns: the balance took the later capture that the accumulator branch had
in release 1.7. They keep 0.2 ns above the worst read.

.. code-block:: text

   cause                cells  (m3)    sg13g2_buf_1  dlygate4sd1/2/3_1
   ctl_clk to clk         494   587             242   6 / 60 / 186
   clk to ctl_clk          78     0              43   0 / 1 / 34
   SRAM inputs            102   241              85   3 / 7 / 7
   clk to clk             113   153              85   20 / 0 / 1
   scan chain             201   439             156   20 / 8 / 11
   input ports             63    24              40   15 / 8 / 0
   total                1,051 1,444

The ``ctl_clk`` to ``clk`` endpoints still take 494 cells, but of less delay:
520 ``dlygate4sd3_1`` became 186, as the 0.26 ns of offset went and the
window's 0.35 ns stayed. The 76 ``clk`` to ``ctl_clk`` endpoints took 78
cells, the repair that the plan foresaw. The input port endpoints grew from
24 to 63 cells, as the registers behind the stream inputs are now clocked
with the mean on which the port delays count rather than before it.

Sign-off of ``m13``
-------------------

Both configurations gave **SIGNOFF PASS** (31 checks each, ``frozen``,
``rebuilt`` and ``levels`` not applicable):

.. code-block:: text

   mbe     power_mw=54.208 workload_energy_nj=36692.9 setup_slack_ns=2.430 hold_slack_ns=0.073 clock_skew_ns=0.220
   mbe125  power_mw=67.738 workload_energy_nj=36681.0 setup_slack_ns=0.430 hold_slack_ns=0.073 clock_skew_ns=0.220

Eleven clock cells were added, with their energy over the workload window
from sign-off's power of ``m13`` (equal in both grades to 0.1 nJ):

==================================================  ===============  ==========
cell                                                master           energy nJ
==================================================  ===============  ==========
``ctl_clk_delay_0``, ``ctl_clk_delay_1``            dlygate4sd3_1,   1.6, 1.6
                                                    buf_2
``clock_balance_0`` to ``_2`` (after a gate)        buf_2            1.5 to 1.9
relay, pass 0 history banks 0 and 1                 buf_8            12.2, 12.7
relay, pass 0 sum stores 0 and 1                    buf_16           20.8, 22.4
relay, pass 1 sum stores 0 and 1                    buf_16           34.2, 35.2
total                                                                146.0
==================================================  ===============  ==========

A relay carries the switching of the long wire to its macro, which the
macro's own buffer drove in release 1.7. The workload energy rose by 99 nJ
at 10 ns and 99 nJ at 8 ns (36,594 and 36,582 nJ in ``m3``), inside the
36,700 nJ of the target by 7 and 19 nJ. The clock power is 7.70 and
9.63 mW (7.52 and 9.40 mW).

The static IR drop rose from 0.545 to 2.021 mV (0.17%) at 10 ns and from
0.681 to 2.526 mV at 8 ns, against 3% per rail. The worst node is on VSS at
(834, 812) um, where four relays and the trunk buffer ``clkbuf_1_0_0_clk``
that they hang on stand side by side.

Not done
--------

- The corrections of ``m13`` were generated but not used for a further run;
  the committed file is that of ``m12``, which built ``m13``.
- The relays stand together beside their tap, which sets the IR drop's worst
  node; they were not spread.
- The energy target is met by 7 nJ at 10 ns.
