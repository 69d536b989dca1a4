module mbe_pass (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            test_mode,
  input  logic            pipe_hold,
  output logic            conflict,
  output logic            busy,
  input  mbe_pkg::walk_t  walk,
  input  logic            in_valid,
  input  mbe_pkg::pixel_t in_pixel,
  output logic            out_valid,
  output mbe_pkg::pixel_t out_pixel,
  input  logic            mbist_test,
  input  logic            mbist_start,
  input  mbe_pkg::mbist_op_t mbist_history_operation,
  input  mbe_pkg::mbist_op_t mbist_history_compare,
  input  mbe_pkg::mbist_op_t mbist_store_operation,
  input  mbe_pkg::mbist_op_t mbist_store_compare,
  output logic [3:0]      mbist_fail
);

  // stages: 1 pairing and store read address, 2 store read and walk
  // offsets, 3 store capture and length limiter, 4 bank scheduling, 5 bank
  // input registers, 6 bank read, 7 bank capture and running sums, 8 sums
  // and store write, 9 normalizer products, 10 normalizer rounding and output
  localparam int LMAX = mbe_pkg::LMAX;

  logic advance;

  assign advance = ~pipe_hold;

  // valid bits
  logic valid [1:10];
  logic valid_register [2:10];
  logic pair_valid;

  always_comb begin
    valid[1] = pair_valid;
    for (int s = 2; s <= 10; s++) begin
      valid[s] = valid_register[s];
    end
  end

  logic control_clk;

  mbe_clock_gate u_control_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int s = 2; s <= 10; s++) begin
        valid_register[s] <= 1'b0;
      end
    end else begin
      for (int s = 2; s <= 10; s++) begin
        valid_register[s] <= valid[s - 1];
      end
    end
  end

  // stage clocks for the data of each stage
  logic stage_clk [2:10];

  for (genvar s = 2; s <= 10; s++) begin : g_stage_gate
    mbe_clock_gate u_gate (
      .clk(clk),
      .enable(advance & valid[s - 1]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[s])
    );
  end

  // pairing
  logic            next_valid;
  mbe_pkg::pixel_t next_pixel;
  logic [15:0]     in_info;
  logic [15:0]     next_info;
  logic            pair_busy;

  mbe_pkg::pixel_t pixel [1:7];
  logic [9:0]      cb [1:7];
  logic [9:0]      cr [1:7];

  mbe_pair #(
    .INFO(16)
  ) u_pair (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .pipe_hold(pipe_hold),
    .in_valid(in_valid),
    .in_pixel(in_pixel),
    .in_info(in_info),
    .next_valid(next_valid),
    .next_pixel(next_pixel),
    .next_info(next_info),
    .out_valid(pair_valid),
    .out_pixel(pixel[1]),
    .out_cb(cb[1]),
    .out_cr(cr[1]),
    .busy(pair_busy)
  );

  // column plus columns left is constant along a line, so the stages carry
  // it with the line and form columns left where it is read
  logic [9:0] span [1:10];

  assign span[1] = pixel[1].columns_left + pixel[1].column;

  // pixels of stages 2 to 7; chroma travels as cb and cr
  for (genvar s = 2; s <= 7; s++) begin : g_pixel
    logic [9:0]  key_register;
    logic [9:0]  luma_register;
    logic [9:0]  column_register;
    logic [9:0]  span_register;
    logic [7:0]  phase_register;
    logic [2:0]  target_length_register;
    logic [9:0]  cb_register;
    logic [9:0]  cr_register;
    logic [10:0] line_register;
    logic        stripe_first_register;
    logic        line_clk;

    always_ff @(posedge stage_clk[s]) begin
      key_register <= pixel[s - 1].key;
      luma_register <= pixel[s - 1].luma;
      column_register <= pixel[s - 1].column;
      target_length_register <= pixel[s - 1].target_length;
      cb_register <= cb[s - 1];
      cr_register <= cr[s - 1];
    end

    // line, stripe flag and span load with the first pixel of each line, which
    // every later pixel of the line follows, so the stage clock is gated again
    // on column 0 of the stage before; the phase joins them because it is
    // constant along a line when the major axis is y
    mbe_clock_gate u_line_gate (
      .clk(stage_clk[s]),
      .enable((pixel[s - 1].column == 10'd0) | ~walk.major_y),
      .test_enable(scan_en),
      .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_register <= pixel[s - 1].line;
      stripe_first_register <= pixel[s - 1].stripe_first;
      phase_register <= pixel[s - 1].phase;
      span_register <= span[s - 1];
    end

    assign span[s] = span_register;

    mbe_pkg::pixel_t stage_pixel;

    always_comb begin
      stage_pixel.key = key_register;
      stage_pixel.chroma = 10'd0;
      stage_pixel.luma = luma_register;
      stage_pixel.column = column_register;
      stage_pixel.columns_left = span_register - column_register;
      stage_pixel.line = line_register;
      stage_pixel.stripe_first = stripe_first_register;
      stage_pixel.phase = phase_register;
      stage_pixel.target_length = target_length_register;
    end

    assign pixel[s] = stage_pixel;

    assign cb[s] = cb_register;
    assign cr[s] = cr_register;
  end

  // address generator and store
  logic        store_read;
  logic [8:0]  store_column;
  logic [2:0]  r2_buffer_index;
  logic [2:0]  buffer_length;
  logic [2:0]  store_length;
  logic [51:0] r3_store_sums;
  logic [51:0] buffer_sums;

  logic [2:0]  r4_length;
  logic        r4_read0_valid;
  logic        r4_read0_bank;
  logic [9:0]  r4_read0_address;
  logic        r4_read1_valid;
  logic        r4_read1_bank;
  logic [9:0]  r4_read1_address;
  logic [7:0]  r4_tail0;
  logic [7:0]  r4_tail1;
  logic        r4_same_line;
  logic        r4_from_store;
  logic        r4_buffered;
  logic [2:0]  r4_buffer_index;

  mbe_addrgen u_addrgen (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .pipe_hold(pipe_hold),
    .walk(walk),
    .in_pixel(in_pixel),
    .in_info(in_info),
    .next_valid(next_valid),
    .next_info(next_info),
    .r1_valid(valid[1]),
    .r2_valid(valid[2]),
    .r3_valid(valid[3]),
    .r3_pixel(pixel[3]),
    .store_read(store_read),
    .store_column(store_column),
    .r2_buffer_index(r2_buffer_index),
    .store_length(store_length),
    .buffer_length(buffer_length),
    .r4_length(r4_length),
    .r4_read0_valid(r4_read0_valid),
    .r4_read0_bank(r4_read0_bank),
    .r4_read0_address(r4_read0_address),
    .r4_read1_valid(r4_read1_valid),
    .r4_read1_bank(r4_read1_bank),
    .r4_read1_address(r4_read1_address),
    .r4_tail0(r4_tail0),
    .r4_tail1(r4_tail1),
    .r4_same_line(r4_same_line),
    .r4_from_store(r4_from_store),
    .r4_buffered(r4_buffered),
    .r4_buffer_index(r4_buffer_index)
  );

  // lengths, selects and the stored sums on their way to the running sums
  logic [2:0]  length [4:8];
  logic [7:0]  tail0 [4:6];
  logic [7:0]  tail1 [4:6];
  logic        same_line [4:6];
  logic        from_store [4:6];
  logic        buffered [4:6];
  logic [2:0]  buffer_index [4:6];
  logic [51:0] store_sums [4:6];

  assign length[4] = r4_length;
  assign tail0[4] = r4_tail0;
  assign tail1[4] = r4_tail1;
  assign same_line[4] = r4_same_line;
  assign from_store[4] = r4_from_store;
  assign buffered[4] = r4_buffered;
  assign buffer_index[4] = r4_buffer_index;

  for (genvar s = 4; s <= 6; s++) begin : g_select
    logic [51:0] sums_register;

    if (s == 4) begin : g_first
      always_ff @(posedge stage_clk[s]) begin
        sums_register <= r3_store_sums;
      end
    end else begin : g_next
      logic [7:0] tail0_register;
      logic [7:0] tail1_register;
      logic       same_line_register;
      logic       from_store_register;
      logic       buffered_register;
      logic [2:0] buffer_index_register;

      always_ff @(posedge stage_clk[s]) begin
        tail0_register <= tail0[s - 1];
        tail1_register <= tail1[s - 1];
        same_line_register <= same_line[s - 1];
        from_store_register <= from_store[s - 1];
        buffered_register <= buffered[s - 1];
        buffer_index_register <= buffer_index[s - 1];
        sums_register <= store_sums[s - 1];
      end

      assign tail0[s] = tail0_register;
      assign tail1[s] = tail1_register;
      assign same_line[s] = same_line_register;
      assign from_store[s] = from_store_register;
      assign buffered[s] = buffered_register;
      assign buffer_index[s] = buffer_index_register;
    end

    assign store_sums[s] = sums_register;
  end

  // running sums: Y, Cb, Cr, K
  logic [12:0] sum [4];
  logic        loop_clk [4];
  logic [54:0] write_word;
  logic [54:0] mbist_word;

  for (genvar s = 5; s <= 8; s++) begin : g_length
    logic [2:0] length_register;

    if (s < 8) begin : g_stage
      always_ff @(posedge stage_clk[s]) begin
        length_register <= length[s - 1];
      end
    end else begin : g_store
      // the stage 8 length also drives store data bits 54:52, which a memory
      // test writes through it. It loads with the running-sum loop registers,
      // whose gate has the same enable, advance & (valid[7] | mbist_test).
      always_ff @(posedge loop_clk[0]) begin
        length_register <= mbist_test ? mbist_word[54:52] : length[7];
      end
    end

    assign length[s] = length_register;
  end

  assign write_word = {length[8], sum[3], sum[2], sum[1], sum[0]};

  mbe_sumstore u_sumstore (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .pipe_hold(pipe_hold),
    .read_request(store_read),
    .read_parity(~next_pixel.line[0]),
    .read_column(store_column),
    .r2_valid(valid[2]),
    .r2_parity(~pixel[2].line[0]),
    .r2_buffer_index(r2_buffer_index),
    .buffer_length(buffer_length),
    .store_length(store_length),
    .store_sums(r3_store_sums),
    .r6_parity(~pixel[6].line[0]),
    .r6_buffer_index(buffer_index[6]),
    .buffer_sums(buffer_sums),
    .write_request(valid[7]),
    .write_parity(pixel[7].line[0]),
    .write_column(pixel[7].column[8:0]),
    .write_left(pixel[7].columns_left),
    .write_word(write_word),
    .mbist_test(mbist_test),
    .mbist_start(mbist_start),
    .mbist_operation(mbist_store_operation),
    .mbist_compare(mbist_store_compare),
    .mbist_word(mbist_word),
    .mbist_fail(mbist_fail[3:2])
  );

  // history
  logic [59:0] capture [2];
  logic [59:0] slot [2];
  logic [39:0] line_sample [LMAX];
  logic        history_busy;

  mbe_history u_history (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .pipe_hold(pipe_hold),
    .r4_read0_valid(r4_read0_valid),
    .r4_read0_bank(r4_read0_bank),
    .r4_read0_address(r4_read0_address),
    .r4_read1_valid(r4_read1_valid),
    .r4_read1_bank(r4_read1_bank),
    .r4_read1_address(r4_read1_address),
    .r7_valid(valid[7]),
    .r7_column(pixel[7].column),
    .r7_line(pixel[7].line),
    .r7_sample({cr[7], cb[7], pixel[7].key, pixel[7].luma}),
    .capture(capture),
    .slot(slot),
    .line_sample(line_sample),
    .conflict(conflict),
    .busy(history_busy),
    .mbist_test(mbist_test),
    .mbist_start(mbist_start),
    .mbist_operation(mbist_history_operation),
    .mbist_compare(mbist_history_compare),
    .mbist_fail(mbist_fail[1:0])
  );

  // history words by register: capture and slot of bank 0, then of bank 1
  logic [59:0] word [4];

  assign word[0] = capture[0];
  assign word[1] = slot[0];
  assign word[2] = capture[1];
  assign word[3] = slot[1];

  // component fields: luma, Cb, Cr, key
  logic [12:0] predecessor_sum [4];
  logic [9:0]  r6_sample [4];
  logic [9:0]  r7_sample [4];
  logic [9:0]  word_even [4][4];
  logic [9:0]  word_odd [4][4];
  logic [9:0]  line_field [4][LMAX];

  assign r6_sample[0] = pixel[6].luma;
  assign r6_sample[1] = cb[6];
  assign r6_sample[2] = cr[6];
  assign r6_sample[3] = pixel[6].key;

  assign r7_sample[0] = pixel[7].luma;
  assign r7_sample[1] = cb[7];
  assign r7_sample[2] = cr[7];
  assign r7_sample[3] = pixel[7].key;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (!from_store[6]) begin
        predecessor_sum[c] = 13'd0;
      end else if (buffered[6]) begin
        predecessor_sum[c] = buffer_sums[13 * c +: 13];
      end else begin
        predecessor_sum[c] = store_sums[6][13 * c +: 13];
      end
    end
    for (int r = 0; r < 4; r++) begin
      word_even[0][r] = word[r][9:0];
      word_odd[0][r] = word[r][29:20];
      word_even[1][r] = word[r][49:40];
      word_odd[1][r] = word[r][49:40];
      word_even[2][r] = word[r][59:50];
      word_odd[2][r] = word[r][59:50];
      word_even[3][r] = word[r][19:10];
      word_odd[3][r] = word[r][39:30];
    end
    for (int i = 0; i < LMAX; i++) begin
      line_field[0][i] = line_sample[i][9:0];
      line_field[1][i] = line_sample[i][29:20];
      line_field[2][i] = line_sample[i][39:30];
      line_field[3][i] = line_sample[i][19:10];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_component
    mbe_runsum u_runsum (
      .clk(clk),
      .scan_en(scan_en),
      .pipe_hold(pipe_hold),
      .r6_valid(valid[6]),
      .r6_tail0(tail0[6]),
      .r6_tail1(tail1[6]),
      .r6_same_line(same_line[6]),
      .r6_predecessor_sum(predecessor_sum[c]),
      .r6_sample(r6_sample[c]),
      .r7_valid(valid[7]),
      .r7_sample(r7_sample[c]),
      .word_even(word_even[c]),
      .word_odd(word_odd[c]),
      .line_sample(line_field[c]),
      .mbist_test(mbist_test),
      .mbist_sum(mbist_word[13 * c +: 13]),
      .loop_clk(loop_clk[c]),
      .sum(sum[c])
    );
  end

  // pixels of stages 8 to 10; the samples leave through the normalizers
  mbe_pkg::pixel_t late_pixel [7:10];

  assign late_pixel[7] = pixel[7];

  for (genvar s = 8; s <= 10; s++) begin : g_late
    logic [9:0]  column_register;
    logic [9:0]  span_register;
    logic [7:0]  phase_register;
    logic [2:0]  target_length_register;
    logic [10:0] line_register;
    logic        stripe_first_register;
    logic        line_clk;

    always_ff @(posedge stage_clk[s]) begin
      column_register <= late_pixel[s - 1].column;
      target_length_register <= late_pixel[s - 1].target_length;
    end

    mbe_clock_gate u_line_gate (
      .clk(stage_clk[s]),
      .enable((late_pixel[s - 1].column == 10'd0) | ~walk.major_y),
      .test_enable(scan_en),
      .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_register <= late_pixel[s - 1].line;
      stripe_first_register <= late_pixel[s - 1].stripe_first;
      phase_register <= late_pixel[s - 1].phase;
      span_register <= span[s - 1];
    end

    assign span[s] = span_register;

    mbe_pkg::pixel_t stage_pixel;

    always_comb begin
      stage_pixel.key = 10'd0;
      stage_pixel.chroma = 10'd0;
      stage_pixel.luma = 10'd0;
      stage_pixel.column = column_register;
      stage_pixel.columns_left = span_register - column_register;
      stage_pixel.line = line_register;
      stage_pixel.stripe_first = stripe_first_register;
      stage_pixel.phase = phase_register;
      stage_pixel.target_length = target_length_register;
    end

    assign late_pixel[s] = stage_pixel;
  end

  // normalizers: luma, chroma of the pixel's own phase, key
  logic [12:0] chroma_sum;
  logic [9:0]  luma_result;
  logic [9:0]  chroma_result;
  logic [9:0]  key_result;

  assign chroma_sum = late_pixel[8].column[0] ? sum[2] : sum[1];

  mbe_norm u_norm_luma (
    .clk(clk),
    .scan_en(scan_en),
    .pipe_hold(pipe_hold),
    .r8_length(length[8]),
    .r8_valid(valid[8]),
    .r8_sum(sum[0]),
    .r9_valid(valid[9]),
    .result(luma_result)
  );

  mbe_norm u_norm_chroma (
    .clk(clk),
    .scan_en(scan_en),
    .pipe_hold(pipe_hold),
    .r8_length(length[8]),
    .r8_valid(valid[8]),
    .r8_sum(chroma_sum),
    .r9_valid(valid[9]),
    .result(chroma_result)
  );

  mbe_norm u_norm_key (
    .clk(clk),
    .scan_en(scan_en),
    .pipe_hold(pipe_hold),
    .r8_length(length[8]),
    .r8_valid(valid[8]),
    .r8_sum(sum[3]),
    .r9_valid(valid[9]),
    .result(key_result)
  );

  // output
  always_comb begin
    out_pixel = late_pixel[10];
    out_pixel.luma = luma_result;
    out_pixel.chroma = chroma_result;
    out_pixel.key = key_result;
  end

  assign out_valid = valid[10];

  logic inside_busy;

  always_comb begin
    inside_busy = 1'b0;
    for (int s = 2; s <= 10; s++) begin
      inside_busy = inside_busy | valid[s];
    end
  end

  assign busy = pair_busy | inside_busy | history_busy;

  // checks
  // The line, stripe flag, phase and span registers of a stage sit behind a
  // second gate, so after every edge that loads the stage they must hold
  // what they would hold had they loaded with the pixel.
  for (genvar s = 2; s <= 7; s++) begin : g_pixel_check
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                     !($past(advance & valid[s - 1])
                       && (pixel[s].line != $past(pixel[s - 1].line)
                           || pixel[s].stripe_first != $past(pixel[s - 1].stripe_first))))
      else $error("pass stage %0d line or stripe flag not loaded", s);
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                     !($past(advance & valid[s - 1]) && pixel[s].phase != $past(pixel[s - 1].phase)))
      else $error("pass stage %0d phase not loaded", s);
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                     !($past(advance & valid[s - 1]) && pixel[s].columns_left != $past(pixel[s - 1].columns_left)))
      else $error("pass stage %0d columns left not kept by the span", s);
  end

  for (genvar s = 8; s <= 10; s++) begin : g_late_check
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                     !($past(advance & valid[s - 1])
                       && (late_pixel[s].line != $past(late_pixel[s - 1].line)
                           || late_pixel[s].stripe_first != $past(late_pixel[s - 1].stripe_first))))
      else $error("pass stage %0d line or stripe flag not loaded", s);
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                     !($past(advance & valid[s - 1]) && late_pixel[s].phase != $past(late_pixel[s - 1].phase)))
      else $error("pass stage %0d phase not loaded", s);
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                     !($past(advance & valid[s - 1]) && late_pixel[s].columns_left != $past(late_pixel[s - 1].columns_left)))
      else $error("pass stage %0d columns left not kept by the span", s);
  end

endmodule
