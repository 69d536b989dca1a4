module mbe_mbist
  import mbe_pkg::*;
(
  input  logic      clk,
  input  logic      reset_n,
  input  logic      scan_en,
  input  logic      run,
  input  logic      stopped,
  input  logic      input_empty,
  input  logic      pipeline_empty,
  input  logic      output_empty,
  input  logic      setup_busy_next,
  input  logic      pipe_hold,
  input  logic [7:0] fail,
  output logic      state_clk,
  output logic      draining,
  output logic [1:0] test,
  output logic      start,
  output mbist_op_t history_operation,
  output mbist_op_t history_compare,
  output mbist_op_t store_operation,
  output mbist_op_t store_compare,
  output logic      done,
  output logic      failed,
  output logic [9:0] status
);

  // states: idle (no flag set), draining, testing and done
  logic testing;
  logic finish;
  logic ended;
  logic draining_next;
  logic testing_next;
  logic done_next;

  // the input has stopped at a pair boundary and everything behind it is empty
  assign start = draining & run & stopped & input_empty & pipeline_empty & output_empty & ~setup_busy_next;

  always_comb begin
    draining_next = draining ? run & ~start : run & ~testing & ~done;
    testing_next = start | (testing & ~finish);
    done_next = (testing & finish) | (done & run);
  end

  mbe_clock_gate u_state_gate (
    .clk(clk),
    .enable(run | draining | testing | done),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  // the pins are registers, and the test copies load with the state
  always_ff @(posedge state_clk or negedge reset_n) begin
    if (!reset_n) begin
      draining <= 1'b0;
      testing <= 1'b0;
      test <= '0;
      done <= 1'b0;
      failed <= 1'b0;
      ended <= 1'b0;
    end else begin
      draining <= draining_next;
      testing <= testing_next;
      test <= {2{testing_next}};
      done <= done_next;
      failed <= (testing & finish) ? |fail : failed & done_next;
      ended <= (testing & finish) | (ended & ~start);
    end
  end

  assign status = {draining | testing, ended, fail};

  // operation streams of the 1024- and 512-word macros, each delayed by three
  // edges to its compare, which is made one edge after the capture
  logic test_clk;

  mbe_clock_gate u_test_gate (
    .clk(clk),
    .enable(testing),
    .test_enable(scan_en),
    .gated_clk(test_clk)
  );

  for (genvar s = 0; s < 2; s++) begin : g_stream
    localparam int BITS = (s == 0) ? 10 : 9;

    logic            march_valid;
    logic            march_write;
    logic            march_invert;
    logic            march_checkerboard;
    logic            march_address_word;
    logic [BITS-1:0] march_address;

    mbe_mbist_march #(
      .ADDRESS_BITS(BITS)
    ) u_march (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .start(start),
      .valid(march_valid),
      .write(march_write),
      .invert(march_invert),
      .checkerboard(march_checkerboard),
      .address_word(march_address_word),
      .address(march_address)
    );

    logic [3:1]           stage_valid;
    logic [3:1]           stage_write;
    logic [3:1]           stage_invert;
    logic [3:1]           stage_checkerboard;
    logic [3:1]           stage_address_word;
    logic [3:1][BITS-1:0] stage_address;

    always_ff @(posedge test_clk or negedge reset_n) begin
      if (!reset_n) begin
        stage_valid <= '0;
      end else begin
        stage_valid <= {stage_valid[2:1], march_valid};
      end
    end

    always_ff @(posedge test_clk) begin
      stage_write <= {stage_write[2:1], march_write};
      stage_invert <= {stage_invert[2:1], march_invert};
      stage_checkerboard <= {stage_checkerboard[2:1], march_checkerboard};
      stage_address_word <= {stage_address_word[2:1], march_address_word};
      stage_address <= {stage_address[2:1], march_address};
    end

    mbist_op_t operation;
    mbist_op_t compare;

    always_comb begin
      operation.valid = march_valid;
      operation.write = march_write;
      operation.invert = march_invert;
      operation.checkerboard = march_checkerboard;
      operation.address_word = march_address_word;
      operation.address = 10'(march_address);
      compare.valid = stage_valid[3] & ~stage_write[3];
      compare.write = 1'b0;
      compare.invert = stage_invert[3];
      compare.checkerboard = stage_checkerboard[3];
      compare.address_word = stage_address_word[3];
      compare.address = 10'(stage_address[3]);
    end

    if (s == 0) begin : g_history
      assign history_operation = operation;
      assign history_compare = compare;
    end else begin : g_store
      assign store_operation = operation;
      assign store_compare = compare;
    end

    // the 1024-word stream is the longer one, and the test ends one edge
    // after its last compare
    if (s == 0) begin : g_end
      logic retired;

      always_ff @(posedge test_clk or negedge reset_n) begin
        if (!reset_n) begin
          retired <= 1'b0;
        end else begin
          retired <= stage_valid[3];
        end
      end

      assign finish = retired & ~stage_valid[3];
    end
  end

  // the empty pipeline leaves the hold low, so no test access is held
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(testing & pipe_hold))
    else $error("pipeline held during a memory test");

endmodule
