// Heat map banks
module pole_mem
  import hce_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                check_en,
  input  logic                                test_mode,

  // Shot read, registered at edge 2
  input  logic                                read_load,
  input  logic [BANKS-1:0]                    read_en,
  input  logic [BANKS-1:0][BANK_ADDR_W-1:0]   read_addr,

  // Shot write, registered at edge 25
  input  logic                                write_load,
  input  logic [BANKS-1:0]                    write_en,
  input  logic [BANKS-1:0][BANK_ADDR_W-1:0]   write_addr,
  input  logic [BANKS-1:0][WORD_W-1:0]        write_data,

  // Subfield clear
  input  logic                                clear_req,
  input  logic [BANK_ADDR_W-1:0]              clear_addr,

  // Read data, registered at edge 4
  input  logic                                capture,
  output logic [BANKS-1:0][WORD_W-1:0]        read_data,

  // BIST
  input  logic                                bist_en,
  input  logic                                bist_we,
  input  logic                                bist_re,
  input  logic                                bist_clr,
  input  logic [BANK_ADDR_W-1:0]              bist_addr,
  input  logic [BIST_BG_W-1:0]                bist_bg,
  input  logic                                bist_inv,
  output logic [BANKS-1:0]                    bist_fail
);

  logic [BANKS-1:0]                  read_req_q;
  logic [BANKS-1:0]                  write_req_q;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] addr_q;
  logic [BANKS-1:0][WORD_W-1:0]      rd;

  // Bank requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_req_q <= '0;
      write_req_q <= '0;
    end else begin
      read_req_q <= read_load ? read_en : '0;
      write_req_q <= (write_load ? write_en : '0) | {BANKS{clear_req}};
    end
  end

  // Bank addresses
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (read_load) begin
        addr_q[b] <= read_addr[b];
      end else if (write_load) begin
        addr_q[b] <= write_addr[b];
      end else if (clear_req) begin
        addr_q[b] <= clear_addr;
      end
    end
  end

  // A single-port bank takes one access per cycle (design review, DR-1)
  always_ff @(posedge clk) begin
    if (check_en) begin
      assert ((read_req_q & write_req_q) == '0)
        else $error("pole_mem: bank read and write in one cycle, read %b write %b", read_req_q, write_req_q);
    end
  end

  // Banks with collars
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    pole_collar u_collar (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .func_ce(read_req_q[b] | write_req_q[b]),
      .func_we(write_req_q[b]),
      .func_addr(addr_q[b]),
      .func_wd(write_data[b]),
      .rd(rd[b]),
      .bist_en(bist_en),
      .bist_we(bist_we),
      .bist_re(bist_re),
      .bist_clr(bist_clr),
      .bist_addr(bist_addr),
      .bist_bg(bist_bg),
      .bist_inv(bist_inv),
      .fail(bist_fail[b])
    );
  end

  // Read data register
  always_ff @(posedge clk) begin
    if (capture) begin
      read_data <= rd;
    end
  end

endmodule
