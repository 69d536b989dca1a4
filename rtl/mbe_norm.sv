module mbe_norm (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        pipe_hold,
  input  logic [2:0]  r8_length,
  input  logic        r8_valid,
  input  logic [12:0] r8_sum,
  input  logic        r9_valid,
  output logic [9:0]  result
);

  // T(S, R) keeps the bit pairs i + j >= 13, so every kept term is a multiple
  // of 2^13 and T = 2^13 * sum of s_i * (R >> (13 - i)); the rounding
  // (T + 2^15) >> 16 then becomes (U + 4) >> 3 on that sum U
  logic advance;
  logic partial_clk;
  logic result_clk;

  assign advance = ~pipe_hold;

  mbe_clock_gate u_partial_gate (
    .clk(clk),
    .enable(advance & r8_valid),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  mbe_clock_gate u_result_gate (
    .clk(clk),
    .enable(advance & r9_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  // the reciprocal is decoded from the stage 8 length rather than registered,
  // because the length register already loads with every valid pixel
  logic [16:0] reciprocal;

  always_comb begin
    case (r8_length)
      3'd1: reciprocal = 17'd65536;
      3'd2: reciprocal = 17'd32768;
      3'd3: reciprocal = 17'd21845;
      3'd4: reciprocal = 17'd16384;
      3'd5: reciprocal = 17'd13107;
      3'd6: reciprocal = 17'd10923;
      3'd7: reciprocal = 17'd9362;
      default: reciprocal = 17'd0;
    endcase
  end

  // rows 0 to 8 and 9 to 12, each added as one sum; the four wide rows get
  // the short sum
  logic [16:0] row [13];
  logic [16:0] sum_low;
  logic [16:0] sum_high;

  always_comb begin
    for (int i = 0; i < 13; i++) begin
      row[i] = {17{r8_sum[i]}} & (reciprocal >> (13 - i));
    end
  end

  assign sum_low = row[0] + row[1] + row[2] + row[3] + row[4] + row[5] + row[6] + row[7] + row[8];
  assign sum_high = row[9] + row[10] + row[11] + row[12];

  logic [16:0] partial_low;
  logic [16:0] partial_high;

  always_ff @(posedge partial_clk) begin
    partial_low <= sum_low;
    partial_high <= sum_high;
  end

  // round half up and saturate
  logic [17:0] total;
  logic [14:0] rounded;

  assign total = {1'b0, partial_low} + {1'b0, partial_high} + 18'd4;
  assign rounded = total[17:3];

  always_ff @(posedge result_clk) begin
    result <= (rounded > 15'd1023) ? 10'd1023 : rounded[9:0];
  end

endmodule
