module mutant29_harness
  import mbe_pkg::*;
(
  input  logic      clk,
  input  logic      reset_n,
  input  logic      pipe_hold,
  input  walk_t     walk,
  input  logic      in_valid,
  input  pixel_t    in_pixel,
  input  logic      mbist_test,
  input  logic      mbist_start,
  input  mbist_op_t mbist_history_operation,
  input  mbist_op_t mbist_history_compare,
  input  mbist_op_t mbist_store_operation,
  input  mbist_op_t mbist_store_compare,
  input  logic [15:0] stage_info,
  input  logic      free_valid,
  input  pixel_t    free_pixel
);

  // reset from the start to the first clk edge
  logic clocked = 1'b0;

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
  end

  always_comb begin
    if (!clocked) begin
      reset_at_start: assume (!reset_n);
    end
  end

  // pass 0 in operation
  logic   pass0_valid;
  pixel_t pass0_pixel;

  mbe_pass u_pass0 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .pipe_hold(pipe_hold),
    .conflict(),
    .busy(),
    .walk(walk),
    .in_valid(in_valid),
    .in_pixel(in_pixel),
    .out_valid(pass0_valid),
    .out_pixel(pass0_pixel),
    .mbist_test(mbist_test),
    .mbist_start(mbist_start),
    .mbist_history_operation(mbist_history_operation),
    .mbist_history_compare(mbist_history_compare),
    .mbist_store_operation(mbist_store_operation),
    .mbist_store_compare(mbist_store_compare),
    .mbist_fail()
  );

  // pairing stage input
  logic   stage_valid;
  pixel_t stage_pixel;

`ifdef FREE_INPUT
  assign stage_valid = free_valid;
  assign stage_pixel = free_pixel;
`else
  assign stage_valid = pass0_valid;
  assign stage_pixel = pass0_pixel;
`endif

  // pass 1 pairing stage, and a copy that the proof script mutates
  logic            reference_next_valid;
  pixel_t          reference_next_pixel;
  logic [15:0]     reference_next_info;
  logic            reference_out_valid;
  pixel_t          reference_out_pixel;
  logic [9:0]      reference_out_cb;
  logic [9:0]      reference_out_cr;
  logic            reference_busy;
  logic            mutant_next_valid;
  pixel_t          mutant_next_pixel;
  logic [15:0]     mutant_next_info;
  logic            mutant_out_valid;
  pixel_t          mutant_out_pixel;
  logic [9:0]      mutant_out_cb;
  logic [9:0]      mutant_out_cr;
  logic            mutant_busy;

  mbe_pair #(
    .INFO(16)
  ) u_reference (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .pipe_hold(pipe_hold),
    .in_valid(stage_valid),
    .in_pixel(stage_pixel),
    .in_info(stage_info),
    .next_valid(reference_next_valid),
    .next_pixel(reference_next_pixel),
    .next_info(reference_next_info),
    .out_valid(reference_out_valid),
    .out_pixel(reference_out_pixel),
    .out_cb(reference_out_cb),
    .out_cr(reference_out_cr),
    .busy(reference_busy)
  );

  mbe_pair #(
    .INFO(16)
  ) u_mutant (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .pipe_hold(pipe_hold),
    .in_valid(stage_valid),
    .in_pixel(stage_pixel),
    .in_info(stage_info),
    .next_valid(mutant_next_valid),
    .next_pixel(mutant_next_pixel),
    .next_info(mutant_next_info),
    .out_valid(mutant_out_valid),
    .out_pixel(mutant_out_pixel),
    .out_cb(mutant_out_cb),
    .out_cr(mutant_out_cr),
    .busy(mutant_busy)
  );

  // odd partner at the input
  logic partner;

`ifdef NO_PARTNER
  assign partner = 1'b0;
`else
  assign partner = stage_valid & stage_pixel.column[0];
`endif

  // The data registers of the two copies start unequal and load only with
  // their valid bits, so data is compared where it is valid.
  always_comb begin
    reference_partner: assert (!u_reference.even_valid | partner);
    mutant_partner: assert (!u_mutant.even_valid | partner);
    mutant_valid: assert (mutant_next_valid == reference_next_valid
                          && mutant_out_valid == reference_out_valid
                          && mutant_busy == reference_busy);
    mutant_next: assert (!reference_next_valid
                         | (mutant_next_pixel == reference_next_pixel && mutant_next_info == reference_next_info));
    mutant_out: assert (!reference_out_valid
                        | (mutant_out_pixel == reference_out_pixel
                           && mutant_out_cb == reference_out_cb
                           && mutant_out_cr == reference_out_cr));
  end

endmodule
