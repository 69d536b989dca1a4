module mbe_mbist_monitor #(
  parameter int ADDRESS_BITS = 10
) (
  input logic                    clk,
  input logic                    enable,
  input logic                    write,
  input logic [ADDRESS_BITS-1:0] address,
  input logic [63:0]             write_data,
  input logic [63:0]             read_data
);

  localparam int WORDS = 1 << ADDRESS_BITS;
  localparam int OPERATIONS = 22 * WORDS;
  localparam int ERROR_LINES = 4;

  string path;
  int index;
  bit read_pending;
  int read_step;
  logic [63:0] read_expected;

  initial begin
    read_pending = 1'b0;
    path = $sformatf("%m");
    index = mbe_fault_pkg::macro_index(path);
    if (index < 0) begin
      $display("MBIST MONITOR ERROR %s is no macro of the fail register", path);
      mbe_fault_pkg::model_errors++;
    end else begin
      mbe_fault_pkg::monitors[index]++;
      mbe_fault_pkg::first_access[index] = -1.0;
      mbe_fault_pkg::last_access[index] = -1.0;
    end
  end

  // data backgrounds
  function automatic logic [63:0] background(input int pattern, input int row);
    if (pattern == 0) begin
      return '0;
    end
    return (row % 2 == 1) ? {16{4'hA}} : {16{4'h5}};
  endfunction

  function automatic logic [63:0] address_word(input int row);
    logic [9:0] pins;
    logic [63:0] word;
    pins = 10'(row);
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      word[bit_index] = pins[bit_index % 10] ^ ((bit_index / 10) % 2 == 1);
    end
    return word;
  endfunction

  // operation k of March C- on both backgrounds, then the address pass
  function automatic void operation(input int step, output bit is_write, output int row, output logic [63:0] data);
    int pattern;
    int offset;
    int element;
    int element_step;
    bit inverted;
    if (step < 20 * WORDS) begin
      pattern = step / (10 * WORDS);
      offset = step % (10 * WORDS);
      if (offset < WORDS) begin
        is_write = 1'b1;
        row = offset;
        inverted = 1'b0;
      end else if (offset < 9 * WORDS) begin
        element = (offset - WORDS) / (2 * WORDS);
        element_step = (offset - WORDS) % (2 * WORDS);
        row = (element < 2) ? element_step / 2 : WORDS - 1 - element_step / 2;
        is_write = (element_step % 2 == 1);
        inverted = (element % 2 == 0) ? is_write : !is_write;
      end else begin
        is_write = 1'b0;
        row = offset - 9 * WORDS;
        inverted = 1'b0;
      end
      data = background(pattern, row) ^ {64{inverted}};
    end else begin
      offset = step - 20 * WORDS;
      is_write = (offset < WORDS);
      row = offset % WORDS;
      data = address_word(row);
    end
  endfunction

  function automatic void order_error(input string message);
    mbe_fault_pkg::order_errors[index]++;
    if (mbe_fault_pkg::order_errors[index] <= ERROR_LINES) begin
      $display("MBIST MONITOR ERROR %s at %0t: %s", path, $realtime, message);
    end
  endfunction

  // the pins as the macro samples them, against the step that the edge
  // should perform. Read data is judged at the next edge, where the capture
  // register takes it.
  always @(posedge clk) begin
    realtime now;
    int step;
    bit is_write;
    int row;
    logic [63:0] data;

    if (index >= 0 && mbe_fault_pkg::checking) begin
      if (read_pending) begin
        if (read_data !== read_expected) begin
          mbe_fault_pkg::read_mismatches[index]++;
          if (mbe_fault_pkg::read_mismatches[index] <= ERROR_LINES) begin
            $display("MBIST MONITOR %s at %0t: step %0d read %h, algorithm expects %h", path, $realtime,
                     read_step, read_data, read_expected);
          end
        end
        read_pending = 1'b0;
      end

      now = $realtime;
      step = -1;
      if (mbe_fault_pkg::test_start >= 0.0) begin
        step = int'((now - mbe_fault_pkg::test_start) / mbe_fault_pkg::CLOCK_PERIOD) - 2;
        if (step >= OPERATIONS) begin
          step = -1;
        end
      end

      if (enable === 1'b1) begin
        mbe_fault_pkg::accesses[index]++;
        if (mbe_fault_pkg::first_access[index] < 0.0) begin
          mbe_fault_pkg::first_access[index] = now;
        end
        mbe_fault_pkg::last_access[index] = now;
        if (step < 0) begin
          order_error($sformatf("access outside the test (write %b, address %0d)", write, address));
        end else begin
          operation(step, is_write, row, data);
          if (write !== is_write || address !== ADDRESS_BITS'(row) || (is_write && write_data !== data)) begin
            order_error($sformatf("step %0d is write %b address %0d data %h, pins show write %b address %0d data %h",
                                  step, is_write, row, data, write, address, write_data));
          end else if (!is_write) begin
            read_pending = 1'b1;
            read_step = step;
            read_expected = data;
          end
        end
      end else if (enable !== 1'b0) begin
        order_error($sformatf("A_MEN is %b", enable));
      end else if (step >= 0) begin
        order_error($sformatf("step %0d not performed", step));
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist mbe_mbist_monitor #(.ADDRESS_BITS(10)) u_monitor (
  .clk(A_CLK),
  .enable(A_MEN),
  .write(A_WEN),
  .address(A_ADDR),
  .write_data(A_DIN),
  .read_data(A_DOUT)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist mbe_mbist_monitor #(.ADDRESS_BITS(9)) u_monitor (
  .clk(A_CLK),
  .enable(A_MEN),
  .write(A_WEN),
  .address(A_ADDR),
  .write_data(A_DIN),
  .read_data(A_DOUT)
);
