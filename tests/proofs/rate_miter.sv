// Two rate units on the same inputs, except that the second may also see
// feed_unit_start at any boundary feed, as mutant 5 gives it from buffer 2.
// Only step_unit_start may differ, and only at a boundary step.
module rate_miter (
  input logic        clk,
  input logic        free_clk,
  input logic        clock_enable,
  input logic        reset,
  input logic        test_enable,
  input logic        unit_load,
  input logic        unit_slot,
  input logic        unit_bank,
  input logic [9:0]  unit_lambda,
  input logic [2:0]  unit_first_type,
  input logic [2:0]  unit_zero_type,
  input logic        unit_multiple,
  input logic        switch_start,
  input logic        switch_slot,
  input logic [63:0] table_data,
  input logic        feed_valid,
  input logic        feed_slot,
  input logic        feed_switch,
  input logic [3:0]  feed_sig_index,
  input logic        feed_hevc,
  input logic [2:0]  feed_position,
  input logic [9:0]  feed_lambda,
  input logic        feed_boundary,
  input logic        feed_unit_start,
  input logic        feed_unit_end,
  input logic        cand_more_high,
  input logic        cand_one_valid,
  input logic        cand_more_valid,
  input logic        cand_carried,
  input logic [23:0] cand_zero_distortion,
  input logic [23:0] cand_one_distortion,
  input logic [23:0] cand_more_distortion,
  input logic [5:0]  cand_bits_zero,
  input logic [5:0]  cand_bits_one,
  input logic        boundary_start          // free choice of the mutant's extra start
);

  typedef struct packed {
    logic [1:0]            unit_free;
    logic [1:0]            block_ready;
    logic                  table_read;
    logic [6:0]            table_address;
    logic                  step_valid;
    logic                  step_slot;
    logic [2:0]            step_position;
    logic                  step_boundary;
    logic                  step_unit_end;
    logic [24:0]           cost_zero;
    logic [1:0][2:0][24:0] cost_one;
    logic [1:0][3:0][24:0] cost_more;
    logic [1:0]            pick_one;
    logic [1:0]            pick_two;
    logic [1:0][1:0]       pick_three;
    logic                  one_valid;
    logic                  more_valid;
  } outputs_t;

  outputs_t gold;
  outputs_t gate;
  logic     gold_unit_start;
  logic     gate_unit_start;

  rdoq_rate u_gold (
    .clk, .free_clk, .clock_enable, .reset, .test_enable, .unit_load, .unit_slot, .unit_bank,
    .unit_lambda, .unit_first_type, .unit_zero_type, .unit_multiple, .switch_start, .switch_slot,
    .table_data, .feed_valid, .feed_slot, .feed_switch, .feed_sig_index, .feed_hevc, .feed_position,
    .feed_lambda, .feed_boundary, .feed_unit_start, .feed_unit_end, .cand_more_high, .cand_one_valid,
    .cand_more_valid, .cand_carried, .cand_zero_distortion, .cand_one_distortion,
    .cand_more_distortion, .cand_bits_zero, .cand_bits_one,
    .unit_free       (gold.unit_free),
    .block_ready     (gold.block_ready),
    .table_read      (gold.table_read),
    .table_address   (gold.table_address),
    .step_valid      (gold.step_valid),
    .step_slot       (gold.step_slot),
    .step_position   (gold.step_position),
    .step_boundary   (gold.step_boundary),
    .step_unit_start (gold_unit_start),
    .step_unit_end   (gold.step_unit_end),
    .cost_zero       (gold.cost_zero),
    .cost_one        (gold.cost_one),
    .cost_more       (gold.cost_more),
    .pick_one        (gold.pick_one),
    .pick_two        (gold.pick_two),
    .pick_three      (gold.pick_three),
    .one_valid       (gold.one_valid),
    .more_valid      (gold.more_valid)
  );

  rdoq_rate u_gate (
    .clk, .free_clk, .clock_enable, .reset, .test_enable, .unit_load, .unit_slot, .unit_bank,
    .unit_lambda, .unit_first_type, .unit_zero_type, .unit_multiple, .switch_start, .switch_slot,
    .table_data, .feed_valid, .feed_slot, .feed_switch, .feed_sig_index, .feed_hevc, .feed_position,
    .feed_lambda, .feed_boundary, .feed_unit_end, .cand_more_high, .cand_one_valid,
    .cand_more_valid, .cand_carried, .cand_zero_distortion, .cand_one_distortion,
    .cand_more_distortion, .cand_bits_zero, .cand_bits_one,
    .feed_unit_start (feed_unit_start | (feed_boundary & boundary_start)),
    .unit_free       (gate.unit_free),
    .block_ready     (gate.block_ready),
    .table_read      (gate.table_read),
    .table_address   (gate.table_address),
    .step_valid      (gate.step_valid),
    .step_slot       (gate.step_slot),
    .step_position   (gate.step_position),
    .step_boundary   (gate.step_boundary),
    .step_unit_start (gate_unit_start),
    .step_unit_end   (gate.step_unit_end),
    .cost_zero       (gate.cost_zero),
    .cost_one        (gate.cost_one),
    .cost_more       (gate.cost_more),
    .pick_one        (gate.pick_one),
    .pick_two        (gate.pick_two),
    .pick_three      (gate.pick_three),
    .one_valid       (gate.one_valid),
    .more_valid      (gate.more_valid)
  );

  always_comb begin
    assume (!test_enable);
    assert (gold == gate);
    if (gate_unit_start != gold_unit_start) begin
      assert (gate_unit_start && gold.step_boundary);
    end
  end

endmodule
