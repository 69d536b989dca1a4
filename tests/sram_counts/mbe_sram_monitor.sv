module mbe_sram_monitor #(
  parameter int ADDRESS_BITS = 10
) (
  input logic                    clk,
  input logic                    macro_enable,
  input logic                    write,
  input logic [ADDRESS_BITS-1:0] address
);

  // one line per macro access, as the macro samples it on the rising edge
  always @(posedge clk) begin
    if (macro_enable === 1'b1) begin
      $display("SRAM %m %0.3f %s %0d", $realtime, (write === 1'b1) ? "W" : "R", address);
    end else if (macro_enable !== 1'b0) begin
      $display("SRAM %m %0.3f X %0d", $realtime, address);
    end
  end

endmodule

bind mbe_sram_1024x64 mbe_sram_monitor #(.ADDRESS_BITS(10)) u_access_monitor (
  .clk(clk),
  .macro_enable(macro_enable),
  .write(write),
  .address(address)
);

bind mbe_sram_512x64 mbe_sram_monitor #(.ADDRESS_BITS(9)) u_access_monitor (
  .clk(clk),
  .macro_enable(macro_enable),
  .write(write),
  .address(address)
);
