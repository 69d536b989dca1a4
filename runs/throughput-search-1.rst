Direction search for the most bank conflicts
============================================

The testbench measures the specification's throughput goal on a pan with
major axis x, ``N`` = 64 and ``L`` = 6, which holds 0.490 cycles per input
pixel over the 1080i60 field. The goal is judged at the direction with the
most bank conflicts, so this run searched every direction that a plain pan
can give (verification plan, Direction search). It ran
``make throughput-search`` on commit 8e59543, whose RTL is that of commit
6bfb1de, in four simulator runs of one thread each. It took 4 min 49 s on a
shared machine that was running three sign-off configurations beside it.

Result
------

The search passed. No direction holds more than the bench's case, and none
holds as much.

.. code-block:: text

   direction-search: major x, 1792 directions, 1333 without a held cycle
   direction-search: major y, 3591 directions, 3591 without a held cycle
   direction-search: 8 y-major directions at full width, each stripe as one stripe alone
   direction-search: claimed worst x N = +64 L = 6 (0.4922)
   direction-search: PASS, none of 5383 directions holds more than x N = +64 L = 6 (0.4922)

The ten directions that hold the most, in held cycles per input pixel over
the steady lines and in their worst pair of lines:

====  ==========  =====  ===  ==========  ==========
rank  major axis  ``N``  L    held/pixel  worst pair
====  ==========  =====  ===  ==========  ==========
1     x           64     6    0.4922      0.4922
2     x           85     4    0.3232      0.3242
3     x           86     4    0.3232      0.3242
4     x           171    4    0.3154      0.3164
5     x           88     4    0.3086      0.3086
6     x           170    4    0.3076      0.3086
7     x           84     4    0.3066      0.3086
8     x           87     4    0.3008      0.3008
9     x           169    4    0.2930      0.2930
10    x           172    4    0.2754      0.2773
====  ==========  =====  ===  ==========  ==========

The bench's case takes 1,528 cycles for every pair of steady lines in each
stripe, as in the testbench's pan run, which is 504 held cycles for 1,024
pixels. The next direction holds 0.17 cycles per pixel less.

No y-major direction holds a cycle. With ``L`` constant every pixel of a
y-major field reads one tail, and the whole line takes its tails at the same
offset in the line ``L`` lines up. The tails of a line are therefore read in
order along one line, as the line itself is written, and neighbouring pairs
lie in different banks. Of the x-major directions, none with ``L`` = 1 or
``N`` below 43 holds a cycle.

=====  ==========  ===========  =======================  ==========
``L``  directions  with a hold  ``N`` with a hold        worst
=====  ==========  ===========  =======================  ==========
1      256         0                                     0
2      256         55           158 to 246               0.2305
3      256         89           150 to 255               0.2461
4      256         56           74 to 102, 155 to 182    0.3232
5      256         72           65 to 83, 173 to 253     0.1387
6      256         114          52 to 109, 147 to 227    0.4922
7      256         73           43 to 63, 193 to 255     0.2148
=====  ==========  ===========  =======================  ==========

The ranges of ``N`` are the outer bounds, and some steps inside them hold
nothing. The whole table is written to ``build/throughput-search/table.txt``.

Settings
--------

Every direction's settings were taken as the model's setup gives them. The
lines of the bench's case and of one full-width y-major direction:

.. code-block:: text

   x_+064_6 settings: walk major x step 64, expected major x step 64
   x_+064_6 settings: Lt of 28672 pixels, 0 not 6
   x_+064_6 settings: pass 0 length of 11520 steady pixels, 0 not 6
   x_+064_6 settings: pass 1 length of 11520 steady pixels, 0 not 6
   STRIPE x_+064_6 0 cycles 3056 least_pair 1528 worst_pair 1528
   y_+077_5_full settings: Lt of 544768 pixels, 0 not 5
   STRIPE y_+077_5_full 3 cycles 131072 least_pair 1024 worst_pair 1024

``make throughput-search-bad`` failed as it must on its four bad inputs: the
claim of ``N`` = 85, ``L`` = 4 (1 of 2 directions holds more), the row step
65 expected where the registers give 64 (the walk register check), a cycle
limit of 3,000 (field longer than 3,000 cycles) and a missing log.

What was not searched
---------------------

* A pan gives one ``L`` for the whole field. Fields in which ``L`` changes
  along a row or between neighbouring walks, and pixels that read two tails
  because ``L`` shrinks, were not searched. In an affine field ``Lt`` along
  any walk, and along any row, first falls and then rises, because it is the
  rounded and clamped maximum of two absolute linear terms. ``L`` therefore
  falls at most six times along a walk, and changes at most twelve times
  along a row. These pixels are few in each walk and each line, but how many
  cycles they hold, and whether a field that keeps ``N`` = 64 and mixes
  lengths around 6 holds more than the pan, was not measured.
* Lines 0 to 7 of each stripe (1.5% of a 540-line field) were not measured.
  The testbench bounds them by eight steady lines for its own case only.
* Only 1920-pixel fields were run. Other widths, such as the 1280-pixel
  line of 720p with a 352-pixel last stripe, offset the x-major stripes
  differently and were not searched. The shutter only scales ``L``, so it
  adds no direction class.
* The eight full-width y-major directions show equal stripes only at zero
  held cycles, which every y-major direction gave.
