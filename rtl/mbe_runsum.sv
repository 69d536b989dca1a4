module mbe_runsum (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        pipe_hold,
  input  logic        r6_valid,
  input  logic [7:0]  r6_tail0,
  input  logic [7:0]  r6_tail1,
  input  logic        r6_same_line,
  input  logic [12:0] r6_predecessor_sum,
  input  logic [9:0]  r6_sample,
  input  logic        r7_valid,
  input  logic [9:0]  word_even [4],
  input  logic [9:0]  word_odd [4],
  input  logic [9:0]  line_sample [mbe_pkg::LMAX],
  input  logic        mbist_test,
  input  logic [12:0] mbist_sum,
  output logic        loop_clk,
  output logic [12:0] sum
);

  // tail select word: {valid, from_line, line_index[2:0], register[1:0], half}
  // register: 0 capture of bank 0, 1 slot of bank 0, 2 capture of bank 1, 3 slot of bank 1

  logic advance;
  logic load_clk;

  assign advance = ~pipe_hold;

  mbe_clock_gate u_load_gate (
    .clk(clk),
    .enable(advance & r6_valid),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  // the test flag joins the valid bit and not the hold, so that pipe_hold
  // keeps its depth to this gate; it is low all through a memory test
  mbe_clock_gate u_loop_gate (
    .clk(clk),
    .enable(advance & (r7_valid | mbist_test)),
    .test_enable(scan_en),
    .gated_clk(loop_clk)
  );

  // own copies of the selects, so that each component drives its own muxes
  logic [7:0]  tail [2];
  logic        same_line;
  logic [12:0] predecessor_sum;
  logic [9:0]  sample;

  always_ff @(posedge load_clk) begin
    tail[0] <= r6_tail0;
    tail[1] <= r6_tail1;
    same_line <= r6_same_line;
    predecessor_sum <= r6_predecessor_sum;
    sample <= r6_sample;
  end

  // tail samples
  logic [9:0] tail_sample [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      if (!tail[t][7]) begin
        tail_sample[t] = 10'd0;
      end else if (tail[t][6]) begin
        tail_sample[t] = 10'd0;
        for (int i = 0; i < mbe_pkg::LMAX; i++) begin
          if (tail[t][5:3] == 3'(i)) begin
            tail_sample[t] = line_sample[i];
          end
        end
      end else if (tail[t][0]) begin
        tail_sample[t] = word_odd[tail[t][2:1]];
      end else begin
        tail_sample[t] = word_even[tail[t][2:1]];
      end
    end
  end

  // running sum; only the predecessor select, one add and the memory test
  // select are in the loop
  logic signed [13:0] increment;
  logic [12:0]        predecessor;
  logic [12:0]        sum_next;

  assign increment = $signed({4'd0, sample}) - $signed({4'd0, tail_sample[0]}) - $signed({4'd0, tail_sample[1]});
  assign predecessor = same_line ? sum : predecessor_sum;
  assign sum_next = predecessor + increment[12:0];

  always_ff @(posedge loop_clk) begin
    sum <= mbist_test ? mbist_sum : sum_next;
  end

endmodule
