// Scheduler proof: slot counter read through an inverted bit 1
// Formal only. Top of the proof sched_slot (tests/formal/run_proof.sh): the
// miter sched_pair with hce_sched against the copy that
// tests/cases/mutants/sched_slot.patch makes, and the invariant that
// relates the two copies' state, so that k-induction closes. Every
// invariant is asserted and proved with the outputs; none is assumed.
// Reads and writes no file.
//
// The copy's slot register counts 0, 3, 2, 1 where the original counts
// 0, 1, 2, 3: it holds the original's count negated, modulo SLOT (4).
// Every other register of the two copies is equal, and the table entries
// hold the same shots wherever the original reads them.
module sched_slot_proof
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

  localparam int SLOT_W = $clog2(SLOT);

  sched_pair u_pair (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .both_out(both_out),
    .halt(halt),
    .bist_busy(bist_busy),
    .head_valid(head_valid),
    .head_data(head_data),
    .out_pop(out_pop)
  );

  // Relate the slot registers and compare the other control registers
  always_comb begin
    if (u_pair.reset_seen) begin
      inv_slot:       assert (u_pair.u_mut.slot == SLOT_W'(-u_pair.u_gold.slot));
      inv_state:      assert (u_pair.u_mut.state == u_pair.u_gold.state);
      inv_wait:       assert (u_pair.u_mut.wait_count == u_pair.u_gold.wait_count);
      inv_cleared:    assert (u_pair.u_mut.cleared == u_pair.u_gold.cleared);
      inv_credits:    assert (u_pair.u_mut.credits_used == u_pair.u_gold.credits_used);
      inv_free:       assert (u_pair.u_mut.free_entry == u_pair.u_gold.free_entry);
      inv_valid:      assert (u_pair.u_mut.ent_valid == u_pair.u_gold.ent_valid);
      inv_block:      assert (u_pair.u_mut.ent_block == u_pair.u_gold.ent_block);
      inv_block_live: assert ((u_pair.u_gold.ent_block & ~u_pair.u_gold.ent_valid) == '0);
    end
  end

  // Compare each table entry's age, and its shot where the original reads it
  for (genvar i = 0; i < INFLIGHT; i++) begin : g_entry
    always_comb begin
      if (u_pair.reset_seen) begin
        inv_age: assert (u_pair.u_mut.ent_age[i] == u_pair.u_gold.ent_age[i]);
        if (u_pair.u_gold.ent_valid[i] || u_pair.u_gold.ent_block[i]) begin
          inv_shot: assert (u_pair.u_mut.g_entry[i].shot_q == u_pair.u_gold.g_entry[i].shot_q);
          inv_row:  assert (u_pair.u_mut.g_entry[i].row_q == u_pair.u_gold.g_entry[i].row_q);
          inv_col:  assert (u_pair.u_mut.g_entry[i].col_q == u_pair.u_gold.g_entry[i].col_q);
        end
      end
    end
  end

endmodule
