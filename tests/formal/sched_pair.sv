// Scheduler miter: hce_sched against a mutated copy
// Formal only (SymbiYosys, multiclock). Instantiates the original unit
// (u_gold, from rtl/hce_sched.sv) and the mutated copy (u_mut, module
// hce_sched_mutant, built by tests/formal/run_proof.sh) on the same inputs,
// and asserts that every output of the two is equal in every time step
// after the first reset. Reads and writes no file.
//
// Environment: every input is free, clk included, except that rst_n is low
// at the first rising edge of clk, as the design resets the unit (the
// stretched core reset, section Resets of the specification). Registers
// without a reset start at arbitrary values, independently in each copy.
// check_en is held at 0: the unit's own assertions are not part of this
// proof, only its outputs are.
module sched_pair
  import hce_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               both_out,
  input  logic               halt,
  input  logic               bist_busy,
  input  logic               head_valid,
  input  logic [SHOT_W-1:0]  head_data,
  input  logic               out_pop
);

  // Outputs of the original unit
  logic               g_head_pop;
  logic               g_iss_valid;
  logic               g_iss_clear;
  logic [COORD_W-1:0] g_iss_x;
  logic [COORD_W-1:0] g_iss_y;
  logic [TIME_W-1:0]  g_iss_t;
  logic [DOSE_W-1:0]  g_fly_dose;
  logic               g_done_valid;
  logic [SHOT_W-1:0]  g_done_shot;
  logic               g_init_done;
  logic               g_clear_busy;
  logic [2:0]         g_inflight;

  // Outputs of the mutated copy
  logic               m_head_pop;
  logic               m_iss_valid;
  logic               m_iss_clear;
  logic [COORD_W-1:0] m_iss_x;
  logic [COORD_W-1:0] m_iss_y;
  logic [TIME_W-1:0]  m_iss_t;
  logic [DOSE_W-1:0]  m_fly_dose;
  logic               m_done_valid;
  logic [SHOT_W-1:0]  m_done_shot;
  logic               m_init_done;
  logic               m_clear_busy;
  logic [2:0]         m_inflight;

  hce_sched u_gold (
    .clk(clk),
    .rst_n(rst_n),
    .check_en(1'b0),
    .scan_en(scan_en),
    .both_out(both_out),
    .halt(halt),
    .bist_busy(bist_busy),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(g_head_pop),
    .out_pop(out_pop),
    .iss_valid(g_iss_valid),
    .iss_clear(g_iss_clear),
    .iss_x(g_iss_x),
    .iss_y(g_iss_y),
    .iss_t(g_iss_t),
    .fly_dose(g_fly_dose),
    .done_valid(g_done_valid),
    .done_shot(g_done_shot),
    .init_done(g_init_done),
    .clear_busy(g_clear_busy),
    .inflight(g_inflight)
  );

  hce_sched_mutant u_mut (
    .clk(clk),
    .rst_n(rst_n),
    .check_en(1'b0),
    .scan_en(scan_en),
    .both_out(both_out),
    .halt(halt),
    .bist_busy(bist_busy),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(m_head_pop),
    .out_pop(out_pop),
    .iss_valid(m_iss_valid),
    .iss_clear(m_iss_clear),
    .iss_x(m_iss_x),
    .iss_y(m_iss_y),
    .iss_t(m_iss_t),
    .fly_dose(m_fly_dose),
    .done_valid(m_done_valid),
    .done_shot(m_done_shot),
    .init_done(m_init_done),
    .clear_busy(m_clear_busy),
    .inflight(m_inflight)
  );

  // Mark the first reset: set at the first rising edge of clk with rst_n low
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Hold rst_n low until the first rising edge has reset both copies
  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // Compare every output of the two copies after the first reset
  always_comb begin
    if (reset_seen) begin
      out_head_pop:   assert (m_head_pop == g_head_pop);
      out_iss_valid:  assert (m_iss_valid == g_iss_valid);
      out_iss_clear:  assert (m_iss_clear == g_iss_clear);
      out_iss_x:      assert (m_iss_x == g_iss_x);
      out_iss_y:      assert (m_iss_y == g_iss_y);
      out_iss_t:      assert (m_iss_t == g_iss_t);
      out_fly_dose:   assert (m_fly_dose == g_fly_dose);
      out_done_valid: assert (m_done_valid == g_done_valid);
      out_done_shot:  assert (m_done_shot == g_done_shot);
      out_init_done:  assert (m_init_done == g_init_done);
      out_clear_busy: assert (m_clear_busy == g_clear_busy);
      out_inflight:   assert (m_inflight == g_inflight);
    end
  end

endmodule
