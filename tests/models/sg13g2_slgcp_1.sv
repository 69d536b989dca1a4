module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  // behavioural stand-in for the kit's cell in RTL runs: the enable is
  // latched while CLK is low and masks the high phase
  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
