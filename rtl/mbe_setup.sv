module mbe_setup
  import mbe_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [5:0][24:0]   difference,
  input  logic [8:0]         shutter,
  input  logic [10:0]        centre_column,
  input  logic [9:0]         centre_line,
  output logic               busy_next,
  output logic               done,
  output walk_t              walk,
  output logic [1:0][33:0]   step_column,
  output logic [1:0][33:0]   step_line,
  output logic [1:0][43:0]   origin,
  output logic [7:0]         phase_origin,
  output logic [7:0]         phase_column,
  output logic [7:0]         phase_line
);

  // step plan: centre velocity by rows of the centre coordinates, the three
  // length coefficients by rows of the shutter, then the origin of the first
  // stripe and one step to hand it over; the direction divide runs beside the
  // coefficients
  localparam logic [5:0] VELOCITY_FIRST = 6'd0;
  localparam logic [5:0] VELOCITY_OFFSET = 6'd11;
  localparam logic [5:0] COLUMN_FIRST = 6'd12;
  localparam logic [5:0] COLUMN_LAST = 6'd20;
  localparam logic [5:0] LINE_FIRST = 6'd21;
  localparam logic [5:0] LINE_LAST = 6'd29;
  localparam logic [5:0] OFFSET_FIRST = 6'd30;
  localparam logic [5:0] OFFSET_LAST = 6'd38;
  localparam logic [5:0] ORIGIN_STEP = 6'd39;
  localparam logic [5:0] ABSOLUTE_STEP = 6'd12;
  localparam logic [5:0] ORDER_STEP = 6'd13;
  localparam logic [5:0] DIVIDE_FIRST = 6'd14;
  localparam logic [5:0] DIVIDE_LAST = 6'd23;
  localparam logic [5:0] DIRECTION_STEP = 6'd24;
  localparam logic [5:0] LAST_STEP = ORIGIN_STEP + 6'd1;

  localparam int ALU = 44;
  localparam int VELOCITY = 37;
  localparam logic [8:0] MAPPING_LIMIT = 9'd106;

  logic       busy;
  logic [5:0] step;

  // sequence
  assign busy_next = start | (busy & (step != LAST_STEP));
  assign done = busy & (step == LAST_STEP);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      step <= '0;
    end else begin
      busy <= busy_next;
      if (start) begin
        step <= '0;
      end else if (busy) begin
        step <= step + 6'd1;
      end
    end
  end

  // step decode
  logic        velocity_row;
  logic        velocity_offset;
  logic        coefficient_row;
  logic        accumulator_clear;
  logic [3:0]  centre_bit;
  logic [3:0]  shutter_bit;
  logic [1:0]  coefficient_term;
  logic [15:0] centre_column_wide;
  logic [15:0] centre_line_wide;
  logic [15:0] shutter_wide;

  // widened to the index range, so that no read passes the end of a word
  assign centre_column_wide = 16'(centre_column);
  assign centre_line_wide = 16'(centre_line);
  assign shutter_wide = 16'(shutter);

  assign velocity_row = step < VELOCITY_OFFSET;
  assign velocity_offset = step == VELOCITY_OFFSET;
  assign coefficient_row = (step >= COLUMN_FIRST) & (step <= OFFSET_LAST);
  assign accumulator_clear = (step == VELOCITY_FIRST) | (step == COLUMN_FIRST) | (step == LINE_FIRST)
                             | (step == OFFSET_FIRST);
  assign centre_bit = 4'(VELOCITY_OFFSET - 6'd1 - step);

  always_comb begin
    if (step <= COLUMN_LAST) begin
      coefficient_term = 2'd0;
      shutter_bit = 4'(COLUMN_LAST - step);
    end else if (step <= LINE_LAST) begin
      coefficient_term = 2'd1;
      shutter_bit = 4'(LINE_LAST - step);
    end else begin
      coefficient_term = 2'd2;
      shutter_bit = 4'(OFFSET_LAST - step);
    end
  end

  // one shift-add unit per axis (x: dA dB dC, y: dD dE dF)
  logic [1:0][ALU-1:0] accumulator;
  logic [1:0][ALU-1:0] result;
  logic                accumulator_clk;
  logic                column_clk;
  logic                line_clk;

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic signed [ALU-1:0] term_column;
    logic signed [ALU-1:0] term_line;
    logic signed [ALU-1:0] term_offset;
    logic signed [ALU-1:0] term_coefficient;
    logic signed [ALU-1:0] column_coefficient;
    logic [ALU-1:0]        base;
    logic [ALU-1:0]        operand_a;
    logic [ALU-1:0]        operand_b;
    logic                  carry;

    assign term_column = ALU'(signed'(difference[3 * axis]));
    assign term_line = ALU'(signed'(difference[3 * axis + 1]));
    assign term_offset = ALU'(signed'(difference[3 * axis + 2]));
    assign column_coefficient = ALU'(signed'(step_column[axis]));

    always_comb begin
      case (coefficient_term)
        2'd0: term_coefficient = term_column;
        2'd1: term_coefficient = term_line;
        default: term_coefficient = term_offset;
      endcase
    end

    always_comb begin
      base = accumulator[axis];
      operand_a = '0;
      operand_b = '0;
      carry = 1'b0;
      if (accumulator_clear) begin
        base = '0;
      end
      if (velocity_row) begin
        base = base << 1;
        operand_a = centre_column_wide[centre_bit] ? term_column : '0;
        operand_b = centre_line_wide[centre_bit] ? term_line : '0;
      end else if (velocity_offset) begin
        operand_a = term_offset;
      end else if (coefficient_row) begin
        base = base << 1;
        operand_a = shutter_wide[shutter_bit] ? term_coefficient : '0;
      end else begin
        operand_a = ~(column_coefficient << 4);
        carry = 1'b1;
      end
    end

    assign result[axis] = base + operand_a + operand_b + ALU'(carry);

    always_ff @(posedge accumulator_clk) begin
      accumulator[axis] <= result[axis];
    end

    always_ff @(posedge column_clk) begin
      step_column[axis] <= result[axis][33:0];
    end

    always_ff @(posedge line_clk) begin
      step_line[axis] <= result[axis][33:0];
    end
  end

  // Gc - 16 Ga from the origin step on; the last step only lets it settle in
  // a register, which keeps the setup's adder out of the origin load path
  assign origin = accumulator;

  mbe_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(busy & (step != LAST_STEP)),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
  );

  mbe_clock_gate u_column_gate (
    .clk(clk),
    .enable(busy & (step == COLUMN_LAST)),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  mbe_clock_gate u_line_gate (
    .clk(clk),
    .enable(busy & (step == LINE_LAST)),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  // direction: |vx| and |vy|, order them, then a long division by the larger
  logic [VELOCITY-1:0] numerator;
  logic [VELOCITY-1:0] denominator;
  logic [9:0]          quotient;
  logic                negative;
  logic                steep;
  logic                still;
  logic                divide_clk;
  logic                divide_step;
  logic [VELOCITY:0]   trial;
  logic [VELOCITY+1:0] remainder;
  logic                quotient_bit;
  logic                divide_enable;

  assign divide_step = (step >= DIVIDE_FIRST) & (step <= DIVIDE_LAST);
  assign trial = (step == DIVIDE_FIRST) ? {1'b0, numerator} : {numerator, 1'b0};
  assign remainder = {1'b0, trial} - {2'b00, denominator};
  assign quotient_bit = ~remainder[VELOCITY+1];
  assign divide_enable = busy & (step >= VELOCITY_OFFSET) & (step <= DIVIDE_LAST);

  mbe_clock_gate u_divide_gate (
    .clk(clk),
    .enable(divide_enable),
    .test_enable(scan_en),
    .gated_clk(divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (step == VELOCITY_OFFSET) begin
      numerator <= result[0][VELOCITY-1:0];
      denominator <= result[1][VELOCITY-1:0];
    end else if (step == ABSOLUTE_STEP) begin
      numerator <= numerator[VELOCITY-1] ? -numerator : numerator;
      denominator <= denominator[VELOCITY-1] ? -denominator : denominator;
      negative <= numerator[VELOCITY-1] ^ denominator[VELOCITY-1];
    end else if (step == ORDER_STEP) begin
      steep <= denominator >= numerator;
      still <= (numerator == '0) & (denominator == '0);
      if (denominator < numerator) begin
        numerator <= denominator;
        denominator <= numerator;
      end
    end else if (divide_step) begin
      numerator <= quotient_bit ? remainder[VELOCITY-1:0] : trial[VELOCITY-1:0];
      quotient <= {quotient[8:0], quotient_bit};
    end
  end

  // major axis and row step; halves round away from zero
  logic [8:0]        magnitude;
  logic [8:0]        shallow_magnitude;
  logic              direction_major_y;
  logic signed [9:0] direction_step;
  logic              walk_clk;

  assign magnitude = 9'((11'(quotient) + 11'd1) >> 1);
  assign shallow_magnitude = (magnitude > 9'd255) ? 9'd255 : magnitude;

  always_comb begin
    if (still) begin
      direction_major_y = 1'b0;
      direction_step = '0;
    end else if (steep) begin
      direction_major_y = 1'b1;
      direction_step = negative ? -signed'({1'b0, magnitude}) : signed'({1'b0, magnitude});
    end else if (!negative || shallow_magnitude == 9'd0) begin
      direction_major_y = 1'b0;
      direction_step = signed'({1'b0, shallow_magnitude});
    end else if (shallow_magnitude <= MAPPING_LIMIT) begin
      direction_major_y = 1'b0;
      direction_step = '0;
    end else begin
      direction_major_y = 1'b1;
      direction_step = -10'sd256;
    end
  end

  mbe_clock_gate u_walk_gate (
    .clk(clk),
    .enable(busy & (step == DIRECTION_STEP)),
    .test_enable(scan_en),
    .gated_clk(walk_clk)
  );

  always_ff @(posedge walk_clk or negedge reset_n) begin
    if (!reset_n) begin
      walk <= '0;
    end else begin
      walk.major_y <= direction_major_y;
      walk.step <= direction_step;
      for (int j = 1; j <= LMAX; j++) begin
        walk.step_times[j] <= 12'(direction_step * j);
      end
    end
  end

  // phase steps, modulo 256; the first column of stripe 0 is -16
  logic [7:0] step_low;

  assign step_low = walk.step[7:0];
  assign phase_column = walk.major_y ? 8'd0 : step_low;
  assign phase_line = walk.major_y ? step_low : 8'd0;
  assign phase_origin = walk.major_y ? 8'd0 : 8'(-(step_low << 4));

endmodule
