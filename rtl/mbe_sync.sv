module mbe_sync (
  input  logic clk,
  input  logic data,
  output logic sync_data
);

  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], data};
  end

  assign sync_data = stages[1];

endmodule
