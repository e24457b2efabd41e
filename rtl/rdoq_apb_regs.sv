// APB3 registers and the snapshot transfer from the core clock domain.
module rdoq_apb_regs #(
  parameter int LANES = 3,
  parameter int SIDE_DEPTH = 24
) (
  // CORE SIDE
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        desc_error,
  input  logic        table_error,
  input  logic        table_current,
  input  logic        table_loaded,
  input  logic        input_busy,
  input  logic        output_busy,
  input  logic [31:0] units,
  input  logic [15:0] tables,

  // APB SIDE
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        apb_port_reset,     // clears the access registers one edge before apb_reset
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr
);

  localparam logic [31:0] ID_VALUE = 32'h5244_4F51;

  localparam logic [9:0] ID_WORD = 10'd0;
  localparam logic [9:0] STATUS_WORD = 10'd1;
  localparam logic [9:0] CONFIG_WORD = 10'd2;
  localparam logic [9:0] ERROR_WORD = 10'd3;
  localparam logic [9:0] UNITS_WORD = 10'd4;
  localparam logic [9:0] TABLES_WORD = 10'd5;

  // CORE SIDE OF THE SNAPSHOT TRANSFER
  // Every change of request carries a snapshot, and the snapshot register
  // holds still until the matching acknowledge comes back. A core reset
  // clears the request but keeps the register, because the APB side may
  // still be taking the snapshot that is in flight.
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        freeze;
  logic [1:0]  pending_events;
  logic [1:0]  new_events;
  logic [52:0] snapshot;
  logic        snapshot_clock;

  assign new_events = {table_error, desc_error};
  assign freeze = ~reset & (acknowledge_sync == request);

  rdoq_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      pending_events <= 2'b00;
    end else if (freeze) begin
      request <= ~request;
      pending_events <= 2'b00;
    end else begin
      pending_events <= pending_events | new_events;
    end
  end

  rdoq_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (freeze),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (snapshot_clock)
  );

  // The gate is open during reset, so the load must also test reset.
  always_ff @(posedge snapshot_clock) begin
    if (freeze) begin
      snapshot <= {pending_events | new_events,
                   input_busy | output_busy,
                   table_loaded,
                   table_current,
                   tables,
                   units};
    end
  end

  // APB SIDE OF THE SNAPSHOT TRANSFER
  logic        request_sync;
  logic        core_in_reset;
  logic        capture;
  logic [2:0]  status_copy;
  logic [31:0] units_copy;
  logic [15:0] tables_copy;
  logic [1:0]  error_flags;

  rdoq_sync u_request_sync (
    .clk (pclk),
    .d   (request),
    .q   (request_sync)
  );

  rdoq_sync u_reset_sync (
    .clk (pclk),
    .d   (reset),
    .q   (core_in_reset)
  );

  assign capture = ~apb_reset & ~core_in_reset & (request_sync != acknowledge);

  // Snapshots that arrive while the core is seen in reset are acknowledged
  // and dropped, which also brings the handshake to rest from any start.
  always_ff @(posedge pclk) begin
    if (core_in_reset | capture) begin
      acknowledge <= request_sync;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset | core_in_reset) begin
      status_copy <= 3'b000;
      units_copy <= 32'd0;
      tables_copy <= 16'd0;
    end else if (capture) begin
      status_copy <= snapshot[50:48];
      units_copy <= snapshot[31:0];
      tables_copy <= snapshot[47:32];
    end
  end

  // APB ACCESS
  logic        setup;
  logic        access;
  logic        completed;
  logic        completed_last;
  logic        respond;
  logic [9:0]  word;
  logic        mapped;
  logic        read_only;
  logic        access_error;
  logic [31:0] read_value;
  logic        clear_errors;

  assign setup = psel & ~penable;
  assign access = psel & penable;
  assign completed = access & pready;
  assign word = paddr[11:2];

  // A setup that directly follows a completed access gets one wait state.
  assign respond = (setup & ~completed_last) | (access & ~pready);

  assign mapped = (word <= TABLES_WORD) & (paddr[1:0] == 2'b00);
  assign read_only = (word != ERROR_WORD);
  logic        reset_visible;

  // ID and STATUS stay readable during a core reset, so software can poll it
  assign reset_visible = ~pwrite & ((word == ID_WORD) | (word == STATUS_WORD));
  assign access_error = ~mapped | (pwrite & read_only) | (core_in_reset & ~reset_visible);

  // The copies clear on the edge after core_in_reset rises, so STATUS masks
  // them: a read that shows the core reset shows bits 1 to 3 at zero.
  always_comb begin
    case (word)
      ID_WORD:     read_value = ID_VALUE;
      STATUS_WORD: read_value = {28'd0, status_copy & ~{3{core_in_reset}}, core_in_reset};
      CONFIG_WORD: read_value = {16'd0, 8'(SIDE_DEPTH), 6'd0, 2'(LANES)};
      ERROR_WORD:  read_value = {30'd0, error_flags};
      UNITS_WORD:  read_value = units_copy;
      TABLES_WORD: read_value = {16'd0, tables_copy};
      default:     read_value = 32'd0;
    endcase
  end

  // The access registers clear from apb_port_reset, so that pready is low
  // while the APB side is in reset.
  always_ff @(posedge pclk) begin
    if (apb_port_reset) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
      completed_last <= 1'b0;
      clear_errors <= 1'b0;
    end else begin
      pready <= respond;
      pslverr <= respond & access_error;
      prdata <= (respond & ~access_error & ~pwrite) ? read_value : 32'd0;
      completed_last <= completed;
      clear_errors <= respond & ~access_error & pwrite;
    end
  end

  // ERROR FLAGS
  // An event arriving with a write of 1 to its bit leaves the bit set.
  logic [1:0] error_clear;
  logic [1:0] error_set;

  assign error_clear = (completed & clear_errors) ? pwdata[1:0] : 2'b00;
  assign error_set = capture ? snapshot[52:51] : 2'b00;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      error_flags <= 2'b00;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

endmodule
