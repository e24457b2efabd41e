// Rate-distortion-optimized quantization trellis, top level.
module rdoq #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [127:0] coef_data,

  input  logic         bins_valid,
  output logic         bins_ready,
  input  logic [63:0]  bins_data,
  input  logic         bins_last,

  output logic         lvl_valid,
  input  logic         lvl_ready,
  output logic [127:0] lvl_data,
  output logic         lvl_last,
  output logic [31:0]  lvl_cost,
  output logic [7:0]   lvl_tag,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int SIDE_DEPTH = 24;

  // RESETS
  logic reset;
  logic port_reset;
  logic apb_reset;
  logic apb_port_reset;

  rdoq_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n    (rst_n),
    .test_mode  (test_mode),
    .reset      (reset),
    .port_reset (port_reset)
  );

  rdoq_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .reset_n    (presetn),
    .test_mode  (test_mode),
    .reset      (apb_reset),
    .port_reset (apb_port_reset)
  );

  // Chains are stitched after placement.
  assign scan_out = 12'd0;

  // INPUT UNIT
  logic [LANES-1:0]     bus_valid;
  logic                 bus_record;
  logic [127:0]         bus_data;
  logic [LANES-1:0]     release_valid;
  logic [7*LANES-1:0]   release_groups;
  logic [2*LANES-1:0]   forward_done;
  logic [2*LANES-1:0]   forward_done_bank;
  logic [14*LANES-1:0]  forward_done_groups;
  logic                 table_done;
  logic                 table_done_bank;
  logic [1:0]           bank_free;
  logic                 table_current;
  logic                 table_loaded;
  logic                 desc_error;
  logic [7:0]           issue_seq;
  logic                 input_busy;

  rdoq_coef_in #(
    .LANES      (LANES),
    .SIDE_DEPTH (SIDE_DEPTH)
  ) u_coef_in (
    .clk                 (clk),
    .reset               (reset),
    .port_reset          (port_reset),
    .test_enable         (scan_en),
    .coef_valid          (coef_valid),
    .coef_ready          (coef_ready),
    .coef_data           (coef_data),
    .bus_valid           (bus_valid),
    .bus_record          (bus_record),
    .bus_data            (bus_data),
    .release_valid       (release_valid),
    .release_groups      (release_groups),
    .forward_done        (forward_done),
    .forward_done_bank   (forward_done_bank),
    .forward_done_groups (forward_done_groups),
    .table_done          (table_done),
    .table_done_bank     (table_done_bank),
    .bank_free           (bank_free),
    .table_current       (table_current),
    .table_loaded        (table_loaded),
    .desc_error          (desc_error),
    .issue_seq           (issue_seq),
    .busy                (input_busy)
  );

  // TABLE LOADER
  logic             table_write_valid;
  logic [6:0]       table_write_address;
  logic [63:0]      table_write_data;
  logic [LANES-1:0] table_write_ready;
  logic             table_error;
  logic [15:0]      tables;

  rdoq_table_load #(
    .LANES (LANES)
  ) u_table_load (
    .clk                 (clk),
    .reset               (reset),
    .port_reset          (port_reset),
    .test_enable         (scan_en),
    .bins_valid          (bins_valid),
    .bins_ready          (bins_ready),
    .bins_data           (bins_data),
    .bins_last           (bins_last),
    .bank_free           (bank_free),
    .table_loaded        (table_loaded),
    .table_done          (table_done),
    .table_done_bank     (table_done_bank),
    .table_write_valid   (table_write_valid),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_write_ready   (table_write_ready),
    .table_error         (table_error),
    .tables              (tables)
  );

  // LANES
  logic [LANES-1:0]     out_valid;
  logic [8*LANES-1:0]   out_seq;
  logic [128*LANES-1:0] out_data;
  logic [LANES-1:0]     out_last;
  logic [32*LANES-1:0]  out_cost;
  logic [8*LANES-1:0]   out_tag;
  logic [LANES-1:0]     out_pop;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane_gen
    rdoq_lane #(
      .SIDE_DEPTH (SIDE_DEPTH)
    ) u_lane (
      .clk                 (clk),
      .reset               (reset),
      .test_enable         (scan_en),
      .in_valid            (bus_valid[lane]),
      .in_record           (bus_record),
      .in_data             (bus_data),
      .release_valid       (release_valid[lane]),
      .release_groups      (release_groups[7*lane +: 7]),
      .forward_done        (forward_done[2*lane +: 2]),
      .forward_done_bank   (forward_done_bank[2*lane +: 2]),
      .forward_done_groups (forward_done_groups[14*lane +: 14]),
      .table_write_valid   (table_write_valid),
      .table_write_address (table_write_address),
      .table_write_data    (table_write_data),
      .table_write_ready   (table_write_ready[lane]),
      .out_valid           (out_valid[lane]),
      .out_seq             (out_seq[8*lane +: 8]),
      .out_data            (out_data[128*lane +: 128]),
      .out_last            (out_last[lane]),
      .out_cost            (out_cost[32*lane +: 32]),
      .out_tag             (out_tag[8*lane +: 8]),
      .out_pop             (out_pop[lane])
    );
  end

  // OUTPUT UNIT
  logic        output_busy;
  logic [31:0] units;

  rdoq_lvl_out #(
    .LANES (LANES)
  ) u_lvl_out (
    .clk         (clk),
    .reset       (reset),
    .port_reset  (port_reset),
    .test_enable (scan_en),
    .out_valid   (out_valid),
    .out_seq     (out_seq),
    .out_data    (out_data),
    .out_last    (out_last),
    .out_cost    (out_cost),
    .out_tag     (out_tag),
    .out_pop     (out_pop),
    .lvl_valid   (lvl_valid),
    .lvl_ready   (lvl_ready),
    .lvl_data    (lvl_data),
    .lvl_last    (lvl_last),
    .lvl_cost    (lvl_cost),
    .lvl_tag     (lvl_tag),
    .issue_seq   (issue_seq),
    .busy        (output_busy),
    .units       (units)
  );

  // REGISTERS
  rdoq_apb_regs #(
    .LANES      (LANES),
    .SIDE_DEPTH (SIDE_DEPTH)
  ) u_apb_regs (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (scan_en),
    .desc_error     (desc_error),
    .table_error    (table_error),
    .table_current  (table_current),
    .table_loaded   (table_loaded),
    .input_busy     (input_busy),
    .output_busy    (output_busy),
    .units          (units),
    .tables         (tables),
    .pclk           (pclk),
    .apb_reset      (apb_reset),
    .apb_port_reset (apb_port_reset),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr)
  );

endmodule
