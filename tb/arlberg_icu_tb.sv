// ----------------------------------------------------------------------------
// arlberg_icu_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------------

module arlberg_icu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import icu_pkg::LANES;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  MAX_INPUT_BEATS    = 32768;
  localparam int  MAX_DRAWS          = 2048;
  localparam int  MAX_EXPECTED_BEATS = 131072;
  localparam int  MAX_SEGMENTS       = 64;
  localparam int  PYRAMID_BEATS      = 512;
  localparam int  DRAW_WORDS         = 20;

  localparam real FAB_PERIOD_NS      = 2.0;
  localparam real SAMPLE_LEAD_NS     = 0.020;
  localparam real DRIVE_DELAY_NS     = 0.020;
  localparam real RESET_LENGTH_NS    = 8.0;

  localparam int  NEVER              = 32'h7fff_ffff;
  localparam int  LOAD_MARGIN_CYCLES = 16;
  localparam int  PROGRESS_LIMIT     = 5000;
  localparam int  DRAIN_LIMIT        = 200000;
  localparam int  RUN_LIMIT_CYCLES   = 1500000;
  localparam int  AHB_WAIT_LIMIT     = 64;
  localparam int  AHB_ERROR_LIMIT    = 8;
  localparam int  ERROR_LIMIT        = 20;
  localparam int  BYPASS_LATENCY_MAX = 7;
  localparam int  STRANDED_BOUND     = 300;
  localparam int  IDLE_CYCLES        = 2000;
  localparam int  SWEEP_STEPS        = 24;
  localparam int  FULL_BUFFER_BEATS  = 3*256;
  localparam int  STALL_CONFIRM      = 200;
  localparam int  BYPASS_ROUNDS      = 18;
  localparam real BYPASS_WINDOW_NS   = 2000.0;

  // Cycles per instance times LANES, 32 at the full rate and 64 at the
  // half-rate run's offered rate, with 1.25% for the draw boundaries in the
  // measured window
  localparam real FULL_RATE_LIMIT    = 32.4;
  localparam real HALF_RATE_LIMIT    = 64.8;

  // Draw descriptor words
  localparam int  WORD_INPUT_OFFSET  = 0;
  localparam int  WORD_INPUT_BEATS   = 1;
  localparam int  WORD_CHECK         = 2;
  localparam int  WORD_CONTROL       = 3;
  localparam int  WORD_CANDIDATE     = 4;
  localparam int  WORD_SETTINGS      = 12;
  localparam int  WORD_CULLED        = 14;

  // Check modes
  localparam int  CHECK_DEFAULT      = -1;
  localparam int  CHECK_A            = 0;
  localparam int  CHECK_B            = 1;
  localparam int  CHECK_C            = 2;
  localparam int  CHECK_EITHER       = 3;
  localparam int  CHECK_LOAD         = 4;

  // Reset kinds
  localparam int  RESET_CORE         = 1;
  localparam int  RESET_FABRIC       = 2;
  localparam int  RESET_BOTH         = 3;

  // Register map
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CONTROL        = 12'h004;
  localparam logic [11:0] REG_DEPTH_BIAS     = 12'h008;
  localparam logic [11:0] REG_STATUS         = 12'h00C;
  localparam logic [11:0] REG_DRAWS          = 12'h100;
  localparam logic [11:0] REG_INSTANCES      = 12'h104;
  localparam logic [11:0] REG_BYPASS_IDS     = 12'h108;
  localparam logic [11:0] REG_FRUSTUM_CULLED = 12'h10C;
  localparam logic [11:0] REG_HIZ_CULLED     = 12'h110;
  localparam logic [11:0] REG_SURVIVORS      = 12'h114;
  localparam logic [11:0] REG_HIZ_LOADS      = 12'h118;
  localparam logic [11:0] REG_STALL_CYCLES   = 12'h11C;
  localparam logic [11:0] REG_PYRAMID        = 12'h120;

  localparam logic [31:0] ID_VALUE           = 32'h4943_5501;
  localparam logic [2:0]  CONTROL_RESET      = 3'b011;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         fab_clk;
  logic         fab_rst_n;

  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;

  logic         hz_valid;
  logic         hz_ready;
  logic [63:0]  hz_data;
  logic         hz_last;

  logic         surv_valid;
  logic         surv_ready;
  logic [31:0]  surv_data;

  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         test_mode;

  // Single-slave interconnect
  assign hready = hreadyout;

  arlberg_icu dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .hz_valid   (hz_valid),
    .hz_ready   (hz_ready),
    .hz_data    (hz_data),
    .hz_last    (hz_last),
    .surv_valid (surv_valid),
    .surv_ready (surv_ready),
    .surv_data  (surv_data),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .test_mode  (test_mode)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  core_period_ns;
  real  core_high_ns;
  real  core_low_ns;
  int   core_cycle;
  int   fab_cycle;
  event core_sample;
  event fab_sample;

  // Both clocks sample the ports shortly before each rising edge, so that
  // every simulator sees the values that the edge captures.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.889;
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_low_ns  = core_period_ns - core_high_ns;
    core_cycle   = 0;
    core_clk     = 1'b0;
    forever begin
      #(core_low_ns - SAMPLE_LEAD_NS);
      -> core_sample;
      #(SAMPLE_LEAD_NS);
      core_clk   = 1'b1;
      core_cycle = core_cycle + 1;
      #(core_high_ns);
      core_clk   = 1'b0;
    end
  end

  real fab_phase_ns;

  initial begin
    if (!$value$plusargs("fab_phase_ns=%f", fab_phase_ns))
      fab_phase_ns = 0.0;
    fab_cycle = 0;
    fab_clk   = 1'b0;
    #(fab_phase_ns);
    forever begin
      #(FAB_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
      -> fab_sample;
      #(SAMPLE_LEAD_NS);
      fab_clk   = 1'b1;
      fab_cycle = fab_cycle + 1;
      #(FAB_PERIOD_NS / 2.0);
      fab_clk   = 1'b0;
    end
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  string                     cases_dir;
  string                     set_name;
  int                        segment_total;

  logic [127:0]              input_memory    [MAX_INPUT_BEATS];
  logic [DRAW_WORDS*32-1:0]  draw_memory     [MAX_DRAWS];
  logic [31:0]               expected_memory [MAX_EXPECTED_BEATS];
  logic [63:0]               segment_memory  [MAX_SEGMENTS];
  logic [31:0]               size_memory     [4];
  logic [64:0]               pyramid_memory  [2*PYRAMID_BEATS];

  task automatic load_cases(string name);
    set_name = name;
    $readmemh({cases_dir, "/", name, "_sizes.hex"},    size_memory);
    $readmemh({cases_dir, "/", name, "_input.hex"},    input_memory);
    $readmemh({cases_dir, "/", name, "_draws.hex"},    draw_memory);
    $readmemh({cases_dir, "/", name, "_expected.hex"}, expected_memory);
    $readmemh({cases_dir, "/", name, "_segments.hex"}, segment_memory);
    $readmemh({cases_dir, "/pyramids.hex"},            pyramid_memory);
    segment_total = size_memory[3];
    $display("cases %s: %0d draws, %0d input beats, %0d expected beats, %0d segments",
             name, size_memory[0], size_memory[1], size_memory[2], size_memory[3]);
  endtask

  function automatic int unsigned draw_word(int draw, int word);
    return draw_memory[draw][32*word +: 32];
  endfunction

  function automatic int candidate_offset(int draw, int candidate);
    return draw_word(draw, WORD_CANDIDATE + 2*candidate);
  endfunction

  function automatic int candidate_length(int draw, int candidate);
    return draw_word(draw, WORD_CANDIDATE + 2*candidate + 1);
  endfunction

  function automatic int draw_count(int draw);
    return draw_word(draw, WORD_CONTROL) & 32'h1_FFFF;
  endfunction

  function automatic logic [7:0] draw_tag(int draw);
    return 8'(draw_word(draw, WORD_CONTROL) >> 17);
  endfunction

  function automatic bit draw_bypass(int draw);
    return (draw_word(draw, WORD_CONTROL) >> 31) != 0;
  endfunction

  function automatic int segment_first(int segment);
    return segment_memory[segment][31:0];
  endfunction

  function automatic int segment_size(int segment);
    return segment_memory[segment][63:32];
  endfunction

  function automatic int segment_last(int segment);
    return segment_first(segment) + segment_size(segment) - 1;
  endfunction

  function automatic logic [31:0] end_beat(logic [7:0] tag, int count);
    return {1'b1, 6'b0, tag, 17'(count)};
  endfunction

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int error_count;

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  function automatic void report_error(string message);
    error_count = error_count + 1;
    $display("ERROR %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endfunction

  // ==========================================================================
  // Expected counters
  // ==========================================================================

  int unsigned expect_draws;
  int unsigned expect_instances;
  int unsigned expect_bypass_ids;
  int unsigned expect_frustum;
  int unsigned expect_hiz;
  int unsigned expect_survivors;
  int unsigned expect_loads;
  int unsigned expect_stalls;
  bit          culled_known;
  bit          pyramid_flag;
  int          hz_index;

  function automatic void clear_expected_counters();
    expect_draws      = 0;
    expect_instances  = 0;
    expect_bypass_ids = 0;
    expect_frustum    = 0;
    expect_hiz        = 0;
    expect_survivors  = 0;
    expect_loads      = 0;
    expect_stalls     = 0;
    culled_known      = 1;
    pyramid_flag      = 0;
    hz_index          = 0;
  endfunction

  // Every instance of a culled draw is visible, frustum culled or Hi-Z
  // culled, so the Hi-Z count follows from the frustum count and the IDs.
  function automatic void add_culled(int draw, int candidate, int ids);
    int frustum;
    if (draw_bypass(draw))
      return;
    frustum        = draw_word(draw, WORD_CULLED + 2*candidate);
    expect_frustum = expect_frustum + frustum;
    expect_hiz     = expect_hiz + draw_count(draw) - frustum - ids;
  endfunction

  // ==========================================================================
  // Instance stream driver
  // ==========================================================================

  int send_queue[$];
  int send_mode_queue[$];
  int input_draw;
  int input_mode;
  int input_beat;
  int input_gap_percent;
  bit input_rate_limited;
  int input_credit;
  bit input_accepted;
  int input_beats_accepted;
  int input_records_accepted;

  function automatic void queue_draw(int draw, int mode);
    send_queue.push_back(draw);
    send_mode_queue.push_back(mode == CHECK_DEFAULT ? int'(draw_word(draw, WORD_CHECK)) : mode);
  endfunction

  function automatic void queue_segment(int segment, int mode);
    for (int draw = segment_first(segment); draw <= segment_last(segment); draw++)
      queue_draw(draw, mode);
  endfunction

  function automatic void flush_input();
    send_queue.delete();
    send_mode_queue.delete();
    input_draw     = -1;
    input_accepted = 0;
    in_valid       = 1'b0;
  endfunction

  // ==========================================================================
  // Hi-Z stream driver
  // ==========================================================================

  logic [64:0] hz_queue[$];
  int          hz_gap_percent;
  bit          hz_accepted;
  bit          hz_keep_on_reset;
  bit          load_window_armed;
  int          load_start_cycle;
  int          load_end_cycle;

  // Queues a load of the given length with hz_last on its final beat. Beats
  // past the end of the pyramid repeat it from the start.
  function automatic void queue_pyramid(int pyramid, int first, int beats);
    logic [64:0] beat;
    for (int i = 0; i < beats; i++) begin
      beat     = pyramid_memory[pyramid*PYRAMID_BEATS + (first + i) % PYRAMID_BEATS];
      beat[64] = (i == beats - 1);
      hz_queue.push_back(beat);
    end
  endfunction

  function automatic void arm_load_window();
    load_window_armed = 1;
    load_start_cycle  = NEVER;
    load_end_cycle    = NEVER;
  endfunction

  function automatic void flush_hz();
    hz_queue.delete();
    hz_accepted = 0;
    hz_valid    = 1'b0;
  endfunction

  function automatic void hz_transfer();
    logic [64:0] beat;
    beat = hz_queue.pop_front();
    if (load_window_armed && hz_index == 0 && load_start_cycle == NEVER)
      load_start_cycle = core_cycle;
    if (hz_index == 0)
      pyramid_flag = 0;
    if (beat[64]) begin
      if (hz_index == PYRAMID_BEATS - 1) begin
        pyramid_flag = 1;
        expect_loads = expect_loads + 1;
      end else begin
        pyramid_flag = 0;
      end
      if (load_window_armed && load_start_cycle != NEVER) begin
        load_end_cycle    = core_cycle;
        load_window_armed = 0;
      end
      hz_index = 0;
    end else begin
      hz_index = hz_index + 1;
    end
  endfunction

  // ==========================================================================
  // Survivor port and checker
  // ==========================================================================

  int          ready_mode;
  int          ready_percent;
  int          ready_period;
  int          ready_high;
  int          ready_burst_left;
  bit          ready_burst_high;

  int          pending_draw[$];
  int          pending_mode[$];
  logic [31:0] received[$];
  bit          head_failed;
  bit          new_settings_seen;
  int          last_end_cycle;
  int          last_progress_cycle;
  int          survivor_beats_seen;
  int          draws_ended;
  bit          survivor_held;
  logic [31:0] survivor_held_data;

  int          tally_exact;
  int          tally_old;
  int          tally_new;
  int          tally_same;
  int          tally_before;
  int          tally_during;
  int          tally_after;

  int          header_first_cycle [MAX_DRAWS];
  int          header_last_cycle  [MAX_DRAWS];
  int          end_cycle          [MAX_DRAWS];
  real         end_time_ns        [MAX_DRAWS];
  int          first_valid_cycle  [MAX_DRAWS];
  int          latency            [MAX_DRAWS];

  function automatic string beat_text(int index, int length, logic [31:0] value);
    return (index < length) ? $sformatf("%08h", value) : "nothing";
  endfunction

  function automatic bit compare_candidate(int draw, int candidate, bit report);
    int offset;
    int length;
    int limit;
    offset = candidate_offset(draw, candidate);
    length = candidate_length(draw, candidate);
    limit  = (received.size() > length) ? received.size() : length;
    for (int i = 0; i < limit; i++) begin
      if (i >= received.size() || i >= length || received[i] !== expected_memory[offset + i]) begin
        if (report)
          report_error($sformatf("%s draw %0d (tag %0d, candidate %0d) beat %0d: received %s, expected %s",
                                 set_name, draw, draw_tag(draw), candidate, i,
                                 beat_text(i, received.size(), i < received.size() ? received[i] : '0),
                                 beat_text(i, length, expected_memory[offset + i])));
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit prefix_of(int draw, int candidate);
    int offset;
    int length;
    offset = candidate_offset(draw, candidate);
    length = candidate_length(draw, candidate);
    if (received.size() > length)
      return 0;
    foreach (received[i])
      if (received[i] !== expected_memory[offset + i])
        return 0;
    return 1;
  endfunction

  // During a load the pyramid-valid flag is clear, so a draw's IDs must lie
  // between the stream that every pyramid state keeps (candidate D) and the
  // stream without Hi-Z (candidate C), in order.
  function automatic bit check_between(int draw, bit complete, bit report);
    int          upper_offset;
    int          upper_ids;
    int          lower_offset;
    int          lower_ids;
    int          upper;
    int          lower;
    int          ids;
    logic [31:0] beat;
    string       problem;
    upper_offset = candidate_offset(draw, 2);
    upper_ids    = candidate_length(draw, 2) - 1;
    lower_offset = candidate_offset(draw, 3);
    lower_ids    = candidate_length(draw, 3) - 1;
    upper        = 0;
    lower        = 0;
    ids          = 0;
    problem      = "";
    foreach (received[i]) begin
      beat = received[i];
      if (beat[31]) begin
        if (beat !== end_beat(draw_tag(draw), ids))
          problem = $sformatf("end beat %08h, expected %08h", beat, end_beat(draw_tag(draw), ids));
      end else begin
        while (upper < upper_ids && expected_memory[upper_offset + upper] !== beat)
          upper++;
        if (upper >= upper_ids) begin
          problem = $sformatf("beat %0d (%08h) is not in the stream without Hi-Z, or out of order", i, beat);
        end else begin
          if (lower < lower_ids && expected_memory[lower_offset + lower][15:0] < beat[15:0])
            problem = $sformatf("ID %0d is missing before beat %0d", expected_memory[lower_offset + lower][15:0], i);
          if (lower < lower_ids && expected_memory[lower_offset + lower] === beat)
            lower++;
          upper++;
        end
        ids++;
      end
      if (problem != "")
        break;
    end
    if (problem == "" && complete && lower < lower_ids)
      problem = $sformatf("ID %0d is missing", expected_memory[lower_offset + lower][15:0]);
    if (problem != "" && report)
      report_error($sformatf("%s draw %0d (tag %0d) during a load: %s", set_name, draw, draw_tag(draw), problem));
    return problem == "";
  endfunction

  function automatic void judge_draw(int draw, int mode);
    bit old_match;
    bit new_match;
    int candidate;
    int ids;
    ids = received.size() - 1;
    case (mode)
      CHECK_A, CHECK_B, CHECK_C: begin
        tally_exact = tally_exact + 1;
        if (compare_candidate(draw, mode, 1))
          add_culled(draw, mode, ids);
        else
          culled_known = 0;
      end
      CHECK_EITHER: begin
        old_match = compare_candidate(draw, 0, 0);
        new_match = compare_candidate(draw, 1, 0);
        if (!old_match && !new_match) begin
          report_error($sformatf("%s draw %0d matches neither the old nor the new settings", set_name, draw));
          void'(compare_candidate(draw, 0, 1));
          void'(compare_candidate(draw, 1, 1));
          culled_known = 0;
        end else if (old_match && !new_match) begin
          tally_old = tally_old + 1;
          if (new_settings_seen)
            report_error($sformatf("%s draw %0d has the old settings after a draw with the new", set_name, draw));
          add_culled(draw, 0, ids);
        end else if (new_match && !old_match) begin
          tally_new = tally_new + 1;
          new_settings_seen = 1;
          add_culled(draw, 1, ids);
        end else if (draw_word(draw, WORD_CULLED) == draw_word(draw, WORD_CULLED + 2)) begin
          tally_same = tally_same + 1;
          add_culled(draw, 0, ids);
        end else begin
          tally_same = tally_same + 1;
          culled_known = 0;
        end
      end
      CHECK_LOAD: begin
        if (end_cycle[draw] < load_start_cycle)
          candidate = 0;
        else if (load_end_cycle != NEVER && header_first_cycle[draw] > load_end_cycle + LOAD_MARGIN_CYCLES)
          candidate = 1;
        else
          candidate = -1;
        if (candidate == 0)
          tally_before = tally_before + 1;
        else if (candidate == 1)
          tally_after = tally_after + 1;
        else
          tally_during = tally_during + 1;
        if (candidate >= 0 && !compare_candidate(draw, candidate, 1))
          culled_known = 0;
        else if (candidate < 0 && !check_between(draw, 1, 1))
          culled_known = 0;
        else
          add_culled(draw, 0, ids);
      end
      default: report_error($sformatf("unknown check mode %0d", mode));
    endcase
  endfunction

  function automatic void print_tally();
    $display("draws checked: %0d exact, %0d with the old settings, %0d with the new, %0d alike, %0d before a load, %0d during, %0d after",
             tally_exact, tally_old, tally_new, tally_same, tally_before, tally_during, tally_after);
  endfunction

  function automatic void finish_draw();
    int draw;
    int mode;
    draw = pending_draw.pop_front();
    mode = pending_mode.pop_front();
    end_cycle[draw]   = core_cycle;
    end_time_ns[draw] = $realtime;
    last_end_cycle    = core_cycle;
    draws_ended       = draws_ended + 1;
    if (!head_failed)
      judge_draw(draw, mode);
    received.delete();
    head_failed = 0;
  endfunction

  // A core reset drops the draws in flight, but what they sent must still be
  // a correct beginning of their streams.
  function automatic void abort_pending();
    int  draw;
    int  mode;
    bit  good;
    if (pending_draw.size() > 0 && received.size() > 0 && !head_failed) begin
      draw = pending_draw[0];
      mode = pending_mode[0];
      case (mode)
        CHECK_EITHER: good = prefix_of(draw, 0) || prefix_of(draw, 1);
        CHECK_LOAD:   good = check_between(draw, 0, 0);
        default:      good = prefix_of(draw, mode);
      endcase
      if (!good)
        report_error($sformatf("%s draw %0d sent %0d beats before the core reset that are not its stream (first %08h)",
                               set_name, draw, received.size(), received[0]));
    end
    pending_draw.delete();
    pending_mode.delete();
    received.delete();
    head_failed = 0;
  endfunction

  function automatic void note_first_valid();
    int draw;
    int start;
    draw = pending_draw[0];
    if (first_valid_cycle[draw] >= 0)
      return;
    first_valid_cycle[draw] = core_cycle;
    if (draw_bypass(draw) && draw_count(draw) > 0) begin
      start = header_last_cycle[draw] + 1;
      if (last_end_cycle + 1 > start)
        start = last_end_cycle + 1;
      latency[draw] = core_cycle - start;
    end
  endfunction

  function automatic void survivor_transfer(logic [31:0] beat);
    int draw;
    survivor_beats_seen = survivor_beats_seen + 1;
    if (!beat[31])
      expect_survivors = expect_survivors + 1;
    if (pending_draw.size() == 0) begin
      report_error($sformatf("survivor beat %08h with no draw outstanding", beat));
      return;
    end
    draw = pending_draw[0];
    if (!head_failed)
      received.push_back(beat);
    if (beat[31]) begin
      finish_draw();
    end else if (!head_failed && received.size() > draw_count(draw)) begin
      report_error($sformatf("%s draw %0d (tag %0d) sent more ID beats than its %0d instances",
                             set_name, draw, draw_tag(draw), draw_count(draw)));
      head_failed = 1;
    end
  endfunction

  // ==========================================================================
  // Core-domain ports
  // ==========================================================================

  bit   idle_window;
  bit   core_checks_on;
  real  core_reset_time;
  bit   ports_known;
  logic last_in_ready;
  logic last_hz_ready;
  bit   last_input_fire;
  bit   last_hz_fire;

  function automatic void input_transfer();
    int draw;
    draw = input_draw;
    if (input_beat == 0) begin
      pending_draw.push_back(draw);
      pending_mode.push_back(input_mode);
      header_first_cycle[draw] = core_cycle;
      first_valid_cycle[draw]  = -1;
      latency[draw]            = -1;
      end_cycle[draw]          = -1;
    end
    if (input_beat == 2) begin
      header_last_cycle[draw] = core_cycle;
      expect_draws = expect_draws + 1;
      if (draw_bypass(draw))
        expect_bypass_ids = expect_bypass_ids + draw_count(draw);
      else
        expect_instances = expect_instances + draw_count(draw);
    end
    if (input_beat >= 3) begin
      input_records_accepted = input_records_accepted + 1;
      if (input_rate_limited)
        input_credit = input_credit - 64;
    end
    input_beat           = input_beat + 1;
    input_beats_accepted = input_beats_accepted + 1;
    if (input_beat == int'(draw_word(draw, WORD_INPUT_BEATS)))
      input_draw = -1;
  endfunction

  function automatic bit work_outstanding();
    return send_queue.size() > 0 || input_draw >= 0 || pending_draw.size() > 0 || hz_queue.size() > 0;
  endfunction

  function automatic void core_sample_ports();
    bit input_fire;
    bit hz_fire;
    bit survivor_fire;
    if (!core_checks_on)
      return;
    input_fire    = (core_rst_n === 1'b1) && (in_valid === 1'b1) && (in_ready === 1'b1);
    hz_fire       = (core_rst_n === 1'b1) && (hz_valid === 1'b1) && (hz_ready === 1'b1);
    survivor_fire = (core_rst_n === 1'b1) && (surv_valid === 1'b1) && (surv_ready === 1'b1);

    // Handshake outputs, from the time step after a reset starts
    if (core_cycle >= 1) begin
      if (core_rst_n !== 1'b1 && $realtime > core_reset_time) begin
        if (in_ready !== 1'b0 || hz_ready !== 1'b0 || surv_valid !== 1'b0)
          report_error($sformatf("in_ready %b, hz_ready %b, surv_valid %b while core_rst_n is low",
                                 in_ready, hz_ready, surv_valid));
      end else begin
        if ($isunknown({in_ready, hz_ready, surv_valid}))
          report_error($sformatf("unknown handshake output: in_ready %b, hz_ready %b, surv_valid %b",
                                 in_ready, hz_ready, surv_valid));
        if (surv_valid === 1'b1 && $isunknown(surv_data))
          report_error($sformatf("unknown surv_data %h", surv_data));
      end
    end
    if (idle_window && (input_fire || hz_fire || surv_valid !== 1'b0))
      report_error("port activity in the idle window");

    // A survivor beat waiting for surv_ready holds
    if (survivor_held && core_rst_n === 1'b1 && (surv_valid !== 1'b1 || surv_data !== survivor_held_data))
      report_error($sformatf("survivor beat %08h changed to %08h (surv_valid %b) before surv_ready",
                             survivor_held_data, surv_data, surv_valid));
    survivor_held      = (core_rst_n === 1'b1) && (surv_valid === 1'b1) && (surv_ready === 1'b0);
    survivor_held_data = surv_data;

    // Only a beat can fill a skid buffer, so a ready output falls only in
    // the cycle after a transfer
    if (ports_known && core_rst_n === 1'b1) begin
      if (last_in_ready === 1'b1 && !last_input_fire && in_ready === 1'b0)
        report_error("in_ready fell after a cycle without a transfer");
      if (last_hz_ready === 1'b1 && !last_hz_fire && hz_ready === 1'b0)
        report_error("hz_ready fell after a cycle without a transfer");
    end
    ports_known     = (core_rst_n === 1'b1);
    last_in_ready   = in_ready;
    last_hz_ready   = hz_ready;
    last_input_fire = input_fire;
    last_hz_fire    = hz_fire;

    input_accepted = input_fire;
    if (input_fire)
      input_transfer();
    hz_accepted = hz_fire;
    if (hz_fire)
      hz_transfer();
    if (surv_valid === 1'b1 && pending_draw.size() > 0 && received.size() == 0)
      note_first_valid();
    if (survivor_fire)
      survivor_transfer(surv_data);
    if (surv_valid === 1'b1 && surv_ready === 1'b0)
      expect_stalls = expect_stalls + 1;

    // Watchdogs
    if (input_fire || hz_fire || survivor_fire || !work_outstanding() || core_rst_n !== 1'b1)
      last_progress_cycle = core_cycle;
    if (core_cycle - last_progress_cycle > PROGRESS_LIMIT) begin
      report_error($sformatf("no transfer for %0d cycles: %0d draws queued, input draw %0d beat %0d, %0d draws outstanding (%0d beats received), %0d Hi-Z beats queued",
                             PROGRESS_LIMIT, send_queue.size(), input_draw, input_beat, pending_draw.size(),
                             received.size(), hz_queue.size()));
      finish_run();
    end
    if (core_cycle > RUN_LIMIT_CYCLES) begin
      report_error("watchdog: run limit reached");
      finish_run();
    end
  endfunction

  function automatic void core_drive();
    bit offer;

    // Instance stream, a beat once offered stays until it is taken
    if (!(in_valid === 1'b1 && !input_accepted)) begin
      if (input_draw < 0 && send_queue.size() > 0) begin
        input_draw = send_queue.pop_front();
        input_mode = send_mode_queue.pop_front();
        input_beat = 0;
      end
      in_valid = 1'b0;
      if (input_draw >= 0) begin
        offer = 1;
        if (input_gap_percent > 0 && $urandom_range(99) < input_gap_percent)
          offer = 0;
        if (input_rate_limited && input_beat >= 3 && input_credit < 64)
          offer = 0;
        if (offer) begin
          in_valid = 1'b1;
          in_data  = input_memory[draw_word(input_draw, WORD_INPUT_OFFSET) + input_beat];
        end
      end
    end
    input_accepted = 0;
    if (input_rate_limited && input_credit < 3*64)
      input_credit = input_credit + 3*LANES;

    // Hi-Z stream
    if (!(hz_valid === 1'b1 && !hz_accepted)) begin
      hz_valid = 1'b0;
      if (hz_queue.size() > 0) begin
        offer = !(hz_gap_percent > 0 && $urandom_range(99) < hz_gap_percent);
        if (offer) begin
          hz_valid = 1'b1;
          {hz_last, hz_data} = hz_queue[0];
        end
      end
    end
    hz_accepted = 0;

    // Survivor port
    case (ready_mode)
      1: surv_ready = ($urandom_range(99) >= ready_percent);
      2: begin
        if (ready_burst_left == 0) begin
          ready_burst_high = !ready_burst_high;
          ready_burst_left = ready_burst_high ? $urandom_range(200, 1) : $urandom_range(400, 1);
        end
        ready_burst_left = ready_burst_left - 1;
        surv_ready       = ready_burst_high;
      end
      3: surv_ready = 1'b0;
      4: surv_ready = (core_cycle % ready_period) < ready_high;
      default: surv_ready = 1'b1;
    endcase
  endfunction

  initial begin
    forever begin
      @(core_sample);
      core_sample_ports();
    end
  end

  initial begin
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY_NS);
      core_drive();
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct packed {
    logic        write;
    logic        idle;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [7:0]  gap;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  logic [31:0]  ahb_rdata[$];
  bit           ahb_error[$];
  bit           ahb_completed[$];
  int           ahb_address_cycle[$];
  int           ahb_done_cycle[$];
  bit           ahb_aborted;
  int           fab_reset_cycle;
  bit           fab_checks_on;

  function automatic void ahb_push(bit write, logic [11:0] address, logic [31:0] data, int gap);
    ahb_requests.push_back('{write: write, idle: 1'b0, address: address, data: data, size: 3'd2, gap: 8'(gap)});
  endfunction

  function automatic void ahb_idle_outputs();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endfunction

  function automatic void ahb_drive(int address_slot, int data_slot);
    if (address_slot >= 0) begin
      hsel   = 1'b1;
      htrans = ahb_requests[address_slot].idle ? 2'b00 : 2'b10;
      haddr  = ahb_requests[address_slot].address;
      hwrite = ahb_requests[address_slot].write;
      hsize  = ahb_requests[address_slot].size;
    end else begin
      ahb_idle_outputs();
    end
    if (data_slot >= 0 && ahb_requests[data_slot].write)
      hwdata = ahb_requests[data_slot].data;
  endfunction

  function automatic bit snapshot_register(logic [11:0] address);
    return address >= REG_DRAWS && address <= REG_PYRAMID;
  endfunction

  // Writes take no wait state, reads one, and snapshot reads end four to
  // eight cycles after their address phase.
  function automatic void check_transfer_length(int slot, int cycles);
    int shortest;
    int longest;
    if (ahb_requests[slot].write || ahb_requests[slot].idle) begin
      shortest = 1;
      longest  = 1;
    end else if (snapshot_register(ahb_requests[slot].address)) begin
      shortest = 4;
      longest  = 8;
    end else begin
      shortest = 2;
      longest  = 2;
    end
    if (cycles < shortest || cycles > longest)
      report_error($sformatf("AHB-Lite %s at %03h ended %0d fabric cycles after its address phase, expected %0d to %0d",
                             ahb_requests[slot].write ? "write" : "read", ahb_requests[slot].address, cycles,
                             shortest, longest));
  endfunction

  bit ahb_busy;
  bit ahb_immediate;

  // Runs the queued requests as one pipelined sequence, in which the address
  // phase of each request overlaps the data phase of the one before. With
  // immediate set, the first address phase starts at once, not after an edge.
  task automatic ahb_execute(bit immediate);
    ahb_immediate = immediate;
    ahb_busy      = 1;
    wait (ahb_busy == 0);
  endtask

  // One master process serves every caller
  initial begin
    ahb_busy = 0;
    forever begin
      wait (ahb_busy == 1);
      ahb_run(ahb_immediate);
      ahb_busy = 0;
    end
  end

  task automatic ahb_run(bit immediate);
    int total;
    int next;
    int address_slot;
    int data_slot;
    int gap_left;
    int waits;
    bit error_cycle;
    total = ahb_requests.size();
    ahb_rdata.delete();
    ahb_error.delete();
    ahb_completed.delete();
    ahb_address_cycle.delete();
    ahb_done_cycle.delete();
    for (int i = 0; i < total; i++) begin
      ahb_rdata.push_back('0);
      ahb_error.push_back(0);
      ahb_completed.push_back(0);
      ahb_address_cycle.push_back(-1);
      ahb_done_cycle.push_back(-1);
    end
    next         = 0;
    address_slot = -1;
    data_slot    = -1;
    waits        = 0;
    error_cycle  = 0;
    gap_left     = (total > 0) ? int'(ahb_requests[0].gap) : 0;
    ahb_aborted  = 0;
    if (!immediate) begin
      @(posedge fab_clk);
      #(DRIVE_DELAY_NS);
    end
    while (1) begin
      if (fab_rst_n !== 1'b1) begin
        ahb_aborted = 1;
        break;
      end
      if (address_slot < 0 && next < total) begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          address_slot = next;
          next++;
          gap_left = (next < total) ? int'(ahb_requests[next].gap) : 0;
        end
      end
      ahb_drive(address_slot, data_slot);

      @(fab_sample);
      if (fab_rst_n !== 1'b1) begin
        ahb_aborted = 1;
        break;
      end
      if (hready === 1'b1) begin
        if (data_slot >= 0) begin
          if (hresp === 1'b1 && !error_cycle)
            report_error($sformatf("AHB-Lite ERROR at %03h without its first cycle", ahb_requests[data_slot].address));
          if (error_cycle && hresp !== 1'b1)
            report_error($sformatf("AHB-Lite ERROR at %03h not held in its second cycle", ahb_requests[data_slot].address));
          ahb_completed[data_slot]  = 1;
          ahb_error[data_slot]      = (hresp === 1'b1);
          ahb_done_cycle[data_slot] = fab_cycle;
          if (!ahb_requests[data_slot].write && !ahb_requests[data_slot].idle) begin
            ahb_rdata[data_slot] = hrdata;
            if (hresp !== 1'b1 && $isunknown(hrdata))
              report_error($sformatf("unknown hrdata %h from %03h", hrdata, ahb_requests[data_slot].address));
          end
          if (ahb_requests[data_slot].idle && hresp !== 1'b0)
            report_error("AHB-Lite IDLE transfer did not get an OKAY response");
          if (hresp !== 1'b1)
            check_transfer_length(data_slot, fab_cycle - ahb_address_cycle[data_slot]);
        end else if (hresp !== 1'b0) begin
          report_error($sformatf("hresp %b with no transfer in its data phase", hresp));
        end
        data_slot = address_slot;
        if (data_slot >= 0)
          ahb_address_cycle[data_slot] = fab_cycle;
        address_slot = -1;
        waits        = 0;
        error_cycle  = 0;
      end else begin
        if (hresp === 1'b1) begin
          if (error_cycle)
            report_error("AHB-Lite ERROR first cycle lasts more than one cycle");
          error_cycle = 1;
        end else if (error_cycle) begin
          report_error("hresp fell between the two cycles of an ERROR response");
          error_cycle = 0;
        end
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          report_error($sformatf("AHB-Lite transfer at %03h waits more than %0d fabric cycles",
                                 data_slot >= 0 ? ahb_requests[data_slot].address : haddr, AHB_WAIT_LIMIT));
          ahb_aborted = 1;
          break;
        end
      end
      if (address_slot < 0 && data_slot < 0 && next >= total)
        break;
      @(posedge fab_clk);
      #(DRIVE_DELAY_NS);
    end
    ahb_idle_outputs();
    ahb_requests.delete();
  endtask

  // Fabric-side monitor
  initial begin
    forever begin
      @(posedge fab_clk);
      #(DRIVE_DELAY_NS);
      if (fab_rst_n !== 1'b1) begin
        if (fab_cycle > fab_reset_cycle && hreadyout !== 1'b0)
          report_error($sformatf("hreadyout %b while fab_rst_n is low", hreadyout));
      end else if (fab_checks_on && $isunknown({hreadyout, hresp})) begin
        report_error($sformatf("unknown hreadyout %b or hresp %b", hreadyout, hresp));
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [2:0]  fab_control;
  logic [15:0] fab_bias;

  task automatic register_write(logic [11:0] address, logic [31:0] value);
    ahb_push(1, address, value, 0);
    ahb_execute(0);
    if (ahb_aborted || ahb_error[0])
      report_error($sformatf("write of %08h to %03h failed", value, address));
    if (address == REG_CONTROL)
      fab_control = value[2:0];
    if (address == REG_DEPTH_BIAS)
      fab_bias = value[15:0];
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] value, output bit error);
    ahb_push(0, address, '0, 0);
    ahb_execute(0);
    value = ahb_rdata[0];
    error = ahb_error[0] || ahb_aborted;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string where);
    logic [31:0] data;
    bit          error;
    register_read(address, data, error);
    if (error || data !== value)
      report_error($sformatf("%s: register %03h reads %08h%s, expected %08h",
                             where, address, data, error ? " with ERROR" : "", value));
  endtask

  task automatic wait_settings_settled(string where);
    logic [31:0] status;
    bit          error;
    for (int i = 0; i < 200; i++) begin
      register_read(REG_STATUS, status, error);
      if (!error && status[1:0] == 2'b00)
        return;
    end
    report_error($sformatf("%s: STATUS still %08h after 200 reads", where, status));
  endtask

  // A settings word is {pyramid[31:24], control[18:16], depth_bias[15:0]}
  task automatic apply_settings(int unsigned settings, string where);
    if (3'(settings >> 16) != fab_control)
      register_write(REG_CONTROL, (settings >> 16) & 32'h7);
    if (16'(settings) != fab_bias)
      register_write(REG_DEPTH_BIAS, settings & 32'hFFFF);
    wait_settings_settled(where);
  endtask

  string counter_check_where;
  bit    counter_check_busy;

  task automatic check_counters(string where);
    counter_check_where = where;
    counter_check_busy  = 1;
    wait (counter_check_busy == 0);
  endtask

  initial begin
    counter_check_busy = 0;
    forever begin
      wait (counter_check_busy == 1);
      compare_counters(counter_check_where);
      counter_check_busy = 0;
    end
  end

  task automatic compare_counters(string where);
    logic [11:0] addresses [9];
    logic [31:0] expected  [9];
    bit          known     [9];
    addresses = '{REG_DRAWS, REG_INSTANCES, REG_BYPASS_IDS, REG_FRUSTUM_CULLED, REG_HIZ_CULLED,
                  REG_SURVIVORS, REG_HIZ_LOADS, REG_STALL_CYCLES, REG_PYRAMID};
    expected  = '{expect_draws, expect_instances, expect_bypass_ids, expect_frustum, expect_hiz,
                  expect_survivors, expect_loads, expect_stalls, {31'b0, pyramid_flag}};
    known     = '{1, 1, 1, culled_known, culled_known, 1, 1, 1, 1};
    foreach (addresses[i])
      ahb_push(0, addresses[i], '0, 0);
    ahb_execute(0);
    $display("counters at %s: draws %0d, instances %0d, bypass IDs %0d, frustum culled %0d, Hi-Z culled %0d, survivors %0d, loads %0d, stall cycles %0d, pyramid %0d",
             where, ahb_rdata[0], ahb_rdata[1], ahb_rdata[2], ahb_rdata[3], ahb_rdata[4], ahb_rdata[5],
             ahb_rdata[6], ahb_rdata[7], ahb_rdata[8]);
    if (!culled_known)
      $display("culled counts at %s not predicted", where);
    foreach (addresses[i]) begin
      if (ahb_aborted || ahb_error[i])
        report_error($sformatf("%s: counter read at %03h failed", where, addresses[i]));
      else if (known[i] && ahb_rdata[i] !== expected[i])
        report_error($sformatf("%s: counter %03h reads %0d, expected %0d", where, addresses[i], ahb_rdata[i], expected[i]));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void core_reset_begin();
    core_checks_on = 1;
    flush_input();
    survivor_held = 0;
    if (!hz_keep_on_reset)
      flush_hz();
    abort_pending();
    clear_expected_counters();
    load_window_armed = 0;
  endfunction

  function automatic void fabric_reset_begin();
    fab_reset_cycle = fab_cycle;
    fab_control     = CONTROL_RESET;
    fab_bias        = '0;
    ahb_idle_outputs();
  endfunction

  initial begin
    forever begin
      @(negedge core_rst_n);
      core_reset_begin();
    end
  end

  initial begin
    forever begin
      @(negedge fab_rst_n);
      fabric_reset_begin();
    end
  end

  // Asserts the chosen resets now and releases them after the length. The
  // handshake outputs must fall with core_rst_n, before the next edge.
  task automatic reset_pulse(int kind, real length_ns);
    if ((kind & RESET_CORE) != 0) begin
      core_reset_time = $realtime;
      core_rst_n      = 1'b0;
    end
    if ((kind & RESET_FABRIC) != 0)
      fab_rst_n = 1'b0;
    #(0.010);
    if ((kind & RESET_CORE) != 0 && (in_ready !== 1'b0 || hz_ready !== 1'b0 || surv_valid !== 1'b0))
      report_error($sformatf("in_ready %b, hz_ready %b, surv_valid %b 10 ps after core_rst_n fell",
                             in_ready, hz_ready, surv_valid));
    #(length_ns - 0.010);
    if ((kind & RESET_CORE) != 0)
      core_rst_n = 1'b1;
    if ((kind & RESET_FABRIC) != 0)
      fab_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  task automatic wait_core_cycles(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_drain(string where);
    int start;
    start = core_cycle;
    while (work_outstanding()) begin
      @(posedge core_clk);
      if (core_cycle - start > DRAIN_LIMIT) begin
        report_error($sformatf("%s: traffic did not drain in %0d cycles", where, DRAIN_LIMIT));
        finish_run();
      end
    end
    wait_core_cycles(8);
  endtask

  task automatic load_pyramid(int pyramid, string where);
    queue_pyramid(pyramid, 0, PYRAMID_BEATS);
    wait_drain(where);
    if (!pyramid_flag)
      report_error($sformatf("%s: load did not end with beat 511", where));
  endtask

  task automatic send_draw(int draw, string where);
    queue_draw(draw, CHECK_DEFAULT);
    wait_drain(where);
  endtask

  task automatic send_segment(int segment, int mode, string where);
    new_settings_seen = 0;
    queue_segment(segment, mode);
    wait_drain(where);
  endtask

  task automatic wait_ends(int draws);
    int target;
    target = draws_ended + draws;
    while (draws_ended < target && work_outstanding())
      @(posedge core_clk);
  endtask

  task automatic wait_records(int records);
    int target;
    target = input_records_accepted + records;
    while (input_records_accepted < target && work_outstanding())
      @(posedge core_clk);
  endtask

  // Waits for a cycle with in_valid, in_ready, surv_valid, surv_ready,
  // hz_valid and hz_ready high and returns in its middle. After 3,000 cycles
  // without one it settles for the instance stream alone.
  task automatic wait_busy_cycle(string where);
    for (int i = 0; i < 6000; i++) begin
      @(posedge core_clk);
      #(2*DRIVE_DELAY_NS);
      if (in_valid === 1'b1 && in_ready === 1'b1
          && ((surv_valid === 1'b1 && surv_ready === 1'b1 && hz_valid === 1'b1 && hz_ready === 1'b1) || i >= 3000)) begin
        if (i >= 3000)
          $display("%s: reset with only the instance stream handshake high", where);
        #(core_period_ns / 2.0 - 2*DRIVE_DELAY_NS);
        return;
      end
    end
    report_error($sformatf("%s: no cycle with in_valid and in_ready high", where));
  endtask

  // ==========================================================================
  // Workload and half-rate tests
  // ==========================================================================

  task automatic run_workload(bit half);
    int  first;
    int  last;
    int  instances;
    real cycles_per_instance;
    string prefix;
    load_cases("workload");
    load_pyramid(0, "workload pyramid");

    // The half-rate run takes the first draws up to 2,048 instances
    first = segment_first(0);
    last  = segment_last(0);
    if (half) begin
      instances = 0;
      for (last = first; last < segment_last(0) && instances < 2048; last++)
        instances += draw_count(last);
    end
    input_rate_limited = half;
    input_credit       = 0;
    for (int draw = first; draw <= last; draw++)
      queue_draw(draw, CHECK_DEFAULT);
    wait_drain(half ? "half" : "workload");
    input_rate_limited = 0;

    // cycles_per_instance is the number of core cycles from the transfer of
    // the first draw's end beat to the transfer of the last draw's end beat,
    // divided by the instances of every draw but the first.
    instances = 0;
    for (int draw = first + 1; draw <= last; draw++)
      instances += draw_count(draw);
    cycles_per_instance = real'(end_cycle[last] - end_cycle[first]) / real'(instances);
    prefix = half ? "half" : "workload";
    $display("%s: %0d instances in %0d draws, %0d in the window of %0d cycles; %0d cycles from the first record to the last end beat",
             prefix, instances + draw_count(first), last - first + 1, instances,
             end_cycle[last] - end_cycle[first], end_cycle[last] - header_last_cycle[first]);
    if (half) begin
      $display("FIGURE half_cycles_per_instance %0.3f", cycles_per_instance);
      if (cycles_per_instance * LANES > HALF_RATE_LIMIT)
        report_error($sformatf("half rate: %0.3f cycles per instance, the offered rate allows %0.3f",
                               cycles_per_instance, HALF_RATE_LIMIT / LANES));
    end else begin
      $display("FIGURE cycles_per_instance %0.3f", cycles_per_instance);
      $display("FIGURE lanes %0d", LANES);
      if (cycles_per_instance * LANES > FULL_RATE_LIMIT)
        report_error($sformatf("workload: %0.3f cycles per instance, the full rate of %0d lanes allows %0.3f",
                               cycles_per_instance, LANES, FULL_RATE_LIMIT / LANES));
    end
    $display("FIGURE %s_start_ns %0.3f", prefix, end_time_ns[first]);
    $display("FIGURE %s_end_ns %0.3f", prefix, end_time_ns[last]);
    check_counters(prefix);
  endtask

  // ==========================================================================
  // Idle test
  // ==========================================================================

  task automatic run_idle();
    real start_ns;
    load_cases("idle");
    apply_settings(draw_word(segment_first(0), WORD_SETTINGS), "idle settings");
    load_pyramid(0, "idle pyramid");
    wait_core_cycles(100);

    start_ns    = $realtime;
    idle_window = 1;
    wait_core_cycles(IDLE_CYCLES);
    idle_window = 0;
    $display("FIGURE idle_start_ns %0.3f", start_ns);
    $display("FIGURE idle_end_ns %0.3f", $realtime);

    send_segment(0, CHECK_DEFAULT, "idle draws");
    check_counters("idle");
  endtask

  // ==========================================================================
  // Backpressure test
  // ==========================================================================

  // In a snapshot taken during traffic, survivors and stall cycles lie
  // between the counts at the read's start and at its end, and no counter
  // exceeds the count at the end or falls below an earlier snapshot.
  task automatic read_counters_during_traffic();
    logic [11:0] addresses [4];
    int unsigned low       [4];
    int unsigned high      [4];
    int unsigned previous  [4];
    int          reads;
    addresses = '{REG_SURVIVORS, REG_STALL_CYCLES, REG_DRAWS, REG_INSTANCES};
    previous  = '{0, 0, 0, 0};
    reads     = 0;
    while (work_outstanding()) begin
      low = '{expect_survivors, expect_stalls, 0, 0};
      foreach (addresses[i])
        ahb_push(0, addresses[i], '0, 0);
      ahb_execute(0);
      high = '{expect_survivors, expect_stalls, expect_draws, expect_instances};
      foreach (addresses[i]) begin
        if (ahb_error[i] || ahb_rdata[i] < low[i] || ahb_rdata[i] > high[i] || ahb_rdata[i] < previous[i])
          report_error($sformatf("snapshot of %03h during traffic reads %0d, expected %0d to %0d and at least %0d",
                                 addresses[i], ahb_rdata[i], low[i], high[i], previous[i]));
        previous[i] = ahb_rdata[i];
      end
      reads++;
      wait_core_cycles(150);
    end
    $display("%0d snapshots during traffic", reads);
  endtask

  task automatic run_backpressure();
    int patterns [4][2];
    patterns = '{'{1, 2}, '{1, 3}, '{2, 3}, '{3, 5}};
    load_cases("backpressure");
    hz_gap_percent = 50;
    load_pyramid(0, "backpressure pyramid");

    // Gaps on the input, bursts of surv_ready low, snapshots meanwhile
    input_gap_percent = 30;
    ready_mode        = 2;
    new_settings_seen = 0;
    queue_segment(0, CHECK_DEFAULT);
    read_counters_during_traffic();
    wait_drain("backpressure bursts");

    // Same pyramid reloaded with gaps during traffic
    arm_load_window();
    queue_segment(1, CHECK_LOAD);
    wait_ends(3);
    queue_pyramid(0, 0, PYRAMID_BEATS);
    wait_drain("backpressure reload");

    // Random surv_ready, mostly low
    ready_mode        = 1;
    ready_percent     = 60;
    input_gap_percent = 10;
    send_segment(2, CHECK_DEFAULT, "backpressure random ready");

    // Periodic surv_ready, which falls in every state of the survivor port's
    // skid, with a reload on Hi-Z gaps during the second pattern
    ready_mode        = 4;
    input_gap_percent = 0;
    foreach (patterns[i]) begin
      ready_high   = patterns[i][0];
      ready_period = patterns[i][1];
      if (i == 1) begin
        arm_load_window();
        queue_segment(3 + i, CHECK_LOAD);
        queue_pyramid(0, 0, PYRAMID_BEATS);
        wait_drain("periodic ready with a reload");
      end else begin
        send_segment(3 + i, CHECK_DEFAULT, $sformatf("surv_ready high %0d of %0d cycles", ready_high, ready_period));
      end
    end
    ready_mode = 0;
    check_counters("periodic ready");

    fill_record_buffer(7, "full record buffer");
    hz_gap_percent = 0;
    check_counters("backpressure");
  endtask

  // surv_ready stays low until the survivor credits stop issue and the
  // record buffer fills, which stops the input. The buffer must have taken
  // 256 records by then.
  task automatic fill_record_buffer(int segment, string where);
    int quiet;
    int start_beats;
    ready_mode  = 3;
    start_beats = input_records_accepted;
    queue_segment(segment, CHECK_DEFAULT);
    quiet = 0;
    for (int i = 0; i < 20000 && quiet < STALL_CONFIRM; i++) begin
      @(posedge core_clk);
      quiet = (in_valid === 1'b1 && in_ready !== 1'b1) ? quiet + 1 : 0;
    end
    $display("%s: input stopped after %0d record beats", where, input_records_accepted - start_beats);
    if (quiet < STALL_CONFIRM)
      report_error($sformatf("%s: the input never stopped with surv_ready low", where));
    else if (input_records_accepted - start_beats < FULL_BUFFER_BEATS)
      report_error($sformatf("%s: the input stopped after %0d record beats, before 256 records", where,
                             input_records_accepted - start_beats));
    ready_mode = 0;
    wait_drain(where);
  endtask

  // ==========================================================================
  // Bypass latency and small draws
  // ==========================================================================

  // Bypass draws back to back, with no other draw in flight. The window
  // runs from the first end beat to the transfer of the last header, so the
  // input offers bypass headers throughout.
  task automatic bypass_stream();
    int  draws[$];
    real start_ns;
    real end_ns;
    for (int draw = 0; draw < int'(size_memory[0]); draw++)
      if (draw_bypass(draw))
        draws.push_back(draw);
    for (int round = 0; round < BYPASS_ROUNDS; round++)
      foreach (draws[i])
        queue_draw(draws[i], CHECK_DEFAULT);
    wait_ends(1);
    start_ns = $realtime;
    while (send_queue.size() > 0 || input_draw >= 0)
      @(posedge core_clk);
    end_ns = $realtime;
    wait_drain("bypass stream");
    $display("bypass stream: %0d draws, window of %0.3f ns", BYPASS_ROUNDS * draws.size(), end_ns - start_ns);
    $display("FIGURE bypass_start_ns %0.3f", start_ns);
    $display("FIGURE bypass_end_ns %0.3f", end_ns);
    if (end_ns - start_ns < BYPASS_WINDOW_NS)
      report_error($sformatf("bypass stream window of %0.3f ns, shorter than %0.3f ns", end_ns - start_ns,
                             BYPASS_WINDOW_NS));
  endtask

  // Each bypass draw starts at every lane of the two survivor staging words.
  // Draws with one survivor move the write pointer, which counts every ID
  // sent since the core reset, one lane at a time.
  task automatic bypass_alignments();
    int single;
    int draws[$];
    single = -1;
    for (int draw = 0; draw < int'(size_memory[0]); draw++) begin
      if (draw_bypass(draw))
        draws.push_back(draw);
      else if (single < 0 && draw_count(draw) == 1 && candidate_length(draw, CHECK_A) == 2)
        single = draw;
    end
    if (single < 0) begin
      report_error("bypass set has no one-survivor draw");
      return;
    end
    for (int lane = 0; lane < 8; lane++) begin
      while (expect_survivors % 8 != lane)
        send_draw(single, "one-survivor draw");
      foreach (draws[i])
        send_draw(draws[i], $sformatf("bypass draw of %0d IDs from staging lane %0d", draw_count(draws[i]),
                                      lane));
    end
  endtask

  task automatic run_bypass();
    int    worst;
    string names [4];
    int    first;
    int    last;
    real   per_draw;
    load_cases("bypass");
    load_pyramid(0, "bypass pyramid");
    bypass_stream();

    // Segments 0 to 3 end in a bypass draw, after nothing, after a
    // one-instance draw, after a 256-instance draw and after a bypass draw.
    names = '{"after nothing", "after a one-instance culled draw", "after a 256-instance culled draw",
              "after a bypass draw"};
    worst = 0;
    for (int segment = 0; segment < 4; segment++) begin
      send_segment(segment, CHECK_DEFAULT, names[segment]);
      last = segment_last(segment);
      if (!draw_bypass(last) || latency[last] < 0)
        report_error($sformatf("no bypass latency measured %s", names[segment]));
      $display("bypass latency %s: %0d cycles", names[segment], latency[last]);
      if (latency[last] > worst)
        worst = latency[last];
    end
    $display("FIGURE bypass_latency_cycles %0d", worst);
    if (worst > BYPASS_LATENCY_MAX)
      report_error($sformatf("bypass latency %0d cycles exceeds %0d", worst, BYPASS_LATENCY_MAX));

    // surv_valid does not depend on surv_ready, so the first ID beat comes
    // as early with surv_ready held low
    last                    = segment_last(0);
    first_valid_cycle[last] = -1;
    ready_mode              = 3;
    queue_segment(0, CHECK_DEFAULT);
    for (int i = 0; i < 100 && first_valid_cycle[last] < 0; i++)
      @(posedge core_clk);
    wait_core_cycles(20);
    ready_mode = 0;
    wait_drain("bypass draw with surv_ready low");
    $display("bypass latency with surv_ready low: %0d cycles", latency[last]);
    if (latency[last] < 0 || latency[last] > BYPASS_LATENCY_MAX)
      report_error($sformatf("bypass latency with surv_ready low %0d cycles, limit %0d", latency[last],
                             BYPASS_LATENCY_MAX));

    // Back-to-back small draws, rate between the first and the last end beat
    for (int segment = 4; segment < segment_total; segment++) begin
      send_segment(segment, CHECK_DEFAULT, "small draws");
      first    = segment_first(segment);
      last     = segment_last(segment);
      per_draw = real'(end_cycle[last] - end_cycle[first]) / real'(last - first);
      $display("draws of %0d instances: %0.2f cycles per draw, %0.2f cycles per instance",
               draw_count(first), per_draw, per_draw / real'(draw_count(first)));
      $display("FIGURE draw_%0d_cycles_per_instance %0.3f", draw_count(first), per_draw / real'(draw_count(first)));
    end
    bypass_alignments();
    check_counters("bypass");
  endtask

  // ==========================================================================
  // Corner cases
  // ==========================================================================

  task automatic run_corner();
    int draw;
    load_cases("corner");
    load_pyramid(0, "corner pyramid");

    // Zero-count culled and bypass draws between normal draws
    send_segment(0, CHECK_DEFAULT, "zero-count draws");

    // 4,096-ID bypass draw, then five one-instance draws
    send_segment(1, CHECK_DEFAULT, "long bypass then short draws");

    // Normal draws right behind bypass draws larger than the survivor buffer
    send_segment(2, CHECK_DEFAULT, "normal draw behind a long bypass draw");

    // Six visible instances, then no further input
    send_segment(3, CHECK_DEFAULT, "six visible instances");
    draw = segment_first(3);
    $display("six visible instances: end beat %0d cycles after the header", end_cycle[draw] - header_first_cycle[draw]);
    if (end_cycle[draw] - header_first_cycle[draw] > STRANDED_BOUND)
      report_error($sformatf("end beat of the six-instance draw came %0d cycles after its header, bound %0d",
                             end_cycle[draw] - header_first_cycle[draw], STRANDED_BOUND));

    // Largest count
    send_segment(4, CHECK_DEFAULT, "65,536-ID bypass draw");

    // Infinite products in paired operations, a rounding tie, huge depths and
    // special words, then instance pairs on either side of a verdict change
    send_segment(5, CHECK_DEFAULT, "special values");
    send_segment(6, CHECK_DEFAULT, "boundary pairs");
    check_counters("corner");
  endtask

  // ==========================================================================
  // Hi-Z loads
  // ==========================================================================

  task automatic load_during_traffic(int segment, int pyramid, int beats, string where);
    arm_load_window();
    queue_segment(segment, CHECK_LOAD);
    wait_ends(3);
    queue_pyramid(pyramid, 0, beats);
    wait_drain(where);
  endtask

  task automatic run_hiz();
    load_cases("hiz");

    // No load since reset
    send_segment(0, CHECK_DEFAULT, "no pyramid");
    check_counters("before the first load");

    // First load, then a second pyramid during traffic with gaps
    load_pyramid(0, "first load");
    send_segment(1, CHECK_DEFAULT, "first pyramid");
    hz_gap_percent = 40;
    load_during_traffic(2, 1, PYRAMID_BEATS, "second pyramid during traffic");
    hz_gap_percent = 0;
    send_segment(3, CHECK_DEFAULT, "second pyramid");
    check_counters("after the second load");

    // Short load, one-beat load, then a good load
    load_during_traffic(4, 0, 300, "short load");
    check_counters("after a short load");
    queue_pyramid(1, 0, 1);
    wait_drain("one-beat load");
    load_during_traffic(5, 0, PYRAMID_BEATS, "good load after short ones");
    check_counters("after the good load");

    // Long load, then a good load
    load_during_traffic(6, 1, PYRAMID_BEATS + 88, "long load");
    check_counters("after a long load");
    load_pyramid(1, "good load after the long one");
    send_segment(7, CHECK_DEFAULT, "pyramid after the long load");

    // Core reset after beat 300, then the rest of the cut load
    arm_load_window();
    queue_segment(8, CHECK_LOAD);
    wait_ends(2);
    queue_pyramid(0, 0, PYRAMID_BEATS);
    while (hz_queue.size() > PYRAMID_BEATS - 300)
      @(posedge core_clk);
    #(core_period_ns / 2.0);
    hz_keep_on_reset = 1;
    reset_pulse(RESET_CORE, RESET_LENGTH_NS);
    hz_keep_on_reset = 0;
    send_segment(9, CHECK_DEFAULT, "rest of the load cut by the reset");
    check_counters("after the rest of a cut load");
    load_during_traffic(10, 0, PYRAMID_BEATS, "good load after the cut one");

    // Core reset in mid-load, then a new load
    arm_load_window();
    queue_segment(11, CHECK_LOAD);
    wait_ends(2);
    queue_pyramid(1, 0, PYRAMID_BEATS);
    while (hz_queue.size() > PYRAMID_BEATS - 200)
      @(posedge core_clk);
    #(core_period_ns / 2.0);
    reset_pulse(RESET_CORE, RESET_LENGTH_NS);
    load_during_traffic(12, 1, PYRAMID_BEATS, "new load after a reset");
    send_segment(13, CHECK_DEFAULT, "pyramid after the reset");
    check_counters("hiz");
  endtask

  // ==========================================================================
  // Settings changes
  // ==========================================================================

  // Writes the one register in which the new settings differ, once a third
  // of the segment's records are in.
  task automatic change_during_traffic(int segment, string where);
    int unsigned old_settings;
    int unsigned new_settings;
    int          records;
    old_settings = draw_word(segment_first(segment), WORD_SETTINGS);
    new_settings = draw_word(segment_first(segment), WORD_SETTINGS + 1);
    records      = 0;
    for (int draw = segment_first(segment); draw <= segment_last(segment); draw++)
      records += draw_bypass(draw) ? 0 : draw_count(draw);
    new_settings_seen = 0;
    queue_segment(segment, CHECK_EITHER);
    wait_records(records / 3);
    if (((old_settings ^ new_settings) >> 16 & 32'h7) != 0)
      register_write(REG_CONTROL, (new_settings >> 16) & 32'h7);
    if (((old_settings ^ new_settings) & 32'hFFFF) != 0)
      register_write(REG_DEPTH_BIAS, new_settings & 32'hFFFF);
    wait_drain(where);
    wait_settings_settled(where);
  endtask

  task automatic run_settings();
    int unsigned settings;
    load_cases("settings");
    load_pyramid(0, "settings pyramid");
    send_segment(0, CHECK_DEFAULT, "default settings");

    // Pairs of segments, a change during traffic and draws after the drain
    for (int segment = 1; segment + 1 < segment_total; segment += 2) begin
      change_during_traffic(segment, $sformatf("settings change %0d", (segment + 1) / 2));
      send_segment(segment + 1, CHECK_DEFAULT, "settings after the change");
    end

    // Both registers back to back while the input pauses
    settings = draw_word(segment_first(segment_total - 1), WORD_SETTINGS);
    ahb_push(1, REG_CONTROL, (settings >> 16) & 32'h7, 0);
    ahb_push(1, REG_DEPTH_BIAS, settings & 32'hFFFF, 0);
    ahb_execute(0);
    fab_control = 3'(settings >> 16);
    fab_bias    = 16'(settings);
    wait_settings_settled("back-to-back settings writes");
    send_segment(segment_total - 1, CHECK_DEFAULT, "settings after two writes");
    check_counters("settings");
  endtask

  // ==========================================================================
  // AHB-Lite slave
  // ==========================================================================

  task automatic check_ahb_reads(logic [31:0] expected [$], bit check [$], string where);
    foreach (expected[i]) begin
      if (ahb_aborted || !ahb_completed[i] || ahb_error[i])
        report_error($sformatf("%s: transfer %0d did not complete with OKAY", where, i));
      else if (check[i] && ahb_rdata[i] !== expected[i])
        report_error($sformatf("%s: transfer %0d reads %08h, expected %08h", where, i, ahb_rdata[i], expected[i]));
    end
  endtask

  // A counter read that meets a core reset ends with ERROR, or with OKAY and
  // the value from before the reset, within eight fabric cycles of the later
  // of its address phase and the reset.
  function automatic void judge_reset_read(int reset_fab_cycle, logic [31:0] earlier_value, string where);
    int start;
    start = (ahb_address_cycle[0] > reset_fab_cycle) ? ahb_address_cycle[0] : reset_fab_cycle;
    if (ahb_aborted || !ahb_completed[0]) begin
      report_error($sformatf("%s: counter read did not complete", where));
    end else begin
      if (ahb_done_cycle[0] - start > AHB_ERROR_LIMIT)
        report_error($sformatf("%s: counter read took %0d fabric cycles after the reset", where, ahb_done_cycle[0] - start));
      if (!ahb_error[0] && ahb_rdata[0] !== earlier_value)
        report_error($sformatf("%s: counter read gave OKAY with %08h, expected ERROR or %08h", where, ahb_rdata[0], earlier_value));
    end
  endfunction

  task automatic run_ahb();
    logic [31:0] expected [$];
    bit          check    [$];
    logic [31:0] earlier_value;
    logic [31:0] data;
    bit          error;
    int          reset_fab_cycle;
    load_cases("ahb");

    // Reset values and unmapped addresses
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 32'h3, "CONTROL after reset");
    expect_register(REG_DEPTH_BIAS, 32'h0, "DEPTH_BIAS after reset");
    wait_settings_settled("STATUS after reset");
    expect_register(REG_STATUS, 32'h0, "STATUS after reset");
    expect_register(12'h010, 32'h0, "unmapped 010");
    expect_register(12'h124, 32'h0, "unmapped 124");
    expect_register(12'hFFC, 32'h0, "unmapped FFC");
    check_counters("after reset");

    // Back-to-back writes and reads, read after write on one address
    ahb_push(1, REG_CONTROL, 32'h1, 0);          expected.push_back('0);           check.push_back(0);
    ahb_push(0, REG_CONTROL, '0, 0);             expected.push_back(32'h1);        check.push_back(1);
    ahb_push(1, REG_DEPTH_BIAS, 32'hABCD_1234, 0); expected.push_back('0);         check.push_back(0);
    ahb_push(0, REG_DEPTH_BIAS, '0, 0);          expected.push_back(32'h1234);     check.push_back(1);
    ahb_push(0, REG_CONTROL, '0, 0);             expected.push_back(32'h1);        check.push_back(1);
    ahb_push(0, REG_ID, '0, 0);                  expected.push_back(ID_VALUE);     check.push_back(1);
    ahb_push(1, REG_ID, 32'h1111_1111, 0);       expected.push_back('0);           check.push_back(0);
    ahb_push(1, REG_STATUS, 32'hFFFF_FFFF, 0);   expected.push_back('0);           check.push_back(0);
    ahb_push(1, REG_DRAWS, 32'h5555_5555, 0);    expected.push_back('0);           check.push_back(0);
    ahb_push(1, 12'h200, 32'h7777_7777, 0);      expected.push_back('0);           check.push_back(0);
    ahb_push(0, REG_ID, '0, 0);                  expected.push_back(ID_VALUE);     check.push_back(1);
    ahb_push(0, REG_DRAWS, '0, 0);               expected.push_back(32'h0);        check.push_back(1);
    ahb_push(0, 12'h200, '0, 0);                 expected.push_back(32'h0);        check.push_back(1);
    ahb_push(1, REG_CONTROL, 32'hFFFF_FFFF, 0);  expected.push_back('0);           check.push_back(0);
    ahb_push(1, REG_DEPTH_BIAS, 32'hFFFF_FFFF, 0); expected.push_back('0);         check.push_back(0);
    ahb_push(0, REG_CONTROL, '0, 0);             expected.push_back(32'h7);        check.push_back(1);
    ahb_push(0, REG_DEPTH_BIAS, '0, 0);          expected.push_back(32'hFFFF);     check.push_back(1);
    ahb_push(0, REG_INSTANCES, '0, 1);           expected.push_back(32'h0);        check.push_back(1);
    ahb_push(1, REG_CONTROL, 32'h3, 2);          expected.push_back('0);           check.push_back(0);
    ahb_push(1, REG_DEPTH_BIAS, 32'h0, 0);       expected.push_back('0);           check.push_back(0);
    ahb_push(0, REG_DEPTH_BIAS, '0, 0);          expected.push_back(32'h0);        check.push_back(1);
    ahb_push(0, REG_CONTROL, '0, 0);             expected.push_back(32'h3);        check.push_back(1);
    ahb_execute(0);
    check_ahb_reads(expected, check, "back-to-back transfers");
    expected.delete();
    check.delete();
    fab_control = CONTROL_RESET;
    fab_bias    = '0;

    // Selected IDLE transfer and byte sizes
    ahb_requests.push_back('{write: 1'b1, idle: 1'b1, address: REG_CONTROL, data: 32'h4, size: 3'd2, gap: 8'd0});
    ahb_requests.push_back('{write: 1'b0, idle: 1'b0, address: REG_CONTROL, data: 32'h0, size: 3'd0, gap: 8'd0});
    ahb_requests.push_back('{write: 1'b1, idle: 1'b0, address: REG_DEPTH_BIAS, data: 32'h0000_0042, size: 3'd0, gap: 8'd0});
    ahb_requests.push_back('{write: 1'b0, idle: 1'b0, address: REG_DEPTH_BIAS, data: 32'h0, size: 3'd1, gap: 8'd0});
    ahb_execute(0);
    if (ahb_rdata[1] !== 32'h3 || ahb_rdata[3] !== 32'h42 || ahb_error[1] || ahb_error[3])
      report_error($sformatf("IDLE or byte-size transfers: CONTROL %08h (expected 3), DEPTH_BIAS %08h (expected 42)",
                             ahb_rdata[1], ahb_rdata[3]));
    register_write(REG_DEPTH_BIAS, 32'h0);
    wait_settings_settled("after the register tests");

    // Counters after known traffic, read back to back
    load_pyramid(0, "ahb pyramid");
    send_segment(0, CHECK_DEFAULT, "ahb traffic");
    check_counters("after traffic");

    // Counter read while the core is in reset
    earlier_value = expect_draws;
    fork
      reset_pulse(RESET_CORE, 60.0);
      begin
        #(10.0);
        ahb_push(0, REG_DRAWS, '0, 0);
        ahb_execute(0);
        if (ahb_aborted || !ahb_error[0] || ahb_done_cycle[0] - ahb_address_cycle[0] > AHB_ERROR_LIMIT)
          report_error($sformatf("counter read during a core reset: %s after %0d fabric cycles",
                                 ahb_error[0] ? "ERROR" : "OKAY", ahb_done_cycle[0] - ahb_address_cycle[0]));
        expect_register(REG_ID, ID_VALUE, "ID during a core reset");
        register_read(REG_STATUS, data, error);
        if (error || data !== 32'h3)
          report_error($sformatf("STATUS %08h during a core reset, expected 00000003", data));
        register_write(REG_CONTROL, 32'h2);
      end
    join
    wait_settings_settled("after the core reset");
    check_counters("after a core reset");

    // The write made during the reset reaches the core afterwards
    load_pyramid(0, "reload after the core reset");
    send_segment(1, CHECK_DEFAULT, "settings written during a core reset");
    register_write(REG_CONTROL, 32'h3);
    wait_settings_settled("restore");

    // Core reset while a counter read waits for its snapshot
    earlier_value = expect_draws;
    @(posedge fab_clk);
    #(DRIVE_DELAY_NS);
    fork
      begin
        ahb_push(0, REG_DRAWS, '0, 0);
        ahb_execute(1);
      end
      begin
        #(FAB_PERIOD_NS + FAB_PERIOD_NS / 4.0);
        reset_fab_cycle = fab_cycle;
        reset_pulse(RESET_CORE, RESET_LENGTH_NS);
      end
    join
    judge_reset_read(reset_fab_cycle, earlier_value, "core reset during a counter read");
    $display("counter read met by a core reset: %s after %0d fabric cycles", ahb_error[0] ? "ERROR" : "OKAY",
             ahb_done_cycle[0] - ahb_address_cycle[0]);
    wait_settings_settled("after the second core reset");
    check_counters("ahb");
  endtask

  // ==========================================================================
  // Resets in traffic and in crossings
  // ==========================================================================

  // A reset in mid-traffic, asserted between edges with the handshakes high.
  // The fetch unit restarts with a header and the Hi-Z source with a load.
  task automatic core_reset_mid_traffic(int kind, string where);
    arm_load_window();
    queue_segment(0, CHECK_LOAD);
    wait_ends(2);
    queue_pyramid(0, 0, PYRAMID_BEATS);
    wait_records(20);
    wait_busy_cycle(where);
    fork
      reset_pulse(kind, RESET_LENGTH_NS);
      begin
        #(1.0);
        arm_load_window();
        queue_segment(1, CHECK_LOAD);
        queue_pyramid(0, 0, PYRAMID_BEATS);
      end
    join
    if ((kind & RESET_FABRIC) != 0) begin
      ahb_push(0, REG_CONTROL, '0, 0);
      ahb_push(1, REG_DEPTH_BIAS, 32'h0, 0);
      ahb_push(0, REG_ID, '0, 0);
      ahb_execute(1);
      if (ahb_aborted || ahb_error[0] || ahb_error[2] || ahb_rdata[0] !== 32'h3 || ahb_rdata[2] !== ID_VALUE)
        report_error($sformatf("%s: first access after the fabric reset: CONTROL %08h, ID %08h",
                               where, ahb_rdata[0], ahb_rdata[2]));
    end
    wait_drain(where);
    wait_settings_settled(where);
    check_counters(where);
  endtask

  task automatic fabric_reset_mid_traffic(string where);
    bit stop;
    apply_settings(draw_word(segment_first(3), WORD_SETTINGS), where);
    new_settings_seen = 0;
    queue_segment(3, CHECK_EITHER);
    wait_records(80);
    stop = 0;
    fork
      begin
        logic [31:0] data;
        bit          error;
        while (!stop && fab_rst_n === 1'b1)
          register_read(REG_STATUS, data, error);
      end
      begin
        #(7.3);
        reset_pulse(RESET_FABRIC, RESET_LENGTH_NS);
        stop = 1;
      end
    join

    // Reset values and a counter read from the first cycle
    ahb_push(0, REG_CONTROL, '0, 0);
    ahb_push(0, REG_DEPTH_BIAS, '0, 0);
    ahb_push(0, REG_SURVIVORS, '0, 0);
    ahb_execute(1);
    if (ahb_aborted || ahb_error[0] || ahb_error[1] || ahb_error[2] || ahb_rdata[0] !== 32'h3 || ahb_rdata[1] !== 32'h0)
      report_error($sformatf("%s: first access after the fabric reset: CONTROL %08h, DEPTH_BIAS %08h, counter read %s",
                             where, ahb_rdata[0], ahb_rdata[1], ahb_error[2] ? "ERROR" : "OKAY"));
    wait_drain(where);
    wait_settings_settled(where);
    send_segment(4, CHECK_DEFAULT, "default settings after the fabric reset");
    check_counters(where);
  endtask

  // Survivor port stalled until the input stops, then a core reset
  task automatic core_reset_stalled(string where);
    int quiet;
    ready_mode = 3;
    queue_segment(5, CHECK_A);
    quiet = 0;
    for (int i = 0; i < 20000 && quiet < 50; i++) begin
      @(posedge core_clk);
      quiet = (in_valid === 1'b1 && in_ready !== 1'b1) ? quiet + 1 : 0;
    end
    if (quiet < 50)
      report_error($sformatf("%s: the input never stalled with surv_ready low", where));
    #(core_period_ns / 3.0);
    fork
      reset_pulse(RESET_CORE, RESET_LENGTH_NS);
      begin
        #(1.0);
        ready_mode = 0;
        arm_load_window();
        queue_segment(1, CHECK_LOAD);
        queue_pyramid(0, 0, PYRAMID_BEATS);
      end
    join
    wait_drain(where);
    check_counters(where);
  endtask

  // Each step writes CONTROL with cull_disable set and starts the reset one
  // core period later than the step before. After a fabric reset the core
  // must hold the default settings (check A), after a core reset the written
  // ones (B), and after both the default settings with the flag clear (C).
  task automatic sweep_settings(int kind, string where);
    int draw;
    draw = segment_first(2);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      if (kind == RESET_FABRIC && !pyramid_flag)
        load_pyramid(0, where);
      @(posedge fab_clk);
      #(DRIVE_DELAY_NS);
      fork
        begin
          ahb_push(1, REG_CONTROL, 32'h7, 0);
          ahb_execute(1);
          if (!ahb_aborted)
            fab_control = 3'h7;
        end
        begin
          #(step * core_period_ns + 0.1);
          reset_pulse(kind, RESET_LENGTH_NS);
        end
      join
      wait_settings_settled(where);
      queue_draw(draw, kind == RESET_FABRIC ? CHECK_A : kind == RESET_CORE ? CHECK_B : CHECK_C);
      wait_drain(where);
      if (fab_control != CONTROL_RESET) begin
        register_write(REG_CONTROL, 32'(CONTROL_RESET));
        wait_settings_settled(where);
      end
    end
  endtask

  // Each step starts a counter read and the reset one core period later
  // than the step before.
  task automatic sweep_counter_read(int kind, string where);
    logic [31:0] earlier_value;
    int          reset_fab_cycle;
    int          draw;
    draw = segment_first(2);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      earlier_value = expect_draws;
      @(posedge fab_clk);
      #(DRIVE_DELAY_NS);
      fork
        begin
          ahb_push(0, REG_DRAWS, '0, 0);
          ahb_execute(1);
        end
        begin
          #(step * core_period_ns + 0.1);
          reset_fab_cycle = fab_cycle;
          reset_pulse(kind, RESET_LENGTH_NS);
        end
      join
      if (kind == RESET_CORE)
        judge_reset_read(reset_fab_cycle, earlier_value, where);
      else if (!ahb_aborted && (ahb_error[0] || ahb_rdata[0] !== earlier_value))
        report_error($sformatf("%s: counter read completed before the fabric reset with %08h%s, expected %08h",
                               where, ahb_rdata[0], ahb_error[0] ? " and ERROR" : "", earlier_value));
      wait_settings_settled(where);
      expect_register(REG_DRAWS, expect_draws, where);
      queue_draw(draw, pyramid_flag ? CHECK_A : CHECK_C);
      wait_drain(where);
    end
  endtask

  task automatic run_reset();
    load_cases("reset");
    load_pyramid(0, "reset pyramid");

    core_reset_mid_traffic(RESET_CORE, "core reset in mid-traffic");
    fabric_reset_mid_traffic("fabric reset in mid-traffic");
    core_reset_mid_traffic(RESET_BOTH, "both resets in mid-traffic");
    core_reset_stalled("core reset with the survivor port stalled");

    sweep_settings(RESET_FABRIC, "fabric reset during a settings update");
    sweep_settings(RESET_CORE, "core reset during a settings update");
    sweep_settings(RESET_BOTH, "both resets during a settings update");
    sweep_counter_read(RESET_FABRIC, "fabric reset during a counter read");
    sweep_counter_read(RESET_CORE, "core reset during a counter read");
    sweep_counter_read(RESET_BOTH, "both resets during a counter read");

    load_pyramid(0, "reload");
    send_segment(4, CHECK_DEFAULT, "after the sweeps");
    check_counters("reset");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  string test_name;
  string start_order;
  event  test_start;
  bit    test_finished;

  // Each test runs in a process of its own
  initial begin
    @(test_start);
    if (test_name == "workload") begin
      run_workload(0);
      test_finished = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "half") begin
      run_workload(1);
      test_finished = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "idle") begin
      run_idle();
      test_finished = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "backpressure") begin
      run_backpressure();
      test_finished = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "bypass") begin
      run_bypass();
      test_finished = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "corner") begin
      run_corner();
      test_finished = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "hiz") begin
      run_hiz();
      test_finished = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "settings") begin
      run_settings();
      test_finished = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "ahb") begin
      run_ahb();
      test_finished = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset") begin
      run_reset();
      test_finished = 1;
    end
  end

  initial begin
    @(test_start);
    if (!(test_name inside {"workload", "half", "idle", "backpressure", "bypass", "corner", "hiz", "settings", "ahb",
                            "reset"})) begin
      report_error($sformatf("unknown test %s", test_name));
      test_finished = 1;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";

    error_count            = 0;
    test_finished          = 0;
    idle_window            = 0;
    core_checks_on         = 0;
    core_reset_time        = 0.0;
    input_draw             = -1;
    input_mode             = CHECK_A;
    input_beat             = 0;
    input_gap_percent      = 0;
    input_rate_limited     = 0;
    input_credit           = 0;
    input_accepted         = 0;
    input_beats_accepted   = 0;
    input_records_accepted = 0;
    hz_gap_percent         = 0;
    hz_accepted            = 0;
    hz_keep_on_reset       = 0;
    load_window_armed      = 0;
    load_start_cycle       = NEVER;
    load_end_cycle         = NEVER;
    ready_mode             = 0;
    ready_percent          = 0;
    ready_period           = 2;
    ready_high             = 1;
    ports_known            = 0;
    ready_burst_left       = 0;
    ready_burst_high       = 0;
    head_failed            = 0;
    new_settings_seen      = 0;
    last_end_cycle         = -NEVER;
    last_progress_cycle    = 0;
    survivor_beats_seen    = 0;
    draws_ended            = 0;
    survivor_held          = 0;
    tally_exact            = 0;
    tally_old              = 0;
    tally_new              = 0;
    tally_same             = 0;
    tally_before           = 0;
    tally_during           = 0;
    tally_after            = 0;
    fab_reset_cycle        = 0;
    fab_checks_on          = 0;
    fab_control            = CONTROL_RESET;
    fab_bias               = '0;
    clear_expected_counters();

    in_valid   = 1'b0;
    in_data    = '0;
    hz_valid   = 1'b0;
    hz_data    = '0;
    hz_last    = 1'b0;
    surv_ready = 1'b1;
    hwdata     = '0;
    haddr      = '0;
    hsize      = 3'd2;
    ahb_idle_outputs();
    scan_en    = 1'b0;
    scan_in    = '0;
    test_mode  = 1'b0;

    // Resets at their minimum length from the start state, together or one
    // after the other
    if (!$value$plusargs("start=%s", start_order))
      start_order = "together";
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    #(0.001);
    case (start_order)
      "core_first": begin
        reset_pulse(RESET_CORE, RESET_LENGTH_NS);
        #(2.3);
        reset_pulse(RESET_FABRIC, RESET_LENGTH_NS);
      end
      "fabric_first": begin
        reset_pulse(RESET_FABRIC, RESET_LENGTH_NS);
        #(2.3);
        reset_pulse(RESET_CORE, RESET_LENGTH_NS);
      end
      default: reset_pulse(RESET_BOTH, RESET_LENGTH_NS);
    endcase
    @(posedge fab_clk);
    fab_checks_on = 1;
    wait_settings_settled("start");

    $display("test %s, core period %0.3f ns, fabric period %0.3f ns, %0d lanes", test_name, core_period_ns,
             FAB_PERIOD_NS, LANES);
    -> test_start;
    wait (test_finished == 1);
    $display("test %s done at %0.3f ns, core cycle %0d, %0d survivor beats", test_name, $realtime, core_cycle,
             survivor_beats_seen);
    print_tally();
    finish_run();
  end

endmodule

