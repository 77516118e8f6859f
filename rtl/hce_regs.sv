// Register file and configuration bus
module hce_regs
  import hce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  req_valid,
  input  logic                  req_write,
  // Byte address bits [1:0] and write data bits [31:16] hold no register bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           req_addr,
  input  logic [31:0]           req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  req_ack,
  output logic                  resp_err,
  output logic [31:0]           resp_rdata,

  output logic                  halt,
  output logic [16*15-1:0]      seg_bp,
  output logic [16*16-1:0]      seg_slope,
  output logic [16*16-1:0]      seg_offset,

  output logic [5:0]            cfg_we,
  output logic [7:0]            cfg_addr,
  output logic [15:0]           cfg_wdata,
  input  logic [6*16-1:0]       cfg_rdata,

  input  logic [4:0]            stat_inq_level,
  input  logic [4:0]            stat_outq_level,
  input  logic [2:0]            stat_inflight,
  input  logic                  stat_clear_busy,
  input  logic                  stat_bist_busy
);

  // Register map, word addresses (byte address >> 2)
  localparam logic [13:0] WORD_ID = 14'h0000;
  localparam logic [13:0] WORD_CONTROL = 14'h0001;
  localparam logic [13:0] WORD_STATUS = 14'h0002;
  localparam logic [31:0] ID_VALUE = 32'h4843_4501;
  localparam logic [7:0] SEG_PAGE = 8'h01;
  localparam logic [1:0] SEG_FIELD_BP = 2'd0;
  localparam logic [1:0] SEG_FIELD_SLOPE = 2'd1;
  localparam logic [1:0] SEG_FIELD_OFFSET = 2'd2;
  localparam logic [5:0] POLE_FIRST_PAGE = 6'h04;
  localparam int POLES = 6;
  localparam logic [7:0] CFG_DECAY_ZERO = 8'h00;
  localparam logic [7:0] CFG_LAST = CFG_SHIFT[7:0];
  localparam logic [1:0] WAIT_DONE = 2'(CFG_READ_LATENCY);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    EXECUTE,
    ACKNOWLEDGE
  } state_t;

  state_t state;

  // Request copy
  logic        write_q;
  logic [15:2] addr_q;
  logic [15:0] wdata_q;

  // Decoded request
  logic        hit_id;
  logic        hit_control;
  logic        hit_status;
  logic        hit_seg;
  logic        hit_pole;
  logic        write_error;
  logic        read_error;
  logic [3:0]  seg_index;
  logic [1:0]  seg_field;
  logic [2:0]  pole_index;
  logic [1:0]  cfg_wait;

  // Address fields
  logic [13:0] word;
  logic [5:0]  page;
  logic [2:0]  pole_number;
  logic [7:0]  pole_word;
  logic        seg_match;
  logic        pole_match;
  logic        mapped;
  logic        read_only;

  assign word = addr_q[15:2];
  assign page = addr_q[15:10];
  assign pole_number = 3'(page - POLE_FIRST_PAGE);
  assign pole_word = addr_q[9:2];
  assign seg_match = (addr_q[15:8] == SEG_PAGE) && (addr_q[3:2] != 2'd3);
  assign pole_match = (page >= POLE_FIRST_PAGE) && (page < POLE_FIRST_PAGE + 6'(POLES))
                      && (pole_word <= CFG_LAST);
  assign mapped = (word == WORD_ID) || (word == WORD_CONTROL) || (word == WORD_STATUS)
                  || seg_match || pole_match;
  assign read_only = (word == WORD_ID) || (word == WORD_STATUS)
                     || (pole_match && (pole_word == CFG_DECAY_ZERO));

  // Read data
  logic [31:0] read_data;
  logic [15:0] pole_rdata;

  // Corrector bank
  logic        seg_write;
  logic        seg_clk;
  logic [14:0] bp_table [SEGMENTS];
  logic [15:0] slope_table [SEGMENTS];
  logic [15:0] offset_table [SEGMENTS];

  // Request sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      req_ack <= 1'b0;
      resp_err <= 1'b0;
      resp_rdata <= '0;
      halt <= 1'b0;
      cfg_we <= '0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      cfg_wait <= '0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
      hit_id <= 1'b0;
      hit_control <= 1'b0;
      hit_status <= 1'b0;
      hit_seg <= 1'b0;
      hit_pole <= 1'b0;
      write_error <= 1'b0;
      read_error <= 1'b0;
      seg_index <= '0;
      seg_field <= '0;
      pole_index <= '0;
    end else begin
      cfg_we <= '0;
      case (state)

        // Take a new request
        IDLE: begin
          if (req_valid && !req_ack) begin
            write_q <= req_write;
            addr_q <= req_addr[15:2];
            wdata_q <= req_wdata[15:0];
            state <= DECODE;
          end
        end

        // Decode and present the configuration address
        DECODE: begin
          hit_id <= (word == WORD_ID);
          hit_control <= (word == WORD_CONTROL);
          hit_status <= (word == WORD_STATUS);
          hit_seg <= seg_match;
          hit_pole <= pole_match;
          write_error <= !mapped || read_only;
          read_error <= !mapped;
          seg_index <= addr_q[7:4];
          seg_field <= addr_q[3:2];
          pole_index <= pole_number;
          cfg_addr <= pole_word;
          cfg_wait <= '0;
          state <= EXECUTE;
        end

        // Write or read, then respond
        EXECUTE: begin
          cfg_wait <= cfg_wait + 2'd1;
          if (write_q) begin
            resp_err <= write_error;
            resp_rdata <= '0;
            if (!write_error && hit_control) begin
              halt <= wdata_q[0];
            end
            if (!write_error && hit_pole) begin
              cfg_we <= 6'(1) << pole_index;
              cfg_wdata <= wdata_q[15:0];
            end
            req_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end else if (!hit_pole || cfg_wait == WAIT_DONE) begin
            resp_err <= read_error;
            resp_rdata <= read_data;
            req_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end

        // Release after the request falls
        ACKNOWLEDGE: begin
          if (!req_valid) begin
            req_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

  // Read data select
  always_comb begin
    pole_rdata = '0;
    for (int p = 0; p < POLES; p++) begin
      if (pole_index == 3'(p)) begin
        pole_rdata = cfg_rdata[p*CFG_DATA_W +: CFG_DATA_W];
      end
    end
  end

  always_comb begin
    read_data = '0;
    if (hit_id) begin
      read_data = ID_VALUE;
    end
    if (hit_control) begin
      read_data = {31'd0, halt};
    end
    if (hit_status) begin
      read_data = {17'd0, stat_bist_busy, stat_clear_busy, stat_inflight,
                   stat_outq_level, stat_inq_level};
    end
    if (hit_seg) begin
      case (seg_field)
        SEG_FIELD_BP: read_data = {17'd0, bp_table[seg_index]};
        SEG_FIELD_SLOPE: read_data = {16'd0, slope_table[seg_index]};
        SEG_FIELD_OFFSET: read_data = {16'd0, offset_table[seg_index]};
        default: read_data = '0;
      endcase
    end
    if (hit_pole) begin
      read_data = {16'd0, pole_rdata};
    end
  end

  // Corrector bank clock gate
  assign seg_write = (state == EXECUTE) && write_q && hit_seg && !write_error;

  hce_clkgate u_seg_clkgate (
    .clk(clk),
    .enable(seg_write),
    .scan_en(scan_en),
    .gclk(seg_clk)
  );

  // Corrector bank, no reset
  always_ff @(posedge seg_clk) begin
    case (seg_field)
      SEG_FIELD_BP: bp_table[seg_index] <= wdata_q[14:0];
      SEG_FIELD_SLOPE: slope_table[seg_index] <= wdata_q[15:0];
      SEG_FIELD_OFFSET: offset_table[seg_index] <= wdata_q[15:0];
      default: ;
    endcase
  end

  // Corrector outputs
  always_comb begin
    for (int m = 0; m < SEGMENTS; m++) begin
      seg_bp[m*SUM_W +: SUM_W] = bp_table[m];
      seg_slope[m*16 +: 16] = slope_table[m];
      seg_offset[m*16 +: 16] = offset_table[m];
    end
  end

endmodule
