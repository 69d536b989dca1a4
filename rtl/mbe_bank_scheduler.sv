module mbe_bank_scheduler (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        pipe_hold,
  input  logic [1:0]  need [4],
  input  logic [9:0]  first_address [4],
  input  logic [9:0]  second_address [4],
  input  logic        write_arrival,
  input  logic [9:0]  write_address,
  input  logic        shift,
  input  logic [59:0] write_data [4],
  output logic [59:0] capture,
  output logic [59:0] slot,
  output logic        conflict,
  output logic        busy,
  input  logic        mbist_test,
  input  logic        mbist_test_clk,
  input  logic        mbist_fail_clk,
  input  logic        mbist_start,
  input  mbe_pkg::mbist_op_t mbist_operation,
  input  mbe_pkg::mbist_op_t mbist_compare,
  output logic        mbist_fail
);

  // stages here are 0 (scheduling), 1 (macro input), 2 (macro read) and 3
  // (running sums). Reads are issued oldest first, one per bank edge, which
  // is an advancing edge or a held edge that this bank's conflict asks for.
  // No read is performed before its pixel reaches stage 2, so the word at the
  // macro output belongs to the pixel in stage 2 or 3. A conflict is raised
  // while the pixel in stage 3 lacks a word, and the held edges then read and
  // capture the missing words.
  logic advance;
  logic bank_edge;

  assign advance = ~pipe_hold;
  assign bank_edge = advance | conflict;

  // state
  logic [1:0]  issued [1:3];
  logic [1:0]  captured;
  logic        access_valid;
  logic        access_write;
  logic        access_enable;
  logic        last_read;
  logic [1:0]  access_owner;
  logic [9:0]  access_address;
  logic [59:0] access_data;
  logic [63:60] access_data_high;
  logic        fresh;
  logic [1:0]  fresh_owner;
  logic        entry_valid [2];
  logic [9:0]  entry_address [2];
  logic [1:0]  entry_age [2];

  // the state changes only on bank edges, and such an edge advances exactly
  // when no conflict is raised, so the next-state logic uses the conflict
  // register in place of the late hold, which reaches only clock gates
  logic moving;

  assign moving = ~conflict;

  // capture of the word at the macro output
  logic capture_load;
  logic capture_word;

  assign capture_load = advance | (conflict & fresh & (fresh_owner == 2'd3));
  assign capture_word = fresh & (moving | (fresh_owner == 2'd3));

  // completeness of the pixel in stage 3 after this edge
  logic [1:0] next_need;
  logic [1:0] next_captured;
  logic       next_conflict;

  always_comb begin
    if (moving) begin
      next_need = need[2];
      next_captured = {1'b0, fresh & (fresh_owner == 2'd2)};
    end else begin
      next_need = need[3];
      next_captured = captured + {1'b0, capture_word};
    end
  end

  assign next_conflict = (next_captured < next_need);

  // oldest read not yet issued
  logic       pending [4];
  logic       candidate;
  logic [1:0] candidate_stage;
  logic [9:0] candidate_address;
  logic [1:0] candidate_owner;
  logic       read_allowed;

  assign pending[3] = ~moving & (issued[3] < need[3]);
  assign pending[2] = (issued[2] < need[2]);
  assign pending[1] = (issued[1] < need[1]);
  assign pending[0] = moving & (need[0] != 2'd0);

  always_comb begin
    candidate = 1'b0;
    candidate_stage = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (pending[s] & ~candidate) begin
        candidate = 1'b1;
        candidate_stage = 2'(s);
      end
    end
  end

  always_comb begin
    case (candidate_stage)
      2'd3: candidate_address = (issued[3] == 2'd0) ? first_address[3] : second_address[3];
      2'd2: candidate_address = (issued[2] == 2'd0) ? first_address[2] : second_address[2];
      2'd1: candidate_address = (issued[1] == 2'd0) ? first_address[1] : second_address[1];
      default: candidate_address = first_address[0];
    endcase
  end

  assign candidate_owner = (candidate_stage == 2'd3) ? 2'd3 : candidate_stage + {1'b0, moving};
  assign read_allowed = candidate & ((candidate_owner >= 2'd2) | ~next_conflict);

  // writes go first once old, else into any edge that carries no read
  logic urgent;
  logic load_read;
  logic load_write;

  assign urgent = entry_valid[0] & (entry_age[0] == 2'd3);
  assign load_read = read_allowed & ~urgent;
  assign load_write = entry_valid[0] & ~load_read;

  // a read of the word that the macro read on its previous access leaves the
  // macro disabled, because a disabled macro keeps A_DOUT; the bookkeeping
  // still counts it as a read, so the schedule and the captures are unchanged
  logic repeat_read;

  assign repeat_read = last_read & (candidate_address == access_address);

  // state update
  logic perform_read;
  logic [1:0] issued_next [1:3];
  logic       fresh_next;
  logic [1:0] fresh_owner_next;

  assign perform_read = access_valid & ~access_write;

  always_comb begin
    if (moving) begin
      issued_next[3] = issued[2] + {1'b0, load_read & (candidate_stage == 2'd2)};
      issued_next[2] = issued[1] + {1'b0, load_read & (candidate_stage == 2'd1)};
      issued_next[1] = {1'b0, load_read & (candidate_stage == 2'd0)};
    end else begin
      issued_next[3] = issued[3] + {1'b0, load_read & (candidate_stage == 2'd3)};
      issued_next[2] = issued[2] + {1'b0, load_read & (candidate_stage == 2'd2)};
      issued_next[1] = issued[1] + {1'b0, load_read & (candidate_stage == 2'd1)};
    end
    if (perform_read) begin
      fresh_next = 1'b1;
      fresh_owner_next = access_owner + {1'b0, moving};
    end else begin
      fresh_next = fresh & ~capture_word;
      fresh_owner_next = fresh_owner;
    end
  end

  // write queue, two entries
  logic       queue_valid [2];
  logic [9:0] queue_address [2];
  logic [1:0] queue_age [2];
  logic       queue_overflow;

  always_comb begin
    queue_valid = entry_valid;
    queue_address = entry_address;
    queue_age = entry_age;
    queue_overflow = 1'b0;
    if (load_write) begin
      queue_valid[0] = entry_valid[1];
      queue_address[0] = entry_address[1];
      queue_age[0] = entry_age[1];
      queue_valid[1] = 1'b0;
    end
    if (moving & shift) begin
      for (int e = 0; e < 2; e++) begin
        if (queue_age[e] != 2'd3) begin
          queue_age[e] = queue_age[e] + 2'd1;
        end
      end
    end
    if (moving & write_arrival) begin
      if (!queue_valid[0]) begin
        queue_valid[0] = 1'b1;
        queue_address[0] = write_address;
        queue_age[0] = 2'd0;
      end else begin
        queue_overflow = queue_valid[1];
        queue_valid[1] = 1'b1;
        queue_address[1] = write_address;
        queue_age[1] = 2'd0;
      end
    end
  end

  // memory test, through the macro input registers
  logic        test_enable;
  logic        test_write;
  logic [9:0]  test_address;
  logic [63:0] test_data;
  logic [63:0] test_capture;

  mbe_mbist_collar #(
    .ADDRESS_BITS(10)
  ) u_collar (
    .fail_clk(mbist_fail_clk),
    .reset_n(reset_n),
    .start(mbist_start),
    .operation(mbist_operation),
    .compare(mbist_compare),
    .capture(test_capture),
    .enable(test_enable),
    .write(test_write),
    .address(test_address),
    .data(test_data),
    .fail(mbist_fail)
  );

  // clock gates
  logic state_clk;
  logic access_clk;
  logic data_clk;
  logic capture_clk;

  mbe_clock_gate u_state_gate (
    .clk(clk),
    .enable(bank_edge),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  mbe_clock_gate u_access_gate (
    .clk(clk),
    .enable(bank_edge & (load_read | load_write | mbist_test)),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  mbe_clock_gate u_data_gate (
    .clk(clk),
    .enable(bank_edge & (load_write | mbist_test)),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  mbe_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_load),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge state_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int s = 1; s <= 3; s++) begin
        issued[s] <= 2'd0;
      end
      captured <= 2'd0;
      conflict <= 1'b0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_enable <= 1'b0;
      last_read <= 1'b0;
      access_owner <= 2'd0;
      fresh <= 1'b0;
      fresh_owner <= 2'd0;
      for (int e = 0; e < 2; e++) begin
        entry_valid[e] <= 1'b0;
        entry_age[e] <= 2'd0;
      end
    end else begin
      issued <= issued_next;
      captured <= next_captured;
      conflict <= next_conflict;
      access_valid <= load_read | load_write;
      access_write <= mbist_test ? test_write : load_write;
      access_enable <= mbist_test ? test_enable : (load_read & ~repeat_read) | load_write;
      if (load_read | load_write) begin
        last_read <= load_read;
      end
      access_owner <= candidate_owner;
      fresh <= fresh_next;
      fresh_owner <= fresh_owner_next;
      entry_valid <= queue_valid;
      entry_age <= queue_age;
    end
  end

  always_ff @(posedge state_clk) begin
    entry_address <= queue_address;
  end

  always_ff @(posedge access_clk) begin
    if (mbist_test) begin
      access_address <= test_address;
    end else begin
      access_address <= load_write ? entry_address[0] : candidate_address;
    end
  end

  always_ff @(posedge data_clk) begin
    access_data <= mbist_test ? test_data[59:0] : write_data[entry_age[0]];
  end

  // data bits that only the memory test writes; they are 0 from reset, and a
  // test is always followed by a reset before video. Their clock is enabled
  // by mbist_test and shared by both banks.
  always_ff @(posedge mbist_test_clk or negedge reset_n) begin
    if (!reset_n) begin
      access_data_high <= '0;
    end else begin
      access_data_high <= test_data[63:60];
    end
  end

  // macro; a held edge starts an access only when this bank asked for it
  logic [63:0] read_data;

  mbe_sram_1024x64 u_sram (
    .clk(clk),
    .enable(access_enable),
    .hold(pipe_hold & ~conflict),
    .test_mode(test_mode),
    .write(access_write),
    .address(access_address),
    .write_data({access_data_high, access_data}),
    .read_data(read_data)
  );

  // capture at the macro pins, and the slot behind it
  always_ff @(posedge capture_clk) begin
    capture <= read_data[59:0];
    slot <= capture;
  end

  logic [63:60] capture_high;

  always_ff @(posedge mbist_test_clk) begin
    capture_high <= read_data[63:60];
  end

  assign test_capture = {capture_high, capture};

  assign busy = entry_valid[0] | entry_valid[1] | (access_valid & access_write);

  // checks
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(advance & fresh & (fresh_owner != 2'd2)))
    else $error("bank word at the output leaves unread");
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(advance & perform_read & (access_owner == 2'd3)))
    else $error("bank read performed after its pixel left");
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(conflict & perform_read & fresh & ~capture_word))
    else $error("bank read overwrites an uncaptured word");
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(advance & (issued[3] < need[3])))
    else $error("bank pixel leaves with a read not issued");
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(bank_edge & queue_overflow))
    else $error("bank write queue overflow");
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(conflict & ~pipe_hold))
    else $error("bank conflict without a held cycle");
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(access_enable & ~access_valid & ~mbist_test))
    else $error("bank macro enabled without an access");
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(mbist_test & (load_read | load_write | access_valid)))
    else $error("bank access of the pipeline during a memory test");
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(access_valid & access_write & ~access_enable))
    else $error("bank write left out");

endmodule
