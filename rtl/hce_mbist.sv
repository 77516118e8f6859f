// March C- memory BIST controller
module hce_mbist
  import hce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [2:0]             inst_sel,

  output logic [5:0]             bist_en,
  output logic                   bist_we,
  output logic                   bist_re,
  output logic                   bist_clr,
  output logic [BANK_ADDR_W-1:0] bist_addr,
  output logic [BIST_BG_W-1:0]   bist_bg,
  output logic                   bist_inv,
  input  logic [6*8-1:0]         bist_fail,

  output logic                   running,
  output logic                   done,
  output logic [7:0]             fail
);

  localparam int INSTANCES = 6;
  localparam logic [2:0] SELECT_ALL = 3'd7;
  localparam logic [BANK_ADDR_W-1:0] LAST_ADDR = BANK_ADDR_W'(BANK_DEPTH - 1);
  localparam logic [BIST_BG_W-1:0] LAST_BG = 3'd6;

  // March C- elements
  localparam logic [2:0] ELEM_W0 = 3'd0;
  localparam logic [2:0] ELEM_UP_R0_W1 = 3'd1;
  localparam logic [2:0] ELEM_UP_R1_W0 = 3'd2;
  localparam logic [2:0] ELEM_DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEM_DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEM_R0 = 3'd5;

  // Pipeline after the last operation, in clk edges: input wrapper 1,
  // macro access 1, collar compare 1, output wrapper 1, fail register 1.
  // Two more edges are allowed for a re-timing stage on the spine in each
  // direction, so that adding one does not lose the last read's result.
  localparam logic [3:0] FLUSH_CYCLES = 4'd7;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    FLUSH
  } state_t;

  state_t state;

  logic [2:0]             select_q;
  logic [BIST_BG_W-1:0]   bg_count;
  logic [2:0]             element;
  logic [BANK_ADDR_W-1:0] addr_count;
  logic                   second_op;
  logic [3:0]             flush_count;

  // Element decode
  logic two_ops;
  logic descending;
  logic op_write;
  logic op_inverse;
  logic last_address;
  logic last_element;

  always_comb begin
    two_ops = (element != ELEM_W0) && (element != ELEM_R0);
    descending = (element == ELEM_DOWN_R0_W1) || (element == ELEM_DOWN_R1_W0);
    last_address = (addr_count == LAST_ADDR);
    last_element = (element == ELEM_R0);
    op_write = 1'b0;
    op_inverse = 1'b0;
    case (element)
      ELEM_W0: begin
        op_write = 1'b1;
        op_inverse = 1'b0;
      end
      ELEM_UP_R0_W1,
      ELEM_DOWN_R0_W1: begin
        op_write = second_op;
        op_inverse = second_op;
      end
      ELEM_UP_R1_W0,
      ELEM_DOWN_R1_W0: begin
        op_write = second_op;
        op_inverse = !second_op;
      end
      default: begin
        op_write = 1'b0;
        op_inverse = 1'b0;
      end
    endcase
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      select_q <= '0;
      bg_count <= '0;
      element <= '0;
      addr_count <= '0;
      second_op <= 1'b0;
      flush_count <= '0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)

        // Wait for start
        IDLE: begin
          if (start) begin
            select_q <= inst_sel;
            bg_count <= '0;
            element <= ELEM_W0;
            addr_count <= '0;
            second_op <= 1'b0;
            running <= 1'b1;
            done <= 1'b0;
            state <= CLEAR;
          end
        end

        // Clear the sticky flags
        CLEAR: begin
          state <= MARCH;
        end

        // One operation per cycle
        MARCH: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            addr_count <= addr_count + 1'b1;
            if (last_address) begin
              if (!last_element) begin
                element <= element + 3'd1;
              end else begin
                element <= ELEM_W0;
                if (bg_count != LAST_BG) begin
                  bg_count <= bg_count + 1'b1;
                end else begin
                  flush_count <= '0;
                  state <= FLUSH;
                end
              end
            end
          end
        end

        // Drain the wrapper and collar pipeline
        FLUSH: begin
          flush_count <= flush_count + 4'd1;
          if (flush_count == FLUSH_CYCLES - 4'd1) begin
            running <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

  // Operation registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en <= '0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_clr <= 1'b0;
      bist_addr <= '0;
      bist_bg <= '0;
      bist_inv <= 1'b0;
    end else begin
      bist_clr <= (state == CLEAR);
      bist_we <= (state == MARCH) && op_write;
      bist_re <= (state == MARCH) && !op_write;
      bist_addr <= descending ? ~addr_count : addr_count;
      bist_bg <= bg_count;
      bist_inv <= op_inverse;
      for (int n = 0; n < INSTANCES; n++) begin
        bist_en[n] <= (state != IDLE) && ((select_q == 3'(n)) || (select_q == SELECT_ALL));
      end
    end
  end

  // Fail flags of the selected instance
  logic [7:0] fail_select;

  always_comb begin
    fail_select = '0;
    for (int n = 0; n < INSTANCES; n++) begin
      if ((select_q == 3'(n)) || (select_q == SELECT_ALL)) begin
        fail_select = fail_select | bist_fail[n*8 +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (state == CLEAR) begin
      fail <= '0;
    end else if (state != IDLE) begin
      fail <= fail_select;
    end
  end

endmodule
