// Bench shared state
package hce_tb_pkg;

  typedef logic [95:0] word_q_t[$];

  // Error count of the whole run
  int unsigned errors = 0;
  localparam int unsigned ERROR_PRINT_LIMIT = 30;

  // Report one failed check
  function automatic void note_error(string msg);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) begin
      $display("ERROR at %0t: %s", $realtime, msg);
    end
  endfunction

  // Read a case file: a count line, then one hex value a line.
  // The count is accepted in hexadecimal or decimal; it must equal the
  // number of values that follow.
  function automatic int read_hex(string path, output word_q_t vals);
    int fd;
    int got;
    int count_hex;
    int count_dec;
    string line;
    logic [95:0] v;
    vals = {};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      note_error($sformatf("cannot open %s", path));
      return 0;
    end
    // Count line
    void'($fgets(line, fd));
    count_hex = -1;
    count_dec = -1;
    void'($sscanf(line, "%h", count_hex));
    void'($sscanf(line, "%d", count_dec));
    // Values
    forever begin
      got = $fscanf(fd, "%h", v);
      if (got != 1) break;
      vals.push_back(v);
    end
    $fclose(fd);
    if (vals.size() != count_hex && vals.size() != count_dec) begin
      note_error($sformatf("%s: count line '%s' but %0d values", path, line, vals.size()));
      return 0;
    end
    return 1;
  endfunction

  // Whether a file exists
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  // Xorshift32 generator, seeded by the bench
  function automatic int unsigned next_rand(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage
