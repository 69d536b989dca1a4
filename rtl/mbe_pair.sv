module mbe_pair #(
  parameter int INFO = 1
) (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            pipe_hold,
  input  logic            in_valid,
  input  mbe_pkg::pixel_t in_pixel,
  input  logic [INFO-1:0] in_info,
  output logic            next_valid,
  output mbe_pkg::pixel_t next_pixel,
  output logic [INFO-1:0] next_info,
  output logic            out_valid,
  output mbe_pkg::pixel_t out_pixel,
  output logic [9:0]      out_cb,
  output logic [9:0]      out_cr,
  output logic            busy
);

  // an even pixel waits for its odd partner, so every pixel leaves with its
  // co-sited Cb/Cr pair, and the odd pixel follows one cycle later; the info
  // word is worked out from the input pixel and travels with it
  logic            even_valid;
  mbe_pkg::pixel_t even_pixel;
  logic            odd_valid;
  mbe_pkg::pixel_t odd_pixel;
  logic [9:0]      odd_cb;
  logic [INFO-1:0] even_info;
  logic [INFO-1:0] odd_info;

  logic [9:0] next_cb;
  logic [9:0] next_cr;

  logic in_even;
  logic in_odd;
  logic pair_done;

  assign in_even = in_valid & ~in_pixel.column[0];
  assign in_odd = in_valid & in_pixel.column[0];
  assign pair_done = in_odd & even_valid;

  // next output
  assign next_valid = pair_done | odd_valid;
  assign next_pixel = odd_valid ? odd_pixel : even_pixel;
  assign next_cb = odd_valid ? odd_cb : even_pixel.chroma;
  assign next_cr = odd_valid ? odd_pixel.chroma : in_pixel.chroma;
  assign next_info = odd_valid ? odd_info : even_info;

  // clock gates
  logic advance;
  logic control_clk;
  logic even_clk;
  logic odd_clk;
  logic out_clk;

  assign advance = ~pipe_hold;

  mbe_clock_gate u_control_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  mbe_clock_gate u_even_gate (
    .clk(clk),
    .enable(advance & in_even),
    .test_enable(scan_en),
    .gated_clk(even_clk)
  );

  mbe_clock_gate u_odd_gate (
    .clk(clk),
    .enable(advance & pair_done),
    .test_enable(scan_en),
    .gated_clk(odd_clk)
  );

  mbe_clock_gate u_out_gate (
    .clk(clk),
    .enable(advance & next_valid),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  // valid bits
  always_ff @(posedge control_clk or negedge reset_n) begin
    if (!reset_n) begin
      even_valid <= 1'b0;
      odd_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      even_valid <= in_even | (even_valid & ~in_odd);
      odd_valid <= pair_done;
      out_valid <= next_valid;
    end
  end

  // waiting even pixel
  always_ff @(posedge even_clk) begin
    even_pixel <= in_pixel;
    even_info <= in_info;
  end

  // completed odd pixel
  always_ff @(posedge odd_clk) begin
    odd_pixel <= in_pixel;
    odd_info <= in_info;
    odd_cb <= even_pixel.chroma;
  end

  // output register
  always_ff @(posedge out_clk) begin
    out_pixel <= next_pixel;
    out_cb <= next_cb;
    out_cr <= next_cr;
  end

  // a waiting even pixel is not counted: at an early field mark its partner
  // never arrives, and the next field's first pixel replaces it
  assign busy = odd_valid | out_valid;

endmodule
