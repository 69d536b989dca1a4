module mbe_stall_count_tb;

  localparam int WIDTH = 4;
  localparam int LIMIT = (1 << WIDTH) - 1;
  localparam int ERROR_LINES = 20;

  logic clk;
  logic reset_n;
  logic scan_en;
  logic input_valid;
  logic input_ready;
  logic field_mark;
  logic [WIDTH-1:0] stalls;
  logic [7:0] fields;

  mbe_stall_count #(.WIDTH(WIDTH)) dut (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .input_valid(input_valid),
    .input_ready(input_ready),
    .field_mark(field_mark),
    .stalls(stalls),
    .fields(fields)
  );

  // reference
  int running;
  bit started;
  int want_stalls;
  int want_fields;
  int updates;

  // what the run reached
  int saturated_edges;
  int saturated_updates;
  int below_limit_updates;
  int starts_after_reset;
  int wraps;

  longint cycle;
  int errors;
  int seed;
  logic [31:0] random_state;

  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
    end
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return next_random() % 100 < percent;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LINES)
      $display("STALL COUNT ERROR cycle %0d: %s", cycle, message);
  endfunction

  // the reference takes the same rising edge; the reset clears at once
  always @(posedge clk) begin
    cycle++;
    if (reset_n === 1'b1) begin
      if (input_valid && input_ready && field_mark) begin
        if (started) begin
          want_stalls = running;
          want_fields = (want_fields + 1) % 256;
          updates++;
          if (running == LIMIT)
            saturated_updates++;
          else
            below_limit_updates++;
          if (want_fields == 0)
            wraps++;
        end else begin
          starts_after_reset++;
        end
        running = 0;
        started = 1;
      end else if (input_valid && !input_ready) begin
        if (running == LIMIT)
          saturated_edges++;
        else
          running++;
      end
    end
  end

  always @(negedge reset_n) begin
    running = 0;
    started = 0;
    want_stalls = 0;
    want_fields = 0;
  end

  // outputs are judged shortly after every rising edge, clear of the input
  // and reset changes at the falling edge
  always @(posedge clk) begin
    #2;
    if (stalls !== WIDTH'(want_stalls) || fields !== 8'(want_fields))
      fail($sformatf("stalls %0d fields %0d, expected stalls %0d fields %0d", stalls, fields, want_stalls,
                     want_fields));
  end

  // one clk cycle of inputs, applied at the falling edge
  task automatic step(input bit valid, input bit ready, input bit mark);
    @(negedge clk);
    input_valid = valid;
    input_ready = ready;
    field_mark = mark;
  endtask

  task automatic mark_transfer();
    step(1, 1, 1);
  endtask

  task automatic stall_edges(input int count);
    repeat (count)
      step(1, 0, next_random() % 2);
  endtask

  // random inputs during the reset, and idle ones at its end unless busy is set
  task automatic reset_pulse(input int cycles, input bit busy);
    @(negedge clk);
    reset_n = 1'b0;
    input_valid = next_random() % 2;
    input_ready = next_random() % 2;
    field_mark = next_random() % 2;
    repeat (cycles)
      @(negedge clk);
    reset_n = 1'b1;
    if (!busy) begin
      input_valid = 1'b0;
      field_mark = 1'b0;
    end
  endtask

  task automatic expect_now(input int want_count, input int want_marks, input string what);
    @(posedge clk);
    #1;
    if (stalls !== WIDTH'(want_count) || fields !== 8'(want_marks))
      fail($sformatf("%s: stalls %0d fields %0d, expected stalls %0d fields %0d", what, stalls, fields,
                     want_count, want_marks));
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    running = 0;
    started = 0;
    want_stalls = 0;
    want_fields = 0;
    updates = 0;
    saturated_edges = 0;
    saturated_updates = 0;
    below_limit_updates = 0;
    starts_after_reset = 0;
    wraps = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    void'(next_random());

    scan_en = 1'b0;
    input_valid = 1'b0;
    input_ready = 1'b0;
    field_mark = 1'b0;
    reset_n = 1'b0;
    repeat (3)
      @(negedge clk);
    reset_n = 1'b1;

    // stalls before the first mark are never reported, and the first mark
    // only starts the count
    stall_edges(5);
    mark_transfer();
    expect_now(0, 0, "first mark after reset");
    stall_edges(3);
    step(0, 0, 1);
    step(0, 1, 0);
    step(1, 1, 0);
    step(0, 0, 0);
    stall_edges(2);
    mark_transfer();
    expect_now(5, 1, "second mark");

    // one either side of the limit, then far beyond it
    stall_edges(LIMIT - 1);
    mark_transfer();
    expect_now(LIMIT - 1, 2, "one below the limit");
    stall_edges(LIMIT);
    mark_transfer();
    expect_now(LIMIT, 3, "at the limit");
    stall_edges(LIMIT + 1);
    mark_transfer();
    expect_now(LIMIT, 4, "one beyond the limit");
    stall_edges(3 * LIMIT + 7);
    mark_transfer();
    expect_now(LIMIT, 5, "far beyond the limit");

    // the count restarts at every mark, even from saturation
    stall_edges(2);
    mark_transfer();
    expect_now(2, 6, "restart after saturation");
    mark_transfer();
    expect_now(0, 7, "marks back to back");

    // a mark offered but not taken is a stall edge, and a mark without
    // valid is nothing
    step(1, 0, 1);
    step(0, 1, 1);
    step(0, 0, 1);
    mark_transfer();
    expect_now(1, 8, "mark offered and refused");

    // a core reset during a field clears both figures, and the next mark
    // only starts the count
    stall_edges(4);
    reset_pulse(2, 0);
    expect_now(0, 0, "core reset during a field");
    stall_edges(6);
    mark_transfer();
    expect_now(0, 0, "first mark after a core reset");
    stall_edges(7);
    mark_transfer();
    expect_now(7, 1, "second mark after a core reset");

    // a core reset at the edge of a mark transfer
    stall_edges(3);
    @(negedge clk);
    input_valid = 1'b1;
    input_ready = 1'b1;
    field_mark = 1'b1;
    @(posedge clk);
    #1;
    reset_n = 1'b0;
    @(negedge clk);
    input_valid = 1'b0;
    @(negedge clk);
    reset_n = 1'b1;
    expect_now(0, 0, "core reset just after a mark transfer");

    // FIELDS through its wrap
    for (int i = 0; i < 300; i++) begin
      stall_edges(next_random() % 20);
      mark_transfer();
    end

    // random traffic with random resets
    for (int i = 0; i < 20000; i++) begin
      if (chance(1) && chance(10))
        reset_pulse(1 + next_random() % 3, 1);
      else if (chance(3))
        step(1, 1, 1);
      else
        step(chance(80), chance(30), chance(20));
    end

    @(negedge clk);
    $display("stall count: width %0d, %0d cycles, %0d updates, %0d at the limit, %0d below it, %0d stall edges while saturated, %0d FIELDS wraps, %0d first marks after reset",
             WIDTH, cycle, updates, saturated_updates, below_limit_updates, saturated_edges, wraps, starts_after_reset);
    if (saturated_updates == 0 || saturated_edges == 0 || below_limit_updates == 0 || wraps == 0 || starts_after_reset < 2)
      fail("the run did not reach saturation, a figure below the limit, a FIELDS wrap and a start after reset");
    if (errors == 0) begin
      $display("STALL COUNT PASS");
    end else begin
      $display("STALL COUNT FAIL: %0d errors", errors);
      $error("stall count unit test found %0d errors", errors);
    end
    $finish;
  end

endmodule
