module mbe_tb;

  localparam int CASE_WORDS = 131072;
  localparam int MAX_SETS = 16;
  localparam int MAX_RECORDS = 32;
  localparam int MAX_FIELDS = 4096;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int RUN_CYCLES = 1500000;
  localparam int ERROR_LINES = 40;

  localparam int RULE_COMMIT = 1;
  localparam int RULE_FULL_RATE = 2;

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

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [31:0] ID_VALUE = 32'h4D42_4501;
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
    8'h18, 8'h1C, 8'h38, 8'h3C, 8'h58, 8'h5C, 8'h60, 8'h80, 8'hFC, 8'h0D};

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
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  int seed;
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
  logic [31:0] rng [3];

  // register master
  bit ctl_abort;
  int axil_reads;
  int axil_writes;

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
  logic seen_rst_n;
  logic seen_s_axis_tvalid;
  logic seen_s_axis_tready;
  logic [31:0] seen_m_axis_tdata;
  logic [1:0] seen_m_axis_tuser;
  logic seen_m_axis_tvalid;
  logic seen_m_axis_tready;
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
  end

  always @(posedge clk) begin
    seen_rst_n = rst_n;
    seen_s_axis_tvalid = s_axis_tvalid;
    seen_s_axis_tready = s_axis_tready;
    seen_m_axis_tdata = m_axis_tdata;
    seen_m_axis_tuser = m_axis_tuser;
    seen_m_axis_tvalid = m_axis_tvalid;
    seen_m_axis_tready = m_axis_tready;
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
    if (!finished && cycle > RUN_CYCLES) begin
      fail($sformatf("run longer than %0d cycles", RUN_CYCLES));
      finish_bench();
    end
  end

  // case file
  task automatic load_case(input string name);
    string path;
    int position;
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

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit done);
    done = 0;
    data = 'x;
    response = 'x;
    drive_s_axil_araddr = address;
    drive_s_axil_arvalid = 1'b1;
    drive_s_axil_rready = 1'b1;
    do begin
      @(ctl_sampled);
      if (ctl_abort)
        return;
    end while (seen_s_axil_arready !== 1'b1);
    drive_s_axil_arvalid = 1'b0;
    do begin
      @(ctl_sampled);
      if (ctl_abort)
        return;
    end while (seen_s_axil_rvalid !== 1'b1);
    data = seen_s_axil_rdata;
    response = seen_s_axil_rresp;
    done = 1;
    axil_reads++;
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
      $display("FIGURE pixels_per_kcycle %0d", (pixels * 1000) / cycles);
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
  endtask

  // runs
  task automatic test_plain(input int gaps, input bit measure);
    run_records(0, record_count - 1, gaps, measure);
    end_checks(32'h0);
  endtask

  task automatic test_registers();
    logic [31:0] value;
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
    void'(expect_field(6, 0));
    send_record(6, GAPS_NONE);
    repeat (20) @(clk_sampled);
    read_expect(ADDRESS_STATUS, 32'h2, OKAY, "LATE_MARK after unmarked pixels");
    serial = expect_field(7, 0);
    send_record(7, GAPS_NONE);
    wait_field(serial);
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
      commit(SET_E);
      serial = expect_field(HELD, 0);
      send_record(HELD, GAPS_NONE);
      wait_field(serial);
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

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng[RNG_STREAM] = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    rng[RNG_READY] = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    rng[RNG_MISC] = 32'h0F1E_2D3C ^ (seed * 32'hC2B2_AE35);
    for (int i = 0; i < 3; i++)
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

    load_case(test_name);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    repeat (RESET_CYCLES + 2) @(clk_sampled);
    while (cycle % 2 == 0)
      @(clk_sampled);
    drive_rst_n = 1'b1;
    drive_ctl_rst_n = 1'b1;
    repeat (4) @(clk_sampled);
    out_of_reset = 1;

    case (test_name)
      "workload": test_plain(GAPS_NONE, 1);
      "octants", "rising", "lengths", "edges", "linestart": test_plain(GAPS_NONE, 0);
      "chroma": test_plain(GAPS_PAIRS, 0);
      "stalls": begin
        ready_mode = READY_RANDOM;
        run_records(0, record_count - 1, GAPS_RANDOM, 0);
        ready_mode = READY_ALWAYS;
        end_checks(32'h0);
      end
      "registers": test_registers();
      "resets": test_resets();
      "fieldmarks": test_fieldmarks();
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
