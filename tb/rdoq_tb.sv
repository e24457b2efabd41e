`timescale 1ns/1ps

module rdoq_tb;

  // LIMITS AND CODES
  localparam int LANES_DEFAULT = 2;
  localparam int COEF_DEPTH = 65536;
  localparam int BINS_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 65536;
  localparam int UNIT_DEPTH = 16384;
  localparam int SEGMENT_LIMIT = 256;
  localparam real LANE_RATE_MIN = 0.99;
  localparam real MIXED_RATE_MIN = 0.535;               // two lanes only, 2% under the stated 0.5458
  localparam logic [31:0] ID_VALUE = 32'h52444F51;
  localparam logic [31:0] NO_ALIGN = 32'hFFFFFFFF;
  localparam logic [31:0] STARTED = 32'hB5E1C0DE;   // random start states leave a plain flag unreliable

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CONFIG = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_UNITS = 12'h010;
  localparam logic [11:0] REG_TABLES = 12'h014;

  localparam int LVL_HIGH = 0;
  localparam int LVL_RANDOM = 1;
  localparam int LVL_HOLD = 2;
  localparam int LVL_SLICES = 3;

  localparam int BINS_EARLY = 0;
  localparam int BINS_ALTERNATE = 1;

  localparam int RESET_NONE = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_APB = 2;
  localparam int RESET_MIN = 3;
  localparam int RESET_PORTS = 4;

  localparam int KIND_CORE = 0;
  localparam int KIND_APB = 1;
  localparam int KIND_BOTH = 2;
  localparam int KIND_CORE_THEN_APB = 3;
  localparam int KIND_APB_THEN_CORE = 4;
  localparam int KIND_SEQUENCE = 5;

  localparam int BEAT_DATA = 0;
  localparam int BEAT_GOOD = 1;
  localparam int BEAT_SLICE = 2;
  localparam int BEAT_BAD = 3;

  localparam int EVENT_DESC = 0;
  localparam int EVENT_TABLE = 1;

  localparam int RNG_COEF = 0;
  localparam int RNG_BINS = 1;
  localparam int RNG_LVL = 2;
  localparam int RNG_APB = 3;
  localparam int RNG_CTRL = 4;

  // DUT
  logic clk;
  logic rst_n;
  logic coef_valid;
  wire coef_ready;
  logic [127:0] coef_data;
  logic bins_valid;
  wire bins_ready;
  logic [63:0] bins_data;
  logic bins_last;
  wire lvl_valid;
  logic lvl_ready;
  wire [127:0] lvl_data;
  wire lvl_last;
  wire [31:0] lvl_cost;
  wire [7:0] lvl_tag;
  logic pclk;
  logic presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic test_mode;
  logic scan_en;
  logic [11:0] scan_in;
  wire [11:0] scan_out;

  rdoq dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready),
    .coef_data   (coef_data),
    .bins_valid  (bins_valid),
    .bins_ready  (bins_ready),
    .bins_data   (bins_data),
    .bins_last   (bins_last),
    .lvl_valid   (lvl_valid),
    .lvl_ready   (lvl_ready),
    .lvl_data    (lvl_data),
    .lvl_last    (lvl_last),
    .lvl_cost    (lvl_cost),
    .lvl_tag     (lvl_tag),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN SETTINGS
  logic [31:0] bench_started;
  string test_name;
  string then_name;
  string case_name;
  string case_dir;
  int unsigned seed;
  real clk_period;
  real pclk_period;
  real watchdog_ns;
  int max_errors;
  int sweep_width;
  int coef_gap_pct;
  int bins_gap_pct;
  int table_pause_max;
  int lvl_mode;
  int bins_mode;
  int reset_mode;
  bit apb_full;
  bit measure_lane;
  bit measure_mixed;
  bit quiet_segments;

  // SEGMENT DATA
  logic [131:0] coef_mem [COEF_DEPTH];
  logic [67:0] bins_mem [BINS_DEPTH];
  logic [171:0] expect_mem [EXPECT_DEPTH];
  logic [31:0] meta_mem [16];
  logic [31:0] count_mem [1];
  int segment_count;
  int loaded_segment;
  int coef_total;
  int bins_total;
  int expect_total;
  int meta_desc_errors;
  int meta_table_errors;
  int meta_good_tables;
  int meta_units_out;
  int meta_flags;
  int meta_units_in;
  int align_coef;
  int align_bins;
  int last_unit_first;

  // STREAM MIRROR
  byte coef_kind [COEF_DEPTH];
  int good_before [COEF_DEPTH];
  bit bins_bad_point [BINS_DEPTH];
  bit bins_bad_end [BINS_DEPTH];
  bit bins_good_end [BINS_DEPTH];
  int table_ordinal [BINS_DEPTH];
  int slice_desc_index [UNIT_DEPTH];
  int unit_coefs [UNIT_DEPTH];
  logic [7:0] unit_tags [UNIT_DEPTH];
  logic [31:0] unit_descriptors [UNIT_DEPTH];
  int mirror_units;
  int mirror_slices;
  int mirror_good_tables;
  bit mirror_agrees;

  // RANDOM STREAMS
  int unsigned rng_state [5];

  // CLOCK-SIDE STATE
  longint clk_cycle;
  longint pclk_cycle;
  bit streams_active;
  bit switch_pending;
  int next_segment;
  int epoch;
  int coef_ptr;
  int bins_ptr;
  int out_ptr;
  int out_units;
  int unit_beat;
  bit coef_pending;
  bit bins_pending;
  bit coef_first;
  bit bins_first;
  int coef_burst;
  int bins_burst;
  int table_pause;
  bit align_done;
  int align_wait;
  int late_state;
  int late_count;
  int lvl_phase_count;
  int lvl_phase_pct;
  bit lvl_phase_low;
  bit hold_released;
  bit tail_stall_done;
  int tail_stall;
  real unit_start_time;
  int coef_stall;
  int idle_cycles;
  bit lvl_hold_check;
  logic [127:0] held_data;
  logic [31:0] held_cost;
  logic [7:0] held_tag;
  logic held_last;
  bit clk_judged;
  int epoch_tables;
  int epoch_desc;
  real units_time [UNIT_DEPTH];
  real tables_time [UNIT_DEPTH];
  real first_table_time;
  real slice_time;
  real desc_time;
  longint unit_end_cycle [UNIT_DEPTH];
  int beats_checked;
  int units_checked;

  // RESET STATE
  real core_fall_time;
  longint core_fall_cycle;
  real last_core_rise;
  real planned_core_release;
  real apb_fall_time;
  longint apb_fall_cycle;
  real last_apb_rise;
  real planned_apb_release;
  int core_resets;
  int apb_resets;
  bit core_release_pending;
  bit apb_release_pending;
  bit apb_span_request;
  bit apb_hold;
  bit apb_busy;

  // PORT CHECK STATE
  bit port_checks;
  string port_case;
  bit port_offer;
  logic [127:0] offer_coef;
  logic [67:0] offer_bins;
  longint core_rise_cycle;
  longint apb_rise_cycle;
  bit reset_window [2];
  int reset_windows [2];
  bit lvl_hold_low;
  bit probe_pending;
  bit probe_done;
  longint probe_cycle;
  logic [11:0] probe_address;
  logic [31:0] probe_data;
  logic probe_error;
  longint probe_answer;
  longint apb_answer_cycle;
  bit first_part_checked;
  int readies_risen;
  int idle_hazards;
  int leaving_hazards;
  int status_reset_reads;

  // ERROR EVENTS
  bit any_event [2];
  real first_event_time [2];
  real last_event_time [2];
  real last_w1c_time [2];
  bit tracking [2];
  int witness_unit;
  int witness_beat;
  real deadline [2];
  bit confirmed [2];
  int events_confirmed;

  // APB STATE
  bit apb_prev_idle;
  int apb_accesses;
  int apb_errors_in_reset;
  logic [31:0] last_status;
  logic [31:0] config_value;
  bit config_seen;
  int lanes;
  int fifo_depth;
  bit traffic_done;

  // FAILURES
  bit failed;
  int error_count;

  // HELPERS
  function automatic void fail(string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL: %s [%s, %0.3f ns]", message, case_name, $realtime);
    end
    $finish;
  endfunction

  function automatic void report_error(string message);
    error_count++;
    if (!failed)
      $display("mismatch: %s", message);
    if (error_count >= max_errors)
      fail($sformatf("%0d check(s) failed, first shown above", error_count));
  endfunction

  function automatic int unsigned random_next(int stream);
    int unsigned value;
    value = rng_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    rng_state[stream] = value;
    return value;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    int unsigned span;
    span = unsigned'(high - low + 1);
    return low + int'(random_next(stream) % span);
  endfunction

  function automatic bit random_percent(int stream, int percent);
    return int'(random_next(stream) % 100) < percent;
  endfunction

  function automatic logic [127:0] random_wide(int stream);
    return {random_next(stream), random_next(stream), random_next(stream), random_next(stream)};
  endfunction

  function automatic int unsigned hash_name(string name);
    int unsigned value;
    value = 32'h811C9DC5;
    for (int i = 0; i < name.len(); i++)
      value = (value ^ int'(name[i])) * 32'h01000193;
    return value;
  endfunction

  function automatic string event_name(int kind);
    if (kind == EVENT_DESC)
      return "descriptor";
    return "table";
  endfunction

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // RUN CONFIGURATION
  function automatic void configure_run();
    coef_gap_pct = 20;
    bins_gap_pct = 20;
    table_pause_max = 0;
    lvl_mode = LVL_RANDOM;
    bins_mode = BINS_EARLY;
    reset_mode = RESET_NONE;
    apb_full = 0;
    measure_lane = 0;
    measure_mixed = 0;
    quiet_segments = 0;
    port_checks = 0;
    case (test_name)
      "workload": begin
        coef_gap_pct = 0;
        bins_gap_pct = 10;
        lvl_mode = LVL_HIGH;
        measure_lane = 1;
      end
      "mixed": begin
        coef_gap_pct = 0;
        bins_gap_pct = 10;
        lvl_mode = LVL_HIGH;
        measure_mixed = 1;
      end
      "backpressure": begin
        coef_gap_pct = 5;
        bins_gap_pct = 10;
        lvl_mode = LVL_HOLD;
      end
      "tables": table_pause_max = 800;
      "descerr", "edge": ;
      "apb": apb_full = 1;
      "wrap": begin
        coef_gap_pct = 10;
        bins_gap_pct = 10;
      end
      "reset_core": reset_mode = RESET_CORE;
      "reset_apb": reset_mode = RESET_APB;
      "reset_min": begin
        coef_gap_pct = 5;
        bins_gap_pct = 0;
        reset_mode = RESET_MIN;
        quiet_segments = 1;
      end
      "slices": begin
        coef_gap_pct = 30;
        bins_gap_pct = 0;
        lvl_mode = LVL_SLICES;
        bins_mode = BINS_ALTERNATE;
      end
      "reset_ports": begin
        configure_ports();
        reset_mode = RESET_PORTS;
      end
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
  endfunction

  // DESCRIPTOR RULES
  function automatic int unit_beats(logic [31:0] descriptor);
    if (descriptor[16] && descriptor[20:18] == 3'd3)
      return 1;
    case (descriptor[15:14])
      2'd0: return 2;
      2'd1: return 8;
      2'd2: return 32;
      default: return 128;
    endcase
  endfunction

  function automatic int unit_coefficients(logic [31:0] descriptor);
    if (!descriptor[16])
      return 16 << (2 * int'(descriptor[15:14]));
    case (descriptor[20:18])
      3'd1, 3'd4: return 15;
      3'd3: return 4;
      3'd5: return 64;
      default: return 16;
    endcase
  endfunction

  function automatic bit descriptor_bad(logic [31:0] descriptor, bit has_current);
    logic [5:0] qp;
    logic [1:0] size;
    logic avc;
    logic chroma;
    logic [2:0] kind;
    qp = descriptor[13:8];
    size = descriptor[15:14];
    avc = descriptor[16];
    chroma = descriptor[17];
    kind = descriptor[20:18];
    if (qp > 6'd51)
      return 1;
    if (!avc) begin
      if (kind > 3'd2)
        return 1;
      if (size >= 2'd2 && kind != 3'd0)
        return 1;
    end else begin
      if (kind > 3'd5)
        return 1;
      case (kind)
        3'd0, 3'd1, 3'd2: if (size != 2'd0 || chroma) return 1;
        3'd3, 3'd4: if (size != 2'd0 || !chroma) return 1;
        default: if (size != 2'd1 || chroma) return 1;
      endcase
    end
    if (!descriptor[21] && !has_current)
      return 1;
    return 0;
  endfunction

  // SEGMENT LOADING
  function automatic void load_segment(int index);
    string base;
    base = $sformatf("%s/%s/seg%0d", case_dir, case_name, index);
    if (!file_exists({base, ".meta.hex"}) || !file_exists({base, ".coef.hex"}) ||
        !file_exists({base, ".bins.hex"}) || !file_exists({base, ".expect.hex"}))
      fail($sformatf("missing case files %s.*.hex", base));
    for (int i = 0; i < 16; i++)
      meta_mem[i] = 32'hFFFFFFFF;
    $readmemh({base, ".meta.hex"}, meta_mem);
    coef_total = int'(meta_mem[0]);
    bins_total = int'(meta_mem[1]);
    expect_total = int'(meta_mem[2]);
    meta_desc_errors = int'(meta_mem[3]);
    meta_table_errors = int'(meta_mem[4]);
    meta_good_tables = int'(meta_mem[5]);
    meta_units_out = int'(meta_mem[6]);
    meta_flags = int'(meta_mem[7]);
    meta_units_in = int'(meta_mem[8]);
    if (meta_mem[15] != 32'd0)
      fail($sformatf("%s.meta.hex has fewer than 16 lines", base));
    if (coef_total < 0 || coef_total > COEF_DEPTH || bins_total < 0 || bins_total > BINS_DEPTH ||
        expect_total < 0 || expect_total > EXPECT_DEPTH || meta_units_out >= UNIT_DEPTH)
      fail($sformatf("%s.meta.hex counts exceed the bench's arrays", base));

    for (int i = 0; i < coef_total; i++)
      coef_mem[i] = {1'b1, 131'd0};
    for (int i = 0; i < bins_total; i++)
      bins_mem[i] = {1'b1, 67'd0};
    for (int i = 0; i < expect_total; i++)
      expect_mem[i] = {1'b1, 171'd0};
    $readmemh({base, ".coef.hex"}, coef_mem);
    $readmemh({base, ".bins.hex"}, bins_mem);
    $readmemh({base, ".expect.hex"}, expect_mem);
    for (int i = 0; i < coef_total; i++)
      if (coef_mem[i][131])
        fail($sformatf("%s.coef.hex is shorter than its count %0d", base, coef_total));
    for (int i = 0; i < bins_total; i++)
      if (bins_mem[i][67])
        fail($sformatf("%s.bins.hex is shorter than its count %0d", base, bins_total));
    for (int i = 0; i < expect_total; i++)
      if (expect_mem[i][171])
        fail($sformatf("%s.expect.hex is shorter than its count %0d", base, expect_total));

    align_coef = (meta_mem[9] == NO_ALIGN || int'(meta_mem[9]) >= coef_total) ? -1 : int'(meta_mem[9]);
    loaded_segment = index;
    scan_segment(base);
  endfunction

  // Walk the streams once so that each accepted beat can be tied to the
  // error event, table or slice that it starts.
  function automatic void scan_segment(string base);
    int index;
    int start;
    int finish;
    int desc_errors;
    int table_errors;
    int units_in;
    int expect_units;
    bit has_current;
    logic [31:0] descriptor;

    for (int i = 0; i < coef_total; i++)
      coef_kind[i] = BEAT_DATA;
    index = 0;
    has_current = 0;
    mirror_units = 0;
    mirror_slices = 0;
    desc_errors = 0;
    units_in = 0;
    while (index < coef_total) begin
      descriptor = coef_mem[index][31:0];
      units_in++;
      if (descriptor_bad(descriptor, has_current)) begin
        coef_kind[index] = BEAT_BAD;
        good_before[index] = mirror_units;
        desc_errors++;
      end else begin
        mirror_units++;
        if (mirror_units < UNIT_DEPTH) begin
          unit_coefs[mirror_units] = unit_coefficients(descriptor);
          unit_tags[mirror_units] = descriptor[7:0];
          unit_descriptors[mirror_units] = descriptor;
        end
        if (descriptor[21]) begin
          coef_kind[index] = BEAT_SLICE;
          has_current = 1;
          mirror_slices++;
          if (mirror_slices < UNIT_DEPTH)
            slice_desc_index[mirror_slices] = index;
        end else begin
          coef_kind[index] = BEAT_GOOD;
        end
      end
      index += 1 + unit_beats(descriptor);
    end
    if (index != coef_total)
      $display("note: %s.coef.hex ends inside a unit", base);

    for (int i = 0; i < bins_total; i++) begin
      bins_bad_point[i] = 0;
      bins_bad_end[i] = 0;
      bins_good_end[i] = 0;
      table_ordinal[i] = 0;
    end
    start = 0;
    align_bins = -1;
    mirror_good_tables = 0;
    table_errors = 0;
    while (start < bins_total) begin
      finish = start;
      while (finish < bins_total && !bins_mem[finish][64])
        finish++;
      if (finish >= bins_total) begin
        $display("note: %s.bins.hex ends inside a table", base);
        break;
      end
      if (align_bins < 0)
        align_bins = finish;
      if (finish - start == 63) begin
        mirror_good_tables++;
        bins_good_end[finish] = 1;
        table_ordinal[start] = mirror_good_tables;
      end else begin
        table_errors++;
        bins_bad_point[(finish - start < 63) ? finish : start + 63] = 1;
        bins_bad_end[finish] = 1;
      end
      start = finish + 1;
    end

    expect_units = 0;
    last_unit_first = 0;
    for (int i = 0; i + 1 < expect_total; i++)
      if (expect_mem[i][168])
        last_unit_first = i + 1;
    for (int i = 0; i < expect_total; i++)
      if (expect_mem[i][168]) begin
        expect_units++;
        if (expect_units < UNIT_DEPTH && expect_units <= mirror_units && expect_mem[i][167:160] != unit_tags[expect_units])
          mirror_units = -1;
      end

    mirror_agrees = desc_errors == meta_desc_errors && table_errors == meta_table_errors &&
                    mirror_good_tables == meta_good_tables && mirror_units == meta_units_out &&
                    units_in == meta_units_in && expect_units == meta_units_out;
    if (!mirror_agrees)
      $display("note: %s: interface rules give %0d units out, %0d descriptor errors, %0d table errors, %0d good tables; meta gives %0d, %0d, %0d, %0d; expected beats hold %0d units",
               base, mirror_units, desc_errors, table_errors, mirror_good_tables,
               meta_units_out, meta_desc_errors, meta_table_errors, meta_good_tables, expect_units);
  endfunction

  function automatic void start_segment(int index);
    if (index != loaded_segment)
      load_segment(index);
    coef_ptr = 0;
    bins_ptr = 0;
    out_ptr = 0;
    out_units = 0;
    unit_beat = 0;
    coef_pending = 0;
    bins_pending = 0;
    coef_first = 1;
    bins_first = 1;
    coef_burst = 0;
    bins_burst = 0;
    table_pause = 0;
    align_done = align_coef < 0 || align_bins < 0;
    align_wait = 0;
    late_state = 0;
    late_count = 0;
    hold_released = 0;
    tail_stall_done = 0;
    tail_stall = 0;
    unit_start_time = -1.0;
    coef_stall = 0;
    idle_cycles = 0;
    epoch++;
    epoch_tables = 0;
    epoch_desc = 0;
    first_table_time = -1.0;
    slice_time = -1.0;
    desc_time = -1.0;
    witness_unit = 1 << 30;
    witness_beat = 1 << 30;
    streams_active = 1;
    if (!quiet_segments)
      $display("segment %0d: %0d coef beats, %0d bins beats, %0d level beats in %0d units",
               index, coef_total, bins_total, expect_total, meta_units_out);
  endfunction

  function automatic bit segment_done();
    return streams_active && !switch_pending && coef_ptr >= coef_total && bins_ptr >= bins_total &&
           out_ptr >= expect_total;
  endfunction

  // ACCEPTED BEATS
  // Each error is tracked until ERROR shows it. The block has surely raised
  // a descriptor error once a later unit starts on lvl_*, and a table error
  // once eight bins beats after the table's end are taken, so ERROR must
  // show it a snapshot age (plus margin) after that.
  function automatic void note_event(int kind, real at);
    if (!any_event[kind])
      first_event_time[kind] = at;
    any_event[kind] = 1;
    last_event_time[kind] = at;
    tracking[kind] = 1;
    deadline[kind] = -1.0;
  endfunction

  function automatic void witness(int kind, real at);
    if (tracking[kind] && deadline[kind] < 0.0)
      deadline[kind] = at + 24.0 * clk_period + 10.0 * pclk_period;
  endfunction

  function automatic void drop_tracking();
    for (int kind = 0; kind < 2; kind++) begin
      tracking[kind] = 0;
      deadline[kind] = -1.0;
      confirmed[kind] = 0;
    end
  endfunction

  function automatic void coef_accepted(int index, real at);
    if (coef_kind[index] != BEAT_DATA) begin
      epoch_desc++;
      if (desc_time < 0.0)
        desc_time = at;
    end
    case (coef_kind[index])
      BEAT_BAD: begin
        note_event(EVENT_DESC, at);
        witness_unit = good_before[index] + 1;
      end
      BEAT_SLICE:
        if (slice_time < 0.0)
          slice_time = at;
      default: ;
    endcase
  endfunction

  function automatic void bins_accepted(int index, real at);
    if (bins_bad_point[index]) begin
      note_event(EVENT_TABLE, at);
      witness_beat = 1 << 30;
    end
    if (bins_bad_end[index])
      witness_beat = index + 8;
    if (index >= witness_beat)
      witness(EVENT_TABLE, at);
    if (bins_good_end[index]) begin
      epoch_tables++;
      if (epoch_tables < UNIT_DEPTH)
        tables_time[epoch_tables] = at;
      if (first_table_time < 0.0)
        first_table_time = at;
    end
  endfunction

  // STREAM DRIVERS
  // Every input changes at the falling edge of its clock, so the ready seen
  // there is the one sampled at the next rising edge.
  function automatic bit coef_gap();
    if (coef_first || coef_gap_pct == 0)
      return 0;
    if (coef_burst > 0) begin
      coef_burst--;
      return 1;
    end
    if (random_percent(RNG_COEF, 1)) begin
      coef_burst = random_range(RNG_COEF, 4, 40);
      return 1;
    end
    return random_percent(RNG_COEF, coef_gap_pct);
  endfunction

  function automatic bit bins_gap();
    if (table_pause > 0) begin
      table_pause--;
      return 1;
    end
    if (bins_first || bins_gap_pct == 0)
      return 0;
    if (bins_burst > 0) begin
      bins_burst--;
      return 1;
    end
    if (random_percent(RNG_BINS, 1)) begin
      bins_burst = random_range(RNG_BINS, 4, 30);
      return 1;
    end
    return random_percent(RNG_BINS, bins_gap_pct);
  endfunction

  // Every second good table of the slices run is held back until the unit
  // that takes it is on coef_* and a while longer, so that older units drain.
  function automatic bit bins_late_hold();
    int ordinal;
    if (bins_mode != BINS_ALTERNATE || bins_ptr >= bins_total)
      return 0;
    ordinal = table_ordinal[bins_ptr];
    if (ordinal < 2 || ordinal % 2 != 0 || ordinal > mirror_slices)
      return 0;
    if (late_state == 2)
      return 0;
    if (late_state == 0) begin
      if (coef_ptr > slice_desc_index[ordinal] || (coef_ptr == slice_desc_index[ordinal] && coef_valid)) begin
        late_state = 1;
        late_count = random_range(RNG_BINS, 100, 400);
      end
      return 1;
    end
    if (late_count > 0) begin
      late_count--;
      return 1;
    end
    late_state = 2;
    return 0;
  endfunction

  function automatic void drive_streams();
    bit coef_at_align;
    bit bins_at_align;
    bit aligned_now;
    real at;

    at = $realtime + clk_period / 2.0;
    if (!streams_active && port_offer) begin
      coef_valid = 1;
      coef_data = offer_coef;
      bins_valid = 1;
      bins_data = offer_bins[63:0];
      bins_last = offer_bins[64];
      coef_pending = 0;
      bins_pending = 0;
      return;
    end
    if (!streams_active) begin
      coef_valid = 0;
      coef_data = random_wide(RNG_COEF);
      bins_valid = 0;
      bins_data = random_wide(RNG_BINS);
      bins_last = random_next(RNG_BINS) % 2;
      coef_pending = 0;
      bins_pending = 0;
      return;
    end

    coef_at_align = !align_done && coef_ptr == align_coef && !coef_pending;
    bins_at_align = !align_done && bins_ptr == align_bins && !bins_pending;
    aligned_now = coef_at_align && bins_at_align && coef_ready && bins_ready;
    if (coef_at_align || bins_at_align) begin
      align_wait++;
      if (align_wait > 20000)
        fail($sformatf("coef beat %0d and the first table's last beat never found both readies high", align_coef));
    end

    if (!coef_pending) begin
      if (coef_ptr >= coef_total || (coef_at_align && !aligned_now) || (!coef_at_align && coef_gap())) begin
        coef_valid = 0;
        coef_data = random_wide(RNG_COEF);
      end else begin
        coef_valid = 1;
        coef_data = coef_mem[coef_ptr][127:0];
      end
    end
    if (!bins_pending) begin
      if (bins_ptr >= bins_total || (bins_at_align && !aligned_now) || (!bins_at_align && (bins_late_hold() || bins_gap()))) begin
        bins_valid = 0;
        bins_data = random_wide(RNG_BINS);
        bins_last = random_next(RNG_BINS) % 2;
      end else begin
        bins_valid = 1;
        bins_data = bins_mem[bins_ptr][63:0];
        bins_last = bins_mem[bins_ptr][64];
      end
    end

    if (coef_valid && coef_ready) begin
      coef_accepted(coef_ptr, at);
      coef_ptr++;
      coef_pending = 0;
      coef_first = 0;
      idle_cycles = 0;
    end else begin
      coef_pending = coef_valid;
    end
    if (bins_valid && bins_ready) begin
      if (table_ordinal[bins_ptr] != 0)
        late_state = 0;
      bins_accepted(bins_ptr, at);
      if (bins_mem[bins_ptr][64] && table_pause_max > 0)
        table_pause = random_range(RNG_BINS, 0, table_pause_max);
      bins_ptr++;
      bins_pending = 0;
      bins_first = 0;
      idle_cycles = 0;
    end else begin
      bins_pending = bins_valid;
    end
    if (aligned_now)
      align_done = 1;
    coef_stall = (coef_valid && !coef_ready) ? coef_stall + 1 : 0;
  endfunction

  // Once per segment lvl_ready is held low with the last unit part way out,
  // so that nothing but that unit keeps the block busy.
  function automatic bit tail_hold();
    if (tail_stall > 0) begin
      tail_stall--;
      return 1;
    end
    if (!tail_stall_done && streams_active && unit_beat > 0 && out_ptr > last_unit_first && out_ptr < expect_total) begin
      tail_stall_done = 1;
      tail_stall = 600;
      return 1;
    end
    return 0;
  endfunction

  function automatic void drive_lvl_ready();
    if (lvl_hold_low) begin
      lvl_ready = 0;
      return;
    end
    if (lvl_mode != LVL_HIGH && (lvl_mode != LVL_HOLD || hold_released) && tail_hold()) begin
      lvl_ready = 0;
      return;
    end
    case (lvl_mode)
      LVL_HIGH: lvl_ready = 1;
      LVL_HOLD: begin
        if (!hold_released && streams_active && !switch_pending &&
            (coef_stall >= 400 || coef_ptr >= coef_total)) begin
          hold_released = 1;
          $display("backpressure: lvl_ready released after %0d descriptors taken and coef_ready low for %0d cycles (%0d lanes, side FIFO depth %0d)",
                   epoch_desc, coef_stall, lanes, fifo_depth);
        end
        lvl_ready = hold_released ? random_percent(RNG_LVL, 70) : 1'b0;
      end
      LVL_SLICES: begin
        if (lvl_phase_count <= 0) begin
          lvl_phase_low = !lvl_phase_low;
          lvl_phase_count = lvl_phase_low ? random_range(RNG_LVL, 100, 400) : random_range(RNG_LVL, 150, 500);
        end
        lvl_phase_count--;
        lvl_ready = lvl_phase_low ? 1'b0 : random_percent(RNG_LVL, 80);
      end
      default: begin
        if (lvl_phase_count <= 0) begin
          case (random_range(RNG_LVL, 0, 4))
            0: lvl_phase_pct = 100;
            1: lvl_phase_pct = 90;
            2: lvl_phase_pct = 60;
            3: lvl_phase_pct = 30;
            default: lvl_phase_pct = 5;
          endcase
          lvl_phase_count = random_range(RNG_LVL, 16, 96);
        end
        lvl_phase_count--;
        lvl_ready = random_percent(RNG_LVL, lvl_phase_pct);
      end
    endcase
  endfunction

  // LEVEL CHECKS
  function automatic void check_lvl();
    logic [171:0] expected;
    longint edges;
    real at;

    edges = clk_cycle - core_fall_cycle;
    if (lvl_hold_check && rst_n && core_fall_time < $realtime - clk_period) begin
      if (lvl_valid !== 1'b1 || lvl_data !== held_data || lvl_cost !== held_cost || lvl_tag !== held_tag || lvl_last !== held_last)
        report_error($sformatf("segment %0d beat %0d: lvl_* changed while lvl_valid was high and lvl_ready low", loaded_segment, out_ptr));
    end
    lvl_hold_check = 0;

    if ($isunknown({coef_ready, bins_ready, lvl_valid}))
      report_error("unknown value on coef_ready, bins_ready or lvl_valid");
    if (!rst_n && edges >= 3) begin
      if (lvl_valid || coef_ready || bins_ready)
        report_error($sformatf("lvl_valid %b coef_ready %b bins_ready %b in the core reset, %0d cycles after rst_n fell",
                               lvl_valid, coef_ready, bins_ready, edges));
      return;
    end
    if (!lvl_valid)
      return;
    if ($isunknown({lvl_data, lvl_cost, lvl_tag, lvl_last}))
      report_error($sformatf("segment %0d beat %0d: unknown value on lvl_* while lvl_valid", loaded_segment, out_ptr));
    if (!lvl_ready) begin
      lvl_hold_check = 1;
      held_data = lvl_data;
      held_cost = lvl_cost;
      held_tag = lvl_tag;
      held_last = lvl_last;
      return;
    end

    at = $realtime + clk_period / 2.0;
    idle_cycles = 0;
    if (out_ptr >= expect_total || switch_pending && edges >= 3) begin
      report_error($sformatf("segment %0d: beat %0d beyond the %0d expected: data %h cost %h tag %h last %b",
                             loaded_segment, out_ptr, expect_total, lvl_data, lvl_cost, lvl_tag, lvl_last));
    end else begin
      expected = expect_mem[out_ptr];
      if (lvl_data !== expected[127:0] || lvl_cost !== expected[159:128] || lvl_tag !== expected[167:160] ||
          lvl_last !== expected[168])
        report_error($sformatf("segment %0d beat %0d (unit %0d beat %0d): expected data %h cost %h tag %h last %b, got data %h cost %h tag %h last %b",
                               loaded_segment, out_ptr, out_units + 1, unit_beat, expected[127:0], expected[159:128],
                               expected[167:160], expected[168], lvl_data, lvl_cost, lvl_tag, lvl_last));
    end
    if (unit_beat == 0 && out_units + 1 >= witness_unit)
      witness(EVENT_DESC, at);
    if (unit_beat == 0)
      unit_start_time = at;
    out_ptr++;
    beats_checked++;
    unit_beat++;
    if (lvl_last) begin
      out_units++;
      units_checked++;
      unit_beat = 0;
      unit_start_time = -1.0;
      if (out_units < UNIT_DEPTH) begin
        units_time[out_units] = at;
        unit_end_cycle[out_units] = clk_cycle + 1;
      end
    end
  endfunction

  function automatic string stall_state();
    int table_beat;
    table_beat = 0;
    while (table_beat < bins_ptr && !bins_mem[bins_ptr - table_beat - 1][64])
      table_beat++;
    return $sformatf("coef %0d/%0d, bins %0d/%0d (beat %0d of its table), level beats %0d/%0d, waiting for unit %0d (descriptor %h) beat %0d; coef_ready %b bins_ready %b lvl_valid %b, last STATUS read %h",
                     coef_ptr, coef_total, bins_ptr, bins_total, table_beat, out_ptr, expect_total, out_units + 1,
                     (mirror_agrees && out_units + 1 < UNIT_DEPTH) ? unit_descriptors[out_units + 1] : 32'd0,
                     unit_beat, coef_ready, bins_ready, lvl_valid, last_status);
  endfunction

  // CLOCK-SIDE STEP
  function automatic void clock_step();
    longint edges;
    edges = clk_cycle - core_fall_cycle;
    if (!clk_judged && edges >= 3)
      clk_judged = 1;
    if (switch_pending) begin
      streams_active = 0;
      if (edges >= 4) begin
        switch_pending = 0;
        start_segment(next_segment);
      end
    end
    drive_lvl_ready();
    if (clk_judged)
      check_lvl();
    drive_streams();
    if (port_checks)
      check_core_ports();
    if (streams_active && !segment_done()) begin
      idle_cycles++;
      if (idle_cycles > 30000)
        fail($sformatf("no transfer for %0d cycles in segment %0d: %s", idle_cycles, loaded_segment, stall_state()));
    end
  endfunction

  always @(negedge clk)
    if (bench_started == STARTED && !failed)
      clock_step();

  always @(posedge clk)
    if (bench_started == STARTED)
      clk_cycle <= clk_cycle + 1;

  always @(posedge pclk)
    if (bench_started == STARTED)
      pclk_cycle <= pclk_cycle + 1;

  always @(negedge rst_n)
    if (bench_started == STARTED) begin
      core_fall_time = $realtime;
      core_fall_cycle = clk_cycle;
      switch_pending = 1;
      core_resets++;
      drop_tracking();
    end

  always @(posedge rst_n)
    if (bench_started == STARTED) begin
      last_core_rise = $realtime;
      core_release_pending = 1;
    end

  always @(negedge presetn)
    if (bench_started == STARTED) begin
      apb_fall_time = $realtime;
      apb_fall_cycle = pclk_cycle;
      apb_resets++;
      drop_tracking();
    end

  always @(posedge presetn)
    if (bench_started == STARTED) begin
      last_apb_rise = $realtime;
      apb_release_pending = 1;
    end

  always @(negedge pclk)
    if (bench_started == STARTED && !failed) begin
      if ($isunknown({apb_pready, apb_pslverr}) && presetn && pclk_cycle - apb_fall_cycle >= 3)
        report_error("unknown value on apb_pready or apb_pslverr");
      if (!presetn && pclk_cycle - apb_fall_cycle >= 3 && apb_pready !== 1'b0)
        report_error($sformatf("apb_pready high in the APB reset, %0d pclk cycles after presetn fell", pclk_cycle - apb_fall_cycle));
    end

  // CLOCKS
  initial begin
    clk = 0;
    wait (bench_started == STARTED);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 0;
    wait (bench_started == STARTED);
    #3.7;
    forever begin
      pclk = 1;
      #(pclk_period / 2.0);
      pclk = 0;
      #(pclk_period / 2.0);
    end
  end

  initial begin
    wait (bench_started == STARTED);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns in segment %0d: %s", watchdog_ns, loaded_segment, stall_state()));
  end

  // APB MASTER
  function automatic bit core_quiet(real at);
    return rst_n === 1'b1 && at - last_core_rise >= 24.0 * clk_period + 16.0 * pclk_period;
  endfunction

  function automatic bit apb_quiet(real at);
    return presetn === 1'b1 && at - last_apb_rise >= 12.0 * clk_period + 14.0 * pclk_period;
  endfunction

  function automatic int count_before(int total, real at, bit units);
    int count;
    count = total < UNIT_DEPTH ? total : UNIT_DEPTH - 1;
    while (count > 0 && (units ? units_time[count] : tables_time[count]) > at)
      count--;
    return count;
  endfunction

  function automatic bit address_mapped(logic [11:0] address);
    return address == REG_ID || address == REG_STATUS || address == REG_CONFIG || address == REG_ERROR ||
           address == REG_UNITS || address == REG_TABLES;
  endfunction

  function automatic void check_access(bit write, logic [11:0] address, logic [31:0] wdata, logic [31:0] rdata,
                                       logic error, real setup_time, real done_time);
    string what;
    bit legal;
    bit readable;
    bit quiet;
    bit deep_reset;
    real settled;
    int low;
    int high;

    if (write)
      what = $sformatf("APB write 0x%03h", address);
    else
      what = $sformatf("APB read 0x%03h", address);
    if ($isunknown(error) || (!write && $isunknown(rdata)))
      report_error($sformatf("%s: unknown pslverr or read data", what));
    legal = address_mapped(address) && (!write || address == REG_ERROR);
    if (!legal) begin
      if (error !== 1'b1)
        report_error($sformatf("%s: no pslverr for an unmapped, misaligned or read-only address", what));
      if (!write && rdata !== 32'd0)
        report_error($sformatf("%s: read data %h with pslverr, expected zero", what, rdata));
      return;
    end

    // ID and STATUS stay readable while the core is in reset
    readable = !write && (address == REG_ID || address == REG_STATUS);
    deep_reset = !rst_n && setup_time - core_fall_time >= 5.0 * pclk_period && core_fall_time > last_core_rise &&
                 apb_quiet(setup_time);
    if (error) begin
      if (!rst_n)
        apb_errors_in_reset++;
      if (!write && rdata !== 32'd0)
        report_error($sformatf("%s: read data %h with pslverr, expected zero", what, rdata));
      if (readable)
        report_error($sformatf("%s: pslverr on a read of ID or STATUS", what));
      else if (core_quiet(setup_time) && done_time - last_apb_rise > 10.0 * pclk_period)
        report_error($sformatf("%s: pslverr with the core out of reset", what));
      return;
    end
    if (deep_reset && !readable)
      report_error($sformatf("%s: completed without pslverr %0.1f ns into a core reset", what, setup_time - core_fall_time));

    if (write) begin
      for (int bit_index = 0; bit_index < 2; bit_index++)
        if (wdata[bit_index]) begin
          last_w1c_time[bit_index] = done_time;
          tracking[bit_index] = 0;
          deadline[bit_index] = -1.0;
          confirmed[bit_index] = 0;
        end
      return;
    end

    quiet = core_quiet(setup_time) && apb_quiet(setup_time);
    case (address)
      REG_ID:
        if (rdata !== ID_VALUE)
          report_error($sformatf("%s: ID %h, expected %h", what, rdata, ID_VALUE));
      REG_CONFIG: begin
        if (!config_seen) begin
          config_seen = 1;
          config_value = rdata;
          if (rdata[1:0] == 2'd0 || rdata[15:8] == 8'd0 || rdata[31:16] != 16'd0 || rdata[7:2] != 6'd0)
            report_error($sformatf("%s: CONFIG %h has no lanes, no side FIFO depth or reserved bits set", what, rdata));
        end else if (rdata !== config_value) begin
          report_error($sformatf("%s: CONFIG changed from %h to %h", what, config_value, rdata));
        end
      end
      REG_STATUS: begin
        last_status = rdata;
        if (rdata[31:4] != 28'd0)
          report_error($sformatf("%s: STATUS %h has reserved bits set", what, rdata));
        if (quiet && rdata[0])
          report_error($sformatf("%s: STATUS.CORE_RESET set with the core out of reset", what));
        if (port_checks && rdata[0]) begin
          status_reset_reads++;
          if (rdata[3:1] != 3'd0)
            report_error($sformatf("%s: STATUS %h shows CORE_RESET with bits 1 to 3 set", what, rdata));
        end
        if (deep_reset && !rdata[0])
          report_error($sformatf("%s: STATUS %h, CORE_RESET clear %0.1f ns into a core reset", what, rdata, setup_time - core_fall_time));
        if (quiet && rdata[1] && (slice_time < 0.0 || slice_time > done_time))
          report_error($sformatf("%s: STATUS.TABLE_CURRENT set before any slice_start unit was taken", what));
        if (quiet && rdata[2] && (first_table_time < 0.0 || first_table_time > done_time))
          report_error($sformatf("%s: STATUS.TABLE_LOADED set before any table was loaded", what));
        if (quiet && rdata[3] && (desc_time < 0.0 || desc_time > done_time))
          report_error($sformatf("%s: STATUS.BUSY set before any unit was taken", what));
        settled = setup_time - 12.0 * clk_period - 8.0 * pclk_period;
        if (quiet && !rdata[3] && unit_start_time >= 0.0 && unit_start_time < settled)
          report_error($sformatf("%s: STATUS %h, BUSY clear while a unit has been part way out on lvl_* since %0.1f ns",
                                 what, rdata, unit_start_time));
        if (quiet && lvl_mode == LVL_HOLD && !hold_released && slice_time >= 0.0 && first_table_time >= 0.0 &&
            settled > slice_time + 200.0 * clk_period && settled > first_table_time + 200.0 * clk_period) begin
          if (!rdata[3] || !rdata[1] || (epoch_tables == 1 && rdata[2]))
            report_error($sformatf("%s: STATUS %h with units held by lvl_ready, expected BUSY and TABLE_CURRENT set (and TABLE_LOADED clear after %0d table)",
                                   what, rdata, epoch_tables));
        end
      end
      REG_ERROR: begin
        if (rdata[31:2] != 30'd0)
          report_error($sformatf("%s: ERROR %h has reserved bits set", what, rdata));
        for (int bit_index = 0; bit_index < 2; bit_index++) begin
          if (tracking[bit_index] && rdata[bit_index] && last_event_time[bit_index] < setup_time) begin
            tracking[bit_index] = 0;
            confirmed[bit_index] = 1;
            events_confirmed++;
          end else if (tracking[bit_index] && !rdata[bit_index] && deadline[bit_index] >= 0.0 &&
                       setup_time > deadline[bit_index] && core_quiet(setup_time) && apb_quiet(setup_time)) begin
            report_error($sformatf("%s: ERROR %h, a %s error sent at %0.1f ns and processed by %0.1f ns is missing",
                                   what, rdata, event_name(bit_index),
                                   last_event_time[bit_index], deadline[bit_index] - 24.0 * clk_period - 10.0 * pclk_period));
            tracking[bit_index] = 0;
          end
          if (rdata[bit_index] && (!any_event[bit_index] || first_event_time[bit_index] > done_time))
            report_error($sformatf("%s: ERROR %h, bit %0d set before any %s error was sent", what, rdata, bit_index,
                                   event_name(bit_index)));
        end
      end
      REG_UNITS:
        if (quiet) begin
          high = count_before(out_units, done_time, 1);
          low = count_before(out_units, setup_time - 12.0 * clk_period - 8.0 * pclk_period, 1);
          if (int'(rdata) < low || int'(rdata) > high)
            report_error($sformatf("%s: UNITS %0d, expected %0d to %0d from the units seen on lvl_*", what, rdata, low, high));
        end
      REG_TABLES: begin
        if (rdata[31:16] != 16'd0)
          report_error($sformatf("%s: TABLES %h has bits 31:16 set", what, rdata));
        if (quiet) begin
          high = count_before(epoch_tables, done_time, 0);
          if (int'(rdata[15:0]) > high)
            report_error($sformatf("%s: TABLES %0d, but only %0d good tables were sent", what, rdata[15:0], high));
        end
      end
      default: ;
    endcase
  endfunction

  task automatic apb_idle_cycle();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = random_next(RNG_APB) % 2;
    apb_paddr = random_next(RNG_APB) % 4096;
    apb_pwdata = random_next(RNG_APB);
    apb_prev_idle = 1;
    @(negedge pclk);
  endtask

  // Starts at a falling pclk edge and returns at the falling edge after the
  // access completes.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    real setup_time;
    real done_time;
    int wait_cycles;
    int allowed;
    bit timed;

    apb_busy = 1;
    setup_time = $realtime;
    timed = apb_quiet(setup_time) && pclk_cycle - apb_fall_cycle > 40;
    allowed = apb_prev_idle ? 1 : 2;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : random_next(RNG_APB);
    @(negedge pclk);
    apb_penable = 1;
    wait_cycles = 1;
    while (apb_pready !== 1'b1) begin
      if (wait_cycles >= 60)
        fail($sformatf("APB access to 0x%03h (write %b): no apb_pready after %0d cycles", address, write, wait_cycles));
      @(negedge pclk);
      wait_cycles++;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_answer_cycle = pclk_cycle;
    done_time = $realtime + pclk_period / 2.0;
    if (timed && presetn && apb_fall_time < setup_time && wait_cycles > allowed)
      report_error($sformatf("APB access to 0x%03h (write %b): apb_pready after %0d access cycles, at most %0d allowed",
                             address, write, wait_cycles, allowed));
    apb_accesses++;
    apb_prev_idle = 0;
    check_access(write, address, wdata, rdata, error, setup_time, done_time);
    @(negedge pclk);
    apb_busy = 0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic error);
    apb_access(0, address, 32'd0, rdata, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output logic error);
    logic [31:0] unused;
    apb_access(1, address, wdata, unused, error);
  endtask

  function automatic logic [11:0] random_register();
    case (random_range(RNG_APB, 0, 5))
      0: return REG_ID;
      1: return REG_STATUS;
      2: return REG_CONFIG;
      3: return REG_ERROR;
      4: return REG_UNITS;
      default: return REG_TABLES;
    endcase
  endfunction

  function automatic logic [11:0] random_unmapped();
    logic [11:0] address;
    do
      address = {random_next(RNG_APB) % 1024, 2'b00};
    while (address_mapped(address));
    return address;
  endfunction

  task automatic apb_background_access();
    logic [31:0] rdata;
    logic error;
    int choice;
    bit recent;
    bit hammer;

    recent = (any_event[0] && $realtime - last_event_time[0] < 2000.0) ||
             (any_event[1] && $realtime - last_event_time[1] < 2000.0);
    // The apb run alternates between W1C writes at random (hitting events
    // in the same cycle) and tracking each event into ERROR.
    hammer = apb_full && (int'($realtime / 600.0) % 2 == 0);
    choice = random_range(RNG_APB, 0, 99);
    if (!hammer && (confirmed[0] || confirmed[1])) begin
      apb_write(REG_ERROR, {30'd0, confirmed[1], confirmed[0]}, error);
    end else if (!hammer && (tracking[0] || tracking[1]) && choice < 60) begin
      apb_read(REG_ERROR, rdata, error);
    end else if (tail_stall > 0 && choice < 70) begin
      apb_read(REG_STATUS, rdata, error);
    end else if (!apb_full || choice < 45 || !hammer && choice < 75) begin
      apb_read(random_register(), rdata, error);
    end else if (choice < 75 || recent && choice < 90) begin
      apb_write(REG_ERROR, random_next(RNG_APB) % 4, error);
    end else if (choice < 82) begin
      apb_write(random_range(RNG_APB, 0, 1) ? REG_ID : (random_range(RNG_APB, 0, 1) ? REG_UNITS : REG_STATUS),
                random_next(RNG_APB), error);
    end else if (choice < 91) begin
      apb_access(random_next(RNG_APB) % 2, random_unmapped(), random_next(RNG_APB), rdata, error);
    end else begin
      apb_access(random_next(RNG_APB) % 2, {random_next(RNG_APB) % 6, 2'b00} | 12'(random_range(RNG_APB, 1, 3)),
                 32'h3, rdata, error);
    end
  endtask

  task automatic apb_first_access();
    logic [31:0] rdata;
    logic error;
    case (random_range(RNG_APB, 0, 2))
      0: apb_read(REG_ID, rdata, error);
      1: apb_read(REG_STATUS, rdata, error);
      default: apb_read(REG_UNITS, rdata, error);
    endcase
  endtask

  task automatic apb_read_config();
    logic [31:0] rdata;
    logic error;
    int tries;
    tries = 0;
    do begin
      apb_read(REG_CONFIG, rdata, error);
      tries++;
      if (tries > 200)
        fail("CONFIG still answers with pslverr 200 accesses after reset");
    end while (error);
    lanes = int'(rdata[1:0]);
    fifo_depth = int'(rdata[15:8]);
    if (lanes == 0)
      lanes = LANES_DEFAULT;
    $display("CONFIG %h: %0d lanes, side FIFO depth %0d", rdata, lanes, fifo_depth);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    logic error;
    apb_read(address, rdata, error);
    if (error || rdata !== expected)
      report_error($sformatf("final %s: read %h pslverr %b, expected %h", what, rdata, error, expected));
  endtask

  // End of run: counters, flags and error responses with the block idle.
  task automatic apb_final_checks();
    logic [31:0] rdata;
    logic [31:0] status;
    logic [1:0] must_set;
    logic [1:0] may_set;
    logic error;
    real cutoff [2];

    repeat (40)
      apb_idle_cycle();

    status = {28'd0, 1'b0, mirror_good_tables > mirror_slices, mirror_slices > 0, 1'b0};
    if (mirror_agrees)
      apb_expect(REG_STATUS, status, "STATUS");
    apb_expect(REG_UNITS, meta_units_out, "UNITS");
    apb_expect(REG_TABLES, meta_good_tables, "TABLES");
    if (out_units != meta_units_out)
      report_error($sformatf("final: %0d units with lvl_last seen, %0d expected", out_units, meta_units_out));

    // A flag must be set when an event's beat was taken after the last core
    // reset, APB reset and W1C of that flag, and clear when no event was sent.
    for (int kind = 0; kind < 2; kind++) begin
      cutoff[kind] = last_core_rise;
      if (apb_fall_time > cutoff[kind])
        cutoff[kind] = apb_fall_time;
      if (last_w1c_time[kind] > cutoff[kind])
        cutoff[kind] = last_w1c_time[kind];
      must_set[kind] = any_event[kind] && last_event_time[kind] > cutoff[kind];
      may_set[kind] = any_event[kind];
    end
    if (!mirror_agrees)
      must_set = 2'b00;
    apb_read(REG_ERROR, rdata, error);
    if (error || (rdata[1:0] & must_set) != must_set || (rdata[1:0] & ~may_set) != 2'b00)
      report_error($sformatf("final ERROR: read %h pslverr %b, bits %b must be set and only %b may be", rdata, error, must_set, may_set));

    // W1C one flag at a time
    apb_write(REG_ERROR, 32'h0, error);
    apb_expect(REG_ERROR, {30'd0, rdata[1:0]}, "ERROR after writing 0");
    if (rdata[0]) begin
      apb_write(REG_ERROR, 32'h1, error);
      repeat (3)
        apb_idle_cycle();
      apb_expect(REG_ERROR, {30'd0, rdata[1], 1'b0}, "ERROR after W1C of DESC");
    end
    apb_write(REG_ERROR, 32'h2, error);
    repeat (3)
      apb_idle_cycle();
    apb_expect(REG_ERROR, 32'h0, "ERROR after W1C of TABLE");

    // error responses
    apb_read(random_unmapped(), rdata, error);
    apb_read(REG_ERROR | 12'h2, rdata, error);
    apb_write(REG_ID, 32'hFFFFFFFF, error);
    apb_write(REG_UNITS, 32'h0, error);
    apb_write(REG_ERROR | 12'h1, 32'h3, error);
    apb_idle_cycle();
    apb_expect(REG_ID, ID_VALUE, "ID after a write");
    apb_expect(REG_UNITS, meta_units_out, "UNITS after a write");
  endtask

  initial begin : apb_master
    logic [31:0] rdata;
    logic error;
    int idle_left;

    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    wait (bench_started == STARTED);
    if (start_core_alone)
      wait (apb_resets > 0);
    do
      @(negedge pclk);
    while (!presetn);
    apb_release_pending = 0;
    apb_first_access();
    apb_read_config();
    idle_left = 0;

    forever begin
      if (probe_pending) begin
        if (pclk_cycle >= probe_cycle)
          run_probe();
        else
          apb_idle_cycle();
      end else if (!presetn) begin
        // an access phase under way when presetn rises
        if (apb_span_request && planned_apb_release - $realtime <= 1.5 * pclk_period) begin
          apb_span_request = 0;
          apb_read(REG_ID, rdata, error);
          $display("access across the APB reset release: ID %h, pslverr %b", rdata, error);
          if (error || rdata !== ID_VALUE)
            report_error($sformatf("read of ID under way when presetn rose: %h, pslverr %b, expected a normal completion", rdata, error));
          apb_release_pending = 0;
        end else begin
          apb_idle_cycle();
        end
      end else if (transfer_watch) begin
        apb_watch_access();
      end else if (apb_release_pending) begin
        apb_release_pending = 0;
        apb_first_access();
      end else if (core_release_pending && rst_n) begin
        core_release_pending = 0;
        apb_first_access();
      end else if (!rst_n && planned_core_release - $realtime < 4.5 * pclk_period) begin
        apb_idle_cycle();
      end else if (traffic_done) begin
        apb_final_checks();
        if (then_name != "" && !first_part_checked) begin
          first_part_checked = 1;
          traffic_done = 0;
        end else begin
          finish_run();
        end
      end else if (idle_left > 0 || apb_hold) begin
        if (idle_left > 0)
          idle_left--;
        apb_idle_cycle();
      end else begin
        apb_background_access();
        idle_left = random_percent(RNG_APB, 35) ? 0 : random_range(RNG_APB, 1, apb_full ? 4 : 12);
      end
    end
  end

  // THROUGHPUT AND END OF RUN
  function automatic void report_throughput();
    real coefficients;
    real cycles;
    real rate;
    int first;
    int finished;
    first = 2 * lanes;
    if (out_units <= first || out_units >= UNIT_DEPTH)
      fail($sformatf("%0d units are too few for a throughput window after unit %0d", out_units, first));
    coefficients = 0.0;
    if (mirror_agrees) begin
      for (int unit = first + 1; unit <= out_units; unit++)
        coefficients += real'(unit_coefs[unit]);
    end else begin
      finished = 0;
      for (int i = 0; i < expect_total; i++) begin
        if (finished >= first)
          coefficients += 8.0;
        if (expect_mem[i][168])
          finished++;
      end
    end
    cycles = real'(unit_end_cycle[out_units] - unit_end_cycle[first]);
    rate = coefficients / real'(lanes) / cycles;
    if (measure_lane) begin
      $display("FIGURE lane_throughput %0.4f", rate);
      $display("lane_throughput: %0.0f coefficients of units %0d to %0d in %0.0f cycles on %0d lanes",
               coefficients, first + 1, out_units, cycles, lanes);
      if (rate < LANE_RATE_MIN)
        report_error($sformatf("lane_throughput %0.4f is below %0.2f", rate, LANE_RATE_MIN));
    end else begin
      $display("FIGURE mixed_throughput %0.4f", rate);
      $display("mixed_throughput: %0.0f coefficients of units %0d to %0d in %0.0f cycles on %0d lanes",
               coefficients, first + 1, out_units, cycles, lanes);

      // The mixed stream misses full rate, so it is held 2% under the rate that
      // the interface states for it, which start states and netlists stay within.
      // A slow traceback of small units lowers this rate but not the peak rate.
      if (lanes != 2)
        $display("mixed_throughput: no rate stated for %0d lanes, not checked", lanes);
      else if (int'(rate * 10000.0) < int'(MIXED_RATE_MIN * 10000.0))
        report_error($sformatf("mixed_throughput %0.4f is below %0.4f", rate, MIXED_RATE_MIN));
    end
  endfunction

  task automatic finish_run();
    if (measure_lane || measure_mixed || (meta_flags & 3) != 0)
      report_throughput();
    $display("summary: %0d level beats and %0d units checked, %0d core and %0d APB resets, %0d APB accesses (%0d with pslverr in a core reset), %0d error events seen in ERROR",
             beats_checked, units_checked, core_resets, apb_resets, apb_accesses, apb_errors_in_reset, events_confirmed);
    if (port_checks)
      report_ports();
    if (error_count > 0)
      fail($sformatf("%0d check(s) failed", error_count));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // RESET SEQUENCES
  task automatic wait_clk(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  // Resets are applied between clock edges at a random phase.
  task automatic random_phase();
    @(posedge clk);
    #(clk_period * (0.05 + 0.4 * real'(random_range(RNG_CTRL, 0, 1000)) / 1000.0));
  endtask

  task automatic pulse_resets(real core_delay, real core_length, real apb_delay, real apb_length, int next);
    next_segment = next;
    if (core_length > 0.0)
      planned_core_release = $realtime + core_delay + core_length;
    if (apb_length > 0.0)
      planned_apb_release = $realtime + apb_delay + apb_length;
    fork
      if (core_length > 0.0) begin
        if (core_delay > 0.0)
          #(core_delay);
        rst_n = 0;
        #(core_length);
        rst_n = 1;
      end
      if (apb_length > 0.0) begin
        if (apb_delay > 0.0)
          #(apb_delay);
        presetn = 0;
        #(apb_length);
        presetn = 1;
      end
    join
  endtask

  function automatic real core_minimum();
    return (16.0 * clk_period > 3.0 * pclk_period ? 16.0 * clk_period : 3.0 * pclk_period) + 0.001;
  endfunction

  function automatic real apb_minimum();
    return 4.0 * pclk_period + 0.001;
  endfunction

  task automatic wait_beats(int count);
    while (out_ptr < count && !segment_done())
      @(posedge clk);
  endtask

  task automatic wait_segment_done();
    do
      @(posedge clk);
    while (!segment_done());
  endtask

  task automatic wait_fresh_segment(int expected_epoch);
    while (epoch < expected_epoch || switch_pending)
      @(posedge clk);
  endtask

  // Cut the segment in mid-unit after half its beats.
  task automatic core_reset_mid_traffic(int next);
    int target;
    target = expect_total / 2;
    wait_beats(target);
    while (unit_beat == 0 && !segment_done())
      @(posedge clk);
    random_phase();
    $display("core reset at beat %0d of %0d in segment %0d", out_ptr, expect_total, loaded_segment);
    pulse_resets(0.0, 30.0 * pclk_period + real'(random_range(RNG_CTRL, 0, 40)) * clk_period, 0.0, 0.0, next);
  endtask

  task automatic run_core_resets();
    int resets;
    resets = segment_count > 1 ? segment_count - 1 : 1;
    for (int index = 0; index < resets; index++) begin
      wait_fresh_segment(index + 1);
      core_reset_mid_traffic(index + 1 < segment_count ? index + 1 : segment_count - 1);
    end
    wait_fresh_segment(resets + 1);
  endtask

  task automatic run_apb_resets();
    wait_fresh_segment(1);
    wait_beats(expect_total / 3);
    random_phase();
    apb_hold = 1;
    while (apb_busy)
      @(posedge clk);
    $display("APB reset at beat %0d, an access phase spans its release", out_ptr);
    apb_span_request = 1;
    pulse_resets(0.0, 0.0, 0.0, 6.0 * pclk_period + 0.37, 0);
    apb_hold = 0;
    wait_beats(2 * expect_total / 3);
    random_phase();
    $display("APB reset of minimum length at beat %0d", out_ptr);
    pulse_resets(0.0, 0.0, 0.0, apb_minimum(), 0);
    if (segment_count > 1)
      run_core_resets();
  endtask

  // Each iteration starts from a fresh segment, waits for its first table to
  // load (a counter change that starts a snapshot transfer), waits a swept
  // number of cycles and resets. Segments are replayed in turn, and the last
  // one runs to its end.
  task automatic run_minimum_resets();
    int iterations;
    int kinds [$];
    int offsets [$];
    int kind;
    int offset;
    int segment;
    real core_length;
    real apb_length;
    real gap;

    for (int d = 0; d < sweep_width; d++) begin
      kinds.push_back(KIND_CORE);
      offsets.push_back(d);
      kinds.push_back(KIND_APB);
      offsets.push_back(d);
    end
    for (int repeat_index = 0; repeat_index < 4; repeat_index++)
      for (int k = KIND_BOTH; k <= KIND_SEQUENCE; k++) begin
        kinds.push_back(k);
        offsets.push_back(random_range(RNG_CTRL, 0, sweep_width - 1));
      end
    iterations = kinds.size();
    core_length = core_minimum();
    apb_length = apb_minimum();

    for (int iteration = 0; iteration < iterations; iteration++) begin
      kind = kinds[iteration];
      offset = offsets[iteration];
      segment = (iteration + 1 == iterations) ? segment_count - 1 : (iteration + 1) % segment_count;
      wait_fresh_segment(iteration + 1);
      while (first_table_time < 0.0 && !segment_done())
        @(posedge clk);
      wait_clk(offset);
      random_phase();
      if (iteration % 16 == 0)
        $display("reset iteration %0d of %0d: kind %0d, %0d cycles after the first table", iteration + 1, iterations, kind, offset);
      gap = real'(random_range(RNG_CTRL, 0, 20)) * pclk_period / 10.0;
      case (kind)
        KIND_CORE: pulse_resets(0.0, core_length, 0.0, 0.0, segment);
        KIND_BOTH: pulse_resets(0.0, core_length, 0.0, apb_length, segment);
        KIND_CORE_THEN_APB: pulse_resets(0.0, core_length, gap, apb_length, segment);
        KIND_APB_THEN_CORE: pulse_resets(gap, core_length, 0.0, apb_length, segment);
        KIND_SEQUENCE: begin
          pulse_resets(0.0, core_length, 0.0, 0.0, segment);
          #(gap + 1.3);
          pulse_resets(0.0, 0.0, 0.0, apb_length, segment);
        end
        default: begin
          pulse_resets(0.0, 0.0, 0.0, apb_length, segment);
          repeat (24)
            @(posedge pclk);
          random_phase();
          pulse_resets(0.0, core_length, 0.0, 0.0, segment);
        end
      endcase
      repeat (6)
        @(posedge pclk);
    end
    wait_fresh_segment(iterations + 1);
  endtask

  // RESETS FROM THE START STATE AND ACROSS THE SNAPSHOT TRANSFER
  // The core reset run starts from a random state with the core reset alone
  // at its minimum length. The APB domain runs unreset and unread until its
  // own reset, also alone and at its minimum length, arrives in mid-traffic.
  localparam int TRANSFER_PCLK = 3;
  localparam int KIND_ORDER [3] = '{KIND_CORE, KIND_APB, KIND_BOTH};

  bit start_core_alone;
  bit transfer_watch;
  longint transfer_origin;
  int watch_checks;

  function automatic void configure_reset_additions();
    start_core_alone = test_name == "reset_core";
    transfer_watch = 0;
    transfer_origin = 0;
    watch_checks = 0;
  endfunction

  task automatic power_up_core_alone();
    pulse_resets(0.0, core_minimum(), 0.0, 0.0, 0);
    wait_fresh_segment(1);
    wait_beats(expect_total / 4);
    random_phase();
    $display("APB reset of minimum length alone at beat %0d, the APB domain having run from its start state", out_ptr);
    pulse_resets(0.0, 0.0, 0.0, apb_minimum(), 0);
  endtask

  // With both domains running, the transfer takes exactly three pclk cycles:
  // the acknowledge toggles on a pclk edge, the core answers within three
  // clk cycles, and the request passes two pclk flops. A long reset of both
  // domains, released 1 ns after a pclk edge, restarts it in a known phase,
  // because the core's first request then toggles before the next pclk edge.
  task automatic align_transfer(int segment);
    @(posedge pclk);
    #1.0;
    pulse_resets(0.0, 10.0 * pclk_period, 0.0, 5.0 * pclk_period, segment);
    transfer_origin = pclk_cycle;
  endtask

  // Each iteration aligns the transfer, waits for the segment's first table
  // and then for the first acknowledge edge after it, and applies the reset
  // under test in clk cycle OFFSET of that transfer. The offsets cover one
  // whole transfer, three pclk cycles, for each of the core reset alone, the
  // APB reset alone and both together, all at their minimum lengths.
  task automatic run_transfer_resets();
    int offsets;
    int iteration;
    int segment;
    real transfer_start;
    real first_offset;
    real last_offset;

    offsets = int'($ceil(real'(TRANSFER_PCLK) * pclk_period / clk_period)) + 1;
    iteration = 0;
    transfer_watch = 1;
    foreach (KIND_ORDER[order]) begin
      first_offset = 1.0e9;
      last_offset = 0.0;
      for (int offset = 0; offset < offsets; offset++) begin
        segment = iteration % segment_count;
        iteration++;
        align_transfer(segment);
        wait_fresh_segment(epoch);
        while (first_table_time < 0.0 && !segment_done())
          @(posedge clk);
        do begin
          @(posedge pclk);
          #0.001;
        end while ((pclk_cycle - transfer_origin) % TRANSFER_PCLK != 0);
        transfer_start = $realtime - 0.001;
        wait_clk(offset);
        #(clk_period * (0.05 + 0.4 * real'(random_range(RNG_CTRL, 0, 1000)) / 1000.0));
        if ($realtime - transfer_start < first_offset)
          first_offset = $realtime - transfer_start;
        if ($realtime - transfer_start > last_offset)
          last_offset = $realtime - transfer_start;
        case (KIND_ORDER[order])
          KIND_CORE: pulse_resets(0.0, core_minimum(), 0.0, 0.0, (segment + 1) % segment_count);
          KIND_APB: pulse_resets(0.0, 0.0, 0.0, apb_minimum(), segment);
          default: pulse_resets(0.0, core_minimum(), 0.0, apb_minimum(), (segment + 1) % segment_count);
        endcase
        repeat (40)
          @(posedge pclk);
      end
      $display("transfer sweep, kind %0d: %0d resets from %0.2f to %0.2f ns after an acknowledge edge",
               KIND_ORDER[order], offsets, first_offset, last_offset);
    end
    align_transfer(segment_count - 1);
    transfer_watch = 0;
    $display("transfer sweep: %0d reads of UNITS and TABLES checked against the counts since the last core reset", watch_checks);
    wait_fresh_segment(epoch);
  endtask

  // The APB domain sees a core reset and clears its copies within four pclk
  // cycles of rst_n falling, so no read set up later may return a count from
  // before the reset. Counts are held to the units and tables seen since the
  // segment restarted. These reads run back to back through the sweep, in
  // and right after every reset.
  task automatic apb_watch_access();
    logic [31:0] rdata;
    logic error;
    logic [11:0] address;
    real setup_time;
    real done_time;
    int high;

    address = random_range(RNG_APB, 0, 1) ? REG_UNITS : REG_TABLES;
    setup_time = $realtime;
    apb_read(address, rdata, error);
    done_time = $realtime - pclk_period / 2.0;
    if (error || setup_time < core_fall_time + 4.0 * pclk_period)
      return;
    watch_checks++;
    if (address == REG_UNITS) begin
      high = count_before(out_units, done_time, 1);
      if (int'(rdata) > high)
        report_error($sformatf("UNITS %0d after the core reset at %0.1f ns, but only %0d units left since it",
                               rdata, core_fall_time, high));
    end else begin
      high = count_before(epoch_tables, done_time, 0);
      if (int'(rdata[15:0]) > high)
        report_error($sformatf("TABLES %0d after the core reset at %0.1f ns, but only %0d tables were sent since it",
                               rdata[15:0], core_fall_time, high));
    end
  endtask

  // PORT HANDSHAKES IN RESET
  // Each core reset of the reset_ports cases holds beat 0 of the next segment
  // on coef_* and bins_*, and the ports are judged at every edge of each
  // reset. A STATUS or ID read is placed at a chosen pclk edge of a reset.
  localparam int PORT_ROUNDS = 6;
  localparam real STATUS_FALL_NS = 0.15;
  localparam int STATUS_ANSWER_EDGES [3] = '{3, 2, 4};
  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_APB = 1;

  function automatic void configure_ports();
    port_case = "start";
    coef_gap_pct = 0;
    bins_gap_pct = 0;
    table_pause_max = 0;
    lvl_mode = LVL_HIGH;
    bins_mode = BINS_EARLY;
    quiet_segments = 1;
    port_checks = 1;
  endfunction

  function automatic void open_cases();
    if (!file_exists({case_dir, "/", case_name, "/segcount.hex"}))
      fail($sformatf("missing %s/%s/segcount.hex", case_dir, case_name));
    count_mem[0] = 32'hFFFFFFFF;
    $readmemh({case_dir, "/", case_name, "/segcount.hex"}, count_mem);
    segment_count = int'(count_mem[0]);
    if (segment_count < 1 || segment_count > SEGMENT_LIMIT)
      fail($sformatf("segcount.hex gives %0d segments", segment_count));
    load_segment(0);
  endfunction

  function automatic void peek_offer(int index);
    string base;
    int fd;
    int found;
    base = $sformatf("%s/%s/seg%0d", case_dir, case_name, index);
    found = 0;
    fd = $fopen({base, ".coef.hex"}, "r");
    if (fd != 0) begin
      found += $fscanf(fd, "%h", offer_coef);
      $fclose(fd);
    end
    fd = $fopen({base, ".bins.hex"}, "r");
    if (fd != 0) begin
      found += $fscanf(fd, "%h", offer_bins);
      $fclose(fd);
    end
    if (found != 2)
      fail($sformatf("cannot read the first beats of %s", base));
  endfunction

  always @(negedge rst_n)
    if (bench_started == STARTED && port_checks) begin
      peek_offer(next_segment);
      port_offer = 1;
    end

  always @(posedge rst_n)
    if (bench_started == STARTED)
      core_rise_cycle = clk_cycle;

  always @(posedge presetn)
    if (bench_started == STARTED)
      apb_rise_cycle = pclk_cycle;

  // Edge numbers count the rising edges after the reset input changed, and
  // name the edge that samples the values seen now. The window of a domain
  // runs from edge 3 after its reset falls to edge 5 after it rises, and
  // this returns 1 at edge 6.
  function automatic bit window_step(int domain, logic reset_n, longint fall_edge, longint rise_edge);
    if (!reset_n && fall_edge >= 3 && !reset_window[domain]) begin
      reset_window[domain] = 1;
      reset_windows[domain]++;
    end
    if (reset_n && reset_window[domain] && rise_edge >= 6) begin
      reset_window[domain] = 0;
      return rise_edge == 6;
    end
    return 0;
  endfunction

  function automatic void check_core_ports();
    longint fall_edge;
    longint rise_edge;
    fall_edge = clk_cycle - core_fall_cycle + 1;
    rise_edge = clk_cycle - core_rise_cycle + 1;
    if (window_step(DOMAIN_CORE, rst_n, fall_edge, rise_edge)) begin
      readies_risen++;
      if (coef_ready !== 1'b1 || bins_ready !== 1'b1)
        report_error($sformatf("%s case: coef_ready %b bins_ready %b sampled by clk edge 6 after rst_n rose, expected both high",
                               port_case, coef_ready, bins_ready));
    end
    if (reset_window[DOMAIN_CORE] && {coef_ready, bins_ready, lvl_valid} !== 3'b000)
      report_error($sformatf("%s case: coef_ready %b bins_ready %b lvl_valid %b (coef_valid %b bins_valid %b lvl_ready %b) sampled by clk edge %0d after rst_n %s, in the core reset",
                             port_case, coef_ready, bins_ready, lvl_valid, coef_valid, bins_valid, lvl_ready,
                             rst_n ? rise_edge : fall_edge, rst_n ? "rose" : "fell"));
  endfunction

  function automatic void check_apb_port();
    longint fall_edge;
    longint rise_edge;
    fall_edge = pclk_cycle - apb_fall_cycle + 1;
    rise_edge = pclk_cycle - apb_rise_cycle + 1;
    void'(window_step(DOMAIN_APB, presetn, fall_edge, rise_edge));
    if (reset_window[DOMAIN_APB] && apb_pready !== 1'b0)
      report_error($sformatf("%s case: apb_pready %b (psel %b penable %b) sampled by pclk edge %0d after presetn %s, in the APB reset",
                             port_case, apb_pready, apb_psel, apb_penable, presetn ? rise_edge : fall_edge, presetn ? "rose" : "fell"));
  endfunction

  always @(negedge pclk)
    if (bench_started == STARTED && !failed && port_checks)
      check_apb_port();

  task automatic run_probe();
    probe_pending = 0;
    apb_read(probe_address, probe_data, probe_error);
    probe_answer = apb_answer_cycle;
    probe_done = 1;
  endtask

  // The APB master sets up the read at the falling edge after pclk edge
  // FIRST_EDGE, so the read is answered on the edge after that.
  function automatic void request_probe(logic [11:0] address, longint first_edge);
    probe_address = address;
    probe_cycle = first_edge;
    probe_done = 0;
    probe_pending = 1;
  endfunction

  task automatic quiet_apb();
    apb_hold = 1;
    while (apb_busy)
      @(posedge clk);
  endtask

  // Either half of a cycle, away from both edges
  function automatic real cycle_fraction();
    real fraction;
    fraction = 0.05 + 0.4 * real'(random_range(RNG_CTRL, 0, 1000)) / 1000.0;
    return random_range(RNG_CTRL, 0, 1) == 1 ? fraction + 0.5 : fraction;
  endfunction

  task automatic clk_phase();
    @(posedge clk);
    #(clk_period * cycle_fraction());
  endtask

  // rst_n low for at least LOW_NS, released at a random clk phase
  task automatic core_pulse(real low_ns, int next);
    next_segment = next;
    planned_core_release = $realtime + low_ns + clk_period;
    rst_n = 0;
    #(low_ns);
    clk_phase();
    rst_n = 1;
  endtask

  task automatic port_idle_reset(int next);
    wait_segment_done();
    port_case = "idle";
    wait_clk(random_range(RNG_CTRL, 2, 20));
    clk_phase();
    if (coef_ready === 1'b1 && bins_ready === 1'b1)
      idle_hazards++;
    core_pulse(core_minimum() + real'(random_range(RNG_CTRL, 0, 8)) * clk_period, next);
  endtask

  // Level beats are held back for 80 cycles first, so that they leave on
  // every cycle through the first edges of the reset.
  task automatic port_leaving_reset(int next);
    wait_beats(out_ptr + random_range(RNG_CTRL, 4, 60));
    port_case = "leaving";
    lvl_hold_low = 1;
    wait_clk(80);
    lvl_hold_low = 0;
    clk_phase();
    if (lvl_valid === 1'b1 && lvl_ready === 1'b1)
      leaving_hazards++;
    core_pulse(core_minimum(), next);
  endtask

  // rst_n rises and falls again between clk edges 3 and 4 after its rise
  task automatic port_pulse_reset(int next);
    wait_beats(out_ptr + random_range(RNG_CTRL, 1, 60));
    port_case = "pulse";
    clk_phase();
    core_pulse(core_minimum(), next);
    wait_clk(3);
    #(clk_period * cycle_fraction());
    port_case = "pulse, second fall";
    core_pulse(core_minimum(), next);
  endtask

  // An ID read has its setup phase in pclk cycle 1 of an APB reset of
  // minimum length, and must be answered on edge 5 after presetn rises.
  task automatic port_apb_reset();
    port_case = "ID read";
    quiet_apb();
    @(posedge pclk);
    #(pclk_period * cycle_fraction());
    request_probe(REG_ID, pclk_cycle + 1);
    presetn = 0;
    #(apb_minimum());
    @(posedge pclk);
    #(pclk_period * cycle_fraction());
    presetn = 1;
    wait (probe_done);
    if (probe_answer - apb_rise_cycle != 5)
      report_error($sformatf("ID read set up in pclk cycle 1 of the APB reset answered on pclk edge %0d after presetn fell, %0d after it rose, expected 5 after it rose",
                             probe_answer - apb_fall_cycle, probe_answer - apb_rise_cycle));
    apb_hold = 0;
  endtask

  // With a table current and a unit held in flight by lvl_ready, rst_n falls
  // 150 ps after a pclk edge, or at a random phase, and STATUS is read once
  // so that it is answered on pclk edge ANSWER_EDGE after the fall.
  task automatic port_status_reset(int next, int answer_edge, bit exact);
    logic [31:0] expected;

    port_case = "STATUS read";
    while (slice_time < 0.0 && !segment_done())
      @(posedge clk);
    repeat (20)
      @(posedge pclk);
    quiet_apb();
    request_probe(REG_STATUS, pclk_cycle + 1);
    wait (probe_done);
    if (probe_error || probe_data !== 32'h0000000A)
      report_error($sformatf("STATUS %h pslverr %b with a table current and a unit held in flight, expected 0000000a",
                             probe_data, probe_error));

    @(posedge pclk);
    #(exact ? STATUS_FALL_NS : pclk_period * cycle_fraction());
    request_probe(REG_STATUS, pclk_cycle + answer_edge - 1);
    core_pulse(core_minimum() + real'(random_range(RNG_CTRL, 0, 8)) * clk_period, next);
    lvl_hold_low = 0;
    wait (probe_done);
    if (exact) begin
      expected = answer_edge <= 2 ? 32'h0000000A : 32'h00000001;
      if (probe_error || probe_data !== expected)
        report_error($sformatf("STATUS %h pslverr %b answered on pclk edge %0d after rst_n fell %0.0f ps after a pclk edge, expected %h",
                               probe_data, probe_error, answer_edge, STATUS_FALL_NS * 1000.0, expected));
    end
    apb_hold = 0;
  endtask

  task automatic run_port_cases();
    int segment;
    int answer_edge;
    segment = loaded_segment;
    for (int round = 0; round < PORT_ROUNDS; round++) begin
      segment = (segment + 1) % segment_count;
      port_idle_reset(segment);
      wait_fresh_segment(epoch);
      segment = (segment + 1) % segment_count;
      port_leaving_reset(segment);
      wait_fresh_segment(epoch);
      segment = (segment + 1) % segment_count;
      port_pulse_reset(segment);
      wait_fresh_segment(epoch);
      wait_beats(out_ptr + random_range(RNG_CTRL, 1, 40));
      lvl_hold_low = 1;
      port_apb_reset();
      segment = (segment + 1) % segment_count;
      answer_edge = round < 3 ? STATUS_ANSWER_EDGES[round] : random_range(RNG_CTRL, 2, 4);
      port_status_reset(segment, answer_edge, round < 3);
      wait_fresh_segment(epoch);
    end
  endtask

  // Both resets switch the bench from the first run's cases to these.
  task automatic follow_with_ports();
    int target;
    target = epoch + 1;
    $display("run %s follows %s", then_name, test_name);
    streams_active = 0;
    configure_ports();
    case_name = then_name;
    loaded_segment = -1;
    open_cases();
    clk_phase();
    pulse_resets(0.0, core_minimum(), 0.1, apb_minimum(), 0);
    wait_fresh_segment(target);
  endtask

  function automatic void report_ports();
    $display("ports: %0d core and %0d APB resets judged at every edge, readies seen rising %0d times, %0d idle and %0d leaving cases with the handshake live, %0d STATUS reads with CORE_RESET",
             reset_windows[DOMAIN_CORE], reset_windows[DOMAIN_APB], readies_risen, idle_hazards, leaving_hazards, status_reset_reads);
    if (idle_hazards == 0 || leaving_hazards == 0 || status_reset_reads == 0)
      report_error("a port case never met its handshake live, or no STATUS read showed CORE_RESET");
  endfunction

  // MAIN SEQUENCE
  initial begin : main
    bench_started = 0;
    failed = 0;
    error_count = 0;
    rst_n = 1;
    presetn = 1;
    coef_valid = 0;
    coef_data = 0;
    bins_valid = 0;
    bins_data = 0;
    bins_last = 0;
    lvl_ready = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("then=%s", then_name))
      then_name = "";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    case_name = test_name;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.122;
    if (!$value$plusargs("seed=%d", seed))
      seed = hash_name(test_name);
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 1;
    if (!$value$plusargs("sweep=%d", sweep_width))
      sweep_width = 40;
    if (!$value$plusargs("watchdog_us=%f", watchdog_ns))
      watchdog_ns = 200.0;
    watchdog_ns = watchdog_ns * 1000.0;
    pclk_period = 10.0;
    if (clk_period <= 0.0 || max_errors < 1 || sweep_width < 1)
      fail("bad plusargs");
    for (int stream = 0; stream < 5; stream++) begin
      rng_state[stream] = seed * 32'h9E3779B9 + unsigned'(stream + 1) * 32'h85EBCA6B;
      if (rng_state[stream] == 0)
        rng_state[stream] = 32'h1;
      repeat (4)
        void'(random_next(stream));
    end
    configure_run();
    configure_reset_additions();
    if (then_name != "" && (then_name != "reset_ports" || test_name == "reset_ports"))
      fail($sformatf("run '%s' cannot follow run '%s'", then_name, test_name));

    clk_cycle = 0;
    pclk_cycle = 0;
    streams_active = 0;
    switch_pending = 0;
    next_segment = 0;
    epoch = 0;
    coef_ptr = 0;
    bins_ptr = 0;
    out_ptr = 0;
    out_units = 0;
    unit_beat = 0;
    coef_pending = 0;
    bins_pending = 0;
    lvl_phase_count = 0;
    lvl_phase_pct = 100;
    lvl_phase_low = 0;
    hold_released = 0;
    tail_stall_done = 0;
    tail_stall = 0;
    unit_start_time = -1.0;
    coef_stall = 0;
    idle_cycles = 0;
    lvl_hold_check = 0;
    clk_judged = 0;
    beats_checked = 0;
    units_checked = 0;
    epoch_tables = 0;
    epoch_desc = 0;
    first_table_time = -1.0;
    slice_time = -1.0;
    desc_time = -1.0;
    core_fall_time = 0.0;
    core_fall_cycle = 0;
    last_core_rise = 0.0;
    planned_core_release = 0.0;
    apb_fall_time = 0.0;
    apb_fall_cycle = 0;
    last_apb_rise = 0.0;
    planned_apb_release = 0.0;
    core_resets = 0;
    apb_resets = 0;
    core_release_pending = 0;
    apb_release_pending = 0;
    apb_span_request = 0;
    apb_hold = 0;
    apb_busy = 0;
    witness_unit = 1 << 30;
    witness_beat = 1 << 30;
    events_confirmed = 0;
    for (int kind = 0; kind < 2; kind++) begin
      tracking[kind] = 0;
      deadline[kind] = -1.0;
      confirmed[kind] = 0;
      any_event[kind] = 0;
      first_event_time[kind] = 0.0;
      last_event_time[kind] = 0.0;
      last_w1c_time[kind] = 0.0;
    end
    apb_prev_idle = 1;
    apb_accesses = 0;
    apb_errors_in_reset = 0;
    last_status = 32'hFFFFFFFF;
    config_seen = 0;
    config_value = 0;
    lanes = LANES_DEFAULT;
    fifo_depth = 0;
    traffic_done = 0;
    loaded_segment = -1;
    port_offer = 0;
    core_rise_cycle = 0;
    apb_rise_cycle = 0;
    reset_window = '{0, 0};
    reset_windows = '{0, 0};
    lvl_hold_low = 0;
    probe_pending = 0;
    probe_done = 0;
    first_part_checked = 0;
    readies_risen = 0;
    idle_hazards = 0;
    leaving_hazards = 0;
    status_reset_reads = 0;
    open_cases();
    $display("run %s: seed %0d, clk %0.3f ns, pclk %0.1f ns, %0d segment(s)", test_name, seed, clk_period, pclk_period, segment_count);
    bench_started = STARTED;

    // Power-up reset. The minimum-length run starts from whatever state the
    // simulator gives, with both resets at their minimum length.
    #0.2;
    if (reset_mode == RESET_MIN)
      pulse_resets(0.0, core_minimum(), 0.1, apb_minimum(), 0);
    else if (start_core_alone)
      power_up_core_alone();
    else
      pulse_resets(0.0, 100.0, 0.1, 60.0, 0);

    case (reset_mode)
      RESET_CORE: run_core_resets();
      RESET_APB: run_apb_resets();
      RESET_MIN: begin
        run_minimum_resets();
        run_transfer_resets();
      end
      RESET_PORTS: begin
        wait_fresh_segment(1);
        run_port_cases();
      end
      default: wait_fresh_segment(1);
    endcase
    wait_segment_done();
    wait_clk(200);
    traffic_done = 1;

    // The reset_ports cases follow another run once its final checks pass.
    if (then_name != "") begin
      wait (first_part_checked);
      follow_with_ports();
      run_port_cases();
      wait_segment_done();
      wait_clk(200);
      traffic_done = 1;
    end
  end

endmodule
