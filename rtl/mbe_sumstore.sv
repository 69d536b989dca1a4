module mbe_sumstore (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        pipe_hold,
  input  logic        read_request,
  input  logic        read_parity,
  input  logic [8:0]  read_column,
  input  logic        r2_valid,
  input  logic        r2_parity,
  input  logic [2:0]  r2_buffer_index,
  output logic [2:0]  buffer_length,
  output logic [2:0]  store_length,
  output logic [51:0] store_sums,
  input  logic        r6_parity,
  input  logic [2:0]  r6_buffer_index,
  output logic [51:0] buffer_sums,
  input  logic        write_request,
  input  logic        write_parity,
  input  logic [8:0]  write_column,
  input  logic [9:0]  write_left,
  input  logic [54:0] write_word,
  input  logic        mbist_test,
  input  logic        mbist_start,
  input  mbe_pkg::mbist_op_t mbist_operation,
  input  mbe_pkg::mbist_op_t mbist_compare,
  output logic [54:0] mbist_word,
  output logic [1:0]  mbist_fail
);

  // word: {length, key, Cr, Cb, luma}, 3 + 4 x 13 bits
  localparam int COLUMNS = mbe_pkg::LMAX;

  logic advance;

  assign advance = ~pipe_hold;

  // the last COLUMNS sums of each line are kept in registers and never
  // written to a macro, so a macro never sees a read and a write together
  logic write_buffered;

  assign write_buffered = (write_left < 10'(COLUMNS));

  logic control_clk;

  mbe_clock_gate u_control_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  // memory test operations, the same for both macros
  logic        test_enable [2];
  logic        test_write [2];
  logic [8:0]  test_address [2];
  logic [63:0] test_data [2];

  // macro input registers
  logic       macro_enable [2];
  logic       macro_write [2];
  logic [8:0] macro_address [2];
  logic       read_done [2];
  logic       read_parity_r2;
  logic       read_parity_r3;
  logic       length_parity_r3;
  logic       buffer_pending;
  logic       buffer_parity;
  logic [2:0] buffer_index;

  always_ff @(posedge control_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < 2; k++) begin
        macro_enable[k] <= 1'b0;
        macro_write[k] <= 1'b0;
        read_done[k] <= 1'b0;
      end
      buffer_pending <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (mbist_test) begin
          macro_enable[k] <= test_enable[k];
          macro_write[k] <= test_write[k];
        end else begin
          macro_enable[k] <= (read_request & (read_parity == 1'(k))) | (write_request & ~write_buffered & (write_parity == 1'(k)));
          macro_write[k] <= write_request & ~write_buffered & (write_parity == 1'(k));
        end
        read_done[k] <= macro_enable[k] & ~macro_write[k];
      end
      buffer_pending <= write_request & write_buffered;
    end
  end

  always_ff @(posedge control_clk) begin
    for (int k = 0; k < 2; k++) begin
      if (mbist_test) begin
        macro_address[k] <= test_address[k];
      end else if (write_request & ~write_buffered & (write_parity == 1'(k))) begin
        macro_address[k] <= write_column;
      end else begin
        macro_address[k] <= read_column;
      end
    end
    buffer_parity <= write_parity;
    buffer_index <= write_left[2:0];
    read_parity_r2 <= read_parity;
    read_parity_r3 <= read_parity_r2;
    length_parity_r3 <= read_parity_r2;
  end

  // macros and capture registers at their pins; the test writes bits 54:0
  // through the running-sum and length registers that drive write_word, and
  // bits 63:55 through a register of its own, which is 0 from reset
  logic [63:55] data_high;
  logic [63:0]  macro_data;
  logic [63:0]  read_data [2];
  logic [54:0]  capture_word [2];
  logic         test_clk;

  mbe_clock_gate u_test_gate (
    .clk(clk),
    .enable(mbist_test),
    .test_enable(scan_en),
    .gated_clk(test_clk)
  );

  always_ff @(posedge test_clk or negedge reset_n) begin
    if (!reset_n) begin
      data_high <= '0;
    end else begin
      data_high <= test_data[0][63:55];
    end
  end

  assign macro_data = {data_high, write_word};
  assign mbist_word = test_data[0][54:0];

  // fail bits of both collars on one gate
  logic fail_clk;

  mbe_clock_gate u_fail_gate (
    .clk(clk),
    .enable(mbist_start | mbist_compare.valid),
    .test_enable(scan_en),
    .gated_clk(fail_clk)
  );

  for (genvar k = 0; k < 2; k++) begin : g_macro
    logic capture_clk;

    mbe_sram_512x64 u_sram (
      .clk(clk),
      .enable(macro_enable[k]),
      .hold(pipe_hold),
      .test_mode(test_mode),
      .write(macro_write[k]),
      .address(macro_address[k]),
      .write_data(macro_data),
      .read_data(read_data[k])
    );

    mbe_clock_gate u_capture_gate (
      .clk(clk),
      .enable(advance & read_done[k]),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    logic [54:0] capture_register;

    always_ff @(posedge capture_clk) begin
      capture_register <= read_data[k][54:0];
    end

    assign capture_word[k] = capture_register;

    // test capture of the bits that the pipeline leaves unread
    logic         high_clk;
    logic [63:55] capture_high;

    mbe_clock_gate u_high_gate (
      .clk(clk),
      .enable(mbist_test & read_done[k]),
      .test_enable(scan_en),
      .gated_clk(high_clk)
    );

    always_ff @(posedge high_clk) begin
      capture_high <= read_data[k][63:55];
    end

    mbe_mbist_collar #(
      .ADDRESS_BITS(9)
    ) u_collar (
      .fail_clk(fail_clk),
      .reset_n(reset_n),
      .start(mbist_start),
      .operation(mbist_operation),
      .compare(mbist_compare),
      .capture({capture_high, capture_register}),
      .enable(test_enable[k]),
      .write(test_write[k]),
      .address(test_address[k]),
      .data(test_data[k]),
      .fail(mbist_fail[k])
    );
  end

  // both macros take the data of the first collar
  logic unused_test_data;

  assign unused_test_data = ^test_data[1];

  // the read parity follows the read, so the word of stage 3 is picked by a
  // register of its own and not by the pixel's line. The length, which starts
  // the address generator's limiter, is picked by a copy of that register, so
  // its select does not wait for the buffers of the 52 sum selects.
  assign store_length = capture_word[length_parity_r3][54:52];
  assign store_sums = capture_word[read_parity_r3][51:0];

  // line end buffers, one per line parity
  logic [54:0] buffer [2][COLUMNS];

  for (genvar p = 0; p < 2; p++) begin : g_parity
    for (genvar i = 0; i < COLUMNS; i++) begin : g_entry
      logic entry_clk;

      mbe_clock_gate u_entry_gate (
        .clk(clk),
        .enable(advance & buffer_pending & (buffer_parity == 1'(p)) & (buffer_index == 3'(i))),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      logic [54:0] entry;

      always_ff @(posedge entry_clk) begin
        entry <= write_word;
      end

      assign buffer[p][i] = entry;
    end
  end

  // buffer reads: the length for the limiter, the sums for the running sums
  logic length_clk;

  mbe_clock_gate u_length_gate (
    .clk(clk),
    .enable(advance & r2_valid),
    .test_enable(scan_en),
    .gated_clk(length_clk)
  );

  logic [54:0] length_word;
  logic [54:0] sums_word;

  always_comb begin
    length_word = buffer[r2_parity][0];
    sums_word = buffer[r6_parity][0];
    for (int i = 1; i < COLUMNS; i++) begin
      if (r2_buffer_index == 3'(i)) begin
        length_word = buffer[r2_parity][i];
      end
      if (r6_buffer_index == 3'(i)) begin
        sums_word = buffer[r6_parity][i];
      end
    end
  end

  always_ff @(posedge length_clk) begin
    buffer_length <= length_word[54:52];
  end

  assign buffer_sums = sums_word[51:0];

  // a macro takes either the read or the write of an edge, never both, and
  // the pipeline makes no access during a memory test
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(mbist_test & (read_request | write_request)))
    else $error("store access of the pipeline during a memory test");

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !($past(advance) && length_parity_r3 !== read_parity_r3))
    else $error("store length select differs from the sums select");

  for (genvar k = 0; k < 2; k++) begin : g_check
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(read_request & (read_parity == 1'(k)) & write_request & ~write_buffered & (write_parity == 1'(k))))
      else $error("store macro asked to read and write together");
  end

endmodule
