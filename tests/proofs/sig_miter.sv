// Two rate units, the second with mutant 12, each driving its own trellis.
module sig_miter #(
  parameter int RESET_CYCLES = 16
) (
  input logic        free_clk,
  input logic        enable_next,
  input logic        reset_next,
  input logic        unit_load_next,
  input logic        unit_bank_next,
  input logic [9:0]  unit_lambda_next,
  input logic [2:0]  unit_first_type_next,
  input logic [2:0]  unit_zero_type_next,
  input logic        unit_multiple_next,
  input logic        feed_valid_next,
  input logic        feed_slot_next,
  input logic        feed_switch_next,
  input logic [3:0]  feed_sig_index_next,
  input logic        feed_hevc_next,
  input logic [2:0]  feed_position_next,
  input logic [9:0]  feed_lambda_next,
  input logic        feed_boundary_next,
  input logic        feed_unit_start_next,
  input logic        feed_unit_end_next,
  input logic        cand_more_high_next,
  input logic        cand_one_valid_next,
  input logic        cand_more_valid_next,
  input logic        cand_carried_next,
  input logic [23:0] cand_zero_distortion_next,
  input logic [23:0] cand_one_distortion_next,
  input logic [23:0] cand_more_distortion_next,
  input logic [5:0]  cand_bits_zero_next,
  input logic [5:0]  cand_bits_one_next,
  input logic [63:0] table_next
);

  // FORWARD PASS REGISTERS
  // The rate unit's inputs leave registers of the forward pass, or logic
  // behind them, and the bin-cost data leaves the macro's output register, all
  // on the rising edge of free_clk.
  logic        clock_enable;
  logic        reset;
  logic        unit_load;
  logic        unit_bank;
  logic [9:0]  unit_lambda;
  logic [2:0]  unit_first_type;
  logic [2:0]  unit_zero_type;
  logic        unit_multiple;
  logic        feed_valid;
  logic        feed_slot;
  logic        feed_switch;
  logic [3:0]  feed_sig_index;
  logic        feed_hevc;
  logic [2:0]  feed_position;
  logic [9:0]  feed_lambda;
  logic        feed_boundary;
  logic        feed_unit_start;
  logic        feed_unit_end;
  logic        cand_more_high;
  logic        cand_one_valid;
  logic        cand_more_valid;
  logic        cand_carried;
  logic [23:0] cand_zero_distortion;
  logic [23:0] cand_one_distortion;
  logic [23:0] cand_more_distortion;
  logic [5:0]  cand_bits_zero;
  logic [5:0]  cand_bits_one;
  logic [63:0] table_data;
  logic [4:0]  start_cycles;         // free_clk cycles since the start, up to the reset length

  always_ff @(posedge free_clk) begin
    clock_enable <= enable_next;
    reset <= reset_next;
    unit_load <= unit_load_next;
    unit_bank <= unit_bank_next;
    unit_lambda <= unit_lambda_next;
    unit_first_type <= unit_first_type_next;
    unit_zero_type <= unit_zero_type_next;
    unit_multiple <= unit_multiple_next;
    feed_valid <= feed_valid_next;
    feed_slot <= feed_slot_next;
    feed_switch <= feed_switch_next;
    feed_sig_index <= feed_sig_index_next;
    feed_hevc <= feed_hevc_next;
    feed_position <= feed_position_next;
    feed_lambda <= feed_lambda_next;
    feed_boundary <= feed_boundary_next;
    feed_unit_start <= feed_unit_start_next;
    feed_unit_end <= feed_unit_end_next;
    cand_more_high <= cand_more_high_next;
    cand_one_valid <= cand_one_valid_next;
    cand_more_valid <= cand_more_valid_next;
    cand_carried <= cand_carried_next;
    cand_zero_distortion <= cand_zero_distortion_next;
    cand_one_distortion <= cand_one_distortion_next;
    cand_more_distortion <= cand_more_distortion_next;
    cand_bits_zero <= cand_bits_zero_next;
    cand_bits_one <= cand_bits_one_next;
    table_data <= table_next;
    if (start_cycles != 5'(RESET_CYCLES)) start_cycles <= start_cycles + 5'd1;
  end

  logic clk;

  rdoq_clock_gate u_forward_gate (
    .clk         (free_clk),
    .enable      (clock_enable),
    .reset       (reset),
    .test_enable (1'b0),
    .gated_clock (clk)
  );

  // RATE UNITS AND TRELLISES
  typedef struct packed {
    logic [1:0]            unit_free;
    logic [1:0]            block_ready;
    logic                  table_read;
    logic [6:0]            table_address;
    logic                  step_valid;
    logic                  step_slot;
    logic [2:0]            step_position;
    logic                  step_boundary;
    logic                  step_unit_start;
    logic                  step_unit_end;
    logic [24:0]           cost_zero;
    logic [1:0][2:0][24:0] cost_one;
    logic [1:0][3:0][24:0] cost_more;
    logic [1:0]            pick_one;
    logic [1:0]            pick_two;
    logic [1:0][1:0]       pick_three;
    logic                  one_valid;
    logic                  more_valid;
  } rate_t;

  typedef struct packed {
    logic         survivor_valid;
    logic         survivor_slot;
    logic [127:0] survivor_word;
    logic         end_valid;
    logic         end_slot;
    logic [2:0]   end_state;
    logic [31:0]  end_cost;
  } trellis_t;

  rate_t    gold_rate;
  rate_t    gate_rate;
  trellis_t gold;
  trellis_t gate;

  rdoq_rate u_gold_rate (
    .clk, .free_clk, .clock_enable, .reset, .unit_load, .unit_bank, .unit_lambda, .unit_first_type,
    .unit_zero_type, .unit_multiple, .table_data, .feed_valid, .feed_slot, .feed_switch,
    .feed_sig_index, .feed_hevc, .feed_position, .feed_lambda, .feed_boundary, .feed_unit_start,
    .feed_unit_end, .cand_more_high, .cand_one_valid, .cand_more_valid, .cand_carried,
    .cand_zero_distortion, .cand_one_distortion, .cand_more_distortion, .cand_bits_zero,
    .cand_bits_one,
    .test_enable     (1'b0),
    .unit_slot       (feed_slot),
    .switch_start    (feed_switch),
    .switch_slot     (feed_slot),
    .unit_free       (gold_rate.unit_free),
    .block_ready     (gold_rate.block_ready),
    .table_read      (gold_rate.table_read),
    .table_address   (gold_rate.table_address),
    .step_valid      (gold_rate.step_valid),
    .step_slot       (gold_rate.step_slot),
    .step_position   (gold_rate.step_position),
    .step_boundary   (gold_rate.step_boundary),
    .step_unit_start (gold_rate.step_unit_start),
    .step_unit_end   (gold_rate.step_unit_end),
    .cost_zero       (gold_rate.cost_zero),
    .cost_one        (gold_rate.cost_one),
    .cost_more       (gold_rate.cost_more),
    .pick_one        (gold_rate.pick_one),
    .pick_two        (gold_rate.pick_two),
    .pick_three      (gold_rate.pick_three),
    .one_valid       (gold_rate.one_valid),
    .more_valid      (gold_rate.more_valid)
  );

  rdoq_rate_mutant12 #(
    .MUTANT (1'b1)
  ) u_gate_rate (
    .clk, .free_clk, .clock_enable, .reset, .unit_load, .unit_bank, .unit_lambda, .unit_first_type,
    .unit_zero_type, .unit_multiple, .table_data, .feed_valid, .feed_slot, .feed_switch,
    .feed_sig_index, .feed_hevc, .feed_position, .feed_lambda, .feed_boundary, .feed_unit_start,
    .feed_unit_end, .cand_more_high, .cand_one_valid, .cand_more_valid, .cand_carried,
    .cand_zero_distortion, .cand_one_distortion, .cand_more_distortion, .cand_bits_zero,
    .cand_bits_one,
    .test_enable     (1'b0),
    .unit_slot       (feed_slot),
    .switch_start    (feed_switch),
    .switch_slot     (feed_slot),
    .unit_free       (gate_rate.unit_free),
    .block_ready     (gate_rate.block_ready),
    .table_read      (gate_rate.table_read),
    .table_address   (gate_rate.table_address),
    .step_valid      (gate_rate.step_valid),
    .step_slot       (gate_rate.step_slot),
    .step_position   (gate_rate.step_position),
    .step_boundary   (gate_rate.step_boundary),
    .step_unit_start (gate_rate.step_unit_start),
    .step_unit_end   (gate_rate.step_unit_end),
    .cost_zero       (gate_rate.cost_zero),
    .cost_one        (gate_rate.cost_one),
    .cost_more       (gate_rate.cost_more),
    .pick_one        (gate_rate.pick_one),
    .pick_two        (gate_rate.pick_two),
    .pick_three      (gate_rate.pick_three),
    .one_valid       (gate_rate.one_valid),
    .more_valid      (gate_rate.more_valid)
  );

  rdoq_trellis u_gold_trellis (
    .clk, .free_clk, .clock_enable, .reset,
    .test_enable     (1'b0),
    .step_valid      (gold_rate.step_valid),
    .step_slot       (gold_rate.step_slot),
    .step_position   (gold_rate.step_position),
    .step_boundary   (gold_rate.step_boundary),
    .step_unit_start (gold_rate.step_unit_start),
    .step_unit_end   (gold_rate.step_unit_end),
    .cost_zero       (gold_rate.cost_zero),
    .cost_one        (gold_rate.cost_one),
    .cost_more       (gold_rate.cost_more),
    .pick_one        (gold_rate.pick_one),
    .pick_two        (gold_rate.pick_two),
    .pick_three      (gold_rate.pick_three),
    .one_valid       (gold_rate.one_valid),
    .more_valid      (gold_rate.more_valid),
    .survivor_valid  (gold.survivor_valid),
    .survivor_slot   (gold.survivor_slot),
    .survivor_word   (gold.survivor_word),
    .end_valid       (gold.end_valid),
    .end_slot        (gold.end_slot),
    .end_state       (gold.end_state),
    .end_cost        (gold.end_cost)
  );

  rdoq_trellis u_gate_trellis (
    .clk, .free_clk, .clock_enable, .reset,
    .test_enable     (1'b0),
    .step_valid      (gate_rate.step_valid),
    .step_slot       (gate_rate.step_slot),
    .step_position   (gate_rate.step_position),
    .step_boundary   (gate_rate.step_boundary),
    .step_unit_start (gate_rate.step_unit_start),
    .step_unit_end   (gate_rate.step_unit_end),
    .cost_zero       (gate_rate.cost_zero),
    .cost_one        (gate_rate.cost_one),
    .cost_more       (gate_rate.cost_more),
    .pick_one        (gate_rate.pick_one),
    .pick_two        (gate_rate.pick_two),
    .pick_three      (gate_rate.pick_three),
    .one_valid       (gate_rate.one_valid),
    .more_valid      (gate_rate.more_valid),
    .survivor_valid  (gate.survivor_valid),
    .survivor_slot   (gate.survivor_slot),
    .survivor_word   (gate.survivor_word),
    .end_valid       (gate.end_valid),
    .end_slot        (gate.end_slot),
    .end_state       (gate.end_state),
    .end_cost        (gate.end_cost)
  );

  // FEED
  // What the forward pass gives the rate unit: a unit is announced only to a
  // free slot, a block switch comes with a coefficient and only once the
  // slot's block is ready, a slot's first coefficient after reset switches
  // blocks, and no significance word of a slot loads in a cycle in which the
  // slot copies its words. The proofs forward_feed and sig_load show these on
  // the forward pass as written.
  logic [1:0] switched;              // a block switch of the slot since reset
  logic [1:0] copied;                // a significance copy of the slot since reset

  always_ff @(posedge clk) begin
    if (reset) begin
      switched <= 2'b00;
      copied <= 2'b00;
    end else begin
      if (feed_valid && feed_switch) switched[feed_slot] <= 1'b1;
      copied <= copied | u_gold_rate.sig_copy;
    end
  end

  always_comb begin
    if (start_cycles != 5'(RESET_CYCLES)) assume (reset_next);
    if (unit_load) assume (gold_rate.unit_free[feed_slot]);
    if (feed_switch) assume (feed_valid && gold_rate.block_ready[feed_slot]);
    if (!reset && feed_valid && !feed_switch) assume (switched[feed_slot]);
    if (!reset && u_gold_rate.read_pending && !gold_rate.table_address[2]) begin
      assume (!u_gold_rate.sig_copy[u_gold_rate.read_slot]);
    end
  end

  // OUTPUTS
  // The control that returns to the forward pass and every trellis output
  // match in every cycle.
  always_comb begin
    assert (gate_rate.unit_free == gold_rate.unit_free);
    assert (gate_rate.block_ready == gold_rate.block_ready);
    assert (gate_rate.table_read == gold_rate.table_read);
    assert (gate_rate.table_address == gold_rate.table_address);
    assert (gate == gold);
  end

  // STATE
  // Every register pair matches, except the mutant's word, the copy of slot 0
  // and the significance data behind it, each of which differs only where it
  // is not used. Stating this lets the engine close the proof by induction.
  `define SAME_RATE(name) assert (u_gate_rate.name == u_gold_rate.name);
  `define SAME_TRELLIS(name) assert (u_gate_trellis.name == u_gold_trellis.name);
  `define SAME_GATE(path) assert (u_gate_rate.path.u_icg.enable_latched == u_gold_rate.path.u_icg.enable_latched);

  logic [63:0] gold_word;
  logic [63:0] gate_word;
  logic        gold_word_open;

  assign gold_word = u_gold_rate.g_slot_block[0].g_sig_word[2].sig_word;
  assign gate_word = u_gate_rate.g_slot_block[0].g_sig_word[2].sig_word;
  assign gold_word_open = u_gold_rate.g_slot_block[0].g_sig_word[2].u_sig_gate.u_icg.enable_latched;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_comb begin
      `SAME_RATE(g_sequencer[s].unit_pending)
      `SAME_RATE(g_sequencer[s].sig_owed)
      `SAME_RATE(g_sequencer[s].cost_owed)
      `SAME_RATE(g_sequencer[s].state)
      `SAME_RATE(g_sequencer[s].word)
      `SAME_RATE(g_sequencer[s].bank)
      `SAME_RATE(g_sequencer[s].lambda)
      `SAME_RATE(g_sequencer[s].first_type)
      `SAME_RATE(g_sequencer[s].zero_type)
      `SAME_RATE(g_sequencer[s].multiple)
      `SAME_GATE(g_sequencer[s].u_unit_gate)
      `SAME_GATE(g_slot_block[s].u_sig_now_gate)
      `SAME_GATE(g_slot_block[s].u_cost_now_gate)
    end

    for (genvar w = 0; w < 4; w++) begin : g_word
      if (s != 0 || w != 2) begin : g_same
        always_comb begin
          `SAME_RATE(g_slot_block[s].g_sig_word[w].sig_word)
          `SAME_GATE(g_slot_block[s].g_sig_word[w].u_sig_gate)
        end
      end
    end

    for (genvar x = 0; x < 2; x++) begin : g_set
      for (genvar k = 0; k < 6; k++) begin : g_pair
        always_comb begin
          `SAME_GATE(g_slot_block[s].g_cost_set[x].g_pair[k].u_pair_gate)
        end
      end
    end
  end

  for (genvar x = 0; x < 2; x++) begin : g_set
    always_comb begin
      for (int k = 0; k < 3; k++) begin
        `SAME_RATE(g_set[x].one_cost_8[k])
      end
      for (int k = 0; k < 4; k++) begin
        `SAME_RATE(g_set[x].more_cost_8[k])
      end

      // O and G edges that are not valid are dead in the trellis
      if (gold_rate.pick_one[x] || gold_rate.pick_two[x] || gold_rate.pick_three[x][0]) assert (gold_rate.one_valid);
      if (gold_rate.pick_three[x][1]) assert (gold_rate.more_valid);

      `SAME_TRELLIS(g_set[x].sum_pick)
      `SAME_TRELLIS(g_set[x].first_live)
      for (int k = 0; k < 8; k++) begin
        `SAME_TRELLIS(g_set[x].sum_key[k])
      end
    end
  end

  always_comb begin
    `SAME_RATE(read_turn)
    `SAME_RATE(read_last_slot)
    `SAME_RATE(cost_gap)
    `SAME_RATE(read_slot)
    `SAME_RATE(read_lambda)
    `SAME_RATE(read_pending)
    `SAME_RATE(cost_word)
    `SAME_RATE(cost_word_index)
    `SAME_RATE(cost_word_slot)
    `SAME_RATE(cost_lambda)
    `SAME_RATE(cost_lambda_triple)
    `SAME_RATE(cost_active)
    `SAME_RATE(cost_quarter)
    `SAME_RATE(product[0])
    `SAME_RATE(product[1])
    `SAME_RATE(product_valid)
    `SAME_RATE(product_slot)
    `SAME_RATE(product_set)
    `SAME_RATE(product_pair)
    `SAME_RATE(cost_next)
    `SAME_RATE(cost_now)
    `SAME_RATE(sig_now[1])
    `SAME_GATE(u_read_gate)
    `SAME_GATE(u_cost_word_gate)

    `SAME_RATE(tag_valid)
    `SAME_RATE(tag_slot)
    `SAME_RATE(tag_switch)
    `SAME_RATE(tag_hevc)
    `SAME_RATE(tag_boundary)
    `SAME_RATE(tag_unit_start)
    `SAME_RATE(tag_unit_end)
    for (int n = 1; n <= 4; n++) begin
      `SAME_RATE(tag_sig_index[n])
    end
    for (int n = 1; n <= 8; n++) begin
      `SAME_RATE(tag_position[n])
    end
    for (int n = 1; n <= 7; n++) begin
      `SAME_RATE(tag_lambda[n])
    end
    `SAME_RATE(tag_triple[5])
    `SAME_RATE(tag_triple[6])

    `SAME_RATE(main_product_7)
    `SAME_RATE(three_product_7)
    `SAME_RATE(zero_distortion_7)
    `SAME_RATE(one_distortion_7)
    `SAME_RATE(more_distortion_7)
    `SAME_RATE(zero_less_one_7)
    `SAME_RATE(zero_less_more_7)
    `SAME_RATE(one_less_more_7)
    `SAME_RATE(more_high_7)
    `SAME_RATE(one_valid_7)
    `SAME_RATE(more_valid_7)
    `SAME_RATE(carried_7)
    `SAME_RATE(zero_8)
    `SAME_RATE(one_valid_8)
    `SAME_RATE(more_valid_8)
    `SAME_RATE(one_over_three_8)

    // step outputs other than the O and G costs
    `SAME_RATE(step_valid)
    `SAME_RATE(step_slot)
    `SAME_RATE(step_position)
    `SAME_RATE(step_boundary)
    `SAME_RATE(step_unit_start)
    `SAME_RATE(step_unit_end)
    `SAME_RATE(cost_zero)
    `SAME_RATE(pick_one)
    `SAME_RATE(pick_two)
    `SAME_RATE(pick_three)
    `SAME_RATE(one_valid)
    `SAME_RATE(more_valid)

    // mutant 12's word
    if (free_clk) begin
      word_high: assert (gate_word == gold_word);
    end else begin
      if (gold_word_open) word_data: assert (gate_word == table_data);
      if (gate_word != gold_word) word_open: assert (gold_word_open);
    end

    // copies and the coefficients that read them
    `SAME_RATE(sig_next[1])
    `SAME_RATE(sig_next[0][127:0])
    `SAME_RATE(sig_next[0][255:192])
    if (copied[0]) `SAME_RATE(sig_now[0])
    for (int s = 0; s < 2; s++) begin
      if (switched[s] && !copied[s]) assert (owed(1, s));
      for (int k = 1; k <= 3; k++) begin
        if (u_gold_rate.tag_valid[k] && u_gold_rate.tag_slot[k] == 1'(s)) begin
          assert (switched[s] && (copied[s] || owed(k, s)));
        end
      end
      if (u_gold_rate.tag_valid[4] && u_gold_rate.tag_slot[4] == 1'(s)) assert (copied[s]);
    end

    // significance data behind the copy
    if (u_gold_rate.tag_valid[5]) `SAME_RATE(sig_pair_5)
    if (u_gold_rate.tag_valid[6]) begin
      `SAME_RATE(sig_zero_product_6)
      `SAME_RATE(sig_one_product_6)
    end
    if (u_gold_rate.tag_valid[7]) begin
      `SAME_RATE(sig_zero_product_7)
      `SAME_RATE(sig_one_product_7)
    end
    if (u_gold_rate.one_valid_8) begin
      `SAME_RATE(one_base_8)
      `SAME_RATE(zero_over_one_8)
    end
    if (u_gold_rate.more_valid_8) begin
      `SAME_RATE(more_base_8)
      `SAME_RATE(three_base_8)
      `SAME_RATE(zero_over_three_8)
    end
    if (gold_rate.one_valid) `SAME_RATE(cost_one)
    if (gold_rate.more_valid) `SAME_RATE(cost_more)

    for (int s = 0; s < 8; s++) begin
      `SAME_TRELLIS(metric[s])
    end
    `SAME_TRELLIS(sum_position)
    `SAME_TRELLIS(sum_slot)
    `SAME_TRELLIS(sum_boundary)
    `SAME_TRELLIS(sum_valid)
    `SAME_TRELLIS(sum_unit_end)
    for (int x = 0; x < 2; x++) begin
      `SAME_TRELLIS(best_pred[x])
      `SAME_TRELLIS(best_decision[x])
      `SAME_TRELLIS(pack[x])
    end
    `SAME_TRELLIS(final_valid)
    `SAME_TRELLIS(final_slot)
    `SAME_TRELLIS(u_final_gate.u_icg.enable_latched)
  end

  // A block switch of slot s that has not reached its copy yet, in tag stage
  // k to 3
  function automatic logic owed(input int k, input int s);
    logic found;
    found = 1'b0;
    for (int j = k; j <= 3; j++) begin
      found |= u_gold_rate.tag_valid[j] & u_gold_rate.tag_switch[j] & (u_gold_rate.tag_slot[j] == 1'(s));
    end
    return found;
  endfunction

endmodule
