// Scheduler proof: free_entry's next value with bit 1 inverted
// Formal only. Top of the proof sched_entry (tests/formal/run_proof.sh): the
// miter sched_pair with hce_sched against the copy that
// tests/cases/mutants/sched_entry.patch makes, and the invariant that
// relates the two copies' state, so that k-induction closes. Every
// invariant is asserted and proved with the outputs; none is assumed.
// Reads and writes no file.
//
// The copy's free_entry differs from the original's by bit 1 while the
// slot counter is even, and equals it while the counter is odd. Reset sets
// the counter to 0 and the copy's pointer to 2; each edge without an issue
// flips both the counter's parity and the copy's bit 1; an issue comes only
// at slot phase 3 (odd), where the two pointers are equal, so both copies
// write the same table entry. Every other register of the two copies is
// equal.
module sched_entry_proof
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

  localparam int ENTRY_W = $clog2(INFLIGHT);
  // Bit that the mutation inverts
  localparam logic [ENTRY_W-1:0] FLIP = ENTRY_W'(2);

  logic [ENTRY_W-1:0] free_expect;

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

  // Form the copy's pointer from the original's and the slot parity
  assign free_expect = u_pair.u_gold.slot[0] ? u_pair.u_gold.free_entry
                                             : u_pair.u_gold.free_entry ^ FLIP;

  // Relate the pointers and compare the other control registers
  always_comb begin
    if (u_pair.reset_seen) begin
      inv_free:       assert (u_pair.u_mut.free_entry == free_expect);
      inv_slot:       assert (u_pair.u_mut.slot == u_pair.u_gold.slot);
      inv_state:      assert (u_pair.u_mut.state == u_pair.u_gold.state);
      inv_wait:       assert (u_pair.u_mut.wait_count == u_pair.u_gold.wait_count);
      inv_cleared:    assert (u_pair.u_mut.cleared == u_pair.u_gold.cleared);
      inv_credits:    assert (u_pair.u_mut.credits_used == u_pair.u_gold.credits_used);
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
