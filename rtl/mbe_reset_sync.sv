module mbe_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic sync_reset_n
);

  // assertion and release both follow the clock, so that a reset never
  // changes a register inside another domain's sampling window
  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], reset_n};
  end

  assign sync_reset_n = stages[1];

endmodule
