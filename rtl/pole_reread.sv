// Reread of a shot's words for the write-back merge
// Reads: the reread context (edges 18 to 21), the write that pole_mem loads
// at edge 21, the write-back words and the macros' read data. Writes: the
// reread requests to pole_mem and the reread words, with the edge-22 write
// bypassed into them (specification, section Write-back merge in the
// partition).
//
// Edges count from the edge at which the top's issue register drives the
// partition (edge 0):
//   19  addresses of row positions 0 and 1 (window rows 1 and 2) loaded
//   20  macros reread them; addresses of row positions 2 and 3 loaded
//   21  row positions 0 and 1 registered; macros reread row positions 2, 3;
//       the write of the shot one slot earlier loaded, and the banks where
//       it writes one of this shot's words flagged
//   22  row positions 2 and 3 registered, with that write's data where
//       flagged; the merge's index stage takes row positions 0 and 1, with
//       that write's data where flagged
//   23  the merge's index stage takes row positions 2 and 3
module pole_reread
  import hce_pkg::*;
  import pole_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                check_en,

  // Shot markers of edges 18 to 21
  input  logic                                load_early,
  input  logic                                load_late,
  input  logic                                capture_early,
  input  logic                                capture_late,

  // Reread context, edges 18 to 21
  input  logic [CELL_IDX_W-1:0]               cx,
  input  logic [CELL_IDX_W-1:0]               cy,

  // The write that pole_mem loads at the next edge
  input  logic                                write_load,
  input  logic [BANKS-1:0]                    write_en,
  input  logic [BANKS-1:0][BANK_ADDR_W-1:0]   write_addr,

  // Write-back words and macro read data
  input  logic [BANKS-1:0][WORD_W-1:0]        write_data,
  input  logic [BANKS-1:0][WORD_W-1:0]        bank_rd,

  // Reread requests
  output logic                                reread_load,
  output logic [BANKS-1:0]                    reread_en,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0]   reread_addr,

  // Reread words, with the edge-22 write bypassed into them
  output logic [BANKS-1:0]                    bypass_hit,
  output logic [BANKS-1:0][WORD_W-1:0]        reread_word
);

  // The reread edges fall on the slot phases that the read and the write
  // leave free, so no bank takes two accesses in a cycle
  if (SLOT != 4
      || ISSUE_TO_READ % SLOT != 3
      || ISSUE_TO_WRITE % SLOT != 2
      || ISSUE_TO_REREAD % SLOT != 0) begin : g_phase_error
    $error("pole_reread: read, write and reread edges do not take distinct slot phases");
  end

  logic [BANKS-1:0] touched;
  logic [BANKS-1:0] early;
  logic [BANKS-1:0] late_q;
  logic [BANKS-1:0] hit_q;
  logic [BANKS-1:0][WORD_W-1:0] reread_q;

  // Words of the shot: the same as its read and its write
  pole_addr u_addr (
    .cx(cx),
    .cy(cy),
    .bank_en(touched),
    .bank_addr(reread_addr)
  );

  assign early = early_banks(cy[1:0]);
  assign reread_load = load_early | load_late;

  always_comb begin
    reread_en = '0;
    if (load_early) begin
      reread_en = touched & early;
    end else if (load_late) begin
      reread_en = touched & ~early;
    end
  end

  // Banks of row positions 2 and 3, for their capture at edge 22
  always_ff @(posedge clk) begin
    if (capture_early) begin
      late_q <= ~early;
    end
  end

  // Flag the banks where the write at edge 22 meets one of the shot's words
  // pole_mem loads that write at edge 21 from write_load, so it is the
  // write of the shot issued one slot before this one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        hit_q[b] <= capture_early && write_load && write_en[b] && touched[b]
                 && write_addr[b] == reread_addr[b];
      end
    end
  end

  assign bypass_hit = hit_q;

  // Reread data register: row positions 0 and 1 at edge 21, row positions
  // 2 and 3 at edge 22 with the bypass
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (capture_early && early[b]) begin
        reread_q[b] <= bank_rd[b];
      end else if (capture_late && late_q[b]) begin
        reread_q[b] <= hit_q[b] ? write_data[b] : bank_rd[b];
      end
    end
  end

  // Reread words for the index stage: row positions 0 and 1 take the
  // bypass at edge 22; the flags are clear at edge 23
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      reread_word[b] = hit_q[b] ? write_data[b] : reread_q[b];
    end
  end

  // The bypass fires only in the cycle before the shot's edge 22, for the
  // shot issued one slot earlier, whose write loaded at edge 21
  always_ff @(posedge clk) begin
    if (check_en && hit_q != '0) begin
      assert (capture_late && $past(write_load))
        else $error("pole_reread: bypass %b outside the cycle before edge 22 of a shot", hit_q);
    end
  end

endmodule
