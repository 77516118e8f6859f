// Dose deposit and write-back words
// The deposit loads the window cells of each row; the merge loads the cells
// outside the window and the word times (specification, section Shared
// words, rule 3).
module pole_deposit
  import hce_pkg::*;
  import pole_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 check_en,

  // Wrapped dose, and the shot marker of edge 19. The dose input cells
  // load only at edge 19 of a shot and hold the dose for its four rows.
  input  logic                                 dose_valid,
  input  logic [DOSE_W-1:0]                    dose_value,
  input  logic                                 dose_mark,

  // Weights of one window row, lane m for the window column at slots m
  // and m + 4 (pole_weights)
  input  logic                                 weight_valid,
  input  logic [1:0]                           weight_pos,
  input  logic [LANES-1:0][AMP_W-1:0]          weight,

  // Decayed rows, delayed to the deposit
  input  logic                                 row_valid,
  input  logic [1:0]                           row_pos,
  input  logic [ROW_CELLS-1:0][CELL_W-1:0]     row_cells,

  // Merge: outside cells and word times
  input  logic [BANKS-1:0][WORD_CELLS-1:0]             merge_cell_en,
  input  logic [BANKS-1:0][WORD_CELLS-1:0][CELL_W-1:0] merge_cell,
  input  logic [BANKS-1:0]                             merge_time_en,
  input  logic [BANKS-1:0][TIME_W-1:0]                 merge_time,

  // Shot context
  input  logic [2:0]                           cx_slot,
  input  logic [1:0]                           cy_bank,

  // Subfield clear
  input  logic                                 clear_start,
  input  logic [TIME_W-1:0]                    clear_time,

  // Write-back words
  output logic [BANKS-1:0][WORD_W-1:0]         write_data
);

  localparam int PROD_W = DOSE_W + AMP_W;
  localparam int DOSE_PARTS = 4;
  localparam int ADD_W = CELL_W + AMP_W;

  // Rounding drops the low product bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][PROD_W-1:0]      product;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                              mult_valid_q;
  logic [1:0]                        mult_pos_q;
  logic                              inc_valid_q;
  logic [1:0]                        inc_pos_q;
  logic [LANES-1:0][AMP_W-1:0]       inc_q;
  logic [1:0]                        pair;
  logic [ROW_CELLS-1:0]              in_window;
  logic [ROW_CELLS-1:0][CELL_W-1:0]  new_cells;
  logic [BANKS-1:0][WORD_CELLS-1:0]  window_en;

  // The top drives the dose exactly at the edge this pipeline counts
  always_ff @(posedge clk) begin
    if (check_en) begin
      assert (dose_valid == dose_mark)
        else $error("pole_deposit: dose_valid %b where the pipeline expects %b", dose_valid, dose_mark);
    end
  end

  // Deposit multipliers, inc = rnd(dose * wt, 16)
  for (genvar j = 0; j < LANES; j++) begin : gen_mult
    pole_mult #(
      .A_W(DOSE_W),
      .B_W(AMP_W),
      .PARTS(DOSE_PARTS),
      .ROUND_SHIFT(INC_SHIFT)
    ) u_mult (
      .clk(clk),
      .en(weight_valid),
      .a(dose_value),
      .b(weight[j]),
      .product(product[j])
    );
  end

  // Increment stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mult_valid_q <= 1'b0;
      inc_valid_q <= 1'b0;
    end else begin
      mult_valid_q <= weight_valid;
      inc_valid_q <= mult_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    mult_pos_q <= weight_pos;
    inc_pos_q <= mult_pos_q;
    // The increments load only with a valid row (an inferred clock gate)
    if (mult_valid_q) begin
      for (int j = 0; j < LANES; j++) begin
        inc_q[j] <= product[j][INC_SHIFT+AMP_W-1:INC_SHIFT];
      end
    end
  end

  // Add and saturate, window column j at slot (cx - 1 + j) mod 8. The
  // weights come in lane order, so slot s takes lane s mod 4 (the window's
  // four columns hold four consecutive slots, one of each residue).
  always_comb begin
    pair = cy_bank + window_row(inc_pos_q) - 2'd1;
    for (int s = 0; s < ROW_CELLS; s++) begin
      logic [2:0] column;
      logic [ADD_W-1:0] sum;

      column = 3'(s) - cx_slot + 3'd1;
      in_window[s] = column < 3'(LANES);
      sum = ADD_W'(row_cells[s]) + ADD_W'(inc_q[s % LANES]);
      if (sum > ADD_W'(CELL_MAX)) begin
        new_cells[s] = CELL_W'(CELL_MAX);
      end else begin
        new_cells[s] = sum[CELL_W-1:0];
      end
    end
  end

  // Window cells of the row's bank pair
  always_comb begin
    window_en = '0;
    for (int s = 0; s < ROW_CELLS; s++) begin
      window_en[{pair, s[2]}][s[1:0]] = inc_valid_q && in_window[s];
    end
  end

  // Write-back words: window cells from the deposit, outside cells and word
  // times from the merge, every word from the subfield clear
  always_ff @(posedge clk) begin
    if (clear_start) begin
      for (int b = 0; b < BANKS; b++) begin
        write_data[b] <= {clear_time, {(WORD_W - TIME_W){1'b0}}};
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int c = 0; c < WORD_CELLS; c++) begin
          if (window_en[b][c]) begin
            write_data[b][c * CELL_W +: CELL_W] <= new_cells[{b[0], 2'(c)}];
          end else if (merge_cell_en[b][c]) begin
            write_data[b][c * CELL_W +: CELL_W] <= merge_cell[b][c];
          end
        end
        if (merge_time_en[b]) begin
          write_data[b][WORD_W-1:WORD_W-TIME_W] <= merge_time[b];
        end
      end
    end
  end

  // The deposit and the merge load different cells
  always_ff @(posedge clk) begin
    if (check_en) begin
      assert ((window_en & merge_cell_en) == '0)
        else $error("pole_deposit: deposit and merge load one cell, deposit %b merge %b", window_en, merge_cell_en);
    end
  end

  // The delayed row belongs to the increment row
  always_ff @(posedge clk) begin
    if (check_en && inc_valid_q) begin
      assert (row_valid && (row_pos == inc_pos_q))
        else $error("pole_deposit: decayed row %0d does not match increment row %0d", row_pos, inc_pos_q);
    end
  end

endmodule
