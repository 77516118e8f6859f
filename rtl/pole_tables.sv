// Pole tables
module pole_tables
  import hce_pkg::*;
  import pole_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     scan_en,

  // Wrapped configuration bus
  input  logic                                     cfg_we,
  input  logic [CFG_ADDR_W-1:0]                    cfg_addr,
  input  logic [CFG_DATA_W-1:0]                    cfg_wdata,
  output logic [CFG_DATA_W-1:0]                    cfg_rdata,

  // Tables
  output logic [DECAY_ENTRIES-1:0][DECAY_W-1:0]    decay_table,
  output logic [GAUSS_ENTRIES-1:0][GAUSS_W-1:0]    gauss_table,
  output logic [AMP_W-1:0]                         amplitude,
  output logic [SHIFT_W-1:0]                       shift
);

  // Configuration word map
  localparam int GAUSS_BASE = DECAY_ENTRIES;

  logic [DECAY_ENTRIES-1:1] decay_write;
  logic [GAUSS_ENTRIES-1:0] gauss_write;
  logic                     amp_write;
  logic                     shift_write;
  logic [DECAY_ENTRIES-1:1] decay_clk;
  logic [GAUSS_ENTRIES-1:0] gauss_clk;
  logic                     amp_clk;
  logic                     shift_clk;

  // Write decode
  always_comb begin
    for (int a = 1; a < DECAY_ENTRIES; a++) begin
      decay_write[a] = cfg_we && (cfg_addr == CFG_ADDR_W'(a));
    end
    for (int a = 0; a < GAUSS_ENTRIES; a++) begin
      gauss_write[a] = cfg_we && (cfg_addr == CFG_ADDR_W'(GAUSS_BASE + a));
    end
    amp_write = cfg_we && (cfg_addr == CFG_ADDR_W'(CFG_AMP));
    shift_write = cfg_we && (cfg_addr == CFG_ADDR_W'(CFG_SHIFT));
  end

  // Decay table, entry 0 fixed at 1.0
  assign decay_table[0] = DECAY_W'(DECAY_ONE);

  for (genvar a = 1; a < DECAY_ENTRIES; a++) begin : gen_decay
    hce_clkgate u_gate (
      .clk(clk),
      .enable(decay_write[a]),
      .scan_en(scan_en),
      .gclk(decay_clk[a])
    );

    logic [DECAY_W-1:0] entry_q;

    always_ff @(posedge decay_clk[a]) begin
      entry_q <= cfg_wdata[DECAY_W-1:0];
    end

    assign decay_table[a] = entry_q;
  end

  // Gaussian table
  for (genvar a = 0; a < GAUSS_ENTRIES; a++) begin : gen_gauss
    hce_clkgate u_gate (
      .clk(clk),
      .enable(gauss_write[a]),
      .scan_en(scan_en),
      .gclk(gauss_clk[a])
    );

    logic [GAUSS_W-1:0] entry_q;

    always_ff @(posedge gauss_clk[a]) begin
      entry_q <= cfg_wdata[GAUSS_W-1:0];
    end

    assign gauss_table[a] = entry_q;
  end

  // Amplitude and decay shift
  hce_clkgate u_amp_gate (
    .clk(clk),
    .enable(amp_write),
    .scan_en(scan_en),
    .gclk(amp_clk)
  );

  always_ff @(posedge amp_clk) begin
    amplitude <= cfg_wdata[AMP_W-1:0];
  end

  hce_clkgate u_shift_gate (
    .clk(clk),
    .enable(shift_write),
    .scan_en(scan_en),
    .gclk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift <= cfg_wdata[SHIFT_W-1:0];
  end

  // Read-back, registered by the output wrapper cell
  always_comb begin
    cfg_rdata = '0;
    if (cfg_addr < CFG_ADDR_W'(GAUSS_BASE)) begin
      cfg_rdata = CFG_DATA_W'(decay_table[cfg_addr[DECAY_IDX_W-1:0]]);
    end else if (cfg_addr < CFG_ADDR_W'(GAUSS_BASE + GAUSS_ENTRIES)) begin
      cfg_rdata = CFG_DATA_W'(gauss_table[cfg_addr[GAUSS_IDX_W-1:0]]);
    end else if (cfg_addr == CFG_ADDR_W'(CFG_AMP)) begin
      cfg_rdata = CFG_DATA_W'(amplitude);
    end else if (cfg_addr == CFG_ADDR_W'(CFG_SHIFT)) begin
      cfg_rdata = CFG_DATA_W'(shift);
    end
  end

endmodule
