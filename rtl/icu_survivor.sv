// ----------------------------------------------------------------------------
// icu_survivor.sv  Survivor back end: retire to east port
// ----------------------------------------------------------------------------

module icu_survivor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        verdict_valid,
  input  logic        verdict_visible,
  input  logic [1:0]  verdict_slot,
  input  logic [15:0] verdict_id,
  input  logic        verdict_last,

  input  logic        head_valid,
  input  logic [1:0]  head_slot,
  input  logic [7:0]  head_tag,
  input  logic [16:0] head_count,
  input  logic        head_bypass,
  output logic        retire_free,

  input  logic        eod_reserve,
  output logic        eod_ok,
  input  logic        credit_take,
  output logic        credit_ok,

  output logic        surv_valid,
  input  logic        surv_ready,
  output logic [31:0] surv_data,

  output logic [2:0]  count_bypass_id,
  output logic        count_survivor,
  output logic        count_stall
);

  // Retire to compactor
  logic        group_valid;
  logic [13:0] group_base;
  logic [7:0]  group_lanes;
  logic [2:0]  group_count;

  // Retire to end-of-draw queue
  logic        open_valid;
  logic [2:0]  open_index;
  logic [7:0]  open_tag;
  logic        close_valid;
  logic [2:0]  close_index;
  logic [16:0] close_count;

  // Credits
  logic [2:0]  reserve_ids;
  logic        return_culled;

  // Compactor to buffer and replay
  logic [11:0] write_pointer;
  logic [9:0]  commit_word;
  logic [63:0] staging_even;
  logic [63:0] staging_odd;
  logic        write_valid;
  logic [8:0]  write_word;

  // Replay to buffer
  logic        read_request;
  logic [8:0]  read_word;
  logic        read_grant;
  logic        read_valid;
  logic [63:0] read_data;

  // End-of-draw queue to replay
  logic        head_open;
  logic        head_closed;
  logic [7:0]  eod_tag;
  logic [16:0] eod_count;
  logic        release_head;

  icu_retire u_retire (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .verdict_valid   (verdict_valid),
    .verdict_visible (verdict_visible),
    .verdict_slot    (verdict_slot),
    .verdict_id      (verdict_id),
    .verdict_last    (verdict_last),
    .head_valid      (head_valid),
    .head_slot       (head_slot),
    .head_tag        (head_tag),
    .head_count      (head_count),
    .head_bypass     (head_bypass),
    .retire_free     (retire_free),
    .credit_room     (credit_ok),
    .reserve_ids     (reserve_ids),
    .return_culled   (return_culled),
    .group_valid     (group_valid),
    .group_base      (group_base),
    .group_lanes     (group_lanes),
    .group_count     (group_count),
    .open_valid      (open_valid),
    .open_index      (open_index),
    .open_tag        (open_tag),
    .close_valid     (close_valid),
    .close_index     (close_index),
    .close_count     (close_count),
    .count_bypass_id (count_bypass_id)
  );

  icu_credit u_credit (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .credit_take   (credit_take),
    .reserve_ids   (reserve_ids),
    .return_culled (return_culled),
    .return_sent   (count_survivor),
    .credit_room   (credit_ok)
  );

  icu_compactor u_compactor (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .group_valid   (group_valid),
    .group_base    (group_base),
    .group_lanes   (group_lanes),
    .group_count   (group_count),
    .write_pointer (write_pointer),
    .commit_word   (commit_word),
    .staging_even  (staging_even),
    .staging_odd   (staging_odd),
    .write_valid   (write_valid),
    .write_word    (write_word)
  );

  icu_survivor_buffer u_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_valid     (write_valid),
    .write_word      (write_word),
    .write_even_data (staging_even),
    .write_odd_data  (staging_odd),
    .read_request    (read_request),
    .read_word       (read_word),
    .read_grant      (read_grant),
    .read_valid      (read_valid),
    .read_data       (read_data)
  );

  icu_eod_queue u_eod_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .eod_reserve  (eod_reserve),
    .eod_ok       (eod_ok),
    .open_valid   (open_valid),
    .open_index   (open_index),
    .open_tag     (open_tag),
    .close_valid  (close_valid),
    .close_index  (close_index),
    .close_count  (close_count),
    .release_head (release_head),
    .head_open    (head_open),
    .head_closed  (head_closed),
    .head_tag     (eod_tag),
    .head_count   (eod_count)
  );

  icu_replay u_replay (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_pointer  (write_pointer),
    .commit_word    (commit_word),
    .staging_even   (staging_even),
    .staging_odd    (staging_odd),
    .read_request   (read_request),
    .read_word      (read_word),
    .read_grant     (read_grant),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .head_open      (head_open),
    .head_closed    (head_closed),
    .head_tag       (eod_tag),
    .head_count     (eod_count),
    .release_head   (release_head),
    .surv_valid     (surv_valid),
    .surv_ready     (surv_ready),
    .surv_data      (surv_data),
    .count_survivor (count_survivor),
    .count_stall    (count_stall)
  );

endmodule
