module mbe_xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IMAGE_WIDTH = 64;
  localparam int FIELD_HEIGHT = 2;
  localparam int LINE_PIXELS = IMAGE_WIDTH + 32;
  localparam int OUTPUT_PIXELS = IMAGE_WIDTH * FIELD_HEIGHT;
  localparam int LEAD_PIXELS = 12;
  localparam int RUN_CYCLES = 3000;
  localparam int TAIL_CYCLES = 60;

  // a steep walk from the first line, so that the first line reads the
  // running-sum words that no write has reached yet
  localparam logic [7:0] SHADOW_ADDRESS [15] = '{
    8'h0C, 8'h10, 8'h14,
    8'h20, 8'h24, 8'h28, 8'h2C, 8'h30, 8'h34,
    8'h40, 8'h44, 8'h48, 8'h4C, 8'h50, 8'h54};
  localparam logic [31:0] SHADOW_VALUE [15] = '{
    32'(IMAGE_WIDTH), 32'(FIELD_HEIGHT), 32'h100,
    32'h001000, 32'h0, 32'h0, 32'hFFF000, 32'hFFE000, 32'h00A000,
    32'h001000, 32'h0, 32'h0, 32'h0, 32'h001000, 32'h0};
  localparam logic [7:0] READ_ADDRESS [8] = '{
    8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h30, 8'h18, 8'h02};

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
  int cycle;
  int core_low_edges;
  int control_low_edges;
  int core_checked_from;
  int control_checked_from;
  int samples;
  int inputs_taken;
  int outputs_taken;
  int reads_done;
  int writes_done;
  bit commit_written;
  bit stream_done;

  int unknown_count [string];
  int unknown_first [string];
  int unknown_last [string];

  function automatic void report_unknown(input string name, input logic [31:0] value);
    errors++;
    if (!unknown_count.exists(name)) begin
      $display("XCHECK ERROR cycle %0d (%0t): %s is unknown (%h)", cycle, $time, name, value);
      unknown_count[name] = 0;
      unknown_first[name] = cycle;
    end
    unknown_count[name]++;
    unknown_last[name] = cycle;
  endfunction

  // clocks; ctl_clk rises in the same time step as every other clk edge
  initial begin
    clk = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #5;
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #5;
      clk = 1'b0;
    end
  end

  // reset windows: a reset acts from the second edge of its clock that samples the pin low
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b0) begin
      core_low_edges++;
      if (core_low_edges == 2 && core_checked_from < 0) begin
        core_checked_from = cycle;
      end
    end
  end

  always @(posedge ctl_clk) begin
    if (ctl_rst_n === 1'b0) begin
      control_low_edges++;
      if (control_low_edges == 2 && control_checked_from < 0) begin
        control_checked_from = cycle;
      end
    end
  end

  // every output is judged between edges, once its domain's reset has acted
  always @(negedge clk) begin
    if (core_checked_from >= 0) begin
      samples++;
      if ($isunknown(s_axis_tready)) report_unknown("s_axis_tready", 32'(s_axis_tready));
      if ($isunknown(m_axis_tvalid)) report_unknown("m_axis_tvalid", 32'(m_axis_tvalid));
      if ($isunknown(m_axis_tuser)) report_unknown("m_axis_tuser", 32'(m_axis_tuser));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) report_unknown("m_axis_tdata", m_axis_tdata);
      if ($isunknown(mbist_done)) report_unknown("mbist_done", 32'(mbist_done));
      if ($isunknown(mbist_fail)) report_unknown("mbist_fail", 32'(mbist_fail));
    end
    if (control_checked_from >= 0) begin
      if ($isunknown(s_axil_awready)) report_unknown("s_axil_awready", 32'(s_axil_awready));
      if ($isunknown(s_axil_wready)) report_unknown("s_axil_wready", 32'(s_axil_wready));
      if ($isunknown(s_axil_bvalid)) report_unknown("s_axil_bvalid", 32'(s_axil_bvalid));
      if ($isunknown(s_axil_bresp)) report_unknown("s_axil_bresp", 32'(s_axil_bresp));
      if ($isunknown(s_axil_arready)) report_unknown("s_axil_arready", 32'(s_axil_arready));
      if ($isunknown(s_axil_rvalid)) report_unknown("s_axil_rvalid", 32'(s_axil_rvalid));
      if ($isunknown(s_axil_rresp)) report_unknown("s_axil_rresp", 32'(s_axil_rresp));
      if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata)) report_unknown("s_axil_rdata", s_axil_rdata);
    end
    if (core_checked_from >= 0 && control_checked_from >= 0) begin
      if ($isunknown(scan_out)) report_unknown("scan_out", 32'(scan_out));
    end
  end

  // register port
  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    do @(posedge ctl_clk); while (s_axil_awready !== 1'b1);
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    do @(posedge ctl_clk); while (s_axil_bvalid !== 1'b1);
    if (s_axil_bresp !== 2'b00) begin
      $display("XCHECK NOTE write of %h to 0x%h answered %b", data, address, s_axil_bresp);
    end
    writes_done++;
  endtask

  task automatic read_register(input logic [7:0] address);
    logic [31:0] data;
    @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do @(posedge ctl_clk); while (s_axil_arready !== 1'b1);
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    do @(posedge ctl_clk); while (s_axil_rvalid !== 1'b1);
    data = s_axil_rdata;
    reads_done++;
    $display("XCHECK NOTE read 0x%h: %h, response %b", address, data, s_axil_rresp);
    if (address == 8'h00 && data !== 32'h4D42_4504) begin
      errors++;
      $display("XCHECK ERROR cycle %0d: ID reads %h", cycle, data);
    end
  endtask

  // the first transfer is offered while the readies are still low after reset
  initial begin
    wait (ctl_rst_n === 1'b1);
    read_register(8'h00);
    for (int index = 0; index < 15; index++) begin
      write_register(SHADOW_ADDRESS[index], SHADOW_VALUE[index]);
    end
    write_register(8'h04, 32'h1);
    commit_written = 1;
    foreach (READ_ADDRESS[index]) begin
      read_register(READ_ADDRESS[index]);
    end
    wait (stream_done);
    read_register(8'h08);
    read_register(8'h04);
  end

  // input stream: pixels before the field mark are discarded, then one field
  task automatic send_pixel(input logic [1:0] user);
    @(negedge clk);
    while ($urandom_range(3) == 0) begin
      s_axis_tvalid = 1'b0;
      @(negedge clk);
    end
    s_axis_tdata = $urandom();
    s_axis_tuser = user;
    s_axis_tvalid = 1'b1;
    do @(posedge clk); while (s_axis_tready !== 1'b1);
    inputs_taken++;
  endtask

  initial begin
    wait (rst_n === 1'b1);
    for (int index = 0; index < LEAD_PIXELS; index++) begin
      send_pixel(2'b00);
    end
    wait (commit_written);
    for (int line = 0; line < FIELD_HEIGHT; line++) begin
      for (int column = 0; column < LINE_PIXELS; column++) begin
        send_pixel({line == 0 && column == 0, column == 0});
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  end

  // output stream with some back-pressure
  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      m_axis_tready = $urandom_range(4) != 0;
    end
  end

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      outputs_taken++;
    end
  end

  initial begin
    $timeformat(-9, 0, " ns", 0);
    errors = 0;
    cycle = 0;
    core_low_edges = 0;
    control_low_edges = 0;
    core_checked_from = -1;
    control_checked_from = -1;
    samples = 0;
    inputs_taken = 0;
    outputs_taken = 0;
    reads_done = 0;
    writes_done = 0;
    commit_written = 0;
    stream_done = 0;

    // pins known from the start, state unknown
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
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

    // both resets at the minimum length, both clocks running
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;

    while (outputs_taken < OUTPUT_PIXELS && cycle < RUN_CYCLES) begin
      @(posedge clk);
    end
    stream_done = 1;
    repeat (TAIL_CYCLES) @(posedge clk);

    $display("xcheck: core outputs judged from cycle %0d, control outputs from cycle %0d, %0d samples",
             core_checked_from, control_checked_from, samples);
    $display("xcheck: %0d input pixels, %0d of %0d output pixels, %0d register writes, %0d reads, %0d cycles",
             inputs_taken, outputs_taken, OUTPUT_PIXELS, writes_done, reads_done, cycle);
    if (outputs_taken != OUTPUT_PIXELS) begin
      errors++;
      $display("XCHECK ERROR %0d output pixels after %0d cycles, %0d expected", outputs_taken, cycle, OUTPUT_PIXELS);
    end
    if (core_checked_from < 0 || control_checked_from < 0) begin
      errors++;
      $display("XCHECK ERROR a reset never acted");
    end
    foreach (unknown_count[name]) begin
      $display("XCHECK ERROR %s unknown at %0d of %0d samples, cycles %0d to %0d",
               name, unknown_count[name], samples, unknown_first[name], unknown_last[name]);
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
      $error("four-state reset check failed");
    end
    $finish;
  end

endmodule
