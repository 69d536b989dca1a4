module mbe_sram_1024x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        hold,
  input  logic        test_mode,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // read data free on every step
  assign read_data = $anyseq;

endmodule
