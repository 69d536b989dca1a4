Palpable-MBE specification
==========================

Palpable-MBE is the directional motion-blur engine of one channel of a
two-channel broadcast DVE processor. It sits between the transform resampler and
the compositor, takes a stripe of resampled video on an AXI4-Stream input,
smears every pixel along the field's motion direction over a per-pixel length,
and sends the result on to the compositor. The blur is two identical box passes
in series, so the kernel along the direction is a triangle. The block is one
hardened level, ``mbe``, in IHP SG13G2 at 100 MHz, with about 30,000 placed
cells and eight single-port SRAMs.

This document defines the function exactly enough to build the bit-exact
reference model from it (``model/mbe_model.py``). What is seen at the ports and
registers, and the outcome where requests meet, is in the interface
description. The physical plan is in the floorplan and clocking description.

Video format
------------

A pixel is one 32-bit TDATA word.

=========  ==========================================================
bits       content
=========  ==========================================================
9:0        Y
19:10      chroma: Cb on even x, Cr on odd x (4:2:2, co-sited pairs)
29:20      key
31:30      ignored at the input, zero at the output
=========  ==========================================================

TUSER bit 0 marks the first pixel of a line and bit 1 the first pixel of a
field. A field arrives as vertical stripes, left to right, and each stripe
arrives as all of its lines in raster order.

The image width ``Wi`` and the field height ``H`` are registers. The field has
``n = ceil(Wi / 480)`` stripes. Stripe ``k`` has ``U_k = min(480, Wi - 480 k)``
useful pixels and a 16-pixel apron on each side, so each of its lines carries
``W_k = U_k + 32`` pixels. A 1920-pixel line gives four stripes of 512, and a
1280-pixel line gives 512, 512 and 352. ``Wi`` must be even and between 64 and
2048, and ``H`` between 1 and 2047.

Within stripe ``k`` a pixel has the local column ``xl`` (0 to ``W_k - 1``) and
the line ``y`` (0 to ``H - 1``). Its absolute column is
``x = 480 k - 16 + xl``, which is negative in the left apron of stripe 0.
The engine finds its place by counting pixels and lines against ``W_k`` and
``H``. The input TUSER bit 0 is only compared with that count.

Output
~~~~~~

For every input pixel with ``16 <= xl < W_k - 16`` the engine sends one output
pixel, in input order: the pass 1 result of that pixel. Output TUSER bit 0 is
set where ``xl = 16`` and bit 1 where also ``k = 0`` and ``y = 0``. Apron pixels
produce no output. Every output pixel depends only on pixels that arrived
before it or with it, so the engine holds no line of latency.

Fields
------

A pixel with TUSER bit 1 set always begins a new field, as stripe 0, line 0,
``xl = 0``. Before it is accepted, the engine lets the pipeline drain, copies the
committed parameter set into the active set if a commit is pending, and runs the
per-field setup below. The drain stops only the input. Pixels already inside
keep moving, so the previous field's output is complete before the setup
starts.

A field ends when its last pixel (stripe ``n - 1``, line ``H - 1``,
``xl = W_{n-1} - 1``) has been accepted. Pixels that arrive after that without
TUSER bit 1, and every pixel after a reset until the first field mark, are
accepted and discarded, and the status bit ``LATE_MARK`` is set. A field mark
that arrives before the field is complete ends that field early. The pixels of
the unfinished field that were accepted are processed and sent as usual, so its
last output line is short, and the status bit ``EARLY_MARK`` is set. If the
last accepted pixel of such a field has an even column, its chroma partner never
arrives, so that pixel is dropped without output. An input
TUSER bit 0 that differs from the count (set on a pixel with ``xl > 0``, or
clear on one with ``xl = 0``) sets ``LINE_MARK``. It changes nothing else.

Parameters
----------

The host writes two 2x3 affine transforms, the current one and the previous
one, each as six signed 24-bit coefficients with 12 fractional bits:

::

   xs = A x + B y + C
   ys = D x + E y + F

The shutter fraction ``sigma`` is an unsigned 9-bit value in units of 1/256
(256 is a full shutter). These form the shadow set, together with ``Wi`` and
``H``. A commit marks the shadow set for copying at the next field mark.
Without a new commit the active set stays as it was. After a reset both sets
hold an identity transform twice, ``sigma = 256``, ``Wi = 1920`` and
``H = 540``, so the engine passes video through unchanged.

Per-field setup
---------------

The setup works from the active set with exact integer arithmetic.

Velocity difference
~~~~~~~~~~~~~~~~~~~

``dA = A_cur - A_prev`` and likewise ``dB`` to ``dF`` (25-bit signed, units of
2^-12). The velocity at absolute column ``x`` and line ``y`` is

::

   vx = dA x + dB y + dC
   vy = dD x + dE y + dF

Direction
~~~~~~~~~

The field's direction is the velocity at the centre ``xc = floor(Wi / 2)``,
``yc = floor(H / 2)``, called ``vxc`` and ``vyc``. The rounded quotient is
``rdiv(a, b) = s * floor((2 |a| + |b|) / (2 |b|))``, where ``s`` is the sign of
``a b`` (halves round away from zero).

With ``n = rdiv(256 vyc, vxc)`` clamped to -255..255:

.. list-table::
   :header-rows: 1

   * - condition
     - major axis
     - row step ``N``
   * - ``vxc = 0`` and ``vyc = 0``
     - x
     - 0
   * - ``|vyc| >= |vxc|`` (steep)
     - y
     - ``rdiv(256 vxc, vyc)``
   * - otherwise, ``n >= 0``
     - x
     - ``n``
   * - otherwise, ``-106 <= n < 0``
     - x
     - 0 (mapped to horizontal)
   * - otherwise, ``n < -106``
     - y
     - -256 (mapped to the rising diagonal)

Shallow directions that rise to the right (``n < 0``) have no walk that uses
only pixels that have already arrived. Walking toward the upper right meets
pixels of the current line that have not arrived, and walking toward the lower
left meets a later line. An exact box there would need each line processed
right to left, and so a line of storage to reverse the output. These directions
are therefore mapped to the nearer of horizontal and the rising diagonal. The
split is at ``|n| = 106``, which is 256 tan(22.5 degrees), so the angular error
is at most 22.5 degrees. This is a limitation of the engine.

Length coefficients
~~~~~~~~~~~~~~~~~~~

``Ga = sigma dA``, ``Gb = sigma dB``, ``Gc = sigma dC``, ``Ha = sigma dD``,
``Hb = sigma dE`` and ``Hc = sigma dF`` (34-bit signed, units of 2^-20).

Per-pixel target length
-----------------------

For each input pixel at absolute column ``x`` and line ``y``:

::

   gx = Ga x + Gb y + Gc
   gy = Ha x + Hb y + Hc
   m  = max(|gx|, |gy|)
   Lt = clamp((m + 2^19) >> 20, 1, LMAX)

``LMAX`` is the history depth less one (7 at the planned depth of 8). ``Lt`` is
the shutter-scaled motion in pixels along the major axis, which is the number of
walk steps that the motion covers. The hardware steps ``gx`` and ``gy`` with
accumulators, so no multiplier runs per pixel.

Walk
----

Each pass smears along a rasterized line, a walk, that runs from each pixel
toward pixels that arrived earlier. The walks of a field are a family of
parallel digital lines that cover the image once. The phase coordinate ``c`` is
the absolute column ``x`` for major axis x and the line ``y`` for major axis y.
With ``f = (N c) mod 256`` (0 to 255), the offset of the walk ``j`` steps back
is

::

   delta_j = ceil((N j - f) / 256)        for j = 1 .. LMAX

which equals ``floor(N c / 256) - floor(N (c - j) / 256)``. The setup computes
``N j`` for every ``j``; per pixel only ``f`` changes. The walk position ``j``
steps back from local pixel ``(xl, y)`` is

===========  ============================
major axis   position ``walk(p, j)``
===========  ============================
x            ``(xl - j, y - delta_j)``
y            ``(xl - delta_j, y - j)``
===========  ============================

A position is inside when ``0 <= xl' < W_k`` and ``y' >= 0``. Because the phase
comes from the absolute coordinate, the offsets of one pixel do not depend on
the stripe that carries it. For major axis x, ``delta_j`` lies between 0 and
``j``, and for major axis y between ``-j`` and ``j``.

Pass
----

Both passes do the same. Pass 0 takes the input pixels and pass 1 takes the
results of pass 0 in the same order and at the same places. For pixel ``q`` the
samples are ``Y(q)``, ``K(q)``, ``Cb(q)``, the chroma of the even pixel of
``q``'s pair (column ``xl & ~1``), and ``Cr(q)``, the chroma of the odd pixel
(``xl | 1``). Every pixel therefore carries both chroma sums. A single chroma sum
would mix Cb and Cr, because an x-major walk changes phase at every step.

For each pixel ``p`` in order, with ``pr = walk(p, 1)``:

::

   if pr inside:  Lp = L(pr),  Sp = S(pr)      (four sums)
   else:          Lp = 0,      Sp = 0
   L(p) = min(max(Lt(p), Lp - 1), Lp + 1)
   S(p) = Sp + I(p)
          - (L(p) <= Lp ? I(walk(p, Lp))     : 0)
          - (L(p) <  Lp ? I(walk(p, Lp - 1)) : 0)

for each of the sums Y, Cb, Cr and K. ``S(p)`` is the sum of the last ``L(p)``
samples of the walk, ``p`` included. When ``L`` grows by one no tail is taken
off, and when it shrinks by one two are. An outside predecessor counts as
``L = 0``, so ``L`` ramps up from 1 at the top of a stripe and at its left and
right edges, and every tail lies inside the stripe and at most ``LMAX`` lines
up. The sums are 13 bits and never overflow (7 x 1023 = 7161).

Where ``Lt`` changes by more than one per step, ``L`` depends on where the walk
entered the stripe. For the smooth motion of an affine transform ``L`` reaches
``Lt`` within ``LMAX - 1`` steps of the edge, which lies inside the apron.

Normalizer
~~~~~~~~~~

The pass result of pixel ``p`` is

::

   Y'  = norm(S_Y(p), L(p))
   K'  = norm(S_K(p), L(p))
   C'  = norm(xl even ? S_Cb(p) : S_Cr(p), L(p))
   norm(S, L) = min(1023, (T(S, R_L) + 2^15) >> 16)

with the reciprocal constants ``R_L = round(2^16 / L)``:

===  ======  ===  ======  ===  ======  ===  ======
L    R_L     L    R_L     L    R_L     L    R_L
===  ======  ===  ======  ===  ======  ===  ======
1    65536   3    21845   5    13107   7    9362
2    32768   4    16384   6    10923
===  ======  ===  ======  ===  ======  ===  ======

``T(S, R)`` is the product of the 13-bit sum and the 17-bit constant with the
low partial-product columns dropped: the sum of ``s_i r_j 2^(i+j)`` over every
bit pair with ``i + j >= 13``. Columns 0 to 12 are dropped by the error-budget
rule of the reference on fixed-point fractional multiplier width (section 1,
equation 3). The final rounding drops the 16 fraction columns, and each of the
``N = 13`` partial-product rows may then drop ``B`` columns with
``B <= 16 - 0.5 lb(2 N) = 13.65``, so ``B = 13``. The result rounds half up to
10 bits. For ``L = 1`` the result equals the sum exactly.

Resets
------

Each clock domain has its own reset: ``rst_n`` for ``clk`` and ``ctl_rst_n``
for ``ctl_clk``. Both are active low. Each is synchronized to its own clock,
for assertion and release, before it reaches any register, and both clocks
must run while either reset is asserted. Each reset must stay asserted for at
least 4 ``ctl_clk`` cycles (8 ``clk`` cycles).

``rst_n`` alone clears the pipeline, the stall control, the field position, the
status bits and the active set, and makes the engine discard input until a field
mark. The reset takes effect at the second ``clk`` edge that samples ``rst_n``
low. A transfer on the edges before that is accepted and then lost with the rest
of the pipeline. From then on ``s_axis_tready`` and ``m_axis_tvalid`` are low,
and ``s_axis_tready`` stays low on the first three ``clk`` edges that sample
``rst_n`` high, so the first input transfer can take place on the fourth. The
register file keeps its contents. A pending commit stays pending and is taken
at the first field mark after the reset. A committed set that was copied before
the reset is lost, so the host commits again.

``ctl_rst_n`` alone returns the shadow set to its reset values, ends any
AXI4-Lite transfer without a response, and withdraws a pending commit. It takes
effect at the second ``ctl_clk`` edge that samples ``ctl_rst_n`` low, and
``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` stay low until the
fourth ``ctl_clk`` edge that samples it high. The core keeps its active set and
the video keeps flowing. A commit is never taken while the control domain is in
reset.

While ``test_mode`` is high both internal resets are held inactive, so that the
scan chains shift through every register.
