// ----------------------------------------------------------------------------
// icu_lane.sv  Four-context FMA lane
// ----------------------------------------------------------------------------

module icu_lane
  import icu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [1:0]                 phase,
  input  logic                       load_request,
  input  logic [1:0]                 load_slot,
  input  logic [15:0]                load_id,
  input  logic                       load_last,
  input  logic [383:0]               record_bus,
  output logic [CONTEXTS-1:0]        context_busy,
  output logic [1:0]                 term_slot,
  input  logic [HEADER_TERMS*32-1:0] terms,
  output logic                       result_valid,
  output logic [191:0]               result_values,
  output logic [7:0]                 result_qn_exponent,
  output logic [1:0]                 result_slot,
  output logic [15:0]                result_id,
  output logic                       result_last,
  output logic                       depth_valid,
  output logic [31:0]                depth
);

  // Operand sources: words 0 to 15, header terms from 16, then constants
  localparam int SOURCE_FIRST_TERM  = 16;
  localparam int SOURCE_ONE         = 28;
  localparam int SOURCE_HALF_WIDTH  = 29;
  localparam int SOURCE_HALF_HEIGHT = 30;
  localparam int SOURCE_ONE_MARGIN  = 31;

  // Operand modifiers, 0 being none
  localparam logic [1:0] NEGATE   = 2'd1;
  localparam logic [1:0] ABSOLUTE = 2'd2;
  localparam logic [1:0] SEED     = 2'd3;

  localparam int WORDS        = 16;
  localparam int RECORD_WORDS = 12;
  localparam int LAST_INDEX   = PROGRAM_OPS - 1;

  // One-hot operand source; +0.0 selects nothing
  typedef struct packed {
    logic [WORDS-1:0]        word;
    logic [RECORD_WORDS-1:0] record;
    logic [HEADER_TERMS-1:0] term;
    logic                    one;
    logic                    half_width;
    logic                    half_height;
    logic                    one_margin;
  } source_select_t;

  logic [31:0] context_words [CONTEXTS][WORDS];

  // ==========================================================================
  // Control clock
  // ==========================================================================

  // The control registers are clocked while any of them is set, when a load
  // arrives and in reset, so an idle lane stops this clock as well. The other
  // gates of the lane take the core clock: with them below this one, the
  // tree builder put up to 169 buffers under a lane's control gate, which
  // cost more at full and half load than the stopped branch saved.
  logic active;
  logic control_clock;

  icu_clock_gate u_gate_control (
    .clk_in      (clk),
    .enable      (active | load_request | !rst_n),
    .test_enable (scan_en),
    .clk_out     (control_clock)
  );

  // ==========================================================================
  // Fetch, two cycles before issue
  // ==========================================================================

  logic [CONTEXTS-1:0] busy;
  logic [4:0]          program_counter [CONTEXTS];
  logic [1:0]          context_slot    [CONTEXTS];
  logic [15:0]         context_id      [CONTEXTS];
  logic                context_last    [CONTEXTS];

  logic [CONTEXTS-1:0] fetch_context_next;
  logic [CONTEXTS-1:0] fetch_context_after;
  logic                busy_next_context;
  logic                issue_next;
  logic [4:0]          counter_after;
  logic [4:0]          counter_ahead;
  logic [1:0]          slot_next_context;
  logic [4:0]          program_index;

  always_comb begin
    fetch_context_next  = '0;
    fetch_context_after = '0;
    fetch_context_next[phase + 2'd2]  = 1'b1;
    fetch_context_after[phase + 2'd3] = 1'b1;
  end

  always_comb begin
    busy_next_context = 1'b0;
    counter_after     = '0;
    slot_next_context = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      busy_next_context |= fetch_context_next[c] & busy[c];
      counter_after     |= {5{fetch_context_after[c]}} & program_counter[c];
      slot_next_context |= {2{fetch_context_next[c]}} & context_slot[c];
    end
  end

  // The counter of the context fetched in the next cycle is picked a cycle
  // early, which keeps the phase input off the ROM path. It is stale only
  // after an idle cycle, and then a fetch is a load, which starts at 0.
  always_ff @(posedge control_clock) begin
    counter_ahead <= counter_after;
  end

  assign issue_next    = load_request | busy_next_context;
  assign program_index = load_request ? 5'd0 : counter_ahead;

  // Program ROM
  logic [4:0] rom_source_a;
  logic [1:0] rom_modifier_a;
  logic [4:0] rom_source_b;
  logic [1:0] rom_modifier_b;
  logic [4:0] rom_source_c;
  logic [1:0] rom_modifier_c;
  logic       rom_select;
  logic [3:0] rom_select_word;
  logic       rom_paired;

  icu_program u_program (
    .index              (program_index),
    .source_a           (rom_source_a),
    .modifier_a         (rom_modifier_a),
    .source_b           (rom_source_b),
    .modifier_b         (rom_modifier_b),
    .source_c           (rom_source_c),
    .modifier_c         (rom_modifier_c),
    .select             (rom_select),
    .select_word        (rom_select_word),
    .paired             (rom_paired),
    .destination_first  (),
    .destination_second ()
  );

  // Sources of operation 0, which alone reads the record bus
  logic [4:0] first_source_a;
  logic [4:0] first_source_b;
  logic [4:0] first_source_c;

  icu_program u_first_operation (
    .index              (5'd0),
    .source_a           (first_source_a),
    .modifier_a         (),
    .source_b           (first_source_b),
    .modifier_b         (),
    .source_c           (first_source_c),
    .modifier_c         (),
    .select             (),
    .select_word        (),
    .paired             (),
    .destination_first  (),
    .destination_second ()
  );

  // Sources are decoded one-hot here. Selects that no operation of the
  // program uses stay constant and drop out of the operand multiplexers.
  function automatic source_select_t decode_source(input logic [4:0] source, input logic [4:0] first_source, input logic load);
    source_select_t select;
    for (int k = 0; k < WORDS; k++) begin
      select.word[k] = !load & (source == 5'(k));
    end
    for (int k = 0; k < RECORD_WORDS; k++) begin
      select.record[k] = load & (first_source == 5'(k));
    end
    for (int k = 0; k < HEADER_TERMS; k++) begin
      select.term[k] = source == 5'(SOURCE_FIRST_TERM + k);
    end
    select.one         = source == 5'(SOURCE_ONE);
    select.half_width  = source == 5'(SOURCE_HALF_WIDTH);
    select.half_height = source == 5'(SOURCE_HALF_HEIGHT);
    select.one_margin  = source == 5'(SOURCE_ONE_MARGIN);
    return select;
  endfunction

  // Fetch registers
  logic                fetch_valid;
  logic [CONTEXTS-1:0] fetch_context;
  logic [CONTEXTS-1:0] read_context;
  logic [CONTEXTS-1:0] load_context;
  logic [CONTEXTS-1:0] result_select;
  logic [CONTEXTS-1:0] result_select_next;
  logic [4:0]          fetch_index;
  source_select_t      fetch_source_a;
  source_select_t      fetch_source_b;
  source_select_t      fetch_source_c;
  logic [WORDS-1:0]    fetch_alternate;
  logic [1:0]          fetch_modifier_a;
  logic [1:0]          fetch_modifier_b;
  logic [1:0]          fetch_modifier_c;
  logic                fetch_paired;

  // The read multiplexer also drives port A. The context whose results are
  // due is the one read in that cycle, and it has no operation to read then.
  // The slot register names the draw-table slot of the context read in the
  // next cycle, so the header terms arrive in the read cycle.
  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      read_context <= '0;
      load_context <= '0;
    end else begin
      fetch_valid  <= issue_next;
      if (issue_next | (|result_select_next))
        read_context <= (fetch_context_next & {CONTEXTS{busy_next_context & !load_request}}) | result_select_next;
      load_context <= fetch_context_next & {CONTEXTS{load_request}};
    end
  end

  // In a cycle with neither a read nor a result, the read context and the
  // fetch registers hold, so that the read multiplexer and the operand
  // selects stay still while a lane runs below its full rate. Clearing them
  // instead swung the 32-bit read path to zero and back between issues.
  logic fetch_clock;

  icu_clock_gate u_gate_fetch (
    .clk_in      (control_clock),
    .enable      (issue_next),
    .test_enable (scan_en),
    .clk_out     (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetch_context    <= fetch_context_next;
    term_slot        <= load_request ? load_slot : slot_next_context;
    fetch_index      <= program_index;
    fetch_source_a   <= decode_source(rom_source_a, first_source_a, load_request);
    fetch_source_b   <= decode_source(rom_source_b, first_source_b, load_request);
    fetch_source_c   <= decode_source(rom_source_c, first_source_c, load_request);
    fetch_modifier_a <= rom_modifier_a;
    fetch_modifier_b <= rom_modifier_b;
    fetch_modifier_c <= rom_modifier_c;
    fetch_paired     <= rom_paired;
    for (int k = 0; k < WORDS; k++) begin
      fetch_alternate[k] <= rom_select & (rom_select_word == 4'(k));
    end
  end

  // Instance fields, held until the context takes them
  logic        load_clock;
  logic [1:0]  load_slot_held;
  logic [15:0] load_id_held;
  logic        load_last_held;

  icu_clock_gate u_gate_load (
    .clk_in      (clk),
    .enable      (load_request),
    .test_enable (scan_en),
    .clk_out     (load_clock)
  );

  always_ff @(posedge load_clock) begin
    load_slot_held <= load_slot;
    load_id_held   <= load_id;
    load_last_held <= load_last;
  end

  // ==========================================================================
  // Operand read, the cycle before issue
  // ==========================================================================

  logic [31:0] read_words [WORDS];

  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      read_words[k] = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        read_words[k] |= {32{read_context[c]}} & context_words[c][k];
      end
    end
  end

  function automatic logic [31:0] source_value(
    input source_select_t             select,
    input logic [31:0]                words [WORDS],
    input logic [383:0]               record,
    input logic [HEADER_TERMS*32-1:0] header_terms
  );
    logic [31:0] value;
    value = '0;
    for (int k = 0; k < WORDS; k++) begin
      value |= {32{select.word[k]}} & words[k];
    end
    for (int k = 0; k < RECORD_WORDS; k++) begin
      value |= {32{select.record[k]}} & record[32*k +: 32];
    end
    for (int k = 0; k < HEADER_TERMS; k++) begin
      value |= {32{select.term[k]}} & header_terms[32*k +: 32];
    end
    value |= {32{select.one}} & 32'h3F80_0000;
    value |= {32{select.half_width}} & 32'h41C0_0000;
    value |= {32{select.half_height}} & 32'h4180_0000;
    value |= {32{select.one_margin}} & 32'h3F80_0800;
    return value;
  endfunction

  logic [31:0] read_a;
  logic [31:0] read_b;
  logic [31:0] read_c;
  logic [31:0] read_alternate;
  logic        word_a_negative;
  logic        take_alternate;

  assign read_a = source_value(fetch_source_a, read_words, record_bus, terms);
  assign read_b = source_value(fetch_source_b, read_words, record_bus, terms);
  assign read_c = source_value(fetch_source_c, read_words, record_bus, terms);

  always_comb begin
    read_alternate  = '0;
    word_a_negative = 1'b0;
    for (int k = 0; k < WORDS; k++) begin
      read_alternate  |= {32{fetch_alternate[k]}} & read_words[k];
      word_a_negative |= fetch_source_a.word[k] & read_words[k][31];
    end
  end

  // Sign select. It looks at operand a only as a context word, which keeps
  // the record bus and the header terms off this path, and the program
  // selects only on words. A NaN operand a makes the result a NaN whatever
  // b is, so the seed of a NaN need not be told apart.
  assign take_alternate = (|fetch_alternate) & (fetch_modifier_a != ABSOLUTE) & (word_a_negative ^ (fetch_modifier_a == NEGATE));

  // Operand registers
  logic        operand_clock;
  logic [31:0] s1_raw_a;
  logic [31:0] s1_raw_b;
  logic [31:0] s1_raw_c;
  logic [1:0]  s1_modifier_a;
  logic [1:0]  s1_modifier_b;
  logic [1:0]  s1_modifier_c;
  logic        s1_paired;
  logic [4:0]  s1_index;

  icu_clock_gate u_gate_operand (
    .clk_in      (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .clk_out     (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    s1_raw_a      <= read_a;
    s1_raw_b      <= take_alternate ? read_alternate : read_b;
    s1_raw_c      <= read_c;
    s1_modifier_a <= fetch_modifier_a;
    s1_modifier_b <= fetch_modifier_b;
    s1_modifier_c <= fetch_modifier_c;
    s1_paired     <= fetch_paired;
    s1_index      <= fetch_index;
  end

  // ==========================================================================
  // Context state
  // ==========================================================================

  logic                s1_valid;
  logic [CONTEXTS-1:0] s1_context;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context_state
    logic        counter_clock;
    logic        instance_clock;
    logic [4:0]  counter;
    logic [1:0]  slot;
    logic [15:0] id;
    logic        last;

    icu_clock_gate u_gate_counter (
      .clk_in      (clk),
      .enable      (fetch_valid & fetch_context[c]),
      .test_enable (scan_en),
      .clk_out     (counter_clock)
    );

    icu_clock_gate u_gate_instance (
      .clk_in      (clk),
      .enable      (load_context[c]),
      .test_enable (scan_en),
      .clk_out     (instance_clock)
    );

    always_ff @(posedge counter_clock) begin
      counter <= fetch_index + 5'd1;
    end

    always_ff @(posedge instance_clock) begin
      slot <= load_slot_held;
      id   <= load_id_held;
      last <= load_last_held;
    end

    assign program_counter[c] = counter;
    assign context_slot[c]    = slot;
    assign context_id[c]      = id;
    assign context_last[c]    = last;
  end

  // Busy from the record load to the issue of the last operation
  always_ff @(posedge control_clock) begin
    if (!rst_n)
      busy <= '0;
    else
      busy <= (busy | load_context) & ~(s1_context & {CONTEXTS{s1_valid & (s1_index == 5'(LAST_INDEX))}});
  end

  assign context_busy = busy;

  // ==========================================================================
  // S1  Flush and modifiers
  // ==========================================================================

  logic [31:0] flushed_a;
  logic [31:0] flushed_b;
  logic [31:0] flushed_c;
  logic [31:0] seed_a;
  logic [31:0] seed_b;
  logic [31:0] seed_c;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;

  function automatic logic [31:0] flush(input logic [31:0] value);
    return (value[30:23] == 8'd0) ? {value[31], 31'd0} : value;
  endfunction

  function automatic logic [31:0] modify(input logic [31:0] value, input logic [31:0] seed, input logic [1:0] modifier);
    logic [31:0] result;
    case (modifier)
      NEGATE:   result = {!value[31], value[30:0]};
      ABSOLUTE: result = {1'b0, value[30:0]};
      SEED:     result = seed;
      default:  result = value;
    endcase
    return result;
  endfunction

  assign flushed_a = flush(s1_raw_a);
  assign flushed_b = flush(s1_raw_b);
  assign flushed_c = flush(s1_raw_c);

  icu_seed u_seed_a (
    .operand (flushed_a),
    .seed    (seed_a)
  );

  icu_seed u_seed_b (
    .operand (flushed_b),
    .seed    (seed_b)
  );

  icu_seed u_seed_c (
    .operand (flushed_c),
    .seed    (seed_c)
  );

  assign operand_a = modify(flushed_a, seed_a, s1_modifier_a);
  assign operand_b = modify(flushed_b, seed_b, s1_modifier_b);
  assign operand_c = modify(flushed_c, seed_c, s1_modifier_c);

  // ==========================================================================
  // S2 to S5  Arithmetic
  // ==========================================================================

  logic                s2_valid;
  logic                s3_valid;
  logic                s4_valid;
  logic [CONTEXTS-1:0] s2_context;
  logic [CONTEXTS-1:0] s3_context;
  logic [CONTEXTS-1:0] s4_context;
  logic [31:0]         first_result;
  logic [31:0]         second_result;

  icu_fma u_fma (
    .clk           (clk),
    .scan_en       (scan_en),
    .stage_valid   ({s4_valid, s3_valid, s2_valid, s1_valid}),
    .paired        (s1_paired),
    .operand_a     (operand_a),
    .operand_b     (operand_b),
    .operand_c     (operand_c),
    .first_result  (first_result),
    .second_result (second_result)
  );

  // Operation index alongside the arithmetic
  logic       s2_clock;
  logic       s3_clock;
  logic       s4_clock;
  logic [4:0] s2_index;
  logic [4:0] s3_index;
  logic [4:0] s4_index;

  icu_clock_gate u_gate_s2 (
    .clk_in      (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .clk_out     (s2_clock)
  );

  icu_clock_gate u_gate_s3 (
    .clk_in      (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .clk_out     (s3_clock)
  );

  icu_clock_gate u_gate_s4 (
    .clk_in      (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .clk_out     (s4_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_index <= s1_index;
  end

  always_ff @(posedge s3_clock) begin
    s3_index <= s2_index;
  end

  always_ff @(posedge s4_clock) begin
    s4_index <= s3_index;
  end

  // Stage valids and contexts
  logic [CONTEXTS-1:0] write_context;
  logic [CONTEXTS-1:0] depth_select;
  logic                s5_last;

  assign result_select_next = s3_context & {CONTEXTS{s3_valid & (s3_index == 5'(LAST_INDEX))}};

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      s1_valid      <= 1'b0;
      s2_valid      <= 1'b0;
      s3_valid      <= 1'b0;
      s4_valid      <= 1'b0;
      result_select <= '0;
      write_context <= '0;
      depth_select  <= '0;
    end else begin
      s1_valid      <= fetch_valid;
      s2_valid      <= s1_valid;
      s3_valid      <= s2_valid;
      s4_valid      <= s3_valid;
      result_select <= result_select_next;
      write_context <= s4_context & {CONTEXTS{s4_valid}};
      depth_select  <= write_context & {CONTEXTS{s5_last}};
    end
  end

  always_ff @(posedge control_clock) begin
    s1_context <= fetch_context;
    s2_context <= s1_context;
    s3_context <= s2_context;
    s4_context <= s3_context;
  end

  // Set while any control register above or the busy flags will be set
  always_ff @(posedge control_clock) begin
    if (!rst_n)
      active <= 1'b0;
    else
      active <= issue_next | fetch_valid | s1_valid | s2_valid | s3_valid | s4_valid | (|write_context) | (|busy) | (|load_context);
  end

  // Write controls, looked up again by index a stage early so that every
  // word enable and data select below comes straight from a register
  logic             s5_clock;
  logic [3:0]       write_destination_first;
  logic [3:0]       write_destination_second;
  logic             write_paired;
  logic [WORDS-1:0] write_mask;
  logic [WORDS-1:0] write_second;

  icu_program u_write_program (
    .index              (s4_index),
    .source_a           (),
    .modifier_a         (),
    .source_b           (),
    .modifier_b         (),
    .source_c           (),
    .modifier_c         (),
    .select             (),
    .select_word        (),
    .paired             (write_paired),
    .destination_first  (write_destination_first),
    .destination_second (write_destination_second)
  );

  icu_clock_gate u_gate_s5 (
    .clk_in      (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .clk_out     (s5_clock)
  );

  always_ff @(posedge s5_clock) begin
    for (int k = 0; k < WORDS; k++) begin
      write_mask[k]   <= (write_destination_first == 4'(k)) | (write_paired & (write_destination_second == 4'(k)));
      write_second[k] <= write_paired & (write_destination_second == 4'(k));
    end
    s5_last <= s4_index == 5'(LAST_INDEX);
  end

  // ==========================================================================
  // Context words
  // ==========================================================================

  logic [31:0] result_word [WORDS];

  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      result_word[k] = write_second[k] ? second_result : first_result;
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    for (genvar k = 0; k < WORDS; k++) begin : g_word
      logic        word_enable;
      logic [31:0] word_data;
      logic        word_clock;
      logic [31:0] word_value;

      if (k < RECORD_WORDS) begin : g_record
        assign word_enable = (write_context[c] & write_mask[k]) | load_context[c];
        assign word_data   = load_context[c] ? record_bus[32*k +: 32] : result_word[k];
      end else begin : g_temporary
        assign word_enable = write_context[c] & write_mask[k];
        assign word_data   = result_word[k];
      end

      icu_clock_gate u_gate_word (
        .clk_in      (clk),
        .enable      (word_enable),
        .test_enable (scan_en),
        .clk_out     (word_clock)
      );

      always_ff @(posedge word_clock) begin
        word_value <= word_data;
      end

      assign context_words[c][k] = word_value;
    end
  end

  // ==========================================================================
  // Result ports
  // ==========================================================================

  // Port A is read while the last operation is in S4, port B once it has
  // written w15; both are zero when no result is due. Port A also carries
  // the exponent of qn (w10) for the Hi-Z test.
  assign result_valid       = |result_select;
  assign result_values      = {192{result_valid}} & {read_words[12], read_words[6], read_words[3], read_words[2], read_words[9], read_words[8]};
  assign result_qn_exponent = {8{result_valid}} & read_words[10][30:23];
  assign depth_valid   = |depth_select;

  always_comb begin
    result_slot = '0;
    result_id   = '0;
    result_last = 1'b0;
    depth       = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      result_slot |= {2{result_select[c]}} & context_slot[c];
      result_id   |= {16{result_select[c]}} & context_id[c];
      result_last |= result_select[c] & context_last[c];
      depth       |= {32{depth_select[c]}} & context_words[c][15];
    end
  end

endmodule
