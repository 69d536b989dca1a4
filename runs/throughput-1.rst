Throughput in the specification's case
======================================

The specification judges the throughput over whole 1080i60 fields, setup and
drain included, with the input always valid, the output always ready and the
motion direction that gives the most bank conflicts. Up to release 1.9 the
bench took its figure from the ``workload`` run's three 1920x8 fields, with a
vertical walk and ``Lt = 7 - y``, so ``L`` never exceeds 4 and only lines 4 to
6 of each field read two tails. That is neither a 1080i60 field nor the worst
direction, and both the specification's 664 and the release goal of 726 were
judged on it. No RTL, constraint or layout changed for this record.

Case
----

The pan of ``tests/cases/pan.hex``: current transform the identity moved by
6.0 pixels in x (``CUR_C`` = 0x006000) and 1.5 in y (``CUR_F`` = 0x001800),
previous transform the identity, ``SHUTTER`` = 256, ``IMAGE_WIDTH`` = 1920.
The geometry unit sets major axis x, row step ``N = 64`` and ``L = 6`` past
the stripe edges. The ``workload`` run sends it after its power window as a
1920x16 field followed by the first pixels of the next field, with the input
always valid and the output always ready, and projects the cycles to the
540-line field (verification plan, Throughput). ``make throughput-field``
runs the whole 540-line field on the same RTL.

Figures
-------

``make throughput-field`` on commit 21bbbf0 (build folder of the main
checkout):

.. code-block:: text

   pan: 1920x16 field, 46947 cycles a period of fields, 46914 from mark to mark, 764.0 cycles a steady line
   pan: 1080i60 field projected to 1648291 cycles for 1105920 pixels, 0.490 held cycles a pixel, 670.95 pixels per 1,000 cycles
   pan: 1920x540 field, 1648291 cycles a period of fields, 1648258 from mark to mark, 764.0 cycles a steady line
   pan: 1080i60 field measured in 1648291 cycles for 1105920 pixels, 0.490 held cycles a pixel, 670.95 pixels per 1,000 cycles
   throughput-compare: PASS, projected 1648291 cycles, whole field 1648291

Every pair of lines from line 8 on takes 1,528 cycles in all four stripes of
both fields, and lines 0 to 7 take 5,642 cycles in stripe 0 (the setup
included) and 5,608 in stripes 1 to 3, against 6,112 for eight steady lines.
The projection therefore equals the whole field, cycle for cycle.

=============================  ==========================  ============
figure                         workload fields, 1920x8     pan, 1080i60
=============================  ==========================  ============
input pixels per 1,000 cycles  726                         670
cycles a pixel beyond one      0.377, setup and drain of   0.490
                               8-line fields included
specification's 664            met                         met
release goal of 726            met                         **missed**
=============================  ==========================  ============

The bench now prints the pan's figure as ``FIGURE pixels_per_kcycle``, which
sign-off judges as ``bench_pixels_per_kcycle`` (at least 664) and
``release_pixels_per_kcycle`` (at least 726), and the workload fields' figure
as ``FIGURE workload_pixels_per_kcycle``, a regression floor. The sign-off
runs of ``make signoff`` on commit 21bbbf0 give 670 in all three
configurations (``signoff-13.rst``), and ``runs/signoff.csv`` holds the new
bench figures, recorded with ``signoff run ... --only bench --record`` for
``mbe``, ``mbe125`` and ``mbe_compact``. A 1080i60 field at 100 MHz has
1,666,667 cycles, so the pan leaves 18,376 of them (1.1%) for output
back-pressure, where the workload's 726 suggested about 9%.

Cause
-----

The tail of a pixel at distance 6 lies 2 lines up when it falls in an odd
pair and 1 line up in an even pair, and the bank of a pair is
``(P ^ y) & 1``. Every tail of line ``y`` therefore lies in bank
``(y + 1) mod 2`` of each pass, the tail bank. The two pixels of a pair read
the same tail word, and the second read leaves the macro disabled, but the
scheduler still gives it a bank edge. Half of the line's pair writes go to
the tail bank too. The tail bank is asked for 1.25 edges a pixel and has one,
so each of its writes holds the pipeline for one cycle. A held edge is a bank
edge only for the bank whose conflict raised it, so the two passes' held
cycles fall in different cycles and add: 764 cycles for a line of 512
pixels, 252 of them held.

A probe simulation with the schedulers' internal signals traced (a scratch
harness, not kept in the project) gave, per pass and per pixel in the steady
lines: 0.992 tail requests in the tail bank (0.497 made, 0.495 repeated with
the macro disabled), 0.248 writes into it, all of them waiting until their
age forced them in, and 0.246 held cycles, one per such write; the other bank
took 0.251 writes and stood idle on 0.749 of its edges. No cycle was held by
both passes at once.

Reasoning, not simulated: the tail bank needs 0.5 distinct words and 0.25
writes a pixel, 0.75 macro accesses, so two single-port banks with this
address map could serve the pan without a held cycle. A pixel whose tail word
is its predecessor's would have to ask no bank edge and take the word from a
register that holds it across bubbles and held edges. That is a change of the
bank scheduler, which the architecture fixes, and it was not made. A deeper
write queue does not help, because the shortfall is steady, and a bank map
of ``P & 1`` alone would spread this pan but put a pair and the one above it
in one bank, which the vertical walks with two tails use.

Direction
---------

``make throughput-search`` runs every direction that a plain pan can give
(``throughput-search-1.rst``). None holds more than this case. The next are
``N = 85`` and 86 with ``L = 4`` (0.323 held cycles a pixel in the steady
lines), and no pan with major axis y holds a cycle. Fields in which ``L``
changes along a row were not searched.

Not done
--------

The release goal of 726 stays missed in every configuration and is listed in
``tb/pending`` (``mbe*:goals:release_pixels_per_kcycle``), so the block gives
SIGNOFF OPEN. The bench's twelve runs took 56.7 s of wall time and 38.9 s
of processor time together in the bench check of ``make signoff`` on
21bbbf0, on a loaded machine, where the sign-off command asks for under 40
seconds. The pan field adds about 1.9 s to the workload run.
