Palpable-MBE interface
======================

This is what is seen at the ports and registers of ``mbe``. The function behind
them is defined in the specification.

Ports
-----

=====================  =====  =====  ===========  =======================================
port                   dir    width  clock        use
=====================  =====  =====  ===========  =======================================
``clk``                in     1                   core clock, 100 MHz (125 MHz in
                                                  grade 125)
``ctl_clk``            in     1                   register clock, half of ``clk``,
                                                  divided from ``clk`` outside the
                                                  block
``rst_n``              in     1      ``clk``      core reset, active low
``ctl_rst_n``          in     1      ``ctl_clk``  register reset, active low
``s_axis_tdata``       in     32     ``clk``      input pixel
``s_axis_tuser``       in     2      ``clk``      bit 0 line mark, bit 1 field mark
``s_axis_tvalid``      in     1      ``clk``
``s_axis_tready``      out    1      ``clk``      register output
``m_axis_tdata``       out    32     ``clk``      output pixel, register output
``m_axis_tuser``       out    2      ``clk``      bit 0 line mark, bit 1 field mark
``m_axis_tvalid``      out    1      ``clk``      register output
``m_axis_tready``      in     1      ``clk``
``s_axil_awaddr``      in     8      ``ctl_clk``  byte address
``s_axil_awvalid``     in     1      ``ctl_clk``
``s_axil_awready``     out    1      ``ctl_clk``
``s_axil_wdata``       in     32     ``ctl_clk``
``s_axil_wstrb``       in     4      ``ctl_clk``
``s_axil_wvalid``      in     1      ``ctl_clk``
``s_axil_wready``      out    1      ``ctl_clk``
``s_axil_bresp``       out    2      ``ctl_clk``  OKAY (0) or SLVERR (2)
``s_axil_bvalid``      out    1      ``ctl_clk``
``s_axil_bready``      in     1      ``ctl_clk``
``s_axil_araddr``      in     8      ``ctl_clk``  byte address
``s_axil_arvalid``     in     1      ``ctl_clk``
``s_axil_arready``     out    1      ``ctl_clk``
``s_axil_rdata``       out    32     ``ctl_clk``
``s_axil_rresp``       out    2      ``ctl_clk``  OKAY (0) or SLVERR (2)
``s_axil_rvalid``      out    1      ``ctl_clk``
``s_axil_rready``      in     1      ``ctl_clk``
``scan_en``            in     1                   scan shift enable, 0 in operation
``test_mode``          in     1                   test mode, 0 in operation
``scan_in``            in     8                   scan chain inputs
``scan_out``           out    8                   scan chain outputs
``mbist_run``          in     1                   memory self-test request,
                                                  asynchronous (new in release 1.3)
``mbist_done``         out    1      ``clk``      self-test ended, register output
``mbist_fail``         out    1      ``clk``      self-test found a fault, register
                                                  output
=====================  =====  =====  ===========  =======================================

Both streams follow AXI4-Stream: a transfer takes place on a rising edge of
``clk`` where TVALID and TREADY are both high, and a source never withdraws
TVALID or changes TDATA and TUSER before its transfer. ``s_axis_tready`` may
be high while ``s_axis_tvalid`` is low. The register port follows AXI4-Lite
without ``AWPROT`` and ``ARPROT``.

Video streams
-------------

Input
~~~~~

The input takes the pixels of each field in the order and format that the
specification gives (Video format). ``s_axis_tready`` comes from the two-entry
input buffer and never depends on an input port in the same cycle. It is low
during a core reset, after a memory self-test has stopped the input (Memory
self-test), and otherwise only while the input buffer is full, which happens
while the pipeline is held or a field mark is handled.

A gap in the input never holds the pipeline. The pixels inside keep moving and
leave, so the output of a line does not wait for later input, with one
exception: at the input of each pass an even-column pixel waits for its odd
partner, because its chroma sums need the partner's Cr sample.

A pixel with TUSER bit 1 starts a field wherever it arrives. It waits at the
input while the pipeline drains, a committed set is copied and the per-field
setup runs, and then enters as the first pixel of the new field. Until then
the engine takes no pixel beyond what the input buffer holds. TUSER bit 0 is
only checked against the engine's own count. Pixels that belong to no field,
after a complete field and after a reset until the first field mark, are taken
at the full rate and discarded. The specification's Fields section gives the
status bits that these cases set.

Output
~~~~~~

The output carries one pixel for every useful input pixel, in input order
(specification, Output). Every stripe line gives one output line of the
stripe's useful width, whose first pixel carries TUSER bit 0, and the lines
leave stripe by stripe as they arrived. The first output pixel of a field also
carries TUSER bit 1. Only the field that an early field mark ends has a
shorter line. Its last line stops at the last accepted pixel, less a lone even
pixel that has no partner. Apron pixels and discarded input give no output.

``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tuser`` come from registers of
the two-entry output buffer, and ``m_axis_tready`` reaches only that buffer.

Rate and latency
~~~~~~~~~~~~~~~~

With the input valid and the output ready, the engine takes one pixel per
``clk`` cycle. The rate drops only for these reasons:

* A bank conflict in either pass holds the pipeline, usually for one cycle.
* While ``m_axis_tready`` is low, the output buffer fills and then holds the
  pipeline.
* At each field mark the input waits until no pixel of the previous field is
  left in the passes (the drain), and then for the setup.

The setup takes 41 ``clk`` cycles, all of them held. At a field mark that
follows a complete field, and without held cycles in the drain, the setup
begins at the 26th ``clk`` edge after the engine takes the field's last pixel
from the input buffer, which in a steady stream is the edge after that pixel's
input transfer. The marked pixel is taken 68 edges after the field's last
pixel. With the input always valid, ``s_axis_tready`` is therefore low for 67
cycles at such a mark. Held cycles in the drain lengthen it by their number.

A field mark that ends a field early changes these counts by one edge, as the
specification's Field-mark sequence states. A pixel in a useful column gives
output, and the drain waits one edge longer for it. A lone even pixel is
dropped, so the drain runs from the pixel before it, which was taken one edge
earlier. With the input always valid and the mark transferred at the edge
after the field's last pixel, ``s_axis_tready`` is low for the following number
of cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - last pixel of the field
     - cycles with ``s_axis_tready`` low
   * - odd column in an apron, as at the end of a complete field
     - 67
   * - odd useful column
     - 68
   * - even column whose preceding pixel lies in an apron (column 0 included,
       whose preceding pixel ends the line before)
     - 66
   * - even column whose preceding pixel lies in a useful column
     - 67

The specification (Throughput) gives the rate that the engine sustains over
whole fields in the direction with the most bank conflicts: 670 input pixels
per 1,000 cycles, so a 1080i60 field at 100 MHz leaves about 1.1% of its
cycles (18,376 of 1,666,667) for output back-pressure.

The latency from an input transfer to the transfer of its output pixel is not
fixed. Held cycles, back-pressure and the wait of an even pixel for its partner
all lengthen it, so a testbench compares the output sequence and its marks with
the model, not their timing. With no held cycle and the output ready, the
latency from the input transfer of an odd-column pixel to the output transfer of
its result is 28 ``clk`` cycles. An even-column pixel whose partner is
transferred at the next edge has the same latency.

Registers
---------

Addresses are byte addresses of 32-bit registers. Bits not listed read 0 and
ignore writes. A write changes only the bytes whose ``WSTRB`` bit is set.

=======  ================  ======  ==========  ================================================
address  name              access  reset       content
=======  ================  ======  ==========  ================================================
0x00     ``ID``            RO      0x4D424504  block identifier and version (version 4
                                               in releases 1.5 and 1.6, 3 from release
                                               1.3, 2 from release 1.1, 1 before)
0x04     ``CONTROL``       RW      0           bit 0 ``COMMIT``: write 1 to commit the shadow
                                               set; reads 1 while the commit is pending
0x08     ``STATUS``        RO/W1C  0           bit 0 ``COMMIT_PENDING`` (RO), bit 1
                                               ``LATE_MARK``, bit 2 ``EARLY_MARK``, bit 3
                                               ``LINE_MARK`` (sticky, write 1 to clear)
0x0C     ``IMAGE_WIDTH``   RW      1920        bits 11:0, image width ``Wi``; bit 0 reads 0
0x10     ``FIELD_HEIGHT``  RW      540         bits 10:0, field height ``H``
0x14     ``SHUTTER``       RW      256         bits 8:0, shutter fraction in units of 1/256
0x18     ``STALL_COUNT``   RO      0           bits 23:0 ``STALLS``, refused input of the
                                               last complete field, and bits 31:24
                                               ``FIELDS``, the number of updates (new in
                                               release 1.1)
0x1C     ``MBIST_STATUS``  RO      0           bits 7:0 ``FAIL``, one per macro, bit 8
                                               ``DONE``, bit 9 ``BUSY`` (new in release
                                               1.3)
0x20     ``CUR_A``         RW      0x001000    bits 23:0, current transform, signed, 12
                                               fractional bits
0x24     ``CUR_B``         RW      0
0x28     ``CUR_C``         RW      0
0x2C     ``CUR_D``         RW      0
0x30     ``CUR_E``         RW      0x001000
0x34     ``CUR_F``         RW      0
0x40     ``PREV_A``        RW      0x001000    previous transform, as the current one
0x44     ``PREV_B``        RW      0
0x48     ``PREV_C``        RW      0
0x4C     ``PREV_D``        RW      0
0x50     ``PREV_E``        RW      0x001000
0x54     ``PREV_F``        RW      0
=======  ================  ======  ==========  ================================================

``IMAGE_WIDTH`` to ``PREV_F`` form the shadow set. While a commit is pending,
a write to the shadow set or a further write of 1 to ``COMMIT`` is refused with
SLVERR and changes nothing, so the set that the core copies is always the one
that was committed. A write of 0 to ``COMMIT`` is accepted and does nothing.
``COMMIT_PENDING`` clears when the core has copied the set at a field mark.
A read or write of an address that is not in the table, and a write to ``ID``
``STALL_COUNT`` or ``MBIST_STATUS``, answers SLVERR. Such a read returns 0.

Stall count
~~~~~~~~~~~

New in release 1.1. ``STALL_COUNT`` tells the host how often the engine refused
input that was offered during a field, so that the headroom of a format can be
judged. It is counted in the ``clk`` domain from the input handshake, sampled
at rising ``clk`` edges as for any AXI4-Stream transfer.

A stall edge is a ``clk`` edge at which ``s_axis_tvalid`` is high and
``s_axis_tready`` is low. A mark transfer is an input transfer whose TUSER
bit 1 is set. For this count a field runs from one mark transfer to the next.
The core keeps a running count of stall edges, which saturates at 0xFFFFFF,
and a flag that the count has started. At each ``clk`` edge:

* At a mark transfer the running count restarts from 0 and the count is
  started. If it was already started before the edge, ``STALLS`` takes the
  running count from before the edge and ``FIELDS`` increments by one,
  modulo 256, both at that edge.
* At a stall edge the running count increments by one unless it is
  0xFFFFFF.
* At any other edge nothing changes.

``STALLS`` is therefore the number of stall edges strictly after one mark
transfer and strictly before the next, and the edge of a mark transfer is
never counted. Every stall edge of the field-mark sequence (Rate and latency)
counts in exactly one figure, as Requests that meet describes.

``FIELDS`` lets the host tell one field's figure from the next, and both
fields always come from the same update. After a core reset the first mark
transfer only starts the count, so both fields read 0 until the second mark
transfer, and no figure covers stall edges before the first. Resets at the
ports gives what each reset does to the register.

Memory self-test
~~~~~~~~~~~~~~~~

New in release 1.3. The memory self-test (MBIST) tests the eight SRAM macros
through their functional pins with March C- on two data backgrounds and an
address pass. The specification (Memory self-test) gives the algorithm, the
numbering of the macros and the edge of every step. It is run by the three
``mbist_`` pins on the west edge, with ``scan_en`` and ``test_mode`` low and
both clocks running:

#. Assert both resets for at least their minimum length and release them.
#. Raise ``mbist_run`` and keep it high.
#. ``mbist_done`` rises 22,536 ``clk`` edges after the first edge that samples
   ``mbist_run`` high, when the engine was idle and empty. ``mbist_fail`` is
   valid from the same edge. Both stay steady while ``mbist_run`` is high.
#. Optionally read ``MBIST_STATUS`` for the failing macros.
#. Lower ``mbist_run``. Both outputs fall within three ``clk`` edges.
#. Assert the core reset before any video.

``MBIST_STATUS`` reads as follows. ``BUSY`` is set from the edge at which the
sequencer leaves idle until the edge at which the test ends. ``DONE`` is set
at the edge at which the test ends, and stays set after ``mbist_run`` falls.
``FAIL`` bit ``i`` is set when macro ``i`` returned a wrong word, and keeps the
result of the last test. The start of a test and a core reset clear ``DONE``
and ``FAIL``. The control reset leaves the register as it is.

Raising ``mbist_run`` during video stops the input, lets every accepted pixel
leave the engine, and then runs the test:

* ``s_axis_tready`` falls at the edge after the sequencer leaves idle, the
  third edge after the first edge that samples ``mbist_run`` high, whatever
  the input was doing. It stays low until the next core reset. A transfer at
  that edge, with ``s_axis_tready`` still high, is the last one accepted.
* The output keeps to AXI4-Stream. A pixel offered on ``m_axis_`` stays
  offered until it is taken, and every accepted pixel's result leaves as in
  normal operation, under any back-pressure, except a lone even pixel.
* An even-column pixel whose odd partner was not accepted by the stop edge
  is dropped without output, as at an early field mark. It is dropped once
  the input buffer is empty and the engine is not held. A partner accepted
  at the stop edge, or waiting in the input buffer, completes the pair, and
  both pixels give output.
* The test starts only when the input buffer, the geometry unit, both passes
  and the output buffer are empty and no setup is running. No test word
  reaches the output.
* A field left incomplete by the stop does not complete. The video that
  follows the core reset starts with a field mark, as after any core reset.

With an even pixel accepted before the stop, no partner, and the rest of the
engine empty, the test starts one edge later than from an idle engine, and
``mbist_done`` rises 22,537 edges after the first edge that samples
``mbist_run`` high. The specification (Memory self-test, Sequence) gives the
edges.

Lowering ``mbist_run`` before the test has started returns the sequencer to
idle with no test, and the input stays stopped until the next core reset.
``BUSY`` clears at the second edge after the first edge that samples
``mbist_run`` low.

Release 1.4 (``ID`` 0x4D424503) and earlier stop the input differently, and
an integrator who holds both releases must allow for it. There, if the last
accepted pixel is the even pixel of a pair, ``s_axis_tready`` falls only at
the edge after its partner's transfer, and every accepted pixel gives
output. If the partner never comes, the input is never stopped and the test
waits in drain until a core reset, so the sequence above, with its core
reset before the test, is the safe one for both releases.

Once started, the test runs to its end. If ``mbist_run`` falls during the
test, ``mbist_done`` rises at the end as usual, with ``mbist_fail`` valid, and
both fall at the next edge. ``MBIST_STATUS`` keeps ``DONE`` and ``FAIL`` until
the next test or core reset. The specification (Memory self-test, Mode
changes) gives the edges. The test draws about 70 mW of macro power at the
typical corner (integration notes, Memory self-test).

Register access
---------------

The slave accepts a write address and its data together. ``s_axil_awready``
and ``s_axil_wready`` are always equal. They rise at the first ``ctl_clk`` edge
that samples ``s_axil_awvalid`` and ``s_axil_wvalid`` both high with no write
response waiting, and they fall at the next edge, which accepts the write.
``s_axil_arready`` does the same with ``s_axil_arvalid`` and no read response
waiting. ``s_axil_bvalid`` or ``s_axil_rvalid`` rises at the edge that accepts
the request. A master may present the address and the data in different
cycles, and the slave waits for both. At most one write and one read are outstanding.
No further write is accepted until ``s_axil_bvalid`` and ``s_axil_bready`` have
met, and no further read until ``s_axil_rvalid`` and ``s_axil_rready`` have
met. The write and read channels are independent, and a write and a read can be
accepted at the same ``ctl_clk`` edge.

No ready, valid or response depends on an input port in the same cycle, so a
response comes at least one ``ctl_clk`` cycle after its request is accepted. A
valid response keeps ``s_axil_bresp``, or ``s_axil_rdata`` and
``s_axil_rresp``, unchanged until it is taken.

A write takes effect at the ``ctl_clk`` edge that accepts it, and a read
returns the register's value at the edge that accepts it. A read accepted at a
later edge sees the write. The core also changes ``STATUS``,
``COMMIT_PENDING`` and, from release 1.1, ``STALL_COUNT``, as described under
Requests that meet.

Every response is OKAY except in the cases that the register description lists,
which answer SLVERR. A refused write changes nothing. Address bits 1:0 are
decoded, so an address that is not a multiple of 4 is not in the table and
answers SLVERR. Refusal depends on the address alone, except that while a
commit is pending a write to ``CONTROL`` is refused only if it sets ``COMMIT``
(``WSTRB`` bit 0 and ``WDATA`` bit 0 both 1). A write to ``STATUS`` is
accepted, and bit 0 ignores it.

Resets at the ports
-------------------

The specification (Resets) states what each reset clears and its minimum
length. Both reset synchronizers assert and release on their own clocks, so
each reset takes effect, and ends, a fixed number of edges after its pin
changes.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - takes effect at
     - after the pin rises
   * - ``rst_n``
     - the second ``clk`` edge that samples the pin low
     - ``s_axis_tready`` is low on the first three ``clk`` edges that sample
       the pin high, and the first input transfer can take place on the
       fourth.
   * - ``ctl_rst_n``
     - the second ``ctl_clk`` edge that samples the pin low
     - ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low on
       the first three ``ctl_clk`` edges that sample the pin high, and the
       first transfer can take place on the fourth.

After the edge at which the synchronized core reset asserts,
``s_axis_tready`` and ``m_axis_tvalid`` are low. An input transfer at that edge
or at the one before it completes at the port, and its pixel is lost. An output
pixel that has not been taken by that edge is withdrawn.

New in release 1.1. The same edge clears ``STALL_COUNT``, its running count and
its started flag. Where that edge is also a ``ctl_clk`` edge, a read of
``STALL_COUNT`` accepted at it returns the figure from before it. A read
accepted at a later ``ctl_clk`` edge returns 0 until the second mark transfer
after the reset. No stall edge counts while the synchronized core reset is
asserted.

After the edge at which the synchronized control reset asserts,
``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low, and
``s_axil_bvalid`` and ``s_axil_rvalid`` fall, so a response that has not been
taken by that edge is withdrawn. A shadow write accepted at that edge or at the
one before it is undone by the reset. A write that clears ``STATUS`` bits,
accepted at that edge, is lost. One accepted at the edge before is applied. A
field-mark copy at or before that edge
takes a pending commit, including one accepted at the edge before, and a copy
after it does not. The control reset leaves ``STALL_COUNT`` and its running
count as they are (new in release 1.1), so a read after it returns the figure
of the same update as a read before it, unless a mark transfer came between.

A transfer offered in the first cycle in which a ready is high again is
accepted as usual.

Requests that meet
------------------

Every ``ctl_clk`` edge is also a ``clk`` edge, and at every edge both domains
act on the values that their registers held before it. Where two requests can
meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests that meet
     - outcome
   * - A write and a read of one register, accepted at the same ``ctl_clk``
       edge
     - The read returns the value from before the write.
   * - A read of ``STALL_COUNT`` and an update at a mark transfer (new in
       release 1.1)
     - A read accepted at the ``ctl_clk`` edge of the mark transfer returns
       the previous update, both fields. A read accepted at a later
       ``ctl_clk`` edge returns the new update. An update at a ``clk`` edge
       between two ``ctl_clk`` edges is seen by a read accepted at the next
       ``ctl_clk`` edge. ``STALLS`` and ``FIELDS`` always come from the same
       update.
   * - The field-mark sequence and ``STALL_COUNT`` (new in release 1.1)
     - The edge of the mark transfer is not counted. Stall edges while the
       marked pixel waits at the port count in the field that it ends, and
       stall edges after its transfer, while later pixels wait through the
       drain and the setup, count in the field that it starts. In a steady
       stream the marked pixel enters the input buffer at once, so the whole
       sequence counts in the field that it starts. Two mark transfers at
       consecutive edges publish 0.
   * - A write to ``STALL_COUNT`` (new in release 1.1)
     - Refused with SLVERR, as a write to ``ID``. It changes neither field
       nor the running count, whatever it meets.
   * - A write to the shadow set and the copy at a field mark
     - While ``COMMIT_PENDING`` is set at the ``ctl_clk`` edge that accepts
       it, a write to the shadow set or a write of 1 to ``COMMIT`` is refused,
       so the set that the core copies cannot change between commit and copy.
       ``COMMIT_PENDING`` reads 0 from the second ``ctl_clk`` edge after the
       copy, and a write accepted at that edge or later is taken.
   * - A commit and the copy at a field mark
     - The core sees a commit accepted at a ``ctl_clk`` edge from the next
       ``clk`` edge. The copy takes the committed set if ``COMMIT_PENDING`` is
       set at the ``clk`` edge that performs the copy. Otherwise the active set
       stays as it was and the commit waits for the next field mark. At the
       ports, a commit accepted no later than the transfer of the field-mark
       pixel is taken for that field, and one accepted after the field's first
       output pixel is taken at the next field mark. Between the two the order
       is free. For a field that gives no output, the order is free until the
       next field-mark transfer. The fields after it take the committed set
       either way.
   * - A commit during the setup
     - The setup keeps the set that it copied. The commit stays pending and is
       taken at the next field mark.
   * - A commit while the core is in reset
     - The commit is accepted and stays pending, and the core takes it at the
       first field mark after the reset.
   * - A write that clears a ``STATUS`` bit, and the event that sets it
     - The clear reaches the core at the ``clk`` edge after the ``ctl_clk``
       edge that accepts the write. If the event sets the bit at that edge, the
       bit stays set. Events at earlier edges are cleared with it.
       ``LATE_MARK`` is set at the ``clk`` edge at which the geometry unit
       discards the pixel from the head of the input buffer (a discard is
       never held), ``EARLY_MARK`` at the first edge at which the marked pixel
       is at the head during a field, and ``LINE_MARK`` at the edge at which
       the pixel is taken, which a held pipeline delays. With nothing ahead of
       the pixel in the buffer and nothing held, each is the edge after its
       input transfer.
   * - Bank conflicts
     - A conflict in either pass is served in held cycles, in which only the
       scheduler of the bank that raised it moves. The order and content of
       the stream never change. Only the input and the output pause.
   * - Output back-pressure
     - The output buffer fills and holds the pipeline, then the input buffer
       fills and ``s_axis_tready`` falls. No pixel is lost or reordered.
       Back-pressure during the drain lengthens the drain. Back-pressure during
       the setup does not delay the setup, and the output resumes when
       ``m_axis_tready`` rises.
   * - A field mark before the field is complete, or pixels after it without
       one
     - As the specification's Fields section states. Every accepted pixel of an
       unfinished field, except a lone even pixel, leaves before the first
       pixel of the next field.
   * - ``rst_n`` during traffic
     - Every pixel inside the engine is lost, and the engine discards input
       until a field mark. The register file and the AXI4-Lite port carry on.
       From release 1.1 ``STALL_COUNT`` is cleared, and the running count of
       the field in progress is lost (Resets at the ports).
   * - ``ctl_rst_n`` during a field (new in release 1.1)
     - ``STALL_COUNT`` keeps counting, and the figure published at the next
       mark transfer covers the whole field.
   * - A read of ``MBIST_STATUS`` during a test (new in release 1.3)
     - The read is answered at once. It returns ``BUSY`` set and ``DONE``
       clear, and ``FAIL`` bits that a test word has already set. The test
       is not delayed.
   * - A write to ``MBIST_STATUS`` (new in release 1.3)
     - Refused with SLVERR. It changes nothing.
   * - ``mbist_run`` and the input stream (new in release 1.3)
     - The input stops at the edge after the sequencer leaves idle, whatever
       the input was doing. Every accepted pixel but a lone even pixel leaves
       before the test starts (Memory self-test). Release 1.4 stopped at a
       pixel-pair boundary instead.
   * - ``mbist_run`` during a field-mark drain or setup (new in release 1.3)
     - The test waits until the setup has ended and the engine is empty.
   * - ``mbist_run`` falling during a self-test (new in release 1.3)
     - The test runs to its end. ``mbist_done`` is then high for one cycle,
       with ``mbist_fail`` valid, and ``MBIST_STATUS`` keeps the result.
   * - ``rst_n`` during a self-test (new in release 1.3)
     - The test ends without a result, ``mbist_done`` and ``mbist_fail``
       fall, and ``MBIST_STATUS`` reads 0. No macro is enabled from the reset
       until a pixel is taken or a new test starts. ``mbist_run`` is sampled
       through the reset. If it is high at the first ``clk`` edge that samples
       ``rst_n`` high, a new test starts with that edge as ``R``, and
       ``mbist_done`` rises 22,536 edges after it. If it is low there, the
       block stays idle and takes video.
   * - ``ctl_rst_n`` during a self-test (new in release 1.3)
     - The test carries on. ``MBIST_STATUS`` can be read once the control
       reset has ended.
   * - ``ctl_rst_n`` during traffic
     - An AXI4-Lite transfer in progress ends without a response, and a pending
       commit is withdrawn. The video keeps flowing with the active set.
   * - ``rst_n`` during the commit transfer
     - The control domain learns of the copy at the first ``ctl_clk`` edge
       after it, one or two ``clk`` edges later. If the synchronized core
       reset asserts at the copy's edge, or between it and that ``ctl_clk``
       edge, the commit stays pending and is taken at the first field mark after the
       reset, even though the core had already copied it. If it asserts at
       that ``ctl_clk`` edge or later, the commit is spent and the reset clears
       the active set, so ``COMMIT_PENDING`` reads 0 and the following fields
       use the reset values until the next commit.
   * - ``ctl_rst_n`` during the commit transfer
     - A copy at or before the ``ctl_clk`` edge at which the synchronized
       control reset asserts takes the whole committed set, and the reset then
       returns only the shadow set to its reset values. After that edge the
       commit is withdrawn and the active set stays as it was. The active set
       is never a mix of two sets.
   * - ``rst_n`` and ``ctl_rst_n`` together
     - Each has its own effect. Once both synchronized resets have asserted,
       both sets hold their reset values and no commit is pending, whatever
       the order of the two.
