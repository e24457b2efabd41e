// A significance word never loads in the cycle in which its slot copies the
// words, so that mutant 12, which loads it half a cycle early, is not seen.
module sig_load_check (
  input logic       clk,
  input logic       reset,
  input logic       read_turn,
  input logic       table_read,
  input logic       read_pending,
  input logic       read_slot,
  input logic [6:0] table_address,
  input logic [1:0] sig_copy,
  input logic [1:0] sig_owed,
  input logic [1:0] block_ready,
  input logic [8:1] tag_valid,
  input logic [6:1] tag_switch,
  input logic [8:1] tag_slot
);

  logic armed = 1'b0;                  // a reset edge has been seen

  always_ff @(posedge clk) begin
    armed <= armed | reset;
  end

  always_comb begin
    if (armed && !reset) begin
      if (read_pending && !table_address[2]) assert (!sig_copy[read_slot]);

      // A switch in the tag stages before the copy, or a block ready to
      // switch, means that the slot still owes its copy, and a slot that owes
      // it reads no significance word.
      for (int s = 0; s < 2; s++) begin
        if (block_ready[s]) assert (sig_owed[s]);
      end
      for (int k = 1; k <= 3; k++) begin
        if (tag_valid[k] && tag_switch[k]) assert (sig_owed[tag_slot[k]]);
      end
      if (table_read) assert (!read_turn);
      if ((table_read || read_pending) && !table_address[2]) assert (!sig_owed[read_slot]);
    end
  end

endmodule

bind rdoq_rate sig_load_check u_sig_load_check (
  .clk           (clk),
  .reset         (reset),
  .read_turn     (read_turn),
  .table_read    (table_read),
  .read_pending  (read_pending),
  .read_slot     (read_slot),
  .table_address (table_address),
  .sig_copy      (sig_copy),
  .sig_owed      ({g_sequencer[1].sig_owed, g_sequencer[0].sig_owed}),
  .block_ready   (block_ready),
  .tag_valid     (tag_valid),
  .tag_switch    (tag_switch),
  .tag_slot      (tag_slot)
);

// The forward pass clocked as the lane clocks it: its clock is the free clock
// through the lane's gate, which the pass's clock enable opens.
module forward_lane (
  input logic         free_clk,
  input logic         forward_enable,
  input logic         reset,
  input logic         group_valid,
  input logic         group_slot,
  input logic [255:0] group_coefs,
  input logic [5:0]   group_index,
  input logic [31:0]  group_descriptor,
  input logic         group_bank,
  input logic         group_unit_first,
  input logic         group_unit_last,
  input logic [63:0]  table_data
);

  logic forward_clock;

  rdoq_clock_gate u_forward_gate (
    .clk         (free_clk),
    .enable      (forward_enable),
    .reset       (reset),
    .test_enable (1'b0),
    .gated_clock (forward_clock)
  );

  rdoq_forward u_forward (
    .clk              (forward_clock),
    .free_clk         (free_clk),
    .clock_enable     (forward_enable),
    .reset            (reset),
    .test_enable      (1'b0),
    .group_valid      (group_valid),
    .group_ready      (),
    .group_slot       (group_slot),
    .group_coefs      (group_coefs),
    .group_index      (group_index),
    .group_descriptor (group_descriptor),
    .group_bank       (group_bank),
    .group_unit_first (group_unit_first),
    .group_unit_last  (group_unit_last),
    .table_read       (),
    .table_address    (),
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

endmodule
