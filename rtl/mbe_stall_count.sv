module mbe_stall_count #(
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             input_valid,
  input  logic             input_ready,
  input  logic             field_mark,
  output logic [WIDTH-1:0] stalls,
  output logic [7:0]       fields
);

  logic             mark_transfer;
  logic             stall_cycle;
  logic             started;
  logic [WIDTH-1:0] running_count;
  logic             running_full;
  logic             count_clk;
  logic             snapshot_clk;

  // events at the input port
  assign mark_transfer = input_valid & input_ready & field_mark;
  assign stall_cycle = input_valid & ~input_ready;

  // running count of the current field
  // The count saturates by closing its gate, so the ports reach the flops
  // only through the gate enable and the clear.
  assign running_full = &running_count;

  mbe_clock_gate u_count_gate (
    .clk(clk),
    .enable(mark_transfer | stall_cycle & ~running_full | ~reset_n),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge reset_n) begin
    if (!reset_n) begin
      running_count <= '0;
      started <= 1'b0;
    end else begin
      running_count <= mark_transfer ? '0 : running_count + WIDTH'(1);
      started <= started | mark_transfer;
    end
  end

  // figures of the last complete field
  mbe_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(mark_transfer & started | ~reset_n),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge reset_n) begin
    if (!reset_n) begin
      stalls <= '0;
      fields <= '0;
    end else begin
      stalls <= running_count;
      fields <= fields + 8'd1;
    end
  end

endmodule
