// Heat map banks
module pole_mem
  import hce_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                check_en,
  input  logic                                test_mode,
  input  logic                                scan_en,

  // Shot read, registered at edge 2
  input  logic                                read_load,
  input  logic [BANKS-1:0]                    read_en,
  input  logic [BANKS-1:0][BANK_ADDR_W-1:0]   read_addr,

  // Shot write, registered at edge 25
  input  logic                                write_load,
  input  logic [BANKS-1:0]                    write_en,
  input  logic [BANKS-1:0][BANK_ADDR_W-1:0]   write_addr,
  input  logic [BANKS-1:0][WORD_W-1:0]        write_data,

  // Shot reread, registered at edges 19 and 20
  input  logic                                reread_load,
  input  logic [BANKS-1:0]                    reread_en,
  input  logic [BANKS-1:0][BANK_ADDR_W-1:0]   reread_addr,

  // Edge-22 bypass of the reread (checked only): the merge's flags, and the
  // cycle before edge 22 of a shot, whose write words pole_addr decodes
  input  logic                                bypass_check,
  input  logic [BANKS-1:0]                    bypass_hit,

  // Subfield clear
  input  logic                                clear_req,
  input  logic [BANK_ADDR_W-1:0]              clear_addr,

  // Read data, registered at edge 4
  input  logic                                capture,
  output logic [BANKS-1:0][WORD_W-1:0]        read_data,

  // Macro read data, for the reread data register
  output logic [BANKS-1:0][WORD_W-1:0]        bank_rd,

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
  logic [BANKS-1:0]                  reread_req_q;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] addr_q;
  logic [BANKS-1:0][WORD_W-1:0]      rd;

  // Bank requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_req_q <= '0;
      write_req_q <= '0;
      reread_req_q <= '0;
    end else begin
      read_req_q <= read_load ? read_en : '0;
      write_req_q <= (write_load ? write_en : '0) | {BANKS{clear_req}};
      reread_req_q <= reread_load ? reread_en : '0;
    end
  end

  // Bank addresses
  // The loads fall on distinct slot phases (read 2, write 1, reread 3 and
  // 0), so each access finds its own address one edge after its load.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (read_load) begin
        addr_q[b] <= read_addr[b];
      end else if (write_load) begin
        addr_q[b] <= write_addr[b];
      end else if (reread_load) begin
        addr_q[b] <= reread_addr[b];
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
      assert (((read_req_q | write_req_q) & reread_req_q) == '0)
        else $error("pole_mem: bank reread with another access in one cycle, read %b write %b reread %b",
                    read_req_q, write_req_q, reread_req_q);
      assert ($onehot0({read_load, write_load, reread_load, clear_req}))
        else $error("pole_mem: two address loads in one cycle, read %b write %b reread %b clear %b",
                    read_load, write_load, reread_load, clear_req);
    end
  end

  // The merge's bypass flags name exactly the banks that a shot's write
  // words share with the write of this cycle (specification, section
  // Write-back merge in the partition)
  always_ff @(posedge clk) begin
    if (check_en) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (bypass_hit[b] == (bypass_check && write_req_q[b] && write_en[b] && addr_q[b] == write_addr[b]))
          else $error("pole_mem: bank %0d bypass flag %b, but write %b at address %0d against word %0d (touched %b, check %b)",
                      b, bypass_hit[b], write_req_q[b], addr_q[b], write_addr[b], write_en[b], bypass_check);
      end
    end
  end

  // Banks with collars
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    pole_collar u_collar (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .func_ce(read_req_q[b] | write_req_q[b] | reread_req_q[b]),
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

  assign bank_rd = rd;

endmodule
