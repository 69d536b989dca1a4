package mbe_fault_pkg;

  localparam int MACROS = 8;
  localparam realtime CLOCK_PERIOD = 10.0;

  // macro paths in the order of the MBIST_STATUS fail bits
  localparam string MACRO_PATH [MACROS] = '{
    "u_pass0.u_history.g_bank[0].u_scheduler.u_sram.",
    "u_pass0.u_history.g_bank[1].u_scheduler.u_sram.",
    "u_pass0.u_sumstore.g_macro[0].u_sram.",
    "u_pass0.u_sumstore.g_macro[1].u_sram.",
    "u_pass1.u_history.g_bank[0].u_scheduler.u_sram.",
    "u_pass1.u_history.g_bank[1].u_scheduler.u_sram.",
    "u_pass1.u_sumstore.g_macro[0].u_sram.",
    "u_pass1.u_sumstore.g_macro[1].u_sram."};

  // planted faults
  int planted;
  string planted_at;
  string planted_kind;

  // unknown or BIST-port accesses and bad fault arguments
  int model_errors;

  // access monitors, against the test start that the bench sets
  bit checking;
  realtime test_start = -1.0;
  int monitors [MACROS];
  int accesses [MACROS];
  int order_errors [MACROS];
  int read_mismatches [MACROS];
  realtime first_access [MACROS];
  realtime last_access [MACROS];

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0 || part.len() > text.len()) begin
      return 1'b0;
    end
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int macro_index(input string path);
    for (int index = 0; index < MACROS; index++) begin
      if (contains(path, MACRO_PATH[index])) begin
        return index;
      end
    end
    return -1;
  endfunction

endpackage
