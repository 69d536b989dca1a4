module mbe_regs (
  input  logic        ctl_clk,
  input  logic        ctl_reset_n,
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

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

  input  logic        setup_start,
  input  logic        late_mark_set,
  input  logic        early_mark_set,
  input  logic        line_mark_set,
  input  logic [23:0] stalls,
  input  logic [7:0]  fields,
  input  logic [9:0]  mbist_status,
  output logic [5:0][24:0] difference,
  output logic [8:0]  shutter,
  output logic [11:0] image_width,
  output logic [10:0] field_height
);

  localparam logic [31:0] IDENTIFIER = 32'h4D42_4504;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [5:0] INDEX_ID = 6'h00;
  localparam logic [5:0] INDEX_CONTROL = 6'h01;
  localparam logic [5:0] INDEX_STATUS = 6'h02;
  localparam logic [5:0] INDEX_WIDTH = 6'h03;
  localparam logic [5:0] INDEX_HEIGHT = 6'h04;
  localparam logic [5:0] INDEX_SHUTTER = 6'h05;
  localparam logic [5:0] INDEX_STALL_COUNT = 6'h06;
  localparam logic [5:0] INDEX_MBIST_STATUS = 6'h07;
  localparam logic [5:0] INDEX_CURRENT = 6'h08;
  localparam logic [5:0] INDEX_PREVIOUS = 6'h10;

  // shadow set, control domain
  logic [11:1] shadow_width;
  logic [10:0] shadow_height;
  logic [8:0]  shadow_shutter;

  // commit handshake
  logic commit_request;
  logic commit_ack;
  logic commit_pending;
  logic commit_take;

  // status
  logic [3:1] status_clear;
  logic [3:1] status_clear_seen;
  logic [3:1] status_sticky;
  logic [3:1] status_set;

  assign commit_pending = commit_request | commit_ack;

  // register views for reads and byte merges
  function automatic logic [31:0] transform_view(input logic [23:0] value);
    return {8'd0, value};
  endfunction

  function automatic logic [5:0] transform_index(input int number);
    if (number < 6) begin
      return INDEX_CURRENT + 6'(number);
    end
    return INDEX_PREVIOUS + 6'(number - 6);
  endfunction

  function automatic logic [31:0] register_view(input logic [5:0] index,
                                                input logic pending,
                                                input logic [3:1] sticky,
                                                input logic [11:1] width,
                                                input logic [10:0] height,
                                                input logic [8:0] fraction,
                                                input logic [12*24-1:0] transforms);
    logic [31:0] word;
    word = 32'd0;
    case (index)
      INDEX_ID: word = IDENTIFIER;
      INDEX_CONTROL: word = {31'd0, pending};
      INDEX_STATUS: word = {28'd0, sticky, pending};
      INDEX_WIDTH: word = {20'd0, width, 1'b0};
      INDEX_HEIGHT: word = {21'd0, height};
      INDEX_SHUTTER: word = {23'd0, fraction};
      default: begin
        for (int number = 0; number < 12; number++) begin
          if (index == transform_index(number)) begin
            word = transform_view(transforms[number*24 +: 24]);
          end
        end
      end
    endcase
    return word;
  endfunction

  function automatic logic [24:0] transform_difference(input logic [23:0] current,
                                                       input logic [23:0] previous);
    return {current[23], current} - {previous[23], previous};
  endfunction

  function automatic logic register_mapped(input logic [7:0] address);
    logic [5:0] index;
    index = address[7:2];
    if (address[1:0] != 2'b00) begin
      return 1'b0;
    end
    if (index <= INDEX_SHUTTER) begin
      return 1'b1;
    end
    if (index >= INDEX_CURRENT && index < INDEX_CURRENT + 6'd6) begin
      return 1'b1;
    end
    if (index >= INDEX_PREVIOUS && index < INDEX_PREVIOUS + 6'd6) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  logic [11:0][23:0] shadow_transform;
  logic [12*24-1:0]  transforms_flat;

  assign transforms_flat = shadow_transform;

  // write channel: address and data are taken together, one write at a time
  logic        write_ready;
  logic        write_fire;
  logic [5:0]  write_index;
  logic        write_mapped;
  logic        write_shadow;
  logic        write_commit;
  logic        write_error;
  logic        write_accept;
  logic [23:0] byte_mask;
  logic [31:0] write_view;
  logic [23:0] write_merged;
  logic        unused_write_lane;

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign write_fire = write_ready & s_axil_awvalid & s_axil_wvalid;
  assign write_index = s_axil_awaddr[7:2];
  assign write_mapped = register_mapped(s_axil_awaddr);
  assign write_shadow = write_mapped & (write_index >= INDEX_WIDTH);
  assign write_commit = (write_index == INDEX_CONTROL) & s_axil_wstrb[0] & s_axil_wdata[0];

  always_comb begin
    write_error = 1'b0;
    if (!write_mapped) begin
      write_error = 1'b1;
    end else if (write_index == INDEX_ID) begin
      write_error = 1'b1;
    end else if (commit_pending && (write_shadow || write_commit)) begin
      write_error = 1'b1;
    end
  end

  assign write_accept = write_fire & ~write_error;

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      byte_mask[lane*8 +: 8] = {8{s_axil_wstrb[lane]}};
    end
  end

  assign write_view = register_view(write_index, commit_pending, status_sticky, shadow_width,
                                    shadow_height, shadow_shutter, transforms_flat);
  assign write_merged = (write_view[23:0] & ~byte_mask) | (s_axil_wdata[23:0] & byte_mask);

  // no register has bits in the top byte lane
  assign unused_write_lane = ^{write_view[31:24], s_axil_wdata[31:24], s_axil_wstrb[3]};

  always_ff @(posedge ctl_clk or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      write_ready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
    end else begin
      write_ready <= s_axil_awvalid & s_axil_wvalid & ~write_ready & ~s_axil_bvalid;
      if (write_fire) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= write_error ? SLVERR : OKAY;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  // shadow registers, one clock gate each
  logic width_clk;
  logic height_clk;
  logic shutter_clk;

  mbe_clock_gate u_width_gate (
    .clk(ctl_clk),
    .enable(write_accept & (write_index == INDEX_WIDTH) | ~ctl_reset_n),
    .test_enable(scan_en),
    .gated_clk(width_clk)
  );

  always_ff @(posedge width_clk or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      shadow_width <= 11'(1920 >> 1);
    end else begin
      shadow_width <= write_merged[11:1];
    end
  end

  mbe_clock_gate u_height_gate (
    .clk(ctl_clk),
    .enable(write_accept & (write_index == INDEX_HEIGHT) | ~ctl_reset_n),
    .test_enable(scan_en),
    .gated_clk(height_clk)
  );

  always_ff @(posedge height_clk or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      shadow_height <= 11'd540;
    end else begin
      shadow_height <= write_merged[10:0];
    end
  end

  mbe_clock_gate u_shutter_gate (
    .clk(ctl_clk),
    .enable(write_accept & (write_index == INDEX_SHUTTER) | ~ctl_reset_n),
    .test_enable(scan_en),
    .gated_clk(shutter_clk)
  );

  always_ff @(posedge shutter_clk or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      shadow_shutter <= 9'd256;
    end else begin
      shadow_shutter <= write_merged[8:0];
    end
  end

  for (genvar number = 0; number < 12; number++) begin : g_transform
    localparam logic [23:0] RESET_VALUE = (number % 6 == 0 || number % 6 == 4) ? 24'h001000 : 24'h000000;
    logic        transform_clk;
    logic [23:0] transform_value;

    mbe_clock_gate u_gate (
      .clk(ctl_clk),
      .enable(write_accept & (write_index == transform_index(number)) | ~ctl_reset_n),
      .test_enable(scan_en),
      .gated_clk(transform_clk)
    );

    always_ff @(posedge transform_clk or negedge ctl_reset_n) begin
      if (!ctl_reset_n) begin
        transform_value <= RESET_VALUE;
      end else begin
        transform_value <= write_merged;
      end
    end

    assign shadow_transform[number] = transform_value;
  end

  // transform differences, control domain
  // The differences load from the shadow registers one ctl_clk edge after a
  // transform write. The next write, COMMIT included, is accepted three edges
  // after it at the earliest (bvalid, then write_ready, each take an edge), so
  // commit_request rises two edges after the load and the copy never meets a
  // stale difference.
  logic             transform_written;
  logic             difference_clk;
  logic [5:0][24:0] shadow_difference;

  always_ff @(posedge ctl_clk or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      transform_written <= 1'b0;
    end else begin
      transform_written <= write_accept & (write_index >= INDEX_CURRENT);
    end
  end

  mbe_clock_gate u_difference_gate (
    .clk(ctl_clk),
    .enable(transform_written | ~ctl_reset_n),
    .test_enable(scan_en),
    .gated_clk(difference_clk)
  );

  always_ff @(posedge difference_clk or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      shadow_difference <= '0;
    end else begin
      for (int number = 0; number < 6; number++) begin
        shadow_difference[number] <= transform_difference(shadow_transform[number], shadow_transform[number + 6]);
      end
    end
  end

  // commit request and status clear, control domain
  always_ff @(posedge ctl_clk or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      commit_request <= 1'b0;
      status_clear <= '0;
    end else begin
      if (commit_ack) begin
        commit_request <= 1'b0;
      end else if (write_accept && write_commit) begin
        commit_request <= 1'b1;
      end
      if (write_accept && write_index == INDEX_STATUS && s_axil_wstrb[0]) begin
        status_clear <= s_axil_wdata[3:1];
      end else begin
        status_clear <= '0;
      end
    end
  end

  // read channel
  logic        read_ready;
  logic        read_fire;
  logic        read_mapped;
  logic [31:0] read_view;
  logic [31:0] read_word;
  logic        read_clk;
  logic        read_stall_count;
  logic        read_mbist_status;

  assign s_axil_arready = read_ready;
  assign read_fire = read_ready & s_axil_arvalid;

  // STALL_COUNT and MBIST_STATUS are decoded for reads alone, so a write to
  // either finds no register and answers SLVERR, as a write to ID does. Their
  // fields come from core registers read directly, since the clocks are
  // synchronous; the two fields of STALL_COUNT load at one edge, so a read
  // never mixes two updates.
  assign read_stall_count = s_axil_araddr == {INDEX_STALL_COUNT, 2'b00};
  assign read_mbist_status = s_axil_araddr == {INDEX_MBIST_STATUS, 2'b00};
  assign read_mapped = register_mapped(s_axil_araddr) | read_stall_count | read_mbist_status;
  assign read_view = register_view(s_axil_araddr[7:2], commit_pending, status_sticky, shadow_width,
                                   shadow_height, shadow_shutter, transforms_flat);
  assign read_word = ({32{read_stall_count}} & {fields, stalls})
                   | ({32{read_mbist_status}} & {22'd0, mbist_status})
                   | ({32{register_mapped(s_axil_araddr)}} & read_view);

  always_ff @(posedge ctl_clk or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      read_ready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
    end else begin
      read_ready <= s_axil_arvalid & ~read_ready & ~s_axil_rvalid;
      if (read_fire) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp <= read_mapped ? OKAY : SLVERR;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  mbe_clock_gate u_read_gate (
    .clk(ctl_clk),
    .enable(read_fire),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    s_axil_rdata <= read_word;
  end

  // commit copy, core domain; the shadow set cannot change while a commit is
  // pending, and the acknowledge is gone long before the next setup can start
  assign commit_take = setup_start & commit_request;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      commit_ack <= 1'b0;
    end else if (commit_take) begin
      commit_ack <= 1'b1;
    end else if (!commit_request) begin
      commit_ack <= 1'b0;
    end
  end

  // active set, kept as the transform differences
  logic active_clk;

  mbe_clock_gate u_active_gate (
    .clk(clk),
    .enable(commit_take | ~reset_n),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk or negedge reset_n) begin
    if (!reset_n) begin
      difference <= '0;
      shutter <= 9'd256;
      image_width <= 12'd1920;
      field_height <= 11'd540;
    end else begin
      difference <= shadow_difference;
      shutter <= shadow_shutter;
      image_width <= {shadow_width, 1'b0};
      field_height <= shadow_height;
    end
  end

  // copy check
  for (genvar number = 0; number < 6; number++) begin : g_copy_check
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                     !($past(commit_take) === 1'b1
                       && difference[number] != $past(transform_difference(shadow_transform[number],
                                                                           shadow_transform[number + 6]))))
      else $error("active difference %0d is not current less previous of the committed set", number);
  end

  // sticky status, core domain; a clear is applied once, and a set in the same cycle wins
  assign status_set = {line_mark_set, early_mark_set, late_mark_set};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_clear_seen <= '0;
      status_sticky <= '0;
    end else begin
      status_clear_seen <= status_clear;
      status_sticky <= status_set | (status_sticky & ~(status_clear & ~status_clear_seen));
    end
  end

endmodule
