module mbe_fault_sram #(
  parameter int ADDRESS_BITS = 10,
  parameter int WIDTH = 64
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    write,
  input  logic                    read,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic [WIDTH-1:0]        mask,
  input  logic                    bist_enable,
  output logic [WIDTH-1:0]        read_data
);

  localparam int WORDS = 1 << ADDRESS_BITS;

  typedef enum {
    NONE,
    STUCK,
    ALIAS_WRITE,
    ALIAS_WORD,
    ADDRESS_PIN,
    COUPLING,
    BRIDGE,
    WRITE_ENABLE,
    READ_FLIP
  } fault_kind_t;

  logic [WIDTH-1:0] memory [WORDS];
  string path;

  fault_kind_t fault;
  int fault_address;
  int fault_other;
  int fault_bit;
  int fault_value;
  int fault_count;
  bit fault_on_rise;
  int reads_at_address;

  // a read_flip word is restored at the edge after its read
  bit restore_pending;
  logic [WIDTH-1:0] restore_word;

  function automatic bit needs(input string name, output int value, input int limit);
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $display("MBIST MODEL ERROR %s: fault needs +%s", path, name);
      mbe_fault_pkg::model_errors++;
      return 1'b0;
    end
    if (value < 0 || value >= limit) begin
      $display("MBIST MODEL ERROR %s: +%s=%0d is outside 0 to %0d", path, name, value, limit - 1);
      mbe_fault_pkg::model_errors++;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // fault selection: only the instance whose path holds +fault_macro takes it
  initial begin
    string kind;
    string target;
    string edge_name;
    bit valid;

    path = $sformatf("%m");
    fault = NONE;
    reads_at_address = 0;
    restore_pending = 1'b0;
    for (int word = 0; word < WORDS; word++) begin
      memory[word] = {$urandom(), $urandom()};
    end

    if ($value$plusargs("fault=%s", kind)) begin
      if (!$value$plusargs("fault_macro=%s", target)) begin
        $display("MBIST MODEL ERROR %s: +fault without +fault_macro", path);
        mbe_fault_pkg::model_errors++;
      end else if (mbe_fault_pkg::contains(path, target)) begin
        valid = 1'b1;
        case (kind)
          "stuck": begin
            fault = STUCK;
            valid &= needs("fault_address", fault_address, WORDS);
            valid &= needs("fault_bit", fault_bit, WIDTH);
            valid &= needs("fault_value", fault_value, 2);
          end
          "alias_write", "alias_word": begin
            fault = (kind == "alias_write") ? ALIAS_WRITE : ALIAS_WORD;
            valid &= needs("fault_address", fault_address, WORDS);
            valid &= needs("fault_other", fault_other, WORDS);
            if (valid && fault_other == fault_address) begin
              $display("MBIST MODEL ERROR %s: +fault_other equals +fault_address", path);
              mbe_fault_pkg::model_errors++;
              valid = 1'b0;
            end
          end
          "address_pin": begin
            fault = ADDRESS_PIN;
            valid &= needs("fault_bit", fault_bit, ADDRESS_BITS);
            valid &= needs("fault_value", fault_value, 2);
          end
          "coupling": begin
            fault = COUPLING;
            valid &= needs("fault_address", fault_address, WORDS);
            valid &= needs("fault_bit", fault_bit, WIDTH - 1);
            valid &= needs("fault_value", fault_value, 2);
            if (!$value$plusargs("fault_edge=%s", edge_name) || !(edge_name inside {"rise", "fall"})) begin
              $display("MBIST MODEL ERROR %s: coupling needs +fault_edge=rise or fall", path);
              mbe_fault_pkg::model_errors++;
              valid = 1'b0;
            end
            fault_on_rise = (edge_name == "rise");
          end
          "bridge": begin
            fault = BRIDGE;
            valid &= needs("fault_address", fault_address, WORDS);
            valid &= needs("fault_bit", fault_bit, WIDTH - 1);
            valid &= needs("fault_value", fault_value, 2);
          end
          "write_enable": begin
            fault = WRITE_ENABLE;
          end
          "read_flip": begin
            fault = READ_FLIP;
            valid &= needs("fault_address", fault_address, WORDS);
            valid &= needs("fault_bit", fault_bit, WIDTH);
            valid &= needs("fault_count", fault_count, 1 << 20);
          end
          default: begin
            $display("MBIST MODEL ERROR %s: unknown fault '%s'", path, kind);
            mbe_fault_pkg::model_errors++;
            valid = 1'b0;
          end
        endcase
        if (valid) begin
          mbe_fault_pkg::planted++;
          mbe_fault_pkg::planted_at = path;
          mbe_fault_pkg::planted_kind = kind;
          $display("MBIST MODEL fault %s planted in %s", kind, path);
        end else begin
          fault = NONE;
        end
      end
    end

    if (fault == STUCK) begin
      memory[fault_address][fault_bit] = fault_value[0];
    end
  end

  // address decoder faults
  function automatic int decode(input logic [ADDRESS_BITS-1:0] pins);
    logic [ADDRESS_BITS-1:0] row;
    row = pins;
    if (fault == ADDRESS_PIN) begin
      row[fault_bit] = fault_value[0];
    end
    if (fault == ALIAS_WORD && int'(row) == fault_other) begin
      row = ADDRESS_BITS'(fault_address);
    end
    return int'(row);
  endfunction

  // cell faults act on what a write leaves in the array
  function automatic logic [WIDTH-1:0] settle(input int row, input logic [WIDTH-1:0] old_word,
                                             input logic [WIDTH-1:0] new_word);
    logic [WIDTH-1:0] word;
    logic joined;
    word = new_word;
    if (row == fault_address) begin
      case (fault)
        COUPLING: begin
          if (old_word[fault_bit] != word[fault_bit] && word[fault_bit] == fault_on_rise) begin
            word[fault_bit + 1] = fault_value[0];
          end
        end
        BRIDGE: begin
          joined = fault_value[0] ? (word[fault_bit] | word[fault_bit + 1]) : (word[fault_bit] & word[fault_bit + 1]);
          word[fault_bit] = joined;
          word[fault_bit + 1] = joined;
        end
        STUCK: begin
          word[fault_bit] = fault_value[0];
        end
        default: begin
        end
      endcase
    end
    return word;
  endfunction

  // access on the rising edge, as the kit's model: a write takes A_BM, a
  // read loads the output register, and a disabled macro keeps A_DOUT
  always @(posedge clk) begin
    logic write_seen;
    logic [WIDTH-1:0] merged;
    int row;

    if (restore_pending) begin
      read_data <= restore_word;
      restore_pending = 1'b0;
    end

    if (mbe_fault_pkg::checking && bist_enable !== 1'b0) begin
      $display("MBIST MODEL ERROR %s at %0t: BIST port enabled (%b)", path, $realtime, bist_enable);
      mbe_fault_pkg::model_errors++;
    end

    write_seen = (fault == WRITE_ENABLE) ? 1'b0 : write;
    if (enable === 1'b1 && (write_seen === 1'b1 || read === 1'b1) && !$isunknown({write_seen, read, address})) begin
      row = decode(address);
      if (write_seen) begin
        merged = (memory[row] & ~mask) | (write_data & mask);
        memory[row] = settle(row, memory[row], merged);
        if (fault == ALIAS_WRITE && row == fault_address) begin
          memory[fault_other] = merged;
        end
        if (read) begin
          read_data <= merged;
        end
      end else begin
        read_data <= memory[row];
        if (fault == READ_FLIP && int'(address) == fault_address) begin
          reads_at_address++;
          if (reads_at_address == fault_count) begin
            read_data <= memory[row] ^ (WIDTH'(1) << fault_bit);
            restore_word = memory[row];
            restore_pending = 1'b1;
            $display("MBIST MODEL read %0d of address %0d flipped in bit %0d at %0t", fault_count,
                     fault_address, fault_bit, $realtime);
          end
        end
      end
    end else if (enable !== 1'b0 && !(enable === 1'b1 && write_seen === 1'b0 && read === 1'b0)) begin
      read_data <= 'x;
      if (mbe_fault_pkg::checking) begin
        $display("MBIST MODEL ERROR %s at %0t: unknown access (enable %b, write %b, read %b, address %h)",
                 path, $realtime, enable, write, read, address);
        mbe_fault_pkg::model_errors++;
      end
    end
  end

endmodule
