module mbe_addrgen (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            pipe_hold,
  input  mbe_pkg::walk_t  walk,
  input  mbe_pkg::pixel_t in_pixel,
  output logic [15:0]     in_info,
  input  logic            next_valid,
  input  logic [15:0]     next_info,
  input  logic            r1_valid,
  input  logic            r2_valid,
  input  logic            r3_valid,
  input  mbe_pkg::pixel_t r3_pixel,
  output logic            store_read,
  output logic [8:0]      store_column,
  output logic [2:0]      r2_buffer_index,
  input  logic [2:0]      store_length,
  input  logic [2:0]      buffer_length,
  output logic [2:0]      r4_length,
  output logic            r4_read0_valid,
  output logic            r4_read0_bank,
  output logic [9:0]      r4_read0_address,
  output logic            r4_read1_valid,
  output logic            r4_read1_bank,
  output logic [9:0]      r4_read1_address,
  output logic [7:0]      r4_tail0,
  output logic [7:0]      r4_tail1,
  output logic            r4_same_line,
  output logic            r4_from_store,
  output logic            r4_buffered,
  output logic [2:0]      r4_buffer_index
);

  localparam int LMAX = mbe_pkg::LMAX;

  // tail select word: {valid, from_line, line_index[2:0], register[1:0], half}
  // register: {bank, slot}; slot set for the first of two reads in one bank

  logic advance;

  assign advance = ~pipe_hold;

  // predecessor of an input pixel, kept with it while it waits for pairing
  logic signed [12:0] first_numerator;
  logic signed [1:0]  first_offset;
  logic               in_same_line;
  logic               in_inside;
  logic [9:0]         predecessor_column;
  logic [9:0]         predecessor_left;

  assign first_numerator = $signed({walk.step_times[1][11], walk.step_times[1]}) - $signed({5'b0, in_pixel.phase}) + 13'sd255;
  assign first_offset = first_numerator[9:8];

  always_comb begin
    if (walk.major_y) begin
      in_same_line = 1'b0;
      in_inside = (in_pixel.line != '0);
      if (first_offset == 2'sd1) begin
        in_inside = in_inside & (in_pixel.column != '0);
      end
      if (first_offset == -2'sd1) begin
        in_inside = in_inside & (in_pixel.columns_left != '0);
      end
      predecessor_column = in_pixel.column - {{8{first_offset[1]}}, first_offset};
      predecessor_left = in_pixel.columns_left + {{8{first_offset[1]}}, first_offset};
    end else begin
      in_same_line = (first_offset == 2'sd0);
      in_inside = (in_pixel.column != '0) & (in_same_line | (in_pixel.line != '0));
      predecessor_column = in_pixel.column - 10'd1;
      predecessor_left = in_pixel.columns_left + 10'd1;
    end
  end

  assign in_info = {in_inside, in_same_line & in_inside, in_inside & ~in_same_line, predecessor_left < 10'd7, predecessor_left[2:0], predecessor_column[8:0]};

  // the store read address goes straight into the store's input register
  logic       info_inside;
  logic       info_same_line;
  logic       info_from_store;
  logic       info_buffered;
  logic [2:0] info_buffer_index;

  assign {info_inside, info_same_line, info_from_store, info_buffered, info_buffer_index, store_column} = next_info;
  assign store_read = next_valid & info_from_store & ~info_buffered;

  // clock gates
  logic control_clk;
  logic r1_clk;
  logic r2_clk;
  logic r3_clk;
  logic r4_clk;

  mbe_clock_gate u_control_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  mbe_clock_gate u_r1_gate (
    .clk(clk),
    .enable(advance & next_valid),
    .test_enable(scan_en),
    .gated_clk(r1_clk)
  );

  mbe_clock_gate u_r2_gate (
    .clk(clk),
    .enable(advance & r1_valid),
    .test_enable(scan_en),
    .gated_clk(r2_clk)
  );

  mbe_clock_gate u_r3_gate (
    .clk(clk),
    .enable(advance & r2_valid),
    .test_enable(scan_en),
    .gated_clk(r3_clk)
  );

  mbe_clock_gate u_r4_gate (
    .clk(clk),
    .enable(advance & r3_valid),
    .test_enable(scan_en),
    .gated_clk(r4_clk)
  );

  // stage 1: predecessor flags
  logic       r1_same_line;
  logic       r1_inside;
  logic       r1_from_store;
  logic       r1_buffered;
  logic [2:0] r1_buffer_index;

  always_ff @(posedge r1_clk) begin
    r1_same_line <= info_same_line;
    r1_inside <= info_inside;
    r1_from_store <= info_from_store;
    r1_buffered <= info_buffered;
    r1_buffer_index <= info_buffer_index;
  end

  function automatic logic signed [3:0] offset(input logic [11:0] step_times, input logic [7:0] phase);
    logic signed [12:0] numerator;
    numerator = $signed({step_times[11], step_times}) - $signed({5'b0, phase}) + 13'sd255;
    return numerator[11:8];
  endfunction

  // stage 2
  logic              r2_same_line;
  logic              r2_inside;
  logic              r2_from_store;
  logic              r2_buffered;

  always_ff @(posedge r2_clk) begin
    r2_same_line <= r1_same_line;
    r2_inside <= r1_inside;
    r2_from_store <= r1_from_store;
    r2_buffered <= r1_buffered;
    r2_buffer_index <= r1_buffer_index;
  end

  // stage 3
  logic              r3_same_line;
  logic              r3_inside;
  logic              r3_from_store;
  logic              r3_buffered;
  logic [2:0]        r3_buffer_index;

  always_ff @(posedge r3_clk) begin
    r3_same_line <= r2_same_line;
    r3_inside <= r2_inside;
    r3_from_store <= r2_from_store;
    r3_buffered <= r2_buffered;
    r3_buffer_index <= r2_buffer_index;
  end

  // walk offsets of the stage 3 pixel, formed from its phase there rather than
  // carried from stage 1, because the phase travels with the pixel anyway
  logic signed [3:0] r3_offset [1:LMAX];

  always_comb begin
    for (int j = 1; j <= LMAX; j++) begin
      r3_offset[j] = offset(walk.step_times[j], r3_pixel.phase);
    end
  end

  // length limiter; the same-line predecessor is the previous valid pixel
  logic [2:0] previous_length;
  logic [2:0] predecessor_length;
  logic [2:0] lower_length;
  logic [3:0] upper_length;
  logic [2:0] raised_length;
  logic [2:0] length;

  always_comb begin
    if (!r3_inside) begin
      predecessor_length = 3'd0;
    end else if (r3_same_line) begin
      predecessor_length = previous_length;
    end else if (r3_buffered) begin
      predecessor_length = buffer_length;
    end else begin
      predecessor_length = store_length;
    end
  end

  assign lower_length = (predecessor_length != 3'd0) ? predecessor_length - 3'd1 : 3'd0;
  assign upper_length = {1'b0, predecessor_length} + 4'd1;
  assign raised_length = (r3_pixel.target_length > lower_length) ? r3_pixel.target_length : lower_length;
  assign length = ({1'b0, raised_length} < upper_length) ? raised_length : upper_length[2:0];

  always_ff @(posedge r4_clk) begin
    previous_length <= length;
  end

  // tails at walk distances Lp and Lp - 1
  logic              tail_valid [2];
  logic [2:0]        distance [2];
  logic signed [3:0] tail_offset [2];
  logic [9:0]        column_step [2];
  logic [2:0]        line_step [2];
  logic [9:0]        tail_column [2];
  logic [2:0]        tail_slot [2];
  logic              tail_current [2];
  logic              tail_bank [2];
  logic [9:0]        tail_address [2];

  assign tail_valid[0] = (length <= predecessor_length);
  assign tail_valid[1] = (length < predecessor_length);
  assign distance[0] = predecessor_length;
  assign distance[1] = predecessor_length - 3'd1;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      tail_offset[t] = 4'sd0;
      for (int j = 1; j <= LMAX; j++) begin
        if (distance[t] == 3'(j)) begin
          tail_offset[t] = r3_offset[j];
        end
      end
      if (walk.major_y) begin
        column_step[t] = {{6{tail_offset[t][3]}}, tail_offset[t]};
        line_step[t] = distance[t];
      end else begin
        column_step[t] = {7'd0, distance[t]};
        line_step[t] = tail_offset[t][2:0];
      end
      tail_column[t] = r3_pixel.column - column_step[t];
      tail_slot[t] = r3_pixel.line[2:0] - line_step[t];
      tail_current[t] = ~walk.major_y & (tail_offset[t] == 4'sd0);
      tail_bank[t] = tail_column[t][1] ^ tail_slot[t][0];
      tail_address[t] = {tail_slot[t], tail_column[t][8:2]};
    end
  end

  // history reads; a second tail in the word of the first needs no read
  logic read_valid [2];
  logic same_word;
  logic same_bank;

  assign same_word = (tail_bank[0] == tail_bank[1]) & (tail_address[0] == tail_address[1]);
  assign read_valid[0] = r3_valid & tail_valid[0] & ~tail_current[0];
  assign read_valid[1] = r3_valid & tail_valid[1] & ~tail_current[1] & ~(read_valid[0] & same_word);
  assign same_bank = read_valid[1] & (tail_bank[0] == tail_bank[1]);

  logic [7:0] tail_select [2];

  assign tail_select[0] = {tail_valid[0], tail_current[0], distance[0] - 3'd1, tail_bank[0], same_bank, tail_column[0][0]};
  assign tail_select[1] = {tail_valid[1], tail_current[1], distance[1] - 3'd1, read_valid[1] ? tail_bank[1] : tail_bank[0], 1'b0, tail_column[1][0]};

  // stage 4
  always_ff @(posedge control_clk or negedge reset_n) begin
    if (!reset_n) begin
      r4_read0_valid <= 1'b0;
      r4_read1_valid <= 1'b0;
    end else begin
      r4_read0_valid <= read_valid[0];
      r4_read1_valid <= read_valid[1];
    end
  end

  always_ff @(posedge r4_clk) begin
    r4_length <= length;
    r4_read0_bank <= tail_bank[0];
    r4_read0_address <= tail_address[0];
    r4_read1_bank <= tail_bank[1];
    r4_read1_address <= tail_address[1];
    r4_tail0 <= tail_select[0];
    r4_tail1 <= tail_select[1];
    r4_same_line <= r3_same_line;
    r4_from_store <= r3_from_store;
    r4_buffered <= r3_buffered;
    r4_buffer_index <= r3_buffer_index;
  end

endmodule
