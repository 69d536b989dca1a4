module mbe_mbist_march #(
  parameter int ADDRESS_BITS = 10
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    start,
  output logic                    valid,
  output logic                    write,
  output logic                    invert,
  output logic                    checkerboard,
  output logic                    address_word,
  output logic [ADDRESS_BITS-1:0] address
);

  // elements 0 to 5 are March C- on the solid background, 6 to 11 the same on
  // the checkerboard, 12 writes and 13 reads the address word
  localparam logic [3:0] LAST_ELEMENT = 4'd13;
  localparam logic [ADDRESS_BITS-1:0] TOP = '1;

  function automatic logic descending(input logic [3:0] element_number);
    return (element_number == 4'd3) | (element_number == 4'd4) | (element_number == 4'd9) | (element_number == 4'd10);
  endfunction

  function automatic logic paired(input logic [3:0] element_number);
    return ((element_number >= 4'd1) & (element_number <= 4'd4)) | ((element_number >= 4'd7) & (element_number <= 4'd10));
  endfunction

  logic [3:0]              element;
  logic                    second;
  logic                    element_end;
  logic                    valid_next;
  logic [3:0]              element_next;
  logic                    second_next;
  logic [ADDRESS_BITS-1:0] address_next;

  // walk: a paired element reads and then writes each address
  assign element_end = descending(element) ? (address == '0) : (address == TOP);

  always_comb begin
    valid_next = valid;
    element_next = element;
    second_next = 1'b0;
    address_next = address;
    if (start) begin
      valid_next = 1'b1;
      element_next = 4'd0;
      address_next = '0;
    end else if (paired(element) & ~second) begin
      second_next = 1'b1;
    end else if (!element_end) begin
      address_next = descending(element) ? address - 1'b1 : address + 1'b1;
    end else if (element == LAST_ELEMENT) begin
      valid_next = 1'b0;
    end else begin
      element_next = element + 4'd1;
      address_next = descending(element + 4'd1) ? TOP : '0;
    end
  end

  // operation of the next edge
  logic write_next;
  logic invert_next;

  always_comb begin
    write_next = second_next;
    invert_next = 1'b0;
    case (element_next)
      4'd0, 4'd6, 4'd12: write_next = 1'b1;
      4'd1, 4'd3, 4'd7, 4'd9: invert_next = second_next;
      4'd2, 4'd4, 4'd8, 4'd10: invert_next = ~second_next;
      default: write_next = second_next;
    endcase
  end

  // registers switch only while a test runs
  logic march_clk;

  mbe_clock_gate u_gate (
    .clk(clk),
    .enable(start | valid),
    .test_enable(scan_en),
    .gated_clk(march_clk)
  );

  always_ff @(posedge march_clk or negedge reset_n) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_next;
    end
  end

  always_ff @(posedge march_clk) begin
    element <= element_next;
    second <= second_next;
    address <= address_next;
    write <= write_next;
    invert <= invert_next;
    checkerboard <= (element_next >= 4'd6) & (element_next <= 4'd11);
    address_word <= element_next >= 4'd12;
  end

endmodule
