Palpable-MBE interface
======================

This is what is seen at the ports and registers of ``mbe``. The function behind
them is defined in the specification.

Ports
-----

=====================  =====  =====  ==========  =======================================
port                   dir    width  clock       use
=====================  =====  =====  ==========  =======================================
``clk``                in     1                  core clock, 100 MHz
``ctl_clk``            in     1                  register clock, 50 MHz, divided from
                                                 ``clk`` outside the block
``rst_n``              in     1      ``clk``     core reset, active low
``ctl_rst_n``          in     1      ``ctl_clk`` register reset, active low
``s_axis_tdata``       in     32     ``clk``     input pixel
``s_axis_tuser``       in     2      ``clk``     bit 0 line mark, bit 1 field mark
``s_axis_tvalid``      in     1      ``clk``
``s_axis_tready``      out    1      ``clk``     register output
``m_axis_tdata``       out    32     ``clk``     output pixel, register output
``m_axis_tuser``       out    2      ``clk``     bit 0 line mark, bit 1 field mark
``m_axis_tvalid``      out    1      ``clk``     register output
``m_axis_tready``      in     1      ``clk``
``s_axil_awaddr``      in     8      ``ctl_clk`` byte address
``s_axil_awvalid``     in     1      ``ctl_clk``
``s_axil_awready``     out    1      ``ctl_clk``
``s_axil_wdata``       in     32     ``ctl_clk``
``s_axil_wstrb``       in     4      ``ctl_clk``
``s_axil_wvalid``      in     1      ``ctl_clk``
``s_axil_wready``      out    1      ``ctl_clk``
``s_axil_bresp``       out    2      ``ctl_clk`` OKAY (0) or SLVERR (2)
``s_axil_bvalid``      out    1      ``ctl_clk``
``s_axil_bready``      in     1      ``ctl_clk``
``s_axil_araddr``      in     8      ``ctl_clk`` byte address
``s_axil_arvalid``     in     1      ``ctl_clk``
``s_axil_arready``     out    1      ``ctl_clk``
``s_axil_rdata``       out    32     ``ctl_clk``
``s_axil_rresp``       out    2      ``ctl_clk`` OKAY (0) or SLVERR (2)
``s_axil_rvalid``      out    1      ``ctl_clk``
``s_axil_rready``      in     1      ``ctl_clk``
``scan_en``            in     1                  scan shift enable, 0 in operation
``test_mode``          in     1                  test mode, 0 in operation
``scan_in``            in     8                  scan chain inputs
``scan_out``           out    8                  scan chain outputs
=====================  =====  =====  ==========  =======================================

Both streams follow AXI4-Stream: a transfer takes place on a rising edge of
``clk`` where TVALID and TREADY are both high, and a source never withdraws
TVALID or changes TDATA and TUSER before its transfer. ``s_axis_tready`` may
be high while ``s_axis_tvalid`` is low. The register port follows AXI4-Lite
without ``AWPROT`` and ``ARPROT``.

Registers
---------

Addresses are byte addresses of 32-bit registers. Bits not listed read 0 and
ignore writes. A write changes only the bytes whose ``WSTRB`` bit is set.

=======  ================  ======  ==========  ================================================
address  name              access  reset       content
=======  ================  ======  ==========  ================================================
0x00     ``ID``            RO      0x4D424501  block identifier and version
0x04     ``CONTROL``       RW      0           bit 0 ``COMMIT``: write 1 to commit the shadow
                                               set; reads 1 while the commit is pending
0x08     ``STATUS``        RO/W1C  0           bit 0 ``COMMIT_PENDING`` (RO), bit 1
                                               ``LATE_MARK``, bit 2 ``EARLY_MARK``, bit 3
                                               ``LINE_MARK`` (sticky, write 1 to clear)
0x0C     ``IMAGE_WIDTH``   RW      1920        bits 11:0, image width ``Wi``; bit 0 reads 0
0x10     ``FIELD_HEIGHT``  RW      540         bits 10:0, field height ``H``
0x14     ``SHUTTER``       RW      256         bits 8:0, shutter fraction in units of 1/256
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
A read or write of an address that is not in the table, and a write to ``ID``,
answers SLVERR. Such a read returns 0.
