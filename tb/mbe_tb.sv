module mbe_tb;

  // the whole 540-line field, run outside the sign-off bench, needs a larger
  // case store
`ifndef MBE_TB_CASE_WORDS
`define MBE_TB_CASE_WORDS 131072
`endif
  localparam int CASE_WORDS = `MBE_TB_CASE_WORDS;
  localparam int MAX_SETS = 16;
  localparam int MAX_RECORDS = 32;
  localparam int MAX_FIELDS = 4096;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int RUN_CYCLES = 1500000;
  localparam int ERROR_LINES = 40;

  localparam int RULE_COMMIT = 1;
  localparam int RULE_FULL_RATE = 2;
  localparam int RULE_EARLY = 4;
  localparam int EARLY_GAP_CYCLES = 40;

  localparam int GAPS_NONE = 0;
  localparam int GAPS_PAIRS = 1;
  localparam int GAPS_RANDOM = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;

  localparam int OUTCOME_OPEN = 0;
  localparam int OUTCOME_PRIMARY = 1;
  localparam int OUTCOME_OTHER = 2;
  localparam int OUTCOME_BOTH = 3;
  localparam int OUTCOME_FAILED = 4;
  localparam int OUTCOME_CUT = 5;

  localparam int RESET_CORE = 1;
  localparam int RESET_CONTROL = 2;
  localparam int RESET_BOTH = 3;
  localparam int RESET_CYCLES = 8;

  localparam int STALL_LIMIT = 24'hFF_FFFF;
  localparam int STALL_HISTORY = 16;
  localparam int MARK_BURST = 260;

  // 1080i60 throughput: the field, the lines left to settle at the top of a
  // stripe, the specification's goal and the release goal
  localparam int FIELD_WIDTH = 1920;
  localparam int FIELD_LINES = 540;
  localparam int STRIPE_PIXELS = 512;
  localparam int SETTLE_LINES = 8;
  localparam int SPEC_PIXELS_PER_KCYCLE = 664;
  localparam int RELEASE_PIXELS_PER_KCYCLE = 726;
  localparam string RELEASE_KEY = ":goals:release_pixels_per_kcycle";

  // memory test: edges counted from R, the first clk edge that samples
  // mbist_run high, or from F, the first that samples it low again
  localparam int MBIST_STOP_EDGE = 3;
  localparam int MBIST_START_EDGE = 4;
  localparam int MBIST_DONE_EDGE = 22536;
  localparam int MBIST_TEST_EDGES = MBIST_DONE_EDGE - MBIST_START_EDGE;
  localparam int MBIST_LONE_START_EDGE = 5;
  localparam int MBIST_AGAIN_START_EDGE = 3;
  localparam int MBIST_MARK_START_EDGE = 50;
  localparam int MBIST_DRAIN_EDGE = 2;
  localparam int MBIST_FALL_EDGE = 2;
  localparam int MBIST_WAIT_LIMIT = 60000;
  localparam int MBIST_CUT_EDGE = 8000;
  localparam int MBIST_QUIET_CYCLES = 400;
  localparam logic [31:0] MBIST_IDLE = 32'h0;
  localparam logic [31:0] MBIST_PASSED = 32'h100;
  localparam logic [31:0] MBIST_BUSY = 32'h200;
  localparam logic [31:0] MBIST_BUSY_DONE = 32'h300;

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_STALL_COUNT = 8'h18;
  localparam logic [7:0] ADDRESS_MBIST_STATUS = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h4D42_4504;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [7:0] SHADOW_ADDRESS [15] = '{
    8'h0C, 8'h10, 8'h14,
    8'h20, 8'h24, 8'h28, 8'h2C, 8'h30, 8'h34,
    8'h40, 8'h44, 8'h48, 8'h4C, 8'h50, 8'h54};
  localparam logic [31:0] SHADOW_RESET [15] = '{
    32'd1920, 32'd540, 32'd256,
    32'h001000, 32'h0, 32'h0, 32'h0, 32'h001000, 32'h0,
    32'h001000, 32'h0, 32'h0, 32'h0, 32'h001000, 32'h0};
  localparam logic [31:0] SHADOW_MASK [15] = '{
    32'h0000_0FFE, 32'h0000_07FF, 32'h0000_01FF,
    32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF,
    32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF};
  localparam logic [7:0] UNMAPPED [10] = '{
    8'h1A, 8'h1E, 8'h38, 8'h3C, 8'h58, 8'h5C, 8'h60, 8'h80, 8'hFC, 8'h0D};

  // ports
  logic clk;
  logic ctl_clk;
  logic rst_n;
  logic ctl_rst_n;
  logic [31:0] s_axis_tdata;
  logic [1:0] s_axis_tuser;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [1:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [7:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [7:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic mbist_run;
  logic mbist_done;
  logic mbist_fail;

  mbe dut (
    .clk(clk),
    .ctl_clk(ctl_clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_run(mbist_run),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // run state
  string test_name;
  int seed;
  longint run_limit;
  string pan_case;
  string pending_path;
  int pause_line;
  int pause_cycles;
  real period_ns;
  longint cycle;
  longint ctl_cycle;
  longint last_progress;
  int errors;
  int notes;
  bit finished;

  // case data
  logic [35:0] case_data [CASE_WORDS];
  int set_count;
  int record_count;
  logic [31:0] set_value [MAX_SETS][15];
  int record_set [MAX_RECORDS];
  int record_rule [MAX_RECORDS];
  int record_inputs [MAX_RECORDS];
  int record_outputs [MAX_RECORDS];
  int record_others [MAX_RECORDS];
  int input_base [MAX_RECORDS];
  int output_base [MAX_RECORDS];
  int other_base [MAX_RECORDS];
  bit record_has_other [MAX_RECORDS];
  int record_other_set [MAX_RECORDS];

  // expected output
  int expect_record [$];
  bit expect_dual [$];
  int expect_serial [$];
  int serial_next;
  int current_record;
  bit current_dual;
  int current_serial;
  int current_index;
  bit match_primary;
  bit match_other;
  int field_report_lines;
  int outcome [MAX_FIELDS];
  int outputs_seen [MAX_FIELDS];
  int field_record [MAX_FIELDS];
  longint last_output_cycle;
  longint output_words;

  // stream source and sink
  int ready_mode;
  int ready_hold;
  bit stream_abort;
  int stream_busy;
  int stream_position;
  int stop_after;
  bit stop_release;
  bit stopped;
  longint input_words;
  realtime mark_time;
  realtime write_accept_time;
  realtime first_output_time [MAX_FIELDS];
  realtime core_reset_time;
  realtime ctl_reset_time;
  localparam int RNG_STREAM = 0;
  localparam int RNG_READY = 1;
  localparam int RNG_MISC = 2;
  localparam int RNG_STALL = 3;
  logic [31:0] rng [4];

  // register master
  bit ctl_abort;
  int axil_reads;
  int axil_writes;
  bit read_busy;
  realtime read_accept_time;
  longint read_accept_cycle;

  // stall count taken at the input port: the running count, whether a field
  // mark has started it, and each value of {FIELDS, STALLS} with the time of
  // the clk edge that set it
  int stall_running;
  bit stall_started;
  logic [31:0] stall_value;
  realtime stall_times [$];
  logic [31:0] stall_values [$];
  int stall_updates;
  int stall_updates_since_reset;
  int stall_reads;
  int stall_largest;
  realtime stall_update_time;
  bit stall_reader_on;
  bit mark_read_wanted;
  bit mark_read_armed;

  // reset windows
  int core_low_run;
  int core_high_run;
  bit core_seen_reset;
  bit core_in_reset;
  int ctl_low_run;
  int ctl_high_run;
  bit ctl_seen_reset;
  bit ctl_in_reset;
  bit out_of_reset;

  // memory test: the sampled edges of mbist_run and of the pins, and the
  // input stop
  bit mbist_requested;
  bit mbist_armed;
  longint mbist_rise_cycle;
  longint mbist_fall_cycle;
  longint mbist_done_cycle;
  longint mbist_late_end;
  logic mbist_fail_held;
  bit input_stop_due;
  bit input_stop_broken;
  longint input_stop_cycle;
  longint last_mvalid_cycle;
  realtime ctl_open_time;

  // Windows in which no macro may be enabled. The bench cannot see A_MEN,
  // so monitors bound into the macros in the simulator's own runs judge it
  // and count here the falling edges that they watched.
  bit macros_quiet;
  longint quiet_cycles;
  int enable_monitors = 0;
  longint quiet_watched = 0;

  // throughput
  bit measuring;
  longint busy_cycles;
  longint busy_pixels;
  longint workload_figure;

  // input transfers of the pan field: the cycle of each line start, and of
  // the third pixel of each field, the first that waits for the setup
  bit pan_logging;
  int pan_since_mark;
  longint pan_line_cycle [$];
  longint pan_field_cycle [$];

  // protocol monitors
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  logic last_bvalid;
  logic last_bready;
  logic [1:0] last_bresp;
  logic last_rvalid;
  logic last_rready;
  logic [31:0] last_rdata;
  logic [1:0] last_rresp;
  logic last_mvalid;
  logic last_mready;
  logic [31:0] last_mdata;
  logic [1:0] last_muser;

  // inputs change at the falling edge of clk, and every port is sampled by
  // the two blocks below at the rising edges, so that no process races the
  // design's own registers
  logic drive_rst_n;
  logic drive_ctl_rst_n;
  logic [31:0] drive_s_axis_tdata;
  logic [1:0] drive_s_axis_tuser;
  logic drive_s_axis_tvalid;
  logic drive_m_axis_tready;
  logic [7:0] drive_s_axil_awaddr;
  logic drive_s_axil_awvalid;
  logic [31:0] drive_s_axil_wdata;
  logic [3:0] drive_s_axil_wstrb;
  logic drive_s_axil_wvalid;
  logic drive_s_axil_bready;
  logic [7:0] drive_s_axil_araddr;
  logic drive_s_axil_arvalid;
  logic drive_s_axil_rready;
  logic drive_scan_en;
  logic drive_test_mode;
  logic [7:0] drive_scan_in;
  logic drive_mbist_run;
  logic seen_rst_n;
  logic seen_s_axis_tvalid;
  logic seen_s_axis_tready;
  logic [1:0] seen_s_axis_tuser;
  logic [31:0] seen_m_axis_tdata;
  logic [1:0] seen_m_axis_tuser;
  logic seen_m_axis_tvalid;
  logic seen_m_axis_tready;
  logic seen_mbist_run;
  logic seen_mbist_done;
  logic seen_mbist_fail;
  logic seen_ctl_rst_n;
  logic seen_s_axil_awvalid;
  logic seen_s_axil_awready;
  logic seen_s_axil_wvalid;
  logic seen_s_axil_wready;
  logic [1:0] seen_s_axil_bresp;
  logic seen_s_axil_bvalid;
  logic seen_s_axil_bready;
  logic seen_s_axil_arvalid;
  logic seen_s_axil_arready;
  logic [31:0] seen_s_axil_rdata;
  logic [1:0] seen_s_axil_rresp;
  logic seen_s_axil_rvalid;
  logic seen_s_axil_rready;
  event clk_sampled;
  event ctl_sampled;

  always @(negedge clk) begin
    if (macros_quiet)
      quiet_cycles++;
    rst_n = drive_rst_n;
    ctl_rst_n = drive_ctl_rst_n;
    s_axis_tdata = drive_s_axis_tdata;
    s_axis_tuser = drive_s_axis_tuser;
    s_axis_tvalid = drive_s_axis_tvalid;
    m_axis_tready = drive_m_axis_tready;
    s_axil_awaddr = drive_s_axil_awaddr;
    s_axil_awvalid = drive_s_axil_awvalid;
    s_axil_wdata = drive_s_axil_wdata;
    s_axil_wstrb = drive_s_axil_wstrb;
    s_axil_wvalid = drive_s_axil_wvalid;
    s_axil_bready = drive_s_axil_bready;
    s_axil_araddr = drive_s_axil_araddr;
    s_axil_arvalid = drive_s_axil_arvalid;
    s_axil_rready = drive_s_axil_rready;
    scan_en = drive_scan_en;
    test_mode = drive_test_mode;
    scan_in = drive_scan_in;
    mbist_run = drive_mbist_run;
  end

  always @(posedge clk) begin
    seen_rst_n = rst_n;
    seen_s_axis_tvalid = s_axis_tvalid;
    seen_s_axis_tready = s_axis_tready;
    seen_s_axis_tuser = s_axis_tuser;
    seen_m_axis_tdata = m_axis_tdata;
    seen_m_axis_tuser = m_axis_tuser;
    seen_m_axis_tvalid = m_axis_tvalid;
    seen_m_axis_tready = m_axis_tready;
    seen_mbist_run = mbist_run;
    seen_mbist_done = mbist_done;
    seen_mbist_fail = mbist_fail;
    if (!seen_rst_n) begin
      core_low_run++;
      core_high_run = 0;
      if (core_low_run == 2)
        core_reset_time = $realtime;
      if (core_low_run >= 3)
        core_seen_reset = 1;
    end else begin
      core_high_run++;
      core_low_run = 0;
    end
    core_in_reset = (!seen_rst_n && core_low_run >= 3) || (seen_rst_n && core_seen_reset && core_high_run <= 3);
    cycle++;
    -> clk_sampled;
  end

  always @(posedge ctl_clk) begin
    seen_ctl_rst_n = ctl_rst_n;
    seen_s_axil_awvalid = s_axil_awvalid;
    seen_s_axil_awready = s_axil_awready;
    seen_s_axil_wvalid = s_axil_wvalid;
    seen_s_axil_wready = s_axil_wready;
    seen_s_axil_bresp = s_axil_bresp;
    seen_s_axil_bvalid = s_axil_bvalid;
    seen_s_axil_bready = s_axil_bready;
    seen_s_axil_arvalid = s_axil_arvalid;
    seen_s_axil_arready = s_axil_arready;
    seen_s_axil_rdata = s_axil_rdata;
    seen_s_axil_rresp = s_axil_rresp;
    seen_s_axil_rvalid = s_axil_rvalid;
    seen_s_axil_rready = s_axil_rready;
    if (!seen_ctl_rst_n) begin
      ctl_low_run++;
      ctl_high_run = 0;
      if (ctl_low_run == 2)
        ctl_reset_time = $realtime;
      if (ctl_low_run >= 3)
        ctl_seen_reset = 1;
    end else begin
      ctl_high_run++;
      ctl_low_run = 0;
    end
    ctl_in_reset = (!seen_ctl_rst_n && ctl_low_run >= 3) || (seen_ctl_rst_n && ctl_seen_reset && ctl_high_run <= 3);
    if (seen_ctl_rst_n && ctl_seen_reset && ctl_high_run == 4)
      ctl_open_time = $realtime;
    ctl_cycle++;
    -> ctl_sampled;
  end

  // clocks
  initial begin
    period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    ctl_clk = 1'b0;
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // reporting
  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LINES)
      $display("ERROR %s [%s, cycle %0d]", message, test_name, cycle);
    else if (errors == ERROR_LINES + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(input string message);
    notes++;
    $display("NOTE %s", message);
  endfunction

  // three generators, so that input gaps, output holds and the other random
  // choices do not move one another
  function automatic logic [31:0] next_random(input int which);
    logic [31:0] state;
    state = rng[which];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    rng[which] = state;
    return state;
  endfunction

  function automatic int draw(input int which, input int limit);
    logic [31:0] value;
    value = next_random(which);
    return int'((64'(value) * 64'(limit)) >> 32);
  endfunction

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1;
    $display("summary: test %s, %0d input words, %0d output words, %0d register writes, %0d reads, %0d cycles",
             test_name, input_words, output_words, axil_writes, axil_reads, cycle);
    $display("stall count: %0d updates, %0d reads of STALL_COUNT compared, largest STALLS %0d",
             stall_updates, stall_reads, stall_largest);
    $display("macro enable monitors: %0d, %0d cycles with every macro idle, %0d macro cycles watched",
             enable_monitors, quiet_cycles, quiet_watched);
    if (enable_monitors != 0 && (enable_monitors != 8 || quiet_watched != 8 * quiet_cycles))
      fail($sformatf("%0d SRAM enable monitors watched %0d macro cycles, expected 8 monitors and %0d",
                     enable_monitors, quiet_watched, 8 * quiet_cycles));
    if (stall_reader_on && stall_reads < stall_updates)
      fail($sformatf("STALL_COUNT read after only %0d of %0d updates", stall_reads, stall_updates));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endtask

  // watchdog
  always @(clk_sampled) begin
    if (!finished && cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles", WATCHDOG_CYCLES));
      finish_bench();
    end
    if (!finished && cycle > run_limit) begin
      fail($sformatf("run longer than %0d cycles", run_limit));
      finish_bench();
    end
  end

  // case file
  task automatic load_case(input string name, input string path = "");
    int position;
    if (path == "")
      path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < CASE_WORDS; i++)
      case_data[i] = '1;
    $readmemh(path, case_data);
    if (case_data[0] === '1 || case_data[0] === 'x) begin
      fail({"cannot read ", path});
      finish_bench();
    end
    set_count = int'(case_data[0]);
    record_count = int'(case_data[1]);
    if (set_count > MAX_SETS || record_count > MAX_RECORDS) begin
      fail({"too many sets or records in ", path});
      finish_bench();
    end
    position = 2;
    for (int s = 0; s < set_count; s++)
      for (int i = 0; i < 15; i++) begin
        set_value[s][i] = case_data[position][31:0];
        position++;
      end
    for (int r = 0; r < record_count; r++) begin
      record_set[r] = int'(case_data[position]);
      record_has_other[r] = case_data[position + 1] != '1;
      record_other_set[r] = record_has_other[r] ? int'(case_data[position + 1]) : -1;
      record_rule[r] = int'(case_data[position + 2]);
      record_inputs[r] = int'(case_data[position + 3]);
      record_outputs[r] = int'(case_data[position + 4]);
      record_others[r] = int'(case_data[position + 5]);
      input_base[r] = position + 6;
      output_base[r] = input_base[r] + record_inputs[r];
      other_base[r] = output_base[r] + record_outputs[r];
      position = other_base[r] + record_others[r];
    end
    if (position >= CASE_WORDS || case_data[position - 1] === '1) begin
      fail({"case file shorter than its header: ", path});
      finish_bench();
    end
    $display("case %s: %0d sets, %0d records, %0d words", name, set_count, record_count, position);
  endtask

  function automatic string place(input int record, input int index);
    int s;
    int width;
    int height;
    int useful;
    int remaining;
    s = record_set[record];
    width = int'(set_value[s][0]);
    height = int'(set_value[s][1]);
    remaining = index;
    for (int k = 0; k * 480 < width; k++) begin
      useful = (width - 480 * k < 480) ? width - 480 * k : 480;
      if (remaining < useful * height)
        return $sformatf("stripe %0d line %0d column %0d", k, remaining / useful, 480 * k + remaining % useful);
      remaining -= useful * height;
    end
    return "beyond the field";
  endfunction

  // expected output
  function automatic int expect_field(input int record, input bit dual);
    int serial;
    serial = serial_next;
    serial_next++;
    field_record[serial] = record;
    outputs_seen[serial] = 0;
    if (record_outputs[record] == 0) begin
      outcome[serial] = OUTCOME_PRIMARY;
      return serial;
    end
    outcome[serial] = OUTCOME_OPEN;
    expect_record.push_back(record);
    expect_dual.push_back(dual && record_has_other[record]);
    expect_serial.push_back(serial);
    return serial;
  endfunction

  function automatic void cut_expected();
    if (current_record >= 0) begin
      outcome[current_serial] = (match_primary || match_other) ? OUTCOME_CUT : OUTCOME_FAILED;
      current_record = -1;
    end
    while (expect_record.size() > 0) begin
      outcome[expect_serial[0]] = OUTCOME_CUT;
      void'(expect_record.pop_front());
      void'(expect_dual.pop_front());
      void'(expect_serial.pop_front());
    end
  endfunction

  function automatic bit expected_idle();
    return current_record < 0 && expect_record.size() == 0;
  endfunction

  function automatic void check_word(input logic [31:0] data, input logic [1:0] user);
    logic [35:0] got;
    logic [35:0] primary;
    logic [35:0] other;
    bit first_miss;
    got = {user, 2'b00, data};
    output_words++;
    last_output_cycle = cycle;
    if (current_record < 0) begin
      if (expect_record.size() == 0) begin
        fail($sformatf("extra output word %h tuser %b, no field expected", data, user));
        return;
      end
      current_record = expect_record.pop_front();
      current_dual = expect_dual.pop_front();
      current_serial = expect_serial.pop_front();
      current_index = 0;
      match_primary = 1;
      match_other = current_dual;
      field_report_lines = 0;
    end
    outputs_seen[current_serial]++;
    if (outputs_seen[current_serial] == 1)
      first_output_time[current_serial] = $realtime;
    primary = case_data[output_base[current_record] + current_index];
    other = current_dual ? case_data[other_base[current_record] + current_index] : '0;
    first_miss = 0;
    if (match_primary && got !== primary) begin
      match_primary = 0;
      first_miss = !match_other;
      if (!current_dual)
        report_mismatch(got, primary, "");
    end
    if (current_dual && match_other && got !== other) begin
      match_other = 0;
      first_miss = !match_primary;
      if (!match_primary)
        report_mismatch(got, other, " (or the other set's word)");
    end
    if (!first_miss && !match_primary && !match_other && field_report_lines < 4 && got !== primary)
      report_mismatch(got, primary, "");
    current_index++;
    if (current_index == record_outputs[current_record]) begin
      if (match_primary && match_other)
        outcome[current_serial] = OUTCOME_BOTH;
      else if (match_primary)
        outcome[current_serial] = OUTCOME_PRIMARY;
      else if (match_other)
        outcome[current_serial] = OUTCOME_OTHER;
      else
        outcome[current_serial] = OUTCOME_FAILED;
      current_record = -1;
    end
  endfunction

  function automatic void report_mismatch(input logic [35:0] got, input logic [35:0] want, input string tail);
    field_report_lines++;
    fail($sformatf("field %0d (record %0d) output %0d at %s: expected %h tuser %b, got %h tuser %b%s",
                   current_serial, current_record, current_index, place(current_record, current_index),
                   want[31:0], want[35:34], got[31:0], got[35:34], tail));
  endfunction

  // output sink
  always @(clk_sampled) begin
    if (!core_seen_reset)
      drive_m_axis_tready = 1'b0;
    else case (ready_mode)
      READY_ALWAYS: drive_m_axis_tready = 1'b1;
      READY_HELD: drive_m_axis_tready = 1'b0;
      default: begin
        if (ready_hold > 0) begin
          ready_hold--;
          drive_m_axis_tready = 1'b0;
        end else if (draw(RNG_READY, 500) == 0) begin
          ready_hold = 100 + draw(RNG_READY, 1400);
          drive_m_axis_tready = 1'b0;
        end else begin
          drive_m_axis_tready = draw(RNG_READY, 10) >= 3;
        end
      end
    endcase
  end

  // reset windows: a reset acts from the third edge that samples its pin low
  // and keeps the port's readies low on the first three edges that sample it
  // high again, so a transfer offered at the release is taken on the fourth
  always @(clk_sampled) begin
    if (!seen_rst_n && core_low_run == 3)
      cut_expected();
    if (core_in_reset) begin
      if (seen_s_axis_tready !== 1'b0)
        fail("s_axis_tready not low while the core is in reset");
      if (seen_m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid not low while the core is in reset");
    end

    // stream transfers, judged once the first reset has acted
    if (seen_m_axis_tvalid === 1'b1 && seen_m_axis_tready && core_seen_reset) begin
      last_progress = cycle;
      if (!core_in_reset)
        check_word(seen_m_axis_tdata, seen_m_axis_tuser);
    end
    if (seen_s_axis_tvalid && seen_s_axis_tready === 1'b1 && core_seen_reset) begin
      last_progress = cycle;
      input_words++;
    end
  end

  // Stall count at the ports. The synchronized core reset clears it at the
  // second edge that samples rst_n low, and a transfer at that edge is lost.
  function automatic void stall_set(input logic [31:0] value);
    stall_value = value;
    stall_times.push_back($realtime);
    stall_values.push_back(value);
    if (stall_times.size() > STALL_HISTORY) begin
      void'(stall_times.pop_front());
      void'(stall_values.pop_front());
    end
  endfunction

  always @(clk_sampled) begin
    if (!seen_rst_n && core_low_run >= 2) begin
      if (stall_started || stall_running != 0 || stall_value != 0)
        stall_set('0);
      stall_running = 0;
      stall_started = 0;
      stall_updates_since_reset = 0;
    end else if (seen_s_axis_tvalid === 1'b1 && seen_s_axis_tready === 1'b1 && seen_s_axis_tuser[1] === 1'b1) begin
      if (stall_started) begin
        stall_set({stall_value[31:24] + 8'd1, 24'(stall_running)});
        stall_updates++;
        stall_updates_since_reset++;
        stall_update_time = $realtime;
        if (stall_running > stall_largest)
          stall_largest = stall_running;
      end
      stall_running = 0;
      stall_started = 1;
    end else if (seen_s_axis_tvalid === 1'b1 && seen_s_axis_tready === 1'b0) begin
      if (stall_running < STALL_LIMIT)
        stall_running++;
    end
  end

  // the value held before the edge at time t
  function automatic logic [31:0] stall_value_before(input realtime t);
    for (int i = stall_times.size() - 1; i >= 0; i--)
      if (stall_times[i] < t)
        return stall_values[i];
    return '0;
  endfunction

  always @(ctl_sampled) begin
    if (!seen_ctl_rst_n && ctl_low_run == 3) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
    end
    if (ctl_in_reset) begin
      if (seen_s_axil_awready !== 1'b0 || seen_s_axil_wready !== 1'b0 || seen_s_axil_arready !== 1'b0)
        fail("an AXI4-Lite ready is not low while the register port is in reset");
      if (seen_s_axil_bvalid !== 1'b0 || seen_s_axil_rvalid !== 1'b0)
        fail("an AXI4-Lite response is valid while the register port is in reset");
    end
  end

  // Memory test pins. They are low unless a test was requested and rise
  // together at the end of a test. They hold until edge F + 2, or until the
  // edge after the end where a test ends after mbist_run fell, and are low
  // after it. A core reset clears them from the third edge that samples
  // rst_n low, and R is counted again from the first edge that samples it
  // high.
  always @(clk_sampled) begin
    longint hold_until;
    if (out_of_reset) begin
      if ($isunknown({seen_mbist_done, seen_mbist_fail}))
        fail("mbist_done or mbist_fail unknown");
      if (!seen_rst_n && core_low_run >= 3) begin
        if (seen_mbist_done !== 1'b0 || seen_mbist_fail !== 1'b0)
          fail($sformatf("mbist_done %b, mbist_fail %b while the core reset acts", seen_mbist_done, seen_mbist_fail));
        mbist_requested = 0;
        mbist_done_cycle = -1;
        mbist_late_end = -1;
      end else begin
        if (seen_mbist_run === 1'b1 && !mbist_requested && seen_rst_n === 1'b1) begin
          mbist_requested = 1;
          mbist_armed = 1;
          mbist_rise_cycle = cycle;
          mbist_fall_cycle = -1;
          mbist_done_cycle = -1;
        end
        if (!mbist_requested) begin
          if (seen_mbist_done !== 1'b0 || seen_mbist_fail !== 1'b0)
            fail($sformatf("mbist_done %b, mbist_fail %b with no memory test requested", seen_mbist_done,
                           seen_mbist_fail));
        end else begin
          if (mbist_done_cycle < 0) begin
            if (seen_mbist_done === 1'b1) begin
              mbist_done_cycle = cycle - 1;
              mbist_fail_held = seen_mbist_fail;
              if (mbist_fall_cycle >= 0 && mbist_done_cycle > mbist_fall_cycle + 1
                  && mbist_done_cycle != mbist_late_end)
                fail($sformatf("mbist_done rose at edge F + %0d, after mbist_run fell, where no test was to end",
                               mbist_done_cycle - mbist_fall_cycle));
            end else if (seen_mbist_fail !== 1'b0) begin
              fail("mbist_fail high without mbist_done");
            end
          end else begin
            hold_until = cycle;
            if (mbist_fall_cycle >= 0)
              hold_until = (mbist_done_cycle + 1 > mbist_fall_cycle + MBIST_FALL_EDGE) ? mbist_done_cycle + 1
                                                                                      : mbist_fall_cycle + MBIST_FALL_EDGE;
            if (cycle <= hold_until) begin
              if (seen_mbist_done !== 1'b1 || seen_mbist_fail !== mbist_fail_held) begin
                fail($sformatf("memory test result changed to mbist_done %b, mbist_fail %b before edge %s",
                               seen_mbist_done, seen_mbist_fail, mbist_fall_cycle < 0 ? "F + 2" : "F + 2 or the end"));
                mbist_fail_held = seen_mbist_fail;
              end
            end else if (seen_mbist_done !== 1'b0 || seen_mbist_fail !== 1'b0) begin
              fail($sformatf("mbist_done %b, mbist_fail %b after edge %0d, the later of F + %0d and the edge after the end",
                             seen_mbist_done, seen_mbist_fail, hold_until, MBIST_FALL_EDGE));
            end
          end
          if (seen_mbist_run === 1'b0 && mbist_fall_cycle < 0)
            mbist_fall_cycle = cycle;

          // the request is over once the pins are due low and no test is left to end
          if (mbist_fall_cycle >= 0 && cycle > mbist_fall_cycle + MBIST_FALL_EDGE
              && (mbist_done_cycle >= 0 ? cycle > mbist_done_cycle + 1 : mbist_late_end < 0)) begin
            mbist_requested = 0;
            mbist_late_end = -1;
          end
        end
      end
    end
  end

  // Input stop of a memory test. The input stops at edge R + 3, whatever
  // the parity of the last accepted pixel, and s_axis_tready stays low until
  // the core reset.
  always @(clk_sampled) begin
    if (!seen_rst_n && core_low_run >= 2) begin
      input_stop_due = 0;
      input_stop_broken = 0;
      input_stop_cycle = -1;
      mbist_armed = 0;
    end else if (core_seen_reset) begin
      if (input_stop_due && seen_s_axis_tready !== 1'b0 && !input_stop_broken) begin
        fail($sformatf("s_axis_tready %b after the input stop of a memory test at edge R + %0d", seen_s_axis_tready,
                       input_stop_cycle - mbist_rise_cycle));
        input_stop_broken = 1;
      end
      if (mbist_armed && !input_stop_due && cycle >= mbist_rise_cycle + MBIST_STOP_EDGE) begin
        input_stop_due = 1;
        input_stop_cycle = cycle;
      end
    end
    if (seen_m_axis_tvalid === 1'b1)
      last_mvalid_cycle = cycle;
  end

  // Throughput of every run: input pixels per 1,000 cycles in which the bench
  // offers input or still expects output words. Memory tests and the video
  // that follows them are not counted.
  always @(clk_sampled) begin
    if (measuring && out_of_reset) begin
      if (seen_s_axis_tvalid === 1'b1 || !expected_idle())
        busy_cycles++;
      if (seen_s_axis_tvalid === 1'b1 && seen_s_axis_tready === 1'b1)
        busy_pixels++;
    end
  end

  always @(clk_sampled) begin
    if (pan_logging && seen_s_axis_tvalid === 1'b1 && seen_s_axis_tready === 1'b1) begin
      if (seen_s_axis_tuser[1])
        pan_since_mark = 0;
      if (seen_s_axis_tuser[0])
        pan_line_cycle.push_back(cycle);
      if (pan_since_mark == 2)
        pan_field_cycle.push_back(cycle);
      pan_since_mark++;
    end
  end

  // port protocol and unknown values after reset
  always @(clk_sampled) begin
    if (out_of_reset && !core_in_reset && seen_rst_n) begin
      if ($isunknown(seen_s_axis_tready) || $isunknown(seen_m_axis_tvalid))
        fail("stream handshake output unknown");
      if (seen_m_axis_tvalid === 1'b1 && ($isunknown(seen_m_axis_tdata) || $isunknown(seen_m_axis_tuser)))
        fail("m_axis_tdata or m_axis_tuser unknown while valid");
      if (last_mvalid === 1'b1 && !last_mready) begin
        if (seen_m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid withdrawn before its transfer");
        else if (seen_m_axis_tdata !== last_mdata || seen_m_axis_tuser !== last_muser)
          fail("m_axis_tdata or m_axis_tuser changed before its transfer");
      end
    end
    last_mvalid = core_in_reset ? 1'b0 : seen_m_axis_tvalid;
    last_mready = seen_m_axis_tready;
    last_mdata = seen_m_axis_tdata;
    last_muser = seen_m_axis_tuser;
  end

  always @(ctl_sampled) begin
    if (out_of_reset && !ctl_in_reset && seen_ctl_rst_n) begin
      if ($isunknown({seen_s_axil_awready, seen_s_axil_wready, seen_s_axil_arready, seen_s_axil_bvalid, seen_s_axil_rvalid}))
        fail("AXI4-Lite handshake output unknown");
      if (seen_s_axil_bvalid === 1'b1 && $isunknown(seen_s_axil_bresp))
        fail("s_axil_bresp unknown while valid");
      if (seen_s_axil_rvalid === 1'b1 && ($isunknown(seen_s_axil_rresp) || $isunknown(seen_s_axil_rdata)))
        fail("s_axil_rdata or s_axil_rresp unknown while valid");
      if (last_bvalid === 1'b1 && !last_bready && (seen_s_axil_bvalid !== 1'b1 || seen_s_axil_bresp !== last_bresp))
        fail("write response withdrawn or changed before its transfer");
      if (last_rvalid === 1'b1 && !last_rready &&
          (seen_s_axil_rvalid !== 1'b1 || seen_s_axil_rdata !== last_rdata || seen_s_axil_rresp !== last_rresp))
        fail("read response withdrawn or changed before its transfer");
      if (seen_s_axil_bvalid === 1'b1 && b_count >= ((aw_count < w_count) ? aw_count : w_count))
        fail("write response without an accepted write");
      if (seen_s_axil_rvalid === 1'b1 && r_count >= ar_count)
        fail("read response without an accepted read");
      if (seen_s_axil_awready !== seen_s_axil_wready)
        fail("s_axil_awready and s_axil_wready differ");
      if (seen_s_axil_awready === 1'b1 && !(seen_s_axil_awvalid && seen_s_axil_wvalid))
        fail("s_axil_awready high without both the address and the data valid");
      if (seen_s_axil_awready === 1'b1 && aw_count > b_count)
        fail("write accepted while a write response is outstanding");
      if (seen_s_axil_arready === 1'b1 && ar_count > r_count)
        fail("read accepted while a read response is outstanding");
    end
    if (seen_s_axil_awvalid && seen_s_axil_awready === 1'b1)
      aw_count++;
    if (seen_s_axil_wvalid && seen_s_axil_wready === 1'b1)
      w_count++;
    if (seen_s_axil_bvalid === 1'b1 && seen_s_axil_bready) begin
      b_count++;
      last_progress = cycle;
    end
    if (seen_s_axil_arvalid && seen_s_axil_arready === 1'b1)
      ar_count++;
    if (seen_s_axil_rvalid === 1'b1 && seen_s_axil_rready) begin
      r_count++;
      last_progress = cycle;
    end
    last_bvalid = ctl_in_reset ? 1'b0 : seen_s_axil_bvalid;
    last_bready = seen_s_axil_bready;
    last_bresp = seen_s_axil_bresp;
    last_rvalid = ctl_in_reset ? 1'b0 : seen_s_axil_rvalid;
    last_rready = seen_s_axil_rready;
    last_rdata = seen_s_axil_rdata;
    last_rresp = seen_s_axil_rresp;
  end

  // register master
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit done);
    bit address_taken;
    bit data_taken;
    address_taken = 0;
    data_taken = 0;
    done = 0;
    response = 'x;
    drive_s_axil_awaddr = address;
    drive_s_axil_awvalid = 1'b1;
    drive_s_axil_wdata = data;
    drive_s_axil_wstrb = strobe;
    drive_s_axil_wvalid = 1'b1;
    drive_s_axil_bready = 1'b1;
    while (!(address_taken && data_taken)) begin
      @(ctl_sampled);
      if (ctl_abort)
        return;
      if (seen_s_axil_awvalid && seen_s_axil_awready === 1'b1) begin
        address_taken = 1;
        drive_s_axil_awvalid = 1'b0;
      end
      if (seen_s_axil_wvalid && seen_s_axil_wready === 1'b1) begin
        data_taken = 1;
        drive_s_axil_wvalid = 1'b0;
      end
    end
    write_accept_time = $realtime;
    do begin
      @(ctl_sampled);
      if (ctl_abort)
        return;
    end while (seen_s_axil_bvalid !== 1'b1);
    response = seen_s_axil_bresp;
    done = 1;
    axil_writes++;
  endtask

  // the background reader of STALL_COUNT shares the read channel with the
  // host, so a read waits until the channel is free
  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit done);
    done = 0;
    data = 'x;
    response = 'x;
    while (read_busy)
      @(ctl_sampled);
    read_busy = 1;
    drive_s_axil_araddr = address;
    drive_s_axil_arvalid = 1'b1;
    drive_s_axil_rready = 1'b1;
    do begin
      @(ctl_sampled);
      if (ctl_abort) begin
        read_busy = 0;
        return;
      end
    end while (seen_s_axil_arready !== 1'b1);
    read_accept_time = $realtime;
    read_accept_cycle = cycle;
    drive_s_axil_arvalid = 1'b0;
    do begin
      @(ctl_sampled);
      if (ctl_abort) begin
        read_busy = 0;
        return;
      end
    end while (seen_s_axil_rvalid !== 1'b1);
    data = seen_s_axil_rdata;
    response = seen_s_axil_rresp;
    done = 1;
    axil_reads++;
    read_busy = 0;
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] want, input string what);
    logic [1:0] response;
    bit done;
    axil_write(address, data, strobe, response, done);
    if (!done)
      fail($sformatf("%s: write of %h to 0x%h got no response", what, data, address));
    else if (response !== want)
      fail($sformatf("%s: write of %h (strobe %b) to 0x%h answered %b, expected %b",
                     what, data, strobe, address, response, want));
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] want, input logic [1:0] want_response,
                             input string what);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    axil_read(address, data, response, done);
    if (!done)
      fail($sformatf("%s: read of 0x%h got no response", what, address));
    else if (response !== want_response || data !== want)
      fail($sformatf("%s: read of 0x%h gave %h response %b, expected %h response %b",
                     what, address, data, response, want, want_response));
  endtask

  task automatic read_value(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axil_read(address, data, response, done);
    if (!done || response !== OKAY)
      fail($sformatf("read of 0x%h failed, response %b", address, response));
  endtask

  task automatic check_stall_count(input string what, output logic [31:0] data);
    logic [31:0] want;
    logic [1:0] response;
    bit done;
    axil_read(ADDRESS_STALL_COUNT, data, response, done);
    if (!done) begin
      fail($sformatf("%s: read of STALL_COUNT got no response", what));
      return;
    end
    want = stall_value_before(read_accept_time);
    stall_reads++;
    if (response !== OKAY || data !== want)
      fail($sformatf("%s: STALL_COUNT read %h response %b, expected %h (FIELDS %0d, STALLS %0d)",
                     what, data, response, want, want[31:24], want[23:0]));
  endtask

  task automatic check_stalls(input string what);
    logic [31:0] data;
    check_stall_count(what, data);
  endtask

  // one read of STALL_COUNT at a random distance after every update
  task automatic stall_reader();
    int seen;
    seen = 0;
    forever begin
      wait (stall_updates != seen);
      seen = stall_updates;
      repeat (draw(RNG_STALL, 48)) @(clk_sampled);
      check_stalls($sformatf("update %0d", seen));
    end
  endtask

  task automatic write_set(input int s);
    for (int i = 0; i < 15; i++)
      write_expect(SHADOW_ADDRESS[i], set_value[s][i], 4'hF, OKAY, $sformatf("set %0d", s));
  endtask

  task automatic commit(input int s);
    write_expect(ADDRESS_CONTROL, 32'h1, 4'hF, OKAY, $sformatf("commit of set %0d", s));
  endtask

  task automatic commit_set(input int s);
    write_set(s);
    commit(s);
    read_expect(ADDRESS_CONTROL, 32'h1, OKAY, $sformatf("pending after the commit of set %0d", s));
  endtask

  task automatic check_shadow(input int s, input string what);
    for (int i = 0; i < 15; i++)
      read_expect(SHADOW_ADDRESS[i], (s < 0 ? SHADOW_RESET[i] : set_value[s][i]) & SHADOW_MASK[i], OKAY, what);
  endtask

  // A record with RULE_EARLY stops before its field ends, and its last pair
  // follows an input gap longer than the pipeline, so that the next field's
  // drain starts with that pair alone inside. The run then ends with
  // EARLY_MARK set.
  function automatic int early_gap(input int record, input int index);
    if ((record_rule[record] & RULE_EARLY) != 0 && index == record_inputs[record] - 2)
      return EARLY_GAP_CYCLES;
    return 0;
  endfunction

  // An input pause before one line of the pan field, the bad input of the
  // checks that judge its lines (+pause_line and +pause_cycles)
  function automatic int pan_pause(input int record, input int index);
    if (pan_logging && record == 0 && pause_line >= 0 && index == pause_line * STRIPE_PIXELS)
      return pause_cycles;
    return 0;
  endfunction

  function automatic logic [31:0] plain_status();
    for (int r = 0; r < record_count; r++)
      if ((record_rule[r] & RULE_EARLY) != 0)
        return 32'h4;
    return 32'h0;
  endfunction

  // stream source
  task automatic send_record(input int record, input int gaps);
    int count;
    int gap;
    int rate_from;
    longint first_transfer;
    longint last_transfer;
    bit full_rate;
    count = record_inputs[record];
    full_rate = (record_rule[record] & RULE_FULL_RATE) != 0 && gaps == GAPS_NONE && ready_mode == READY_ALWAYS;

    // a field-mark pixel and the one behind it may wait in the input buffer
    // through the drain and the setup, so the rate is judged from the third
    rate_from = case_data[input_base[record]][35] ? 2 : 0;
    first_transfer = -1;
    last_transfer = -1;
    stream_busy++;
    stream_position = 0;
    for (int i = 0; i < count; i++) begin
      gap = 0;
      if (gaps == GAPS_PAIRS && i % 2 == 1)
        gap = draw(RNG_STREAM, 64) == 0 ? 20 + draw(RNG_STREAM, 100) : draw(RNG_STREAM, 4);
      else if (gaps == GAPS_RANDOM) begin
        if (draw(RNG_STREAM, 600) == 0)
          gap = 100 + draw(RNG_STREAM, 1400);
        else if (draw(RNG_STREAM, 4) == 0)
          gap = 1 + draw(RNG_STREAM, 4);
      end
      gap += early_gap(record, i);
      gap += pan_pause(record, i);
      if (gap > 0) begin
        drive_s_axis_tvalid = 1'b0;
        repeat (gap) begin
          @(clk_sampled);
          if (stream_abort)
            break;
        end
      end
      if (stream_abort)
        break;
      if (mark_read_wanted && case_data[input_base[record] + i][35])
        align_mark_read();
      drive_s_axis_tvalid = 1'b1;
      drive_s_axis_tdata = case_data[input_base[record] + i][31:0];
      drive_s_axis_tuser = case_data[input_base[record] + i][35:34];
      do
        @(clk_sampled);
      while (seen_s_axis_tready !== 1'b1 && !stream_abort);
      if (seen_s_axis_tready !== 1'b1)
        break;
      if (i == 0)
        mark_time = $realtime;
      if (i == rate_from)
        first_transfer = cycle;
      last_transfer = cycle;
      stream_position = i + 1;
      if (stream_abort)
        break;
      if (i == stop_after) begin
        drive_s_axis_tvalid = 1'b0;
        stopped = 1;
        wait (stop_release || stream_abort);
        @(clk_sampled);
        stopped = 0;
        stop_release = 0;
        stop_after = -1;
      end
    end
    drive_s_axis_tvalid = 1'b0;
    if (full_rate && !stream_abort && last_transfer - first_transfer != count - 1 - rate_from)
      fail($sformatf("record %0d: pixels %0d to %0d took %0d cycles, expected one a cycle",
                     record, rate_from, count - 1, last_transfer - first_transfer + 1));
    stream_busy--;
  endtask

  // Hold a marked pixel back and offer a read of STALL_COUNT, then offer the
  // pixel for the ctl_clk edge that will accept the read. Both readies are
  // register outputs, so a quarter period after an edge their ports show the
  // values for the next edge, and with the input idle s_axis_tready cannot
  // fall.
  task automatic align_mark_read();
    int tries;
    drive_s_axis_tvalid = 1'b0;
    tries = 0;
    do begin
      @(clk_sampled);
      #(period_ns / 4.0);
      tries++;
    end while (!(s_axis_tready === 1'b1 && !read_busy) && tries < 64);
    mark_read_wanted = 0;
    mark_read_armed = 1;
    while (!(ctl_clk === 1'b0 && s_axil_arready === 1'b1 && s_axis_tready === 1'b1) && tries < 128) begin
      @(clk_sampled);
      #(period_ns / 4.0);
      tries++;
    end
  endtask

  // single marked pixels, each a field that the next one ends early
  task automatic send_marks(input int count);
    for (int i = 0; i < count; i++) begin
      drive_s_axis_tvalid = 1'b1;
      drive_s_axis_tdata = next_random(RNG_STALL);
      drive_s_axis_tuser = 2'b11;
      do
        @(clk_sampled);
      while (seen_s_axis_tready !== 1'b1);
    end
    drive_s_axis_tvalid = 1'b0;
    drive_s_axis_tuser = 2'b00;
  endtask

  task automatic wait_outputs(input int serial, input int count);
    while (outcome[serial] == OUTCOME_OPEN && outputs_seen[serial] < count)
      @(clk_sampled);
  endtask

  task automatic wait_field(input int serial);
    while (outcome[serial] == OUTCOME_OPEN)
      @(clk_sampled);
  endtask

  task automatic wait_idle();
    while (!expected_idle() || stream_busy > 0)
      @(clk_sampled);
  endtask

  function automatic string outcome_name(input int value);
    case (value)
      OUTCOME_OPEN: return "open";
      OUTCOME_PRIMARY: return "primary";
      OUTCOME_OTHER: return "other";
      OUTCOME_BOTH: return "both";
      OUTCOME_FAILED: return "failed";
      default: return "cut";
    endcase
  endfunction

  // resets
  task automatic apply_reset(input int kind, input int clk_cycles);
    if (kind & RESET_CORE) begin
      stream_abort = 1;
      drive_rst_n = 1'b0;
    end
    if (kind & RESET_CONTROL) begin
      ctl_abort = 1;
      drive_ctl_rst_n = 1'b0;
      drive_s_axil_awvalid = 1'b0;
      drive_s_axil_wvalid = 1'b0;
      drive_s_axil_arvalid = 1'b0;
    end
    repeat (clk_cycles) @(clk_sampled);
    if (kind & RESET_CORE) begin
      drive_rst_n = 1'b1;
      stream_abort = 0;
      drive_s_axis_tvalid = 1'b0;
    end
    if (kind & RESET_CONTROL) begin
      drive_ctl_rst_n = 1'b1;
      ctl_abort = 0;
      drive_s_axil_bready = 1'b1;
      drive_s_axil_rready = 1'b1;
    end
  endtask

  task automatic wait_reset_over();
    while (core_in_reset || ctl_in_reset || !seen_rst_n || !seen_ctl_rst_n)
      @(clk_sampled);
    @(ctl_sampled);
  endtask

  // generic field sequence with its commits
  task automatic run_records(input int first, input int last, input int gaps, input bit measure);
    int serial [MAX_RECORDS];
    bit ready [MAX_RECORDS];
    longint start_cycle;
    realtime start_time;
    longint pixels;
    for (int r = 0; r < MAX_RECORDS; r++) begin
      ready[r] = 0;
      serial[r] = -1;
    end
    pixels = 0;
    fork
      begin : host
        int pending;
        pending = -1;
        for (int r = first; r <= last; r++) begin
          if (record_rule[r] & RULE_COMMIT) begin
            if (pending >= 0) begin
              wait (serial[pending] >= 0);
              wait_outputs(serial[pending], 1);
              read_expect(ADDRESS_CONTROL, 32'h0, OKAY, $sformatf("pending after the first output of record %0d", pending));
            end
            commit_set(record_set[r]);
            pending = r;
            ready[r] = 1;
          end
        end
      end
      begin : source
        for (int r = first; r <= last; r++) begin
          if (record_rule[r] & RULE_COMMIT)
            wait (ready[r]);
          serial[r] = expect_field(r, 0);
          if (measure && r == first) begin
            start_cycle = cycle + 1;
            start_time = $realtime + period_ns;
          end
          pixels += record_inputs[r];
          send_record(r, gaps);
        end
      end
    join
    wait_idle();
    for (int r = first; r <= last; r++)
      if (outcome[serial[r]] != OUTCOME_PRIMARY)
        fail($sformatf("record %0d: output %s after %0d of %0d words", r, outcome_name(outcome[serial[r]]),
                       outputs_seen[serial[r]], record_outputs[r]));
    if (measure) begin
      longint cycles;
      cycles = last_output_cycle - start_cycle + 1;
      $display("workload: %0d pixels in %0d cycles from the first field mark to the last output word", pixels, cycles);
      workload_figure = (pixels * 1000) / cycles;
      $display("FIGURE workload_pixels_per_kcycle %0d", workload_figure);
      $display("FIGURE cycles %0d", cycles);
      $display("FIGURE window_start_ns %0d", longint'(start_time));
      $display("FIGURE window_end_ns %0d", longint'($realtime));
    end
  endtask

  task automatic end_checks(input logic [31:0] status);
    repeat (200) @(clk_sampled);
    if (!expected_idle())
      fail("output words still expected at the end of the run");
    read_expect(ADDRESS_STATUS, status, OKAY, "status at the end of the run");
    read_expect(ADDRESS_MBIST_STATUS, MBIST_IDLE, OKAY, "MBIST_STATUS at the end of the run");
    check_stalls("at the end of the run");
  endtask

  task automatic check_stalls_zero(input string what);
    logic [31:0] data;
    check_stall_count(what, data);
    if (data !== 32'h0)
      fail($sformatf("%s: STALL_COUNT reads %h, expected 0", what, data));
  endtask

  // Regression floors of the throughput, about 2% under what each run gave
  // on the release 1.2 design, and the workload's 726 of release 1.1. The
  // specification's goal is judged on the pan field (pan_throughput).
  localparam int WORKLOAD_FLOOR = 726;

  function automatic int throughput_floor();
    case (test_name)
      "octants": return 944;
      "rising": return 902;
      "lengths": return 848;
      "edges": return 969;
      "stalls": return seed == 2 ? 93 : 98;
      "registers": return 481;
      "resets": return 696;
      "fieldmarks": return 712;
      "chroma": return 430;
      "linestart": return 860;
      default: return -1;
    endcase
  endfunction

  task automatic judge_throughput();
    longint figure;
    int minimum;
    if (!measuring)
      return;
    measuring = 0;
    if (test_name == "pan")
      return;
    if (busy_cycles == 0) begin
      fail("no cycle with video in flight, so no throughput");
      return;
    end
    figure = (busy_pixels * 1000) / busy_cycles;
    $display("throughput: %0d input pixels in %0d cycles with video in flight, %0d per 1,000 cycles",
             busy_pixels, busy_cycles, figure);
    if (test_name == "workload") begin
      if (workload_figure < 0)
        fail("the workload figure was not measured");
      else if (workload_figure < WORKLOAD_FLOOR)
        fail($sformatf("workload throughput %0d pixels per 1,000 cycles, below %0d", workload_figure, WORKLOAD_FLOOR));
      return;
    end
    minimum = throughput_floor();
    if (minimum < 0)
      fail($sformatf("no throughput floor for run %s seed %0d", test_name, seed));
    else if (figure < minimum)
      fail($sformatf("throughput %0d pixels per 1,000 cycles, below the floor of %0d", figure, minimum));
  endtask

  // cycles from the start of line y of stripe k to the start of line y + n
  function automatic longint line_span(input int height, input int k, input int y, input int n);
    return pan_line_cycle[k * height + y + n] - pan_line_cycle[k * height + y];
  endfunction

  // Throughput of the specification's case, a 1080i60 field of the pan with
  // the most bank conflicts, projected from a field of H lines. The third
  // pixel of a field is the first that waits for the setup, so the cycles
  // from that of this field to that of the next are one period of fields
  // sent back to back, drain and setup included. The whole field has 540 - H
  // more lines in each stripe, and these are added at the cost of the steady
  // lines. Bank parity repeats every second line, so this is exact only while
  // every steady pair of lines costs the same in every stripe, which is
  // checked. H is even, so the last two lines of a stripe keep their parity
  // and the added lines are whole pairs. The first eight lines of a stripe
  // are taken as measured. Their tails reach above the stripe and they cost
  // less than steady lines, and a start that costs more fails.
  task automatic pan_throughput();
    int s;
    int height;
    int stripes;
    int lines;
    longint pair;
    longint settle;
    longint period;
    longint marks;
    longint projected;
    longint pixels;
    longint figure;
    bit listed;
    string row;

    load_case("pan", pan_case);
    s = record_set[0];
    height = int'(set_value[s][1]);
    stripes = (int'(set_value[s][0]) + 479) / 480;
    lines = stripes * height;
    if (record_count != 2 || record_set[1] != s || set_value[s][0] != FIELD_WIDTH || height % 2 != 0
        || height < SETTLE_LINES + 6 || height > FIELD_LINES || record_inputs[0] != lines * STRIPE_PIXELS
        || record_inputs[1] < 3) begin
      fail($sformatf("pan: case %s is not a %0d-wide field of an even height from %0d to %0d lines followed by the start of the next",
                     pan_case, FIELD_WIDTH, SETTLE_LINES + 6, FIELD_LINES));
      return;
    end

    pan_line_cycle.delete();
    pan_field_cycle.delete();
    pan_since_mark = 3;
    pan_logging = 1;
    run_records(0, 1, GAPS_NONE, 0);
    pan_logging = 0;
    if (pan_line_cycle.size() < lines + 1 || pan_field_cycle.size() != 2) begin
      fail($sformatf("pan: %0d line starts and %0d field starts transferred, expected %0d and 2",
                     pan_line_cycle.size(), pan_field_cycle.size(), lines + 1));
      return;
    end

    // steady pairs of lines, and the first lines of each stripe against them
    pair = line_span(height, 0, SETTLE_LINES, 2);
    for (int k = 0; k < stripes; k++) begin
      for (int y = SETTLE_LINES; y + 2 <= height - 2; y += 2)
        if (line_span(height, k, y, 2) != pair)
          fail($sformatf("pan: lines %0d and %0d of stripe %0d take %0d cycles, lines %0d and %0d of stripe 0 %0d",
                         y, y + 1, k, line_span(height, k, y, 2), SETTLE_LINES, SETTLE_LINES + 1, pair));
      settle = line_span(height, k, 0, SETTLE_LINES);
      $display("pan: stripe %0d, lines 0 to %0d take %0d cycles, lines %0d to %0d %0d", k, SETTLE_LINES - 1, settle,
               SETTLE_LINES, height - 3, line_span(height, k, SETTLE_LINES, height - 2 - SETTLE_LINES));
      if (2 * settle > longint'(SETTLE_LINES) * pair)
        fail($sformatf("pan: lines 0 to %0d of stripe %0d take %0d cycles, more than %0d steady lines (%0d)",
                       SETTLE_LINES - 1, k, settle, SETTLE_LINES, longint'(SETTLE_LINES) * pair / 2));
    end

    // one period of fields, and the whole field
    period = pan_field_cycle[1] - pan_field_cycle[0];
    marks = pan_line_cycle[lines] - pan_line_cycle[0];
    projected = period + longint'(stripes) * ((FIELD_LINES - height) / 2) * pair;
    pixels = longint'(FIELD_LINES) * stripes * STRIPE_PIXELS;
    figure = pixels * 1000 / projected;
    $display("pan: %0dx%0d field, %0d cycles a period of fields, %0d from mark to mark, %0d.%0d cycles a steady line",
             FIELD_WIDTH, height, period, marks, pair / 2, (pair % 2) * 5);
    $display("pan: 1080i60 field %s %0d cycles for %0d pixels, %0.3f held cycles a pixel, %0.2f pixels per 1,000 cycles",
             height < FIELD_LINES ? "projected to" : "measured in", projected, pixels,
             real'(projected - pixels) / real'(pixels), 1000.0 * real'(pixels) / real'(projected));
    $display("FIGURE pixels_per_kcycle %0d", figure);

    // the specification's goal, then the release goal unless its miss is listed
    read_pending(listed, row);
    if (figure < SPEC_PIXELS_PER_KCYCLE)
      fail($sformatf("pan: %0d input pixels per 1,000 cycles, below the specification's %0d", figure,
                     SPEC_PIXELS_PER_KCYCLE));
    else if (figure < RELEASE_PIXELS_PER_KCYCLE && !listed)
      fail($sformatf("pan: %0d input pixels per 1,000 cycles, below the release goal of %0d, and %s lists no row NAME%s",
                     figure, RELEASE_PIXELS_PER_KCYCLE, pending_path, RELEASE_KEY));
    else if (figure < RELEASE_PIXELS_PER_KCYCLE)
      $display("pan: release goal missed, %0d input pixels per 1,000 cycles against %0d, listed in %s as %s", figure,
               RELEASE_PIXELS_PER_KCYCLE, pending_path, row);
  endtask

  // The pending list, whose rows are a key and its reason. A list that cannot
  // be read, or a row of another form, fails the run.
  task automatic read_pending(output bit listed, output string row);
    int file;
    int number;
    int key_end;
    int reason;
    string text;
    string key;
    listed = 0;
    row = "";
    file = $fopen(pending_path, "r");
    if (file == 0) begin
      fail({"cannot read the pending list ", pending_path});
      return;
    end
    number = 0;
    while ($fgets(text, file) != 0) begin
      number++;
      while (text.len() > 0 && (text[text.len() - 1] == 8'h0A || text[text.len() - 1] == 8'h0D))
        text = text.substr(0, text.len() - 2);
      if (text.len() == 0)
        continue;
      key_end = 0;
      while (key_end < text.len() && text[key_end] != 8'h20 && text[key_end] != 8'h09)
        key_end++;
      reason = key_end;
      while (reason < text.len() && (text[reason] == 8'h20 || text[reason] == 8'h09))
        reason++;
      if (key_end == 0 || reason == key_end || reason == text.len()) begin
        fail($sformatf("%s, line %0d: not a key and a reason: %s", pending_path, number, text));
        continue;
      end
      key = text.substr(0, key_end - 1);
      if (key.len() > RELEASE_KEY.len() && key.substr(key.len() - RELEASE_KEY.len(), key.len() - 1) == RELEASE_KEY
          && key.substr(0, key.len() - RELEASE_KEY.len() - 1).len() > 0) begin
        listed = 1;
        row = key;
      end
    end
    $fclose(file);
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target)
      @(clk_sampled);
  endtask

  // A read of MBIST_STATUS during a test. Reads accepted at an edge close to
  // the rise of mbist_done may see either side of it.
  task automatic mbist_status_during(input string what);
    logic [31:0] value;
    longint accepted;
    read_value(ADDRESS_MBIST_STATUS, value);
    accepted = read_accept_cycle;
    repeat (4) @(clk_sampled);
    if (mbist_done_cycle < 0 || accepted < mbist_done_cycle - 1) begin
      if (value !== MBIST_BUSY)
        fail($sformatf("%s: MBIST_STATUS %h, expected %h", what, value, MBIST_BUSY));
    end else if (accepted > mbist_done_cycle + 2) begin
      if (value !== MBIST_PASSED)
        fail($sformatf("%s: MBIST_STATUS %h after mbist_done, expected %h", what, value, MBIST_PASSED));
    end else if (value !== MBIST_BUSY && value !== MBIST_PASSED) begin
      fail($sformatf("%s: MBIST_STATUS %h at the rise of mbist_done", what, value));
    end
  endtask

  // After a passed test: the register, refused writes, the fall of both pins
  // at edge F + 2, and a core reset, which alone lets input in again.
  task automatic mbist_finish(input string what);
    longint fall;
    if (seen_mbist_fail !== 1'b0)
      fail($sformatf("%s: mbist_fail high after a test of fault-free memories", what));
    read_expect(ADDRESS_MBIST_STATUS, MBIST_PASSED, OKAY, {what, ": MBIST_STATUS after the test"});
    write_expect(ADDRESS_MBIST_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR, {what, ": write to MBIST_STATUS"});
    write_expect(ADDRESS_MBIST_STATUS, 32'h0, 4'hF, SLVERR, {what, ": write of 0 to MBIST_STATUS"});
    read_expect(ADDRESS_MBIST_STATUS, MBIST_PASSED, OKAY, {what, ": MBIST_STATUS after refused writes"});
    read_expect(ADDRESS_ID, ID_VALUE, OKAY, {what, ": ID after the test"});
    repeat (100) @(clk_sampled);
    drive_mbist_run = 1'b0;
    do
      @(clk_sampled);
    while (seen_mbist_run !== 1'b0);
    fall = cycle;
    wait_cycle(fall + MBIST_FALL_EDGE + 2);
    if (mbist_requested)
      fail($sformatf("%s: the memory test pins did not return to idle", what));
    read_expect(ADDRESS_MBIST_STATUS, MBIST_PASSED, OKAY, {what, ": DONE kept after mbist_run falls"});
    repeat (100) @(clk_sampled);
    if (!input_stop_due)
      fail($sformatf("%s: the input never stopped", what));
    apply_reset(RESET_CORE, RESET_CYCLES);
    wait_reset_over();
    read_expect(ADDRESS_MBIST_STATUS, MBIST_IDLE, OKAY, {what, ": MBIST_STATUS after the core reset"});
  endtask

  task automatic mbist_video(input int record, input string what);
    int serial;
    commit_set(record_set[record]);
    serial = expect_field(record, 0);
    send_record(record, GAPS_NONE);
    wait_field(serial);
    if (outcome[serial] != OUTCOME_PRIMARY)
      fail($sformatf("%s: field after the test and the core reset: output %s", what, outcome_name(outcome[serial])));
  endtask

  // One test of fault-free memories with the block idle after a core reset,
  // with mbist_done checked on its edge
  task automatic memory_test_idle(input int record);
    longint rise;
    judge_throughput();
    wait_idle();
    apply_reset(RESET_CORE, RESET_CYCLES);
    wait_reset_over();
    repeat (20) @(clk_sampled);
    read_expect(ADDRESS_MBIST_STATUS, MBIST_IDLE, OKAY, "MBIST_STATUS after a core reset");
    if (seen_s_axis_tready !== 1'b1)
      fail("s_axis_tready low with the block idle before the memory test");

    // mbist_run changes at a falling edge, so R is the next rising edge
    drive_mbist_run = 1'b1;
    do
      @(clk_sampled);
    while (seen_mbist_run !== 1'b1);
    rise = cycle;
    wait_cycle(rise + MBIST_STOP_EDGE);
    if (seen_s_axis_tready !== 1'b1)
      fail("idle memory test: s_axis_tready fell before edge R + 3");
    @(clk_sampled);
    if (seen_s_axis_tready !== 1'b0 || input_stop_cycle != rise + MBIST_STOP_EDGE)
      fail("idle memory test: s_axis_tready not low after edge R + 3");
    repeat (10) @(clk_sampled);

    // the reads of BUSY also keep the watchdog quiet
    while (cycle < rise + MBIST_DONE_EDGE - 2500) begin
      mbist_status_during("idle memory test");
      repeat (2000) @(clk_sampled);
    end
    // one edge more, so that the pin monitor has taken the sample after R + 22,536
    wait_cycle(rise + MBIST_DONE_EDGE + 2);
    if (mbist_done_cycle < 0)
      fail($sformatf("idle memory test: mbist_done still low after edge R + %0d", MBIST_DONE_EDGE));
    else if (mbist_done_cycle != rise + MBIST_DONE_EDGE)
      fail($sformatf("idle memory test: mbist_done rose at edge R + %0d, expected R + %0d", mbist_done_cycle - rise,
                     MBIST_DONE_EDGE));
    else
      $display("memory test: mbist_done rose at edge R + %0d with mbist_fail %b", MBIST_DONE_EDGE, seen_mbist_fail);
    mbist_finish("idle memory test");
    mbist_video(record, "idle memory test");
  endtask

  // Waits for the end of a test requested at edge rise with video in flight,
  // then checks the input stop, that the output of every accepted pixel left
  // before the test started at S, and the result. A lone even pixel last at
  // the stop leaves no output. With output_last set, the last kept pixel
  // gives an output word, so the output buffer is the last part of the
  // engine to empty and the test starts at the edge after that word's
  // transfer.
  task automatic mbist_drain_checks(input int record, input int serial, input longint rise, input bit output_last,
                                    input string what);
    int accepted;
    int kept;
    int want;
    longint start;
    while (mbist_done_cycle < 0 && cycle < rise + MBIST_WAIT_LIMIT) begin
      repeat (2000) @(clk_sampled);
      mbist_status_during(what);
    end
    accepted = stream_position;
    kept = accepted % 2 == 0 ? accepted : accepted - 1;
    want = outputs_before(record, kept - 1);
    start = mbist_done_cycle - MBIST_TEST_EDGES;
    if (kept == accepted)
      $display("%s: %0d pixels accepted in all", what, accepted);
    else
      $display("%s: %0d pixels accepted in all, the last of them a lone even pixel", what, accepted);
    if (input_stop_due)
      $display("%s: input stopped at edge R + %0d", what, input_stop_cycle - rise);
    if (mbist_done_cycle >= 0)
      $display("%s: test from edge R + %0d, last output transfer at R + %0d", what, start - rise,
               last_output_cycle - rise);
    if (mbist_done_cycle < 0)
      fail($sformatf("%s: no mbist_done within %0d cycles", what, MBIST_WAIT_LIMIT));
    else if (start < rise + MBIST_START_EDGE)
      fail($sformatf("%s: mbist_done at R + %0d, so the test started before R + %0d", what, mbist_done_cycle - rise,
                     MBIST_START_EDGE));
    if (!input_stop_due)
      fail($sformatf("%s: the input did not stop at edge R + %0d", what, MBIST_STOP_EDGE));
    else if (mbist_done_cycle >= 0 && start <= input_stop_cycle)
      fail($sformatf("%s: the test started before the input stopped", what));
    if (mbist_done_cycle >= 0 && last_mvalid_cycle >= start)
      fail($sformatf("%s: m_axis_tvalid high at edge S + %0d", what, last_mvalid_cycle - start));
    if (output_last && mbist_done_cycle >= 0 && start != last_output_cycle + 1)
      fail($sformatf("%s: test started at edge R + %0d, not at the edge after the last output transfer at R + %0d",
                     what, start - rise, last_output_cycle - rise));
    if (outputs_seen[serial] != want)
      fail($sformatf("%s: %0d output words of the %0d accepted pixels, expected %0d", what, outputs_seen[serial],
                     accepted, want));
  endtask

  // A test requested in mid-line while the output buffer holds a word that
  // the sink refuses and the input waits behind it. No transfer may be cut,
  // the input stops at edge R + 3, and every output of the accepted pixels
  // but a lone even one leaves before the test. The output is held from
  // input pixel hold_from, whose parity decides whether a complete pair or a
  // lone even pixel is last when the input stops.
  task automatic memory_test_in_flight(input int record, input int hold_from);
    int serial;
    longint rise;
    judge_throughput();
    serial = expect_field(record, 0);
    fork
      send_record(record, GAPS_NONE);
      begin
        int refused;
        while (stream_position < hold_from)
          @(clk_sampled);
        ready_mode = READY_HELD;
        refused = 0;
        while (refused < 8) begin
          @(clk_sampled);
          refused = (seen_s_axis_tvalid === 1'b1 && seen_s_axis_tready === 1'b0) ? refused + 1 : 0;
        end
        drive_mbist_run = 1'b1;
        do
          @(clk_sampled);
        while (seen_mbist_run !== 1'b1);
        rise = cycle;
        $display("memory test in flight: requested after %0d pixels (column %0d)", stream_position,
                 stream_position % 512);
        if (seen_m_axis_tvalid !== 1'b1 || seen_m_axis_tready !== 1'b0 || stream_position % 512 < 2)
          fail("memory test not requested in mid-line with a refused output word");
        repeat (300) @(clk_sampled);
        mbist_status_during("memory test behind a held output");
        ready_mode = READY_RANDOM;
        mbist_drain_checks(record, serial, rise, 1, "memory test in flight");
        ready_mode = READY_ALWAYS;
        mbist_finish("memory test in flight");
      end
    join
    if (outcome[serial] != OUTCOME_CUT)
      fail($sformatf("memory test in flight: field output %s", outcome_name(outcome[serial])));
    mbist_video(record, "memory test in flight");
  endtask

  // A test requested just after a field-mark transfer, while the marked pixel
  // waits in the input buffer through the drain of the field before and the
  // setup. That field must be complete, and the marked pair must have left
  // the input buffer and the pipeline before the test starts.
  task automatic memory_test_at_mark(input int record);
    int previous;
    int serial;
    longint previous_last;
    longint earliest;
    longint rise;
    judge_throughput();
    previous = expect_field(record, 0);
    serial = -1;
    fork
      begin
        send_record(record, GAPS_NONE);
        previous_last = cycle;
        serial = expect_field(record, 0);
        send_record(record, GAPS_NONE);
      end
      begin
        wait (serial >= 0);
        while (stream_position < 1)
          @(clk_sampled);
        drive_mbist_run = 1'b1;
        do
          @(clk_sampled);
        while (seen_mbist_run !== 1'b1);
        rise = cycle;
        mbist_drain_checks(record, serial, rise, 0, "memory test at a field mark");

        // In a steady stream the engine takes the field's last pixel at the
        // edge after its transfer, the marked pixel 68 edges later and its
        // partner on the next edge. The partner then needs the 26 edges of a
        // drain to leave the pipeline, and only then may the test start.
        earliest = previous_last + 1 + 68 + 1 + 26;
        if (mbist_done_cycle >= 0 && mbist_done_cycle - MBIST_TEST_EDGES < earliest)
          fail($sformatf("memory test at a field mark: test started at edge R + %0d, before the marked pair left at R + %0d",
                         mbist_done_cycle - MBIST_TEST_EDGES - rise, earliest - rise));
        if (outcome[previous] != OUTCOME_PRIMARY)
          fail($sformatf("memory test at a field mark: the field before it %s", outcome_name(outcome[previous])));
        mbist_finish("memory test at a field mark");
      end
    join
    mbist_video(record, "memory test at a field mark");
  endtask

  // ctl_clk rises with the odd clk edges
  function automatic bit ctl_edge(input longint at);
    return at % 2 == 1;
  endfunction

  // the first edge from earliest on whose edge offset later is a ctl_clk edge
  function automatic longint ctl_aligned(input longint earliest, input int offset);
    return ctl_edge(earliest + offset) ? earliest : earliest + 1;
  endfunction

  // mbist_run changes at a falling edge, so the edge after it samples it
  task automatic mbist_run_at(input longint at, input logic level, input string what);
    if (cycle >= at)
      fail($sformatf("%s: mbist_run due at edge %0d, now %0d", what, at, cycle));
    wait_cycle(at - 1);
    drive_mbist_run = level;
    @(clk_sampled);
    if (seen_mbist_run !== level)
      fail($sformatf("%s: mbist_run not sampled %b at its edge", what, level));
  endtask

  // the clk edge at time t, counted as cycle counts them
  function automatic longint edge_at(input realtime t);
    return longint'((t - period_ns / 2.0) / period_ns) + 1;
  endfunction

  // A read of MBIST_STATUS accepted exactly at clk edge target, a ctl_clk
  // edge, which returns the register as it stood before that edge. The slave
  // raises s_axil_arready in the ctl_clk cycle after it sees the request, so
  // the request is offered one ctl_clk cycle ahead. The read channel is taken
  // at once, so that the STALL_COUNT reader cannot delay the request.
  task automatic read_status_at(input longint target, input logic [31:0] want, input string what);
    logic [31:0] data;
    int waited;
    while (read_busy)
      @(ctl_sampled);
    read_busy = 1;
    if (!ctl_edge(target) || cycle >= target - 2) begin
      fail($sformatf("%s: no read can be accepted at edge %0d (now %0d)", what, target, cycle));
      read_busy = 0;
      return;
    end
    wait_cycle(target - 3);
    drive_s_axil_araddr = ADDRESS_MBIST_STATUS;
    drive_s_axil_arvalid = 1'b1;
    drive_s_axil_rready = 1'b1;
    waited = 0;
    do begin
      @(ctl_sampled);
      waited++;
    end while (seen_s_axil_arready !== 1'b1 && waited < 64);
    read_accept_time = $realtime;
    drive_s_axil_arvalid = 1'b0;
    do begin
      @(ctl_sampled);
      waited++;
    end while (seen_s_axil_rvalid !== 1'b1 && waited < 64);
    data = seen_s_axil_rdata;
    read_busy = 0;
    if (waited >= 64) begin
      fail($sformatf("%s: read of MBIST_STATUS got no response", what));
      return;
    end
    axil_reads++;
    if (edge_at(read_accept_time) != target)
      fail($sformatf("%s: read accepted at edge %0d, not at %0d", what, edge_at(read_accept_time), target));
    else if (seen_s_axil_rresp !== OKAY || data !== want)
      fail($sformatf("%s: MBIST_STATUS read %h response %b, expected %h", what, data, seen_s_axil_rresp, want));
  endtask

  // MBIST_STATUS while a test runs, which also keeps the watchdog quiet
  task automatic mbist_wait_until(input longint at, input string what);
    while (cycle < at - 2500) begin
      mbist_status_during(what);
      repeat (2000) @(clk_sampled);
    end
    wait_cycle(at);
  endtask

  // After a core reset, mbist_run rises with the block idle, so that
  // mbist_done is due at R + 22,536, and edge R + offset is a ctl_clk edge
  task automatic mbist_start_idle(input string what, input int offset, output longint rise);
    judge_throughput();
    wait_idle();
    apply_reset(RESET_CORE, RESET_CYCLES);
    wait_reset_over();
    repeat (20) @(clk_sampled);
    read_expect(ADDRESS_MBIST_STATUS, MBIST_IDLE, OKAY, {what, ": MBIST_STATUS before the test"});
    rise = ctl_aligned(cycle + 2, offset);
    mbist_run_at(rise, 1'b1, what);
    wait_cycle(rise + MBIST_STOP_EDGE + 1);
    if (input_stop_cycle != rise + MBIST_STOP_EDGE)
      fail($sformatf("%s: input stopped at edge R + %0d, expected R + %0d", what, input_stop_cycle - rise,
                     MBIST_STOP_EDGE));
  endtask

  task automatic mbist_check_done(input longint rise, input string what);
    if (mbist_done_cycle < 0)
      fail($sformatf("%s: mbist_done still low after edge R + %0d", what, MBIST_DONE_EDGE));
    else if (mbist_done_cycle != rise + MBIST_DONE_EDGE)
      fail($sformatf("%s: mbist_done rose at edge R + %0d, expected R + %0d", what, mbist_done_cycle - rise,
                     MBIST_DONE_EDGE));
    else if (mbist_fail_held !== 1'b0)
      fail($sformatf("%s: mbist_fail high after a test of fault-free memories", what));
    else
      $display("%s: mbist_done rose at edge R + %0d with mbist_fail %b", what, MBIST_DONE_EDGE, mbist_fail_held);
  endtask

  // mbist_run raised and lowered twice while the engine cannot drain behind
  // a held output. The input has stopped after pixel last, a complete pair,
  // so the stop falls on R + 3. Reads at edges R + 2 and F + 2, then R + 3
  // and F + 3, bracket the drain. Once the accepted pixels have left, no test
  // may start, the offered input must wait and no macro may be enabled until
  // the core reset.
  task automatic memory_test_abort(input int record, input int last);
    localparam string WHAT = "memory test left in the drain";
    int serial;
    int want;
    longint rise;
    longint fall;
    judge_throughput();
    serial = expect_field(record, 0);
    stop_after = last;
    fork
      send_record(record, GAPS_NONE);
      begin
        wait (stopped);
        ready_mode = READY_HELD;
        repeat (40) @(clk_sampled);
        if (seen_m_axis_tvalid !== 1'b1 || outcome[serial] != OUTCOME_OPEN)
          fail({WHAT, ": no output word held"});

        rise = ctl_aligned(cycle + 2, MBIST_DRAIN_EDGE);
        fork
          read_status_at(rise + MBIST_DRAIN_EDGE, MBIST_IDLE, {WHAT, ": at edge R + 2"});
          mbist_run_at(rise, 1'b1, WHAT);
        join
        wait_cycle(rise + MBIST_STOP_EDGE + 1);
        if (input_stop_cycle != rise + MBIST_STOP_EDGE)
          fail($sformatf("%s: input stopped at edge R + %0d, expected R + %0d", WHAT, input_stop_cycle - rise,
                         MBIST_STOP_EDGE));
        repeat (60) @(clk_sampled);
        read_expect(ADDRESS_MBIST_STATUS, MBIST_BUSY, OKAY, {WHAT, ": MBIST_STATUS in the drain"});
        fall = ctl_aligned(cycle + 2, MBIST_FALL_EDGE);
        fork
          read_status_at(fall + MBIST_FALL_EDGE, MBIST_BUSY, {WHAT, ": at edge F + 2"});
          mbist_run_at(fall, 1'b0, WHAT);
        join
        repeat (20) @(clk_sampled);

        // again, with the stop flag set already
        rise = ctl_aligned(cycle + 2, MBIST_DRAIN_EDGE + 1);
        fork
          read_status_at(rise + MBIST_DRAIN_EDGE + 1, MBIST_BUSY, {WHAT, ": at edge R + 3 of the second request"});
          mbist_run_at(rise, 1'b1, WHAT);
        join
        repeat (60) @(clk_sampled);
        fall = ctl_aligned(cycle + 2, MBIST_FALL_EDGE + 1);
        fork
          read_status_at(fall + MBIST_FALL_EDGE + 1, MBIST_IDLE, {WHAT, ": at edge F + 3 of the second request"});
          mbist_run_at(fall, 1'b0, WHAT);
        join

        // the accepted pixels leave, then nothing moves
        want = outputs_before(record, last);
        ready_mode = READY_ALWAYS;
        repeat (2000) begin
          if (outputs_seen[serial] >= want)
            break;
          @(clk_sampled);
        end
        if (outputs_seen[serial] != want)
          fail($sformatf("%s: %0d output words of the %0d accepted pixels, expected %0d", WHAT, outputs_seen[serial],
                         last + 1, want));
        repeat (100) @(clk_sampled);
        macros_quiet = 1;
        stop_release = 1;
        repeat (MBIST_QUIET_CYCLES) @(clk_sampled);
        if (!input_stop_due)
          fail({WHAT, ": the input never stopped"});
        if (seen_s_axis_tvalid !== 1'b1)
          fail({WHAT, ": no input offered after the drain"});
        if (outputs_seen[serial] != want)
          fail($sformatf("%s: %0d output words after the drain, expected %0d", WHAT, outputs_seen[serial], want));
        read_expect(ADDRESS_MBIST_STATUS, MBIST_IDLE, OKAY, {WHAT, ": MBIST_STATUS with the engine empty"});
        $display("%s: %0d pixels accepted, input stopped at edge R + %0d of the first request, %0d output words",
                 WHAT, last + 1, MBIST_STOP_EDGE, outputs_seen[serial]);
        apply_reset(RESET_CORE, RESET_CYCLES);
      end
    join
    wait_reset_over();
    repeat (20) @(clk_sampled);
    macros_quiet = 0;
    read_expect(ADDRESS_MBIST_STATUS, MBIST_IDLE, OKAY, {WHAT, ": MBIST_STATUS after the core reset"});
    if (outcome[serial] != OUTCOME_CUT)
      fail($sformatf("%s: field output %s", WHAT, outcome_name(outcome[serial])));
    mbist_video(record, WHAT);
  endtask

  // mbist_run lowered in the middle of a test, which must still end on its
  // edge. mbist_done is then high for the one cycle after it, and a read at
  // the edge after the end already shows DONE without BUSY.
  task automatic memory_test_fall(input int record);
    localparam string WHAT = "memory test with mbist_run lowered";
    longint rise;
    longint finish;
    mbist_start_idle(WHAT, MBIST_DONE_EDGE + 1, rise);
    finish = rise + MBIST_DONE_EDGE;
    mbist_late_end = finish;
    mbist_run_at(rise + MBIST_CUT_EDGE, 1'b0, WHAT);
    repeat (10) @(clk_sampled);
    read_expect(ADDRESS_MBIST_STATUS, MBIST_BUSY, OKAY, {WHAT, ": MBIST_STATUS after mbist_run fell"});
    mbist_wait_until(finish - 10, WHAT);
    read_status_at(finish + 1, MBIST_PASSED, {WHAT, ": at the edge after the end"});
    wait_cycle(finish + 4);
    mbist_check_done(rise, WHAT);
    if (mbist_requested)
      fail({WHAT, ": mbist_done did not fall at the edge after the end"});
    read_expect(ADDRESS_MBIST_STATUS, MBIST_PASSED, OKAY, {WHAT, ": DONE kept"});
    repeat (100) @(clk_sampled);
    if (!input_stop_due)
      fail({WHAT, ": the input never stopped"});
    apply_reset(RESET_CORE, RESET_CYCLES);
    wait_reset_over();
    read_expect(ADDRESS_MBIST_STATUS, MBIST_IDLE, OKAY, {WHAT, ": MBIST_STATUS after the core reset"});
    mbist_video(record, WHAT);
  endtask

  // A core reset of minimum length in the middle of a test. With keep_run
  // clear, mbist_run falls at the release of rst_n, so that the first edge
  // that samples rst_n high samples it low: the latest fall that leaves the
  // block idle. The macros must then stay disabled from the reset until the
  // next video, which must match the model. With keep_run set, a new test
  // counts R from that edge and must end at R + 22,536.
  task automatic memory_test_core_reset(input int record, input bit keep_run);
    string what;
    longint rise;
    longint cut;
    what = keep_run ? "core reset in a memory test, mbist_run held" : "core reset in a memory test, mbist_run lowered";
    mbist_start_idle(what, 0, rise);
    cut = ctl_aligned(rise + MBIST_CUT_EDGE, RESET_CYCLES + 1 + MBIST_STOP_EDGE);
    mbist_wait_until(cut, what);
    drive_rst_n = 1'b0;
    fork
      begin
        while (core_low_run < 2)
          @(clk_sampled);
        macros_quiet = !keep_run;
        @(clk_sampled);
        read_expect(ADDRESS_MBIST_STATUS, MBIST_IDLE, OKAY, {what, ": MBIST_STATUS in the core reset"});
      end
      repeat (RESET_CYCLES) @(clk_sampled);
    join
    wait_cycle(cut + RESET_CYCLES);
    drive_rst_n = 1'b1;
    if (!keep_run)
      drive_mbist_run = 1'b0;
    @(clk_sampled);
    rise = cycle;
    if (seen_rst_n !== 1'b1)
      fail({what, ": rst_n not sampled high at its edge"});
    if (keep_run) begin
      fork
        read_status_at(rise + MBIST_STOP_EDGE, MBIST_BUSY, {what, ": at edge R + 3 after the reset"});
        begin
          wait_cycle(rise + MBIST_STOP_EDGE);
          if (seen_s_axis_tready !== 1'b1)
            fail({what, ": s_axis_tready low at edge R + 3, the fourth edge after the reset"});
          @(clk_sampled);
          if (seen_s_axis_tready !== 1'b0 || input_stop_cycle != rise + MBIST_STOP_EDGE)
            fail({what, ": s_axis_tready not low after edge R + 3"});
        end
      join
      if (mbist_rise_cycle != rise)
        fail($sformatf("%s: the request is counted from edge R + %0d, not from the first edge after the reset",
                       what, mbist_rise_cycle - rise));
      mbist_wait_until(rise + MBIST_DONE_EDGE + 2, what);
      mbist_check_done(rise, what);
      mbist_finish(what);
    end else begin
      wait_reset_over();
      while (cycle < rise + MBIST_QUIET_CYCLES) begin
        @(clk_sampled);
        if (!core_in_reset && seen_s_axis_tready !== 1'b1)
          fail($sformatf("%s: s_axis_tready low at edge %0d after the reset", what, cycle - rise));
      end
      read_expect(ADDRESS_MBIST_STATUS, MBIST_IDLE, OKAY, {what, ": MBIST_STATUS after the reset"});
      macros_quiet = 0;
      $display("%s: idle after the reset, input open, %0d cycles with every macro to be idle so far", what,
               quiet_cycles);
    end
    mbist_video(record, what);
  endtask

  // A control reset of minimum length in the middle of a test. The test ends
  // on its edge with its result, and a read offered at the end of the reset
  // is accepted at the fourth ctl_clk edge that samples ctl_rst_n high.
  task automatic memory_test_control_reset(input int record);
    localparam string WHAT = "control reset in a memory test";
    logic [31:0] data;
    longint rise;
    mbist_start_idle(WHAT, 0, rise);
    mbist_wait_until(rise + MBIST_CUT_EDGE, WHAT);
    apply_reset(RESET_CONTROL, RESET_CYCLES);
    read_value(ADDRESS_MBIST_STATUS, data);
    if (read_accept_time != ctl_open_time)
      fail({WHAT, ": MBIST_STATUS not read at the first edge after the control reset"});
    if (data !== MBIST_BUSY)
      fail($sformatf("%s: MBIST_STATUS %h after the control reset, expected %h", WHAT, data, MBIST_BUSY));
    $display("%s: MBIST_STATUS %h read at edge R + %0d, the fourth ctl_clk edge after the reset", WHAT, data,
             edge_at(read_accept_time) - rise);
    mbist_wait_until(rise + MBIST_DONE_EDGE + 2, WHAT);
    mbist_check_done(rise, WHAT);
    mbist_finish(WHAT);
    mbist_video(record, WHAT);
  endtask

  // pixels first to last of a record, one a cycle where the input takes them
  task automatic send_pixels(input int record, input int first, input int last);
    for (int i = first; i <= last; i++) begin
      drive_s_axis_tvalid = 1'b1;
      drive_s_axis_tdata = case_data[input_base[record] + i][31:0];
      drive_s_axis_tuser = case_data[input_base[record] + i][35:34];
      do
        @(clk_sampled);
      while (seen_s_axis_tready !== 1'b1);
      stream_position = i + 1;
    end
    drive_s_axis_tvalid = 1'b0;
  endtask

  // pixel index of a record offered for edge target alone, which must take it
  task automatic send_pixel_at(input int record, input int index, input longint target, input string what);
    if (cycle >= target - 1)
      fail($sformatf("%s: pixel %0d due at edge %0d, now %0d", what, index, target, cycle));
    wait_cycle(target - 1);
    drive_s_axis_tvalid = 1'b1;
    drive_s_axis_tdata = case_data[input_base[record] + index][31:0];
    drive_s_axis_tuser = case_data[input_base[record] + index][35:34];
    @(clk_sampled);
    if (seen_s_axis_tready !== 1'b1)
      fail($sformatf("%s: pixel %0d not taken at its edge", what, index));
    else
      stream_position = index + 1;
    drive_s_axis_tvalid = 1'b0;
  endtask

  // After a core reset, a field of the record up to pixel last, with every
  // output of its complete pairs taken, so that the engine is empty but for
  // a lone even pixel last
  task automatic lone_setup(input int record, input int last, output int serial, input string what);
    int want;
    judge_throughput();
    wait_idle();
    apply_reset(RESET_CORE, RESET_CYCLES);
    wait_reset_over();
    repeat (20) @(clk_sampled);
    commit_set(record_set[record]);
    serial = expect_field(record, 0);
    send_pixels(record, 0, last);
    want = outputs_before(record, last % 2 == 0 ? last - 1 : last);
    repeat (3000) begin
      if (outputs_seen[serial] >= want)
        break;
      @(clk_sampled);
    end
    if (outputs_seen[serial] != want)
      fail($sformatf("%s: %0d output words of the first %0d pixels, expected %0d", what, outputs_seen[serial],
                     last + 1, want));
    repeat (50) @(clk_sampled);
    if (seen_s_axis_tready !== 1'b1 || seen_m_axis_tvalid !== 1'b0)
      fail({what, ": the input is not open or the output not empty before the test"});
  endtask

  // the end of a test that starts at edge start, the output of the pixels up
  // to index kept and nothing of a lone pixel behind it
  task automatic lone_result(input int record, input int serial, input int kept, input longint rise,
                             input longint start, input string what);
    int want;
    mbist_wait_until(start + MBIST_TEST_EDGES + 2, what);
    if (mbist_done_cycle < 0)
      fail($sformatf("%s: mbist_done still low after edge R + %0d", what, start + MBIST_TEST_EDGES - rise));
    else if (mbist_done_cycle != start + MBIST_TEST_EDGES)
      fail($sformatf("%s: mbist_done rose at edge R + %0d, expected R + %0d", what, mbist_done_cycle - rise,
                     start + MBIST_TEST_EDGES - rise));
    else if (mbist_fail_held !== 1'b0)
      fail($sformatf("%s: mbist_fail high after a test of fault-free memories", what));
    else
      $display("%s: test from edge R + %0d, mbist_done at R + %0d", what, start - rise, mbist_done_cycle - rise);
    want = outputs_before(record, kept);
    if (outputs_seen[serial] != want)
      fail($sformatf("%s: %0d output words, expected %0d for the pixels up to %0d", what, outputs_seen[serial], want,
                     kept));
    if (last_mvalid_cycle >= start)
      fail($sformatf("%s: m_axis_tvalid high at edge S + %0d", what, last_mvalid_cycle - start));
  endtask

  // An even pixel of the record waits in the pair stage and no partner is
  // ever offered. The input stops at R + 3, the pixel is dropped at R + 4,
  // and the test starts at R + 5. A second test then follows without a core
  // reset, and starts at its own R + 3, with the stop flag still set and
  // DONE kept until its start. A commit written while the pixel waits must
  // survive the drop and the core reset and be taken by the next field
  // mark, that of record committed.
  task automatic memory_test_no_partner(input int record, input int last, input int committed);
    localparam string WHAT = "memory test with an even pixel and no partner";
    localparam string AGAIN = "second memory test without a core reset";
    int serial;
    longint rise;
    longint fall;
    lone_setup(record, last, serial, WHAT);
    write_set(record_set[committed]);
    commit(record_set[committed]);
    rise = ctl_aligned(cycle + 2, 0);
    mbist_run_at(rise, 1'b1, WHAT);
    wait_cycle(rise + MBIST_STOP_EDGE + 1);
    if (input_stop_cycle != rise + MBIST_STOP_EDGE)
      fail($sformatf("%s: input stopped at edge R + %0d, expected R + %0d", WHAT, input_stop_cycle - rise,
                     MBIST_STOP_EDGE));
    lone_result(record, serial, last - 1, rise, rise + MBIST_LONE_START_EDGE, WHAT);

    repeat (100) @(clk_sampled);
    fall = cycle + 2;
    mbist_run_at(fall, 1'b0, WHAT);
    wait_cycle(fall + MBIST_FALL_EDGE + 2);
    if (mbist_requested)
      fail({WHAT, ": the memory test pins did not return to idle"});
    read_expect(ADDRESS_MBIST_STATUS, MBIST_PASSED, OKAY, {WHAT, ": DONE kept after mbist_run falls"});
    rise = ctl_aligned(cycle + 2, MBIST_AGAIN_START_EDGE);
    fork
      read_status_at(rise + MBIST_AGAIN_START_EDGE, MBIST_BUSY_DONE, {AGAIN, ": at edge R + 3"});
      mbist_run_at(rise, 1'b1, AGAIN);
    join
    if (seen_s_axis_tready !== 1'b0)
      fail({AGAIN, ": s_axis_tready high"});
    lone_result(record, serial, last - 1, rise, rise + MBIST_AGAIN_START_EDGE, AGAIN);
    mbist_finish(AGAIN);
    if (outcome[serial] != OUTCOME_CUT)
      fail($sformatf("%s: field output %s", WHAT, outcome_name(outcome[serial])));

    read_expect(ADDRESS_CONTROL, 32'h1, OKAY, {WHAT, ": commit still pending after the tests and the core reset"});
    serial = expect_field(committed, 0);
    send_record(committed, GAPS_NONE);
    wait_field(serial);
    if (outcome[serial] != OUTCOME_PRIMARY)
      fail($sformatf("%s: field after the core reset with the pending commit: output %s", WHAT,
                     outcome_name(outcome[serial])));
    read_expect(ADDRESS_CONTROL, 32'h0, OKAY, {WHAT, ": commit taken by the field after the core reset"});
  endtask

  // The last pixel of the record is taken at the stop edge R + 3. An even
  // pixel there is taken into the pair stage at R + 4 and dropped at R + 5,
  // so the test starts at R + 6. An odd partner of a waiting even pixel
  // completes the pair, both give output, and the test starts at the edge
  // after the last output transfer.
  task automatic memory_test_at_stop_edge(input int record, input int last);
    string what;
    int serial;
    longint rise;
    longint start;
    bit partner;
    partner = last % 2 == 1;
    what = partner ? "memory test with the partner taken at the stop edge"
                   : "memory test with an even pixel taken at the stop edge";
    lone_setup(record, last - 1, serial, what);
    rise = ctl_aligned(cycle + 2, 0);
    mbist_run_at(rise, 1'b1, what);
    send_pixel_at(record, last, rise + MBIST_STOP_EDGE, what);
    @(clk_sampled);
    if (seen_s_axis_tready !== 1'b0 || input_stop_cycle != rise + MBIST_STOP_EDGE)
      fail({what, ": s_axis_tready not low after edge R + 3"});
    if (partner) begin
      while (mbist_done_cycle < 0 && cycle < rise + MBIST_WAIT_LIMIT) begin
        repeat (2000) @(clk_sampled);
        mbist_status_during(what);
      end
      start = mbist_done_cycle < 0 ? rise + MBIST_WAIT_LIMIT : mbist_done_cycle - MBIST_TEST_EDGES;
      if (mbist_done_cycle >= 0 && start != last_output_cycle + 1)
        fail($sformatf("%s: test started at edge R + %0d, not at the edge after the last output transfer at R + %0d",
                       what, start - rise, last_output_cycle - rise));
      lone_result(record, serial, last, rise, start, what);
    end else begin
      lone_result(record, serial, last - 1, rise, rise + MBIST_LONE_START_EDGE + 1, what);
    end
    mbist_finish(what);
    if (outcome[serial] != OUTCOME_CUT)
      fail($sformatf("%s: field output %s", what, outcome_name(outcome[serial])));
    mbist_video(record, what);
  endtask

  // An even pixel waits in the pair stage, and the marked first pixel of the
  // next field is taken at the stop edge R + 3. With the marked pixel at the
  // head of the input buffer the stop does not drop the even pixel. It stays
  // to the drain of the early field mark, which drops it at R + 5, so the
  // setup begins at R + 6. The marked pixel is taken 42 edges after that,
  // 68 less the 26 edges of a drain (interface description, Rate and
  // latency), and is then a lone even pixel itself, dropped at R + 49, and
  // the test starts at R + 50.
  task automatic memory_test_mark_at_stop(input int record, input int last, input int marked);
    localparam string WHAT = "memory test with an early field mark taken at the stop edge";
    int serial;
    longint rise;
    lone_setup(record, last, serial, WHAT);
    rise = ctl_aligned(cycle + 2, 0);
    mbist_run_at(rise, 1'b1, WHAT);
    send_pixel_at(marked, 0, rise + MBIST_STOP_EDGE, WHAT);
    @(clk_sampled);
    if (seen_s_axis_tready !== 1'b0 || input_stop_cycle != rise + MBIST_STOP_EDGE)
      fail({WHAT, ": s_axis_tready not low after edge R + 3"});
    lone_result(record, serial, last - 1, rise, rise + MBIST_MARK_START_EDGE, WHAT);
    read_expect(ADDRESS_STATUS, 32'h4, OKAY, {WHAT, ": EARLY_MARK"});
    mbist_finish(WHAT);
    if (outcome[serial] != OUTCOME_CUT)
      fail($sformatf("%s: field output %s", WHAT, outcome_name(outcome[serial])));
    mbist_video(record, WHAT);
  endtask

  // mbist_run falls around the start of a test that waits for a lone even
  // pixel to be dropped, S = R + 5. Sampled low first at F = S - 1, the
  // latest fall that still lets the test start at F + 1; at F = S - 2 the
  // sequencer is back in idle at S and no test is made. A read at F + 3
  // tells the two apart. Without a test, the input stays stopped, the pins
  // stay low and no macro may be enabled until the core reset.
  task automatic memory_test_fall_at_start(input int record, input int last, input bit starts);
    string what;
    int serial;
    longint rise;
    longint fall;
    what = starts ? "memory test with mbist_run falling at S - 1" : "memory test with mbist_run falling at S - 2";
    lone_setup(record, last, serial, what);
    fall = starts ? MBIST_LONE_START_EDGE - 1 : MBIST_LONE_START_EDGE - 2;
    rise = ctl_aligned(cycle + 2, fall + 3);
    fall += rise;
    if (starts)
      mbist_late_end = rise + MBIST_LONE_START_EDGE + MBIST_TEST_EDGES;
    fork
      read_status_at(fall + 3, starts ? MBIST_BUSY : MBIST_IDLE, {what, ": at edge F + 3"});
      begin
        mbist_run_at(rise, 1'b1, what);
        mbist_run_at(fall, 1'b0, what);
      end
    join
    if (input_stop_cycle != rise + MBIST_STOP_EDGE)
      fail($sformatf("%s: input stopped at edge R + %0d, expected R + %0d", what, input_stop_cycle - rise,
                     MBIST_STOP_EDGE));
    if (starts) begin
      lone_result(record, serial, last - 1, rise, rise + MBIST_LONE_START_EDGE, what);
      repeat (2) @(clk_sampled);
      if (mbist_requested)
        fail({what, ": mbist_done did not fall at the edge after the end"});
      mbist_finish(what);
    end else begin
      macros_quiet = 1;
      repeat (MBIST_QUIET_CYCLES) @(clk_sampled);
      if (mbist_done_cycle >= 0 || mbist_requested)
        fail({what, ": a test was made after mbist_run fell"});
      if (outputs_seen[serial] != outputs_before(record, last - 1))
        fail($sformatf("%s: %0d output words, expected %0d", what, outputs_seen[serial],
                       outputs_before(record, last - 1)));
      read_expect(ADDRESS_MBIST_STATUS, MBIST_IDLE, OKAY, {what, ": MBIST_STATUS without a test"});
      $display("%s: no test, input stopped at edge R + %0d, %0d output words", what, input_stop_cycle - rise,
               outputs_seen[serial]);
      apply_reset(RESET_CORE, RESET_CYCLES);
      wait_reset_over();
      repeat (20) @(clk_sampled);
      macros_quiet = 0;
      read_expect(ADDRESS_MBIST_STATUS, MBIST_IDLE, OKAY, {what, ": MBIST_STATUS after the core reset"});
    end
    if (outcome[serial] != OUTCOME_CUT)
      fail($sformatf("%s: field output %s", what, outcome_name(outcome[serial])));
    mbist_video(record, what);
  endtask

  // runs
  task automatic test_plain(input int gaps, input bit measure);
    run_records(0, record_count - 1, gaps, measure);
    end_checks(plain_status());
  endtask

  // One field whose input waits behind a held output for more than 2**16
  // cycles, so that STALLS reaches bit 16. Reads of STALL_COUNT during the
  // hold keep the watchdog quiet. The record's set must be the active one.
  task automatic long_stall(input int record);
    int serial;
    int hold;
    hold = 32'h1_C000 + draw(RNG_STALL, 32'h3000);
    ready_mode = READY_HELD;
    serial = expect_field(record, 0);
    fork
      send_record(record, GAPS_NONE);
      begin
        for (int held = 0; held < hold; held += 10000) begin
          repeat (hold - held < 10000 ? hold - held : 10000) @(clk_sampled);
          check_stalls("during a long output hold");
        end
        ready_mode = READY_ALWAYS;
      end
    join
    wait_field(serial);
    serial = expect_field(record, 0);
    send_record(record, GAPS_NONE);
    wait_field(serial);
    if (stall_value[23:16] == 0)
      fail($sformatf("the long output hold of %0d cycles gave STALLS %0d, below 2**16", hold, stall_value[23:0]));
    else
      $display("stalls: STALLS %0d after an output hold of %0d cycles", stall_value[23:0], hold);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] figure;
    logic [31:0] shadow [15];
    logic [31:0] mask;
    int serial;
    int active;
    int taken;
    int left;
    int free;

    // reset values
    read_expect(ADDRESS_ID, ID_VALUE, OKAY, "ID after reset");
    read_expect(ADDRESS_CONTROL, 32'h0, OKAY, "CONTROL after reset");
    read_expect(ADDRESS_STATUS, 32'h0, OKAY, "STATUS after reset");
    read_expect(ADDRESS_STALL_COUNT, 32'h0, OKAY, "STALL_COUNT after reset");
    read_expect(ADDRESS_MBIST_STATUS, MBIST_IDLE, OKAY, "MBIST_STATUS after reset");
    check_shadow(-1, "reset value");

    // write and read back
    for (int i = 0; i < 15; i++) begin
      write_expect(SHADOW_ADDRESS[i], 32'hFFFF_FFFF, 4'hF, OKAY, "all ones");
      read_expect(SHADOW_ADDRESS[i], SHADOW_MASK[i], OKAY, "all ones read back");
      write_expect(SHADOW_ADDRESS[i], 32'h0, 4'hF, OKAY, "zero");
      read_expect(SHADOW_ADDRESS[i], 32'h0, OKAY, "zero read back");
      value = 32'h5A3C_96A5 ^ (i * 32'h0103_0507);
      write_expect(SHADOW_ADDRESS[i], value, 4'hF, OKAY, "pattern");
      read_expect(SHADOW_ADDRESS[i], value & SHADOW_MASK[i], OKAY, "pattern read back");
      shadow[i] = value & SHADOW_MASK[i];
    end

    // byte strobes
    for (int i = 0; i < 15; i++) begin
      for (int strobe = 0; strobe < 16; strobe++) begin
        if (i > 3 && strobe % 5 != 0 && strobe != 15)
          continue;
        value = 32'hC3A5_5A3C + strobe * 32'h1111_1111 + i;
        mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        write_expect(SHADOW_ADDRESS[i], value, strobe[3:0], OKAY, "strobe");
        shadow[i] = ((shadow[i] & ~mask) | (value & mask)) & SHADOW_MASK[i];
        read_expect(SHADOW_ADDRESS[i], shadow[i], OKAY, $sformatf("strobe %b read back", strobe[3:0]));
      end
    end
    write_expect(ADDRESS_CONTROL, 32'h1, 4'hE, OKAY, "commit bit with its byte strobe clear");
    read_expect(ADDRESS_CONTROL, 32'h0, OKAY, "no commit without the byte strobe");
    write_expect(ADDRESS_CONTROL, 32'h0, 4'hF, OKAY, "write of 0 to COMMIT");
    read_expect(ADDRESS_CONTROL, 32'h0, OKAY, "CONTROL after a write of 0");

    // address and data offered apart
    for (int lead = -3; lead <= 3; lead++) begin
      if (lead == 0)
        continue;
      value = 32'h0031_4159 + lead;
      write_apart(SHADOW_ADDRESS[6], value, lead);
      read_expect(SHADOW_ADDRESS[6], value & SHADOW_MASK[6], OKAY, "write with address and data apart");
      shadow[6] = value & SHADOW_MASK[6];
    end

    // refused accesses
    write_expect(ADDRESS_ID, 32'h0, 4'hF, SLVERR, "write to ID");
    read_expect(ADDRESS_ID, ID_VALUE, OKAY, "ID after a refused write");
    for (int i = 0; i < 10; i++) begin
      write_expect(UNMAPPED[i], 32'hFFFF_FFFF, 4'hF, SLVERR, "write to an unmapped address");
      read_expect(UNMAPPED[i], 32'h0, SLVERR, "read of an unmapped address");
    end
    for (int i = 0; i < 15; i++)
      read_expect(SHADOW_ADDRESS[i], shadow[i], OKAY, "unchanged by refused writes");

    // status flags, each set by its own event and cleared alone
    commit_set(0);
    serial = expect_field(0, 0);
    send_record(0, GAPS_NONE);
    wait_field(serial);
    read_expect(ADDRESS_CONTROL, 32'h0, OKAY, "pending after the field");
    check_stalls_zero("first field mark after reset");
    void'(expect_field(6, 0));
    send_record(6, GAPS_NONE);
    repeat (20) @(clk_sampled);
    read_expect(ADDRESS_STATUS, 32'h2, OKAY, "LATE_MARK after unmarked pixels");
    serial = expect_field(7, 0);
    send_record(7, GAPS_NONE);
    wait_field(serial);
    check_stall_count("second field mark after reset", value);
    if (value[31:24] !== 8'd1)
      fail($sformatf("FIELDS reads %0d after the second field mark after reset, expected 1", value[31:24]));
    read_expect(ADDRESS_STATUS, 32'hA, OKAY, "LINE_MARK after wrong line marks");
    write_expect(ADDRESS_STATUS, 32'h2, 4'hF, OKAY, "clear LATE_MARK");
    read_expect(ADDRESS_STATUS, 32'h8, OKAY, "LATE_MARK cleared alone");
    write_expect(ADDRESS_STATUS, 32'h8, 4'hF, OKAY, "clear LINE_MARK");
    read_expect(ADDRESS_STATUS, 32'h0, OKAY, "LINE_MARK cleared");
    void'(expect_field(8, 0));
    send_record(8, GAPS_NONE);
    serial = expect_field(0, 0);
    send_record(0, GAPS_NONE);
    wait_field(serial);
    read_expect(ADDRESS_STATUS, 32'h4, OKAY, "EARLY_MARK after an early field mark");
    write_expect(ADDRESS_STATUS, 32'h1, 4'hF, OKAY, "write of the read-only bit");
    read_expect(ADDRESS_STATUS, 32'h4, OKAY, "flags unchanged by a write of the read-only bit");
    write_expect(ADDRESS_STATUS, 32'h4, 4'hE, OKAY, "clear EARLY_MARK with its byte strobe clear");
    read_expect(ADDRESS_STATUS, 32'h4, OKAY, "nothing cleared without the byte strobe");
    write_expect(ADDRESS_STATUS, 32'hA, 4'hF, OKAY, "clear the other flags");
    read_expect(ADDRESS_STATUS, 32'h4, OKAY, "EARLY_MARK kept when the others are cleared");
    write_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY, "clear all");
    read_expect(ADDRESS_STATUS, 32'h0, OKAY, "all flags cleared");

    // STALL_COUNT refuses writes
    check_stall_count("before writes to STALL_COUNT", value);
    if (value[31:24] == 0 || value[23:0] == 0)
      fail("STALL_COUNT holds no figure before the writes to it");
    write_expect(ADDRESS_STALL_COUNT, ~value, 4'hF, SLVERR, "write to STALL_COUNT");
    write_expect(ADDRESS_STALL_COUNT, 32'h0, 4'hF, SLVERR, "write of 0 to STALL_COUNT");
    write_expect(ADDRESS_STALL_COUNT, 32'hFFFF_FFFF, 4'h5, SLVERR, "write to STALL_COUNT with two byte strobes");
    check_stall_count("after writes to STALL_COUNT", figure);
    if (figure !== value)
      fail("STALL_COUNT changed by a refused write");

    // FIELDS through its wrap, then a read accepted at the edge of the mark
    // transfer that updates STALL_COUNT, which must return the update before
    send_marks(MARK_BURST);
    check_stalls("after a burst of field marks");
    if (stall_updates_since_reset <= 256)
      fail($sformatf("only %0d updates since reset, so FIELDS did not wrap", stall_updates_since_reset));
    value = stall_value;
    mark_read_wanted = 1;
    mark_read_armed = 0;
    serial = expect_field(0, 0);
    fork
      send_record(0, GAPS_NONE);
      begin
        wait (mark_read_armed);
        mark_read_armed = 0;
        check_stall_count("read accepted at the edge of an update", figure);
      end
    join
    if (read_accept_time != stall_update_time)
      fail("no read of STALL_COUNT was accepted at the edge of a mark transfer that updates it");
    else if (figure !== value || stall_value === value)
      fail($sformatf("read at the edge of an update returned %h, expected %h from before the update, not %h",
                     figure, value, stall_value));
    else
      $display("registers: STALL_COUNT read at the edge of update %0d returned the previous figure %h",
               stall_updates_since_reset, figure);
    check_stalls("after the update");
    wait_field(serial);

    // write lines that change with both valids low clear nothing
    drive_s_axil_awaddr = ADDRESS_ID;
    repeat (4) @(ctl_sampled);
    drive_s_axil_awaddr = ADDRESS_STATUS;
    drive_s_axil_wdata = 32'hFFFF_FFFF;
    drive_s_axil_wstrb = 4'hF;
    repeat (4) @(ctl_sampled);
    read_expect(ADDRESS_STATUS, 32'h4, OKAY, "EARLY_MARK after the burst of field marks and idle write lines");
    write_expect(ADDRESS_STATUS, 32'h4, 4'hF, OKAY, "clear EARLY_MARK");

    // a pending commit refuses the shadow set and a second commit
    commit_set(1);
    read_expect(ADDRESS_STATUS, 32'h1, OKAY, "COMMIT_PENDING while pending");
    for (int i = 0; i < 15; i++)
      write_expect(SHADOW_ADDRESS[i], ~set_value[1][i], 4'hF, SLVERR, "shadow write while pending");
    write_expect(ADDRESS_CONTROL, 32'h1, 4'hF, SLVERR, "second commit while pending");
    write_expect(ADDRESS_CONTROL, 32'h0, 4'hF, OKAY, "write of 0 to COMMIT while pending");
    write_expect(ADDRESS_CONTROL, 32'h1, 4'hE, OKAY, "COMMIT written with its byte strobe clear while pending");
    write_expect(ADDRESS_STATUS, 32'hF, 4'hF, OKAY, "status write while pending");
    write_expect(ADDRESS_ID, 32'h0, 4'hF, SLVERR, "write to ID while pending");
    read_expect(ADDRESS_CONTROL, 32'h1, OKAY, "still pending");
    read_expect(ADDRESS_STATUS, 32'h1, OKAY, "COMMIT_PENDING kept by a status write");
    read_expect(ADDRESS_ID, ID_VALUE, OKAY, "ID while pending");
    check_shadow(1, "shadow set while pending");
    serial = expect_field(1, 0);
    send_record(1, GAPS_NONE);
    wait_outputs(serial, 1);
    read_expect(ADDRESS_CONTROL, 32'h0, OKAY, "pending after the first output");
    wait_field(serial);
    check_shadow(1, "shadow set after the copy");
    active = 1;

    // a write and a read of one register offered together and a few cycles apart
    for (int offset = -2; offset <= 2; offset++)
      write_read_together(SHADOW_ADDRESS[5], 32'h00AB_0000 + offset, offset);
    write_set(active);

    // a commit in the cycles around the field-mark copy and in the setup
    taken = 0;
    left = 0;
    free = 0;
    for (int delay = -12; delay <= 48; delay += 2) begin
      int next;
      int dual;
      next = (active + 1) % 3;
      dual = 3 + active;
      write_set(next);
      serial = expect_field(dual, 1);
      fork
        begin
          repeat (delay < 0 ? -delay : 0) @(clk_sampled);
          send_record(dual, GAPS_NONE);
        end
        begin
          repeat (delay > 0 ? delay : 0) @(clk_sampled);
          commit(next);
        end
      join
      wait_field(serial);
      if (write_accept_time <= mark_time && outcome[serial] != OUTCOME_PRIMARY)
        fail($sformatf("commit accepted at or before the field-mark transfer (offset %0d) not taken: output %s",
                       delay, outcome_name(outcome[serial])));
      else if (write_accept_time > first_output_time[serial] && outcome[serial] != OUTCOME_OTHER)
        fail($sformatf("commit accepted after the first output (offset %0d) taken for the field: output %s",
                       delay, outcome_name(outcome[serial])));
      if (write_accept_time > mark_time && write_accept_time <= first_output_time[serial])
        free++;
      if (outcome[serial] == OUTCOME_PRIMARY) begin
        taken++;
        read_expect(ADDRESS_CONTROL, 32'h0, OKAY, "commit taken at the copy, so not pending");
      end else if (outcome[serial] == OUTCOME_OTHER) begin
        left++;
        read_expect(ADDRESS_CONTROL, 32'h1, OKAY, "commit missed the copy, so still pending");
        serial = expect_field(next, 0);
        send_record(next, GAPS_NONE);
        wait_field(serial);
        read_expect(ADDRESS_CONTROL, 32'h0, OKAY, "commit taken at the next field mark");
      end else begin
        fail($sformatf("commit %0d cycles after the field mark: field output %s", delay, outcome_name(outcome[serial])));
        read_value(ADDRESS_CONTROL, value);
        if (value[0]) begin
          void'(expect_field(next, 0));
          send_record(next, GAPS_NONE);
          wait_idle();
        end
      end
      active = next;
    end
    $display("registers: commits around the copy taken %0d times, left pending %0d times, %0d in the free window",
             taken, left, free);
    if (taken == 0 || left == 0)
      note("registers: the commit sweep did not reach both sides of the copy");

    // a shadow write in the cycles around the copy of a pending commit
    taken = 0;
    for (int delay = -4; delay <= 30; delay += 2) begin
      int next;
      logic [1:0] response;
      bit done;
      next = (active + 1) % 3;
      commit_set(next);
      serial = expect_field(next, 0);
      fork
        begin
          repeat (delay < 0 ? -delay : 0) @(clk_sampled);
          send_record(next, GAPS_NONE);
        end
        begin
          repeat (delay > 0 ? delay : 0) @(clk_sampled);
          axil_write(SHADOW_ADDRESS[4], 32'h0077_7700 + delay, 4'hF, response, done);
        end
      join
      wait_field(serial);
      if (outcome[serial] != OUTCOME_PRIMARY)
        fail($sformatf("shadow write %0d cycles after the field mark: the field did not use the committed set", delay));
      if (response === OKAY) begin
        taken++;
        if (write_accept_time <= mark_time)
          fail("shadow write accepted before the field-mark transfer, while the commit was pending");
        read_expect(SHADOW_ADDRESS[4], 32'h0077_7700 + delay, OKAY, "shadow write accepted after the copy");
      end else if (response === SLVERR) begin
        if (write_accept_time > first_output_time[serial])
          fail("shadow write refused after the field's first output");
        read_expect(SHADOW_ADDRESS[4], set_value[next][4] & SHADOW_MASK[4], OKAY, "shadow write refused before the copy");
      end else begin
        fail("shadow write around the copy: no valid response");
      end
      active = next;
    end
    $display("registers: shadow writes around the copy accepted %0d of 18 times", taken);
    end_checks(32'h0);
  endtask

  // a write whose address leads its data by lead register cycles (trails when negative)
  task automatic write_apart(input logic [7:0] address, input logic [31:0] data, input int lead);
    bit address_taken;
    bit data_taken;
    int step;
    address_taken = 0;
    data_taken = 0;
    step = 0;
    drive_s_axil_bready = 1'b1;
    while (!(address_taken && data_taken)) begin
      if (step == (lead < 0 ? -lead : 0)) begin
        drive_s_axil_awaddr = address;
        drive_s_axil_awvalid = 1'b1;
      end
      if (step == (lead > 0 ? lead : 0)) begin
        drive_s_axil_wdata = data;
        drive_s_axil_wstrb = 4'hF;
        drive_s_axil_wvalid = 1'b1;
      end
      @(ctl_sampled);
      step++;
      if (seen_s_axil_awvalid && seen_s_axil_awready === 1'b1) begin
        address_taken = 1;
        drive_s_axil_awvalid = 1'b0;
      end
      if (seen_s_axil_wvalid && seen_s_axil_wready === 1'b1) begin
        data_taken = 1;
        drive_s_axil_wvalid = 1'b0;
      end
      if (step > 64) begin
        fail("write with address and data apart was not accepted");
        return;
      end
    end
    do
      @(ctl_sampled);
    while (seen_s_axil_bvalid !== 1'b1);
    if (seen_s_axil_bresp !== OKAY)
      fail("write with address and data apart: response not OKAY");
    axil_writes++;
  endtask

  // the read is offered offset register cycles after the write (earlier when negative)
  task automatic write_read_together(input logic [7:0] address, input logic [31:0] data, input int offset);
    logic [31:0] old_value;
    longint write_cycle;
    longint read_cycle;
    bit address_taken;
    bit data_taken;
    bit read_taken;
    bit write_answered;
    bit read_answered;
    int step;
    logic [31:0] got;
    read_value(address, old_value);
    address_taken = 0;
    data_taken = 0;
    read_taken = 0;
    write_answered = 0;
    read_answered = 0;
    write_cycle = -1;
    read_cycle = -1;
    step = 0;
    drive_s_axil_bready = 1'b1;
    drive_s_axil_rready = 1'b1;
    while (!(write_answered && read_answered)) begin
      if (step == (offset < 0 ? -offset : 0)) begin
        drive_s_axil_awaddr = address;
        drive_s_axil_awvalid = 1'b1;
        drive_s_axil_wdata = data;
        drive_s_axil_wstrb = 4'hF;
        drive_s_axil_wvalid = 1'b1;
      end
      if (step == (offset > 0 ? offset : 0)) begin
        drive_s_axil_araddr = address;
        drive_s_axil_arvalid = 1'b1;
      end
      @(ctl_sampled);
      step++;
      if (seen_s_axil_awvalid && seen_s_axil_awready === 1'b1) begin
        address_taken = 1;
        drive_s_axil_awvalid = 1'b0;
      end
      if (seen_s_axil_wvalid && seen_s_axil_wready === 1'b1) begin
        data_taken = 1;
        drive_s_axil_wvalid = 1'b0;
        write_cycle = ctl_cycle;
      end
      if (seen_s_axil_arvalid && seen_s_axil_arready === 1'b1) begin
        read_taken = 1;
        drive_s_axil_arvalid = 1'b0;
        read_cycle = ctl_cycle;
      end
      if (address_taken && data_taken && write_cycle < ctl_cycle && !write_answered && seen_s_axil_bvalid === 1'b1) begin
        write_answered = 1;
        if (seen_s_axil_bresp !== OKAY)
          fail("write offered with a read: response not OKAY");
      end
      if (read_taken && read_cycle < ctl_cycle && !read_answered && seen_s_axil_rvalid === 1'b1) begin
        read_answered = 1;
        got = seen_s_axil_rdata;
        if (seen_s_axil_rresp !== OKAY)
          fail("read offered with a write: response not OKAY");
      end
      if (step > 64) begin
        fail("write and read offered together: no responses");
        return;
      end
    end
    axil_reads++;
    axil_writes++;
    if (read_cycle <= write_cycle && got !== old_value)
      fail($sformatf("read accepted %s the write returned %h, expected the old value %h",
                     read_cycle == write_cycle ? "at the same edge as" : "before", got, old_value));
    else if (read_cycle > write_cycle && got !== (data & SHADOW_MASK[5]))
      fail($sformatf("read accepted after the write returned %h, expected the new value %h", got, data));
    $display("registers: write and read of 0x%h offered %0d cycles apart, accepted %0d cycles apart",
             address, offset, read_cycle - write_cycle);
    if (offset == 0 && read_cycle != write_cycle)
      note("registers: a write and a read offered together were not accepted at the same edge");
    read_expect(address, data & SHADOW_MASK[5], OKAY, "value after a write offered with a read");
  endtask

  task automatic test_resets();
    localparam int SET_A = 0;
    localparam int SET_B = 1;
    localparam int SET_C = 2;
    localparam int SET_D = 3;
    localparam int LONG = 6;
    localparam int LONG_OTHER = 7;
    localparam int UNMARKED = 8;
    localparam int SET_E = 4;
    localparam int HELD = 9;
    localparam int HELD_RESET_PIXEL = 640;
    int serial;
    int first;
    int active;
    int taken;
    int withdrawn;
    logic [31:0] value;
    logic [31:0] figure;

    // core reset alone in mid-traffic, with a commit pending
    void'(expect_field(UNMARKED, 0));
    send_record(UNMARKED, GAPS_NONE);
    commit_set(SET_D);
    serial = expect_field(LONG, 0);
    fork
      send_record(LONG, GAPS_NONE);
      begin
        wait_outputs(serial, 1);
        read_expect(ADDRESS_CONTROL, 32'h0, OKAY, "pending after the first output");
        commit_set(SET_B);
        read_expect(ADDRESS_STATUS, 32'h3, OKAY, "LATE_MARK and COMMIT_PENDING before the core reset");
        check_stalls_zero("first field mark after reset");
        while (stream_position < 300)
          @(clk_sampled);
        first = serial;
        fork
          begin
            apply_reset(RESET_CORE, RESET_CYCLES);
            serial = expect_field(SET_B, 0);
            send_record(SET_B, GAPS_NONE);
          end
          begin
            repeat (2) @(clk_sampled);
            read_expect(SHADOW_ADDRESS[3], set_value[SET_B][3], OKAY, "register read during the core reset");
          end
        join
      end
    join
    wait_idle();
    if (outcome[first] != OUTCOME_CUT)
      fail($sformatf("field cut by the core reset: output %s", outcome_name(outcome[first])));
    if (outputs_seen[first] == 0)
      fail("the core reset did not fall in mid-traffic");
    if (outcome[serial] != OUTCOME_PRIMARY)
      fail("first field after the core reset did not use the commit kept across it");
    check_stalls_zero("first field mark after a core reset");
    read_expect(ADDRESS_STATUS, 32'h0, OKAY, "core reset clears the flags, and the kept commit was taken");

    // register reset alone in mid-traffic, with a commit pending and a write unanswered
    commit_set(SET_D);
    serial = expect_field(LONG_OTHER, 0);
    fork
      send_record(LONG_OTHER, GAPS_NONE);
      begin
        logic [1:0] response;
        bit done;
        wait_outputs(serial, 1);
        read_expect(ADDRESS_CONTROL, 32'h0, OKAY, "pending after the first output");
        check_stall_count("before the register reset", figure);
        if (figure[31:24] !== 8'd1 || figure[23:0] == 0)
          fail($sformatf("STALL_COUNT %h before the register reset, expected FIELDS 1 and some stalls", figure));
        write_set(SET_C);
        commit(SET_C);
        drive_s_axil_bready = 1'b0;
        drive_s_axil_awaddr = SHADOW_ADDRESS[5];
        drive_s_axil_awvalid = 1'b1;
        drive_s_axil_wdata = 32'h0012_3456;
        drive_s_axil_wstrb = 4'hF;
        drive_s_axil_wvalid = 1'b1;
        repeat (6) @(ctl_sampled);
        if (stream_position >= record_inputs[LONG_OTHER])
          fail("the register reset did not fall in mid-traffic");
        apply_reset(RESET_CONTROL, RESET_CYCLES);
        drive_s_axil_bready = 1'b1;
        axil_read(SHADOW_ADDRESS[3], value, response, done);
        if (!done || response !== OKAY || value !== SHADOW_RESET[3])
          fail($sformatf("read offered at the end of the register reset gave %h response %b", value, response));
        read_expect(ADDRESS_CONTROL, 32'h0, OKAY, "register reset withdraws the commit");
        check_shadow(-1, "shadow set after the register reset");
        check_stall_count("after the register reset", value);
        if (value !== figure)
          fail($sformatf("STALL_COUNT %h after the register reset, %h before it", value, figure));
      end
    join
    wait_field(serial);
    if (outcome[serial] != OUTCOME_PRIMARY)
      fail("video disturbed by the register reset");
    serial = expect_field(LONG, 0);
    send_record(LONG, GAPS_NONE);
    wait_field(serial);
    if (outcome[serial] != OUTCOME_PRIMARY)
      fail("active set not kept across the register reset");

    // both resets together in mid-traffic
    serial = expect_field(LONG_OTHER, 0);
    fork
      send_record(LONG_OTHER, GAPS_NONE);
      begin
        while (stream_position < 200)
          @(clk_sampled);
        while (cycle % 2 == 0)
          @(clk_sampled);
        apply_reset(RESET_BOTH, RESET_CYCLES);
      end
    join
    void'(expect_field(UNMARKED, 0));
    fork
      send_record(UNMARKED, GAPS_NONE);
      read_expect(ADDRESS_ID, ID_VALUE, OKAY, "read offered at the end of both resets");
    join
    repeat (20) @(clk_sampled);
    read_expect(ADDRESS_STATUS, 32'h2, OKAY, "only LATE_MARK after both resets and unmarked pixels");
    write_expect(ADDRESS_STATUS, 32'h2, 4'hF, OKAY, "clear LATE_MARK");
    check_shadow(-1, "shadow set after both resets");
    commit_set(SET_A);
    serial = expect_field(SET_A, 0);
    send_record(SET_A, GAPS_NONE);
    wait_field(serial);
    if (outcome[serial] != OUTCOME_PRIMARY)
      fail("first field after both resets");
    check_stalls_zero("first field mark after both resets");
    active = SET_A;

    // random start states
    for (int round = 0; round < 8; round++) begin
      int next;
      int kind;
      int delay;
      int writes;
      logic [31:0] pending;
      next = (active + 1) % 3;
      kind = 1 + draw(RNG_MISC, 3);
      delay = draw(RNG_MISC, 500);
      writes = draw(RNG_MISC, 5);
      for (int i = 0; i < writes; i++)
        write_expect(SHADOW_ADDRESS[draw(RNG_MISC, 15)], next_random(RNG_MISC), 4'hF, OKAY, "random write");
      commit_set(next);
      ready_mode = READY_RANDOM;
      serial = expect_field(3 + (next + 2) % 3, 1);
      fork
        send_record(3 + (next + 2) % 3, GAPS_RANDOM);
        begin
          repeat (delay) @(clk_sampled);
          apply_reset(kind, RESET_CYCLES);
        end
      join
      ready_mode = READY_ALWAYS;
      wait_reset_over();
      if (kind == RESET_CONTROL)
        wait_field(serial);
      read_value(ADDRESS_CONTROL, pending);
      if (kind != RESET_CORE && pending !== 32'h0)
        fail($sformatf("random start %0d: commit still pending after a register reset", round));
      if (outcome[serial] == OUTCOME_FAILED)
        fail($sformatf("random start %0d: field before the reset wrong", round));
      if (outcome[serial] == OUTCOME_OTHER && kind == RESET_CORE)
        fail($sformatf("random start %0d: a commit was lost by a core reset", round));
      if (kind == RESET_CONTROL)
        active = outcome[serial] == OUTCOME_OTHER ? active : next;
      if (pending[0] !== 1'b1) begin
        next = draw(RNG_MISC, 3);
        if (kind == RESET_CONTROL && next == active) begin
          serial = expect_field(next, 0);
          send_record(next, GAPS_NONE);
        end else begin
          commit_set(next);
          serial = expect_field(next, 0);
          send_record(next, GAPS_NONE);
        end
      end else begin
        serial = expect_field(next, 0);
        send_record(next, GAPS_NONE);
      end
      wait_field(serial);
      if (outcome[serial] != OUTCOME_PRIMARY)
        fail($sformatf("random start %0d (reset kind %0d after %0d cycles): field after the reset %s",
                       round, kind, delay, outcome_name(outcome[serial])));
      read_expect(ADDRESS_CONTROL, 32'h0, OKAY, "no commit pending after the recovery field");
      check_stalls($sformatf("random start %0d", round));
      active = next;
      $display("resets: random start %0d, reset kind %0d after %0d cycles", round, kind, delay);
    end

    // a reset in each cycle of the commit transfer at the field mark
    taken = 0;
    withdrawn = 0;
    for (int kind = RESET_CORE; kind <= RESET_CONTROL; kind++) begin
      for (int delay = -6; delay < 14; delay++) begin
        int next;
        int dual;
        next = (active + 1) % 3;
        dual = 3 + active;
        commit_set(next);
        serial = -1;
        mark_time = -1;
        fork
          begin
            repeat (delay < 0 ? -delay : 0) @(clk_sampled);
            if (!stream_abort) begin
              serial = expect_field(dual, 1);
              send_record(dual, GAPS_NONE);
            end
          end
          begin
            repeat (delay > 0 ? delay : 0) @(clk_sampled);
            apply_reset(kind, RESET_CYCLES);
          end
        join
        wait_reset_over();
        if (kind == RESET_CONTROL) begin
          if (serial < 0) begin
            serial = expect_field(dual, 1);
            send_record(dual, GAPS_NONE);
          end
          wait_field(serial);
          read_expect(ADDRESS_CONTROL, 32'h0, OKAY, "no commit pending after a register reset");
          if (mark_time >= ctl_reset_time && outcome[serial] != OUTCOME_OTHER)
            fail($sformatf("register reset %0d cycles from the field mark acted before its transfer, yet the commit was taken",
                           delay));
          if (outputs_seen[serial] > 0 && first_output_time[serial] < ctl_reset_time && outcome[serial] != OUTCOME_PRIMARY)
            fail($sformatf("register reset %0d cycles from the field mark acted after the first output, yet the commit was lost",
                           delay));
          if (outcome[serial] == OUTCOME_PRIMARY || outcome[serial] == OUTCOME_BOTH) begin
            taken++;
            active = next;
          end else if (outcome[serial] == OUTCOME_OTHER) begin
            withdrawn++;
          end else begin
            fail($sformatf("register reset %0d cycles after the field mark: field output %s", delay,
                           outcome_name(outcome[serial])));
          end
          serial = expect_field(active, 0);
          send_record(active, GAPS_NONE);
        end else begin
          read_value(ADDRESS_CONTROL, value);
          if ((mark_time < 0 || mark_time >= core_reset_time) && value[0] !== 1'b1)
            fail($sformatf("core reset %0d cycles from the field mark acted before its transfer, yet the commit was spent",
                           delay));
          if (value[0] === 1'b1)
            withdrawn++;
          else begin
            taken++;
            check_shadow(next, "shadow set kept across the core reset");
            commit(next);
          end
          serial = expect_field(next, 0);
          send_record(next, GAPS_NONE);
          active = next;
        end
        wait_field(serial);
        if (outcome[serial] != OUTCOME_PRIMARY)
          fail($sformatf("reset kind %0d %0d cycles after the field mark: the next field %s", kind, delay,
                         outcome_name(outcome[serial])));
        check_stalls($sformatf("reset kind %0d %0d cycles after the field mark", kind, delay));
      end
    end
    $display("resets: around the copy the commit was taken %0d times and not %0d times", taken, withdrawn);

    // a reset in each cycle of the commit write
    for (int kind = RESET_CORE; kind <= RESET_CONTROL; kind++) begin
      for (int delay = 0; delay < 10; delay++) begin
        int next;
        logic [1:0] response;
        bit done;
        next = (active + 1) % 3;
        write_set(next);
        response = 'x;
        done = 0;
        fork
          axil_write(ADDRESS_CONTROL, 32'h1, 4'hF, response, done);
          begin
            repeat (delay) @(clk_sampled);
            apply_reset(kind, RESET_CYCLES);
          end
        join
        wait_reset_over();
        read_value(ADDRESS_CONTROL, value);
        if (kind == RESET_CONTROL) begin
          if (value !== 32'h0)
            fail("commit pending after a register reset during its write");
          serial = expect_field(active, 0);
          send_record(active, GAPS_NONE);
        end else begin
          if (!done || response !== OKAY)
            fail("commit write during a core reset not answered OKAY");
          if (value !== 32'h1)
            fail("commit written during a core reset is not pending");
          serial = expect_field(next, 0);
          send_record(next, GAPS_NONE);
          active = next;
        end
        wait_field(serial);
        if (outcome[serial] != OUTCOME_PRIMARY)
          fail($sformatf("reset kind %0d %0d cycles into the commit write: the next field %s", kind, delay,
                         outcome_name(outcome[serial])));
      end
    end

    // a core reset in each of eight consecutive cycles of lines 4 to 6 of
    // set e, where bank conflicts of both passes hold the pipeline
    commit_set(SET_E);
    for (int delay = 0; delay < 8; delay++) begin
      serial = expect_field(HELD, 0);
      first = serial;
      stream_position = 0;
      fork
        send_record(HELD, GAPS_NONE);
        begin
          while (stream_position < 100)
            @(clk_sampled);
          check_stall_count("before a core reset in the held lines", figure);
          if (figure[31:24] == 0 || (delay > 0 && figure[31:24] !== 8'd1))
            fail($sformatf("STALL_COUNT %h before the core reset %0d cycles into the held lines", figure, delay));
          while (stream_position < HELD_RESET_PIXEL)
            @(clk_sampled);
          repeat (delay) @(clk_sampled);
          apply_reset(RESET_CORE, RESET_CYCLES);
        end
      join
      wait_reset_over();
      if (outcome[first] != OUTCOME_CUT || outputs_seen[first] == 0)
        fail($sformatf("core reset %0d cycles into the held lines: field output %s after %0d words", delay,
                       outcome_name(outcome[first]), outputs_seen[first]));
      read_expect(ADDRESS_CONTROL, 32'h0, OKAY, "commit spent before a core reset in the held lines");
      check_stalls_zero("core reset in the held lines");
      commit(SET_E);
      serial = expect_field(HELD, 0);
      send_record(HELD, GAPS_NONE);
      wait_field(serial);
      check_stalls_zero("first field mark after a core reset in the held lines");
      if (outcome[serial] != OUTCOME_PRIMARY)
        fail($sformatf("field after a core reset %0d cycles into the held lines: output %s", delay,
                       outcome_name(outcome[serial])));
    end
    end_checks(32'h0);
  endtask

  task automatic test_fieldmarks();
    localparam int SET_A = 0;
    localparam int SET_B = 1;
    localparam int HELD_FIRST = 6;
    localparam int HELD_SECOND = 7;
    localparam int REFUSED = 8;
    localparam int STOPPED = 9;
    localparam int UNMARKED = 10;
    int serial [12];
    int expected_count;
    bit second_ready;

    // pixels after reset before the first mark
    void'(expect_field(UNMARKED, 0));
    send_record(UNMARKED, GAPS_NONE);
    repeat (20) @(clk_sampled);
    read_expect(ADDRESS_STATUS, 32'h2, OKAY, "LATE_MARK after unmarked pixels following reset");
    write_expect(ADDRESS_STATUS, 32'h2, 4'hF, OKAY, "clear LATE_MARK");

    // early marks, after an odd and after an even pixel
    commit_set(SET_A);
    for (int r = 0; r <= 5; r++)
      serial[r] = expect_field(r, 0);
    fork
      for (int r = 0; r <= 5; r++)
        send_record(r, GAPS_NONE);
      begin
        wait_outputs(serial[1], 1);
        read_expect(ADDRESS_STATUS, 32'h4, OKAY, "EARLY_MARK after a field ended early");
        write_expect(ADDRESS_STATUS, 32'h4, 4'hF, OKAY, "clear EARLY_MARK");
        wait_outputs(serial[4], 1);
        read_expect(ADDRESS_STATUS, 32'h4, OKAY, "EARLY_MARK after fields ended early after even pixels");
        write_expect(ADDRESS_STATUS, 32'h4, 4'hF, OKAY, "clear EARLY_MARK");
        wait_outputs(serial[5], 1);
        read_expect(ADDRESS_STATUS, 32'h2, OKAY, "LATE_MARK after pixels past the end of a field");
        write_expect(ADDRESS_STATUS, 32'h2, 4'hF, OKAY, "clear LATE_MARK");
        wait_field(serial[5]);
        read_expect(ADDRESS_STATUS, 32'h8, OKAY, "LINE_MARK after wrong line marks");
        write_expect(ADDRESS_STATUS, 32'h8, 4'hF, OKAY, "clear LINE_MARK");
      end
    join
    for (int r = 0; r <= 5; r++) begin
      wait_field(serial[r]);
      if (outcome[serial[r]] != OUTCOME_PRIMARY)
        fail($sformatf("record %0d: output %s", r, outcome_name(outcome[serial[r]])));
    end

    // fields back to back while the output is held
    second_ready = 0;
    serial[HELD_FIRST] = expect_field(HELD_FIRST, 0);
    fork
      begin
        send_record(HELD_FIRST, GAPS_NONE);
        wait (second_ready);
        serial[HELD_SECOND] = expect_field(HELD_SECOND, 0);
        send_record(HELD_SECOND, GAPS_NONE);
      end
      begin
        wait_outputs(serial[HELD_FIRST], 1);
        read_expect(ADDRESS_CONTROL, 32'h0, OKAY, "nothing pending");
        commit_set(SET_B);
        second_ready = 1;
        while (stream_position < record_inputs[HELD_FIRST] - 150)
          @(clk_sampled);
        ready_mode = READY_HELD;
        repeat (3000) @(clk_sampled);
        ready_mode = READY_ALWAYS;
      end
    join
    wait_field(serial[HELD_SECOND]);
    if (outcome[serial[HELD_FIRST]] != OUTCOME_PRIMARY || outcome[serial[HELD_SECOND]] != OUTCOME_PRIMARY)
      fail("fields back to back with the output held");
    read_expect(ADDRESS_CONTROL, 32'h0, OKAY, "commit taken after the held drain");

    // writes after a commit and before the copy are refused
    commit_set(SET_A);
    for (int i = 0; i < 15; i++)
      write_expect(SHADOW_ADDRESS[i], set_value[SET_B][i] ^ 32'h0000_0100, 4'hF, SLVERR, "shadow write before the copy");
    write_expect(ADDRESS_CONTROL, 32'h1, 4'hF, SLVERR, "second commit before the copy");
    serial[REFUSED] = expect_field(REFUSED, 0);
    send_record(REFUSED, GAPS_NONE);
    wait_field(serial[REFUSED]);
    if (outcome[serial[REFUSED]] != OUTCOME_PRIMARY)
      fail("field after refused writes did not use the committed set");
    check_shadow(SET_A, "shadow set after refused writes");

    // input stopped mid-line, at a line end and after the last pixel: every
    // output of the accepted pixels must leave within one line time
    commit_set(SET_B);
    serial[STOPPED] = expect_field(STOPPED, 0);
    fork
      send_record(STOPPED, GAPS_NONE);
      begin
        int stops [4];
        int line_time [4];
        stops = '{201, 511, 1024 + 96 + 41, record_inputs[STOPPED] - 1};
        line_time = '{512, 512, 96, 96};
        for (int n = 0; n < 4; n++) begin
          int last;
          last = stops[n];
          stop_after = last;
          wait (stopped);
          expected_count = outputs_before(STOPPED, last);
          repeat (line_time[n]) begin
            if (outputs_seen[serial[STOPPED]] >= expected_count || outcome[serial[STOPPED]] != OUTCOME_OPEN)
              break;
            @(clk_sampled);
          end
          if (outputs_seen[serial[STOPPED]] < expected_count && outcome[serial[STOPPED]] == OUTCOME_OPEN)
            fail($sformatf("input stopped after pixel %0d: %0d of %0d outputs after one line time", last,
                           outputs_seen[serial[STOPPED]], expected_count));
          repeat (50) @(clk_sampled);
          stop_release = 1;
          wait (!stopped);
        end
      end
    join
    wait_field(serial[STOPPED]);
    if (outcome[serial[STOPPED]] != OUTCOME_PRIMARY)
      fail("field with stopped input");
    end_checks(32'h0);
  endtask

  // outputs of the pixels up to and including index last, in a complete field
  function automatic int outputs_before(input int record, input int last);
    int s;
    int width;
    int height;
    int stripe_width;
    int count;
    int index;
    s = record_set[record];
    width = int'(set_value[s][0]);
    height = int'(set_value[s][1]);
    count = 0;
    index = 0;
    for (int k = 0; k * 480 < width; k++) begin
      stripe_width = ((width - 480 * k < 480) ? width - 480 * k : 480) + 32;
      for (int line = 0; line < height; line++)
        for (int column = 0; column < stripe_width; column++) begin
          if (index <= last && column >= 16 && column < stripe_width - 16)
            count++;
          index++;
        end
    end
    return count;
  endfunction

  initial begin
    errors = 0;
    notes = 0;
    finished = 0;
    cycle = 0;
    ctl_cycle = 0;
    last_progress = 0;
    serial_next = 0;
    current_record = -1;
    output_words = 0;
    input_words = 0;
    ready_mode = READY_ALWAYS;
    ready_hold = 0;
    stream_abort = 0;
    stream_busy = 0;
    stream_position = 0;
    stop_after = -1;
    stop_release = 0;
    stopped = 0;
    ctl_abort = 0;
    axil_reads = 0;
    axil_writes = 0;
    read_busy = 0;
    stall_running = 0;
    stall_started = 0;
    stall_value = '0;
    stall_times.push_back(0);
    stall_values.push_back('0);
    stall_updates = 0;
    stall_updates_since_reset = 0;
    stall_reads = 0;
    stall_largest = 0;
    stall_update_time = -1;
    stall_reader_on = 0;
    mark_read_wanted = 0;
    mark_read_armed = 0;
    core_low_run = 0;
    core_high_run = 0;
    core_seen_reset = 0;
    core_in_reset = 0;
    ctl_low_run = 0;
    ctl_high_run = 0;
    ctl_seen_reset = 0;
    ctl_in_reset = 0;
    out_of_reset = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    last_bvalid = 0;
    last_rvalid = 0;
    last_mvalid = 0;
    mbist_requested = 0;
    mbist_armed = 0;
    mbist_rise_cycle = -1;
    mbist_fall_cycle = -1;
    mbist_done_cycle = -1;
    mbist_late_end = -1;
    mbist_fail_held = 1'b0;
    input_stop_due = 0;
    input_stop_broken = 0;
    input_stop_cycle = -1;
    last_mvalid_cycle = -1;
    ctl_open_time = -1;
    macros_quiet = 0;
    quiet_cycles = 0;
    read_accept_cycle = -1;
    measuring = 1;
    busy_cycles = 0;
    busy_pixels = 0;
    workload_figure = -1;
    pan_logging = 0;
    pan_since_mark = 3;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("run_cycles=%d", run_limit))
      run_limit = RUN_CYCLES;
    if (!$value$plusargs("pan_case=%s", pan_case))
      pan_case = "tests/cases/pan.hex";
    if (!$value$plusargs("pending=%s", pending_path))
      pending_path = "tb/pending";
    if (!$value$plusargs("pause_line=%d", pause_line))
      pause_line = -1;
    if (!$value$plusargs("pause_cycles=%d", pause_cycles))
      pause_cycles = 0;
    rng[RNG_STREAM] = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    rng[RNG_READY] = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    rng[RNG_MISC] = 32'h0F1E_2D3C ^ (seed * 32'hC2B2_AE35);
    rng[RNG_STALL] = 32'h5EED_C0DE ^ (seed * 32'h27D4_EB2F);
    for (int i = 0; i < 4; i++)
      void'(next_random(i));

    rst_n = 1'b0;
    drive_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    drive_ctl_rst_n = 1'b0;
    s_axis_tdata = '0;
    drive_s_axis_tdata = '0;
    s_axis_tuser = '0;
    drive_s_axis_tuser = '0;
    s_axis_tvalid = 1'b0;
    drive_s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    drive_m_axis_tready = 1'b0;
    s_axil_awaddr = '0;
    drive_s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    drive_s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    drive_s_axil_wdata = '0;
    s_axil_wstrb = '0;
    drive_s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    drive_s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    drive_s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    drive_s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    drive_s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    drive_s_axil_rready = 1'b1;
    scan_en = 1'b0;
    drive_scan_en = 1'b0;
    test_mode = 1'b0;
    drive_test_mode = 1'b0;
    scan_in = '0;
    drive_scan_in = '0;
    mbist_run = 1'b0;
    drive_mbist_run = 1'b0;

    if (test_name != "pan")
      load_case(test_name);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    repeat (RESET_CYCLES + 2) @(clk_sampled);
    while (cycle % 2 == 0)
      @(clk_sampled);
    drive_rst_n = 1'b1;
    drive_ctl_rst_n = 1'b1;
    repeat (4) @(clk_sampled);
    out_of_reset = 1;

    // the register and reset runs read STALL_COUNT at chosen points
    if (test_name != "registers" && test_name != "resets") begin
      stall_reader_on = 1;
      fork
        stall_reader();
      join_none
    end

    case (test_name)
      "workload": begin
        test_plain(GAPS_NONE, 1);
        judge_throughput();
        pan_throughput();
        end_checks(32'h0);
      end
      "pan": begin
        pan_throughput();
        end_checks(32'h0);
      end
      "octants", "rising", "lengths", "edges", "linestart": test_plain(GAPS_NONE, 0);
      "chroma": begin
        test_plain(GAPS_PAIRS, 0);
        memory_test_at_stop_edge(0, 201);
        memory_test_at_stop_edge(0, 200);
        end_checks(32'h0);
      end
      "stalls": begin
        ready_mode = READY_RANDOM;
        run_records(0, record_count - 1, GAPS_RANDOM, 0);
        ready_mode = READY_ALWAYS;
        long_stall(record_count - 1);
        end_checks(32'h0);
        memory_test_in_flight(record_count - 1, seed == 2 ? 713 : 712);
        end_checks(32'h0);
      end
      "registers": begin
        test_registers();
        memory_test_idle(0);
        memory_test_fall(0);
        memory_test_fall_at_start(0, 40, 1);
        memory_test_fall_at_start(0, 40, 0);
        end_checks(32'h0);
      end
      "resets": begin
        test_resets();
        memory_test_core_reset(0, 0);
        memory_test_core_reset(0, 1);
        memory_test_control_reset(0);
        end_checks(32'h0);
      end
      "fieldmarks": begin
        test_fieldmarks();
        memory_test_at_mark(9);
        memory_test_abort(9, 301);
        memory_test_no_partner(9, 200, 8);
        memory_test_mark_at_stop(9, 200, 8);
        end_checks(32'h0);
      end
      default: fail({"unknown test ", test_name});
    endcase
    judge_throughput();
    finish_bench();
  end

endmodule
