// Engine parameters
package hce_pkg;

  // Lanes and slot
  localparam int LANES = 4;
  localparam int SLOT = 16 / LANES;

  // Grid and memory
  localparam int GRID = 64;
  localparam int CELL_W = 12;
  localparam int TIME_W = 16;
  localparam int WORD_W = 64;
  localparam int BANKS = 8;
  localparam int BANK_DEPTH = 128;
  localparam int BANK_ADDR_W = 7;
  localparam int CELL_MAX = 4095;

  // Shot word fields
  localparam int SHOT_W = 96;
  localparam int COORD_W = 12;
  localparam int DOSE_W = 16;
  localparam int DOSE_LSB = 40;
  localparam int TIME_LSB = 56;
  localparam int START_BIT = 72;

  // Number formats
  localparam int HEAT_W = 12;
  localparam int SUM_W = 15;
  localparam int DECAY_W = 13;
  localparam int DECAY_ONE = 4096;
  localparam int DECAY_ENTRIES = 64;
  localparam int GAUSS_W = 12;
  localparam int GAUSS_PHASES = 16;
  localparam int AMP_W = 16;
  localparam int SHIFT_W = 4;
  localparam int SEGMENTS = 16;
  localparam int FACTOR_W = 16;

  // Loop timing, in clock edges after the partition's issue port is driven
  localparam int ISSUE_TO_READ = 3;
  localparam int LOOP_D = 23;
  localparam int ISSUE_TO_HEAT = 11;
  localparam int ISSUE_TO_DOSE = 18;
  localparam int ISSUE_TO_WRITE = ISSUE_TO_READ + LOOP_D;
  localparam int INFLIGHT = (ISSUE_TO_READ + LOOP_D + 1 + SLOT - 1) / SLOT;

  // Write-back merge: the macros reread a shot's words at edge 20 (row
  // positions 0 and 1) and edge 21 (row positions 2 and 3), slot phases 0
  // and 1, which the read (phase 3) and the write (phase 2) leave free
  localparam int ISSUE_TO_REREAD = ISSUE_TO_READ + 17;

  // Subfield clear
  localparam int CLEAR_CYCLES = BANK_DEPTH;

  // Configuration bus
  localparam int CFG_ADDR_W = 8;
  localparam int CFG_DATA_W = 16;
  localparam int CFG_READ_LATENCY = 2;
  localparam int CFG_AMP = 'h80;
  localparam int CFG_SHIFT = 'h81;

  // Memory BIST
  localparam int BIST_BG_W = 3;

endpackage
