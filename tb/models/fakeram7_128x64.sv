// Single-port 128 x 64 memory model
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:127];

  // Optional stuck-at fault, for the bench's BIST test:
  //   +ram_fault=P1/P2       parts that this instance's name must all hold
  //                          (see inst_name), such as u_pole0/gen_bank_3
  //   +ram_fault_addr=A      faulty word address, 0 to 127
  //   +ram_fault_bit=B       faulty bit, 0 to 63
  //   +ram_fault_value=V     value that reads of that bit return, 0 or 1
  // Writes store the word as given; reads of word A return bit B as V.
  bit          fault_on = 1'b0;
  logic [6:0]  fault_addr = '0;
  int          fault_bit = 0;
  logic        fault_value = 1'b0;

  // Instance name without escapes
  // A flattened netlist names this instance with an escaped identifier, so
  // backslashes and spaces are dropped. Brackets become '_' and nothing, so
  // that the plusarg holds no shell pattern: gen_bank[5] reads gen_bank_5.
  function automatic string inst_name(input string path);
    string s;
    s = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "[") begin
        s = {s, "_"};
      end else if (path[i] != "]" && path[i] != "\\" && path[i] != " ") begin
        s = {s, path.substr(i, i)};
      end
    end
    return s;
  endfunction

  // Whether text contains part
  function automatic bit contains(input string text, input string part);
    if (part.len() == 0 || part.len() > text.len()) return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Whether text contains every part of parts, separated by /
  // A netlist renames the levels between the instance and the macro, so the
  // selector names the instance and the bank apart.
  function automatic bit contains_all(input string text, input string parts);
    int start;
    start = 0;
    for (int i = 0; i <= parts.len(); i++) begin
      if (i == parts.len() || parts[i] == "/") begin
        if (!contains(text, parts.substr(start, i - 1))) return 1'b0;
        start = i + 1;
      end
    end
    return 1'b1;
  endfunction

  // Plant the fault
  string fault_part;
  string fault_name;
  int    fault_addr_arg;
  int    fault_value_arg;

  initial begin
    fault_name = inst_name($sformatf("%m"));
    if ($value$plusargs("ram_fault=%s", fault_part) && contains_all(fault_name, fault_part)) begin
      fault_addr_arg = -1;
      fault_bit = -1;
      fault_value_arg = -1;
      void'($value$plusargs("ram_fault_addr=%d", fault_addr_arg));
      void'($value$plusargs("ram_fault_bit=%d", fault_bit));
      void'($value$plusargs("ram_fault_value=%d", fault_value_arg));
      if (fault_addr_arg < 0 || fault_addr_arg > 127 || fault_bit < 0 || fault_bit > 63
          || fault_value_arg < 0 || fault_value_arg > 1) begin
        $error("fakeram7_128x64: %s: fault needs +ram_fault_addr (0-127), +ram_fault_bit (0-63) and +ram_fault_value (0-1)",
               fault_name);
      end else begin
        fault_on = 1'b1;
        fault_addr = 7'(fault_addr_arg);
        fault_value = fault_value_arg[0];
        $display("fakeram7_128x64: %s: address %0d bit %0d stuck at %0d",
                 fault_name, fault_addr_arg, fault_bit, fault_value_arg);
      end
    end
  end

  // Stored word as read
  function automatic logic [63:0] read_word(input logic [6:0] addr);
    logic [63:0] word;
    word = mem[addr];
    if (fault_on && addr == fault_addr) begin
      word[fault_bit] = fault_value;
    end
    return word;
  endfunction

  // Read or write, one access per cycle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= read_word(addr_in);
      end
    end
  end

  // Known controls while enabled
  always_ff @(posedge clk) begin
    if (ce_in) begin
      assert (!$isunknown(we_in) && !$isunknown(addr_in))
        else $error("fakeram7_128x64: unknown control with ce_in high");
    end
  end

endmodule
