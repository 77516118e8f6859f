// Pole partition
module hce_pole
  import hce_pkg::*;
  import pole_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Issue
  input  logic                    iss_valid,
  input  logic                    iss_clear,
  input  logic [COORD_W-1:0]      iss_x,
  input  logic [COORD_W-1:0]      iss_y,
  input  logic [TIME_W-1:0]       iss_t,

  // Dose return and heat
  input  logic                    dose_valid,
  input  logic [DOSE_W-1:0]       dose_value,
  output logic                    heat_valid,
  output logic [HEAT_W-1:0]       heat_value,

  // Configuration
  input  logic                    cfg_we,
  input  logic [CFG_ADDR_W-1:0]   cfg_addr,
  input  logic [CFG_DATA_W-1:0]   cfg_wdata,
  output logic [CFG_DATA_W-1:0]   cfg_rdata,

  // Memory BIST
  input  logic                    bist_en,
  input  logic                    bist_we,
  input  logic                    bist_re,
  input  logic                    bist_clr,
  input  logic [BANK_ADDR_W-1:0]  bist_addr,
  input  logic [BIST_BG_W-1:0]    bist_bg,
  input  logic                    bist_inv,
  output logic [BANKS-1:0]        bist_fail,

  // Test
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic                    wrap_hold,
  // The flow stitches the scan chains, so the RTL leaves scan_in unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]              scan_out
);

  // Delay from the decayed row to the deposit adder
  localparam int ROW_DELAY = 14;
  localparam int DELAY_W = 2 + ROW_CELLS * CELL_W;

  // Assertion enable
  logic check_en;
  logic checks_armed;

  // Wrapped ports
  logic                            core_rst_n;
  logic                            core_iss_valid;
  logic                            core_iss_clear;
  logic [COORD_W-1:0]              core_iss_x;
  logic [COORD_W-1:0]              core_iss_y;
  logic [TIME_W-1:0]               core_iss_t;
  logic                            core_dose_valid;
  logic [DOSE_W-1:0]               core_dose_value;
  logic                            core_cfg_we;
  logic [CFG_ADDR_W-1:0]           core_cfg_addr;
  logic [CFG_DATA_W-1:0]           core_cfg_wdata;
  logic                            core_bist_en;
  logic                            core_bist_we;
  logic                            core_bist_re;
  logic                            core_bist_clr;
  logic [BANK_ADDR_W-1:0]          core_bist_addr;
  logic [BIST_BG_W-1:0]            core_bist_bg;
  logic                            core_bist_inv;
  logic [HEAT_W-1:0]               core_heat_value;
  logic [CFG_DATA_W-1:0]           core_cfg_rdata;
  logic [BANKS-1:0]                core_bist_fail;

  // Control
  logic [LAST_MARK:1]              mark;
  logic [TIME_W-1:0]               decay_t;
  logic [1:0]                      decay_cy_bank;
  logic [COORD_W-1:0]              interp_x;
  logic [COORD_W-1:0]              interp_y;
  logic [PHASE_W-1:0]              weight_py;
  logic [PHASE_W-1:0]              weight_px;
  logic [2:0]                      weight_cx_slot;
  logic                            dose_load;
  logic [CELL_IDX_W-1:0]           deposit_cx;
  logic [CELL_IDX_W-1:0]           deposit_cy;
  logic [CELL_IDX_W-1:0]           reread_cx;
  logic [CELL_IDX_W-1:0]           reread_cy;
  logic [TIME_W-1:0]               merge_t;
  logic                            decay_row_valid;
  logic [1:0]                      decay_row_pos;
  logic                            weight_row_valid;
  logic [1:0]                      weight_row_pos;
  logic                            clear_start;
  logic                            clear_req;
  logic [BANK_ADDR_W-1:0]          clear_addr;

  // Banks
  logic [BANKS-1:0]                read_en;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] read_addr;
  logic [BANKS-1:0]                write_en;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] write_addr;
  logic [BANKS-1:0][WORD_W-1:0]    write_data;
  logic [BANKS-1:0][WORD_W-1:0]    read_data;
  logic [BANKS-1:0][WORD_W-1:0]    bank_rd;
  logic                            reread_load;
  logic [BANKS-1:0]                reread_en;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] reread_addr;
  logic [BANKS-1:0]                bypass_hit;
  logic [BANKS-1:0][WORD_W-1:0]    reread_word;

  // Merge
  logic [BANKS-1:0][WORD_CELLS-1:0]             merge_cell_en;
  logic [BANKS-1:0][WORD_CELLS-1:0][CELL_W-1:0] merge_cell;
  logic [BANKS-1:0]                             merge_time_en;
  logic [BANKS-1:0][TIME_W-1:0]                 merge_time;

  // Tables
  logic [DECAY_ENTRIES-1:0][DECAY_W-1:0] decay_table;
  logic [GAUSS_ENTRIES-1:0][GAUSS_W-1:0] gauss_table;
  logic [AMP_W-1:0]                amplitude;
  logic [SHIFT_W-1:0]              shift;

  // Rows
  logic                            decayed_valid;
  logic [1:0]                      decayed_pos;
  logic [ROW_CELLS-1:0][CELL_W-1:0] decayed_cells;
  // The merge gives the written word time (specification, section Shared
  // words, rule 3c), so the read decay's new time goes unread and synthesis
  // drops its registers
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][TIME_W-1:0]          decayed_time;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                            delayed_valid;
  logic [1:0]                      delayed_pos;
  logic [ROW_CELLS-1:0][CELL_W-1:0] delayed_cells;
  logic                            weight_valid;
  logic [1:0]                      weight_pos;
  logic [LANES-1:0][AMP_W-1:0]     weight;

  assign scan_out = '0;

  // Wrapper cells
  pole_wrap u_wrap (
    .clk(clk),
    .test_mode(test_mode),
    .wrap_hold(wrap_hold),
    .dose_load(dose_load),
    .rst_n(rst_n),
    .iss_valid(iss_valid),
    .iss_clear(iss_clear),
    .iss_x(iss_x),
    .iss_y(iss_y),
    .iss_t(iss_t),
    .dose_valid(dose_valid),
    .dose_value(dose_value),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_clr(bist_clr),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_inv(bist_inv),
    .heat_valid(heat_valid),
    .heat_value(heat_value),
    .cfg_rdata(cfg_rdata),
    .bist_fail(bist_fail),
    .core_rst_n(core_rst_n),
    .core_iss_valid(core_iss_valid),
    .core_iss_clear(core_iss_clear),
    .core_iss_x(core_iss_x),
    .core_iss_y(core_iss_y),
    .core_iss_t(core_iss_t),
    .core_dose_valid(core_dose_valid),
    .core_dose_value(core_dose_value),
    .core_cfg_we(core_cfg_we),
    .core_cfg_addr(core_cfg_addr),
    .core_cfg_wdata(core_cfg_wdata),
    .core_bist_en(core_bist_en),
    .core_bist_we(core_bist_we),
    .core_bist_re(core_bist_re),
    .core_bist_clr(core_bist_clr),
    .core_bist_addr(core_bist_addr),
    .core_bist_bg(core_bist_bg),
    .core_bist_inv(core_bist_inv),
    .core_heat_valid(mark[ISSUE_TO_HEAT - 1]),
    .core_heat_value(core_heat_value),
    .core_cfg_rdata(core_cfg_rdata),
    .core_bist_fail(core_bist_fail)
  );

  // Pipeline control
  pole_ctrl u_ctrl (
    .check_en(check_en),
    .clk(clk),
    .rst_n(core_rst_n),
    .iss_valid(core_iss_valid),
    .iss_clear(core_iss_clear),
    .iss_x(core_iss_x),
    .iss_y(core_iss_y),
    .iss_t(core_iss_t),
    .mark(mark),
    .decay_t(decay_t),
    .decay_cy_bank(decay_cy_bank),
    .interp_x(interp_x),
    .interp_y(interp_y),
    .weight_py(weight_py),
    .weight_px(weight_px),
    .weight_cx_slot(weight_cx_slot),
    .dose_load(dose_load),
    .deposit_cx(deposit_cx),
    .deposit_cy(deposit_cy),
    .reread_cx(reread_cx),
    .reread_cy(reread_cy),
    .merge_t(merge_t),
    .decay_row_valid(decay_row_valid),
    .decay_row_pos(decay_row_pos),
    .weight_row_valid(weight_row_valid),
    .weight_row_pos(weight_row_pos),
    .clear_start(clear_start),
    .clear_req(clear_req),
    .clear_addr(clear_addr)
  );

  // Read and write bank decoders
  pole_addr u_read_addr (
    .cx(core_iss_x[COORD_W-1:FRAC_W]),
    .cy(core_iss_y[COORD_W-1:FRAC_W]),
    .bank_en(read_en),
    .bank_addr(read_addr)
  );

  pole_addr u_write_addr (
    .cx(deposit_cx),
    .cy(deposit_cy),
    .bank_en(write_en),
    .bank_addr(write_addr)
  );

  // Banks
  pole_mem u_mem (
    .check_en(check_en),
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .read_load(mark[ISSUE_TO_READ - 2]),
    .read_en(read_en),
    .read_addr(read_addr),
    .write_load(mark[ISSUE_TO_WRITE - 2]),
    .write_en(write_en),
    .write_addr(write_addr),
    .write_data(write_data),
    .reread_load(reread_load),
    .reread_en(reread_en),
    .reread_addr(reread_addr),
    .bypass_check(mark[ISSUE_TO_REREAD + 1]),
    .bypass_hit(bypass_hit),
    .clear_req(clear_req),
    .clear_addr(clear_addr),
    .capture(mark[ISSUE_TO_READ]),
    .read_data(read_data),
    .bank_rd(bank_rd),
    .bist_en(core_bist_en),
    .bist_we(core_bist_we),
    .bist_re(core_bist_re),
    .bist_clr(core_bist_clr),
    .bist_addr(core_bist_addr),
    .bist_bg(core_bist_bg),
    .bist_inv(core_bist_inv),
    .bist_fail(core_bist_fail)
  );

  // Tables
  pole_tables u_tables (
    .clk(clk),
    .scan_en(scan_en),
    .cfg_we(core_cfg_we),
    .cfg_addr(core_cfg_addr),
    .cfg_wdata(core_cfg_wdata),
    .cfg_rdata(core_cfg_rdata),
    .decay_table(decay_table),
    .gauss_table(gauss_table),
    .amplitude(amplitude),
    .shift(shift)
  );

  // Reread for the write-back merge: addresses at edges 19 and 20, data at
  // edges 21 and 22
  pole_reread u_reread (
    .clk(clk),
    .rst_n(core_rst_n),
    .check_en(check_en),
    .load_early(mark[ISSUE_TO_REREAD - 2]),
    .load_late(mark[ISSUE_TO_REREAD - 1]),
    .capture_early(mark[ISSUE_TO_REREAD]),
    .capture_late(mark[ISSUE_TO_REREAD + 1]),
    .cx(reread_cx),
    .cy(reread_cy),
    .write_load(mark[ISSUE_TO_WRITE - 2]),
    .write_en(write_en),
    .write_addr(write_addr),
    .write_data(write_data),
    .bank_rd(bank_rd),
    .reread_load(reread_load),
    .reread_en(reread_en),
    .reread_addr(reread_addr),
    .bypass_hit(bypass_hit),
    .reread_word(reread_word)
  );

  // Merge decay: index stage at edges 22 and 23, outside cells at 24 and 25
  pole_merge u_merge (
    .clk(clk),
    .check_en(check_en),
    .index_early(mark[ISSUE_TO_REREAD + 1]),
    .index_late(mark[ISSUE_TO_REREAD + 2]),
    .decay_early(mark[ISSUE_TO_REREAD + 3]),
    .decay_late(mark[ISSUE_TO_REREAD + 4]),
    .shot_t(merge_t),
    .cx(deposit_cx),
    .cy_bank(deposit_cy[1:0]),
    .reread_word(reread_word),
    .decay_table(decay_table),
    .shift(shift),
    .cell_en(merge_cell_en),
    .cell_value(merge_cell),
    .time_en(merge_time_en),
    .time_value(merge_time)
  );

  // Decay
  pole_decay u_decay (
    .clk(clk),
    .rst_n(core_rst_n),
    .read_data(read_data),
    .row_valid(decay_row_valid),
    .row_pos(decay_row_pos),
    .shot_t(decay_t),
    .cy_bank(decay_cy_bank),
    .decay_table(decay_table),
    .shift(shift),
    .out_valid(decayed_valid),
    .out_pos(decayed_pos),
    .out_cells(decayed_cells),
    .out_time(decayed_time)
  );

  // Heat
  pole_interp u_interp (
    .clk(clk),
    .rst_n(core_rst_n),
    .row_valid(decayed_valid),
    .row_pos(decayed_pos),
    .row_cells(decayed_cells),
    .shot_x(interp_x),
    .shot_y(interp_y),
    .heat(core_heat_value)
  );

  // Decayed rows wait for the dose
  pole_delay #(
    .WIDTH(DELAY_W),
    .DEPTH(ROW_DELAY)
  ) u_row_delay (
    .clk(clk),
    .d_valid(decayed_valid),
    .d({decayed_pos, decayed_cells}),
    .q_valid(delayed_valid),
    .q({delayed_pos, delayed_cells})
  );

  // Weights
  pole_weights u_weights (
    .clk(clk),
    .rst_n(core_rst_n),
    .row_valid(weight_row_valid),
    .row_pos(weight_row_pos),
    .py(weight_py),
    .px(weight_px),
    .cx_slot(weight_cx_slot),
    .gauss_table(gauss_table),
    .amplitude(amplitude),
    .out_valid(weight_valid),
    .out_pos(weight_pos),
    .weight(weight)
  );

  // Deposit
  pole_deposit u_deposit (
    .check_en(check_en),
    .clk(clk),
    .rst_n(core_rst_n),
    .dose_valid(core_dose_valid),
    .dose_value(core_dose_value),
    .dose_mark(mark[ISSUE_TO_DOSE + 1]),
    .weight_valid(weight_valid),
    .weight_pos(weight_pos),
    .weight(weight),
    .row_valid(delayed_valid),
    .row_pos(delayed_pos),
    .row_cells(delayed_cells),
    .merge_cell_en(merge_cell_en),
    .merge_cell(merge_cell),
    .merge_time_en(merge_time_en),
    .merge_time(merge_time),
    .cx_slot(deposit_cx[2:0]),
    .cy_bank(deposit_cy[1:0]),
    .clear_start(clear_start),
    .clear_time(core_iss_t),
    .write_data(write_data)
  );

  hce_check_arm u_check_arm (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .armed(checks_armed)
  );

  assign check_en = core_rst_n & checks_armed;

endmodule
