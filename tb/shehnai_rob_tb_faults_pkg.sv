// ============================================================================
// shehnai_rob_tb_faults_pkg.sv   Rail cut and stuck bits for register files
// ============================================================================
package shehnai_rob_tb_faults_pkg;

  // --------------------------------------------------------------------------
  // Switched rail
  // --------------------------------------------------------------------------
  // The bench raises upper_off while the chip may cut VDD_SW and advances
  // off_ticks once a core cycle in that time. The register files of the
  // partition then lose their words and drive changing data.
  bit          upper_off = 1'b0;
  int unsigned off_ticks = 0;
  int unsigned rail_cuts = 0;

  // --------------------------------------------------------------------------
  // Stuck bits
  // --------------------------------------------------------------------------
  // Entry i holds one bit of one word at the read or write port of one
  // register file, numbered as in BIST_FAIL. None is active by default.
  localparam int FAULTS = 32;

  int          fault_count               = 0;
  int          fault_macro [FAULTS]      = '{default: -1};
  int          fault_addr  [FAULTS]      = '{default: 0};
  int          fault_bit   [FAULTS]      = '{default: 0};
  bit          fault_value [FAULTS]      = '{default: 1'b0};
  bit          fault_write [FAULTS]      = '{default: 1'b0};

  function automatic void clear_faults();
    fault_count = 0;
  endfunction

  function automatic void add_fault(input int macro, input int addr, input int bit_index, input bit value,
                                    input bit write_port);
    if (fault_count >= FAULTS)
      return;
    fault_macro[fault_count] = macro;
    fault_addr[fault_count]  = addr;
    fault_bit[fault_count]   = bit_index;
    fault_value[fault_count] = value;
    fault_write[fault_count] = write_port;
    fault_count++;
  endfunction

  // word as seen through the stuck bits of one port at one address
  function automatic logic [63:0] stuck(input int macro, input bit write_port, input int addr,
                                        input logic [63:0] word);
    for (int i = 0; i < fault_count; i++)
      if (fault_macro[i] == macro && fault_write[i] == write_port && fault_addr[i] == addr)
        word[fault_bit[i]] = fault_value[i];
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Register file numbers
  // --------------------------------------------------------------------------
  // A model finds its number from its own instance path, which reads the
  // same in the RTL, in the flattened design and in both netlists once the
  // escapes are dropped.
  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  function automatic int index_after(input string text, input string part);
    int at;
    int value;
    at = find(text, part);
    if (at < 0)
      return -1;
    value = 0;
    for (int i = at + part.len(); i < text.len() && text[i] >= "0" && text[i] <= "9"; i++)
      value = 10 * value + (text[i] - "0");
    return value;
  endfunction

  function automatic int macro_number(input string path);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        plain = {plain, string'(path[i])};
    if (find(plain, "u_fault_log.") >= 0)
      return 22 + index_after(plain, "g_ram[");
    if (find(plain, "u_store_data.") >= 0)
      return 16 + 3 * index_after(plain, "g_store_pipe[") + index_after(plain, "g_load_pipe[");
    if (find(plain, "u_upper.") >= 0)
      return 8 + index_after(plain, "g_macro[");
    if (find(plain, "u_commit.") >= 0)
      return index_after(plain, "g_macro[");
    return -1;
  endfunction

  function automatic bit upper_macro(input int macro);
    return macro >= 8 && macro < 16;
  endfunction

  // --------------------------------------------------------------------------
  // Noise
  // --------------------------------------------------------------------------
  logic [63:0] noise_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return noise_state;
  endfunction

endpackage
