// Scan shift checks
package gatesim_pkg;

  // Stream number of a chain fed with zeros
  localparam int ZERO_STREAM = -1;

  // Pseudo-random bit i of stream s (a stateless integer hash)
  function automatic bit pattern_bit(int s, int i);
    logic [31:0] x;
    if (s == ZERO_STREAM) return 1'b0;
    x = 32'(s + 1) * 32'h9E37_79B9 ^ 32'(i) * 32'h85EB_CA6B;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x[7];
  endfunction

  // Chain table: "k length parity lockups" a line
  function automatic int read_table(string path, output int lengths[int], output bit parities[int]);
    int fd;
    int k;
    int length;
    int parity;
    int lockups;
    int count;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("gatesim: cannot open chain table %s", path);
      return 0;
    end
    count = 0;
    while ($fscanf(fd, "%d %d %d %d", k, length, parity, lockups) == 4) begin
      lengths[k] = length;
      parities[k] = parity[0];
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  // One chain's observed output against its expected stream
  class chain_check;
    string name;
    int length;
    bit parity;
    int stream;
    bit seen[$];

    function new(string name, int length, bit parity, int stream);
      this.name = name;
      this.length = length;
      this.parity = parity;
      this.stream = stream;
    endfunction

    // Output bit taken before a shift edge
    function void sample(logic v);
      seen.push_back(v === 1'b1);
    endfunction

    // Mismatches if the chain returned its input after delay cycles
    function int misses(int delay, int from);
      int n = 0;
      for (int j = from; j < seen.size(); j++) begin
        if (seen[j] != (pattern_bit(stream, j - delay) ^ parity)) n++;
      end
      return n;
    endfunction

    // Verdict: exact at the chain's length; a pattern chain must also
    // differ at one cycle more and one less, which shows the check can tell
    function bit judge();
      int from;
      int exact;
      int shorter;
      int longer;
      int found;
      if (length <= 0) begin
        $display("gatesim: %s FAIL: no traced length", name);
        return 0;
      end
      from = length + 1;
      if (seen.size() < from + 64) begin
        $display("gatesim: %s FAIL: only %0d bits observed", name, seen.size());
        return 0;
      end
      exact = misses(length, from);
      shorter = misses(length - 1, from);
      longer = misses(length + 1, from);
      if (exact == 0 && (stream == ZERO_STREAM || (shorter > 0 && longer > 0))) begin
        $display("gatesim: %s length %0d PASS (%0d bits compared, %s)", name, length,
                 seen.size() - from, stream == ZERO_STREAM ? "zeros" : "pattern");
        return 1;
      end
      found = -1;
      for (int d = 1; d < seen.size() - 64; d++) begin
        if (misses(d, d + 1) == 0) begin
          found = d;
          break;
        end
      end
      if (found < 0) begin
        $display("gatesim: %s length %0d FAIL: %0d of %0d bits differ; the stream never returns",
                 name, length, exact, seen.size() - from);
      end else begin
        $display("gatesim: %s length %0d FAIL: %0d of %0d bits differ; the stream returns after %0d cycles",
                 name, length, exact, seen.size() - from, found);
      end
      return 0;
    endfunction
  endclass

endpackage
