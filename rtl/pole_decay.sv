// Word decay
module pole_decay
  import hce_pkg::*;
  import pole_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // Read words, registered at edge 4
  input  logic [BANKS-1:0][WORD_W-1:0]              read_data,

  // Row stream and shot context
  input  logic                                      row_valid,
  input  logic [1:0]                                row_pos,
  input  logic [TIME_W-1:0]                         shot_t,
  input  logic [1:0]                                 cy_bank,

  // Tables
  input  logic [DECAY_ENTRIES-1:0][DECAY_W-1:0]     decay_table,
  input  logic [SHIFT_W-1:0]                        shift,

  // Decayed row, even word cells 0 to 3 then odd word cells 0 to 3
  output logic                                      out_valid,
  output logic [1:0]                                out_pos,
  output logic [ROW_CELLS-1:0][CELL_W-1:0]          out_cells,
  output logic [1:0][TIME_W-1:0]                    out_time
);

  localparam int PROD_W = CELL_W + DECAY_W;
  localparam int DECAY_PARTS = 3;

  logic [1:0]                         pair;
  logic [1:0][WORD_W-1:0]             word;
  logic [1:0][TIME_W-1:0]             elapsed;
  logic [1:0][TIME_W-1:0]             steps;
  logic [1:0][DECAY_IDX_W-1:0]        index;
  logic [1:0][TIME_W-1:0]             new_time;
  logic [TIME_W-1:0]                  step_mask;

  logic                               index_valid_q;
  logic [1:0]                         index_pos_q;
  logic [ROW_CELLS-1:0][CELL_W-1:0]   index_cells_q;
  logic [1:0][DECAY_W-1:0]            index_factor_q;
  logic [1:0][TIME_W-1:0]             index_time_q;

  logic                               mult_valid_q;
  logic [1:0]                         mult_pos_q;
  logic [1:0][TIME_W-1:0]             mult_time_q;
  logic [ROW_CELLS-1:0][PROD_W-1:0]   product;

  // Row bank pair
  always_comb begin
    pair = cy_bank + window_row(row_pos) - 2'd1;
    word[0] = read_data[{pair, 1'b0}];
    word[1] = read_data[{pair, 1'b1}];
  end

  // Elapsed time, table index and advanced time
  // The time advances by index << shift, so the remainder carries to the next touch.
  assign step_mask = {TIME_W{1'b1}} << shift;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      elapsed[w] = shot_t - word[w][WORD_W-1:WORD_W-TIME_W];
      steps[w] = elapsed[w] >> shift;
      if (steps[w] >= TIME_W'(DECAY_LAST)) begin
        index[w] = DECAY_IDX_W'(DECAY_LAST);
        new_time[w] = shot_t;
      end else begin
        index[w] = steps[w][DECAY_IDX_W-1:0];
        new_time[w] = word[w][WORD_W-1:WORD_W-TIME_W] + (elapsed[w] & step_mask);
      end
    end
  end

  // Row stream valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid_q <= 1'b0;
      mult_valid_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      index_valid_q <= row_valid;
      mult_valid_q <= index_valid_q;
      out_valid <= mult_valid_q;
    end
  end

  // Index stage, edge R+2
  // Data stages load only with a valid row (inferred clock gates): the
  // row's consumers read them only with out_valid.
  always_ff @(posedge clk) begin
    index_pos_q <= row_pos;
    if (row_valid) begin
      for (int w = 0; w < 2; w++) begin
        for (int c = 0; c < LANES; c++) begin
          index_cells_q[w * LANES + c] <= word[w][c * CELL_W +: CELL_W];
        end
        index_factor_q[w] <= decay_table[index[w]];
        index_time_q[w] <= new_time[w];
      end
    end
  end

  // Decay multipliers, first stage at edge R+3
  for (genvar c = 0; c < ROW_CELLS; c++) begin : gen_mult
    pole_mult #(
      .A_W(CELL_W),
      .B_W(DECAY_W),
      .PARTS(DECAY_PARTS),
      .ROUND_SHIFT(DECAY_SHIFT)
    ) u_mult (
      .clk(clk),
      .en(index_valid_q),
      .a(index_cells_q[c]),
      .b(index_factor_q[c / LANES]),
      .product(product[c])
    );
  end

  always_ff @(posedge clk) begin
    mult_pos_q <= index_pos_q;
    if (index_valid_q) begin
      mult_time_q <= index_time_q;
    end
  end

  // Round and saturate, edge R+4
  always_ff @(posedge clk) begin
    out_pos <= mult_pos_q;
    if (mult_valid_q) begin
      out_time <= mult_time_q;
      for (int c = 0; c < ROW_CELLS; c++) begin
        if (product[c][PROD_W-1:DECAY_SHIFT] > (PROD_W - DECAY_SHIFT)'(CELL_MAX)) begin
          out_cells[c] <= CELL_W'(CELL_MAX);
        end else begin
          out_cells[c] <= product[c][DECAY_SHIFT+CELL_W-1:DECAY_SHIFT];
        end
      end
    end
  end

endmodule
