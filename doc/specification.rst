Palpable-MBE specification
==========================

Palpable-MBE is the directional motion-blur engine of one channel of a
two-channel broadcast DVE processor. It sits between the transform resampler and
the compositor, takes a stripe of resampled video on an AXI4-Stream input,
smears every pixel along the field's motion direction over a per-pixel length,
and sends the result on to the compositor. The blur is two identical box passes
in series, so the kernel along the direction is a triangle. The block is one
hardened level, ``mbe``, in IHP SG13G2 at 100 MHz, with about 30,000 placed
cells and eight single-port SRAMs. From release 1.7 the same layout is also
signed off as a 125 MHz grade (Release 1.7).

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
Discarded pixels are not compared with the count and never set ``LINE_MARK``.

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
``yc = floor(H / 2)``, called ``vxc`` and ``vyc`` (36-bit signed, units of
2^-12). The rounded quotient is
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
low. A transfer on that edge or the one before it is accepted and then lost with
the rest of the pipeline. From then on ``s_axis_tready`` and ``m_axis_tvalid``
are low, and ``s_axis_tready`` stays low on the first three ``clk`` edges that
sample ``rst_n`` high, so the first input transfer can take place on the
fourth. The
register file keeps its contents. A pending commit stays pending and is taken
at the first field mark after the reset. A committed set that was copied before
the reset is lost, so the host commits again. From release 1.1 ``rst_n`` also
clears ``STALL_COUNT`` and the running count behind it, and the first field
mark after the reset only starts the count again (interface description, Stall
count).

``ctl_rst_n`` alone returns the shadow set to its reset values, ends any
AXI4-Lite transfer without a response, and withdraws a pending commit. It takes
effect at the second ``ctl_clk`` edge that samples ``ctl_rst_n`` low, and
``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` stay low on the
first three ``ctl_clk`` edges that sample it high, so the first transfer can
take place on the fourth. The core keeps its active set and the video keeps
flowing. A commit is never taken while the control domain is in reset.
``STALL_COUNT`` and its running count are kept (new in release 1.1).

While ``test_mode`` is high both internal resets are held inactive, so that the
scan chains shift through every register.

Microarchitecture
-----------------

The engine is one pipeline on ``clk`` from the input buffer to the output
buffer, with the register file beside it on ``ctl_clk``. Every pipeline stage
carries a valid bit, so a gap in the input becomes a bubble that moves on, and a
loop register or an SRAM access takes only a valid pixel. One signal,
``pipe_hold``, stops the whole pipeline for a cycle.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 36 36 12

   * - unit
     - modules (instances)
     - work
     - stages
   * - input buffer
     - ``mbe_skid`` (``u_input_skid``)
     - two entries, registered ``s_axis_tready``
     - 1
   * - geometry unit
     - ``mbe_geometry`` (``u_geometry``) with ``mbe_setup`` and three
       ``mbe_plane``
     - field position and field marks, per-field setup, ``gx``, ``gy``, the
       walk phase and ``Lt``
     - 3
   * - pass 0, pass 1
     - ``mbe_pass`` (``u_pass0``, ``u_pass1``), each with ``mbe_pair``,
       ``mbe_addrgen``, ``mbe_sumstore``, ``mbe_history``, two
       ``mbe_bank_scheduler``, four ``mbe_runsum`` and three ``mbe_norm``
     - box blur of length ``L`` along the walk
     - 11 each
   * - output filter
     - ``mbe``
     - drops the apron pixels and sets the output marks
     - 1
   * - output buffer
     - ``mbe_skid`` (``u_output_skid``)
     - two entries, registered ``m_axis_tvalid``, ``m_axis_tdata`` and
       ``m_axis_tuser``
     - 1
   * - stall control
     - ``mbe_stall`` (``u_stall``)
     - ``pipe_hold``, and the empty check that ends the drain
     -
   * - register file
     - ``mbe_regs`` (``u_regs``)
     - AXI4-Lite slave, shadow set, commit handshake, active set and status
     -
   * - stall count (new in release 1.1)
     - ``mbe_stall_count`` (``u_stall_count``)
     - refused input of each field at the input port, read as
       ``STALL_COUNT``
     -

The stages column counts the registers that an odd-column pixel passes when no
cycle is held. A pass has one pairing register and ten stages. The SRAMs, the
clock gates and the reset synchronizers are used only through the wrappers
``mbe_sram_1024x64``, ``mbe_sram_512x64``, ``mbe_clock_gate`` and
``mbe_reset_sync``. The package ``mbe_pkg`` holds the history depth, ``LMAX``,
the per-pixel bundle ``pixel_t`` and the per-field walk ``walk_t``. Each module
is in a file of its own name.

Pass
~~~~

A pixel is in stage *s* while the registers of stage *s* hold it. The work
column gives the logic between stage *s* and the next.

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - stage
     - registers
     - work
   * - pairing
     - waiting even pixel, completed odd pixel, each with its predecessor
       flags
     - An even pixel waits for its odd partner and then leaves first, and the
       odd pixel follows one cycle later. Every pixel thus leaves with both
       samples of its Cb/Cr pair. The predecessor flags are worked out from
       each pixel as it arrives.
   * - 1
     - pixel with Cb and Cr, predecessor flags, store macro input registers
     - The store macro reads the predecessor's word at the end of the stage.
   * - 2
     - pixel, flags
     - The store word arrives at the macro output. The length of a buffered
       predecessor is read from the line-end buffer.
   * - 3
     - store capture registers, buffered length, pixel, flags
     - Walk offsets ``delta_1`` to ``delta_7`` are formed from the phase.
       ``Lp`` is taken from the previous pixel, the store word or the buffer,
       and the limiter gives ``L``. Positions, banks and word addresses of the
       tails at ``Lp`` and ``Lp - 1`` are formed, and two tails in one word
       become one read.
   * - 4
     - ``L``, read requests, tail selects, stored sums, the previous pixel's
       ``L``
     - bank scheduling
   * - 5
     - read requests, bank macro input registers
     - The bank macros read at the end of the stage.
   * - 6
     - read requests, tail selects, stored sums
     - The bank word arrives at the macro output and is captured at the end of
       the stage. The predecessor sums are taken from the store word, the
       buffer or zero. From release 1.7 each component subtracts its tails in
       the current line from the sample here.
   * - 7
     - bank capture registers and read slots, running-sum inputs (for each
       component the sample less its line tails and the word selects)
     - Tail samples are selected from the capture registers and the slots,
       and the running-sum loop adds. The pair is queued for writing as its
       odd pixel leaves.
   * - 8
     - sums, ``L``, store macro input registers
     - The reciprocal is decoded from ``L``, and the normalizer sums its rows
       in two halves. The store macro, or the line-end buffer, takes the sums
       at the end of the stage.
   * - 9
     - partial sums
     - The halves are added, rounded half up and saturated.
   * - 10
     - results
     - to pass 1 or the output filter

Two loops close within one cycle, the limiter on ``L`` in stage 3 and the
running sum in stage 7. The running-sum loop holds only the predecessor select
and one adder, because the other terms come from registers outside the loop.
From release 1.7 the tails that lie in the current line are subtracted from
the sample in stage 6. The edge that loads the running-sum inputs shifts the
line register exactly when stage 7 holds a pixel, and no edge before the
loop edge shifts it again, so stage 6 takes each line tail from the stage 7
sample and the line register, one place further along the line when stage 7
is empty. The tails in history words exist only from the capture at the end
of stage 6, so they are selected in stage 7 and enter the same add. Assertions
in the RTL check that the line register holds what the loading edge took and
that only an edge which moves a pixel out of stage 7 shifts it.

The registers of the bank schedulers are the only ones that a held edge can
change. They are the bank macro input registers, the capture registers and
read slots, the scheduler state (issued and captured reads, the conflict flag
and the flag of a word at the macro output) and the write queues. They are
clocked on every edge on which the pipeline moves and on every held edge on
which their own bank's conflict is set. A conflict is served in held cycles, so
the bank that raised it must make its missing reads and capture the words while
every other register stands still. The read slot keeps the first word of a
two-read conflict, so that both words reach the running sums together.

Geometry unit
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - stage
     - registers
     - work
   * - accept
     - head of the input buffer, position of the next pixel (column, columns
       left, line, first-stripe flag, remaining width, last column, last
       line), field-mark state
     - The head pixel is taken unless the pipeline is held, or discarded
       outside a field. Its TUSER bit 0 is compared with the position, and the
       position steps.
   * - pair
     - sample and position
     - An even pixel waits until its odd partner is taken. A drain drops a
       waiting even pixel, and so does a stopped input with its buffer empty
       (Memory self-test). The accumulators step as the pixel leaves.
   * - accumulate
     - ``gx``, ``gy`` (48 bits each), phase ``f``, sample and position
     - ``gx`` and ``gy`` are each rounded and clamped, and the larger gives
       ``Lt``.
   * - output
     - the pixel for pass 0
     -

Each accumulator (``mbe_plane``) steps ``a x + b y + c`` along the raster of a
stripe. At a stripe's first pixel it loads the stripe's origin, at any other
line start it adds the line step to the value at the previous line's start, and
otherwise it adds the column step. The next stripe's origin is the value at
column 480 of the stripe's first line, which lies at the next stripe's first
column. The phase is an 8-bit accumulator of the same kind, whose column step
is ``N`` for major axis x and whose line step is ``N`` for major axis y.

Per-field setup
~~~~~~~~~~~~~~~

The setup runs for 41 ``clk`` cycles, steps 0 to 40, and holds the pipeline
throughout. A shift-add unit for each axis forms the velocity, the length
coefficients and the first origin by Horner rows, and a divider beside them
finds the direction.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - step
     - work
   * - 0 to 10
     - ``vxc`` and ``vyc``, one row for each bit of ``xc`` and ``yc``
   * - 11
     - ``dC`` and ``dF`` are added, and the divider takes ``vxc`` and ``vyc``.
   * - 12 to 20
     - ``Ga`` and ``Ha``, one row for each bit of ``sigma``
   * - 21 to 29
     - ``Gb`` and ``Hb``
   * - 30 to 38
     - ``Gc`` and ``Hc``
   * - 39
     - the origin of stripe 0, ``Gc - 16 Ga`` and ``Hc - 16 Ha``, which are
       ``gx`` and ``gy`` at ``x = -16``, ``y = 0``
   * - 40
     - The origin and the first position are loaded, and the setup ends.
   * - 12, divider
     - magnitudes of ``vxc`` and ``vyc``, and the sign of their quotient
   * - 13, divider
     - steep, shallow or still. The smaller magnitude becomes the dividend.
   * - 14 to 23, divider
     - long division, one quotient bit a step, giving
       ``q = floor(512 s / l)`` for the smaller magnitude ``s`` and the larger
       ``l``
   * - 24, divider
     - ``N = (q + 1) >> 1`` and the cases of Direction. The walk register takes
       the major axis, ``N`` and ``N j`` for ``j = 1`` to ``LMAX``.

The setup begins only when the pipeline is empty, so the walk may change at
step 24 while no pixel uses it.

Widths
^^^^^^

The two shift-add units are ``ALU`` = 40 bits wide, and the divider takes
``VELOCITY`` = 37 bits of each velocity. The bounds below follow from the
register widths and the specification's ranges: ``dA`` to ``dF`` are 25-bit
signed (magnitude at most 2^24), ``sigma`` is at most 511, and the widest
image and tallest field (``Wi`` = 2048, ``H`` = 2047) give ``xc`` = 1024 and
``yc`` = 1023. A Horner row adds its operands to the accumulator shifted one
place left. After the row of bit ``b`` the accumulator holds each operand
times the bits of ``xc``, ``yc`` or ``sigma`` from the top down to ``b``.
These partial sums, and the shifted value ahead of each add, stay within the
bound of the row's final value.

.. list-table::
   :header-rows: 1
   :widths: 18 10 34 24 14

   * - row
     - steps
     - value
     - largest magnitude
     - bits, signed
   * - ``vxc``, ``vyc``, partial
     - 0 to 10
     - ``dA floor(xc / 2^b) + dB floor(yc / 2^b)``
     - 2047 x 2^24 (34,342,961,152)
     - 36
   * - ``vxc``, ``vyc``
     - 11
     - ``dA xc + dB yc + dC``
     - 2^35 (34,359,738,368)
     - 36
   * - ``Ga``, ``Ha``
     - 12 to 20
     - ``dA floor(sigma / 2^b)``
     - 511 x 2^24 (8,573,157,376)
     - 34
   * - ``Gb``, ``Hb``
     - 21 to 29
     - ``dB floor(sigma / 2^b)``
     - 511 x 2^24
     - 34
   * - ``Gc``, ``Hc``
     - 30 to 38
     - ``dC floor(sigma / 2^b)``
     - 511 x 2^24
     - 34
   * - ``16 Ga`` operand
     - 39
     - ``Ga`` shifted four places
     - 8176 x 2^24 (137,170,518,016)
     - 38
   * - origin
     - 39
     - ``Gc - 16 Ga``
     - 8687 x 2^24 (145,743,675,392)
     - 39

The table names the operands of the x unit, and the y unit takes ``dD``,
``dE`` and ``dF`` in the same rows. The largest velocity takes ``dA``, ``dB``
and ``dC`` (or ``dD``, ``dE`` and ``dF``) at one end of their range together, and only ``-2^35`` reaches
magnitude 2^35, which 36 bits hold. The largest origin takes ``dA`` and ``dC``
(or ``dD`` and ``dF``) at opposite ends. Every coefficient reaches its bound
at ``sigma`` = 511.

The units shift and add modulo 2^ALU, so a row ends exact whenever its value
fits, whatever its partial sums. The origin needs 39 bits, so ``ALU`` = 40
leaves one bit spare, and the velocity needs 36, so ``VELOCITY`` = 37 leaves
one. The other widths of the unit:

* ``step_column`` and ``step_line`` (34 bits) hold ``Ga`` to ``Hb``, and the
  origin leaves the unit sign-extended to 44 bits.
* The divider takes the magnitudes once, at most 2^35. Its trial value (38
  bits) and remainder (39 bits) hold twice the larger magnitude.
* ``q`` is at most 512 (10 bits), ``N`` lies between -256 and 256 (10 bits
  signed), and ``N j`` for ``j`` up to 7 is at most 1792 in magnitude (12
  bits signed). The phase steps are taken modulo 256.

``IMAGE_WIDTH`` can hold up to 4094, beyond the specification's 2048. With
``xc`` = 2047 the velocity stays below 3071 x 2^24, under 2^36, which both
widths still hold. Two 24-bit coefficients differ by at most 2^24 - 1, so a
difference of ``-2^24`` never reaches the unit. The bounds are taken over the
whole 25-bit range, which includes it.

Field-mark sequence
~~~~~~~~~~~~~~~~~~~

The table counts ``clk`` edges from E0, the edge at which the geometry unit
takes from the input buffer the field's last pixel that is not dropped. In the
table that pixel gives no output, as at a mark after a complete field, whose
last pixel is an apron column. The marked pixel follows at once, and no cycle
of the drain is held.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - edge
     - event
   * - E0
     - The field's last pixel is taken. The field is complete, so a further
       pixel without a field mark would be discarded.
   * - E0 + 1
     - With the marked pixel at the head of the input buffer, the drain
       begins. The input waits, and bubbles enter the pipeline.
   * - E0 + 26
     - The last pixel has left pass 1 and every valid bit is clear. The
       committed set is copied if a commit is pending, and the setup begins.
   * - E0 + 27 to E0 + 67
     - the edges that end setup steps 0 to 40, every one of them held
   * - E0 + 68
     - The marked pixel is taken as stripe 0, line 0, column 0.

The drain ends when every valid bit is clear, the output filter's included,
and that filter is set only for a useful column. When the last pixel gives
output, which only a field mark that ends a field early allows, the setup
therefore begins at E0 + 27 and the marked pixel is taken at E0 + 69. A lone
even pixel at the end of a field is dropped in the pair stage, so E0 is the
edge at which the pixel before it was taken. The lone even pixel stays in the
pair stage until the drain begins and is dropped at its first edge, so the
setup then begins no earlier than the third edge after the marked pixel
arrives at the head of the input buffer.

A marked pixel that reaches the head of the input buffer after the pipeline has
emptied starts the setup at the second edge after it arrives there. A field
mark that ends a field early starts the drain at the edge after it reaches the
head.

History
~~~~~~~

Each pass keeps the last eight lines of its input samples in two 1024x64
macros, which serve as banks 0 and 1. A word holds a co-sited pair as {Cr, Cb,
odd key, odd luma, even key, even luma}, 60 of its 64 bits. The pair
``P = xl >> 1`` of line ``y`` lies in bank ``(P ^ y) & 1`` at word
``(y mod 8) * 128 + (P >> 1)``. Neighbouring pairs in a line lie in different
banks, and so do a pair and the pair straight above it. Two tails of one pixel
in one word need one read.

Tails in the current line occur only on walks with major axis x, at an offset
of 0. They come from the line register, which holds the last seven pixels that
left stage 7, newest first, and keeps each pair until its write is done. A pair
is written once its odd pixel leaves stage 7. Every read of an older pixel is
done by then, so a line is never overwritten before its last tail read.

Running-sum store
~~~~~~~~~~~~~~~~~

Each pass keeps the sums of the previous line in two 512x64 macros, one for
even lines and one for odd lines. Line ``y`` writes the macro of its own parity
and reads the other. The word at address ``xl`` holds one pixel's ``L`` and its
Y, Cb, Cr and K sums, 3 + 4 x 13 = 55 bits.

A pixel whose predecessor lies in the previous line reads that word at the end
of stage 1, and every pixel writes its own word at the end of stage 8. These
edges are ``D = 7`` edges apart. At a line start the first pixels of line ``y``
therefore read the macro in which the last ``D`` pixels of line ``y - 1`` are
still to be written. To avoid that, the sums of the last ``D`` columns of each
line (``columns_left`` 0 to 6) are kept in a register buffer, one for each line
parity, and never written to a macro. A predecessor in those columns is read
from the buffer, its ``L`` in stage 2 and its sums in stage 6. A store macro
never sees a read and a write at one edge, and an assertion in
``mbe_sumstore`` checks this.

Bank scheduler
~~~~~~~~~~~~~~

Each bank has its own scheduler (``mbe_bank_scheduler``). It owns the bank's
macro and input registers, the capture register at the macro pins, a read slot
behind it and a two-entry write queue. It sees the read requests of the pixels
in stages 4 to 7 and issues them oldest first, one per bank edge. A bank edge is
an edge on which the pipeline moves, or a held edge on which the bank's own
conflict is set. A macro reads a word no earlier than the edge at which its
pixel enters stage 6, so the word at the macro output always belongs to the
pixel in stage 6 or 7.

The conflict flag is a register. It is set when the pixel that enters stage 7
at the next edge will still lack one of its words in this bank. That happens
when the two tails of a pixel lie in different words of one bank, which usually
costs one held cycle, and when an older read or an urgent write has delayed a
read until its pixel reaches stage 7. Each held edge then makes the bank's
missing read or capture, the capture register passes its word on to the slot,
and the flag clears once the pixel has every word. The ``conflict`` output of a
pass is the OR of its two banks' flags.

A pair enters the write queue of its bank when its odd pixel leaves stage 7. A
queued write takes a bank edge that carries no read. Once it has waited for
three pixels to leave stage 7 it goes ahead of the reads. Its data comes from
the line register, at the position that its age gives.

Neighbouring pixels of a line usually have their tails in one word, so a bank
is often asked for the word that it has just read. From release 1.2 such a
read is scheduled like any other but leaves the macro disabled. When a read is
loaded into the bank's input registers, its address is compared with the
address that the registers hold. If they are equal and the access that they
hold is a read, the macro enable register (``access_enable``) stays low. The
macro then keeps A_DOUT, which is the word asked for, because every access
loaded into these registers is made at the next bank edge and no other access
reaches the macro in between. The flag ``last_read`` records whether the last
access loaded was a read, and a core reset clears it. A write in between
always ends the match, so A_DOUT is never relied on across a write. The issued
and captured counts, the conflict flag and the captures are the same as for a
read that is made, so the schedule, the held cycles and the throughput do not
change.

A disabled read cannot be seen at the ports, since the word is the same, so
the bench cannot tell a repeated read that is made from one that is left out.
The workload's per-macro access counts (``make sram-counts``) show the effect.

Hold
~~~~

``pipe_hold`` is the OR of four terms, each of them a register:

* the conflict of pass 0,
* the conflict of pass 1,
* the full flag of the output buffer,
* the busy flag of the setup.

``mbe_stall`` keeps its own copies of the last two, loaded from the same
next-state signals as the originals, so that every term is a register at the
OR. The drain is not a term. During the drain only the input waits, bubbles
enter and the pixels inside keep moving, and the setup, which does hold, begins
only when every valid bit is clear. After a core reset the copy of the full flag
starts at 1, so the pipeline stays held until the first edge after the
synchronized reset releases.

While ``pipe_hold`` is high no pipeline register changes, except the scheduler
registers of a bank whose conflict is set. ``pipe_hold`` reaches the enables of
the clock gates of the held register groups and the A_MEN gates of the eight
macros. Apart from those it reaches a few control flip-flops, through the take
at the input buffer and the push at the output buffer. Each SRAM wrapper forms
A_MEN from its registered enable, gated by its hold input and by ``test_mode``.
A store macro's hold is ``pipe_hold``, and a bank macro's hold is ``pipe_hold``
without its own conflict, so that a bank makes its conflict access in a held
cycle. A macro that is not enabled keeps A_DOUT, so a word in flight survives a
held cycle.

Clock gating
~~~~~~~~~~~~

``mbe_clock_gate`` wraps the kit's latch-based clock gate ``sg13g2_slgcp_1``.
Its test enable is ``scan_en``, so every gated clock runs while the chains
shift. The RTL has 176 of them (trial synthesis, commit 44d79bb). Release 1.1
adds the two of the stall count, for 178 (synthesis of the release 1.1
sources, commit 58610af).

The data registers of a pipeline stage sit behind a gate whose enable is
``~pipe_hold`` and the valid bit of the stage before. They load only for a
valid pixel, so a bubble leaves them as they were. The valid bits and other
control registers of a unit share a gate enabled by ``~pipe_hold``, and the
registers of a bank scheduler one enabled on its bank edges. Registers that load on an event, such as the AXI4-Lite registers, the
setup steps, the active set, the entries of the buffers and, from release 1.1,
the two register groups of the stall count, have gates enabled by that event.

In release 1.2 several register groups that the workload clocked on most edges
load on rarer events, two that delayed values which can be formed again later
are removed, and so is the copy of the running sums. Synthesis of commit
92d8b04 gives 194 gates and 8,242 registers (178 and 8,586 in release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - registers
     - clocking
   * - line, first-stripe flag and phase of the pixel in pass stages 2 to 10
       and in the geometry unit's pair, accumulate and output stages
     - A gate of its own in each stage, clocked by the stage's gated clock and
       enabled when the pixel in the stage before is in column 0, or for every
       pixel when the major axis is x. Every pixel of a line follows its column
       0 pixel, and with major axis y the phase has no column step, so the
       registers always hold the values of the last valid pixel, as they did
       when they loaded with every pixel. The pair and accumulate stages carry
       no phase, and their gates take column 0 alone.
   * - columns left of the pixel in pass stages 2 to 10
     - The line registers carry the span, column plus columns left, which is
       constant along a line. Columns left is formed from it by a subtraction
       at stage 7 (the store write) and at the pass output, the only places
       that read it.
   * - line, first-stripe flag, remaining width, last column and last line of
       the geometry unit's position
     - A gate of its own, enabled at a setup and when an accepted pixel ends a
       line.
   * - values of the accumulators ``gx``, ``gy`` and ``f``
     - The value gate is enabled for a moving pixel only at a line or stripe
       start, or when the field's column step is not zero. With a zero column
       step the value does not change along a line.
   * - walk offsets ``delta_1`` to ``delta_7``
     - No registers. They are formed in stage 3 from the phase, which the pixel
       carries to that stage.
   * - normalizer reciprocals
     - No registers. Each normalizer decodes the reciprocal from the stage 8
       ``L``, which loads on the same enable.
   * - copy of the running sums
     - No registers. The sum store and the normalizers read the loop register,
       whose loop had 2.6 ns of setup slack at the slow corner before the change
       (run p0), which covers the buffering of the added loads.

Release 1.3 adds 26 gates for the memory self-test, for 220 gates and 8,466
registers (synthesized netlist of sign-off run ``s1``, commit 20ef448):

* the sequencer's state registers, its test registers and the operation
  registers of each of its two streams (4),
* the fail bit of each of the eight collars (8),
* data bits 63:60 of each history bank (4),
* data bits 63:55 of each running-sum store (2) and the added capture bits of
  each running-sum macro (4),
* the parity flag and the stop flag at the input buffer (2),
* the stage 8 length register of each pass (2), which takes the test data at
  its D input and loads for a moving valid pixel or in a test.

Of the added registers only the parity flag, at every input transfer, the
two synchronizer flip-flops of ``mbist_run``, at every edge, and the
sequencer's state registers, while ``mbist_run`` is high, are clocked outside
a test.

In release 1.4 nine of these gates are merged into others, because each
needed trunk buffers of the ungated ``clk`` tree of its own and saved little
(``runs/energy-1.rst``). Gates with the same enable that sit together now
serve all their registers, and two register groups join an existing gate.
Every register holds the same value after every edge as before. The
self-test keeps 17 gates, and the synthesized netlist of flow run ``e1`` has
211 gates and 8,466 registers.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - registers
     - clocking from release 1.4
   * - fail bits of the two collars of a pass's history banks
     - One gate in the history of the pass (``u_history.u_fail_gate``),
       enabled as a test starts and at each compare of the 1024-word stream.
   * - data bits 63:60 and capture bits 63:60 of both history banks of a
       pass
     - One gate in the history of the pass (``u_history.u_test_gate``),
       enabled in a test.
   * - fail bits of the two collars of a pass's running-sum macros
     - One gate in the store (``u_sumstore.u_fail_gate``), enabled as a test
       starts and at each compare of the 512-word stream.
   * - stage 8 length register of a pass
     - The loop gate of the luma running sum (``g_component[0]``), whose
       enable, a moving valid pixel in stage 7 or a test, is the one that the
       register had.
   * - stop flag at the input buffer
     - The sequencer's state gate. Outside the drain the flag's next value is
       its own, so the wider enable leaves it as it was.

The RTL of release 1.5 drops the parity register at the input buffer, which
only the release 1.4 input stop read, together with its gate. Release 1.5
itself was made by metal, so its layout keeps both, with the register's D
input tied low (Release 1.5). From release 1.6 the RTL carries the change,
and its synthesis has 210 gates and 8,465 registers (commit c020a13). The 16
spare clock gates of the layout (Spare cells) are not part of the RTL.

Clock tree
~~~~~~~~~~

Each clock has one tree from its west-edge pin, built after placement with at
most eight sinks on a leaf, as the library's fanout limit asks, a skew bound
of 0.25 ns and buffers alone. The tree builder balances the branches behind
the clock gates against the rest, and sizes every leaf for the libraries'
pace of 83.6 ps at the registers. The eight SRAM clock pins are taken off the
tree while it is built and each gets a buffer of its own, fed from the tree
net that clocks the macro about 0.7 ns ahead of the registers, which gives the
SRAM inputs their hold time.

From release 1.2 the ``clk`` leaves are sized again after the tree. Each leaf
buffer takes the smallest size whose slew at its sinks stays within 0.15 ns
at the slow corner (about 0.1 ns at the typical corner, where the limit is
0.15 ns) and whose sinks come no more than 0.1 ns later than before. Most
leaves drive eight flip-flops within a few tens of microns and need no more
than ``sg13g2_buf_2``. The lighter leaves speed up the trunk above them.
Then each driver of the ungated trunk is sized up until its net is no slower
at its loads than the slowest leaf, or it is ``sg13g2_buf_16``. Clock nets
route on Metal3 to Metal5, above the pin-access layers. ``ctl_clk`` keeps the
tree of release 1.1, built with the same arguments and not sized again,
because the integration notes publish its arrival and the chip's window for
it.

On the release 1.2 layout (run ``p2``) the ``clk`` tree is 11 levels deep with
1,562 buffers. The mean register arrival at the slow corner is 2.066 ns and
the spread 0.383 ns, over the tree builder's bound of 0.25 ns, because the
smaller leaves are not balanced again. The slowest leaf net reaches its sinks
in 0.143 ns at the slow corner, and four trunk nets stay slower, the worst at
0.203 ns behind a ``sg13g2_buf_16``.

Commit handshake
~~~~~~~~~~~~~~~~

Two registers carry a commit from the control domain to the core.
``commit_request``, on ``ctl_clk``, is set by an accepted write of 1 to
``COMMIT`` and cleared at a ``ctl_clk`` edge that sees ``commit_ack``.
``commit_ack``, on ``clk``, is set by the copy, at the edge that begins the
setup while ``commit_request`` is set, and cleared at the first ``clk`` edge
that sees ``commit_request`` clear. ``COMMIT_PENDING`` is the OR of the two.
The interface description gives the resulting edge counts.

The copy loads the whole active set at one edge. It holds the six differences
``cur - prev`` (25 bits each), with ``sigma``, ``Wi`` and ``H``. From release
1.7 six subtractors in the control domain load the differences into
``ctl_clk`` registers at the edge after each transform write, so the copy
carries register outputs only. The earliest ``COMMIT`` is accepted three
``ctl_clk`` edges after the last transform write, two edges after those
registers load. The shadow set cannot change while a commit is pending, so
the copy takes exactly the committed set. An assertion in the RTL checks at
every copy that each active difference equals current less previous of the
committed set. A write that clears a
``STATUS`` bit crosses in the same way. The control domain holds the clear for
one ``ctl_clk`` cycle, and the core applies it at one ``clk`` edge only, where
a set at the same edge wins.

``ctl_clk`` is divided from ``clk`` with coinciding rising edges, so these
crossings need no synchronizers. Every path between the two domains is timed as
an ordinary path of one ``clk`` period.

From release 1.4 the constraints of both modes state a window for ``ctl_clk``
at the pins: it may arrive up to 0.30 ns early or late against ``clk`` at
every corner. Paths between the domains carry 0.35 ns of hold uncertainty
(the 0.05 ns of the requirements plus the window) and 0.9 ns of setup
uncertainty (the 0.6 ns that allows for the divider's jitter plus the window),
in both directions, so every timing run checks the window and the hold repair
closes the crossing paths against it.

Stall count
~~~~~~~~~~~

New in release 1.1, where it was added by patches that make applied to a
copy of the frozen release 1.0 sources. From release 1.2 it is part of the
RTL. ``mbe_stall_count`` watches the input handshake:
``s_axis_tvalid`` and ``s_axis_tuser[1]`` at the ports, and ``s_axis_tready``
from the register of the input buffer. It runs on ``clk`` and is cleared by
the synchronized core reset. Its 57 registers form two groups, and each group
has its own clock gate, enabled by the event on which it loads.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - group
     - registers
     - gate enable
   * - running count
     - the count (24 bits) and the started flag
     - a mark transfer, or a stall edge while the count is below 0xFFFFFF
   * - figures
     - ``STALLS`` (24 bits) and ``FIELDS`` (8 bits)
     - a mark transfer while the started flag is set

At a mark transfer the count loads 0, and at any other enabled edge it loads
its increment. The saturation closes the gate, so no hold multiplexer is
needed. The increment, the saturation test and the next ``FIELDS`` come from
registers alone. The ports therefore reach the flip-flops only through the
gate enables and the clear of the count, a few cells after the port. The
input delay of 4.5 ns, the setup uncertainty of 0.3 ns and the setup of the
latch gate (about 0.7 ns at the slow corner) leave about 4.5 ns of the 10 ns
period for those cells, the wires and the earlier clock of the gates.

The register file reads both figures at 0x18. They reach ``s_axil_rdata`` as
one more ``clk`` to ``ctl_clk`` path of one ``clk`` period, like the status
bits. Both figures load at one ``clk`` edge, so a read always captures one
update. The write decode leaves 0x18 out, so a write there answers SLVERR and
changes nothing.

Memory self-test
~~~~~~~~~~~~~~~~

New in release 1.3. Scan reaches every flip-flop, but not the SRAM arrays
nor the nets from the SRAM input registers to the macro pins, because
``test_mode`` disables every macro. The memory built-in self-test (MBIST)
tests the eight macros through their functional ports, so that those nets
are tested together with the arrays. The macros' own BIST ports stay tied
off, A_BM stays all ones and A_DLY stays 1.

A sequencer, ``mbe_mbist`` (``u_mbist``), runs on ``clk`` between the towers
and is cleared by the synchronized core reset. It drives a collar,
``mbe_mbist_collar``, next to each macro in the channels of the towers. A
collar makes its macro's write data and expected read data from a few control
bits that the sequencer sends, so no 64-bit bus runs from the center. It
reaches the macro only through the D inputs of the SRAM input registers that
already drive the macro pins (address, A_WEN, the enable ahead of the A_MEN
gate, and the data), through a multiplexer selected by the test flag, so the
macro pins stay register-driven and their timing does not change. A_REN is
the inverse of the A_WEN register, as before.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - macro
     - input registers
     - capture at the macro pins
   * - history bank
     - the bank scheduler's access registers; data bits 63:60, tied to 0
       before release 1.3, are registers that the collar loads
     - the capture register (bits 59:0) and four added bits (63:60)
   * - running-sum store
     - the store's enable, write and address registers; the data of both
       macros of a pass is one bus from the running-sum loop registers
       (bits 51:0) and the stage 8 length register (bits 54:52), whose D
       inputs take the multiplexer, and a register for bits 63:55
     - the capture register (bits 54:0) and nine added bits (63:55)

The gates of these registers are enabled in the test as well. The added
registers and the sequencer and collar registers are clocked only in a test.

Macro numbering
^^^^^^^^^^^^^^^

Bit ``i`` of ``FAIL`` in ``MBIST_STATUS`` (interface description, Memory
self-test) belongs to one macro:

===  ===========================================================
bit  macro
===  ===========================================================
0    pass 0, history bank 0
1    pass 0, history bank 1
2    pass 0, running-sum macro of even lines
3    pass 0, running-sum macro of odd lines
4    pass 1, history bank 0
5    pass 1, history bank 1
6    pass 1, running-sum macro of even lines
7    pass 1, running-sum macro of odd lines
===  ===========================================================

Algorithm
^^^^^^^^^

Every macro runs March C- with two data backgrounds and then an address pass.
``N`` is the number of words, 1024 for the history banks and 512 for the
running-sum macros, and ``D`` is the background word:

=======  =========  ==================
element  order      operations
=======  =========  ==================
M0       up         write D
M1       up         read D, write ~D
M2       up         read ~D, write D
M3       down       read D, write ~D
M4       down       read ~D, write D
M5       up         read D
=======  =========  ==================

The six elements run first with the solid background, ``D = 0``, and then
with the checkerboard, in which ``D`` is 0x5555_5555_5555_5555 at even
addresses and 0xAAAA_AAAA_AAAA_AAAA at odd ones. The address pass then
writes every word with its address word ``A`` in increasing order (A0) and
reads it back in the same order (A1). Bit ``i`` of ``A`` is bit ``i mod 10``
of the address, inverted when ``i / 10`` is odd, with the address taken as
10 bits for the 512-word macros. Aliased or stuck address lines therefore
return another address word.

One operation is made on every ``clk`` cycle, with no idle cycle between
elements or backgrounds. An element with two operations makes both at one
address on consecutive cycles, the read first. A macro of ``N`` words takes
``2 x 10 N + 2 N = 22 N`` operations: 22,528 for a history bank and 11,264 for
a running-sum macro. All eight macros start together, and the running-sum
macros finish first.

Compare
^^^^^^^

The read access of a 1024x64 macro takes 7.3 ns at the slow corner, so no
logic follows A_DOUT in the access cycle. The word is captured in the capture
register at the macro pins, and the collar compares that register with its
expected word on the next cycle. A mismatch sets the macro's sticky fail bit.
With ``S`` the ``clk`` edge at which the sequencer starts the test, operation
``k`` of a macro is:

=================================================  ===========
step                                               edge
=================================================  ===========
held in the sequencer's operation registers        ``S + k``
loaded into the macro's input registers            ``S + k + 1``
made by the macro                                  ``S + k + 2``
read word loaded into the capture register         ``S + k + 3``
compared, fail bit updated                         ``S + k + 4``
=================================================  ===========

The last compare of the running-sum macros is at edge ``S + 11,267`` and that
of the history banks at ``S + 22,531``. The sequencer ends the test at edge
``S + 22,532``.

Sequence
^^^^^^^^

``mbist_run`` is asynchronous to the block and is sampled by a two-flop
synchronizer (``mbe_sync``) on ``clk``. The sequencer has four states:

=======  ==============================================================
state    behaviour
=======  ==============================================================
idle     waits for the synchronized ``mbist_run``
drain    stops the input and waits for the engine to empty
test     runs the operations above on all eight macros
done     drives ``mbist_done`` high, and ``mbist_fail`` high if any fail
         bit is set, until the synchronized ``mbist_run`` is low
=======  ==============================================================

In idle, a high synchronized ``mbist_run`` moves the sequencer to drain. In
drain, a low one moves it back to idle with no test. The stop flag is set at
the first edge at which the sequencer is in drain, and the input buffer's
ready register loads 0 at the same edge, whatever the input was doing. The
stop flag stays set until the next core reset, also after the test.

An even pixel waits in the geometry unit's pair stage for its odd partner,
which the stopped input may never deliver. The pair flag is therefore
cleared at every edge at which the stop flag is set, the input buffer is
empty and ``pipe_hold`` is low, which drops a lone even pixel without output,
as an early field mark does. An odd pixel in the pair stage has moved on by
then, because it leaves at the first edge with ``pipe_hold`` low. The clear
is a term of its own in the pair flag's next value, apart from the drain
decode of the field-mark sequence, which also starts a pending setup. A
partner that was accepted at the stop edge, or that waits in the input
buffer behind a held pipeline, is taken as usual when the hold ends, and the
pair leaves whole. Video must follow a core reset, because the test has
overwritten the history and the running sums and the geometry unit's place
in the field is lost.

The test starts at the first edge at which the stop flag has been set, the
input buffer is empty, no pass or geometry stage holds a pixel (``pipeline_empty``), the
output buffer is empty and no setup is running. That edge clears the fail
bits and ``DONE``. Because the engine is empty, ``pipe_hold`` stays low for
the whole test, so no macro access is held, and an assertion in
``mbe_mbist`` checks it. The test, once started, runs to its end whatever
``mbist_run`` does. ``mbist_done`` and ``mbist_fail`` are register outputs.

With the engine idle and empty, and ``R`` the first ``clk`` edge at which the
synchronizer's first stage samples ``mbist_run`` high, the events fall on
these edges:

=================================================  ================
event                                              edge
=================================================  ================
synchronizer output high                           ``R + 1``
sequencer in drain                                 ``R + 2``
stop flag set, ``s_axis_tready`` low               ``R + 3``
test starts (``S``)                                ``R + 4``
running-sum macros' last compare                   ``R + 11,271``
history banks' last compare                        ``R + 22,535``
``mbist_done`` high, ``mbist_fail`` valid          ``R + 22,536``
=================================================  ================

With the rest of the engine empty, an even pixel that waits in the pair
stage from before ``R``, with no partner offered, shifts the start by one
edge:

=================================================  ================
event                                              edge
=================================================  ================
stop flag set, ``s_axis_tready`` low               ``R + 3``
pair flag cleared, the even pixel dropped          ``R + 4``
test starts (``S``)                                ``R + 5``
``mbist_done`` high, ``mbist_fail`` valid          ``R + 22,537``
=================================================  ================

An even pixel transferred at ``R + 3`` is taken into the pair stage at
``R + 4`` and dropped at ``R + 5``, so the test then starts at ``R + 6``.
Pixels that are still in the passes or the output buffer delay the start
until they have left, by the same rule.

The test takes 22,536 cycles, 225.4 us at 100 MHz. A second test without a
core reset between finds the stop flag already set, so it starts at
``R + 3`` and ``mbist_done`` rises at ``R + 22,535``. A core reset at any time
returns the sequencer to idle and clears the stop flag, the fail bits and
``DONE``. In ``shift`` no macro is enabled, whatever the sequencer holds,
because ``test_mode`` closes every A_MEN gate.

Mode changes
^^^^^^^^^^^^

``F`` is the first ``clk`` edge at which the synchronizer's first stage
samples ``mbist_run`` low after it was high. The sequencer sees the low level
from edge ``F + 2``, as it sees the rise from ``R + 2``.

If ``mbist_run`` falls in drain, the sequencer is in idle from edge ``F + 2``
and makes no test. ``BUSY`` clears at that edge, and ``DONE`` and the fail
bits keep their values. A test can still start at edge ``F + 1`` at the
latest, and it then runs to its end. A stop flag that was set stays set, so
``s_axis_tready`` stays low until the next core reset, and once the accepted
pixels have left the engine no macro is enabled until that reset.

If ``mbist_run`` falls during the test, the test runs to its end edge
(``S + 22,532``, which is ``R + 22,536`` for a test from an idle engine).
``mbist_done`` and ``mbist_fail`` fall at edge ``F + 2`` or at the edge after
the end edge, whichever is later. With ``F`` before the end edge, the
sequencer passes through done for one cycle: ``mbist_done``, and
``mbist_fail`` if a fail bit is set, are high from the end edge to the next
edge alone. ``DONE`` and the fail bits are set from the end edge, with
``BUSY`` clear, and are kept until the next test or core reset. The stop flag
stays set.

The synchronizer has no reset and samples ``mbist_run`` through a core reset.
The sequencer leaves the reset in idle and acts on the synchronizer's output
again from the third edge that samples ``rst_n`` high. After a core reset,
``R`` is therefore the first edge, from the first edge that samples ``rst_n``
high on, at which the first stage samples ``mbist_run`` high:

* A ``mbist_run`` that is high at the first edge that samples ``rst_n`` high
  starts a new test with ``R`` at that edge, and the events fall on the edges
  of the table above. The sequencer is in drain at ``R + 2``, the stop flag is
  set at ``R + 3``, the test starts at ``R + 4`` and ``mbist_done`` rises at
  ``R + 22,536``. With no input offered, ``s_axis_tready`` is high at edge
  ``R + 3`` alone, the fourth edge that samples ``rst_n`` high.
* A ``mbist_run`` that is low at that edge leaves the sequencer in idle, and
  the engine takes video as after any core reset. Lowering ``mbist_run`` at
  the same time as ``rst_n`` rises is the latest change that gives this.

A core reset during a test ends it without a result. From the edge at which
the synchronized core reset asserts, ``mbist_done`` and ``mbist_fail`` are
low, a read of ``MBIST_STATUS`` accepted after that edge returns 0, and no
macro is enabled. The reset clears the
enable registers in front of the A_MEN gates, so after it no macro is enabled
until the engine takes a pixel or a new test starts.

Reset implementation
~~~~~~~~~~~~~~~~~~~~

Each domain's reset pin passes through its own ``mbe_reset_sync``, two
flip-flops on that domain's clock without an asynchronous clear, so the
internal reset asserts and releases at clock edges. ``test_mode`` holds both
internal resets inactive. The internal reset clears the control registers
asynchronously. In the core these are the valid bits, the field-mark state, the
flags of both buffers, the scheduler state and write queues, the setup sequence
and the walk, the stall flags, the active set, the commit acknowledge, the
status bits, from release 1.1 every register of the stall count, and from
release 1.3 the self-test's state, stop flag, fail bits and ``DONE`` (and,
in releases 1.3 and 1.4, the parity flag). In the
control domain they are the AXI4-Lite flags, the shadow set and the commit
request. The macros and the pipeline's data registers, apart
from the geometry unit's output, are not reset. No unwritten macro word is ever
used, because a predecessor outside the stripe or above its first line counts
as zero and every tail lies inside the stripe.

A reset pin must be sampled low on two edges before its synchronizer asserts.
Every register that the reset clears is then cleared at once, and after a
control reset the commit acknowledge clears at the next ``clk`` edge. The
minimum length in Resets covers both.

Spare cells
~~~~~~~~~~~

From release 1.4 the layout carries clusters of spare cells, so that a fix
found after the base layers are made can go in by metal and vias alone. Each
cluster holds fifteen cells, about 209 um2:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - cell
     - count
     - instance names
   * - ``sg13g2_inv_2``
     - 2
     - ``spare_N_inv_0``, ``spare_N_inv_1``
   * - ``sg13g2_nand2_1``
     - 2
     - ``spare_N_nand_0``, ``spare_N_nand_1``
   * - ``sg13g2_nor2_1``
     - 2
     - ``spare_N_nor_0``, ``spare_N_nor_1``
   * - ``sg13g2_a21oi_1``
     - 1
     - ``spare_N_aoi``
   * - ``sg13g2_o21ai_1``
     - 1
     - ``spare_N_oai``
   * - ``sg13g2_mux2_1``
     - 1
     - ``spare_N_mux``
   * - ``sg13g2_xor2_1``
     - 1
     - ``spare_N_xor``
   * - ``sg13g2_buf_4``
     - 1
     - ``spare_N_buf``
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - ``spare_N_delay``
   * - ``sg13g2_sdfrbp_1``
     - 1
     - ``spare_N_flop``
   * - ``sg13g2_tielo``
     - 1
     - ``spare_N_tielo``, drives net ``spare_N_low``
   * - ``sg13g2_tiehi``
     - 1
     - ``spare_N_tiehi``, output open

Every logic cell and register of the block, those in the SRAM channels and at
the north pins included, lies within 150 um (Manhattan, cell centre to the
farthest cell of the cluster) of a whole cluster. The count follows from that
rule. The clusters are inserted after the first global placement, before the
scan stitch, on a diagonal lattice whose points reach 150 um less the
cluster's half outline and a 10 um margin for legalization. A point with no
logic in reach is dropped, a point on a macro, its halo, a pin-edge band or a
blockage moves to the nearest free place, and logic still out of reach gets a
cluster of its own. No cluster lies in the 10 um bands at the macro pin edges.

Every input of a spare gate is tied to the cluster's ``tielo``, and the
outputs are open. The gates and tie cells are ``dont_touch``, so that no
repair uses, sizes or removes them. The spare flop is a full ``clk``
register: its reset is on the core reset tree, its scan enable on the
``scan_en`` tree, and it is stitched into the nearest ``clk`` chain by
location with the chains kept balanced. Its clock comes from the spare clock
gate of its group (below). Only its D input is tied to the cluster's
``tielo``, and it is not ``dont_touch``, because the tree builder must be
able to buffer its clock. In operation it is not clocked and holds 0 from the
reset, and in scan it shifts like every other register. In releases 1.4 and
1.5 its clock was a sink of the ungated ``clk`` tree, so it was clocked on
every edge.

Spare clock gates
^^^^^^^^^^^^^^^^^

From release 1.6 the spare flops are clocked through gates of their own, so
that they draw no clock power in operation. The clusters are divided into
groups of at most ten. The set is split in halves across its longer extent
until every part holds ten or fewer, and members are then swapped between
groups while a swap shortens their summed distance to their groups' medoids.
Each group has one spare clock gate, placed beside its central cluster, the
member from which the farthest member is nearest. All gates share one
functional enable, the spare enable register.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - cell
     - instance
     - connections
   * - ``sg13g2_slgcp_1``, one for each group
     - ``spare_gate_K``
     - CLK a sink of the ungated ``clk`` tree, GATE on ``spare_enable_q``,
       SCE on ``scan_en``, GCLK on ``spare_gclk_K``, which clocks the spare
       flops of group ``K`` and nothing else
   * - ``sg13g2_sdfrbp_1``, one
     - ``spare_enable``
     - CLK a sink of the ungated ``clk`` tree, D on the ``spare_N_low`` of
       the cluster nearest the core centre, RESET_B on the core reset tree,
       SCE on ``scan_en``, Q on ``spare_enable_q``; stitched into a ``clk``
       chain like a spare flop

The enable register is reset low and loads its tied-low D, so every gate
stays closed in operation. The test enable is ``scan_en``, so the chains
shift through every spare flop. The enable is a register and not a tie cell
because a tie cell is a constant to the timer. With ``scan_en`` held at 0 by
the functional case analysis, a tied enable stops the gated branches, so the
spare flops are unclocked and the scan data pin after each of them on its
chain is unconstrained. A register output is not a constant, so the branches
stay clocked in timing analysis while the block never opens them.

In the layout of flow run ``g2`` (commit 5837a94) the 160 spare flops form
16 groups of ten, the farthest flop of a group lies 416 to 675 um from its
gate, and the enable register sits beside cluster 48 (``make
spare-report``). The clusters and their reach of 150 um are those of release
1.4.

A metal-only change disconnects a spare's inputs from ``spare_N_low`` and
connects them and its output to the change's nets, then routes the touched
nets again. A change that takes a spare flop into service also opens the
flop's group. It moves the GATE pin of the group's spare gate from
``spare_enable_q`` to the output of a spare inverter of a nearby cluster,
whose input stays on that cluster's ``spare_N_low``, so the enable is a
constant 1. The ten flops of that group are then clocked on every edge, and
the other groups stay closed. The spare list and the groups are given in the
integration notes (Spare cells).

Size
----

The figures below come from trial synthesis of the whole block, commit 44d79bb.
The history depth is 8, as planned. At depths of 5 to 8 the history keeps the
same 1024x64 macros, so the depth moves the number of macro words in use, not
the macro area, and changes cells only through the registers sized by ``LMAX``
(the line register and the walk offsets). The depth therefore stays at 8, and
every figure here is at that depth.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - cells
     - 29,268
   * - registers
     - 8,461
   * - standard-cell area
     - about 0.62 mm2
   * - macro area, four 1024x64 and four 512x64
     - 1.656 mm2

The registers of one pass lie as below, from trial synthesis of ``mbe_pass``
alone at the same commit. The two passes hold 6,760 registers, and the geometry
unit, the register file, the buffers and the stall control about 1,700.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - group, one pass
     - registers
   * - running-sum store, of which 770 in the line-end buffers
     - 912
   * - history (banks, read requests, line register)
     - 816
   * - pixel fields, stages 2 to 7
     - 498
   * - pairing
     - 274
   * - running sums
     - 252
   * - tail selects and stored sums
     - 196
   * - address generator
     - about 157
   * - normalizers
     - 147
   * - pixel fields, stages 8 to 10
     - 129
   * - total
     - 3,380

The standard-cell area is about 38% above the estimate made before synthesis,
0.45 mm2 for about 3,500 scan flip-flops and 26,000 other cells. The cell
count is close to that estimate, but the mix is not. The block has 8,461
registers and 20,807 other cells. The extra registers are mainly the line-end
buffers, the capture, slot and line registers of the history, and the pixel
fields that each pass carries through its ten stages. At 49.0 um2 for each
``sg13g2_dfrbpq_1`` the registers take about 0.41 mm2 as synthesized, and scan
replacement, at 63.5 um2 for each ``sg13g2_sdfrbpq_1``, adds about 0.12 mm2.

The floorplan derives the outline from the synthesized netlist. It adds the
extra area of the scan flip-flops and the SRAM hold buffers to the standard-cell
area, adds the macros, divides by the starting utilization of 53% and makes the
north side about twice the east side.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 22a8caa, whose RTL last changed in commit
fbf17f0. The netlist of that RTL (29,138 cells, 619,489 um2 of standard
cells) with the scan flip-flops (+123,815 um2), the tie cells that the flow
adds (+67,546 um2), an allowance of 1,000 SRAM hold buffers (16,330 um2) and
the macros (1,656,194 um2) needs a core of 4,685,611 um2 at 53% starting
utilization. With the north side about twice the east side and both on the
site and row grid, the frozen outline is:

=====  ===================  ==========
part   width x height (um)  area (mm2)
=====  ===================  ==========
core   3060.48 x 1530.90    4.685
die    3079.68 x 1553.58    4.785
=====  ===================  ==========

The floorplan script keeps this outline and stops if a later netlist fills
the frozen core below 50% or above 56%. After routing the utilization is
53.2% (release layout, ``runs/signoff-3.rst``). From the freeze on, a change
to the RTL needs a reason from a report, a review or a failing test.

The routed block of release 1.0 holds 36,481 cells, filler cells and macros
apart, against the 29,138 of synthesis. The flow swaps every flip-flop for
its scan twin and takes out the 888 buffers of synthesis at placement. The
cells that it adds are below, from ``make reports`` (``cells.txt``) on the
release layout.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - class
     - cells
     - cause
   * - tie cells
     - 1,769
     - reset pins of flip-flops without reset, SRAM test pins, tied data
   * - clock tree
     - 1,594
     - clock tree buffers and the eight SRAM clock taps
   * - timing rebuffers
     - 1,372
     - buffering of the timing-driven global placement
   * - trees of wide nets
     - 1,321
     - both resets and the enables of 32 loads or more
   * - test input trees
     - 1,251
     - ``scan_en`` and ``test_mode``
   * - hold buffers
     - 736
     - hold repair after the clock tree and after routing
   * - design repair
     - 317
     - slew, capacitance, fanout and wire length
   * - port buffers
     - 159
     - a buffer at each port
   * - rebuilt logic
     - 125
     - logic rebuilt by timing repair

Release 1.1
~~~~~~~~~~~

Synthesis of the release 1.1 sources (commit 58610af, where the change still
stood as patches applied to a copy of the sources) gives the figures below, against the frozen netlist
of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.0
     - release 1.1
     - difference
   * - cells
     - 29,138
     - 29,947
     - +809
   * - registers
     - 8,529
     - 8,586
     - +57
   * - standard-cell area (um2)
     - 619,489
     - 628,689
     - +9,200
   * - clock gates
     - 176
     - 178
     - +2

``mbe_stall_count`` synthesized alone, with the same library, has 154 cells,
of which 57 are flip-flops and 2 are clock gates. The read multiplexer of the
register file gains a 32-bit input and the decode of 0x18. The remaining 600
or so cells are spread over most cell types. A whole-block synthesis maps
unchanged logic anew, so the difference does not measure the logic that the
ECO adds to the routed layout.

On the routed 1.0 layout the ECO adds 272 cells and removes 5 (ECO run
``eco1-r1``, ``runs/eco-1.rst``): the 57 flip-flops and 2 clock gates, 170
logic cells and inverters of the counter and of the read multiplexer, 7 tie
cells, 8 clock buffers under the new gates, 12 buffers for the new loads of
the reset and scan-enable trees, and 16 buffers of repair. No cell of release 1.0 moves or
changes its size. The routed block of release 1.1 holds 36,748 cells, and
its utilization is 53.3%.

Release 1.2
~~~~~~~~~~~

Release 1.2 carries the stall count in the RTL and lays the block out anew.
Synthesis gives 28,604 cells, 8,250 registers and 194 clock gates (commit
bdd3787). The routed block holds 35,788 cells, 7,184 (25.1%) of them added
after synthesis, and its utilization is 52.5% (run ``p2``, ``make reports``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - class
     - cells
     - cause
   * - tie cells
     - 1,710
     - reset pins of flip-flops without reset, SRAM test pins, tied data
   * - clock tree
     - 1,653
     - clock tree buffers and the eight SRAM clock taps
   * - trees of wide nets
     - 1,420
     - both resets and the enables of 32 loads or more
   * - timing rebuffers
     - 1,328
     - buffering of the timing-driven global placement
   * - test input trees
     - 1,212
     - ``scan_en`` and ``test_mode``
   * - hold buffers
     - 747
     - hold repair after the clock tree and after routing
   * - design repair
     - 264
     - slew, capacitance, fanout and wire length
   * - port buffers
     - 159
     - a buffer at each port
   * - rebuilt logic
     - 16
     - logic rebuilt by timing repair

Release 1.3
~~~~~~~~~~~

Release 1.3 adds the memory self-test and lays the block out anew. The
synthesized netlist of sign-off run ``s1`` (commit 20ef448) compares with
that of release 1.2 as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.2
     - release 1.3
     - difference
   * - cells
     - 28,604
     - 30,758
     - +2,154
   * - registers
     - 8,250
     - 8,466
     - +216
   * - clock gates
     - 194
     - 220
     - +26

The added registers, counted by name in the same netlist, are these:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - registers
     - count
   * - sequencer ``u_mbist``: state, test flags, the operation registers of
       both streams and their compare stages
     - 134
   * - capture bits 63:60 of the four history banks and 63:55 of the four
       running-sum macros
     - 52
   * - write data bits 63:55 of the running-sum store, one register in each
       pass
     - 18
   * - fail bits, one in each collar
     - 8
   * - ``mbist_run`` synchronizer (``u_mbist_sync``)
     - 2
   * - parity and stop flags at the input buffer
     - 2
   * - total
     - 216

Data bits 63:60 of each history bank, which the collar loads in a test, are
16 registers in place of the 16 that held 0 before, so they add none.

The sequencer has no placement guide. Timing-driven placement sets it, and in
flow run ``s1`` its registers lie between x = 1198 and 1571 um, west of the
die centre at x = 1539.84 um. The registers of ``done``, ``failed``,
``draining`` and ``ended`` sit in the north band (y = 1312 to 1334 um), the
test flags at the height of the history channels (y = 869 to 877 um), and
the registers of the two streams spread between y = 344 and 968 um toward
the collars (final DEF of ``s1``).

From release 1.3 the rows hold decap cells (``sg13g2_decap_4`` and
``sg13g2_decap_8``). The kit's decap cells break rule M1.b when they are
placed as fill after detailed routing, so they are placed at the end of
global routing, after its design, timing and antenna repairs, and the router
draws around them. No decap is placed in these places:

* the SRAM channels between facing pin edges, from the core edge to 30 um
  past the inner edge of the tower, so the channel mouths are included,
  because the channels hold the SRAM input paths whose hold repair needs
  sites;
* a band of 10 um along every macro pin edge;
* the tower gaps and every placement blockage.

In every free gap of a row a slot of 12 sites, room for one hold delay cell,
is left free, then at most 36 sites of decap are placed, and so on. At least
25% of the free sites of every region therefore stays free for the hold
repair after routing, and a free slot is never more than about 17 um away
along a row. The share is sized on the largest repair after routing on
record. Release 1.0, at a margin of 0.1 ns, added 2,062 buffers there, about
18,700 sites, while the decap regions had about 1.06 million free sites at
global route in release 1.2, so a quarter of them is about 14 times that
repair. Release 1.2 added no cell after routing.

In flow run ``s1`` (``make decap-report``) 95,598 decap cells give 3.33 nF,
0.711 nF per mm2 of core, and each region keeps 32.3% to 38.4% of its free
sites. The hold repair after routing added no cell (``runs/decap-1.rst``).

The routed block holds 38,647 cells, filler and decap cells apart, 7,889
(25.6%) of them added after synthesis, and its utilization is 53.4% (run
``s1``, ``make reports``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - class
     - cells
     - cause
   * - clock tree
     - 1,756
     - clock tree buffers and the eight SRAM clock taps
   * - tie cells
     - 1,733
     - reset pins of flip-flops without reset, SRAM test pins, tied data
   * - timing rebuffers
     - 1,610
     - buffering of the timing-driven global placement
   * - trees of wide nets
     - 1,442
     - both resets and the enables of 32 loads or more
   * - test input trees
     - 1,246
     - ``scan_en`` and ``test_mode``
   * - hold buffers
     - 998
     - hold repair after the clock tree, at global route and after routing
   * - design repair
     - 382
     - slew, capacitance, fanout and wire length
   * - port buffers
     - 162
     - a buffer at each port
   * - rebuilt logic
     - 14
     - logic rebuilt by timing repair

Release 1.4
~~~~~~~~~~~

Release 1.4 adds the spare clusters, states the ``ctl_clk`` window in the
constraints and merges nine of the self-test's clock gates into others
(Clock gating), and lays the block out anew. The synthesized netlist of flow
run ``s7`` (commit ef2ac9f) has 30,766 cells (30,758 in release 1.3), 8,466
registers (unchanged) and 211 clock gates (220). The routed block holds
41,266 cells, filler and decap cells apart, 10,500 (34.1%) of them added
after synthesis, and its utilization is 54.2% (run ``s7``, ``make reports``).
Against release 1.3 the spare clusters add 2,400 cells (160 of them flops)
and 33,403 um2, and the hold repair of the crossings between the clocks,
which now meets the stated window, adds most of the 250 further hold
buffers (1,248 against 998, ``runs/window-1.rst``).

Release 1.5
~~~~~~~~~~~

Release 1.5 changes the input stop of the memory self-test (Memory
self-test, Sequence) and moves ``ID`` to version 4, and is made on the routed
release 1.4 layout by metal and vias alone. Every cell, its place and
orientation, the fill, the pins, the outline, TopVia1 and TopMetal1 stay as
they are. Metal1 to Metal5 and Via1 to Via4 rewire the logic to spare cells
of two clusters and to the tie cell of a third (Spare cells):

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - change
     - cluster
     - spares and connections
   * - input stop
     - 82
     - The pair-boundary input of the stop flag's next value (an ``a21o``
       input) moves to the drain, the gate's other AND input, so the flag
       follows the drain alone. The D input of the parity register moves to the
       cluster's ``tielo``, as a spare flop's is tied, so that register
       keeps its reset value and no live register is left that the release
       1.5 RTL lacks.
   * - pair flag clear
     - 73
     - Two inverters and an ``o21ai`` AND the flag's next value with the
       stop flag low or the input buffer holding a pixel.
   * - ``ID`` version 4
     - 86
     - The buffer takes the existing decode of read address 0x00 into the
       cluster. For that address two ``nor2``, each behind an inverter on
       the word bit, force read data bits 0 and 1 low, and the ``mux2``
       selects the cluster's ``tiehi`` for bit 2.

The change is flow run ``eco2`` (``runs/eco2-1.rst``). It touches 22 nets,
and no cell is added, removed, moved or resized. At release 1.5 the RTL of
the change was a patch that make applied to a copy of the release 1.4
sources. The patch dropped the parity register and added the pair flag's
clear, and the synthesis of that copy, with the release 1.4 script and
settings, was the netlist that the changed layout was proved equal to. From
release 1.6 the RTL carries the change itself (Release 1.6), and releases 1.4
and 1.5 are built from commit 316e2d4 only.

Release 1.6
~~~~~~~~~~~

Release 1.6 carries the function of release 1.5 in the RTL and lays the block
out anew, with the spare flops behind spare clock gates (Spare cells). The
RTL, model and benches take the release 1.5 change at commit c020a13, so the
function at the ports is that of release 1.5 and ``ID`` stays 0x4D424504.
Synthesis gives 30,714 cells, 8,465 registers and 210 clock gates, the same
netlist as the patched copy of release 1.5 (30,766, 8,466 and 211 in release
1.4, whose layout release 1.5 kept).

The routed block of flow run ``g2`` (commit 5837a94) holds 41,333 cells,
filler and decap cells apart, 10,619 (34.6%) of them added after synthesis,
and its utilization is 54.2% (``make reports`` and sign-off run ``g2``). It
has 226 clock gates, the 210 of the RTL and 16 spare clock gates, and 2,417
spare cells: the 2,400 of the clusters, the spare clock gates and the spare
enable register. The largest distance from a logic cell to a whole cluster
is 141.4 um (``make spare-report`` on ``g2``).

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - class
     - cells
     - cause
   * - spare cells
     - 2,417
     - spare clusters, spare clock gates and the spare enable register
   * - clock tree
     - 1,883
     - clock tree buffers and the eight SRAM clock taps
   * - tie cells
     - 1,736
     - reset pins of flip-flops without reset, SRAM test pins, tied data
   * - timing rebuffers
     - 1,534
     - buffering of the timing-driven global placement
   * - trees of wide nets
     - 1,474
     - both resets and the enables of 32 loads or more
   * - hold buffers
     - 1,296
     - hold repair after the clock tree and at global route
   * - test input trees
     - 1,271
     - ``scan_en`` and ``test_mode``
   * - design repair
     - 244
     - slew, capacitance, fanout and wire length
   * - port buffers
     - 162
     - a buffer at each port
   * - rebuilt logic
     - 82
     - logic rebuilt by timing repair
   * - antenna diodes
     - 1
     - antenna repair

In operation the spare line of the power class table takes 0.071 mW, where
the spare flops and the buffers that clocked them alone took 1.367 mW in
release 1.5, and the workload energy is 37,008 nJ against 37,877 nJ
(sign-off runs ``g2`` and ``eco2``, ``runs/gates-1.rst``).

Release 1.7
~~~~~~~~~~~

Release 1.7 adds a 125 MHz speed grade. One layout is closed at a ``clk``
period of 8 ns (``ctl_clk`` 16 ns) and signed off twice, at 100 MHz under
the specification's limits (``signoff/mbe.toml``) and at 125 MHz under the
grade's limits (``signoff/mbe125.toml``). The outline, pins, port delays,
registers, modes and every cycle count of the interface description are
those of release 1.6, and ``ID`` stays 0x4D424504, so a chip takes either
grade by its clocks alone. The constraints take the ``clk`` period from
``MBE_CLK_PERIOD`` (8 ns when it is not set), and ``ctl_clk`` runs at twice
it.

The trial of release 1.6's RTL at 8 ns (``runs/trial-125.rst``) sorted the
paths within 2.6 ns of the period into classes. Six RTL changes remove the
causes, none of them a pipeline stage:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - class
     - change
   * - ``ctl_clk`` to ``clk`` copy
     - The six differences are registered in the control domain (Commit
       handshake), so the copy carries register outputs only.
   * - running-sum loop
     - The tails in the current line are subtracted in stage 6 (Pass).
   * - setup steps
     - The selects of each setup step are decoded one step ahead into
       registers, behind a gate of their own, and the shift-add units are 40
       bits wide, since the origin stays below 2\ :sup:`38`.
   * - field-plane origin
     - The next stripe's origin loads from the value register in the cycle
       after the pixel at column 480 moves on, so the adders leave its path.
   * - address generator
     - A copy of the stage 3 read parity of the sum store selects the stored
       length, so the parity register that selects the 55-bit word no longer
       drives the limiter.
   * - normalizers
     - The low partial sum takes rows 0 to 8 and the high one rows 9 to 12.
       Both fit in 17 bits, and their total is unchanged.

Synthesis at 8 ns gives 30,345 cells, 8,564 registers and 212 clock gates
(30,626, 8,465 and 210 for release 1.6's RTL at 8 ns). The routed block of
flow run ``m3`` holds 41,383 cells, filler and decap cells apart, 11,038
(36.4%) of them added after synthesis, at 54.5% utilization (``make
reports`` on ``m3``).

Release 1.8
~~~~~~~~~~~

Release 1.8 rebuilds the clock trees of the release 1.7 layout. The RTL, the
synthesized netlist, the floorplan, the placement, the spare clusters and
their groups, the decap, the grid and the modes are those of release 1.7.

After the tree builder, every sink of the ungated ``clk`` tree is moved into a
common window by re-tapping, resizing inside its branch, moving its gate or,
last, a buffer after its gate, so that the gated branches end together at
their registers and not at their gate inputs. No cell stands ahead of a gate
and no gate is split. The SRAM clocks are hung once, before the balance, so
that each macro keeps at least its release 1.7 lead over its own capture and
input registers, with a relay buffer beside a far tap. ``ctl_clk`` is delayed
at its root to the ``clk`` register mean at both corners.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (flow run ``m13``, 8 ns, sign-off parasitics)
     - release 1.8
     - release 1.7
   * - ``clk`` register spread, slow corner
     - 0.220 ns
     - 0.407 ns
   * - latest ``clk`` register, slow corner
     - 2.177 ns
     - 2.325 ns
   * - ``ctl_clk`` mean less ``clk`` mean, slow / fast
     - -0.012 / +0.023 ns
     - -0.704 / -0.260 ns
   * - added clock cells
     - 11 (6 relays, 3 after gates, 2 at the ``ctl_clk`` root)
     - none
   * - hold buffers
     - 1,051
     - 1,444
   * - placed cells, filler and decap apart
     - 40,803
     - 41,383

Every hold buffer count in this document is of the routed layout: the cells
of the hold repair after the clock tree, at global route and after routing,
whose names begin with ``hold``. Release 1.6 had 973 of them after the tree
and 1,296 in all.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative is the release 1.8 block for a chip with less room:
the same RTL and synthesized netlist, function, ports, register map, clocks,
modes and port budgets, with ``ID`` 0x4D424504, in a smaller outline. It is
the same top module ``mbe``, closed at 10 ns, offered at 100 MHz only and
judged by ``signoff/mbe_compact.toml``. Its settings are in
``flow/settings/mbe_compact.mk``, those of the release 1.8 block in
``flow/settings/mbe.mk``, and one commit builds both.

The towers set the height. The release 1.8 stack of four macros with its
channels is 1,281.46 um tall (y 11.34 to 1,292.80), and the north band must
be at least 100 um, so the core needs at least 366 rows of 3.78 um. It takes
368 rows (1,391.04 um), which leaves 109.6 um above release 1.8's stack. The
width follows from 70% starting utilization by the freeze rule on the
release 1.8 netlist:

=================================================  ===========
figure                                             value
=================================================  ===========
logic by the freeze rule (RTL freeze)              841,138 um2
macros                                             1,656,194 um2
core at 70%                                        3,567,617 um2
core, 368 rows, 5,343 sites                        2,564.64 x 1,391.04 um
die, release 1.8's core margins (9.60, 11.34 um)   2,583.84 x 1,413.72 um
die area                                           3,652,826 um2
die aspect, north side to east side                1.83
=================================================  ===========

The outline is frozen as a constant of the derivative. The floorplan script
stops if a later netlist fills the frozen core below 67% or above 73%.

Pass 0's macros stand at the west end and pass 1's at the east end, in
release 1.8's order and orientation, with the logic of both passes and the
geometry unit between them (935.4 um). Each channel is sized from the cells
that it holds. In release 1.8's placement the history channel of pass 0,
its fullest, holds 31,538 um2 of registers and their logic over the
784.5 um tower width, 35.5% of the channel. At that fill the running-sum
channel needs 69.5 um for its 19,345 um2 and the history channel 113.2 um,
so the derivative's channels are 69.48 and 113.36 um and the north band
120.9 um.

Both streams stand on the north edge over the logic between the towers, the
input stream centred a quarter of the way across it and the output stream
three quarters, so that no stream route crosses a tower below Metal5.
AXI4-Lite stands over the east tower, as in release 1.8, and the clock,
reset and test pins keep their places on the west edge relative to the
history channel and the north band.

The flow runs at 10 ns with release 1.8's repair margins (0.3 ns setup,
0.1 ns hold), and the trees are built by release 1.8's method. At 10 ns the
history read has about 1.6 ns of slack, so each SRAM clock's lead over its
input registers is floored by its input hold. The floor is the lead at
which the macro's signal inputs meet hold at the fast corner with the 0.1 ns
margin and no hold cell: the input lead of a routed run, plus the shortfall
of its worst input against the margin with the hold cells' delay taken out,
scaled by the macro clock's slow to fast arrival. The floors of
``flow/settings/mbe_compact_leads.mk`` come from run ``c0``, which had none,
and lie between 0.75 and 1.13 ns at the slow corner. The capture lead has no
floor.

The derivative places at a target density of 0.70, where release 1.8 keeps
0.60. At 70% starting utilization the logic and its repairs fill 71% of the
core, and at 0.60 the placer spread each group over the free core, so that
the gated branches reached 12% farther and the ``clk`` tree took 21% more
energy. Its ``ctl_clk`` root delay is the best chain of up to three cells
from the list, tried whole, where release 1.8 adds cells one at a time.

The derivative's branch corrections are its own
(``flow/balance_corrections_compact.txt``). A layout's corrections have
converged when those that it yields differ from those that built it by at
most 0.025 ns a branch (``make corrections-compare``). Where a branch's
estimate error follows its own correction, a run's corrections may move
only part of the way from those that built it (``BALANCE_DAMPING``).

Throughput
----------

The engine takes one pixel per ``clk`` cycle. Three things take cycles from
that rate: each field mark, which costs 67 input cycles after a complete field
(Field-mark sequence), bank conflicts, and back-pressure from the output.

The goal is the 1080i60 load. A 1080i60 field has four stripes of 512 pixels on
540 lines, 1,105,920 pixels, and 60 fields arrive each second, which at
100 MHz is 663.6 pixels per 1,000 cycles. Over whole fields, setup and drain
included, the engine must take at least 664 input pixels per 1,000 ``clk``
cycles with the input always valid, the output always ready and the motion
direction that gives the most bank conflicts. The field mark is negligible at
that field size, so the goal leaves about 0.51 held cycles per pixel for bank
conflicts. The release goal of 726 input pixels per 1,000 cycles, kept from
release 1.1, is judged in the same case and leaves about 0.377.

That direction is a shallow pan with major axis x, row step ``N = 64`` and
``L = 6`` past the stripe edges (current transform the identity moved by 6.0
pixels in x and 1.5 in y, previous transform the identity, ``SHUTTER`` = 256).
The walk's line offset at distance 6 is 2 lines for a tail in an odd pair
and 1 line for one in an even pair, so every tail of line ``y`` lies in history
bank ``(y + 1) mod 2`` of each pass. Every pixel asks that bank for an edge,
the second pixel of a pair for the word that the first one read, and half of
the line's pair writes go to it. That is 1.25 bank edges per pixel against
one, so each of these writes holds the pipeline for one cycle in its pass. The
two passes hold in different cycles, and a field takes 0.490 held cycles per
pixel. A search of every direction that a plain pan can give, 5,383 of them
(verification plan, Direction search), finds none that holds more. The next
are ``N = 85`` and 86 with ``L = 4``, at 0.323 held cycles per pixel in the
steady lines, and no pan with major axis y holds a cycle. Fields in which
``L`` changes along a row, where some pixels read two tails, were not
searched.

The testbench measures this case after the power window of its workload run
and projects it to the 1080i60 field (verification plan, Throughput). The
field takes 1,648,291 cycles, 670 input pixels per 1,000 cycles, so the
specification's goal is met and the release goal of 726 is not (sign-off run
``signoff``, ``runs/signoff-13.rst``, figure ``bench_pixels_per_kcycle``).
