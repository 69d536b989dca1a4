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
  input  logic [54:0] write_word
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

  // macro input registers
  logic       macro_enable [2];
  logic       macro_write [2];
  logic [8:0] macro_address [2];
  logic       read_done [2];
  logic       read_parity_r2;
  logic       read_parity_r3;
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
        macro_enable[k] <= (read_request & (read_parity == 1'(k))) | (write_request & ~write_buffered & (write_parity == 1'(k)));
        macro_write[k] <= write_request & ~write_buffered & (write_parity == 1'(k));
        read_done[k] <= macro_enable[k] & ~macro_write[k];
      end
      buffer_pending <= write_request & write_buffered;
    end
  end

  always_ff @(posedge control_clk) begin
    for (int k = 0; k < 2; k++) begin
      if (write_request & ~write_buffered & (write_parity == 1'(k))) begin
        macro_address[k] <= write_column;
      end else begin
        macro_address[k] <= read_column;
      end
    end
    buffer_parity <= write_parity;
    buffer_index <= write_left[2:0];
    read_parity_r2 <= read_parity;
    read_parity_r3 <= read_parity_r2;
  end

  // macros and capture registers at their pins
  logic [63:0] macro_data;
  logic [63:0] read_data [2];
  logic [54:0] capture_word [2];

  assign macro_data = {9'd0, write_word};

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
  end

  // the read parity follows the read, so the word of stage 3 is picked by a
  // register of its own and not by the pixel's line
  logic [54:0] store_word;

  assign store_word = capture_word[read_parity_r3];
  assign store_length = store_word[54:52];
  assign store_sums = store_word[51:0];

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

  // a macro takes either the read or the write of an edge, never both
  for (genvar k = 0; k < 2; k++) begin : g_check
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(read_request & (read_parity == 1'(k)) & write_request & ~write_buffered & (write_parity == 1'(k))))
      else $error("store macro asked to read and write together");
  end

endmodule
