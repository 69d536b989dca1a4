module mbe_mbist_tb;

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 20;
  localparam int ERROR_LINES = 20;

  // edges after R, the first edge that samples mbist_run high; a second
  // test finds the input stopped already and starts one edge earlier
  localparam int STOP_EDGE = 3;
  localparam int TEST_EDGE = 4;
  localparam int AGAIN_TEST_EDGE = 3;
  localparam int TEST_EDGES = 22532;
  localparam int DRAIN_READ_EDGE = 3;
  localparam int BUSY_READ_EDGE = 1000;
  localparam int WATCHDOG_EDGES = 30000;
  localparam int HOLD_CYCLES = 40;

  // edges after the first edge that samples mbist_run low
  localparam int IDLE_EDGE = 2;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_MBIST_STATUS = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h4D42_4504;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int STATUS_DONE = 8;
  localparam int STATUS_BUSY = 9;

  localparam realtime PERIOD = mbe_fault_pkg::CLOCK_PERIOD;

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

  int errors;
  longint edge_count;
  longint run_edge;
  longint fall_edge;
  longint done_edge;
  logic done_fail;
  bit first_test;
  bit test_phase;
  bit hold_phase;
  logic [7:0] expect_fail;
  string fault_kind;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LINES) begin
      $display("MBIST ERROR at %0t: %s", $realtime, message);
    end
  endfunction

  // ctl_clk rises in the same time step as every other clk edge
  initial begin
    clk = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(PERIOD / 2);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    edge_count++;
  end

  // register port
  task automatic read_register(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                               output realtime accepted);
    int waited;
    @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge ctl_clk);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < 100);
    accepted = $realtime;
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1 && waited < 100) begin
      @(posedge ctl_clk);
      waited++;
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    if (waited >= 100) begin
      fail($sformatf("no read response from 0x%h", address));
      data = 'x;
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge ctl_clk);
      waited++;
    end while (s_axil_awready !== 1'b1 && waited < 100);
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (s_axil_bvalid !== 1'b1 && waited < 100) begin
      @(posedge ctl_clk);
      waited++;
    end
    response = s_axil_bresp;
    if (waited >= 100) begin
      fail($sformatf("no write response from 0x%h", address));
      response = 'x;
    end
  endtask

  task automatic expect_status(input string when, input logic [31:0] want, output logic [31:0] data);
    logic [1:0] response;
    realtime accepted;
    read_register(ADDRESS_MBIST_STATUS, data, response, accepted);
    $display("MBIST NOTE MBIST_STATUS %s: %h, response %b", when, data, response);
    if (response !== OKAY) begin
      fail($sformatf("MBIST_STATUS read %s answered %b", when, response));
    end
    if (data !== want) begin
      fail($sformatf("MBIST_STATUS %s reads %h, expected %h", when, data, want));
    end
  endtask

  // pins between edges: a test's own edges counted from R, then the fall
  // of mbist_run counted from its first sampling edge F
  always @(negedge clk) begin
    longint since;
    if (test_phase) begin
      since = edge_count - run_edge;
      if (first_test && since == STOP_EDGE - 1 && s_axis_tready !== 1'b1) begin
        fail($sformatf("s_axis_tready is %b after edge R+%0d, before the stop", s_axis_tready, since));
      end
      if ((since >= STOP_EDGE || !first_test) && s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready is %b after edge R+%0d", s_axis_tready, since));
      end
      if ($isunknown({mbist_done, mbist_fail})) begin
        fail($sformatf("mbist_done %b, mbist_fail %b after edge R+%0d", mbist_done, mbist_fail, since));
      end
      if (done_edge < 0 && mbist_done === 1'b1) begin
        done_edge = since;
        done_fail = mbist_fail;
      end
      if (done_edge < 0 && mbist_fail !== 1'b0) begin
        fail($sformatf("mbist_fail is %b before mbist_done, after edge R+%0d", mbist_fail, since));
      end
      if (done_edge >= 0 && (mbist_done !== 1'b1 || mbist_fail !== done_fail)) begin
        fail($sformatf("mbist_done %b, mbist_fail %b after edge R+%0d, not steady", mbist_done, mbist_fail, since));
      end
    end
    if (hold_phase) begin
      since = edge_count - fall_edge;
      if (since < IDLE_EDGE && (mbist_done !== 1'b1 || mbist_fail !== done_fail)) begin
        fail($sformatf("mbist_done %b, mbist_fail %b after edge F+%0d, before the synchronizer", mbist_done,
                       mbist_fail, since));
      end
      if (since >= IDLE_EDGE && (mbist_done !== 1'b0 || mbist_fail !== 1'b0)) begin
        fail($sformatf("mbist_done %b, mbist_fail %b after edge F+%0d", mbist_done, mbist_fail, since));
      end
      if (s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready is %b after the test, before a core reset", s_axis_tready));
      end
    end
  end

  // every macro against the algorithm at its pins, with fresh counts for
  // the next test
  task automatic check_macros(input int number, output logic [7:0] observed, output int wrong);
    int words;
    realtime start;
    start = mbe_fault_pkg::test_start;
    observed = '0;
    wrong = 0;
    for (int index = 0; index < mbe_fault_pkg::MACROS; index++) begin
      words = (index % 4 < 2) ? 1024 : 512;
      $display("MBIST MACRO test %0d macro %0d %s: %0d monitor, %0d accesses, first at S+%0d, last at S+%0d, %0d order errors, %0d read mismatches",
               number, index, mbe_fault_pkg::MACRO_PATH[index], mbe_fault_pkg::monitors[index],
               mbe_fault_pkg::accesses[index], int'((mbe_fault_pkg::first_access[index] - start) / PERIOD),
               int'((mbe_fault_pkg::last_access[index] - start) / PERIOD), mbe_fault_pkg::order_errors[index],
               mbe_fault_pkg::read_mismatches[index]);
      if (mbe_fault_pkg::monitors[index] != 1) begin
        fail($sformatf("macro %0d has %0d monitors", index, mbe_fault_pkg::monitors[index]));
      end
      wrong += mbe_fault_pkg::order_errors[index] + (mbe_fault_pkg::accesses[index] != 22 * words);
      if (mbe_fault_pkg::accesses[index] != 22 * words || mbe_fault_pkg::order_errors[index] != 0) begin
        fail($sformatf("test %0d, macro %0d: %0d accesses, %0d order errors, expected %0d and 0", number, index,
                       mbe_fault_pkg::accesses[index], mbe_fault_pkg::order_errors[index], 22 * words));
      end
      if (mbe_fault_pkg::first_access[index] != start + 2 * PERIOD
          || mbe_fault_pkg::last_access[index] != start + (22 * words + 1) * PERIOD) begin
        fail($sformatf("test %0d, macro %0d: accesses from %0t to %0t, expected S+2 to S+%0d", number, index,
                       mbe_fault_pkg::first_access[index], mbe_fault_pkg::last_access[index], 22 * words + 1));
      end
      observed[index] = mbe_fault_pkg::read_mismatches[index] != 0;
      mbe_fault_pkg::accesses[index] = 0;
      mbe_fault_pkg::order_errors[index] = 0;
      mbe_fault_pkg::read_mismatches[index] = 0;
      mbe_fault_pkg::first_access[index] = -1.0;
      mbe_fault_pkg::last_access[index] = -1.0;
    end
  endtask

  // one test from the rise of mbist_run to its fall; before it the
  // register holds the result of the test before, if any
  task automatic run_test(input int number, input int test_edge, input logic [8:0] previous, input logic [7:0] want);
    realtime run_time;
    realtime accepted;
    logic [31:0] drain_status;
    logic [31:0] busy_status;
    logic [31:0] done_status;
    logic [31:0] data;
    logic [1:0] response;
    logic [7:0] observed;
    int wrong;

    first_test = (number == 1);
    done_edge = -1;

    // mbist_run rises before an edge that ctl_clk skips, so that a read
    // started at once is accepted at R+3, the one edge that shows the drain
    @(negedge clk);
    while (ctl_clk !== 1'b1) begin
      @(negedge clk);
    end
    mbist_run = 1'b1;
    @(posedge clk);
    run_time = $realtime;
    mbe_fault_pkg::test_start = run_time + test_edge * PERIOD;
    #1;
    run_edge = edge_count;
    test_phase = 1'b1;

    read_register(ADDRESS_MBIST_STATUS, drain_status, response, accepted);
    $display("MBIST NOTE MBIST_STATUS at R+%0d of test %0d: %h, response %b", int'((accepted - run_time) / PERIOD),
             number, drain_status, response);
    if (accepted != run_time + DRAIN_READ_EDGE * PERIOD) begin
      fail($sformatf("test %0d: the read in the drain was accepted at R+%0d, not R+%0d", number,
                     int'((accepted - run_time) / PERIOD), DRAIN_READ_EDGE));
    end else if (response !== OKAY || drain_status !== {22'd0, 1'b1, previous}) begin
      fail($sformatf("test %0d: MBIST_STATUS in the drain reads %h, response %b, expected %h", number, drain_status,
                     response, {22'd0, 1'b1, previous}));
    end

    wait (edge_count - run_edge >= BUSY_READ_EDGE);
    read_register(ADDRESS_MBIST_STATUS, busy_status, response, accepted);
    $display("MBIST NOTE MBIST_STATUS while test %0d runs: %h, response %b", number, busy_status, response);
    if (response !== OKAY || busy_status[STATUS_BUSY] !== 1'b1 || busy_status[STATUS_DONE] !== 1'b0) begin
      fail($sformatf("MBIST_STATUS while test %0d runs reads %h, response %b, expected BUSY 1 and DONE 0", number,
                     busy_status, response));
    end

    while (done_edge < 0 && edge_count - run_edge < WATCHDOG_EDGES) begin
      @(posedge clk);
    end
    if (done_edge < 0) begin
      fail($sformatf("test %0d: mbist_done never rose in %0d edges", number, WATCHDOG_EDGES));
    end else if (done_edge != test_edge + TEST_EDGES) begin
      fail($sformatf("test %0d: mbist_done rose at edge R+%0d, expected R+%0d", number, done_edge,
                     test_edge + TEST_EDGES));
    end
    if (done_edge >= 0 && done_fail !== (|want)) begin
      fail($sformatf("test %0d: mbist_fail is %b with mbist_done, expected %b", number, done_fail, |want));
    end

    // result held while mbist_run stays high, and a write refused
    repeat (HOLD_CYCLES) @(negedge clk);
    expect_status($sformatf("after test %0d", number), {22'd0, 1'b0, 1'b1, want}, done_status);
    write_register(ADDRESS_MBIST_STATUS, 32'h3FF, response);
    if (response !== SLVERR) begin
      fail($sformatf("a write of MBIST_STATUS answered %b", response));
    end
    expect_status("after a refused write", {22'd0, 1'b0, 1'b1, want}, data);

    // both pins fall two edges after mbist_run, and the register keeps its result
    @(negedge clk);
    mbist_run = 1'b0;
    @(posedge clk);
    #1;
    test_phase = 1'b0;
    fall_edge = edge_count;
    hold_phase = 1'b1;
    repeat (HOLD_CYCLES) @(negedge clk);
    expect_status("after mbist_run fell", {22'd0, 1'b0, 1'b1, want}, data);
    hold_phase = 1'b0;

    check_macros(number, observed, wrong);
    if (observed !== want) begin
      fail($sformatf("test %0d: read data differs from the algorithm in macros %h, expected %h", number, observed,
                     want));
    end
    $display("MBIST RESULT test=%0d fault=%s macro=%s expected=%h observed=%h mbist_fail=%b done_edge=%0d status=%h busy_status=%h order_errors=%0d",
             number, fault_kind, (mbe_fault_pkg::planted_at.len() > 0) ? mbe_fault_pkg::planted_at : "-", want,
             observed, done_fail, done_edge, done_status, busy_status, wrong);
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    realtime accepted;
    logic [7:0] again_fail;

    $timeformat(-9, 0, " ns", 0);
    errors = 0;
    edge_count = 0;
    run_edge = -1;
    fall_edge = -1;
    done_edge = -1;
    first_test = 1'b1;
    test_phase = 1'b0;
    hold_phase = 1'b0;

    if (!$value$plusargs("expect_fail=%h", expect_fail)) begin
      fail("no +expect_fail");
      expect_fail = 'x;
    end
    if (!$value$plusargs("fault=%s", fault_kind)) begin
      fault_kind = "none";
    end

    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    mbist_run = 1'b0;

    // both domains reset, then idle and empty
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    mbe_fault_pkg::checking = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    read_register(ADDRESS_ID, data, response, accepted);
    if (data !== ID_VALUE || response !== OKAY) begin
      fail($sformatf("ID reads %h, response %b", data, response));
    end
    expect_status("after reset", '0, data);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0 || s_axis_tready !== 1'b1) begin
      fail($sformatf("idle pins: mbist_done %b, mbist_fail %b, s_axis_tready %b", mbist_done, mbist_fail,
                     s_axis_tready));
    end

    run_test(1, TEST_EDGE, 9'h000, expect_fail);

    // a second test without a reset must clear the result of the first, and
    // a fault of one read has passed by then
    again_fail = (fault_kind == "read_flip") ? 8'h00 : expect_fail;
    run_test(2, AGAIN_TEST_EDGE, {1'b1, expect_fail}, again_fail);

    // a core reset clears the register and opens the input again
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    expect_status("after a core reset", '0, data);
    if (s_axis_tready !== 1'b1 || mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      fail($sformatf("after a core reset: s_axis_tready %b, mbist_done %b, mbist_fail %b", s_axis_tready,
                     mbist_done, mbist_fail));
    end

    // the planted fault
    if (fault_kind != "none" && mbe_fault_pkg::planted != 1) begin
      fail($sformatf("fault %s planted in %0d macros", fault_kind, mbe_fault_pkg::planted));
    end
    if (fault_kind == "none" && mbe_fault_pkg::planted != 0) begin
      fail("a fault is planted in a clean run");
    end
    if (mbe_fault_pkg::model_errors != 0) begin
      fail($sformatf("%0d model errors", mbe_fault_pkg::model_errors));
    end

    if (errors == 0) begin
      $display("MBIST PASS");
    end else begin
      $display("MBIST FAIL: %0d errors", errors);
      $error("memory test check failed");
    end
    $finish;
  end

endmodule
