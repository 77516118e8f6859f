// Memory BIST collar
module pole_collar
  import hce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,

  // Functional access
  input  logic                    func_ce,
  input  logic                    func_we,
  input  logic [BANK_ADDR_W-1:0]  func_addr,
  input  logic [WORD_W-1:0]       func_wd,
  output logic [WORD_W-1:0]       rd,

  // BIST access
  input  logic                    bist_en,
  input  logic                    bist_we,
  input  logic                    bist_re,
  input  logic                    bist_clr,
  input  logic [BANK_ADDR_W-1:0]  bist_addr,
  input  logic [BIST_BG_W-1:0]    bist_bg,
  input  logic                    bist_inv,
  output logic                    fail
);

  logic                   ram_ce;
  logic                   ram_clk;
  logic                   ram_we;
  logic [BANK_ADDR_W-1:0] ram_addr;
  logic [WORD_W-1:0]      ram_wd;
  logic [WORD_W-1:0]      bist_word;
  logic [WORD_W-1:0]      expect_word;
  logic                   compare_q;
  logic [BIST_BG_W-1:0]   expect_bg_q;
  logic                   expect_inv_q;

  // Background word with optional inverse
  function automatic logic [WORD_W-1:0] background(input logic [BIST_BG_W-1:0] bg, input logic inv);
    logic [WORD_W-1:0] word;
    case (bg)
      3'd1: word = 64'h5555_5555_5555_5555;
      3'd2: word = 64'h3333_3333_3333_3333;
      3'd3: word = 64'h0F0F_0F0F_0F0F_0F0F;
      3'd4: word = 64'h00FF_00FF_00FF_00FF;
      3'd5: word = 64'h0000_FFFF_0000_FFFF;
      3'd6: word = 64'h0000_0000_FFFF_FFFF;
      default: word = '0;
    endcase
    background = word ^ {WORD_W{inv}};
  endfunction

  assign bist_word = background(bist_bg, bist_inv);

  // Macro port select
  // Scan shift must never write the macro, so test_mode blocks functional access.
  always_comb begin
    if (bist_en) begin
      ram_ce = bist_we | bist_re;
      ram_we = bist_we;
      ram_addr = bist_addr;
      ram_wd = bist_word;
    end else begin
      ram_ce = func_ce & ~test_mode;
      ram_we = func_we;
      ram_addr = func_addr;
      ram_wd = func_wd;
    end
  end

  // Memory clock gate
  // The macro draws its clock pin's energy on every edge, with or without
  // an access; the gate passes only the edges of cycles with ce_in high,
  // in which alone the macro reads or writes. The enable is the macro's
  // own chip enable, formed from registered requests and wrapped BIST
  // inputs. In scan shift the gate is transparent.
  hce_clkgate u_ram_gate (
    .clk(clk),
    .enable(ram_ce),
    .scan_en(scan_en),
    .gclk(ram_clk)
  );

  fakeram7_128x64 u_ram (
    .clk(ram_clk),
    .ce_in(ram_ce),
    .we_in(ram_we),
    .addr_in(ram_addr),
    .wd_in(ram_wd),
    .rd_out(rd)
  );

  // Expected word, one edge after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
    end else begin
      compare_q <= bist_en & bist_re & ~bist_we;
    end
  end

  always_ff @(posedge clk) begin
    expect_bg_q <= bist_bg;
    expect_inv_q <= bist_inv;
  end

  assign expect_word = background(expect_bg_q, expect_inv_q);

  // Sticky fail flag
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clr) begin
      fail <= 1'b0;
    end else if (compare_q && (rd != expect_word)) begin
      fail <= 1'b1;
    end
  end

endmodule
