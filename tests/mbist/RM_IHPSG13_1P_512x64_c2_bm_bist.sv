module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  mbe_fault_sram #(
    .ADDRESS_BITS(9),
    .WIDTH(64)
  ) u_array (
    .clk(A_CLK),
    .enable(A_MEN),
    .write(A_WEN),
    .read(A_REN),
    .address(A_ADDR),
    .write_data(A_DIN),
    .mask(A_BM),
    .bist_enable(A_BIST_EN),
    .read_data(A_DOUT)
  );

endmodule
