// Input unit: descriptor checks, table binding, lane choice and the broadcast bus.
module rdoq_coef_in #(
  parameter int LANES = 3,
  parameter int SIDE_DEPTH = 24
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                port_reset,         // clears the port skid buffer one edge before reset
  input  logic                test_enable,

  // COEFFICIENT PORT
  input  logic                coef_valid,
  output logic                coef_ready,
  input  logic [127:0]        coef_data,

  // BROADCAST BUS
  output logic [LANES-1:0]    bus_valid,
  output logic                bus_record,
  output logic [127:0]        bus_data,

  // LANE BOOKKEEPING
  input  logic [LANES-1:0]    release_valid,
  input  logic [7*LANES-1:0]  release_groups,
  input  logic [2*LANES-1:0]  forward_done,
  input  logic [2*LANES-1:0]  forward_done_bank,
  input  logic [14*LANES-1:0] forward_done_groups,

  // TABLE BANKS
  input  logic                table_done,          // loader handed the last word of a good table
  input  logic                table_done_bank,
  output logic [1:0]          bank_free,
  output logic                table_current,
  output logic                table_loaded,

  // STATUS
  output logic                desc_error,          // pulse per discarded unit
  output logic [7:0]          issue_seq,           // sequence number of the next admitted unit
  output logic                busy
);

  localparam int SIDE_WIDTH = $clog2(SIDE_DEPTH + 1);

  typedef enum logic [1:0] {
    DESCRIPTOR,
    ADMIT,
    BEATS,
    DROP
  } state_t;

  // INPUT SKID BUFFER
  logic         head_valid;
  logic         head_pop;
  logic [127:0] head_data;

  rdoq_skid #(
    .WIDTH (128)
  ) u_skid (
    .clk         (clk),
    .reset       (port_reset),
    .test_enable (test_enable),
    .in_allow    (1'b1),
    .in_valid    (coef_valid),
    .in_ready    (coef_ready),
    .in_data     (coef_data),
    .out_valid   (head_valid),
    .out_ready   (head_pop),
    .out_data    (head_data)
  );

  // DESCRIPTOR DECODE
  logic [5:0] head_qp;
  logic [1:0] head_size;
  logic       head_standard;
  logic       head_component;
  logic [2:0] head_kind;
  logic       head_slice_start;
  logic       head_chroma_dc;
  logic       hevc_error;
  logic       avc_error;
  logic       head_error;
  logic [7:0] head_beats;
  logic [6:0] head_groups;

  assign head_qp = head_data[13:8];
  assign head_size = head_data[15:14];
  assign head_standard = head_data[16];
  assign head_component = head_data[17];
  assign head_kind = head_data[20:18];
  assign head_slice_start = head_data[21];

  assign head_chroma_dc = head_standard & (head_kind == 3'd3);

  always_comb begin
    hevc_error = (head_kind > 3'd2) | (head_size[1] & (head_kind != 3'd0));
    case (head_kind)
      3'd0, 3'd1, 3'd2: avc_error = (head_size != 2'd0) | head_component;
      3'd3, 3'd4:       avc_error = (head_size != 2'd0) | ~head_component;
      3'd5:             avc_error = (head_size != 2'd1) | head_component;
      default:          avc_error = 1'b1;
    endcase
  end

  assign head_error = (head_qp > 6'd51)
                    | (head_standard ? avc_error : hevc_error)
                    | (~head_slice_start & ~table_current);

  always_comb begin
    case (head_size)
      2'd0:    head_groups = 7'd1;
      2'd1:    head_groups = 7'd4;
      2'd2:    head_groups = 7'd16;
      default: head_groups = 7'd64;
    endcase
    if (head_chroma_dc) begin
      head_beats = 8'd1;
    end else begin
      head_beats = {head_groups, 1'b0};
    end
  end

  // UNIT SEQUENCING
  logic         current_bank;
  logic         loaded_bank;
  state_t       state;
  logic [7:0]   remaining;
  logic [LANES-1:0] unit_lane;
  logic [6:0]   unit_groups;
  logic         unit_bank;
  logic [31:0]  unit_descriptor;
  logic         take_descriptor;
  logic         bind_unit;
  logic         bind_bank;
  logic         admit;
  logic [LANES-1:0] choice;
  logic         send_beat;

  // A descriptor in error is dropped at once, slice_start or not, and takes
  // no table, so the next slice_start unit still finds the loaded one.
  assign take_descriptor = (state == DESCRIPTOR) & head_valid & (head_error | ~head_slice_start | table_loaded);
  assign bind_unit = take_descriptor & ~head_error;
  assign bind_bank = head_slice_start ? loaded_bank : current_bank;
  assign admit = (state == ADMIT) & (|choice);
  assign send_beat = (state == BEATS) & head_valid;
  assign head_pop = take_descriptor | send_beat | ((state == DROP) & head_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= DESCRIPTOR;
      desc_error <= 1'b0;
    end else begin
      desc_error <= take_descriptor & head_error;
      case (state)
        DESCRIPTOR: begin
          if (take_descriptor & head_error) begin
            state <= DROP;
          end else if (take_descriptor) begin
            state <= ADMIT;
          end
        end
        ADMIT: begin
          if (admit) begin
            state <= BEATS;
          end
        end
        default: begin
          if (head_valid & (remaining == 8'd1)) begin
            state <= DESCRIPTOR;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_descriptor) begin
      remaining <= head_beats;
    end else if (head_pop) begin
      remaining <= remaining - 8'd1;
    end
    if (admit) begin
      unit_lane <= choice;
    end
  end

  // DESCRIPTOR REGISTER
  logic descriptor_clock;

  rdoq_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (bind_unit),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    if (bind_unit) begin
      unit_descriptor <= head_data[31:0];
      unit_bank <= bind_bank;
      unit_groups <= head_groups;
    end
  end

  // TABLE BANKS
  logic [7:0] bank_count [2];
  logic [2:0] bank_done [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      table_current <= 1'b0;
      table_loaded <= 1'b0;
    end else begin
      if (bind_unit & head_slice_start) begin
        table_current <= 1'b1;
        table_loaded <= 1'b0;
      end
      if (table_done) begin
        table_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bind_unit & head_slice_start) begin
      current_bank <= loaded_bank;
    end
    if (table_done) begin
      loaded_bank <= table_done_bank;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bound_here;

    assign bound_here = bind_unit & (bind_bank == bank);

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_count[bank] <= 8'd0;
      end else begin
        bank_count[bank] <= bank_count[bank] + {7'd0, bound_here} - {5'd0, bank_done[bank]};
      end
    end

    assign bank_free[bank] = ~(table_current & (current_bank == bank))
                           & ~(table_loaded & (loaded_bank == bank))
                           & (bank_count[bank] == 8'd0);
  end

  // LANE FEEDBACK
  // Registered once because the lanes sit up to the width of the block away.
  logic [LANES-1:0]    release_q;
  logic [7*LANES-1:0]  release_groups_q;
  logic [2*LANES-1:0]  done_q;
  logic [2*LANES-1:0]  done_bank_q;
  logic [14*LANES-1:0] done_groups_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_q <= '0;
      done_q <= '0;
    end else begin
      release_q <= release_valid;
      done_q <= forward_done;
    end
    release_groups_q <= release_groups;
    done_bank_q <= forward_done_bank;
    done_groups_q <= forward_done_groups;
  end

  always_comb begin
    bank_done[0] = 3'd0;
    bank_done[1] = 3'd0;
    for (int index = 0; index < 2 * LANES; index++) begin
      if (done_q[index]) begin
        if (done_bank_q[index]) begin
          bank_done[1] = bank_done[1] + 3'd1;
        end else begin
          bank_done[0] = bank_done[0] + 3'd1;
        end
      end
    end
  end

  // LANE COUNTERS
  logic [8:0]            ring_free [LANES];
  logic [SIDE_WIDTH-1:0] side_free [LANES];
  logic [8:0]            work [LANES];
  logic [6:0]            fit_groups;

  assign fit_groups = (state == DESCRIPTOR) ? head_groups : unit_groups;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [8:0] released;
    logic [8:0] admitted;
    logic [8:0] finished;

    assign released = release_q[lane] ? {2'd0, release_groups_q[7*lane +: 7]} : 9'd0;
    assign admitted = (admit & choice[lane]) ? {2'd0, unit_groups} : 9'd0;
    assign finished = (done_q[2*lane] ? {2'd0, done_groups_q[14*lane +: 7]} : 9'd0)
                    + (done_q[2*lane+1] ? {2'd0, done_groups_q[14*lane+7 +: 7]} : 9'd0);

    always_ff @(posedge clk) begin
      if (reset) begin
        ring_free[lane] <= 9'd256;
        side_free[lane] <= SIDE_WIDTH'(SIDE_DEPTH);
        work[lane] <= 9'd0;
      end else begin
        ring_free[lane] <= ring_free[lane] + released - admitted;
        side_free[lane] <= side_free[lane] + SIDE_WIDTH'(release_q[lane]) - SIDE_WIDTH'(admit & choice[lane]);
        work[lane] <= work[lane] + admitted - finished;
      end
    end
  end

  // LANE CHOICE
  // The comparisons are registered and used in the next cycle. Admissions are
  // at least two cycles apart, so they never see a count without the last one.
  logic [LANES-1:0] fit_q;
  logic [LANES-1:0] work_le_q [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      fit_q[lane] <= (ring_free[lane] >= {2'd0, fit_groups}) & (side_free[lane] != '0);
      for (int other = 0; other < LANES; other++) begin
        work_le_q[lane][other] <= work[lane] <= work[other];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      choice[lane] = fit_q[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          choice[lane] = choice[lane] & (~fit_q[other] | ~work_le_q[other][lane]);
        end else if (other > lane) begin
          choice[lane] = choice[lane] & (~fit_q[other] | work_le_q[lane][other]);
        end
      end
    end
  end

  // SEQUENCE NUMBERS
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_seq <= 8'd0;
    end else if (admit) begin
      issue_seq <= issue_seq + 8'd1;
    end
  end

  // BROADCAST BUS
  logic bus_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_valid <= '0;
    end else if (admit) begin
      bus_valid <= choice;
    end else if (send_beat) begin
      bus_valid <= unit_lane;
    end else begin
      bus_valid <= '0;
    end
  end

  rdoq_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (admit | send_beat),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    if (admit) begin
      bus_record <= 1'b1;
      bus_data <= {87'd0, issue_seq, unit_bank, unit_descriptor};
    end else if (send_beat) begin
      bus_record <= 1'b0;
      bus_data <= head_data;
    end
  end

  assign busy = head_valid | (state != DESCRIPTOR);

endmodule
