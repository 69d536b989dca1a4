module mbe_stall (
  input  logic clk,
  input  logic reset_n,
  input  logic conflict0,
  input  logic conflict1,
  input  logic output_full_next,
  input  logic setup_busy_next,
  input  logic geometry_busy,
  input  logic pass0_busy,
  input  logic pass1_busy,
  input  logic filter_valid,
  output logic pipe_hold,
  output logic pipeline_empty
);

  // local copies of the output-full and setup flags, so that every term of the
  // hold is a register at this module; their sources keep their own registers
  logic output_full;
  logic setup_busy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      output_full <= 1'b1;
      setup_busy <= 1'b0;
    end else begin
      output_full <= output_full_next;
      setup_busy <= setup_busy_next;
    end
  end

  assign pipe_hold = conflict0 | conflict1 | output_full | setup_busy;

  // drain detection for the field mark
  assign pipeline_empty = ~geometry_busy & ~pass0_busy & ~pass1_busy & ~filter_valid;

endmodule
