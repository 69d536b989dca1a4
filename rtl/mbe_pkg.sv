package mbe_pkg;

  // history depth in lines; the longest smear is one less
  localparam int DEPTH = 8;
  localparam int LMAX = DEPTH - 1;

  // pixel as it moves from the geometry unit through both passes
  typedef struct packed {
    logic [9:0] key;
    logic [9:0] chroma;
    logic [9:0] luma;
    logic [9:0] column;
    logic [9:0] columns_left;
    logic [10:0] line;
    logic stripe_first;
    logic [7:0] phase;
    logic [2:0] target_length;
  } pixel_t;

  // walk of the field, constant between setups
  typedef struct packed {
    logic major_y;
    logic signed [9:0] step;
    logic [LMAX:1][11:0] step_times;
  } walk_t;

  // one memory test operation, or the compare that follows a read; the
  // address is zero-extended to 10 bits for the 512-word macros
  typedef struct packed {
    logic valid;
    logic write;
    logic invert;
    logic checkerboard;
    logic address_word;
    logic [9:0] address;
  } mbist_op_t;

endpackage
