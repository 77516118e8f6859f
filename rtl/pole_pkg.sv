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

endpackage
