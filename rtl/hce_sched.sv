// Shot scheduler
module hce_sched
  import hce_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               check_en,
  input  logic               scan_en,
  input  logic               both_out,
  input  logic               halt,
  input  logic               bist_busy,
  input  logic               head_valid,
  input  logic [SHOT_W-1:0]  head_data,
  output logic               head_pop,
  input  logic               out_pop,
  output logic               iss_valid,
  output logic               iss_clear,
  output logic [COORD_W-1:0] iss_x,
  output logic [COORD_W-1:0] iss_y,
  output logic [TIME_W-1:0]  iss_t,
  output logic [DOSE_W-1:0]  fly_dose,
  output logic               done_valid,
  output logic [SHOT_W-1:0]  done_shot,
  output logic               init_done,
  output logic               clear_busy,
  output logic [2:0]         inflight
);

  // An entry's age is the edge count since its issue plus one, that is the
  // age it has at the next edge, where a decision taken now takes effect.
  localparam int AGE_W = 5;
  localparam int BLOCK_AGE = LOOP_D + 1;
  localparam int FREE_AGE = ISSUE_TO_WRITE + 1;
  localparam int DOSE_AGE = ISSUE_TO_DOSE - 1;
  localparam int DONE_AGE = ISSUE_TO_DOSE;
  localparam int ENTRY_W = $clog2(INFLIGHT);
  localparam int SLOT_W = $clog2(SLOT);
  localparam int OUT_DEPTH = 16;
  localparam int CREDIT_W = 5;
  localparam int CLEAR_GAP = CLEAR_CYCLES + SLOT;
  localparam int WAIT_W = 8;
  localparam int CELL_REACH = 3;
  localparam int CELL_W6 = 6;

  typedef enum logic {
    ST_INIT,
    ST_RUN
  } state_t;

  // Cell rows or columns within reach of each other: windows of 4 x 4 cells
  // share a cell when both their rows and their columns are within 3
  // (specification, section Overlap)
  function automatic logic cells_close(input logic [CELL_W6-1:0] a, input logic [CELL_W6-1:0] b);
    logic [CELL_W6:0] a_far;
    logic [CELL_W6:0] b_far;
    a_far = {1'b0, a} + (CELL_W6 + 1)'(CELL_REACH);
    b_far = {1'b0, b} + (CELL_W6 + 1)'(CELL_REACH);
    return ({1'b0, b} <= a_far) && ({1'b0, a} <= b_far);
  endfunction

  state_t state;
  logic [SLOT_W-1:0] slot;
  logic slot_last;
  logic [WAIT_W-1:0] wait_count;
  logic wait_idle;
  logic cleared;
  logic [CREDIT_W-1:0] credits_used;
  logic credit_ok;
  logic [ENTRY_W-1:0] free_entry;

  // In-flight table
  logic [INFLIGHT-1:0] ent_valid;
  logic [INFLIGHT-1:0] ent_block;
  logic [AGE_W-1:0] ent_age [INFLIGHT];
  logic [SHOT_W-1:0] ent_shot [INFLIGHT];
  logic [CELL_W6-1:0] ent_row [INFLIGHT];
  logic [CELL_W6-1:0] ent_col [INFLIGHT];

  // Head fields
  logic [CELL_W6-1:0] head_cx;
  logic [CELL_W6-1:0] head_cy;
  logic head_start;
  logic overlap;
  logic clear_due;
  logic clear_now;
  logic issue_now;

  assign head_cx = head_data[11:6];
  assign head_cy = head_data[23:18];
  assign head_start = head_data[START_BIT];

  // Compare the head's cell with every entry's in one cycle
  // Windows that share a memory word but no cell do not overlap (design
  // review, DR-11); the partitions merge such words at write-back.
  always_comb begin
    overlap = 1'b0;
    for (int i = 0; i < INFLIGHT; i++) begin
      if (ent_block[i]
          && cells_close(head_cy, ent_row[i])
          && cells_close(head_cx, ent_col[i])) begin
        overlap = 1'b1;
      end
    end
  end

  // Decide the issue
  assign slot_last = slot == SLOT_W'(SLOT - 1);
  assign wait_idle = wait_count == '0;
  assign credit_ok = credits_used < CREDIT_W'(OUT_DEPTH);

  always_comb begin
    clear_due = 1'b0;
    if (state == ST_INIT) begin
      clear_due = both_out;
    end else if (head_valid && head_start && !cleared && ent_valid == '0) begin
      clear_due = !halt;
    end
  end

  assign clear_now = slot_last && wait_idle && !bist_busy && clear_due;

  assign issue_now = slot_last
                  && wait_idle
                  && state == ST_RUN
                  && head_valid
                  && (!head_start || cleared)
                  && !overlap
                  && credit_ok
                  && !halt
                  && !bist_busy;

  assign head_pop = issue_now;

  // Count slot phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + SLOT_W'(1);
    end
  end

  // Sequence the clears
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_INIT;
      wait_count <= '0;
      cleared <= 1'b0;
      init_done <= 1'b0;
      clear_busy <= 1'b1;
    end else begin
      if (clear_now) begin
        state <= ST_RUN;
        wait_count <= WAIT_W'(CLEAR_GAP - 1);
      end else if (!wait_idle) begin
        wait_count <= wait_count - WAIT_W'(1);
      end
      if (clear_now && state == ST_RUN) begin
        cleared <= 1'b1;
      end else if (issue_now) begin
        cleared <= 1'b0;
      end
      if (state == ST_RUN && wait_idle) begin
        init_done <= 1'b1;
      end
      clear_busy <= state == ST_INIT || clear_now || wait_count > WAIT_W'(1);
    end
  end

  // Drive the partitions from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      iss_clear <= 1'b0;
      iss_x <= '0;
      iss_y <= '0;
      iss_t <= '0;
    end else begin
      iss_valid <= issue_now;
      iss_clear <= clear_now;
      if (issue_now || clear_now) begin
        iss_x <= head_data[11:0];
        iss_y <= head_data[23:12];
        iss_t <= (state == ST_INIT) ? '0 : head_data[TIME_LSB +: TIME_W];
      end
    end
  end

  // Fill the table in issue order
  // An entry lives 26 edges and shots issue at least one slot apart, so the
  // entry after the last one written is always free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entry <= '0;
    end else if (issue_now) begin
      if (free_entry == ENTRY_W'(INFLIGHT - 1)) begin
        free_entry <= '0;
      end else begin
        free_entry <= free_entry + ENTRY_W'(1);
      end
    end
  end

  // Age the entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < INFLIGHT; i++) begin
      if (!rst_n) begin
        ent_valid[i] <= 1'b0;
        ent_block[i] <= 1'b0;
        ent_age[i] <= '0;
      end else if (issue_now && free_entry == ENTRY_W'(i)) begin
        ent_valid[i] <= 1'b1;
        ent_block[i] <= 1'b1;
        ent_age[i] <= AGE_W'(1);
      end else if (ent_valid[i]) begin
        ent_valid[i] <= ent_age[i] < AGE_W'(FREE_AGE - 1);
        ent_block[i] <= ent_age[i] < AGE_W'(BLOCK_AGE - 1);
        ent_age[i] <= ent_age[i] + AGE_W'(1);
      end
    end
  end

  // Store the shots behind clock gates
  for (genvar i = 0; i < INFLIGHT; i++) begin : g_entry
    logic entry_clk;
    logic [SHOT_W-1:0] shot_q;
    logic [CELL_W6-1:0] row_q;
    logic [CELL_W6-1:0] col_q;

    hce_clkgate u_gate (
      .clk(clk),
      .enable(issue_now && free_entry == ENTRY_W'(i)),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      shot_q <= head_data;
      row_q <= head_cy;
      col_q <= head_cx;
    end

    assign ent_shot[i] = shot_q;
    assign ent_row[i] = row_q;
    assign ent_col[i] = col_q;
  end

  // Hand the dose to the corrector and the shot to the output queue
  always_comb begin
    fly_dose = '0;
    done_valid = 1'b0;
    done_shot = '0;
    for (int i = 0; i < INFLIGHT; i++) begin
      if (ent_valid[i] && ent_age[i] == AGE_W'(DOSE_AGE)) begin
        fly_dose = fly_dose | ent_shot[i][DOSE_LSB +: DOSE_W];
      end
      if (ent_valid[i] && ent_age[i] == AGE_W'(DONE_AGE)) begin
        done_valid = 1'b1;
        done_shot = done_shot | ent_shot[i];
      end
    end
  end

  // Count credits of the output queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_used <= '0;
    end else if (issue_now && !out_pop) begin
      credits_used <= credits_used + CREDIT_W'(1);
    end else if (out_pop && !issue_now) begin
      credits_used <= credits_used - CREDIT_W'(1);
    end
  end

  // Count shots in flight
  logic [2:0] valid_count;

  always_comb begin
    valid_count = '0;
    for (int i = 0; i < INFLIGHT; i++) begin
      valid_count = valid_count + 3'(ent_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      inflight <= valid_count;
    end
  end

  // Check the issue rules
  always_ff @(posedge clk) begin
    if (rst_n && check_en) begin
      assert (!(issue_now && clear_now)) else $error("hce_sched: issue and clear together");
      assert (!(issue_now && ent_valid[free_entry])) else $error("hce_sched: table entry still in flight");
      assert (!(issue_now && credits_used >= CREDIT_W'(OUT_DEPTH))) else $error("hce_sched: no credit");
    end
  end

endmodule
