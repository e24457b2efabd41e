// Coefficient ring of a lane with its port arbiter, side FIFO and output head.
module rdoq_coef_store #(
  parameter  int SIDE_DEPTH = 24,
  localparam int SIDE_BITS = $clog2(SIDE_DEPTH)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  // coefficient beats from the lane tap
  input  logic                   beat_valid,
  input  logic                   beat_upper,         // positions 8..15 of a group
  input  logic                   beat_single,        // one-beat unit, upper half zero
  input  logic [127:0]           beat_data,

  // unit records
  input  logic                   record_valid,
  input  logic [31:0]            record_descriptor,
  input  logic                   record_bank,
  input  logic [7:0]             record_seq,

  // side FIFO read for slot assignment
  input  logic [SIDE_BITS-1:0]   assign_index,
  output logic [31:0]            assign_descriptor,
  output logic                   assign_bank,

  // unit cost and traceback completion
  input  logic                   cost_valid,
  input  logic [SIDE_BITS-1:0]   cost_index,
  input  logic [31:0]            cost_value,
  input  logic [1:0]             finish_valid,       // per slot
  input  logic [2*SIDE_BITS-1:0] finish_index,

  // write-back words, never stalled
  input  logic                   writeback_valid,
  input  logic                   writeback_slot,
  input  logic                   writeback_last,
  input  logic [7:0]             writeback_address,
  input  logic [255:0]           writeback_levels,
  output logic                   writeback_done,     // last write-back of a unit is in the ring
  output logic                   writeback_done_slot,

  // group reads for the forward pass
  input  logic                   offer_request,
  input  logic [7:0]             offer_address,
  output logic                   offer_grant,
  output logic [255:0]           offer_coefs,        // valid from the second cycle after the grant

  // final levels, read-modify-write of one group
  input  logic                   level_request,
  input  logic                   level_slot,
  input  logic [7:0]             level_address,
  input  logic [63:0]            level_classes,      // per slot, slot 0 in 31:0
  output logic                   level_grant,
  output logic                   level_done,
  output logic                   level_done_slot,

  // output head
  output logic                   release_valid,
  output logic [6:0]             release_groups,
  output logic                   out_valid,
  output logic [7:0]             out_seq,
  output logic [127:0]           out_data,
  output logic                   out_last,
  output logic [31:0]            out_cost,
  output logic [7:0]             out_tag,
  input  logic                   out_pop
);

  localparam logic [1:0] CLASS_O = 2'd1;
  localparam logic [1:0] CLASS_G = 2'd2;

  // LOAD WORD
  logic [127:0] load_low;
  logic [127:0] load_high;
  logic         load_pending;        // a whole word waits, written this cycle
  logic [7:0]   load_pointer;
  logic         load_low_clock;
  logic         load_high_clock;

  rdoq_clock_gate u_load_low_gate (
    .clk         (clk),
    .enable      (beat_valid & ~beat_upper),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (load_low_clock)
  );

  rdoq_clock_gate u_load_high_gate (
    .clk         (clk),
    .enable      (beat_valid & (beat_upper | beat_single)),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (load_high_clock)
  );

  always_ff @(posedge load_low_clock) begin
    load_low <= beat_data;
  end

  always_ff @(posedge load_high_clock) begin
    load_high <= beat_single ? 128'd0 : beat_data;
  end

  // The broadcast bus cannot be stalled, so a whole word is written in the
  // cycle after its second beat, ahead of every other requester.
  always_ff @(posedge clk) begin
    if (reset) begin
      load_pending <= 1'b0;
      load_pointer <= 8'd0;
    end else begin
      load_pending <= beat_valid & (beat_upper | beat_single);
      if (load_pending) begin
        load_pointer <= load_pointer + 8'd1;
      end
    end
  end

  // WRITE-BACK SKID
  // Write-back words arrive at most one per slot in a group time, so one
  // entry covers a collision with a load word.
  logic         skid_valid;
  logic         skid_slot;
  logic         skid_last;
  logic [7:0]   skid_address;
  logic [255:0] skid_levels;
  logic         skid_load;
  logic         skid_write;
  logic         writeback_direct;
  logic         skid_clock;

  assign writeback_direct = writeback_valid & ~load_pending & ~skid_valid;
  assign skid_write = skid_valid & ~load_pending;
  assign skid_load = writeback_valid & (load_pending | skid_valid);

  rdoq_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_slot <= writeback_slot;
    skid_last <= writeback_last;
    skid_address <= writeback_address;
    skid_levels <= writeback_levels;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      writeback_done <= 1'b0;
      writeback_done_slot <= 1'b0;
    end else begin
      skid_valid <= skid_load | (skid_valid & ~skid_write);
      writeback_done <= (writeback_direct & writeback_last) | (skid_write & skid_last);
      writeback_done_slot <= skid_write ? skid_slot : writeback_slot;
    end
  end

  // The check is armed once the internal reset has been seen high, since the
  // flops hold their power-up values until then.
  logic overflow_armed;

  initial overflow_armed = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      overflow_armed <= 1'b1;
    end else if (overflow_armed) begin
      skid_overflow: assert (!(skid_valid & load_pending & writeback_valid));
    end
  end

  // PORT ARBITER
  // Every request below comes straight from a register, except the forward
  // pass's writeback_valid, which is its own output register.
  logic         level_landing;
  logic         level_full;
  logic         level_busy;
  logic         drain_request;
  logic [7:0]   drain_pointer;
  logic         free_after_writes;
  logic         free_after_offer;
  logic         level_write;
  logic         drain_grant;
  logic         level_read_request;
  logic         ring_enable;
  logic         ring_write;
  logic [7:0]   ring_address;
  logic [255:0] ring_write_data;
  logic [255:0] ring_read_data;
  wire  [255:0] level_result;
  logic [7:0]   level_word_address;

  assign level_busy = level_landing | level_full;
  assign level_read_request = level_request & ~level_busy;

  assign free_after_writes = ~load_pending & ~skid_valid & ~writeback_valid & ~level_full;
  assign level_write = ~load_pending & ~skid_valid & ~writeback_valid & level_full;
  assign offer_grant = free_after_writes & offer_request;
  assign free_after_offer = free_after_writes & ~offer_request;
  assign level_grant = free_after_offer & level_read_request;
  assign drain_grant = free_after_offer & ~level_read_request & drain_request;

  assign ring_enable = load_pending | skid_valid | writeback_valid | level_full
                     | offer_request | level_read_request | drain_request;
  assign ring_write = load_pending | skid_valid | writeback_valid | level_full;

  always_comb begin
    if (load_pending) begin
      ring_address = load_pointer;
      ring_write_data = {load_high, load_low};
    end else if (skid_valid) begin
      ring_address = skid_address;
      ring_write_data = skid_levels;
    end else if (writeback_valid) begin
      ring_address = writeback_address;
      ring_write_data = writeback_levels;
    end else begin
      ring_address = level_full ? level_word_address
                   : offer_request ? offer_address
                   : level_read_request ? level_address
                   : drain_pointer;
      ring_write_data = level_result;
    end
  end

  rdoq_sram_256x256 u_ring (
    .clk        (clk),
    .enable     (ring_enable),
    .write      (ring_write),
    .address    (ring_address),
    .write_data (ring_write_data),
    .read_data  (ring_read_data)
  );

  // GROUP READS
  logic offer_landing;
  logic offer_clock;

  rdoq_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (offer_landing),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (offer_clock)
  );

  always_ff @(posedge offer_clock) begin
    offer_coefs <= ring_read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_landing <= 1'b0;
    end else begin
      offer_landing <= offer_grant;
    end
  end

  // FINAL LEVELS
  logic         level_word_slot;
  logic [255:0] level_word;
  logic [31:0]  level_word_classes;
  logic         level_clock;

  rdoq_clock_gate u_level_gate (
    .clk         (clk),
    .enable      (level_landing),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (level_clock)
  );

  always_ff @(posedge level_clock) begin
    level_word <= ring_read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      level_landing <= 1'b0;
      level_full <= 1'b0;
      level_done <= 1'b0;
    end else begin
      level_landing <= level_grant;
      level_full <= level_landing | (level_full & ~level_write);
      level_done <= level_write;
      if (level_grant) begin
        level_word_slot <= level_slot;
        level_word_address <= level_address;
      end
      if (level_write) begin
        level_done_slot <= level_word_slot;
      end
    end
  end

  // Z gives 0, O gives the sign of the write-back level, G the level itself.
  assign level_word_classes = level_word_slot ? level_classes[63:32] : level_classes[31:0];

  for (genvar position = 0; position < 16; position++) begin : g_level
    logic [1:0]  position_class;
    logic [15:0] written;

    assign position_class = level_word_classes[2*position +: 2];
    assign written = level_word[16*position +: 16];
    assign level_result[16*position +: 16] = (position_class == CLASS_G) ? written
                                           : (position_class == CLASS_O) ? {{15{written[15]}}, 1'b1}
                                           : 16'h0000;
  end

  // SIDE FIFO
  wire  [31:0]           side_descriptor [SIDE_DEPTH];
  wire                   side_bank [SIDE_DEPTH];
  wire  [7:0]            side_seq [SIDE_DEPTH];
  wire  [31:0]           side_cost [SIDE_DEPTH];
  wire  [SIDE_DEPTH-1:0] side_done;
  logic [SIDE_BITS-1:0]  write_index;
  logic [SIDE_BITS-1:0]  head_index;
  logic                  head_release;

  for (genvar entry = 0; entry < SIDE_DEPTH; entry++) begin : g_side
    logic        record_load;
    logic        cost_load;
    logic        record_clock;
    logic        cost_clock;
    logic [31:0] descriptor;
    logic        bank;
    logic [7:0]  seq;
    logic [31:0] cost;
    logic        done;

    assign record_load = record_valid & (write_index == entry);
    assign cost_load = cost_valid & (cost_index == entry);

    rdoq_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_load),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clock (record_clock)
    );

    rdoq_clock_gate u_cost_gate (
      .clk         (clk),
      .enable      (cost_load),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clock (cost_clock)
    );

    always_ff @(posedge record_clock) begin
      descriptor <= record_descriptor;
      bank <= record_bank;
      seq <= record_seq;
    end

    always_ff @(posedge cost_clock) begin
      cost <= cost_value;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        done <= 1'b0;
      end else if (head_release & (head_index == entry)) begin
        done <= 1'b0;
      end else if ((finish_valid[0] & (finish_index[SIDE_BITS-1:0] == entry))
                 | (finish_valid[1] & (finish_index[2*SIDE_BITS-1:SIDE_BITS] == entry))) begin
        done <= 1'b1;
      end
    end

    assign side_descriptor[entry] = descriptor;
    assign side_bank[entry] = bank;
    assign side_seq[entry] = seq;
    assign side_cost[entry] = cost;
    assign side_done[entry] = done;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
    end else if (record_valid) begin
      write_index <= (write_index == SIDE_BITS'(SIDE_DEPTH - 1)) ? '0 : write_index + 1'b1;
    end
  end

  assign assign_descriptor = side_descriptor[assign_index];
  assign assign_bank = side_bank[assign_index];

  // DRAIN READS
  logic         head_valid;
  logic         head_capture;
  logic [7:0]   head_tag;
  logic [7:0]   head_seq;
  logic [31:0]  head_cost;
  logic [6:0]   head_groups;
  logic         head_single;
  logic [6:0]   words_left;
  logic         head_clock;
  logic [1:0]   head_size;
  logic         head_avc;
  logic [2:0]   head_kind;

  assign head_capture = ~head_valid & side_done[head_index];
  assign head_size = side_descriptor[head_index][15:14];
  assign head_avc = side_descriptor[head_index][16];
  assign head_kind = side_descriptor[head_index][20:18];

  rdoq_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_capture),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_tag <= side_descriptor[head_index][7:0];
    head_seq <= side_seq[head_index];
    head_cost <= side_cost[head_index];
    head_groups <= 7'd1 << {head_size, 1'b0};
    head_single <= head_avc & (head_kind == 3'd3);
  end

  // OUTPUT HEAD
  // A word is read as soon as the low half of the previous one moves to the
  // output register. If the high half is still waiting when the word lands,
  // the word is dropped, and read again once the high half has left.
  logic         drain_landing;
  logic         drain_capture;
  logic         low_valid;
  logic         high_valid;
  logic [127:0] drain_low;
  logic [127:0] drain_high;
  logic [7:0]   drain_tag;
  logic [7:0]   drain_seq;
  logic [31:0]  drain_cost;
  logic         drain_last;          // the held word is the unit's last
  logic         output_free;
  logic         take_low;
  logic         take_high;
  logic         drain_clock;
  logic         output_clock;

  assign output_free = ~out_valid | out_pop;
  assign take_low = output_free & low_valid;
  assign take_high = output_free & ~low_valid & high_valid;
  assign drain_capture = drain_landing & (~high_valid | take_high);
  assign head_release = drain_capture & (words_left == 7'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_index <= '0;
      drain_request <= 1'b0;
      drain_landing <= 1'b0;
      drain_pointer <= 8'd0;
      release_valid <= 1'b0;
      release_groups <= 7'd0;
    end else begin
      drain_request <= (drain_request & ~drain_grant)
                     | (head_valid & (words_left != 7'd0) & ~drain_request & ~drain_landing
                        & (take_low | (~low_valid & (~high_valid | take_high))));
      drain_landing <= drain_grant;
      release_valid <= head_release;
      if (head_capture) begin
        head_valid <= 1'b1;
        words_left <= 7'd1 << {head_size, 1'b0};
      end
      if (drain_capture) begin
        words_left <= words_left - 7'd1;
        drain_pointer <= drain_pointer + 8'd1;
      end
      if (head_release) begin
        head_valid <= 1'b0;
        head_index <= (head_index == SIDE_BITS'(SIDE_DEPTH - 1)) ? '0 : head_index + 1'b1;
        release_groups <= head_groups;
      end
    end
  end

  rdoq_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_capture),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    drain_low <= ring_read_data[127:0];
    drain_high <= ring_read_data[255:128];
    drain_tag <= head_tag;
    drain_seq <= head_seq;
    drain_cost <= head_cost;
    drain_last <= (words_left == 7'd1);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      low_valid <= 1'b0;
      high_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= take_low | take_high | (out_valid & ~out_pop);
      if (drain_capture) begin
        low_valid <= 1'b1;
        high_valid <= ~head_single;
      end else begin
        if (take_low) begin
          low_valid <= 1'b0;
        end
        if (take_high) begin
          high_valid <= 1'b0;
        end
      end
    end
  end

  rdoq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take_low | take_high),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_data <= take_low ? drain_low : drain_high;
    out_seq <= drain_seq;
    out_tag <= drain_tag;
    out_cost <= drain_cost;
    out_last <= drain_last & (take_high | ~high_valid);
  end

endmodule
