module mbe_search_tb;

  localparam int STRIPE_USEFUL = 480;
  localparam int STRIPE_PIXELS = 512;
  localparam int APRON = 16;
  localparam int RESET_CYCLES = 16;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int ERROR_LINES = 20;
  localparam int LMAX = 7;
  localparam int SHUTTER = 256;

  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_IMAGE_WIDTH = 8'h0C;
  localparam logic [7:0] ADDRESS_FIELD_HEIGHT = 8'h10;
  localparam logic [7:0] ADDRESS_SHUTTER = 8'h14;
  localparam logic [7:0] ADDRESS_CUR_A = 8'h20;
  localparam logic [7:0] ADDRESS_PREV_A = 8'h40;
  localparam logic [23:0] ONE = 24'h001000;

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
  logic [7:0] scan_out;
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .mbist_run(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // direction under test, and what the model's setup gives for it
  string direction;
  int width;
  int height;
  int settle_lines;
  int measured_lines;
  logic [23:0] translation_x;
  logic [23:0] translation_y;
  int want_major_y;
  int want_step;
  int want_length;
  longint cycle_limit;

  int stripes;
  int total_pixels;
  int total_outputs;

  longint cycle;
  longint field_start;
  longint last_transfer;
  int errors;
  int direction_errors;
  int failed_directions;
  int fields;
  bit streaming;
  int sent;
  int outputs;
  longint line_cycle [$];

  // clk, and ctl_clk at half its rate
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

  function automatic void fail(input string message);
    errors++;
    direction_errors++;
    if (direction_errors <= ERROR_LINES)
      $display("ERROR %s: %s [cycle %0d]", direction, message, cycle);
  endfunction

  // input pixel at a field index; any values will do, since the conflicts
  // depend only on positions
  function automatic logic [31:0] pixel_word(input int index);
    logic [31:0] hash;
    hash = index * 32'h9E37_79B1;
    return {2'b00, hash[29:0]};
  endfunction

  // the field, always valid
  always @(negedge clk) begin
    if (streaming && sent < total_pixels) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = pixel_word(sent);
      s_axis_tuser = {sent == 0, sent % STRIPE_PIXELS == 0};
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tuser = 2'b00;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (streaming && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      if (s_axis_tuser[0])
        line_cycle.push_back(cycle);
      sent++;
      last_transfer = cycle;
    end
    if (streaming && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      outputs++;
      last_transfer = cycle;
    end
  end

  // settings taken by the geometry unit: Lt of every pixel it sends on, and
  // the limited length of both passes in the useful columns of the steady
  // lines
  int target_pixels;
  int target_wrong;
  int length_pixels [2];
  int length_wrong [2];

  always @(posedge clk) begin
    if (streaming && dut.geometry_valid === 1'b1 && dut.pipe_hold === 1'b0) begin
      target_pixels++;
      if (dut.geometry_pixel.target_length !== 3'(want_length))
        target_wrong++;
    end
  end

  function automatic bit steady_column(input int line, input int column);
    return line >= settle_lines && column >= APRON && column < STRIPE_PIXELS - APRON;
  endfunction

  always @(posedge clk) begin
    if (streaming && dut.pipe_hold === 1'b0) begin
      if (dut.u_pass0.valid[8] === 1'b1
          && steady_column(int'(dut.u_pass0.late_pixel[8].line), int'(dut.u_pass0.late_pixel[8].column))) begin
        length_pixels[0]++;
        if (dut.u_pass0.length[8] !== 3'(want_length))
          length_wrong[0]++;
      end
      if (dut.u_pass1.valid[8] === 1'b1
          && steady_column(int'(dut.u_pass1.late_pixel[8].line), int'(dut.u_pass1.late_pixel[8].column))) begin
        length_pixels[1]++;
        if (dut.u_pass1.length[8] !== 3'(want_length))
          length_wrong[1]++;
      end
    end
  end

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    address_taken = 0;
    data_taken = 0;
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    while (!(address_taken && data_taken)) begin
      @(posedge ctl_clk);
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        address_taken = 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        data_taken = 1;
      @(negedge clk);
      if (address_taken)
        s_axil_awvalid = 1'b0;
      if (data_taken)
        s_axil_wvalid = 1'b0;
    end
    do
      @(posedge ctl_clk);
    while (s_axil_bvalid !== 1'b1);
    if (s_axil_bresp !== 2'b00)
      fail($sformatf("write of %h to 0x%h answered %b", data, address, s_axil_bresp));
  endtask

  // a plain pan: the current transform moves by the translation, the
  // previous one is the identity; the commit is taken at the field mark
  task automatic commit_pan();
    logic [31:0] transform [6];
    transform = '{32'(ONE), 32'h0, 32'(translation_x), 32'h0, 32'(ONE), 32'(translation_y)};
    axil_write(ADDRESS_IMAGE_WIDTH, width);
    axil_write(ADDRESS_FIELD_HEIGHT, height);
    axil_write(ADDRESS_SHUTTER, SHUTTER);
    for (int i = 0; i < 6; i++) begin
      axil_write(ADDRESS_CUR_A + 8'(4 * i), transform[i]);
      axil_write(ADDRESS_PREV_A + 8'(4 * i), i == 0 || i == 4 ? 32'(ONE) : 32'h0);
    end
    axil_write(ADDRESS_CONTROL, 32'h1);
  endtask

  task automatic check_settings();
    $display("%s settings: walk major %s step %0d, expected major %s step %0d", direction,
             dut.walk.major_y ? "y" : "x", $signed(dut.walk.step), want_major_y ? "y" : "x", want_step);
    if (dut.walk.major_y !== 1'(want_major_y) || dut.walk.step !== 10'(want_step))
      fail("the walk register does not hold the expected major axis and row step");
    for (int j = 1; j <= LMAX; j++)
      if (dut.walk.step_times[j] !== 12'(want_step * j))
        fail($sformatf("walk step times %0d reads %0d, expected %0d", j, $signed(dut.walk.step_times[j]),
                       want_step * j));
    $display("%s settings: Lt of %0d pixels, %0d not %0d", direction, target_pixels, target_wrong, want_length);
    if (target_pixels != total_pixels || target_wrong != 0)
      fail($sformatf("Lt %0d expected on all %0d pixels", want_length, total_pixels));
    for (int p = 0; p < 2; p++) begin
      $display("%s settings: pass %0d length of %0d steady pixels, %0d not %0d", direction, p, length_pixels[p],
               length_wrong[p], want_length);
      if (length_pixels[p] != stripes * (height - settle_lines) * STRIPE_USEFUL || length_wrong[p] != 0)
        fail($sformatf("pass %0d length %0d expected on the %0d useful pixels of lines %0d and later", p,
                       want_length, stripes * (height - settle_lines) * STRIPE_USEFUL, settle_lines));
    end
  endtask

  // steady lines of every stripe, in pairs
  task automatic report();
    longint cycles;
    longint least;
    longint worst;
    longint span;
    int first;
    int last;
    int pixels;

    if (outputs != total_outputs)
      fail($sformatf("%0d output pixels, expected %0d", outputs, total_outputs));
    if (line_cycle.size() != stripes * height)
      fail($sformatf("%0d line starts transferred, expected %0d", line_cycle.size(), stripes * height));
    check_settings();
    if (direction_errors != 0)
      return;

    first = settle_lines;
    last = settle_lines + measured_lines;
    cycles = 0;
    least = -1;
    worst = -1;
    for (int k = 0; k < stripes; k++) begin
      longint stripe_least;
      longint stripe_worst;
      stripe_least = -1;
      stripe_worst = -1;
      for (int y = first; y < last; y += 2) begin
        span = line_cycle[k * height + y + 2] - line_cycle[k * height + y];
        if (stripe_least < 0 || span < stripe_least)
          stripe_least = span;
        if (span > stripe_worst)
          stripe_worst = span;
      end
      span = line_cycle[k * height + last] - line_cycle[k * height + first];
      $display("STRIPE %s %0d cycles %0d least_pair %0d worst_pair %0d", direction, k, span, stripe_least,
               stripe_worst);
      cycles += span;
      if (least < 0 || stripe_least < least)
        least = stripe_least;
      if (stripe_worst > worst)
        worst = stripe_worst;
    end
    pixels = stripes * measured_lines * STRIPE_PIXELS;
    $display({$sformatf("RESULT %s major %s step %0d length %0d", direction, want_major_y ? "y" : "x", want_step,
                        want_length),
              $sformatf(" stripes %0d lines %0d pixels %0d cycles %0d least_pair %0d worst_pair %0d", stripes,
                        measured_lines, pixels, cycles, least, worst)});
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("SEARCH PASS: %0d directions", fields);
    end else begin
      $display("SEARCH FAIL: %0d errors in %0d of %0d directions", errors, failed_directions, fields);
      $error("the search harness found %0d errors", errors);
    end
    $finish;
  endtask

  // a field that stops moving, or runs far beyond its pixels, ends the run
  always @(posedge clk) begin
    if (streaming && (cycle - last_transfer > WATCHDOG_CYCLES || cycle - field_start > cycle_limit)) begin
      if (cycle - last_transfer > WATCHDOG_CYCLES)
        fail($sformatf("no transfer for %0d cycles after %0d pixels and %0d outputs", WATCHDOG_CYCLES, sent,
                       outputs));
      else
        fail($sformatf("field longer than %0d cycles, %0d pixels and %0d outputs", cycle_limit, sent, outputs));
      failed_directions++;
      $display("SEARCH ABORTED in %s", direction);
      finish_run();
    end
  end

  initial begin
    string path;
    int file;
    int count;

    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    m_axis_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    direction = "none";

    if (!$value$plusargs("directions=%s", path)) begin
      fail("no direction list given (+directions=FILE)");
      finish_run();
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read the direction list %s", path));
      finish_run();
    end

    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (8)
      @(negedge clk);

    // one field a direction
    fields = 0;
    forever begin
      count = $fscanf(file, "%s %d %d %d %d %h %h %d %d %d %d", direction, width, height, settle_lines,
                      measured_lines, translation_x, translation_y, want_major_y, want_step, want_length,
                      cycle_limit);
      if (count <= 0)
        break;
      fields++;
      direction_errors = 0;
      $display("DIRECTION %s", direction);

      // every stripe a full 512 pixels, and a line after the measured ones
      stripes = width / STRIPE_USEFUL;
      if (count != 11 || width % STRIPE_USEFUL != 0 || stripes < 1 || measured_lines < 2 || measured_lines % 2 != 0
          || settle_lines + measured_lines >= height) begin
        fail($sformatf("line %0d of %s is not a direction that can be measured in full stripes", fields, path));
        failed_directions++;
        break;
      end
      total_pixels = stripes * height * STRIPE_PIXELS;
      total_outputs = stripes * height * STRIPE_USEFUL;

      commit_pan();
      sent = 0;
      outputs = 0;
      line_cycle.delete();
      target_pixels = 0;
      target_wrong = 0;
      length_pixels = '{0, 0};
      length_wrong = '{0, 0};
      field_start = cycle;
      last_transfer = cycle;
      streaming = 1;
      wait (outputs >= total_outputs && sent >= total_pixels);
      repeat (20)
        @(posedge clk);
      streaming = 0;
      report();
      if (direction_errors != 0)
        failed_directions++;
    end
    $fclose(file);
    direction = "none";
    if (fields == 0)
      fail($sformatf("no direction in %s", path));
    finish_run();
  end

endmodule
