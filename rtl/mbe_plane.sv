module mbe_plane #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load_origin,
  input  logic [WIDTH-1:0] origin_value,
  input  logic             advance,
  input  logic             stripe_start,
  input  logic             line_start,
  input  logic             next_origin,
  input  logic [WIDTH-1:0] step_column,
  input  logic [WIDTH-1:0] step_line,
  output logic [WIDTH-1:0] value
);

  // value = a x + b y + c, stepped along the raster of a stripe
  logic [WIDTH-1:0] line_value;
  logic [WIDTH-1:0] origin;
  logic [WIDTH-1:0] line_next;
  logic [WIDTH-1:0] value_next;
  logic             value_clk;
  logic             line_clk;
  logic             origin_clk;
  logic             column_moves;

  assign line_next = line_value + step_line;

  // with a zero column step the value changes only at line and stripe
  // starts, so the value register is clocked only there
  assign column_moves = |step_column;

  mbe_clock_gate u_value_gate (
    .clk(clk),
    .enable(advance & (column_moves | stripe_start | line_start)),
    .test_enable(scan_en),
    .gated_clk(value_clk)
  );

  always_comb begin
    if (stripe_start) begin
      value_next = origin;
    end else if (line_start) begin
      value_next = line_next;
    end else begin
      value_next = value + step_column;
    end
  end

  always_ff @(posedge value_clk) begin
    value <= value_next;
  end

  mbe_clock_gate u_line_gate (
    .clk(clk),
    .enable(advance & (stripe_start | line_start)),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (stripe_start) begin
      line_value <= origin;
    end else begin
      line_value <= line_next;
    end
  end

  // origin of the next stripe: column 480 of a stripe's first line lies at the
  // next stripe's first column, so its value is taken there. The gate opens as
  // that pixel moves on and again in the next cycle, when the origin is loaded
  // from the value register, which keeps the adders out of its path. Every
  // other opening sets origin_due, so pipe_hold does not reach its input.
  logic origin_due;

  mbe_clock_gate u_origin_gate (
    .clk(clk),
    .enable(load_origin | origin_due | (advance & next_origin)),
    .test_enable(scan_en),
    .gated_clk(origin_clk)
  );

  always_ff @(posedge origin_clk) begin
    origin_due <= ~load_origin & ~origin_due;
    if (load_origin) begin
      origin <= origin_value;
    end else if (origin_due) begin
      origin <= value;
    end
  end

  // checks
  // With a zero column step the value gate opens only at line and stripe
  // starts, so after every moving pixel the value must be the one that a
  // load would have given. The module has no reset, hence the exact
  // compares, which keep an unknown state before the first field quiet.
  assert property (@(posedge clk) !($past(advance) === 1'b1 && value !== $past(value_next)))
    else $error("plane value not loaded");

  // the cycle that takes the origin must not also move a pixel of column 480
  assert property (@(posedge clk) !(origin_due === 1'b1 && advance === 1'b1 && next_origin === 1'b1))
    else $error("plane origin taken while a pixel of column 480 moves");

endmodule
