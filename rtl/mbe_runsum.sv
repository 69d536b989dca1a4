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
  input  logic [9:0]  r7_sample,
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
  localparam int LMAX = mbe_pkg::LMAX;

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

  // tails in the current line
  // The edge that loads the tails shifts the line register exactly when a
  // pixel is in stage 7, and no edge between it and the loop edge shifts it.
  // A line tail is therefore taken here, a stage early, one place further
  // along the line when stage 7 is empty.
  logic [9:0] line_ahead [LMAX + 1];
  logic [7:0] r6_tail [2];
  logic [2:0] line_place [2];
  logic [9:0] line_tail [2];

  always_comb begin
    line_ahead[0] = r7_sample;
    for (int i = 1; i <= LMAX; i++) begin
      line_ahead[i] = line_sample[i - 1];
    end
  end

  assign r6_tail[0] = r6_tail0;
  assign r6_tail[1] = r6_tail1;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      line_place[t] = r6_tail[t][5:3] + {2'd0, ~r7_valid};
      line_tail[t] = 10'd0;
      if (r6_tail[t][7] & r6_tail[t][6]) begin
        line_tail[t] = line_ahead[line_place[t]];
      end
    end
  end

  // sample less its tails in the current line, -2046 to 1023
  logic signed [11:0] r6_difference;

  assign r6_difference = $signed({2'd0, r6_sample}) - $signed({2'd0, line_tail[0]}) - $signed({2'd0, line_tail[1]});

  // own copies, so that each component drives its own muxes; a second tail
  // always lies in a capture register, so its select has no slot bit
  logic signed [11:0] difference;
  logic [3:0]         word_select0;
  logic [2:0]         word_select1;
  logic               same_line;
  logic [12:0]        predecessor_sum;

  always_ff @(posedge load_clk) begin
    difference <= r6_difference;
    word_select0 <= {r6_tail0[7] & ~r6_tail0[6], r6_tail0[2:0]};
    word_select1 <= {r6_tail1[7] & ~r6_tail1[6], r6_tail1[2], r6_tail1[0]};
    same_line <= r6_same_line;
    predecessor_sum <= r6_predecessor_sum;
  end

  // tails in the history words
  logic [9:0] word_tail [2];

  always_comb begin
    if (!word_select0[3]) begin
      word_tail[0] = 10'd0;
    end else if (word_select0[0]) begin
      word_tail[0] = word_odd[word_select0[2:1]];
    end else begin
      word_tail[0] = word_even[word_select0[2:1]];
    end
    if (!word_select1[2]) begin
      word_tail[1] = 10'd0;
    end else if (word_select1[0]) begin
      word_tail[1] = word_odd[{word_select1[1], 1'b0}];
    end else begin
      word_tail[1] = word_even[{word_select1[1], 1'b0}];
    end
  end

  // running sum; the loop holds the predecessor select, one add of four
  // terms and the memory test select
  logic [12:0] predecessor;
  logic [12:0] sum_next;

  assign predecessor = same_line ? sum : predecessor_sum;
  assign sum_next = predecessor + {difference[11], difference} - {3'd0, word_tail[0]} - {3'd0, word_tail[1]};

  always_ff @(posedge loop_clk) begin
    sum <= mbist_test ? mbist_sum : sum_next;
  end

  // checks
  // Taking the line tails a stage early relies on these. The line register
  // must hold what the loading edge foresaw, and only an edge that moves a
  // pixel out of stage 7 may shift it.
  for (genvar i = 0; i < LMAX; i++) begin : g_line_check
    assert property (@(posedge clk) $past(advance & r6_valid) !== 1'b1 || line_sample[i] === $past(r7_valid ? line_ahead[i] : line_ahead[i + 1]))
      else $error("running sum line sample %0d not as foreseen at the tail load", i);
    assert property (@(posedge clk) $past(advance & r7_valid) !== 1'b0 || line_sample[i] === $past(line_sample[i]))
      else $error("running sum line sample %0d shifted without a pixel leaving stage 7", i);
  end

  assert property (@(posedge clk) (advance & r6_valid & r6_tail1[7] & ~r6_tail1[6] & r6_tail1[1]) !== 1'b1)
    else $error("running sum second tail in a read slot");

endmodule
