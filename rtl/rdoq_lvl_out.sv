// Output unit: drains the lanes in sequence-number order onto the level port.
module rdoq_lvl_out #(
  parameter int LANES = 3
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 port_reset,         // clears the port skid buffer one edge before reset
  input  logic                 test_enable,

  // LANE HEADS
  input  logic [LANES-1:0]     out_valid,
  input  logic [8*LANES-1:0]   out_seq,
  input  logic [128*LANES-1:0] out_data,
  input  logic [LANES-1:0]     out_last,
  input  logic [32*LANES-1:0]  out_cost,
  input  logic [8*LANES-1:0]   out_tag,
  output logic [LANES-1:0]     out_pop,

  // LEVEL PORT
  output logic                 lvl_valid,
  input  logic                 lvl_ready,
  output logic [127:0]         lvl_data,
  output logic                 lvl_last,
  output logic [31:0]          lvl_cost,
  output logic [7:0]           lvl_tag,

  // STATUS
  input  logic [7:0]           issue_seq,
  output logic                 busy,
  output logic [31:0]          units
);

  // LANE SELECTION
  // The lane holding the next sequence number is found one cycle before its
  // first pop and kept until its last beat, so the pop decision is one AND.
  logic [7:0]       next_seq;
  logic             active;
  logic [LANES-1:0] active_lane;
  logic [LANES-1:0] match;
  logic             room;
  logic             pushed;
  logic             pushed_last;
  logic             head_last;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      match[lane] = out_valid[lane] & (out_seq[8*lane +: 8] == next_seq);
    end
  end

  assign out_pop = (active & room) ? (active_lane & out_valid) : '0;
  assign pushed = |out_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_seq <= 8'd0;
      active <= 1'b0;
    end else if (!active) begin
      active <= |match;
    end else if (pushed & pushed_last) begin
      active <= 1'b0;
      next_seq <= next_seq + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      active_lane <= match;
    end
  end

  // BEAT MUX
  logic [127:0] beat_data;
  logic [31:0]  beat_cost;
  logic [7:0]   beat_tag;

  always_comb begin
    beat_data = '0;
    beat_cost = '0;
    beat_tag = '0;
    pushed_last = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (active_lane[lane]) begin
        beat_data = beat_data | out_data[128*lane +: 128];
        beat_cost = beat_cost | out_cost[32*lane +: 32];
        beat_tag = beat_tag | out_tag[8*lane +: 8];
        pushed_last = pushed_last | out_last[lane];
      end
    end
  end

  // OUTPUT SKID BUFFER
  rdoq_skid #(
    .WIDTH (169)
  ) u_skid (
    .clk         (clk),
    .reset       (port_reset),
    .test_enable (test_enable),
    .in_allow    (1'b1),
    .in_valid    (pushed),
    .in_ready    (room),
    .in_data     ({pushed_last, pushed_last ? beat_cost : 32'd0, beat_tag, beat_data}),
    .out_valid   (lvl_valid),
    .out_ready   (lvl_ready),
    .out_data    ({head_last, lvl_cost, lvl_tag, lvl_data})
  );

  // The skid buffer's data registers have no reset, so lvl_last is held low outside a beat.
  assign lvl_last = lvl_valid & head_last;

  // UNIT COUNT
  always_ff @(posedge clk) begin
    if (reset) begin
      units <= 32'd0;
    end else if (lvl_valid & lvl_ready & lvl_last) begin
      units <= units + 32'd1;
    end
  end

  assign busy = active | lvl_valid | (issue_seq != next_seq);

endmodule
