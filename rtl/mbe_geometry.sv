module mbe_geometry
  import mbe_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             pipe_hold,
  input  logic             pipeline_empty,
  input  logic             in_stopped,

  input  logic             in_valid,
  input  logic [29:0]      in_sample,
  input  logic [1:0]       in_user,
  output logic             in_take,

  input  logic [5:0][24:0] difference,
  input  logic [8:0]       shutter,
  input  logic [11:0]      image_width,
  input  logic [10:0]      field_height,

  output logic             setup_start,
  output logic             setup_busy_next,
  output logic             busy,
  output logic             late_mark_set,
  output logic             early_mark_set,
  output logic             line_mark_set,
  output walk_t            walk,
  output logic             out_valid,
  output pixel_t           out_pixel
);

  localparam logic [11:0] STRIPE_USEFUL = 12'd480;
  localparam logic [9:0] APRONS_LESS_ONE = 10'd31;

  typedef enum logic [2:0] {
    DISCARD,
    DRAIN,
    SETUP,
    START,
    RUN
  } state_t;

  state_t state;

  // per-field setup
  logic              setup_done;
  logic [1:0][33:0]  step_column;
  logic [1:0][33:0]  step_line;
  logic [1:0][43:0]  origin;
  logic [7:0]        phase_origin;
  logic [7:0]        phase_column;
  logic [7:0]        phase_line;

  mbe_setup u_setup (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .start(setup_start),
    .difference(difference),
    .shutter(shutter),
    .centre_column(image_width[11:1]),
    .centre_line(field_height[10:1]),
    .busy_next(setup_busy_next),
    .done(setup_done),
    .walk(walk),
    .step_column(step_column),
    .step_line(step_line),
    .origin(origin),
    .phase_origin(phase_origin),
    .phase_column(phase_column),
    .phase_line(phase_line)
  );

  // position of the next pixel to be accepted
  logic [9:0]  column;
  logic [9:0]  columns_left;
  logic [10:0] line;
  logic        stripe_first;
  logic [11:0] remaining;
  logic [9:0]  last_column;
  logic [10:0] last_line;
  logic        end_of_line;
  logic        end_of_stripe;
  logic        end_of_field;
  logic [11:0] remaining_next;
  logic [9:0]  first_last_column;
  logic [9:0]  next_last_column;
  logic        accept;
  logic        position_clk;

  assign end_of_line = columns_left == 10'd0;
  assign end_of_stripe = end_of_line & (line == last_line);
  assign end_of_field = end_of_stripe & (remaining <= STRIPE_USEFUL);
  assign remaining_next = remaining - STRIPE_USEFUL;
  assign first_last_column = 10'((image_width < STRIPE_USEFUL) ? image_width : STRIPE_USEFUL) + APRONS_LESS_ONE;
  assign next_last_column = 10'((remaining_next < STRIPE_USEFUL) ? remaining_next : STRIPE_USEFUL) + APRONS_LESS_ONE;

  logic        line_clk;

  mbe_clock_gate u_position_gate (
    .clk(clk),
    .enable(accept | setup_done),
    .test_enable(scan_en),
    .gated_clk(position_clk)
  );

  always_ff @(posedge position_clk or negedge reset_n) begin
    if (!reset_n) begin
      column <= '0;
      columns_left <= '0;
    end else if (setup_done) begin
      column <= '0;
      columns_left <= first_last_column;
    end else if (!end_of_line) begin
      column <= column + 10'd1;
      columns_left <= columns_left - 10'd1;
    end else if (!end_of_stripe) begin
      column <= '0;
      columns_left <= last_column;
    end else begin
      column <= '0;
      columns_left <= next_last_column;
    end
  end

  // line and stripe registers change only at a setup or a line end, so they
  // have a gate of their own
  mbe_clock_gate u_line_gate (
    .clk(clk),
    .enable(setup_done | (accept & end_of_line)),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk or negedge reset_n) begin
    if (!reset_n) begin
      line <= '0;
      stripe_first <= 1'b0;
      remaining <= '0;
      last_column <= '0;
      last_line <= '0;
    end else if (setup_done) begin
      line <= '0;
      stripe_first <= 1'b1;
      remaining <= image_width;
      last_column <= first_last_column;
      last_line <= field_height - 11'd1;
    end else if (!end_of_stripe) begin
      line <= line + 11'd1;
    end else begin
      line <= '0;
      stripe_first <= 1'b0;
      remaining <= remaining_next;
      last_column <= next_last_column;
    end
  end

  // field marks: drain, copy, setup, then take the marked pixel
  logic head_mark;

  assign head_mark = in_valid & in_user[1];
  assign setup_start = (state == DRAIN) & pipeline_empty;

  always_comb begin
    in_take = 1'b0;
    accept = 1'b0;
    late_mark_set = 1'b0;
    early_mark_set = 1'b0;
    case (state)
      DISCARD: begin
        in_take = in_valid & ~in_user[1];
        late_mark_set = in_take;
      end
      START: begin
        in_take = in_valid & ~pipe_hold;
        accept = in_take;
      end
      RUN: begin
        in_take = in_valid & ~in_user[1] & ~pipe_hold;
        accept = in_take;
        early_mark_set = head_mark;
      end
      default: begin
        in_take = 1'b0;
      end
    endcase
  end

  assign line_mark_set = accept & (in_user[0] != (column == 10'd0));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= DISCARD;
    end else begin
      case (state)
        DISCARD: begin
          if (head_mark) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (pipeline_empty) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          if (setup_done) begin
            state <= START;
          end
        end
        START: begin
          if (accept) begin
            state <= end_of_field ? DISCARD : RUN;
          end
        end
        default: begin
          if (head_mark) begin
            state <= DRAIN;
          end else if (accept && end_of_field) begin
            state <= DISCARD;
          end
        end
      endcase
    end
  end

  // pair stage: an even pixel waits here for its odd partner, so that a pass
  // never holds half a pair at a drain; an early mark, or a stopped input with
  // its buffer empty, drops the lone even pixel
  logic        pair_valid;
  logic [29:0] pair_sample;
  logic [9:0]  pair_column;
  logic [9:0]  pair_columns_left;
  logic [10:0] pair_line;
  logic        pair_stripe_first;
  logic        pair_move;
  logic        pair_valid_next;
  logic        pair_clk;
  logic        pair_line_clk;
  logic        stage_clk;

  assign pair_move = ~pipe_hold & pair_valid & (pair_column[0] | accept);

  always_comb begin
    if (accept) begin
      pair_valid_next = 1'b1;
    end else if (pair_move) begin
      pair_valid_next = 1'b0;
    end else if (state == DRAIN) begin
      pair_valid_next = 1'b0;
    end else if (in_stopped & ~in_valid) begin
      pair_valid_next = 1'b0;
    end else begin
      pair_valid_next = pair_valid;
    end
  end

  mbe_clock_gate u_pair_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_sample <= in_sample;
    pair_column <= column;
    pair_columns_left <= columns_left;
  end

  // line and stripe flag of a stage load with the first pixel of a line only,
  // through a second gate on the stage clock
  mbe_clock_gate u_pair_line_gate (
    .clk(pair_clk),
    .enable(column == 10'd0),
    .test_enable(scan_en),
    .gated_clk(pair_line_clk)
  );

  always_ff @(posedge pair_line_clk) begin
    pair_line <= line;
    pair_stripe_first <= stripe_first;
  end

  // accumulate stage: gx, gy and the walk phase of the pixel
  logic        accumulate_valid;
  logic [29:0] accumulate_sample;
  logic [9:0]  accumulate_column;
  logic [9:0]  accumulate_columns_left;
  logic [10:0] accumulate_line;
  logic        accumulate_stripe_first;
  logic [1:0][47:0] length_term;
  logic [7:0]  phase;
  logic        pair_stripe_start;
  logic        pair_line_start;
  logic        pair_next_origin;
  logic        accumulate_clk;
  logic        accumulate_line_clk;

  assign pair_line_start = pair_column == 10'd0;
  assign pair_stripe_start = pair_line_start & (pair_line == 11'd0);
  assign pair_next_origin = (pair_column == 10'(STRIPE_USEFUL)) & (pair_line == 11'd0);

  for (genvar axis = 0; axis < 2; axis++) begin : g_length
    mbe_plane #(
      .WIDTH(48)
    ) u_plane (
      .clk(clk),
      .scan_en(scan_en),
      .load_origin(setup_done),
      .origin_value(48'(signed'(origin[axis]))),
      .advance(pair_move),
      .stripe_start(pair_stripe_start),
      .line_start(pair_line_start),
      .next_origin(pair_next_origin),
      .step_column(48'(signed'(step_column[axis]))),
      .step_line(48'(signed'(step_line[axis]))),
      .value(length_term[axis])
    );
  end

  mbe_plane #(
    .WIDTH(8)
  ) u_phase (
    .clk(clk),
    .scan_en(scan_en),
    .load_origin(setup_done),
    .origin_value(phase_origin),
    .advance(pair_move),
    .stripe_start(pair_stripe_start),
    .line_start(pair_line_start),
    .next_origin(pair_next_origin),
    .step_column(phase_column),
    .step_line(phase_line),
    .value(phase)
  );

  mbe_clock_gate u_accumulate_gate (
    .clk(clk),
    .enable(pair_move),
    .test_enable(scan_en),
    .gated_clk(accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    accumulate_sample <= pair_sample;
    accumulate_column <= pair_column;
    accumulate_columns_left <= pair_columns_left;
  end

  mbe_clock_gate u_accumulate_line_gate (
    .clk(accumulate_clk),
    .enable(pair_line_start),
    .test_enable(scan_en),
    .gated_clk(accumulate_line_clk)
  );

  always_ff @(posedge accumulate_line_clk) begin
    accumulate_line <= pair_line;
    accumulate_stripe_first <= pair_stripe_first;
  end

  // length stage: Lt = clamp(round(max(|gx|, |gy|) / 2^20), 1, LMAX)
  function automatic logic [2:0] rounded_length(input logic [47:0] term);
    logic [27:0] units;
    units = 28'(((term ^ {48{term[47]}}) + (48'd1 << 19) + 48'(term[47])) >> 20);
    if (units > 28'(LMAX)) begin
      return 3'(LMAX);
    end
    if (units == 28'd0) begin
      return 3'd1;
    end
    return units[2:0];
  endfunction

  logic [2:0] length_x;
  logic [2:0] length_y;
  logic       output_clk;
  logic       output_line_clk;

  assign length_x = rounded_length(length_term[0]);
  assign length_y = rounded_length(length_term[1]);

  mbe_clock_gate u_output_gate (
    .clk(clk),
    .enable(~pipe_hold & accumulate_valid),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  logic [9:0]  out_key;
  logic [9:0]  out_chroma;
  logic [9:0]  out_luma;
  logic [9:0]  out_column;
  logic [9:0]  out_columns_left;
  logic [10:0] out_line;
  logic        out_stripe_first;
  logic [7:0]  out_phase;
  logic [2:0]  out_target_length;

  always_ff @(posedge output_clk or negedge reset_n) begin
    if (!reset_n) begin
      out_key <= '0;
      out_chroma <= '0;
      out_luma <= '0;
      out_column <= '0;
      out_columns_left <= '0;
      out_target_length <= '0;
    end else begin
      out_key <= accumulate_sample[29:20];
      out_chroma <= accumulate_sample[19:10];
      out_luma <= accumulate_sample[9:0];
      out_column <= accumulate_column;
      out_columns_left <= accumulate_columns_left;
      out_target_length <= (length_x > length_y) ? length_x : length_y;
    end
  end

  // the phase has no column step when the major axis is y, so it joins the
  // line registers there
  mbe_clock_gate u_output_line_gate (
    .clk(output_clk),
    .enable((accumulate_column == 10'd0) | ~walk.major_y),
    .test_enable(scan_en),
    .gated_clk(output_line_clk)
  );

  always_ff @(posedge output_line_clk or negedge reset_n) begin
    if (!reset_n) begin
      out_line <= '0;
      out_stripe_first <= 1'b0;
      out_phase <= '0;
    end else begin
      out_line <= accumulate_line;
      out_stripe_first <= accumulate_stripe_first;
      out_phase <= phase;
    end
  end

  always_comb begin
    out_pixel.key = out_key;
    out_pixel.chroma = out_chroma;
    out_pixel.luma = out_luma;
    out_pixel.column = out_column;
    out_pixel.columns_left = out_columns_left;
    out_pixel.line = out_line;
    out_pixel.stripe_first = out_stripe_first;
    out_pixel.phase = out_phase;
    out_pixel.target_length = out_target_length;
  end

  // stage valid bits
  mbe_clock_gate u_stage_gate (
    .clk(clk),
    .enable(~pipe_hold),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
      accumulate_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      pair_valid <= pair_valid_next;
      accumulate_valid <= pair_move;
      out_valid <= accumulate_valid;
    end
  end

  assign busy = pair_valid | accumulate_valid | out_valid;

  // checks
  // After every edge that loads a stage, its line-gated registers must hold
  // what they would hold had they loaded with the pixel.
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   !($past(accept)
                     && (pair_line != $past(line) || pair_stripe_first != $past(stripe_first))))
    else $error("geometry pair stage line or stripe flag not loaded");
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   !($past(pair_move)
                     && (accumulate_line != $past(pair_line)
                         || accumulate_stripe_first != $past(pair_stripe_first))))
    else $error("geometry accumulate stage line or stripe flag not loaded");
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   !($past(~pipe_hold & accumulate_valid)
                     && (out_line != $past(accumulate_line) || out_stripe_first != $past(accumulate_stripe_first))))
    else $error("geometry output stage line or stripe flag not loaded");
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   !($past(~pipe_hold & accumulate_valid) && out_phase != $past(phase)))
    else $error("geometry output stage phase not loaded");

  // position: only a setup and a line end load it, so every other accepted
  // pixel must find it already holding its next value
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   !($past(accept | setup_done)
                     && line != $past(setup_done | end_of_stripe ? 11'd0 : end_of_line ? line + 11'd1 : line)))
    else $error("geometry position line not loaded");
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   !($past(accept | setup_done)
                     && stripe_first != $past(setup_done | (stripe_first & ~end_of_stripe))))
    else $error("geometry position stripe flag not loaded");
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   !($past(accept | setup_done)
                     && (remaining != $past(setup_done ? image_width : end_of_stripe ? remaining_next : remaining)
                         || last_column != $past(setup_done ? first_last_column
                                                 : end_of_stripe ? next_last_column : last_column)
                         || last_line != $past(setup_done ? field_height - 11'd1 : last_line))))
    else $error("geometry position width or last line not loaded");

endmodule
