// Pole partition constants
package pole_pkg;

  import hce_pkg::*;

  // Window geometry
  localparam int CELL_IDX_W = $clog2(GRID);
  localparam int ROW_CELLS = 2 * LANES;

  // Sub-cell offsets and table phases
  localparam int FRAC_W = COORD_W - CELL_IDX_W;
  localparam int FRAC_ONE = 1 << FRAC_W;
  localparam int PHASE_W = $clog2(GAUSS_PHASES);
  localparam int DECAY_IDX_W = $clog2(DECAY_ENTRIES);
  localparam int GAUSS_ENTRIES = GAUSS_PHASES * 4;
  localparam int GAUSS_IDX_W = $clog2(GAUSS_ENTRIES);
  localparam int DECAY_LAST = DECAY_ENTRIES - 1;

  // Last shot marker: the write registers load at edge ISSUE_TO_WRITE - 1
  localparam int LAST_MARK = ISSUE_TO_WRITE - 2;

  // Rounding shifts of the specification's arithmetic
  localparam int DECAY_SHIFT = 12;
  localparam int HEAT_SHIFT = 12;
  localparam int WEIGHT_SHIFT = 12;
  localparam int INC_SHIFT = 16;

  // Window row processed at each row position: rows 1, 2, 0, 3
  function automatic logic [1:0] window_row(input logic [1:0] pos);
    case (pos)
      2'd0: window_row = 2'd1;
      2'd1: window_row = 2'd2;
      2'd2: window_row = 2'd0;
      default: window_row = 2'd3;
    endcase
  endfunction

  // Bank pair of a row position: pair p holds grid rows r with r mod 4 = p
  function automatic logic [1:0] row_pair(input logic [1:0] cy_bank, input logic [1:0] pos);
    row_pair = cy_bank + window_row(pos) - 2'd1;
  endfunction

  // Banks of row positions 0 and 1 (window rows 1 and 2), which the merge
  // rereads one edge before those of row positions 2 and 3
  function automatic logic [BANKS-1:0] early_banks(input logic [1:0] cy_bank);
    for (int pos = 0; pos < 4; pos++) begin
      logic [1:0] pair;
      pair = row_pair(cy_bank, 2'(pos));
      early_banks[{pair, 1'b0}] = pos < 2;
      early_banks[{pair, 1'b1}] = pos < 2;
    end
  endfunction

  // Touched words of a window row: left word holds column cx-1, right word
  // column cx+2, each clipped to the grid (specification, section Memory
  // word and banks)
  localparam int WORD_IDX_W = CELL_IDX_W - 2;
  localparam int WORD_CELLS = 4;

  function automatic logic [WORD_IDX_W-1:0] left_word(input logic [CELL_IDX_W-1:0] cx);
    // The two low bits select the cell within the word
    /* verilator lint_off UNUSEDSIGNAL */
    logic [CELL_IDX_W-1:0] col;
    /* verilator lint_on UNUSEDSIGNAL */
    col = (cx == '0) ? '0 : cx - 1'b1;
    left_word = col[CELL_IDX_W-1:2];
  endfunction

  function automatic logic [WORD_IDX_W-1:0] right_word(input logic [CELL_IDX_W-1:0] cx);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [CELL_IDX_W:0] col;
    /* verilator lint_on UNUSEDSIGNAL */
    col = {1'b0, cx} + (CELL_IDX_W + 1)'(2);
    if (col > (CELL_IDX_W + 1)'(GRID - 1)) begin
      col = (CELL_IDX_W + 1)'(GRID - 1);
    end
    right_word = col[CELL_IDX_W-1:2];
  endfunction

  // Outside-cell lanes of a window row (specification, section Shared
  // words, rule 3b): lane i takes cell i of the left word where that cell
  // lies left of the window, else cell i of the right word where that cell
  // lies right of it, else nothing. Valid lanes with the bank of their word.
  typedef struct packed {
    logic [WORD_CELLS-1:0] valid;
    logic [WORD_CELLS-1:0] odd;
  } lanes_t;

  function automatic lanes_t outside_lanes(input logic [CELL_IDX_W-1:0] cx);
    logic [WORD_IDX_W-1:0] lw;
    logic [WORD_IDX_W-1:0] rw;
    lw = left_word(cx);
    rw = right_word(cx);
    for (int i = 0; i < WORD_CELLS; i++) begin
      logic [CELL_IDX_W+1:0] left_col;
      logic [CELL_IDX_W+1:0] right_col;
      logic left_out;
      logic right_out;
      // Left of the window: column + 1 < cx; right of it: column > cx + 2
      left_col = {2'b00, lw, 2'(i)};
      right_col = {2'b00, rw, 2'(i)};
      left_out = left_col + (CELL_IDX_W + 2)'(1) < (CELL_IDX_W + 2)'(cx);
      right_out = right_col > (CELL_IDX_W + 2)'(cx) + (CELL_IDX_W + 2)'(2);
      outside_lanes.valid[i] = left_out || right_out;
      outside_lanes.odd[i] = left_out ? lw[0] : rw[0];
    end
  endfunction

  // Cells of word w that lie in the window of column cx
  function automatic logic [WORD_CELLS-1:0] window_cells(input logic [CELL_IDX_W-1:0] cx,
                                                       input logic [WORD_IDX_W-1:0] w);
    for (int c = 0; c < WORD_CELLS; c++) begin
      logic [CELL_IDX_W+1:0] col;
      col = {2'b00, w, 2'(c)};
      window_cells[c] = col + (CELL_IDX_W + 2)'(1) >= (CELL_IDX_W + 2)'(cx)
                     && col <= (CELL_IDX_W + 2)'(cx) + (CELL_IDX_W + 2)'(2);
    end
  endfunction

endpackage
