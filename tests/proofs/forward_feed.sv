// A forward pass as the lane clocks it, with what it gives its rate unit.
module forward_feed #(
  parameter int RESET_CYCLES = 16
) (
  input logic         free_clk,
  input logic         enable_next,
  input logic         reset_next,
  input logic         group_valid_next,
  input logic         group_slot_next,
  input logic [255:0] group_coefs_next,
  input logic [5:0]   group_index_next,
  input logic [31:0]  group_descriptor_next,
  input logic         group_bank_next,
  input logic         group_unit_first_next,
  input logic         group_unit_last_next,
  input logic [63:0]  table_next
);

  // LANE REGISTERS
  // Every input of the pass leaves a register of the lane on the rising edge
  // of its clock, and the bin-cost macro's read data leaves the macro's own
  // output register on the same edge.
  logic         forward_enable;
  logic         reset;
  logic         group_valid;
  logic         group_slot;
  logic [255:0] group_coefs;
  logic [5:0]   group_index;
  logic [31:0]  group_descriptor;
  logic         group_bank;
  logic         group_unit_first;
  logic         group_unit_last;
  logic [63:0]  table_data;
  logic [4:0]   start_cycles;         // free_clk cycles since the start, up to the reset length

  always_ff @(posedge free_clk) begin
    forward_enable <= enable_next;
    reset <= reset_next;
    group_valid <= group_valid_next;
    group_slot <= group_slot_next;
    group_coefs <= group_coefs_next;
    group_index <= group_index_next;
    group_descriptor <= group_descriptor_next;
    group_bank <= group_bank_next;
    group_unit_first <= group_unit_first_next;
    group_unit_last <= group_unit_last_next;
    table_data <= table_next;
    if (start_cycles != 5'(RESET_CYCLES)) start_cycles <= start_cycles + 5'd1;
  end

  // FORWARD PASS
  logic forward_clock;

  rdoq_clock_gate u_forward_gate (
    .clk         (free_clk),
    .enable      (forward_enable),
    .reset       (reset),
    .test_enable (1'b0),
    .gated_clock (forward_clock)
  );

  logic [1:0] group_ready;
  logic       table_read;
  logic [6:0] table_address;

  rdoq_forward u_forward (
    .clk              (forward_clock),
    .free_clk         (free_clk),
    .clock_enable     (forward_enable),
    .reset            (reset),
    .test_enable      (1'b0),
    .group_valid      (group_valid),
    .group_ready      (group_ready),
    .group_slot       (group_slot),
    .group_coefs      (group_coefs),
    .group_index      (group_index),
    .group_descriptor (group_descriptor),
    .group_bank       (group_bank),
    .group_unit_first (group_unit_first),
    .group_unit_last  (group_unit_last),
    .table_read       (table_read),
    .table_address    (table_address),
    .table_data       (table_data),
    .writeback_valid  (),
    .writeback_slot   (),
    .writeback_levels (),
    .survivor_valid   (),
    .survivor_slot    (),
    .survivor_word    (),
    .end_valid        (),
    .end_slot         (),
    .end_state        (),
    .end_cost         ()
  );

  // UNITS FROM THE LANE
  // The lane offers a slot's groups only after it has assigned that slot a
  // unit, first group first, so the first group that a slot takes after reset
  // starts a unit.
  logic [1:0] slot_taken;

  always_ff @(posedge forward_clock) begin
    if (reset) begin
      slot_taken <= 2'b00;
    end else if (group_valid && group_ready[group_slot]) begin
      slot_taken[group_slot] <= 1'b1;
    end
  end

  always_comb begin
    if (start_cycles != 5'(RESET_CYCLES)) assume (reset_next);
    if (group_valid && group_ready[group_slot] && !slot_taken[group_slot]) assume (group_unit_first);
  end

  // FEED
  // What the rate unit may take as given about its feed: a unit is announced
  // only to a free slot, a block switch comes with a coefficient and only once
  // the slot's block is ready, and a slot's first coefficient after reset
  // switches blocks.
  logic       feed_valid;
  logic       feed_slot;
  logic       feed_switch;
  logic [1:0] switched;

  assign feed_valid = u_forward.u_rate.feed_valid;
  assign feed_slot = u_forward.u_rate.feed_slot;
  assign feed_switch = u_forward.u_rate.feed_switch;

  always_ff @(posedge forward_clock) begin
    if (reset) begin
      switched <= 2'b00;
    end else if (feed_valid && feed_switch) begin
      switched[feed_slot] <= 1'b1;
    end
  end

  always_comb begin
    assert (u_forward.u_rate.switch_start == feed_switch);
    assert (u_forward.u_rate.switch_slot == feed_slot);
    assert (u_forward.u_rate.unit_slot == feed_slot);
    if (u_forward.u_rate.unit_load) assert (u_forward.unit_free[feed_slot]);
    if (feed_switch) assert (feed_valid && u_forward.block_ready[feed_slot]);
    if (!reset && feed_valid && !feed_switch) assert (switched[feed_slot]);
  end

endmodule
