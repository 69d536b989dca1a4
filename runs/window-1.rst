The ctl_clk window of release 1.4
=================================

Until release 1.3 the integration notes gave the chip a measured tolerance
for ``ctl_clk`` against ``clk`` at the pins (0.168 ns early at the fast corner
in release 1.3, 0.213 ns in release 1.2), which no constraint held and which
moved with each layout. Release 1.4 states the window in the SDC of both
modes: ``ctl_clk`` may arrive up to 0.30 ns early or late against ``clk`` at
every corner. The paths between the clocks carry it as inter-clock
uncertainty in both directions:

===========  ========================================  =========================
check        uncertainty                               reason
===========  ========================================  =========================
hold         0.35 ns (0.05 ns + 0.30 ns)               the requirements' hold
                                                       uncertainty plus the window
setup        0.9 ns (0.6 ns + 0.30 ns)                 the divider's jitter
                                                       allowance plus the window
                                                       (review S5)
===========  ========================================  =========================

Every timing run, the flow's repairs and sign-off's ``slack`` check now judge
the window, and the hold repair after the clock tree closes the crossings
against it.

Result
------

``make reports`` on flow run ``s7`` (commit ef2ac9f) with the parasitics of
its sign-off run. The slacks include the window. The last two columns give
what is left beyond it.

=================  ==============  ==============  ==============  ==============  ===========  ===========
corner             clk>ctl setup   clk>ctl hold    ctl>clk setup   ctl>clk hold    more late    more early
=================  ==============  ==============  ==============  ==============  ===========  ===========
slow               +5.647          +0.770          +1.518          +1.086          0.770        1.086
typical            +6.985          +0.343          +4.340          +0.514          0.343        0.514
fast               +7.735          +0.116          +5.979          +0.202          0.116        0.202
=================  ==============  ==============  ==============  ==============  ===========  ===========

The window is met at every corner, with at least 0.116 ns to spare (late
``ctl_clk`` at the fast corner, on paths from ``clk`` into ``ctl_clk``).

Cells on the crossings
----------------------

The ``ctl_clk`` registers are clocked 0.27 ns before the ``clk`` registers at
the fast corner (means 0.667 and 0.935 ns), so a path from a shadow register
into the active set needs about 0.6 ns of data delay at that corner to meet
0.35 ns of hold uncertainty. Of the 1,248 hold buffers of ``s7`` (998 in
release 1.3), 711 lie on the worst hold paths of the 189 endpoints reached
from ``ctl_clk`` (296 ``sg13g2_buf_1``, 404 ``sg13g2_dlygate4sd3_1``, 9
``sg13g2_dlygate4sd1_1`` and ``sd2_1``, 2 ``sg13g2_buf_4``). No hold buffer
lies on a path from ``clk`` into ``ctl_clk``, which are longer (read
multiplexers of the register file). The counts come from the clock report's
``CROSSCELLS`` lines, which list the cells named by the repair on the worst
hold path of every endpoint between the clocks.

The delay on the short paths into the active set also lengthens the long
ones through the same D pins. The worst ``ctl_clk`` to ``clk`` setup path,
from a shadow transform register through the subtractor into
``u_regs.difference[49]``, has +1.518 ns at the slow corner (+2.314 ns in
release 1.3). The plan's estimate of about +2.0 ns assumed delay on the
short paths alone.

Not done
--------

The repair puts its delay at the endpoint and does not search for the short
branch alone. The ``ctl_clk`` tree keeps the arguments of release 1.1 and is
not balanced to the ``clk`` insertion delay, which would move about 0.27 ns
of hold from one direction of the crossings to the other.
