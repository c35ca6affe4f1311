// ----------------------------------------------------------------------------
// side_by_side_tb.sv  Random traffic and resets for both releases
// ----------------------------------------------------------------------------

module side_by_side_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CORE_PERIOD_NS  = 0.889;
  localparam real CORE_HIGH_NS    = 0.444;
  localparam real FAB_PERIOD_NS   = 2.0;
  localparam real SAMPLE_LEAD_NS  = 0.020;
  localparam real DRIVE_DELAY_NS  = 0.020;
  localparam real RESET_LENGTH_NS = 8.0;

  localparam int  MAX_INPUT_BEATS = 32768;
  localparam int  MAX_DRAWS       = 2048;
  localparam int  PYRAMID_BEATS   = 512;
  localparam int  DRAW_WORDS      = 20;
  localparam int  STALL_CONFIRM   = 200;
  localparam int  STATE_WAIT      = 5000;
  localparam int  DRAIN_QUIET     = 1000;
  localparam int  DRAIN_LIMIT     = 100000;

  localparam int  RESET_CORE      = 1;
  localparam int  RESET_FABRIC    = 2;
  localparam int  RESET_BOTH      = 3;

  // Survivor port ready patterns
  localparam int  READY_ALWAYS    = 0;
  localparam int  READY_RANDOM    = 1;
  localparam int  READY_BURSTS    = 2;
  localparam int  READY_LOW       = 3;
  localparam int  READY_PERIODIC  = 4;

  // States of the record in progress, as the pair tracks them
  localparam logic [1:0] RECORD_HELD   = 2'd1;
  localparam logic [1:0] RECORD_PAIRED = 2'd2;

  // Choices of the random patterns
  localparam int  INPUT_GAPS [5]   = '{0, 0, 5, 20, 50};
  localparam int  HZ_GAPS [3]      = '{0, 10, 40};
  localparam int  LOAD_LENGTHS [4] = '{PYRAMID_BEATS, PYRAMID_BEATS, 300, PYRAMID_BEATS + 88};

  localparam logic [11:0] REG_CONTROL    = 12'h004;
  localparam logic [11:0] REG_DEPTH_BIAS = 12'h008;
  localparam logic [11:0] REG_DRAWS      = 12'h100;
  localparam logic [11:0] PLAIN_READS [8] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h124, 12'h200,
                                              12'hFFC};
  localparam logic [11:0] OTHER_WRITES [5] = '{12'h000, 12'h00C, 12'h100, 12'h200, 12'hFFC};

  // Every process that draws numbers takes its own seed from +seed
  function automatic void seed_process(int stream);
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed * 16 + stream));
  endfunction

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

  int   core_cycle;
  event core_sample;
  event fab_sample;
  real  fab_phase_ns;

  initial begin
    core_cycle = 0;
    core_clk   = 1'b0;
    forever begin
      #(CORE_PERIOD_NS - CORE_HIGH_NS - SAMPLE_LEAD_NS);
      -> core_sample;
      #(SAMPLE_LEAD_NS);
      core_clk   = 1'b1;
      core_cycle = core_cycle + 1;
      #(CORE_HIGH_NS);
      core_clk   = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("fab_phase_ns=%f", fab_phase_ns))
      fab_phase_ns = 0.37;
    fab_clk = 1'b0;
    #(fab_phase_ns);
    forever begin
      #(FAB_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
      -> fab_sample;
      #(SAMPLE_LEAD_NS);
      fab_clk = 1'b1;
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  string                    cases_dir;
  logic [127:0]             input_memory   [MAX_INPUT_BEATS];
  logic [DRAW_WORDS*32-1:0] draw_memory    [MAX_DRAWS];
  logic [31:0]              size_memory    [4];
  logic [64:0]              pyramid_memory [2*PYRAMID_BEATS];
  int                       culled_draws[$];
  int                       largest_draw;

  function automatic int unsigned draw_word(int draw, int word);
    return draw_memory[draw][32*word +: 32];
  endfunction

  function automatic int draw_count(int draw);
    return draw_word(draw, 3) & 32'h1_FFFF;
  endfunction

  function automatic bit draw_bypass(int draw);
    return (draw_word(draw, 3) >> 31) != 0;
  endfunction

  // Draws and pyramids come from one set of the bench's vectors. The
  // random draws reuse its headers and records with new counts and tags.
  task automatic load_cases(string name);
    $readmemh({cases_dir, "/", name, "_sizes.hex"}, size_memory);
    $readmemh({cases_dir, "/", name, "_input.hex"}, input_memory);
    $readmemh({cases_dir, "/", name, "_draws.hex"}, draw_memory);
    $readmemh({cases_dir, "/pyramids.hex"}, pyramid_memory);
    largest_draw = -1;
    for (int draw = 0; draw < int'(size_memory[0]); draw++) begin
      if (!draw_bypass(draw) && draw_count(draw) > 0) begin
        culled_draws.push_back(draw);
        if (largest_draw < 0 || draw_count(draw) > draw_count(largest_draw))
          largest_draw = draw;
      end
    end
    $display("random traffic from set %s: %0d draws, %0d with records, the largest %0d records", name,
             size_memory[0], culled_draws.size(), draw_count(largest_draw));
  endtask

  // ==========================================================================
  // Instance stream
  // ==========================================================================

  logic [127:0] beat_queue[$];
  bit           traffic_on        = 0;
  bit           fill_pending      = 0;
  int           large_left        = 0;
  int           input_gap_percent = 0;
  bit           input_accepted    = 0;
  int           draws_built       = 0;
  int           records_built     = 0;
  int           beats_accepted    = 0;

  // The new count goes into bits 112:96 of header beat 2, the tag into
  // bits 120:113 and the bypass flag into bit 127.
  function automatic void build_draw();
    int           source;
    int           offset;
    int           count;
    int           pick;
    bit           bypass;
    logic [127:0] control_beat;
    source = culled_draws[$urandom_range(culled_draws.size() - 1)];
    pick   = $urandom_range(99);
    bypass = 0;
    if (fill_pending) begin
      bypass       = 1;
      count        = $urandom_range(2600, 2100);
      fill_pending = 0;
      large_left   = 3;
    end else if (large_left > 0) begin
      source     = largest_draw;
      count      = draw_count(source);
      large_left = large_left - 1;
    end else if (pick < 8) begin
      bypass = 1;
      count  = $urandom_range(64, 1);
    end else if (pick < 12) begin
      count = 0;
    end else if (pick < 50) begin
      count = $urandom_range(8, 1);
    end else if (pick < 85) begin
      count = $urandom_range(64, 9);
    end else begin
      count = draw_count(source);
    end
    if (!bypass && count > draw_count(source))
      count = draw_count(source);

    offset       = draw_word(source, 0);
    control_beat = input_memory[offset + 2];
    control_beat[96 +: 17] = 17'(count);
    control_beat[113 +: 8] = 8'(draws_built);
    control_beat[127]      = bypass;
    beat_queue.push_back(input_memory[offset]);
    beat_queue.push_back(input_memory[offset + 1]);
    beat_queue.push_back(control_beat);
    if (!bypass) begin
      for (int i = 0; i < 3*count; i++)
        beat_queue.push_back(input_memory[offset + 3 + i]);
      records_built = records_built + count;
    end
    draws_built = draws_built + 1;
  endfunction

  // ==========================================================================
  // Hi-Z stream
  // ==========================================================================

  logic [64:0] hz_queue[$];
  int          hz_gap_percent = 0;
  bit          hz_accepted    = 0;
  int          loads_queued   = 0;

  // Beats past the end of the pyramid repeat it from the start
  function automatic void queue_pyramid(int pyramid, int beats);
    logic [64:0] beat;
    for (int i = 0; i < beats; i++) begin
      beat     = pyramid_memory[pyramid*PYRAMID_BEATS + i % PYRAMID_BEATS];
      beat[64] = (i == beats - 1);
      hz_queue.push_back(beat);
    end
    loads_queued = loads_queued + 1;
  endfunction

  // ==========================================================================
  // Core-domain drivers
  // ==========================================================================

  int ready_mode          = READY_ALWAYS;
  int ready_percent       = 0;
  int ready_period        = 2;
  int ready_high          = 1;
  int ready_burst_left    = 0;
  bit ready_burst_high    = 0;
  int survivor_beats      = 0;
  int last_survivor_cycle = 0;

  function automatic void core_sample_ports();
    if (core_rst_n === 1'b1 && in_valid === 1'b1 && in_ready === 1'b1) begin
      input_accepted = 1;
      beats_accepted = beats_accepted + 1;
      void'(beat_queue.pop_front());
    end
    if (core_rst_n === 1'b1 && hz_valid === 1'b1 && hz_ready === 1'b1) begin
      hz_accepted = 1;
      void'(hz_queue.pop_front());
    end
    if (core_rst_n === 1'b1 && surv_valid === 1'b1 && surv_ready === 1'b1) begin
      survivor_beats      = survivor_beats + 1;
      last_survivor_cycle = core_cycle;
    end
    if (surv_valid === 1'b1)
      last_survivor_cycle = core_cycle;
  endfunction

  // A beat once offered stays until it is taken
  function automatic void core_drive();
    if (!(in_valid === 1'b1 && !input_accepted)) begin
      if (beat_queue.size() == 0 && traffic_on)
        build_draw();
      in_valid = 1'b0;
      if (beat_queue.size() > 0 && $urandom_range(99) >= input_gap_percent) begin
        in_valid = 1'b1;
        in_data  = beat_queue[0];
      end else begin
        in_data = {4{$urandom()}};
      end
    end
    input_accepted = 0;

    if (!(hz_valid === 1'b1 && !hz_accepted)) begin
      hz_valid = 1'b0;
      if (hz_queue.size() > 0 && $urandom_range(99) >= hz_gap_percent) begin
        hz_valid           = 1'b1;
        {hz_last, hz_data} = hz_queue[0];
      end
    end
    hz_accepted = 0;

    case (ready_mode)
      READY_RANDOM: surv_ready = $urandom_range(99) >= ready_percent;
      READY_BURSTS: begin
        if (ready_burst_left == 0) begin
          ready_burst_high = !ready_burst_high;
          ready_burst_left = ready_burst_high ? $urandom_range(200, 1) : $urandom_range(400, 1);
        end
        ready_burst_left = ready_burst_left - 1;
        surv_ready       = ready_burst_high;
      end
      READY_LOW:      surv_ready = 1'b0;
      READY_PERIODIC: surv_ready = (core_cycle % ready_period) < ready_high;
      default:        surv_ready = 1'b1;
    endcase
    scan_in = 8'($urandom());
  endfunction

  initial begin
    forever begin
      @(core_sample);
      core_sample_ports();
    end
  end

  initial begin
    seed_process(1);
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
  } ahb_request_t;

  int           ahb_percent   = 0;
  bit           address_valid = 0;
  ahb_request_t address_request;
  bit           data_valid    = 0;
  ahb_request_t data_request;
  bit           hready_seen   = 0;
  int           ahb_transfers = 0;
  int           ahb_errors    = 0;

  // Mostly counter snapshots and settings that keep culling on
  function automatic ahb_request_t random_request();
    ahb_request_t request;
    int           pick;
    pick    = $urandom_range(99);
    request = '{write: 1'b0, idle: 1'b0, address: 12'h000, data: 32'($urandom()), size: 3'($urandom_range(2))};
    if (pick < 35) begin
      request.address = REG_DRAWS + 12'(4*$urandom_range(8));
    end else if (pick < 55) begin
      request.address = PLAIN_READS[$urandom_range(7)];
    end else if (pick < 70) begin
      request.write   = 1'b1;
      request.address = REG_CONTROL;
      request.data    = ($urandom_range(99) < 70) ? 32'h3 : 32'($urandom_range(7));
    end else if (pick < 85) begin
      request.write   = 1'b1;
      request.address = REG_DEPTH_BIAS;
      request.data    = ($urandom_range(99) < 80) ? 32'($urandom_range(2000, 5)) : 32'($urandom());
    end else if (pick < 92) begin
      request.write   = 1'b1;
      request.address = OTHER_WRITES[$urandom_range(4)];
    end else begin
      request.idle    = 1'b1;
      request.write   = 1'($urandom_range(1));
      request.address = REG_CONTROL;
    end
    return request;
  endfunction

  function automatic void ahb_idle_outputs();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endfunction

  initial begin
    forever begin
      @(fab_sample);
      hready_seen = (fab_rst_n === 1'b1) && (hready === 1'b1);
      if (hready_seen && data_valid) begin
        ahb_transfers = ahb_transfers + 1;
        if (hresp === 1'b1)
          ahb_errors = ahb_errors + 1;
      end
    end
  end

  // The address phase holds until hready, and the data phase follows it
  initial begin
    seed_process(2);
    forever begin
      @(posedge fab_clk);
      #(DRIVE_DELAY_NS);
      if (fab_rst_n !== 1'b1) begin
        address_valid = 0;
        data_valid    = 0;
        ahb_idle_outputs();
      end else if (hready_seen) begin
        data_valid   = address_valid;
        data_request = address_request;
        if (data_valid && data_request.write)
          hwdata = data_request.data;
        address_valid = $urandom_range(99) < ahb_percent;
        if (address_valid) begin
          address_request = random_request();
          hsel   = 1'b1;
          htrans = address_request.idle ? 2'b00 : 2'b10;
          haddr  = address_request.address;
          hwrite = address_request.write;
          hsize  = address_request.size;
        end else begin
          ahb_idle_outputs();
          haddr = 12'($urandom());
        end
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  int core_resets   = 0;
  int fabric_resets = 0;
  int both_resets   = 0;

  // The fetch unit restarts with a header, the depth-summary block with a
  // whole load, and the AHB-Lite master is reset with the fabric.
  initial begin
    seed_process(3);
    forever begin
      @(negedge core_rst_n);
      beat_queue.delete();
      hz_queue.delete();
      in_valid     = 1'b0;
      hz_valid     = 1'b0;
      fill_pending = 0;
      large_left   = 0;
      queue_pyramid($urandom_range(1), PYRAMID_BEATS);
    end
  end

  initial begin
    forever begin
      @(negedge fab_rst_n);
      address_valid = 0;
      data_valid    = 0;
      ahb_idle_outputs();
    end
  end

  task automatic reset_pulse(int kind, real length_ns);
    if (kind == RESET_CORE)
      core_resets = core_resets + 1;
    else if (kind == RESET_FABRIC)
      fabric_resets = fabric_resets + 1;
    else
      both_resets = both_resets + 1;
    if ((kind & RESET_CORE) != 0)
      core_rst_n = 1'b0;
    if ((kind & RESET_FABRIC) != 0)
      fab_rst_n = 1'b0;
    #(length_ns);
    if ((kind & RESET_CORE) != 0)
      core_rst_n = 1'b1;
    if ((kind & RESET_FABRIC) != 0)
      fab_rst_n = 1'b1;
  endtask

  // Between 8 ns and 16 ns, started anywhere in a core cycle
  task automatic random_reset(int kind);
    #($urandom_range(800, 20) / 1000.0);
    reset_pulse(kind, RESET_LENGTH_NS + $urandom_range(8000) / 1000.0);
  endtask

  // ==========================================================================
  // Episodes
  // ==========================================================================

  int targeted_row_0 = 0;
  int targeted_row_1 = 0;
  int target_misses  = 0;
  int fills          = 0;
  int fill_misses    = 0;
  int random_resets  = 0;

  function automatic void choose_patterns();
    input_gap_percent = INPUT_GAPS[$urandom_range(4)];
    hz_gap_percent    = HZ_GAPS[$urandom_range(2)];
    ready_mode        = $urandom_range(4);
    if (ready_mode == READY_LOW)
      ready_mode = READY_RANDOM;
    ready_percent = $urandom_range(70, 10);
    ready_period  = $urandom_range(5, 2);
    ready_high    = $urandom_range(ready_period - 1, 1);
    ahb_percent   = $urandom_range(60, 5);
  endfunction

  task automatic wait_core_cycles(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  // A core reset, or both, lands while the record in progress is in the
  // given state, before its next row can be written.
  task automatic reset_in_state(logic [1:0] state, string name);
    for (int i = 0; i < STATE_WAIT; i++) begin
      @(posedge core_clk);
      #($urandom_range(300, 50) / 1000.0);
      if (dut.record_state == state) begin
        if (state == RECORD_HELD)
          targeted_row_0 = targeted_row_0 + 1;
        else
          targeted_row_1 = targeted_row_1 + 1;
        reset_pulse($urandom_range(1) ? RESET_CORE : RESET_BOTH, RESET_LENGTH_NS + $urandom_range(4000) / 1000.0);
        return;
      end
    end
    target_misses = target_misses + 1;
    $display("random traffic: no record %s within %0d cycles", name, STATE_WAIT);
  endtask

  // surv_ready stays low behind a bypass draw larger than the survivor
  // buffer, so issue stops and the record buffer fills with 256 records.
  // Then the port is released, or the core reset while the input stalls.
  task automatic fill_buffer(bit reset_after);
    int quiet;
    ready_mode        = READY_LOW;
    input_gap_percent = 0;
    fill_pending      = 1;
    quiet             = 0;
    for (int i = 0; i < 20000 && quiet < STALL_CONFIRM; i++) begin
      @(posedge core_clk);
      quiet = (in_valid === 1'b1 && in_ready !== 1'b1) ? quiet + 1 : 0;
    end
    fills = fills + 1;
    if (quiet < STALL_CONFIRM) begin
      fill_misses = fill_misses + 1;
      $display("random traffic: the input never stalled with surv_ready low");
    end
    wait_core_cycles($urandom_range(300, 10));
    if (reset_after)
      random_reset($urandom_range(1) ? RESET_CORE : RESET_BOTH);
    choose_patterns();
  endtask

  task automatic run_episode(int episode);
    int length;
    choose_patterns();
    length = $urandom_range(4000, 1000);
    case (episode % 8)
      1: fill_buffer(0);
      2: reset_in_state(RECORD_HELD, "with row 0 held");
      3: fork
           wait_core_cycles(length);
           begin
             wait_core_cycles($urandom_range(length - 1));
             random_resets = random_resets + 1;
             random_reset($urandom_range(3, 1));
           end
         join
      4: reset_in_state(RECORD_PAIRED, "between rows 1 and 2");
      5: fill_buffer(1);
      6: begin
           wait_core_cycles($urandom_range(length));
           queue_pyramid($urandom_range(1), LOAD_LENGTHS[$urandom_range(3)]);
           wait_core_cycles(length);
         end
      7: begin
           wait_core_cycles($urandom_range(length));
           random_resets = random_resets + 1;
           random_reset($urandom_range(1) ? RESET_FABRIC : RESET_BOTH);
         end
      default: wait_core_cycles(length);
    endcase
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  int cycles_target;
  int episodes = 0;

  initial begin
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("cycles=%d", cycles_target))
      cycles_target = 200000;
    seed_process(0);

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
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;

    load_cases("workload");

    // Both resets from the start, then traffic from the first cycle
    #(0.001);
    fork
      reset_pulse(RESET_BOTH, RESET_LENGTH_NS);
      begin
        #(1.0);
        traffic_on  = 1;
        ahb_percent = 20;
      end
    join

    while (core_cycle < cycles_target) begin
      run_episode(episodes);
      episodes = episodes + 1;
    end

    // Drain with the port ready and the master quiet
    traffic_on        = 0;
    ready_mode        = READY_ALWAYS;
    input_gap_percent = 0;
    hz_gap_percent    = 0;
    ahb_percent       = 0;
    for (int i = 0; i < DRAIN_LIMIT; i++) begin
      @(posedge core_clk);
      if (beat_queue.size() == 0 && hz_queue.size() == 0 && core_cycle - last_survivor_cycle > DRAIN_QUIET)
        break;
    end
    if (beat_queue.size() != 0 || hz_queue.size() != 0 || core_cycle - last_survivor_cycle <= DRAIN_QUIET) begin
      $display("RANDOM TRAFFIC FAIL traffic did not drain in %0d cycles", DRAIN_LIMIT);
      $finish;
    end
    if (fill_misses != 0 || target_misses != 0) begin
      $display("RANDOM TRAFFIC FAIL %0d fills without a stall, %0d targeted resets without their state", fill_misses,
               target_misses);
      $finish;
    end

    $display("RANDOM TRAFFIC DONE cycles %0d episodes %0d draws %0d records %0d beats %0d survivor-beats %0d loads %0d core-resets %0d fabric-resets %0d both-resets %0d random-resets %0d targeted-row-0 %0d targeted-row-1 %0d fills %0d ahb-transfers %0d ahb-errors %0d",
             core_cycle, episodes, draws_built, records_built, beats_accepted, survivor_beats, loads_queued,
             core_resets, fabric_resets, both_resets, random_resets, targeted_row_0, targeted_row_1, fills,
             ahb_transfers, ahb_errors);
    $finish;
  end

endmodule
