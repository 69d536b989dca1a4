Compact derivative (release 1.9)
================================

The derivative is the release 1.8 netlist (30,345 cells, synthesis unchanged)
in the frozen outline of the specification (Compact derivative): core
2,564.64 x 1,391.04 um, die 2,583.84 x 1,413.72 um, 3,652,826 um2. Every run
below is built at 10 ns from that netlist in ``build/flow/RUN``, and every
clock figure is taken at 10 ns with sign-off's parasitics of the run
(``signoff run signoff/mbe_compact.toml --only parasitics``) by the committed
reports ``make branch-table``, ``make clock-spread``, ``make sram-leads``,
``make hold-list``, ``make balance-corrections`` and ``make
corrections-compare``. Energy is sign-off's ``workload_energy_nj`` over the
workload's window of 676,890 ns. Release 1.8's grade 100 figures (flow run
``m13``, sign-off run ``m13``) stand beside them.

Floorplan
---------

The towers, channels and pins are those of the specification. Placed at
release 1.8's target density of 0.60 (run ``c0``), the trial global route of
the placement used 22.3% of the routing resources and ended with 4 tracks of
overflow on 4 gcell edges, the tightest spot 90% full at the east core edge
beside pass 1's history tower. Setup at the placement, with ideal clocks
before repair, was -0.62 ns on pass 0's running sum (an unbuffered net that
the tree step's repair mends). After the tree and repair, the global route
ended with 89 gcell edges over their adjusted capacity by 104 tracks, all
with free tracks, and detailed routing had no violation.

Clock energy
------------

Run ``c2``'s sign-off gave 37,814 nJ, 1,121 nJ above release 1.8's, all but
100 nJ of it in the ``clk`` tree (9.213 mW against 7.705 mW). The tree
builder had made 1,843 buffers in 14 levels (``m13``: 1,764 in 12), and the
gated branches reached farther: the half perimeters of their register boxes
summed to 124,979 um against 111,008 um, with the running-sum load branches
of both passes spread across 600 to 970 um of the logic between the towers
(``m13``: 110 to 350 um). At 70% starting utilization the logic and its
repairs fill 71% of the core, so a target density of 0.60 made the placer
spread every group over the free core, into the channels and the north
band.

Trial trees on the same netlist, judged by ``make power-estimate`` at the
tree step with ``c2``'s workload activity (``c2``'s tree 10.11 mW of clock
there):

=============================================  ==========  ===================
trial                                          clock (mW)  taken
=============================================  ==========  ===================
placement density 0.70 (``t70``)               9.18        yes
placement density 0.75 (``t75``)               9.24        no
leaf slew aim 0.20 ns on ``c2``'s placement    9.69        no, sinks 0.19 ns later
leaf slew aim 0.20 ns on ``t70``               9.00        no, 0.257 ns window
no branch balance on ``c2``'s placement        9.90        no, measure only
=============================================  ==========  ===================

The derivative places at 0.70 (``flow/settings/mbe_compact.mk``), and its
runs on that placement start again with no corrections (``p0``). The trial
global route of ``p0``'s placement used 20.3% of the resources with 3 tracks
of overflow, the tightest spot 93% full at the top of pass 1's history tower,
and setup at the placement was +1.62 ns. After the tree and repair the global
route of ``p3`` ended with 25 gcell edges over their adjusted capacity, all
with free tracks, as release 1.8's did, and worst setup +2.75 ns at the
router's estimate.

Energy fell to 37,010 nJ in ``p0`` and stays 317 to 340 nJ above release
1.8's in every later run. The rest lies in the ``clk`` tree (8.236 mW
against 7.705 mW in ``p0``). Each macro's lead is floored by its input hold,
so pass 1's four macros take their clocks from the first levels of the trunk
near the ``clk`` pin on the west edge, through relays whose nets run 2.1 to
2.3 mm each to the east tower (8.8 mm; ``m13``: two such nets, 4.8 mm), and
the tree's upper nets are 186.8 mm long against 170.4 mm. Floors derived
again from ``p0`` (0.67 to 1.19 ns) moved no tap and saved 0.04 mW at the tree
step (trial ``e4``), and were not taken.

Runs
----

========  ==================  =======  ===========  ===========  =====  ==========  ===========
run       corrections         spread   offset       hold cells   SRAM   energy      corrections
          that built it       slow     slow / fast               hold   (nJ)        beyond 0.025
========  ==================  =======  ===========  ===========  =====  ==========  ===========
``c0``    none, no floors     0.276    +0.056 /     1,716        739
                                       +0.053
``c1``    ``c0``'s            0.230    +0.011 /     1,074        0                  2 (0.046)
                                       +0.028
``c2``    ``c1``'s            0.227    +0.052 /     1,058        0      37,814      3 (0.044)
                                       +0.049
``c3``    half way to         0.250    +0.023 /     954          0                  2 (0.029)
          ``c2``'s                     +0.028
``c4``    half way to         0.238    +0.022 /     1,023        0      37,764      0 (0.025)
          ``c3``'s                     +0.034
``p0``    none                0.330    +0.211 /     664          0      37,010
                                       +0.070
``p1``    ``p0``'s            0.242    -0.037 /     793          0      37,021      16
                                       -0.058
``p2``    half way to         0.225    +0.206 /     760          0      37,027      3 (0.042)
          ``p1``'s                     +0.061
``p3``    half way to         0.204    -0.015 /     736          0      37,033      3 (0.041)
          ``p2``'s                     -0.032
``p4``    half way to         0.287    +0.044 /     832          0      37,045      5 (0.067)
          ``p3``'s                     -0.003
========  ==================  =======  ===========  ===========  =====  ==========  ===========

``c`` runs are placed at density 0.60 and ``p`` runs at 0.70. ``c0`` had no
SRAM lead floors; every later run has the floors that ``make
sram-lead-floors`` derived from ``c0`` (0.75 to 1.13 ns at the slow corner),
which took the 739 hold cells at the SRAM inputs to none. The energy of a run
without a sign-off of its own is from ``--only power`` on its parasitics.

Between ``c1`` and ``c2`` the running-sum entry branch of pass 1 (parity 1,
entry 3) swung from +0.024 to -0.022 to +0.019 ns: its estimate error follows
its own correction. From ``c3`` on, a run's corrections move half way from
those that built it (``BALANCE_DAMPING=0.5``), and ``c4`` met the bar, but
its energy (37,764 nJ) broke the block's goal of 37,200 nJ.

On the new placement ``p2`` put one dlygate4sd3 at the ``ctl_clk`` root where
``p1`` had two dlygate4sd1, and the offset missed its bar by 0.106 ns: chosen
cell by cell, the search stopped at the large cell. The derivative now tries
every chain of up to three cells whole (``MBE_CTL_DELAY_CHAIN``), which gave
``p3`` two dlygate4sd1 and a buf_2. ``p4``, built from ``p3``'s corrections,
moved the late branches further than its corrections foresaw, its spread
broke 0.25 ns, and its corrections moved up to 0.067 ns. The derivative's
release layout is ``p3``, built by commit e9e6a41, and the committed
corrections are those that built it.

Corrections of ``p3`` against those that built it:

.. code-block:: text

   LARGEST +0.041 ns at spare_gate_13
   OVER 3 of 236 branches differ by more than 0.025 ns
   FAIL 3 branches beyond 0.025 ns, 0 in one file only

The three are spare gate 13 (-0.024 to +0.017 ns), spare gate 14 (+0.106 to
+0.074 ns) and the ``ctl_clk`` offset at the slow corner (+0.065 to
+0.025 ns, a correction measured with a different root chain). By the bar of
0.025 ns a branch the loop has not converged on ``p3``; release 1.8's own loop
missed it by 0.001 ns at ``m13`` (``runs/findings-1.rst``).

Electrical limits
-----------------

``c2`` failed sign-off's electrical check: the enable of the two running-sum
stores' fail gates, one net from one buffer to both towers, reached 2.639 ns
of slew against 2.507 ns, and one logic output drove 303.7 fF against
300 fF, at sign-off's maximum RC. The repair reads nominal parasitics. A
repair margin of 20% after global routing (run ``c5`` on ``c4``'s tree) left
the same enable at 2.508 ns and moved four branches' corrections beyond the
bar, so it was not kept. ``c4``, ``p0`` to ``p4`` pass the check; the enable's
slew is not held with a margin.

Setup at 8 ns
-------------

The derivative is offered at 100 MHz alone. For information, ``make
path-classes`` at 8 ns on ``p3`` with its sign-off parasitics finds 374
register-file endpoints failing, worst -0.324 ns from ``s_axil_araddr[2]`` to
``s_axil_rdata[0]`` (16 ns on ``ctl_clk``), and the other classes met, the
history read by +0.784 ns. At 10 ns the worst setup path has +2.540 ns, in
the self-test collar class.

No ECO stage was needed or run on the derivative.
