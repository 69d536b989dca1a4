module mbe
  import mbe_pkg::*;
(
  input  logic        clk,
  input  logic        ctl_clk,
  input  logic        rst_n,
  input  logic        ctl_rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        mbist_run,
  output logic        mbist_done,
  output logic        mbist_fail
);

  localparam int APRON = 16;

  // inputs and flags that no logic reads: scan_in is taken by the stitched
  // chains, TDATA bits 31:30 are ignored, and the walk fields end at pass 1
  logic unused_inputs;
  logic unused_input_full;
  logic unused_output_ready;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets; test mode keeps the synchronizers off the flops while chains shift
  logic core_sync_reset_n;
  logic control_sync_reset_n;
  logic core_reset_n;
  logic control_reset_n;

  mbe_reset_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .sync_reset_n(core_sync_reset_n)
  );

  mbe_reset_sync u_control_reset (
    .clk(ctl_clk),
    .reset_n(ctl_rst_n),
    .sync_reset_n(control_sync_reset_n)
  );

  assign core_reset_n = core_sync_reset_n | test_mode;
  assign control_reset_n = control_sync_reset_n | test_mode;

  // stall control
  logic pipe_hold;
  logic pipeline_empty;
  logic conflict0;
  logic conflict1;
  logic output_full_next;
  logic setup_busy_next;
  logic geometry_busy;
  logic pass0_busy;
  logic pass1_busy;
  logic filter_valid;

  mbe_stall u_stall (
    .clk(clk),
    .reset_n(core_reset_n),
    .conflict0(conflict0),
    .conflict1(conflict1),
    .output_full_next(output_full_next),
    .setup_busy_next(setup_busy_next),
    .geometry_busy(geometry_busy),
    .pass0_busy(pass0_busy),
    .pass1_busy(pass1_busy),
    .filter_valid(filter_valid),
    .pipe_hold(pipe_hold),
    .pipeline_empty(pipeline_empty)
  );

  // register file
  logic [5:0][24:0] difference;
  logic [8:0]       shutter;
  logic [11:0]      image_width;
  logic [10:0]      field_height;
  logic             setup_start;
  logic             late_mark_set;
  logic             early_mark_set;
  logic             line_mark_set;
  logic [23:0]      stalls;
  logic [7:0]       fields;
  logic [9:0]       mbist_status;

  mbe_regs u_regs (
    .ctl_clk(ctl_clk),
    .ctl_reset_n(control_reset_n),
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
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
    .setup_start(setup_start),
    .late_mark_set(late_mark_set),
    .early_mark_set(early_mark_set),
    .line_mark_set(line_mark_set),
    .stalls(stalls),
    .fields(fields),
    .mbist_status(mbist_status),
    .difference(difference),
    .shutter(shutter),
    .image_width(image_width),
    .field_height(field_height)
  );

  // input stop for the memory test. The input stops once the sequencer
  // drains, and a lone even pixel left in the pair stage is dropped when the
  // input buffer is empty. The stop holds until the next core reset.
  logic mbist_draining;
  logic input_stopped;
  logic input_stop;
  logic mbist_state_clk;

  assign input_stop = input_stopped | mbist_draining;

  // the stop flag keeps its value unless the sequencer drains, so it runs on
  // the sequencer's state clock, whose enable covers the drain
  always_ff @(posedge mbist_state_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      input_stopped <= 1'b0;
    end else begin
      input_stopped <= input_stop;
    end
  end

  // input buffer
  logic        input_valid;
  logic [31:0] input_word;
  logic        input_take;

  mbe_skid #(
    .WIDTH(32)
  ) u_input_skid (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .stop(input_stop),
    .in_valid(s_axis_tvalid),
    .in_data({s_axis_tuser, s_axis_tdata[29:0]}),
    .in_ready(s_axis_tready),
    .out_valid(input_valid),
    .out_data(input_word),
    .out_ready(input_take),
    .full_next(unused_input_full)
  );

  // refused input per field, read as STALL_COUNT
  mbe_stall_count #(
    .WIDTH(24)
  ) u_stall_count (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .input_valid(s_axis_tvalid),
    .input_ready(s_axis_tready),
    .field_mark(s_axis_tuser[1]),
    .stalls(stalls),
    .fields(fields)
  );

  // geometry unit
  walk_t  walk;
  logic   geometry_valid;
  pixel_t geometry_pixel;

  mbe_geometry u_geometry (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .pipe_hold(pipe_hold),
    .pipeline_empty(pipeline_empty),
    .in_stopped(input_stopped),
    .in_valid(input_valid),
    .in_sample(input_word[29:0]),
    .in_user(input_word[31:30]),
    .in_take(input_take),
    .difference(difference),
    .shutter(shutter),
    .image_width(image_width),
    .field_height(field_height),
    .setup_start(setup_start),
    .setup_busy_next(setup_busy_next),
    .busy(geometry_busy),
    .late_mark_set(late_mark_set),
    .early_mark_set(early_mark_set),
    .line_mark_set(line_mark_set),
    .walk(walk),
    .out_valid(geometry_valid),
    .out_pixel(geometry_pixel)
  );

  // memory test sequencer
  logic      mbist_run_sync;
  logic [1:0] mbist_test;
  logic      mbist_start;
  mbist_op_t mbist_history_operation;
  mbist_op_t mbist_history_compare;
  mbist_op_t mbist_store_operation;
  mbist_op_t mbist_store_compare;
  logic [3:0] pass0_fail;
  logic [3:0] pass1_fail;

  mbe_sync u_mbist_sync (
    .clk(clk),
    .data(mbist_run),
    .sync_data(mbist_run_sync)
  );

  mbe_mbist u_mbist (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .run(mbist_run_sync),
    .stopped(input_stopped),
    .input_empty(~input_valid),
    .pipeline_empty(pipeline_empty),
    .output_empty(~m_axis_tvalid),
    .setup_busy_next(setup_busy_next),
    .pipe_hold(pipe_hold),
    .fail({pass1_fail, pass0_fail}),
    .state_clk(mbist_state_clk),
    .draining(mbist_draining),
    .test(mbist_test),
    .start(mbist_start),
    .history_operation(mbist_history_operation),
    .history_compare(mbist_history_compare),
    .store_operation(mbist_store_operation),
    .store_compare(mbist_store_compare),
    .done(mbist_done),
    .failed(mbist_fail),
    .status(mbist_status)
  );

  // blur passes
  logic   pass0_valid;
  pixel_t pass0_pixel;
  logic   pass1_valid;
  pixel_t pass1_pixel;

  mbe_pass u_pass0 (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .pipe_hold(pipe_hold),
    .conflict(conflict0),
    .busy(pass0_busy),
    .walk(walk),
    .in_valid(geometry_valid),
    .in_pixel(geometry_pixel),
    .out_valid(pass0_valid),
    .out_pixel(pass0_pixel),
    .mbist_test(mbist_test[0]),
    .mbist_start(mbist_start),
    .mbist_history_operation(mbist_history_operation),
    .mbist_history_compare(mbist_history_compare),
    .mbist_store_operation(mbist_store_operation),
    .mbist_store_compare(mbist_store_compare),
    .mbist_fail(pass0_fail)
  );

  mbe_pass u_pass1 (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .pipe_hold(pipe_hold),
    .conflict(conflict1),
    .busy(pass1_busy),
    .walk(walk),
    .in_valid(pass0_valid),
    .in_pixel(pass0_pixel),
    .out_valid(pass1_valid),
    .out_pixel(pass1_pixel),
    .mbist_test(mbist_test[1]),
    .mbist_start(mbist_start),
    .mbist_history_operation(mbist_history_operation),
    .mbist_history_compare(mbist_history_compare),
    .mbist_store_operation(mbist_store_operation),
    .mbist_store_compare(mbist_store_compare),
    .mbist_fail(pass1_fail)
  );

  // output filter: useful columns only, marks from the position
  logic        useful;
  logic        line_first;
  logic [31:0] filter_word;
  logic [31:0] output_word;
  logic        filter_clk;
  logic        filter_valid_clk;

  assign useful = (pass1_pixel.column >= 10'(APRON)) & (pass1_pixel.columns_left >= 10'(APRON));
  assign line_first = pass1_pixel.column == 10'(APRON);

  mbe_clock_gate u_filter_gate (
    .clk(clk),
    .enable(~pipe_hold & pass1_valid & useful),
    .test_enable(scan_en),
    .gated_clk(filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    filter_word[31] <= line_first & pass1_pixel.stripe_first & (pass1_pixel.line == 11'd0);
    filter_word[30] <= line_first;
    filter_word[29:20] <= pass1_pixel.key;
    filter_word[19:10] <= pass1_pixel.chroma;
    filter_word[9:0] <= pass1_pixel.luma;
  end

  mbe_clock_gate u_filter_valid_gate (
    .clk(clk),
    .enable(~pipe_hold),
    .test_enable(scan_en),
    .gated_clk(filter_valid_clk)
  );

  always_ff @(posedge filter_valid_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= pass1_valid & useful;
    end
  end

  assign unused_inputs = ^{scan_in, s_axis_tdata[31:30], pass1_pixel.phase, pass1_pixel.target_length,
                          unused_input_full, unused_output_ready};

  // output buffer; its full flag holds the pipeline, so a push always fits
  mbe_skid #(
    .WIDTH(32)
  ) u_output_skid (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .stop(1'b0),
    .in_valid(filter_valid & ~pipe_hold),
    .in_data(filter_word),
    .in_ready(unused_output_ready),
    .out_valid(m_axis_tvalid),
    .out_data(output_word),
    .out_ready(m_axis_tready),
    .full_next(output_full_next)
  );

  assign m_axis_tuser = output_word[31:30];
  assign m_axis_tdata = {2'b00, output_word[29:0]};

  // a memory test starts only behind a stopped input
  assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1) !(mbist_test[0] & (~input_stopped | s_axis_tready)))
    else $error("input open during a memory test");
  assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1) !(mbist_start & ~input_stopped))
    else $error("memory test started before the input stop");

endmodule
