module mbe_skid #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             stop,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             full_next
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             head_free;
  logic             head_load;
  logic             spare_load;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic             head_clk;
  logic             spare_clk;

  // transfers
  assign push = in_valid & in_ready;
  assign head_free = ~out_valid | out_ready;
  assign head_load = head_free & (spare_valid | push);
  assign spare_load = push & ~head_free;

  // occupancy
  always_comb begin
    if (head_free) begin
      head_valid_next = spare_valid | push;
      spare_valid_next = 1'b0;
    end else begin
      head_valid_next = 1'b1;
      spare_valid_next = spare_valid | push;
    end
  end

  assign full_next = spare_valid_next;

  // ready stays low through reset, so nothing is accepted before the first
  // edge after it, and from a stop on
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= ~spare_valid_next & ~stop;
    end
  end

  // head entry
  mbe_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  // reset so that TUSER at the output is never unknown, valid or not
  always_ff @(posedge head_clk or negedge reset_n) begin
    if (!reset_n) begin
      out_data <= '0;
    end else begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // spare entry
  mbe_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
