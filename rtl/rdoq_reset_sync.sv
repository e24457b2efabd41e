// Reset synchronizer with asynchronous assertion and synchronous release.
module rdoq_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset,
  output logic port_reset                // for the handshake registers at the ports
);

  logic [1:0] hold_n;                    // asynchronous-reset pair
  logic [1:0] delay;                     // plain flops for fan-out timing

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hold_n <= 2'b00;
    end else begin
      hold_n <= {hold_n[0], 1'b1};
    end
  end

  // DISTRIBUTION STAGES
  always_ff @(posedge clk) begin
    delay <= {delay[0], ~hold_n[1]};
  end

  // Scan shift and capture take the reset straight from the port because the
  // synchronizer flops are outside the chains.
  assign reset = test_mode ? ~reset_n : delay[1];

  // The handshake registers at the ports clear one edge before the logic
  // behind them, from the first plain flop, so that no port is ready while
  // that logic is in reset. They are released with it.
  assign port_reset = test_mode ? ~reset_n : (delay[0] | delay[1]);

endmodule
