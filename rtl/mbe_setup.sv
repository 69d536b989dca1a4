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

  // the widest value is the origin, |Gc - 16 Ga| < 2^38, so 40 bits hold
  // every row without overflow
  localparam int ALU = 40;
  localparam int VELOCITY = 37;
  localparam logic [8:0] MAPPING_LIMIT = 9'd106;

  logic       busy;
  logic [5:0] step;
  logic       final_step;
  logic       control_clk;

  // sequence
  assign busy_next = start | (busy & ~final_step);
  assign done = busy & final_step;

  // open in reset as well, so that the counter also takes its reset value at
  // a clock edge; a simulation that starts with reset low has no falling edge
  mbe_clock_gate u_control_gate (
    .clk(clk),
    .enable(start | busy | ~reset_n),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  // every step's selects are decoded one step ahead and registered, so that
  // the shift-add units and the divider see register outputs. The counter
  // rests at 63 between setups, so that the start edge loads step 0 without
  // start fanning out to every select.
  logic [5:0]  step_following;
  logic [15:0] centre_column_wide;
  logic [15:0] centre_line_wide;
  logic [15:0] shutter_wide;
  logic [3:0]  centre_bit;
  logic [3:0]  shutter_bit;

  // widened to the index range, so that no read passes the end of a word
  assign centre_column_wide = 16'(centre_column);
  assign centre_line_wide = 16'(centre_line);
  assign shutter_wide = 16'(shutter);

  assign step_following = step + 6'd1;
  assign centre_bit = 4'(VELOCITY_OFFSET - 6'd1 - step_following);

  always_comb begin
    if (step_following <= COLUMN_LAST) begin
      shutter_bit = 4'(COLUMN_LAST - step_following);
    end else if (step_following <= LINE_LAST) begin
      shutter_bit = 4'(LINE_LAST - step_following);
    end else begin
      shutter_bit = 4'(OFFSET_LAST - step_following);
    end
  end

  always_ff @(posedge control_clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      step <= '1;
      final_step <= 1'b0;
    end else begin
      busy <= busy_next;
      step <= final_step ? '1 : step_following;
      final_step <= step_following == LAST_STEP;
    end
  end

  logic first_following;
  logic first_row;
  logic clear_row;
  logic shift_row;
  logic add_column;
  logic add_line;
  logic add_offset;
  logic origin_row;

  // the active set is copied on the start edge, so step 0 takes its centre
  // bit from the copy itself (first_row) and not from a register
  assign first_following = step_following == VELOCITY_FIRST;

  always_ff @(posedge control_clk) begin
    first_row <= first_following;
    clear_row <= first_following | (step_following == COLUMN_FIRST)
                 | (step_following == LINE_FIRST) | (step_following == OFFSET_FIRST);
    shift_row <= (step_following < VELOCITY_OFFSET)
                 | ((step_following >= COLUMN_FIRST) & (step_following <= OFFSET_LAST));
    add_column <= 1'b0;
    add_line <= 1'b0;
    add_offset <= 1'b0;
    origin_row <= 1'b0;
    if (step_following < VELOCITY_OFFSET) begin
      add_column <= ~first_following & centre_column_wide[centre_bit];
      add_line <= ~first_following & centre_line_wide[centre_bit];
    end else if (step_following == VELOCITY_OFFSET) begin
      add_offset <= 1'b1;
    end else if (step_following <= COLUMN_LAST) begin
      add_column <= shutter_wide[shutter_bit];
    end else if (step_following <= LINE_LAST) begin
      add_line <= shutter_wide[shutter_bit];
    end else if (step_following <= OFFSET_LAST) begin
      add_offset <= shutter_wide[shutter_bit];
    end else begin
      origin_row <= 1'b1;
    end
  end

  logic divide_load;
  logic divide_absolute;
  logic divide_order;
  logic divide_first;
  logic divide_row;

  always_ff @(posedge control_clk) begin
    divide_load <= step_following == VELOCITY_OFFSET;
    divide_absolute <= step_following == ABSOLUTE_STEP;
    divide_order <= step_following == ORDER_STEP;
    divide_first <= step_following == DIVIDE_FIRST;
    divide_row <= (step_following >= DIVIDE_FIRST) & (step_following <= DIVIDE_LAST);
  end

  // one shift-add unit per axis (x: dA dB dC, y: dD dE dF); the Gb and Hb rows
  // use the line operand, so every operand has one select
  logic [1:0][ALU-1:0] accumulator;
  logic [1:0][ALU-1:0] result;
  logic                column_select;
  logic                accumulator_clk;
  logic                column_clk;
  logic                line_clk;

  // centre_line has no bit 10, so step 0 adds no line term
  assign column_select = add_column | (first_row & centre_column[10]);

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic signed [ALU-1:0] term_column;
    logic signed [ALU-1:0] term_line;
    logic signed [ALU-1:0] term_offset;
    logic signed [ALU-1:0] column_coefficient;
    logic [ALU-1:0]        base;
    logic [ALU-1:0]        operand_a;
    logic [ALU-1:0]        operand_b;

    assign term_column = ALU'(signed'(difference[3 * axis]));
    assign term_line = ALU'(signed'(difference[3 * axis + 1]));
    assign term_offset = ALU'(signed'(difference[3 * axis + 2]));
    assign column_coefficient = ALU'(signed'(step_column[axis]));

    always_comb begin
      base = clear_row ? '0 : accumulator[axis];
      if (shift_row) begin
        base = base << 1;
      end
    end

    assign operand_a = ({ALU{column_select}} & term_column) | ({ALU{add_offset}} & term_offset)
                       | ({ALU{origin_row}} & ~(column_coefficient << 4));
    assign operand_b = {ALU{add_line}} & term_line;
    assign result[axis] = base + operand_a + operand_b + ALU'(origin_row);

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
  for (genvar axis = 0; axis < 2; axis++) begin : g_origin
    assign origin[axis] = 44'(signed'(accumulator[axis]));
  end

  mbe_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(busy & ~final_step),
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
  logic [VELOCITY:0]   trial;
  logic [VELOCITY+1:0] remainder;
  logic                quotient_bit;
  logic                divide_enable;

  assign trial = divide_first ? {1'b0, numerator} : {numerator, 1'b0};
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
    if (divide_load) begin
      numerator <= result[0][VELOCITY-1:0];
      denominator <= result[1][VELOCITY-1:0];
    end else if (divide_absolute) begin
      numerator <= numerator[VELOCITY-1] ? -numerator : numerator;
      denominator <= denominator[VELOCITY-1] ? -denominator : denominator;
      negative <= numerator[VELOCITY-1] ^ denominator[VELOCITY-1];
    end else if (divide_order) begin
      steep <= denominator >= numerator;
      still <= (numerator == '0) & (denominator == '0);
      if (denominator < numerator) begin
        numerator <= denominator;
        denominator <= numerator;
      end
    end else if (divide_row) begin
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
