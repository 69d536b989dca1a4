module mbe_sram_enable_monitor (
  input logic clk,
  input logic macro_enable
);

  initial begin
    mbe_tb.enable_monitors++;
  end

  // A_MEN between edges is what the macro samples at the next rising edge
  always @(negedge clk) begin
    if (mbe_tb.macros_quiet) begin
      mbe_tb.quiet_watched++;
      if (macro_enable !== 1'b0) begin
        mbe_tb.fail($sformatf("%m: A_MEN %b while every macro must be idle", macro_enable));
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist mbe_sram_enable_monitor u_enable_monitor (
  .clk(A_CLK),
  .macro_enable(A_MEN)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist mbe_sram_enable_monitor u_enable_monitor (
  .clk(A_CLK),
  .macro_enable(A_MEN)
);
