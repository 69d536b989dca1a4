Decoupling capacitance of release 1.3
=====================================

Releases 1.0 to 1.2 filled their rows with plain fillers, because the kit's
decap cells broke rule M1.b when they were placed as fill after detailed
routing. Release 1.3 places decap cells before detailed routing
(``flow/decap.tcl``, at the end of the global-route stage, after its design,
timing and antenna repairs), where the router draws around them and the rule
stays clean. Fillers take the sites that are left after routing.

Rule
----

The script finds the macro towers by query and keeps decap out of three kinds
of place (review M3):

* the SRAM channels between facing pin edges, from the core edge to 30 um past
  the inner edge of the tower, so the channel mouths are included, because
  the channels hold the SRAM input paths whose hold repair needs sites;
* a band of 10 um along every macro pin edge;
* the tower gaps and every placement blockage.

In every free gap of a row it leaves a slot of 12 sites, room for one hold
delay cell, then places at most 36 sites of ``sg13g2_decap_8`` (and
``sg13g2_decap_4`` for a remainder), and repeats. At least a quarter of the
free sites of every region therefore stays free, and a free slot is never
more than about 17 um along a row. Release 1.2 added no cell after routing,
and the largest repair after routing on record (release 1.0, at a margin of
0.1 ns) added 2,062 buffers, about 18,700 sites, against about a million free
sites of these regions at global route. The decap cells are placed FIRM, and
the supplies are connected with a check that no decap supply pin is left
open.

Result
------

``make decap-report`` reads the final DEF and simulates the capacitance of
each cell from the kit's netlists at 1.2 V and 25 C with the typical models
(17.92 fF for ``sg13g2_decap_4``, 35.48 fF for ``sg13g2_decap_8``), because
neither the Liberty nor the LEF gives it. On flow run ``s1`` (commit
20ef448):

.. code-block:: text

   region        row sites     logic     decap      free  free of rows   kept  decap cells       pF
   north band       414212     71797    231840    110575         26.7%  32.3%        33378   1173.5
   centre           999780    337632    407622    254526         25.5%  38.4%        59439   2059.1
   west strip        15888       654      9395      5839         36.8%  38.3%         1346     47.6
   east strip        15606         0     10045      5561         35.6%  35.6%         1435     50.9
   channel          162908     55966         0    106942         65.6% 100.0%            0      0.0
   blockage          19608         0         0     19608        100.0% 100.0%            0      0.0
   decap cells 95598 (sg13g2_decap_4 3428, sg13g2_decap_8 92170), 3331.2 pF,
   0.711 nF per mm2 of core (4.685 mm2), 1.128 nF per mm2 of rows (2.954 mm2)
   DECAP PASS

The report fails unless every decap cell lies in a decap region and each
region keeps at least 12.5% of its free sites beside the decap.
``make decap-report-bad`` renames the hold buffers of a layout to decap and
fails with 90 cells in the channels.

Hold and repair
---------------

The hold repair at global route, before the decap, inserted 209 hold buffers.
After detailed routing the layout had +0.071 ns of hold at the repair's
margin of 0.05 ns, so the repair after routing added no cell and none of the
free slots was used. Sign-off run ``s1`` gives +0.061 ns of hold at the fast
corner and +0.192 ns at the slow corner (release 1.2: +0.033 and +0.161 ns).
The two layouts differ in more than the decap, so the difference is not the
decap's alone.

=========================  ============  ============
figure                     release 1.2   release 1.3
=========================  ============  ============
decap cells                0             95,598
capacitance                0             3.33 nF
hold, fast corner          +0.033 ns     +0.061 ns
cells added after routing  0             0
router violations          0             0
DRC markers (main rules)   0             0
decap leakage (sign-off)   0             0.074 mW
=========================  ============  ============

The leakage of fillers and decap is 0.074 mW in sign-off's power, 50 nJ over
the workload window. The decap raises the Activ density from 31.5% to 34.9%
and GatPoly from 25.3% to 25.8% (``make density``), still below the kit's
35% global minimum for Activ, which the chip's fill meets as before.

The kit's whole DRC deck with its extra rules ran on the release layout in
``drc-full-s1`` (``drc-full.rst``).
