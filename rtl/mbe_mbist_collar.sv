module mbe_mbist_collar
  import mbe_pkg::*;
#(
  parameter int ADDRESS_BITS = 10
) (
  input  logic                    fail_clk,
  input  logic                    reset_n,
  input  logic                    start,
  input  mbist_op_t               operation,
  input  mbist_op_t               compare,
  input  logic [63:0]             capture,
  output logic                    enable,
  output logic                    write,
  output logic [ADDRESS_BITS-1:0] address,
  output logic [63:0]             data,
  output logic                    fail
);

  // solid, checkerboard (0x5555... at even addresses) or the address word,
  // whose bit i is address bit i mod 10, inverted in odd groups of ten
  function automatic logic [63:0] pattern(input mbist_op_t op);
    logic [63:0] value;
    for (int i = 0; i < 64; i++) begin
      value[i] = op.invert;
      if (op.checkerboard) begin
        value[i] = value[i] ^ op.address[0] ^ ((i % 2) == 0);
      end
      if (op.address_word) begin
        value[i] = value[i] ^ op.address[i % 10] ^ (((i / 10) % 2) == 1);
      end
    end
    return value;
  endfunction

  // operation for the macro input registers
  assign enable = operation.valid;
  assign write = operation.write;
  assign address = operation.address[ADDRESS_BITS-1:0];
  assign data = pattern(operation);

  // sticky fail bit, cleared as a test starts. Its clock is enabled by
  // start | compare.valid, and one gate serves the collars of one stream.
  logic mismatch;

  assign mismatch = |(capture ^ pattern(compare));

  always_ff @(posedge fail_clk or negedge reset_n) begin
    if (!reset_n) begin
      fail <= 1'b0;
    end else begin
      fail <= ~start & (fail | mismatch);
    end
  end

endmodule
