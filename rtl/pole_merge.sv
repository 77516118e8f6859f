// Merge decay of the cells outside the window
// Reads: the reread words, the shot time and position, the decay table and
// shift. Writes: the merged cells and word times into the write-back words,
// with per-cell load enables (specification, sections Shared words, rule 3,
// and Write-back merge in the partition).
//
// Two row units take two window rows a cycle. Edges count from the edge at
// which the top's issue register drives the partition (edge 0):
//   22  index stage, row positions 0 and 1 (window rows 1 and 2): elapsed
//       time, index and table entry of each reread word; the new word times
//       go into the write-back words
//   23  index stage, row positions 2 and 3 (window rows 0 and 3), with their
//       word times; multiply, first stage (the whole product), row
//       positions 0 and 1
//   24  outside cells of row positions 0 and 1 decayed into the write-back
//       words; multiply, first stage, row positions 2 and 3
//   25  outside cells of row positions 2 and 3 decayed into the write-back
//       words
// The word times load at the index stage, not with the cells: the shot one
// slot earlier writes at edge 22 what the registers held before that edge,
// and the next shot loads its first times at edge 26, the edge of this
// shot's write, so the early load meets no other shot and saves two stages
// of time registers.
// A row has at most four cells outside the window, one per cell position of
// a word; lane i of a unit decays cell i of the left or of the right word.
module pole_merge
  import hce_pkg::*;
  import pole_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          check_en,

  // Shot markers of edges 21 to 24
  input  logic                                          index_early,
  input  logic                                          index_late,
  input  logic                                          decay_early,
  input  logic                                          decay_late,

  // Shot context: time for edges 21 to 24, position for edges 22 to 25
  input  logic [TIME_W-1:0]                             shot_t,
  input  logic [CELL_IDX_W-1:0]                         cx,
  input  logic [1:0]                                    cy_bank,

  // Reread words, with the edge-22 write bypassed into them
  input  logic [BANKS-1:0][WORD_W-1:0]                  reread_word,

  // Tables
  input  logic [DECAY_ENTRIES-1:0][DECAY_W-1:0]         decay_table,
  input  logic [SHIFT_W-1:0]                            shift,

  // Write-back loads: outside cells and word times
  output logic [BANKS-1:0][WORD_CELLS-1:0]              cell_en,
  output logic [BANKS-1:0][WORD_CELLS-1:0][CELL_W-1:0]  cell_value,
  output logic [BANKS-1:0]                              time_en,
  output logic [BANKS-1:0][TIME_W-1:0]                  time_value
);

  localparam int UNITS = 2;
  localparam int PROD_W = CELL_W + DECAY_W;
  // One part: the first stage registers the whole 25-bit product, the
  // second adds the rounding constant and saturates. That takes 26 fewer
  // registers a multiplier than pole_decay's three parts, and synthesis
  // meets the clock with it.
  localparam int DECAY_PARTS = 1;

  lanes_t lanes;
  logic [TIME_W-1:0] step_mask;

  logic [UNITS-1:0][1:0]                              index_pair;
  logic [UNITS-1:0][1:0]                              decay_pair;
  logic [UNITS-1:0][1:0][TIME_W-1:0]                  new_time;
  logic [UNITS-1:0][1:0][DECAY_IDX_W-1:0]             index;
  logic [UNITS-1:0][WORD_CELLS-1:0][CELL_W-1:0]       lane_cell;

  logic                                               index_q;
  logic [UNITS-1:0][1:0][DECAY_W-1:0]                 factor_q;
  logic [UNITS-1:0][WORD_CELLS-1:0][CELL_W-1:0]       cell_q;
  logic [UNITS-1:0][WORD_CELLS-1:0][PROD_W-1:0]       product;
  logic [UNITS-1:0][WORD_CELLS-1:0][CELL_W-1:0]       decayed;

  // Outside lanes of every row of the shot
  assign lanes = outside_lanes(cx);
  assign step_mask = {TIME_W{1'b1}} << shift;

  // Bank pairs of the row in each unit: unit u takes row position u at
  // the early edges and row position u + 2 at the late ones
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      index_pair[u] = row_pair(cy_bank, index_late ? 2'(u + 2) : 2'(u));
      decay_pair[u] = row_pair(cy_bank, decay_late ? 2'(u + 2) : 2'(u));
    end
  end

  // Index stage: Decay steps 1 and 2 for the shot time and each reread
  // word's time, as pole_decay forms them
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      for (int w = 0; w < 2; w++) begin
        logic [TIME_W-1:0] word_time;
        logic [TIME_W-1:0] elapsed;
        logic [TIME_W-1:0] steps;
        word_time = reread_word[{index_pair[u], w[0]}][WORD_W-1:WORD_W-TIME_W];
        elapsed = shot_t - word_time;
        steps = elapsed >> shift;
        if (steps >= TIME_W'(DECAY_LAST)) begin
          index[u][w] = DECAY_IDX_W'(DECAY_LAST);
          new_time[u][w] = shot_t;
        end else begin
          index[u][w] = steps[DECAY_IDX_W-1:0];
          new_time[u][w] = word_time + (elapsed & step_mask);
        end
      end
      for (int i = 0; i < WORD_CELLS; i++) begin
        lane_cell[u][i] = reread_word[{index_pair[u], lanes.odd[i]}][i * CELL_W +: CELL_W];
      end
    end
  end

  // The index stage's registers load only at the index edges, and the
  // multipliers only one edge later (inferred clock gates); the decay
  // edges read them only then
  always_ff @(posedge clk) begin
    index_q <= index_early || index_late;
    if (index_early || index_late) begin
      for (int u = 0; u < UNITS; u++) begin
        for (int w = 0; w < 2; w++) begin
          factor_q[u][w] <= decay_table[index[u][w]];
        end
        cell_q[u] <= lane_cell[u];
      end
    end
  end

  // Decay multipliers, first stage at edges 23 and 24
  for (genvar u = 0; u < UNITS; u++) begin : gen_unit
    for (genvar i = 0; i < WORD_CELLS; i++) begin : gen_lane
      pole_mult #(
        .A_W(CELL_W),
        .B_W(DECAY_W),
        .PARTS(DECAY_PARTS),
        .ROUND_SHIFT(DECAY_SHIFT)
      ) u_mult (
        .clk(clk),
        .en(index_q),
        .a(cell_q[u][i]),
        .b(factor_q[u][lanes.odd[i]]),
        .product(product[u][i])
      );
    end
  end

  // Round and saturate
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      for (int i = 0; i < WORD_CELLS; i++) begin
        if (product[u][i][PROD_W-1:DECAY_SHIFT] > (PROD_W - DECAY_SHIFT)'(CELL_MAX)) begin
          decayed[u][i] = CELL_W'(CELL_MAX);
        end else begin
          decayed[u][i] = product[u][i][DECAY_SHIFT+CELL_W-1:DECAY_SHIFT];
        end
      end
    end
  end

  // Write-back loads: word times at edges 22 and 23, outside cells at
  // edges 24 and 25, into the banks of each unit's row
  always_comb begin
    cell_en = '0;
    cell_value = '0;
    time_en = '0;
    time_value = '0;
    for (int u = 0; u < UNITS; u++) begin
      for (int w = 0; w < 2; w++) begin
        time_en[{index_pair[u], w[0]}] = index_early || index_late;
        time_value[{index_pair[u], w[0]}] = new_time[u][w];
      end
      for (int i = 0; i < WORD_CELLS; i++) begin
        cell_en[{decay_pair[u], lanes.odd[i]}][i] = (decay_early || decay_late) && lanes.valid[i];
        cell_value[{decay_pair[u], lanes.odd[i]}][i] = decayed[u][i];
      end
    end
  end

  // Lanes and window cover each touched word once: every cell of the left
  // and the right word is a window cell or an outside lane, never both
  always_ff @(posedge clk) begin
    if (check_en && (index_early || decay_late)) begin
      for (int side = 0; side < 2; side++) begin
        logic [WORD_IDX_W-1:0] w;
        logic [WORD_CELLS-1:0] outside;
        logic [WORD_CELLS-1:0] window;
        w = (side == 0) ? left_word(cx) : right_word(cx);
        window = window_cells(cx, w);
        for (int i = 0; i < WORD_CELLS; i++) begin
          outside[i] = lanes.valid[i] && lanes.odd[i] == w[0];
        end
        assert ((outside & window) == '0 && (outside | window) == '1)
          else $error("pole_merge: cx %0d word %0d: window cells %b, outside lanes %b", cx, w, window, outside);
      end
    end
  end

endmodule
