// Bin-cost table loader: framing, bank reservation and writes to every lane.
module rdoq_table_load #(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             port_reset,         // clears the port skid buffer one edge before reset
  input  logic             test_enable,

  // BIN-COST PORT
  input  logic             bins_valid,
  output logic             bins_ready,
  input  logic [63:0]      bins_data,
  input  logic             bins_last,

  // BANK HAND-OVER
  input  logic [1:0]       bank_free,
  input  logic             table_loaded,
  output logic             table_done,          // last word of a good table taken by every lane
  output logic             table_done_bank,

  // LANE WRITES
  output logic             table_write_valid,
  output logic [6:0]       table_write_address,
  output logic [63:0]      table_write_data,
  input  logic [LANES-1:0] table_write_ready,

  // STATUS
  output logic             table_error,         // pulse per discarded table
  output logic [15:0]      tables
);

  typedef enum logic [1:0] {
    WRITE,
    WRITE_END,
    DISCARD,
    SKIP
  } beat_t;

  typedef enum logic [1:0] {
    IDLE,
    LOADING,
    DROPPING
  } frame_t;

  // PORT FRAMING
  // Beats are counted as the port takes them, so that a bank is reserved
  // before the first word enters the skid buffer and ready never rises
  // for a table that has no bank to go to.
  frame_t     frame;
  frame_t     frame_next;
  logic [5:0] frame_word;
  logic       frame_bank;
  logic       accept;
  logic       start;
  beat_t      beat_kind;
  logic       reserved;
  logic       reserved_next;
  logic       release_bank;
  logic       allow;

  assign accept = bins_valid & bins_ready;
  assign start = accept & (frame == IDLE);

  always_comb begin
    frame_next = frame;
    beat_kind = WRITE;
    case (frame)
      IDLE: begin
        if (bins_last) begin
          beat_kind = DISCARD;
        end else begin
          frame_next = LOADING;
        end
      end
      LOADING: begin
        if (bins_last & (frame_word == 6'd63)) begin
          beat_kind = WRITE_END;
          frame_next = IDLE;
        end else if (bins_last) begin
          beat_kind = DISCARD;
          frame_next = IDLE;
        end else if (frame_word == 6'd63) begin
          beat_kind = DISCARD;
          frame_next = DROPPING;
        end
      end
      default: begin
        beat_kind = SKIP;
        if (bins_last) begin
          frame_next = IDLE;
        end
      end
    endcase
    if (!accept) begin
      frame_next = frame;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame <= IDLE;
      frame_word <= 6'd0;
      reserved <= 1'b0;
    end else begin
      frame <= frame_next;
      if (accept) begin
        frame_word <= (frame_next == LOADING) ? frame_word + 6'd1 : 6'd0;
      end
      reserved <= reserved_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      frame_bank <= ~bank_free[0];
    end
  end

  assign reserved_next = (reserved & ~release_bank) | start;
  assign allow = (frame_next != IDLE)
               | (~reserved_next & ~table_loaded & ~table_done & (|bank_free));

  // SKID BUFFER
  logic        head_valid;
  logic        head_pop;
  logic [72:0] head_data;
  beat_t       head_kind;
  logic [6:0]  head_address;

  rdoq_skid #(
    .WIDTH (73)
  ) u_skid (
    .clk         (clk),
    .reset       (port_reset),
    .test_enable (test_enable),
    .in_allow    (allow),
    .in_valid    (bins_valid),
    .in_ready    (bins_ready),
    .in_data     ({beat_kind, start ? ~bank_free[0] : frame_bank, frame_word, bins_data}),
    .out_valid   (head_valid),
    .out_ready   (head_pop),
    .out_data    (head_data)
  );

  assign head_kind = beat_t'(head_data[72:71]);
  assign head_address = head_data[70:64];

  // LANE WRITE REGISTER
  logic write_end;
  logic write_taken;
  logic write_load;
  logic write_clock;

  assign write_taken = table_write_valid & (&table_write_ready);
  assign write_load = head_valid & ~head_kind[1] & (~table_write_valid | write_taken);
  assign head_pop = write_load | (head_valid & head_kind[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      table_write_valid <= 1'b0;
    end else if (write_load) begin
      table_write_valid <= 1'b1;
    end else if (write_taken) begin
      table_write_valid <= 1'b0;
    end
  end

  rdoq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (write_load) begin
      table_write_address <= head_address;
      table_write_data <= head_data[63:0];
      write_end <= (head_kind == WRITE_END);
    end
  end

  // TABLE END
  // A table becomes loaded only when every lane has taken its last word, so
  // no unit bound to it can read the bank ahead of the write.
  logic discard;

  assign discard = head_valid & (head_kind == DISCARD);
  assign table_done = write_taken & write_end;
  assign table_done_bank = table_write_address[6];
  assign release_bank = table_done | discard;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_error <= 1'b0;
      tables <= 16'd0;
    end else begin
      table_error <= discard;
      if (table_done) begin
        tables <= tables + 16'd1;
      end
    end
  end

endmodule
