// Every word that the loader writes carries the same bank when frame_bank
// loads in every cycle but the table's first accepted beat, as in mutant 10.
module table_bank_check (
  input logic       clk,
  input logic       reset,
  input logic       accept,
  input logic       start,
  input logic [1:0] beat_kind,
  input logic       frame_bank,
  input logic [1:0] bank_free
);

  logic armed = 1'b0;                  // a reset edge has been seen
  logic late_bank;                     // frame_bank as the mutant loads it

  always_ff @(posedge clk) begin
    armed <= armed | reset;
    if (!start) late_bank <= ~bank_free[0];
    if (armed && !reset && accept && !start && !beat_kind[1]) begin
      assert (late_bank == frame_bank);
    end
  end

endmodule

// Lanes are cut out, so their unit-done reports are free. Each report
// stands for a unit that was bound to that bank, so no count goes below zero.
module bank_count_bound (
  input logic       clk,
  input logic       reset,
  input logic [7:0] count_zero,
  input logic [7:0] count_one,
  input logic [2:0] done_zero,
  input logic [2:0] done_one
);

  always_ff @(posedge clk) begin
    if (!reset) begin
      assume ({5'd0, done_zero} <= count_zero);
      assume ({5'd0, done_one} <= count_one);
    end
  end

endmodule

bind rdoq_table_load table_bank_check u_table_bank_check (
  .clk        (clk),
  .reset      (reset),
  .accept     (accept),
  .start      (start),
  .beat_kind  (beat_kind),
  .frame_bank (frame_bank),
  .bank_free  (bank_free)
);

bind rdoq_coef_in bank_count_bound u_bank_count_bound (
  .clk        (clk),
  .reset      (reset),
  .count_zero (bank_count[0]),
  .count_one  (bank_count[1]),
  .done_zero  (bank_done[0]),
  .done_one   (bank_done[1])
);
