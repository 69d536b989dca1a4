module mbe_history (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        pipe_hold,
  input  logic        r4_read0_valid,
  input  logic        r4_read0_bank,
  input  logic [9:0]  r4_read0_address,
  input  logic        r4_read1_valid,
  input  logic        r4_read1_bank,
  input  logic [9:0]  r4_read1_address,
  input  logic        r7_valid,
  input  logic [9:0]  r7_column,
  input  logic [10:0] r7_line,
  input  logic [39:0] r7_sample,
  output logic [59:0] capture [2],
  output logic [59:0] slot [2],
  output logic [39:0] line_sample [mbe_pkg::LMAX],
  output logic        conflict,
  output logic        busy,
  input  logic        mbist_test,
  input  logic        mbist_start,
  input  mbe_pkg::mbist_op_t mbist_operation,
  input  mbe_pkg::mbist_op_t mbist_compare,
  output logic [1:0]  mbist_fail
);

  // history word: {Cr, Cb, key odd, luma odd, key even, luma even}
  // line sample: {Cr, Cb, key, luma}
  // the pair P = column >> 1 of line y lies in bank (P ^ y) & 1 at word
  // (y mod 8) * 128 + (P >> 1), so neighbouring pairs in a line, and a pair
  // and the one straight above it, lie in different banks
  localparam int LMAX = mbe_pkg::LMAX;

  logic advance;

  assign advance = ~pipe_hold;

  // read descriptors of stages 4 to 7
  logic       read_valid [4][2];
  logic       read_bank [4][2];
  logic [9:0] read_address [4][2];
  logic       held_valid [1:3][2];

  assign read_bank[0][0] = r4_read0_bank;
  assign read_bank[0][1] = r4_read1_bank;
  assign read_address[0][0] = r4_read0_address;
  assign read_address[0][1] = r4_read1_address;

  always_comb begin
    read_valid[0][0] = r4_read0_valid;
    read_valid[0][1] = r4_read1_valid;
    for (int s = 1; s < 4; s++) begin
      read_valid[s] = held_valid[s];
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
      for (int s = 1; s < 4; s++) begin
        held_valid[s][0] <= 1'b0;
        held_valid[s][1] <= 1'b0;
      end
    end else begin
      for (int s = 1; s < 4; s++) begin
        held_valid[s] <= read_valid[s - 1];
      end
    end
  end

  for (genvar s = 1; s < 4; s++) begin : g_stage
    logic stage_clk;

    mbe_clock_gate u_stage_gate (
      .clk(clk),
      .enable(advance & read_valid[s - 1][0]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    logic       bank_register [2];
    logic [9:0] address_register [2];

    always_ff @(posedge stage_clk) begin
      bank_register <= read_bank[s - 1];
      address_register <= read_address[s - 1];
    end

    assign read_bank[s] = bank_register;
    assign read_address[s] = address_register;
  end

  // current line, newest first
  logic shift_clk;

  mbe_clock_gate u_shift_gate (
    .clk(clk),
    .enable(advance & r7_valid),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    line_sample[0] <= r7_sample;
    for (int i = 1; i < LMAX; i++) begin
      line_sample[i] <= line_sample[i - 1];
    end
  end

  // a pair is written once its odd pixel has passed the running sums, when
  // every older read is done; it stays in the line register until written
  logic        write_arrival;
  logic        write_bank;
  logic [9:0]  write_address;
  logic [59:0] write_data [4];

  assign write_arrival = r7_valid & r7_column[0];
  assign write_bank = r7_column[1] ^ r7_line[0];
  assign write_address = {r7_line[2:0], r7_column[8:2]};

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      write_data[a] = {line_sample[a][39:20], line_sample[a][19:0], line_sample[a + 1][19:0]};
    end
  end

  // memory test clocks, each shared by both banks, because a gate per bank
  // cost more ungated clock trunk than it saved
  logic mbist_test_clk;
  logic mbist_fail_clk;

  mbe_clock_gate u_test_gate (
    .clk(clk),
    .enable(mbist_test),
    .test_enable(scan_en),
    .gated_clk(mbist_test_clk)
  );

  mbe_clock_gate u_fail_gate (
    .clk(clk),
    .enable(mbist_start | mbist_compare.valid),
    .test_enable(scan_en),
    .gated_clk(mbist_fail_clk)
  );

  // banks
  logic bank_conflict [2];
  logic bank_busy [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [1:0] need [4];
    logic [9:0] first_address [4];
    logic [9:0] second_address [4];

    always_comb begin
      for (int s = 0; s < 4; s++) begin
        need[s] = {1'b0, read_valid[s][0] & (read_bank[s][0] == 1'(b))} + {1'b0, read_valid[s][1] & (read_bank[s][1] == 1'(b))};
        first_address[s] = (read_valid[s][0] & (read_bank[s][0] == 1'(b))) ? read_address[s][0] : read_address[s][1];
        second_address[s] = read_address[s][1];
      end
    end

    mbe_bank_scheduler u_scheduler (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .pipe_hold(pipe_hold),
      .need(need),
      .first_address(first_address),
      .second_address(second_address),
      .write_arrival(write_arrival & (write_bank == 1'(b))),
      .write_address(write_address),
      .shift(r7_valid),
      .write_data(write_data),
      .capture(capture[b]),
      .slot(slot[b]),
      .conflict(bank_conflict[b]),
      .busy(bank_busy[b]),
      .mbist_test(mbist_test),
      .mbist_test_clk(mbist_test_clk),
      .mbist_fail_clk(mbist_fail_clk),
      .mbist_start(mbist_start),
      .mbist_operation(mbist_operation),
      .mbist_compare(mbist_compare),
      .mbist_fail(mbist_fail[b])
    );
  end

  assign conflict = bank_conflict[0] | bank_conflict[1];
  assign busy = bank_busy[0] | bank_busy[1];

endmodule
