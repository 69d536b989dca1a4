Palpable-MBE design review
==========================

The plan was reviewed against the requirements before design work began. Each
finding is a concrete case, worked step by step through the plan, in which the
plan fails. Every finding was fixed in the plan. R1 to R13 are the findings of
that review, and C1 to C5 are further failing cases that the specification
takes in. Later work that changes the architecture gets the same review and
adds its rows here. K1 to K7 are the failing cases of a plain design of the
``STALL_COUNT`` register added in release 1.1, each fixed in its
specification (interface description, Stall count) and RTL. P1 to P3 are the
findings on the power recovery of release 1.2, each fixed in its plan. M1 to
M4 are the findings on the memory self-test and the decap of release 1.3,
each fixed in its plan. S1 to S5 are the findings on the spare cells, the
``ctl_clk`` window and the memory self-test across mode changes of release
1.4, each fixed in its plan, S4 also in the specification (Memory self-test,
Mode changes). E1 to E3 are the findings on the metal-only change of release
1.5, each fixed in its plan, E1 also in the specification (Memory self-test,
Sequence). G1 to G3 are the findings on the spare flops' gated branch of
release 1.6. H1 and H2 are the findings on the 125 MHz speed grade of release
1.7, and H3 to H5 its minor notes, each fixed in its plan. J1 to J4 are the
findings on the balanced clock trees of release 1.8, and J5 and J6 its minor
notes, each fixed in its plan. The findings on the compact derivative of
release 1.9 are numbered K1 to K5 by their own review and stand in a table
of their own at the end (Compact derivative), apart from the stall count's
K1 to K7.

Bench runs are named by their test name. Every check named in the table
passes at commit 22a8caa: the twelve bench runs, the four-state reset
simulation (``make xcheck``), the clock-tree record (``runs/cts-sram-clock.rst``,
all 576 SRAM inputs meet hold at both corners) and the hold-enable report
(``pipe_hold`` 4 buffer levels deep after routing, +3.61 ns, in
``runs/route-main.rst``). K1 to K7 are covered by the bench of release 1.1,
which release 1.2 keeps unchanged, by the unit bench of the counter
(``make stall-count-test``) and by the sign-off run ``eco1-r1`` of the
release 1.1 layout (``runs/eco-1.rst``). P1 to P3 are covered by the sign-off
runs of release 1.2 and its power record (``runs/power-1.rst``). M1 to M4
are covered by sign-off run ``s1`` of the release 1.3 layout, by
``make mbist-faults`` and by the decap report (``runs/mbist-1.rst``,
``runs/decap-1.rst``). S1 to S5 are covered by the sign-off run of the
release 1.4 layout, the spare report, the scan flush and the floorplan check
on it, the sign-off run of the trial metal-only change
(``runs/metal-eco-1.rst``) and the bench runs ``resets``, ``registers`` and
``fieldmarks``, which pass in ``make sim`` and in the bench check of
sign-off. E1 to E3 are covered by the release 1.5 bench, run once on the
release 1.4 RTL, where six of its twelve runs fail, and then on the patched
RTL and both netlists, by the scratch sign-offs of the edit file and by the
sign-off of the change's configuration (``runs/eco2-1.rst``, Verification,
Release 1.5). The minor notes of that review are met by the identifier
patched in the model and in all three benches, the planted self-test faults
run on the changed netlist, the digest check of the rebuilt release 1.4
layout before the edits (``make eco2-base-check``, kept at commit 316e2d4),
and a ceiling of 30 rerouted nets for the 22 that the edit file touches.

G1 to G3 are the findings on the release 1.6 plan, which folds release 1.5
into the RTL and puts the spare flops on a gated branch, each fixed in its
plan. They are covered by the trial of the gated branch through the clock
tree and its early sign-off (``runs/gates-1.rst``), the spare report and its
bad input, the power report's spare line and the count-based energy report
on the release layout, and the scratch metal change that opens one group
(``runs/metal-eco-16.rst``). The minor notes of that review are met by the
two energy goals, both derived from the same 3,994 nJ difference, the
enable register exempted by name in the spare report, and the spare line,
which counts the spare cells and the clock buffers that clock them alone.

J1 to J6 are covered on flow run ``m13`` of release 1.8 and its sign-off runs
in both grades, against release 1.7's run ``m3``: the branch table, the SRAM
lead table, the setup list and its compare, and the hold list, each taken
before and after with the sign-off parasitics of the 8 ns run
(``runs/trees-1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - check
   * - R1
     - A held cycle lets the SRAM read again over the word in flight, so that
       word is lost and the running sum keeps the error. A held second access
       of a bank conflict repeats forever.
     - high
     - The macro enable is gated by ``pipe_hold`` at each macro, except for
       the conflict's second access. A disabled macro keeps its output.
     - ``stalls``, ``stalls +seed=2``
   * - R2
     - Two tails in one bank are read in consecutive cycles into one capture
       register, so the first word is overwritten before the sums take both.
     - high
     - A read slot behind each capture register, owned by the bank scheduler
       and not held by ``pipe_hold``.
     - ``lengths``, ``workload``
   * - R3
     - A shallow direction that rises to the right, such as motion (4, -1),
       has no walk through pixels that have already arrived.
     - high
     - Mapped to the nearer of horizontal and the rising diagonal, a
       limitation stated in the specification (Direction).
     - ``rising``
   * - R4
     - An empty input held the pipeline, so a field's last pixels waited
       through blanking and were finished with the next field's parameters,
       or never left.
     - high
     - A valid bit in every stage, so bubbles move on. At a field mark the
       input waits for the pipeline to drain.
     - ``fieldmarks``, ``stalls``
   * - R5
     - The first reads of a line meet the running-sum bank that still takes
       the last writes of the previous line.
     - medium
     - The last sums of each line are served from a register buffer (C5).
     - ``linestart``
   * - R6
     - On a horizontal walk with L = 1 the tail of an odd pixel is its even
       partner, whose word is written in the same cycle, so the read returns
       the line eight above.
     - high
     - Tails in the current line come from an eight-pixel shift register. No
       read passes a queued write to the same word.
     - ``lengths``, ``octants``
   * - R7
     - An x-major walk alternates Cb and Cr at each step, so a single chroma
       sum mixes them.
     - medium
     - Every pixel carries a Cb and a Cr sum from its co-sited pair, and the
       normalizer takes the sum of the pixel's own phase.
     - ``chroma``
   * - R8
     - The first line of a stripe read unwritten running-sum words, TUSER
       marks could not tell the first line of a stripe from a further line of
       the stripe before, and the
       last stripe of a 1280-pixel line was taken as a full stripe.
     - high
     - A predecessor outside the stripe counts as S = 0 and L = 0. Stripes are
       counted from the image width and field height registers, and every
       output line has the stripe's useful width.
     - four-state reset simulation, ``edges``
   * - R9
     - ``ctl_rst_n`` falling just before the copy edge resets part of the
       active set inside its setup window, which no timing check sees.
     - medium
     - Each reset synchronizer asserts and releases on its own clock, both
       clocks run during a reset, and no commit is taken while the control
       domain is in reset.
     - ``resets``
   * - R10
     - SRAM address and data inputs need about 1.0 ns of hold at the slow
       corner against 0.4 ns of clock to output, on 500 to 1,000 pins.
     - medium
     - The SRAM clock pins hang earlier in the clock tree, and the hold
       buffers for the rest are counted in the channel area.
     - ``runs/cts-sram-clock.rst``
   * - R11
     - The hold enable ran from one pass's scheduler to a north OR and back to
       the far running-sum channel, about 3.5 mm, and the budget had no line
       for the conflict leg.
     - medium
     - The OR sits at the die centre with local copies of the output-full and
       setup flags, and the budget counts both legs.
     - ``pipe_hold`` report at every placement and routing run (``runs/place-main.rst``, ``runs/route-main.rst``), and the hand-off report of the release layout in both modes at the slow corner: 3 buffer levels, +3.910 ns in ``func`` and +33.910 ns in ``shift`` (integration notes, Hand-off report; ``runs/signoff-3.rst``)
   * - R12
     - The block's IR drop adds to the chip grid's, so a block that uses its
       whole limit leaves the chip none.
     - low
     - None to the limit. The drop is measured from an assumed chip TopMetal2
       pitch, and the integration notes state the pitch and the measured drop.
     - integration notes (Power grid)
   * - R13
     - The throughput floor of 660 pixels per 1,000 cycles was below the
       1080i60 load.
     - low
     - The floor is the 1080i60 load rounded up, measured over whole fields
       with setup and drain in the direction with the most bank conflicts
       (specification, Throughput).
     - ``workload``, on the pan field after its power window, projected to
       the 1080i60 field: 670; ``make throughput-field`` on the whole field
       (``runs/throughput-1.rst``)
   * - C1
     - With slope 1/2 and L = 3, three steps back is (x-3, y-1) at odd x but
       (x-3, y-2) at even x. One tail offset per L subtracts a pixel that was
       never added, and the error stays in the running sum.
     - high
     - Tail offsets follow the walk's phase at the absolute coordinate
       (specification, Walk).
     - ``octants``, ``edges``
   * - C2
     - When output back-pressure delays the drain, host writes made after a
       commit are mixed into the set that the core copies.
     - high
     - ``COMMIT`` reads 1 while pending, and shadow writes and further
       commits answer SLVERR.
     - ``registers``
   * - C3
     - The field-mark drain, as a term of ``pipe_hold``, froze the pipeline
       that it waited to drain, so the channel hung with back-to-back fields
       or an output stalled in blanking.
     - high
     - The drain blocks only the input. The setup holds the pipeline only
       once every valid bit is clear.
     - ``fieldmarks``, ``stalls``
   * - C4
     - An even pixel needs the Cr of its odd partner, which has not arrived
       when a bubble follows it.
     - high
     - At each pass input an even pixel waits for its partner. Line widths are
       even, and a lone even pixel at an early field mark is dropped.
     - ``chroma``, ``fieldmarks``
   * - C5
     - The single-port running-sum store is read and written in one bank at
       each line change, where the last sums of a line meet the first reads of
       the next.
     - high
     - The last sums of each line stay in a register buffer and are read from
       there.
     - ``linestart``
   * - K1
     - A read mixes two updates. If ``FIELDS`` loads one edge after
       ``STALLS``, or the read samples the two fields at different edges, a
       read at the update edge returns the new field number with the old
       count.
     - high
     - Both fields load at the edge of the mark transfer behind one clock
       gate, and one ``ctl_clk`` edge captures both. A read accepted at that
       edge returns the previous update.
     - ``registers``
   * - K2
     - The figure includes the edge of the mark transfer, or stops when the
       marked pixel arrives and loses the drain and setup. With the input
       always valid the figure is then off by one edge, or by the whole
       field-mark sequence.
     - high
     - A field runs from one mark transfer to the next. Only stall edges
       strictly between the two count, and the mark transfer clears the
       count without adding to it.
     - ``fieldmarks``, ``stalls``
   * - K3
     - The first mark after a core reset publishes the stall edges of the
       discard period as field 1, which the host cannot tell from a real
       field.
     - medium
     - A started flag. The first mark transfer after a core reset only
       starts the count, and both fields read 0 until the second.
     - ``resets``
   * - K4
     - A register on ``ctl_clk`` or on the control reset is cleared by
       ``ctl_rst_n``, so a reset of the register port loses a field's figure
       and renumbers the fields.
     - medium
     - The count and both fields are on ``clk`` and cleared by the
       synchronized core reset alone.
     - ``resets``
   * - K5
     - A write to 0x18 is accepted with OKAY, or clears the count, so a
       stray host write corrupts a field's figure.
     - low
     - 0x18 is decoded for reads only. A write answers SLVERR, as one to
       ``ID``, and changes nothing.
     - ``registers``
   * - K6
     - Saturation at 0xFFFFFF needs 16,777,215 stall edges in one field,
       beyond every bench run, so a count that wraps passes the bench.
     - medium
     - The counter has a width parameter, and its saturation is checked by a
       unit test of the counter at a small width.
     - ``make stall-count-test`` (width 4, saturation at 15, and its planted
       fault ``stall-count-test-bad``); no bench run reaches it
   * - K7
     - The ports arrive 4.5 ns into the period. A 24-bit increment and its
       saturation after the port miss the period, and registering the port
       first moves every update one edge late, so a read at the edge after
       the mark returns the old figure.
     - medium
     - The increment and the saturation test come from registers. The ports
       reach only the two gate enables and the clear of the count, at the
       edge of the mark transfer itself.
     - ``registers``; sign-off ``eco1-r1``, setup +0.880 ns at the slow
       corner on the gate enable of the running count
       (check ``slack``)
   * - P1
     - The workload window holds whole fields with the input always valid,
       so mean power follows throughput as well as energy. A change that adds
       held cycles reaches 61.0 mW at about 681 pixels per 1,000 cycles with
       no energy saved, and one that removes conflicts raises the figure.
     - high
     - The target is ``workload_energy_nj``, at most 94% of release 1.1's
       43,905 nJ. Every power figure is given with its window length and
       the window's throughput, which stays at least 726.
     - sign-off ``goals`` (``workload_energy_nj``) and the bench's floor on
       the window's fields (``bench_workload_pixels_per_kcycle``) on the
       release run
   * - P2
     - ``ctl_clk`` registers are clocked 0.396 ns before ``clk`` at the fast
       corner. Balancing the two trees delays ``ctl_clk`` by that much, so a
       chip inside the published window fails hold, and moving only the
       crossing registers moves ``s_axil_rdata`` about 1 ns from the other
       AXI4-Lite port registers against the 0.5 ns port-skew bound.
     - high
     - Dropped. ``ctl_clk`` keeps its tree, built with the arguments of
       release 1.1, and only the ``clk`` leaves are sized after the tree.
       The integration notes restate the window from the release run.
     - sign-off ``clocks`` and hold at the fast corner on the release run;
       ``make reports`` (``clocks.txt``)
   * - P3
     - Two tails of one pixel in one history word are already served by one
       read, and writes take about 19.5 of the 33.17 mW of the SRAMs, so the
       memory item counted a saving already made.
     - low
     - The item is sized from per-macro read counts of the workload before
       design work. A mutant that reads a repeated word again leaves the
       output exact, so such survivors are listed with their reason and
       further draws are run on the new code.
     - ``make sram-counts`` in the power record (``runs/power-1.rst``);
       mutant draws in ``runs/mutants-12.rst``
   * - M1
     - An open or a stuck-at on A_ADDR[9] of a history bank, between its
       input register and the macro. Scan cannot see it, because
       ``test_mode`` disables every macro, and a test through the macro's
       BIST port cannot either, because A_BIST_EN replaces every functional
       input inside the macro. The part passes both and aliases history
       lines in video.
     - high
     - The self-test runs through the functional port. A collar drives the D
       inputs of the existing SRAM input registers through a multiplexer,
       so the macro pins stay register-driven. The BIST ports stay tied off.
     - ``make mbist-faults`` (an open address pin among the planted faults)
   * - M2
     - A mutant that ties a collar's compare to 0, or an address counter that
       stops at 511, passes a clean test run. The sign-off bench has twelve
       runs at most, no reach into the design and a watchdog shorter than a
       test with planted faults.
     - high
     - One clean test is folded into an existing bench run, with
       ``mbist_done`` checked on its exact edge and ``MBIST_STATUS`` read.
       Faults are planted by an own check with the project's own SRAM model.
       Fail-path survivors are listed and shown to fail that check.
     - bench run ``registers`` on RTL and netlists; ``make mbist-faults`` and
       ``make mbist-faults-bad``; the mutant record
   * - M3
     - Decap placed before routing takes the sites of the hold repair after
       routing. Decap and fillers are both spacer cells, so the repair finds
       no sites in the channels, which hold the SRAM input paths, or removes
       decap with no report.
     - high
     - Decap is kept out of the SRAM channels and the rows at the macro pins,
       and a share of every region stays free for the repair. The count and
       capacitance come from the final layout.
     - hold at both corners and ``make decap-report`` on the release run
   * - M4
     - ``mbist_run`` rises while the output buffer holds a pixel with
       ``m_axis_tvalid`` high and ``m_axis_tready`` low. Dropping
       ``m_axis_tvalid`` breaks AXI4-Stream, and draining sends pixels whose
       history reads returned test data.
     - high
     - The sequencer starts only when both passes and both buffers are
       empty. It stops the input at a pixel-pair boundary, as a field-mark
       drain does, and keeps it stopped until the next core reset.
     - bench runs ``stalls`` and ``stalls +seed=2`` (a test requested in
       mid-line under output back-pressure); ``fieldmarks`` (a test requested
       during a field-mark drain)
   * - S1
     - Two scan flops a cluster with every input tied and no chain. The
       floorplan check counts every scan flop against chain coverage and the
       scan flush fails on flops that no chain reaches, and a later change
       that puts a spare flop into the function leaves a register on no
       chain.
     - high
     - One spare flop a cluster, inserted before the scan stitch, clocked,
       reset and scan-enabled like every other ``clk`` flop and stitched by
       location with the chains kept balanced. Only its D is tied.
     - ``make check-floorplan``, ``make scan-flush`` and ``make
       spare-report`` on the release layout, which count the spare flops on
       the chains
   * - S2
     - A spare flop with its clock tied is an unclocked register, which the
       flow check, the early run and sign-off's ``constrained`` check fail,
       and joining it to a clock later by metal puts a ninth sink on a leaf
       built for eight, most of them gated.
     - high
     - The spare flop is a sink of the ungated ``clk`` tree and is not
       ``dont_touch``. Its clock power is a line of the power class table.
     - sign-off ``constrained`` and ``clocks`` on the release run; ``make
       power-report``
   * - S3
     - A trial change that wires a spare into a next-state path without a
       patched RTL fails ``equiv``, ``rtl``, the bench and the netlist
       simulations by construction, so only ``frozen`` and timing judge it,
       and the other checks first meet the spares at a real change.
     - high
     - The trial keeps the function (a spare inverter pair in a register's D
       net, the spare flop as a clone of an ungated register taking half of
       its loads), by metal alone, and runs the whole sign-off with the base
       layers, pins and outline frozen, and the own checks on its layout.
     - ``make metal-eco`` and its sign-off run, recorded in
       ``runs/metal-eco-1.rst``
   * - S4
     - A core reset during the test with ``mbist_run`` still high starts a
       new test, so a case that expects idle and video after the reset fails,
       or passes only by a change to the frozen RTL.
     - medium
     - Two cases. With ``mbist_run`` lowered no later than the release of
       ``rst_n`` the block stays idle, no macro is enabled and the next video
       is exact. With it held high a new test counts ``R`` from the first
       edge that samples ``rst_n`` high and ends on its edge.
     - bench run ``resets`` (both cases, and a control reset during a test);
       ``registers`` and ``fieldmarks`` (``mbist_run`` falling during the
       test and in the drain); A_MEN in ``make sim`` alone
   * - S5
     - The 0.6 ns setup uncertainty between the clocks allows for the
       divider's jitter. Relabelling it as the core clock's 0.3 ns plus the
       window lets a ``ctl_clk`` that is 0.30 ns late use up the jitter
       allowance on ``ctl_clk`` to ``clk`` paths.
     - medium
     - Setup uncertainty 0.9 ns and hold uncertainty 0.35 ns between the
       clocks, both ways, in both modes.
     - sign-off ``slack`` on the release run; the crossing table of the
       integration notes at three corners (``make reports``)
   * - E1
     - An even pixel (column 200) is accepted, the source stops, and
       ``mbist_run`` rises. With the pair-boundary term tied off the input
       stops at ``R + 3``, but the even pixel waits in the geometry unit's
       pair stage, which moves only on a further accepted pixel and counts as
       busy, so the test still never starts. Clearing the flag on the stop
       alone drops an odd partner accepted at ``R + 3``, and folding the stop
       into the drain decode starts a pending setup.
     - high
     - The pair flag is cleared once the input is stopped and the input
       buffer is empty, by a term of its own in the flag's next value (two
       inverters and an ``o21ai`` of cluster 73).
     - ``fieldmarks`` (no partner, start at ``R + 5``; an early field mark
       at the stop edge, start at ``R + 50``), ``chroma`` (partner and even
       pixel taken at the stop edge), ``stalls +seed=2`` (partner in the
       input buffer under back-pressure), on RTL and both netlists
   * - E2
     - An ``ID`` read gives 0x4D424504 on the changed netlist, but a stage
       that copies the release 1.4 synthesis as the comparison netlist, under
       the release 1.4 design file, fails ``equiv`` on ``s_axil_rdata[2:0]``
       and the stop logic, and the patched bench's ``ID`` read fails on that
       netlist. Synthesis of the patched RTL drops the input parity
       register, which the layout keeps clocked and live.
     - high
     - ``make eco2-source`` applies the patches of ``eco/`` to a copy with
       its own design file, and ``make eco2-synth`` synthesizes it with the
       release 1.4 script as the comparison netlist. The parity register is
       made constant by its D tied to the ``tielo`` of cluster 82; tying its
       clock gate's enable low, as planned, left the scan data pin behind it
       unconstrained in the first scratch sign-off.
     - scratch sign-offs ``eco2-scratch`` and ``eco2-scratch3``; ``equiv``
       and ``rtl`` on the change's configuration
   * - E3
     - ``stalls +seed=2`` holds the output from pixel 713 with an even pixel
       waiting. Release 1.4 stops after 716 accepted pixels and release 1.5
       after 715, and the bench's monitors report that the input did not
       stop at a pixel pair, an even column last and a missing output word,
       so the bench, ``gatesim`` and the mutant check fail.
     - high
     - The bench patch states the release 1.5 stop (``R + 3`` in every case,
       no output for a lone even pixel) in the monitors and drain checks,
       and that run becomes a release 1.5 case.
     - the patched bench on the release 1.4 RTL (``registers``,
       ``fieldmarks``, ``chroma``, ``stalls +seed=2``, ``stalls`` and
       ``resets`` fail), then on the patched RTL, the synthesized copy and
       the changed layout; mutant draw 27 of 30, 20 of 20
   * - G1
     - The gated branch is tried through global placement, but the spare
       cells are inserted after it and the scan stitch and the clock tree
       come later still. The trial database holds no spare gate, enable
       register or spare flop, so an unclocked register or an unconstrained
       scan data pin cannot show there, and the first run that could fail is
       the release build.
     - high
     - The trial runs through spare insertion, the stitch and the clock tree,
       and the early sign-off with its ``constrained`` check in both modes is
       taken on that database.
     - trial ``g1`` (early sign-off: no register clocked in no mode, no
       unconstrained endpoint in either mode); spare line on the routed run
       ``g2``, since sign-off's power check needs routed nets
   * - G2
     - The fallback of one spare flop for every fourth cluster puts 40 flops
       on the ungated tree, 0.299 mW, above the spare line's cap, and leaves
       the count-based energy 2 nJ under the goal before any trunk. The spare
       report as written fails on every one of those flops.
     - high
     - The fallback is one flop for every eighth cluster (20 flops), and the
       report would expect exactly those on the ungated tree. The gated
       branch passed its trial, so the fallback was not built.
     - spare report on the release layout (every spare flop behind a spare
       gate, the enable register exempted by name) and its bad input, which
       plants a spare flop on the ungated tree
   * - G3
     - At the first cap the count-based energy is 41,235 nJ. Opening one gate
       of a 20-flop group by metal adds about 101 nJ (41,336 nJ), and moving
       the flop's clock pin to a nearby leaf puts a ninth pin on a full leaf.
     - high
     - Groups of at most ten flops, the spare line capped at 0.15 mW, both
       energy goals 70 nJ inside the goal, and a scratch metal change on the
       release layout that opens one group and takes one of its flops into
       service, judged with the power check.
     - ``make power-report`` (spare line, bar 0.15 mW) and ``make
       energy-counts`` (bar 41,200 nJ) with their bad inputs; sign-off goal
       of 37,200 nJ; the scratch change's record
   * - H1
     - The running-sum fix formed the new sample less its tails one stage
       ahead of the loop. Read as a new register, that is one more cycle in
       each pass, two in the block, which moves the first output of each
       line, the field-mark drain and the self-test start by two edges that
       the locked bench checks, and leaves the throughput goal no room.
     - high
     - No stage is added. The tails in the current line are subtracted in
       stage 6, the stage that loads the running-sum inputs, and the word
       tails, which exist only from the capture at the end of stage 6, enter
       the loop's one add. RTL assertions check the line register that the
       early subtraction relies on. The copy and the setup keep their cycles
       as well.
     - the twelve bench runs in both grades on RTL and netlists (``bench``
       and ``gatesim`` of both configurations), 67,689 workload cycles in both
       grades as in release 1.6; the loop class before and after
       (``runs/trial-125.rst``, ``runs/grade125-1.rst``)
   * - H2
     - Both energy targets were set at the goal of 41,270 nJ. Sign-off's
       figure and the count-based one differ by a fixed 3,994 nJ, so that
       gave the count-based figure 45,264 nJ and took away release 1.6's
       70 nJ of room for one opened spare group.
     - high
     - Release 1.6's targets stand in both grades: 37,200 nJ by sign-off and
       41,200 nJ with the access counts. The trial's power class table is
       taken before the RTL changes, and each change has its own energy line.
     - goal ``workload_energy_nj`` at most 37,200 in both configurations;
       ``make energy-counts`` on each grade's sign-off run (bar 41,200 nJ);
       trial power table in ``runs/trial-125.rst``
   * - H3
     - The read-path budget was taken from the Liberty's smallest slew and
       load and a 0.15 ns flop setup. The measured access of 7.3 to 7.4 ns
       and about 0.3 ns of setup leave +0.34 ns at 8 ns, and a longer macro
       clock lead would cost ``pipe_hold`` its margin at the SRAM enables.
     - minor
     - The macro clock lead of release 1.6 is kept, and the hand-off report
       gives ``pipe_hold`` at its ``A_MEN`` endpoints.
     - history class of the path classes; row ``pipe_hold_men`` of ``make
       reports`` in both grades
   * - H4
     - Differences registered on the ``clk`` side would keep the six
       subtractors on the crossing.
     - minor
     - The differences are registered on the ``ctl_clk`` side, at the edge
       after each transform write, and an RTL assertion checks at every copy
       that they are current less previous of the committed set.
     - the assertion in the bench runs, and ``make copy-assert-bad`` (a stale
       difference makes it fire); copy class of the path classes
   * - H5
     - Port delays scaled with the period would move 0.9 to 2.2 ns of budget
       onto the chip's neighbours.
     - minor
     - Grade 125 keeps the specification's port delays, and the block takes
       the whole of the shorter period inside.
     - ``sdc`` and port budget checks of ``signoff/mbe125.toml``
   * - J1
     - A target of at most 1,000 hold buffers assumed that balancing takes
       the whole ``ctl_clk`` to ``clk`` repair away. Only the 0.26 ns offset
       at the fast corner goes, the window's 0.35 ns stays, and the
       ``clk`` to ``ctl_clk`` paths, whose late margin rests on the offset,
       take new repair.
     - high
     - The hold endpoints that repair touched are listed by cause with their
       cells before and after, the target is fewer hold buffers than release
       1.7 with each cause counted, and both window margins are reported.
     - ``make hold-list`` on runs ``m3`` and ``m13`` (``runs/trees-1.rst``);
       ``make reports`` for the window margins
   * - J2
     - With the latest register held and the spread at 0.25 ns, the early
       branches and ``ctl_clk`` take delay, and one cell ahead of a gate
       costs about 4.2 nJ, so release 1.7's own energy left no room.
     - high
     - At most 36,700 nJ in each grade, every added clock cell listed with
       its cost, taps and places before cells, and no cell ahead of a gate.
     - sign-off power of both configurations on run ``m13``; the added cells
       with their energy in ``runs/trees-1.rst``
   * - J3
     - Held against the tree's mean, a macro clock balanced with the new
       mean loses lead over its own capture registers, about 0.045 ns of
       history read slack and the input hold of the same macro.
     - high
     - Each macro's lead is taken against its own capture and input
       registers and kept at least at release 1.7's, and the macro clocks are
       hung once against the registers they will have after the balance.
     - ``make sram-leads`` on runs ``m3`` and ``m13``; history class of
       ``make path-classes``
   * - J4
     - Moving the earliest branch later takes slack from paths that start on
       it; a near-critical path into a branch that stays would lose up to
       0.24 ns.
     - high
     - Every setup path within 0.24 ns of the worst at 8 ns is listed with
       its launch and capture branch before the change and compared after;
       the setup target stays +0.319 ns.
     - ``make setup-list`` on ``m3`` and ``make setup-list-compare`` on
       ``m13``; slack check of ``signoff/mbe125.toml``
   * - J5
     - A delay at the ``ctl_clk`` root sized for the slow corner leaves an
       offset at the fast corner that follows the cells' ratio between the
       corners.
     - minor
     - The root cells are chosen at both corners in one step.
     - ``make branch-table`` (offset at both corners) on run ``m13``
   * - J6
     - The spare gates were counted among the RTL's gates, and a gate split
       would change the RTL that sign-off compares.
     - minor
     - The branch table counts the spare gates apart, no gate is split, and
       the spare groups keep their flops.
     - ``make branch-table``; ``make spare-report`` and its bad input


Compact derivative
------------------

The plan for the compact derivative of release 1.9 was reviewed between the
outline arithmetic and the towers, across the flow scripts that both
products share, in the clock method on a new placement, and against the
targets and their judges. K1 to K5 below are that review's findings, each
fixed in the plan. Its minor notes are met by the SRAM lead floors derived
from each macro's own input hold (``make sram-lead-floors``), the views named
by product with the integration notes' warning that the two sets describe
one cell name, and ``make signoff`` running the three configurations side by
side on five jobs each.

K1 to K5 are covered on the derivative's flow run ``p3`` and its sign-off
run ``p3-record`` (``signoff/mbe_compact.toml``), the clean-checkout
``make signoff`` of release 1.9 (``runs/signoff-12.rst``) and CI
(``runs/compact-1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - check
   * - K1
     - At 70% the core is 3,567,617 um2. An aspect of 2.0 gives 353 rows,
       52.9 um above the tower stack, and the floorplan script and its check
       stop below a 100 um north band; an aspect of 1.8 gives a die aspect
       below the check's own 1.8.
     - high
     - The height comes from the towers and a band of at least 100 um (368
       rows), the width from the 70% area, die 2,583.84 x 1,413.72 um,
       aspect 1.83.
     - floorplan report and ``make check-floorplan`` of the derivative;
       ``die_area_um2`` goal of ``signoff/mbe_compact.toml``
   * - K2
     - The script derived the core from the netlist and then checked that
       the same netlist filled it, which always passes, and a ceiling of
       3,700,000 um2 let a 67% fill pass too.
     - high
     - The outline is a constant of the derivative, the guard judges later
       netlists against it at 67 to 73%, and the specification's limits
       hold a window of 3,640,000 to 3,665,000 um2.
     - ``die_area_um2`` goal; ``make floorplan-guard-bad`` (73.7% stopped)
   * - K3
     - The shared scripts carried release 1.8's numbers, so every edit for
       the derivative moved release 1.8, and nothing judged release 1.8's
       layout unchanged.
     - high
     - Each product's numbers stand in its settings file, release 1.8's at
       their old values; CI places and checks both, each with the early
       sign-off; release 1.8's placed and final DEF are held to run
       ``m13``'s digests.
     - ``make def-compare`` in CI (placed) and in ``make signoff`` (final),
       ``make def-compare-bad``; the tree step of release 1.8 rebuilt on
       run ``m13``'s placement
   * - K4
     - A new placement had no corrections, the first run would take run
       ``m12``'s for every shared gate name, a bar of 0.03 ns a branch let
       edge branches move far apart, and the spread and offset reports
       passed whatever they showed.
     - high
     - The derivative has its own corrections, explicitly empty in its first
       run; the tree step stops on names that do not match; convergence is
       0.025 ns a branch; the spread fails above 0.25 ns and the offset
       outside 0.10 ns.
     - ``make corrections-compare`` on ``p3``; ``make corrections-check``
       and its bad files; ``make clock-spread`` and ``make branch-table``
       with their bad inputs
   * - K5
     - Moving the relays from their taps gained 0.17% of a 3% drop, and any
       wire between a relay and its trunk buffer loads a first-level trunk
       net, which slowed every branch below by about 0.05 ns in release
       1.8's runs.
     - high
     - The relays stay beside their taps in both products, and the record
       names the worst IR node.
     - IR check of ``signoff/mbe_compact.toml`` on ``p3``
