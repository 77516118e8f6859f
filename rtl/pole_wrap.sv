// Partition wrapper cells
module pole_wrap
  import hce_pkg::*;
(
  input  logic                    clk,
  input  logic                    test_mode,
  input  logic                    wrap_hold,
  // Dose input cells load at the shot's dose edge only, outside test mode
  input  logic                    dose_load,

  // Port side, inputs
  input  logic                    rst_n,
  input  logic                    iss_valid,
  input  logic                    iss_clear,
  input  logic [COORD_W-1:0]      iss_x,
  input  logic [COORD_W-1:0]      iss_y,
  input  logic [TIME_W-1:0]       iss_t,
  input  logic                    dose_valid,
  input  logic [DOSE_W-1:0]       dose_value,
  input  logic                    cfg_we,
  input  logic [CFG_ADDR_W-1:0]   cfg_addr,
  input  logic [CFG_DATA_W-1:0]   cfg_wdata,
  input  logic                    bist_en,
  input  logic                    bist_we,
  input  logic                    bist_re,
  input  logic                    bist_clr,
  input  logic [BANK_ADDR_W-1:0]  bist_addr,
  input  logic [BIST_BG_W-1:0]    bist_bg,
  input  logic                    bist_inv,

  // Port side, outputs
  output logic                    heat_valid,
  output logic [HEAT_W-1:0]       heat_value,
  output logic [CFG_DATA_W-1:0]   cfg_rdata,
  output logic [BANKS-1:0]        bist_fail,

  // Core side, inputs
  output logic                    core_rst_n,
  output logic                    core_iss_valid,
  output logic                    core_iss_clear,
  output logic [COORD_W-1:0]      core_iss_x,
  output logic [COORD_W-1:0]      core_iss_y,
  output logic [TIME_W-1:0]       core_iss_t,
  output logic                    core_dose_valid,
  output logic [DOSE_W-1:0]       core_dose_value,
  output logic                    core_cfg_we,
  output logic [CFG_ADDR_W-1:0]   core_cfg_addr,
  output logic [CFG_DATA_W-1:0]   core_cfg_wdata,
  output logic                    core_bist_en,
  output logic                    core_bist_we,
  output logic                    core_bist_re,
  output logic                    core_bist_clr,
  output logic [BANK_ADDR_W-1:0]  core_bist_addr,
  output logic [BIST_BG_W-1:0]    core_bist_bg,
  output logic                    core_bist_inv,

  // Core side, outputs
  input  logic                    core_heat_valid,
  input  logic [HEAT_W-1:0]       core_heat_value,
  input  logic [CFG_DATA_W-1:0]   core_cfg_rdata,
  input  logic [BANKS-1:0]        core_bist_fail
);

  logic hold;

  // Hold input cells in an instance test
  assign hold = test_mode & wrap_hold;

  // Input cells
  always_ff @(posedge clk) begin
    if (!hold) begin
      core_rst_n <= rst_n;
      core_iss_valid <= iss_valid;
      core_iss_clear <= iss_clear;
      core_iss_x <= iss_x;
      core_iss_y <= iss_y;
      core_iss_t <= iss_t;
      core_dose_valid <= dose_valid;
      core_cfg_we <= cfg_we;
      core_cfg_addr <= cfg_addr;
      core_cfg_wdata <= cfg_wdata;
      core_bist_en <= bist_en;
      core_bist_we <= bist_we;
      core_bist_re <= bist_re;
      core_bist_clr <= bist_clr;
      core_bist_addr <= bist_addr;
      core_bist_bg <= bist_bg;
      core_bist_inv <= bist_inv;
    end
  end

  // Dose input cells: they hold the dose between a shot's dose edges, so
  // that the deposit reads them for all four rows without a select. In
  // test mode they load as every other input cell.
  always_ff @(posedge clk) begin
    if (!hold && (test_mode || dose_load)) begin
      core_dose_value <= dose_value;
    end
  end

  // Output cells
  always_ff @(posedge clk) begin
    heat_valid <= core_heat_valid;
    heat_value <= core_heat_value;
    cfg_rdata <= core_cfg_rdata;
    bist_fail <= core_bist_fail;
  end

endmodule
