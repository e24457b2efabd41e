// Two trellis copies on the same inputs, except that the second may also see
// step_unit_start at any boundary step, which is all that mutant 5 changes
// at the rate unit's outputs.
module trellis_miter (
  input logic                  clk,
  input logic                  free_clk,
  input logic                  clock_enable,
  input logic                  reset,
  input logic                  test_enable,
  input logic                  step_valid,
  input logic                  step_slot,
  input logic [2:0]            step_position,
  input logic                  step_boundary,
  input logic                  step_unit_start,
  input logic                  step_unit_end,
  input logic [24:0]           cost_zero,
  input logic [1:0][2:0][24:0] cost_one,
  input logic [1:0][3:0][24:0] cost_more,
  input logic [1:0]            pick_one,
  input logic [1:0]            pick_two,
  input logic [1:0][1:0]       pick_three,
  input logic                  one_valid,
  input logic                  more_valid,
  input logic                  boundary_start          // free choice of the mutant's extra start
);

  typedef struct packed {
    logic         survivor_valid;
    logic         survivor_slot;
    logic [127:0] survivor_word;
    logic         end_valid;
    logic         end_slot;
    logic [2:0]   end_state;
    logic [31:0]  end_cost;
  } outputs_t;

  outputs_t gold;
  outputs_t gate;

  rdoq_trellis u_gold (
    .clk, .free_clk, .clock_enable, .reset, .test_enable, .step_valid, .step_slot, .step_position,
    .step_boundary, .step_unit_start, .step_unit_end, .cost_zero, .cost_one, .cost_more,
    .pick_one, .pick_two, .pick_three, .one_valid, .more_valid,
    .survivor_valid (gold.survivor_valid),
    .survivor_slot  (gold.survivor_slot),
    .survivor_word  (gold.survivor_word),
    .end_valid      (gold.end_valid),
    .end_slot       (gold.end_slot),
    .end_state      (gold.end_state),
    .end_cost       (gold.end_cost)
  );

  rdoq_trellis u_gate (
    .clk, .free_clk, .clock_enable, .reset, .test_enable, .step_valid, .step_slot, .step_position,
    .step_boundary, .step_unit_end, .cost_zero, .cost_one, .cost_more,
    .pick_one, .pick_two, .pick_three, .one_valid, .more_valid,
    .step_unit_start (step_unit_start | (step_boundary & boundary_start)),
    .survivor_valid  (gate.survivor_valid),
    .survivor_slot   (gate.survivor_slot),
    .survivor_word   (gate.survivor_word),
    .end_valid       (gate.end_valid),
    .end_slot        (gate.end_slot),
    .end_state       (gate.end_state),
    .end_cost        (gate.end_cost)
  );

  always_comb begin
    assume (!test_enable);
    assert (gold == gate);
  end

  // STATE
  // Every register matches, except the sums of the edges that stay inside
  // a group, which only a boundary step changes and only a boundary step
  // follows. Stating this lets the engine close the proof by induction.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      assert (u_gate.metric[s] == u_gold.metric[s]);
    end
    assert (u_gate.sum_position == u_gold.sum_position);
    assert (u_gate.sum_slot == u_gold.sum_slot);
    assert (u_gate.sum_boundary == u_gold.sum_boundary);
    assert (u_gate.sum_valid == u_gold.sum_valid);
    assert (u_gate.sum_unit_end == u_gold.sum_unit_end);
    for (int x = 0; x < 2; x++) begin
      assert (u_gate.best_pred[x] == u_gold.best_pred[x]);
      assert (u_gate.best_decision[x] == u_gold.best_decision[x]);
      assert (u_gate.pack[x] == u_gold.pack[x]);
    end
    for (int k = 0; k < 3; k++) begin
      assert (u_gate.g_set[0].sum_key[k] == u_gold.g_set[0].sum_key[k]);
      assert (u_gate.g_set[1].sum_key[k] == u_gold.g_set[1].sum_key[k]);
    end
    for (int k = 3; k < 8; k++) begin
      if (!u_gold.sum_boundary) begin
        assert (u_gate.g_set[0].sum_key[k] == u_gold.g_set[0].sum_key[k]);
        assert (u_gate.g_set[1].sum_key[k] == u_gold.g_set[1].sum_key[k]);
      end
    end
    assert (u_gate.g_set[0].sum_pick == u_gold.g_set[0].sum_pick);
    assert (u_gate.g_set[1].sum_pick == u_gold.g_set[1].sum_pick);
    assert (u_gate.g_set[0].first_live == u_gold.g_set[0].first_live);
    assert (u_gate.g_set[1].first_live == u_gold.g_set[1].first_live);
    assert (u_gate.final_valid == u_gold.final_valid);
    assert (u_gate.final_slot == u_gold.final_slot);
  end

endmodule
