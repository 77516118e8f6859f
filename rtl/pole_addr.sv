// Window bank decoder
module pole_addr
  import hce_pkg::*;
  import pole_pkg::*;
(
  input  logic [CELL_IDX_W-1:0]                  cx,
  input  logic [CELL_IDX_W-1:0]                  cy,
  output logic [BANKS-1:0]                       bank_en,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0]      bank_addr
);

  localparam int ROW_EXT_W = CELL_IDX_W + 2;
  localparam int WORD_W_IDX = CELL_IDX_W - 2;
  localparam logic [CELL_IDX_W-1:0] LAST = CELL_IDX_W'(GRID - 1);

  // The low column bits select a cell, not a word
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CELL_IDX_W-1:0] col_lo;
  logic [CELL_IDX_W:0] col_hi;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WORD_W_IDX-1:0] word_lo;
  logic [WORD_W_IDX-1:0] word_hi;
  logic [1:0][WORD_W_IDX-1:0] parity_word;
  logic [1:0] parity_touched;

  // Touched word range, clipped to the grid
  always_comb begin
    col_lo = (cx == '0) ? '0 : cx - 1'b1;
    col_hi = {1'b0, cx} + (CELL_IDX_W + 1)'(2);
    if (col_hi > (CELL_IDX_W + 1)'(LAST)) begin
      col_hi = (CELL_IDX_W + 1)'(LAST);
    end
    word_lo = col_lo[CELL_IDX_W-1:2];
    word_hi = col_hi[CELL_IDX_W-1:2];
  end

  // Even and odd word of the range
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      parity_touched[p] = (word_lo[0] == p[0]) || (word_hi[0] == p[0]);
      parity_word[p] = (word_lo[0] == p[0]) ? word_lo : word_hi;
    end
  end

  // Row of each bank pair
  always_comb begin
    for (int pair = 0; pair < BANKS / 2; pair++) begin
      logic [1:0] win_row;
      logic [ROW_EXT_W-1:0] row;
      logic row_in_grid;

      win_row = 2'(pair) + 2'd1 - cy[1:0];
      row = ROW_EXT_W'(cy) + ROW_EXT_W'(win_row) - ROW_EXT_W'(1);
      row_in_grid = (row < ROW_EXT_W'(GRID));

      for (int p = 0; p < 2; p++) begin
        bank_en[2 * pair + p] = row_in_grid && parity_touched[p];
        bank_addr[2 * pair + p] = {row[CELL_IDX_W-1:2], parity_word[p][WORD_W_IDX-1:1]};
      end
    end
  end

endmodule
