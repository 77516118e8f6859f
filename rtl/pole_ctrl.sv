// Shot pipeline control
module pole_ctrl
  import hce_pkg::*;
  import pole_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     check_en,

  // Wrapped issue
  input  logic                     iss_valid,
  input  logic                     iss_clear,
  input  logic [COORD_W-1:0]       iss_x,
  input  logic [COORD_W-1:0]       iss_y,
  input  logic [TIME_W-1:0]        iss_t,

  // Shot markers, bit e set after edge e of a shot
  output logic [LAST_MARK:1]       mark,

  // Decay context, edges 5 to 8
  output logic [TIME_W-1:0]        decay_t,
  output logic [1:0]               decay_cy_bank,

  // Interpolation context, edges 8 to 11
  output logic [COORD_W-1:0]       interp_x,
  output logic [COORD_W-1:0]       interp_y,

  // Weight context: row phase for the row table lookups at edges 15 to 18,
  // column phase and window column slot for the column table lookup at
  // edge 17
  output logic [PHASE_W-1:0]       weight_py,
  output logic [PHASE_W-1:0]       weight_px,
  output logic [2:0]               weight_cx_slot,

  // Dose input cell load, edge 19
  output logic                     dose_load,

  // Deposit and write context, edges 22 to 25
  output logic [CELL_IDX_W-1:0]    deposit_cx,
  output logic [CELL_IDX_W-1:0]    deposit_cy,

  // Reread context, edges 18 to 21
  output logic [CELL_IDX_W-1:0]    reread_cx,
  output logic [CELL_IDX_W-1:0]    reread_cy,

  // Merge decay context, edges 21 to 24
  output logic [TIME_W-1:0]        merge_t,

  // Row streams
  output logic                     decay_row_valid,
  output logic [1:0]               decay_row_pos,
  output logic                     weight_row_valid,
  output logic [1:0]               weight_row_pos,

  // Subfield clear
  output logic                     clear_start,
  output logic                     clear_req,
  output logic [BANK_ADDR_W-1:0]   clear_addr
);

  // First marker of each row stream
  localparam int DECAY_MARK = ISSUE_TO_READ + 1;
  // The weights' row stream starts with the row table lookup, four edges
  // ahead of the weights at edge ISSUE_TO_DOSE + 1
  localparam int WEIGHT_MARK = ISSUE_TO_DOSE - 4;

  logic [COORD_W-1:0]  ctx2_x;
  logic [COORD_W-1:0]  ctx2_y;
  logic [TIME_W-1:0]   ctx2_t;
  logic [COORD_W-1:0]  ctx4_x;
  logic [COORD_W-1:0]  ctx4_y;
  logic [CELL_IDX_W-1:0] ctx11_cx;
  logic [CELL_IDX_W-1:0] ctx11_cy;
  logic [PHASE_W-1:0]  ctx11_px;
  logic [PHASE_W-1:0]  ctx11_py;
  logic [CELL_IDX_W-1:0] ctx15_cx;
  logic [CELL_IDX_W-1:0] ctx15_cy;
  logic [PHASE_W-1:0]  ctx15_px;
  logic [CELL_IDX_W-1:0] ctx17_cx;
  logic [CELL_IDX_W-1:0] ctx17_cy;
  logic [TIME_W-1:0]   ctx8_t;
  logic [TIME_W-1:0]   ctx12_t;
  logic [TIME_W-1:0]   ctx16_t;
  logic                clear_busy;
  logic [BANK_ADDR_W-1:0] clear_count;

  // Shot markers
  assign mark[1] = iss_valid & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark[LAST_MARK:2] <= '0;
    end else begin
      mark[LAST_MARK:2] <= mark[LAST_MARK-1:1];
    end
  end

  // Context chain
  // Shots issue at least one slot apart, so a context register loaded at
  // edge L holds its shot for the consumers at edges L+1 to L+4.
  always_ff @(posedge clk) begin
    if (mark[1]) begin
      ctx2_x <= iss_x;
      ctx2_y <= iss_y;
      ctx2_t <= iss_t;
    end
    if (mark[3]) begin
      ctx4_x <= ctx2_x;
      ctx4_y <= ctx2_y;
      decay_t <= ctx2_t;
    end
    if (mark[6]) begin
      interp_x <= ctx4_x;
      interp_y <= ctx4_y;
    end
    if (mark[10]) begin
      ctx11_cx <= interp_x[COORD_W-1:FRAC_W];
      ctx11_cy <= interp_y[COORD_W-1:FRAC_W];
      ctx11_px <= interp_x[FRAC_W-1:FRAC_W-PHASE_W];
      ctx11_py <= interp_y[FRAC_W-1:FRAC_W-PHASE_W];
    end
    if (mark[13]) begin
      weight_py <= ctx11_py;
    end
    if (mark[14]) begin
      ctx15_cx <= ctx11_cx;
      ctx15_cy <= ctx11_cy;
      ctx15_px <= ctx11_px;
    end
    if (mark[15]) begin
      weight_px <= ctx15_px;
      weight_cx_slot <= ctx15_cx[2:0];
    end
    if (mark[16]) begin
      ctx17_cx <= ctx15_cx;
      ctx17_cy <= ctx15_cy;
    end
    if (mark[20]) begin
      deposit_cx <= ctx17_cx;
      deposit_cy <= ctx17_cy;
    end
  end

  // Shot time for the merge decay, carried from the read decay's context
  // every slot, as the chain above carries the position
  always_ff @(posedge clk) begin
    if (mark[7]) begin
      ctx8_t <= decay_t;
    end
    if (mark[11]) begin
      ctx12_t <= ctx8_t;
    end
    if (mark[15]) begin
      ctx16_t <= ctx12_t;
    end
    if (mark[19]) begin
      merge_t <= ctx16_t;
    end
  end

  // The top drives the dose after edge ISSUE_TO_DOSE; its input cells load
  // it at the next edge and hold it for the four rows of the deposit
  assign dose_load = mark[ISSUE_TO_DOSE];

  assign reread_cx = ctx17_cx;
  assign reread_cy = ctx17_cy;

  assign decay_cy_bank = ctx4_y[FRAC_W+1:FRAC_W];

  // Row positions of the decay and weight streams
  always_comb begin
    decay_row_valid = 1'b0;
    decay_row_pos = 2'd0;
    weight_row_valid = 1'b0;
    weight_row_pos = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (mark[DECAY_MARK + k]) begin
        decay_row_valid = 1'b1;
        decay_row_pos = 2'(k);
      end
      if (mark[WEIGHT_MARK + k]) begin
        weight_row_valid = 1'b1;
        weight_row_pos = 2'(k);
      end
    end
  end

  // Subfield clear sequence, one address of every bank per cycle
  assign clear_start = iss_clear & rst_n;
  assign clear_req = clear_start | clear_busy;
  assign clear_addr = clear_start ? '0 : clear_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_count <= '0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_count <= BANK_ADDR_W'(1);
    end else if (clear_busy) begin
      clear_count <= clear_count + 1'b1;
      if (clear_count == BANK_ADDR_W'(CLEAR_CYCLES - 1)) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // Issue on the slot grid only, and never into a clear
  always_ff @(posedge clk) begin
    if (check_en) begin
      if (mark[1]) begin
        for (int e = 2; e <= LAST_MARK; e++) begin
          if ((e - 1) % SLOT != 0) begin
            assert (!mark[e])
              else $error("pole_ctrl: issue %0d cycles after an issue, off the slot grid", e - 1);
          end
        end
        assert (!clear_busy)
          else $error("pole_ctrl: issue during the subfield clear");
      end
      if (clear_start) begin
        assert (mark == '0 && !clear_busy)
          else $error("pole_ctrl: clear with a shot or a clear in flight");
      end
    end
  end

endmodule
