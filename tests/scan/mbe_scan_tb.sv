module mbe_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD_NS = 40.0;
  localparam int ERROR_LINES = 4;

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

  int chain_length [CHAINS];
  int shift_cycles;
  int seed;
  int errors;
  logic [31:0] generator [CHAINS];
  logic shifted_in [CHAINS][MAX_CYCLES];
  logic shifted_out [CHAINS][MAX_CYCLES];

  // both clocks at the shift period, rising together
  initial begin
    clk = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
      ctl_clk = clk;
    end
  end

  function automatic logic next_bit(input int chain);
    logic [31:0] state;
    state = generator[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    generator[chain] = state;
    return state[0];
  endfunction

  // agreement of the output with the input delayed by a given number of cycles
  function automatic int matches_at(input int chain, input int delay, output int compared);
    int agree;
    agree = 0;
    compared = 0;
    for (int cycle = delay; cycle < shift_cycles; cycle++) begin
      compared++;
      if (shifted_out[chain][cycle] === shifted_in[chain][cycle - delay]) begin
        agree++;
      end
    end
    return agree;
  endfunction

  task automatic judge_chain(input int chain);
    int length;
    int compared;
    int agree;
    int unknown;
    int best_delay;
    int best_agree;
    int best_compared;
    int trial_compared;
    int trial_agree;
    length = chain_length[chain];
    unknown = 0;
    for (int cycle = length; cycle < shift_cycles; cycle++) begin
      if ($isunknown(shifted_out[chain][cycle])) begin
        unknown++;
      end
    end
    agree = matches_at(chain, length, compared);
    if (agree == compared && unknown == 0) begin
      $display("SCAN chain %0d: length %0d, %0d bits compared, PASS", chain, length, compared);
      return;
    end

    // where the pattern does appear, for the report
    best_delay = -1;
    best_agree = 0;
    best_compared = 0;
    for (int delay = 0; delay < shift_cycles - 32; delay++) begin
      trial_agree = matches_at(chain, delay, trial_compared);
      if (trial_agree == trial_compared && trial_agree > best_agree) begin
        best_delay = delay;
        best_agree = trial_agree;
        best_compared = trial_compared;
      end
    end
    errors++;
    if (best_delay >= 0) begin
      $display("SCAN chain %0d: length %0d, %0d of %0d bits wrong, %0d unknown; the pattern appears after %0d cycles, FAIL",
               chain, length, compared - agree, compared, unknown, best_delay);
    end else begin
      $display("SCAN chain %0d: length %0d, %0d of %0d bits wrong, %0d unknown; the pattern appears at no delay, FAIL",
               chain, length, compared - agree, compared, unknown);
    end
  endtask

  initial begin
    errors = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) begin
      shift_cycles = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain])) begin
        chain_length[chain] = 0;
      end
      if (chain_length[chain] <= 0 || chain_length[chain] >= shift_cycles) begin
        $display("SCAN chain %0d: length %0d is missing or not below the %0d shift cycles", chain,
                 chain_length[chain], shift_cycles);
        errors++;
      end
      generator[chain] = 32'h9E37_79B9 * (chain + 1) ^ (32'(seed) * 32'h85EB_CA6B);
      if (generator[chain] == 0) begin
        generator[chain] = 32'h1;
      end
    end
    if (shift_cycles <= 0 || shift_cycles > MAX_CYCLES || errors != 0) begin
      $display("SCAN FAIL: no valid chain lengths or shift length given");
      $error("scan shift check could not run");
      $finish;
    end

    // shift mode for the whole run; the reset pins are held asserted, since
    // test mode alone must keep the internal resets off the flops
    test_mode = 1'b1;
    scan_en = 1'b1;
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
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_in = '0;
    mbist_run = 1'b0;

    // sample the chain outputs, then present the next input bits, between rising edges
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
        shifted_in[chain][cycle] = next_bit(chain);
        scan_in[chain] = shifted_in[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      judge_chain(chain);
    end
    $display("scan: %0d shift cycles of %0.1f ns, seed %0d", shift_cycles, PERIOD_NS, seed);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
