module mbe_setup_extremes_tb;

  import mbe_pkg::*;

  localparam int FIELDS = 31;
  localparam int MOST_CASES = 255;
  localparam int ERROR_LINES = 40;
  localparam int SETUP_CYCLES = 41;
  localparam int VELOCITY_STEP = 12;
  localparam int ORIGIN_STEP = 39;

  logic              clk;
  logic              reset_n;
  logic              start;
  logic [5:0][24:0]  difference;
  logic [8:0]        shutter;
  logic [10:0]       centre_column;
  logic [9:0]        centre_line;
  logic              busy_next;
  logic              done;
  walk_t             walk;
  logic [1:0][33:0]  step_column;
  logic [1:0][33:0]  step_line;
  logic [1:0][43:0]  origin;
  logic [7:0]        phase_origin;
  logic [7:0]        phase_column;
  logic [7:0]        phase_line;

  mbe_setup dut (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .start(start),
    .difference(difference),
    .shutter(shutter),
    .centre_column(centre_column),
    .centre_line(centre_line),
    .busy_next(busy_next),
    .done(done),
    .walk(walk),
    .step_column(step_column),
    .step_line(step_line),
    .origin(origin),
    .phase_origin(phase_origin),
    .phase_column(phase_column),
    .phase_line(phase_line)
  );

  logic [63:0] words [0:2 + MOST_CASES * FIELDS];
  int          case_count;
  int          case_number;
  int          errors;
  int          failed_cases;
  bit          case_failed;
  string       case_file;

  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
    end
  end

  function automatic logic [63:0] field(input int index);
    return words[1 + case_number * FIELDS + index];
  endfunction

  function automatic string describe();
    string text;
    text = "";
    for (int i = 0; i < 6; i++)
      text = {text, $sformatf("%0d ", $signed(field(i)))};
    return $sformatf("differences %sshutter %0d, centre %0d %0d", text, field(6), field(7), field(8));
  endfunction

  function automatic void compare(input string what, input logic [63:0] want, input logic [63:0] got);
    if (got !== want) begin
      errors++;
      if (!case_failed)
        failed_cases++;
      case_failed = 1'b1;
      if (errors <= ERROR_LINES)
        $display("SETUP EXTREMES ERROR case %0d (%s) %s: expected %0d, got %0d", case_number, describe(), what,
                 $signed(want), $signed(got));
    end
  endfunction

  // the inputs change right after the start edge, as the active set does
  // at the copy, so no step may sample them on that edge
  task automatic run_case();
    int cycles;

    case_failed = 1'b0;
    @(negedge clk);
    start = 1'b1;
    @(posedge clk);
    #1;
    for (int i = 0; i < 6; i++)
      difference[i] = 25'(field(i));
    shutter = 9'(field(6));
    centre_column = 11'(field(7));
    centre_line = 10'(field(8));
    @(negedge clk);
    start = 1'b0;
    cycles = 1;

    while (!done && cycles < 2 * SETUP_CYCLES) begin
      if (dut.step == 6'(VELOCITY_STEP)) begin
        compare("vxc", field(9), 64'($signed(dut.accumulator[0])));
        compare("vyc", field(10), 64'($signed(dut.accumulator[1])));
        compare("vxc at the divider", field(9), 64'($signed(dut.numerator)));
        compare("vyc at the divider", field(10), 64'($signed(dut.denominator)));
      end
      if (dut.step == 6'(ORIGIN_STEP)) begin
        compare("Gc", field(15), 64'($signed(dut.accumulator[0])));
        compare("Hc", field(16), 64'($signed(dut.accumulator[1])));
      end
      @(negedge clk);
      cycles++;
    end

    compare("setup cycles", 64'(SETUP_CYCLES), 64'(cycles));
    compare("Ga", field(11), 64'($signed(step_column[0])));
    compare("Ha", field(12), 64'($signed(step_column[1])));
    compare("Gb", field(13), 64'($signed(step_line[0])));
    compare("Hb", field(14), 64'($signed(step_line[1])));
    compare("origin x", field(17), 64'($signed(origin[0])));
    compare("origin y", field(18), 64'($signed(origin[1])));
    compare("major y", field(19), 64'(walk.major_y));
    compare("N", field(20), 64'($signed(walk.step)));
    for (int j = 1; j <= LMAX; j++)
      compare($sformatf("N j, j = %0d", j), field(20 + j), 64'($signed(walk.step_times[j])));
    compare("phase origin", field(28), 64'(phase_origin));
    compare("phase column step", field(29), 64'(phase_column));
    compare("phase line step", field(30), 64'(phase_line));

    @(negedge clk);
    if (busy_next || done)
      compare("busy after done", 64'd0, 64'd1);
  endtask

  initial begin
    errors = 0;
    failed_cases = 0;
    case_failed = 1'b0;
    case_number = 0;
    for (int i = 0; i < $size(words); i++)
      words[i] = '0;

    if (!$value$plusargs("cases=%s", case_file))
      case_file = "tests/cases/setup_extremes.hex";
    $readmemh(case_file, words);
    case_count = int'(words[0]);

    // the case count and the end mark must agree, or the file was cut or
    // has the wrong width
    if (case_count < 1 || case_count > MOST_CASES || words[1 + case_count * FIELDS] !== ~64'(case_count)) begin
      $display("SETUP EXTREMES FAIL: %s holds no complete case list", case_file);
      $error("setup extremes: unreadable case file %s", case_file);
      $finish;
    end

    start = 1'b0;
    difference = '0;
    shutter = '0;
    centre_column = '0;
    centre_line = '0;
    reset_n = 1'b0;
    repeat (3)
      @(negedge clk);
    reset_n = 1'b1;
    repeat (2)
      @(negedge clk);

    for (case_number = 0; case_number < case_count; case_number++)
      run_case();

    $display("setup extremes: %0d cases from %s, %0d failed", case_count, case_file, failed_cases);
    if (errors == 0) begin
      $display("SETUP EXTREMES PASS");
    end else begin
      $display("SETUP EXTREMES FAIL: %0d mismatches in %0d cases", errors, failed_cases);
      $error("setup extremes unit test found %0d mismatches", errors);
    end
    $finish;
  end

endmodule
