// One slot's traceback and its copy with mutant 22, in the lane's setting.
// What the lane guarantees is assumed here, not proved:
// - a unit starts only in a cycle after the slot's previous unit is done,
//   and holds 1, 4, 16 or 64 groups
// - the forward pass never writes the slot's survivor macro in two cycles
//   running, and a write wins over a read in that cycle
// Each copy reads the macro for itself. Both get the same word when both
// read one address in the same cycle, and free data otherwise.
module traceback_miter (
  input logic         clk,
  input logic         reset,
  input logic         start,
  input logic [2:0]   start_state,
  input logic [6:0]   start_groups,
  input logic [7:0]   start_base,
  input logic [7:0]   start_word,
  input logic         survivor_write,
  input logic [127:0] shared_data,
  input logic [127:0] own_data,
  input logic         classes_taken
);

  // COPIES
  logic         gold_done;
  logic         gold_read;
  logic [7:0]   gold_address;
  logic         gold_grant;
  logic         gold_classes_valid;
  logic [31:0]  gold_classes;
  logic [7:0]   gold_classes_address;
  logic         gate_done;
  logic         gate_read;
  logic [7:0]   gate_address;
  logic         gate_grant;
  logic         gate_classes_valid;
  logic [31:0]  gate_classes;
  logic [7:0]   gate_classes_address;
  logic         same_word;
  logic [127:0] gate_data;

  assign gold_grant = gold_read & ~survivor_write;
  assign gate_grant = gate_read & ~survivor_write;
  assign gate_data = same_word ? shared_data : own_data;

  always_ff @(posedge clk) begin
    same_word <= gold_grant & gate_grant & (gold_address == gate_address);
  end

  rdoq_traceback u_gold (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (1'b0),
    .start            (start),
    .start_state      (start_state),
    .start_groups     (start_groups),
    .start_base       (start_base),
    .start_word       (start_word),
    .done             (gold_done),
    .survivor_read    (gold_read),
    .survivor_address (gold_address),
    .survivor_grant   (gold_grant),
    .survivor_data    (shared_data),
    .classes_valid    (gold_classes_valid),
    .classes          (gold_classes),
    .classes_address  (gold_classes_address),
    .classes_taken    (classes_taken)
  );

  rdoq_traceback_mutant22 u_gate (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (1'b0),
    .start            (start),
    .start_state      (start_state),
    .start_groups     (start_groups),
    .start_base       (start_base),
    .start_word       (start_word),
    .done             (gate_done),
    .survivor_read    (gate_read),
    .survivor_address (gate_address),
    .survivor_grant   (gate_grant),
    .survivor_data    (gate_data),
    .classes_valid    (gate_classes_valid),
    .classes          (gate_classes),
    .classes_address  (gate_classes_address),
    .classes_taken    (classes_taken)
  );

  // LANE
  logic busy;                          // a unit started and is not yet done
  logic write_before;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= (busy & ~gold_done) | start;
    end
    write_before <= survivor_write;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      assume (!reset && !busy);
      assume (start_groups == 7'd1 || start_groups == 7'd4 || start_groups == 7'd16 || start_groups == 7'd64);
    end
    if (write_before) assume (!survivor_write);
  end

  // OUTPUTS
  // The mutant may read the macro more often, but every read of the design
  // as written must be made alike, and nothing else may differ.
  always_comb begin
    assert (gate_done == gold_done);
    assert (gate_classes_valid == gold_classes_valid);
    assert (gate_classes == gold_classes);
    assert (gate_classes_address == gold_classes_address);
    if (gold_read) begin
      assert (gate_read && gate_address == gold_address);
    end
  end

  // STATE
  // While a unit is walked the copies differ only in the count of words
  // left, by 64, and in reads after the last word. Between units the
  // mutant's read is over before the next start.
  always_comb begin
    assert (u_gate.active == u_gold.active);
    assert (u_gate.state == u_gold.state);
    assert (u_gate.position == u_gold.position);
    assert (u_gate.upper == u_gold.upper);
    assert (u_gate.groups_left == u_gold.groups_left);
    assert (u_gate.group_address == u_gold.group_address);
    assert (u_gate.walked == u_gold.walked);
    assert (u_gate.classes_last == u_gold.classes_last);
    if (u_gold.active || gold_classes_valid || gold_done) assert (busy);
    if (gold_done) assert (!u_gold.active && !gold_classes_valid);
    if (gold_classes_valid && !u_gold.active) assert (u_gold.classes_last);
    if (gold_classes_valid && u_gold.classes_last) assert (!u_gold.active);
    if (u_gold.active) begin
      assert (u_gold.groups_left != 7'd0 && u_gold.groups_left <= 7'd64);
      assert (!(u_gold.survivor_read && u_gold.landing));
      assert (!(u_gate.survivor_read && u_gate.landing));
      assert (u_gold.words_left == {u_gold.groups_left, 1'b0} - u_gold.upper - u_gold.decisions_valid);
      assert (u_gate.words_left == u_gold.words_left + 8'd64);
      assert (u_gate.word_address == u_gold.word_address);
      assert (u_gate.decisions_valid == u_gold.decisions_valid);
      if (u_gold.decisions_valid) assert (u_gate.decisions == u_gold.decisions);
      if (u_gold.words_left != 8'd0) begin
        assert (u_gate.survivor_read == u_gold.survivor_read);
        assert (u_gate.landing == u_gold.landing);
        if (u_gold.landing) assert (same_word);
      end else begin
        assert (!u_gold.survivor_read && !u_gold.landing);
        assert (u_gold.decisions_valid && u_gold.upper && u_gold.groups_left == 7'd1);
      end
    end else begin
      assert (!u_gold.survivor_read && !u_gold.landing);
      if (u_gate.survivor_read) assert (gold_classes_valid || (gold_done && write_before));
    end
  end

endmodule
