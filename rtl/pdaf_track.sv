// Track unit

module pdaf_track
  import pdaf_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,

  input  logic [NUM_CORR-1:0]                    pass_valid,
  output logic [NUM_CORR-1:0]                    pass_ready,
  input  logic [NUM_CORR-1:0][4:0]               pass_seq,
  input  logic [NUM_CORR-1:0][1:0]               pass_index,
  input  logic [NUM_CORR-1:0]                    pass_last,
  input  logic [NUM_CORR-1:0][7:0][SUM_BITS-1:0] pass_sums,

  input  logic                                   meta_valid,
  input  logic [4:0]                             meta_seq,
  input  logic [2:0]                             meta_subject,
  input  logic                                   meta_init,
  input  logic signed [7:0]                      meta_sbase,
  input  logic                                   meta_rejected,

  input  logic                                   evict_valid,
  input  logic [4:0]                             evict_seq,

  output logic                                   retire,

  input  params_t                                params,
  input  logic                                   params_load,
  output logic                                   params_busy,

  output logic                                   res_valid_raw,
  input  logic                                   res_ready,
  output logic [63:0]                            res_data,

  output logic                                   idle
);

  localparam int CURVE_SLOTS = 4;

  // Curve minimum per correlator
  logic curve_slot_free;
  logic curve_valid;
  logic [4:0] curve_seq;
  logic [4:0] curve_position;
  logic [SUM_BITS-1:0] curve_below;
  logic [SUM_BITS-1:0] curve_minimum;
  logic [SUM_BITS-1:0] curve_above;
  logic curve_edge;

  pdaf_track_curve #(
    .CURVE_SLOTS (CURVE_SLOTS)
  ) u_curve (
    .clk             (clk),
    .rst             (rst),
    .pass_valid      (pass_valid),
    .pass_ready      (pass_ready),
    .pass_seq        (pass_seq),
    .pass_index      (pass_index),
    .pass_last       (pass_last),
    .pass_sums       (pass_sums),
    .curve_slot_free (curve_slot_free),
    .curve_valid     (curve_valid),
    .curve_seq       (curve_seq),
    .curve_position  (curve_position),
    .curve_below     (curve_below),
    .curve_minimum   (curve_minimum),
    .curve_above     (curve_above),
    .curve_edge      (curve_edge)
  );

  // Line fit
  logic fit_valid;
  logic [4:0] fit_seq;
  logic [4:0] fit_position;
  logic signed [8:0] fit_fraction;
  logic fit_edge;
  logic fit_flat;

  pdaf_track_fit #(
    .CURVE_SLOTS (CURVE_SLOTS)
  ) u_fit (
    .clk             (clk),
    .rst             (rst),
    .curve_valid     (curve_valid),
    .curve_seq       (curve_seq),
    .curve_position  (curve_position),
    .curve_below     (curve_below),
    .curve_minimum   (curve_minimum),
    .curve_above     (curve_above),
    .curve_edge      (curve_edge),
    .curve_slot_free (curve_slot_free),
    .fit_valid       (fit_valid),
    .fit_seq         (fit_seq),
    .fit_position    (fit_position),
    .fit_fraction    (fit_fraction),
    .fit_edge        (fit_edge),
    .fit_flat        (fit_flat)
  );

  // Reorder buffer
  logic retire_now;
  logic head_valid;
  logic [4:0] head_seq;
  logic [2:0] head_subject;
  logic head_init;
  logic head_rejected;
  logic head_evicted;
  logic signed [15:0] head_shift;
  logic head_edge;
  logic head_flat;
  logic reorder_empty;

  pdaf_track_reorder u_reorder (
    .clk           (clk),
    .rst           (rst),
    .meta_valid    (meta_valid),
    .meta_seq      (meta_seq),
    .meta_subject  (meta_subject),
    .meta_init     (meta_init),
    .meta_sbase    (meta_sbase),
    .meta_rejected (meta_rejected),
    .evict_valid   (evict_valid),
    .evict_seq     (evict_seq),
    .fit_valid     (fit_valid),
    .fit_seq       (fit_seq),
    .fit_position  (fit_position),
    .fit_fraction  (fit_fraction),
    .fit_edge      (fit_edge),
    .fit_flat      (fit_flat),
    .retire        (retire_now),
    .head_valid    (head_valid),
    .head_seq      (head_seq),
    .head_subject  (head_subject),
    .head_init     (head_init),
    .head_rejected (head_rejected),
    .head_evicted  (head_evicted),
    .head_shift    (head_shift),
    .head_edge     (head_edge),
    .head_flat     (head_flat),
    .empty         (reorder_empty)
  );

  // Retire one window at a time
  // Only one result is in flight, which keeps results in sequence order through the filter pipeline.
  logic filter_ready;
  logic filter_busy;
  logic result_valid;
  logic [63:0] result_data;
  logic result_taken;

  assign retire_now = head_valid && !filter_busy && (head_rejected || head_evicted || filter_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      retire <= 1'b0;
    end else begin
      retire <= retire_now;
    end
  end

  // Two-state filter
  pdaf_track_filter u_filter (
    .clk              (clk),
    .rst              (rst),
    .params           (params),
    .params_load      (params_load),
    .params_busy      (params_busy),
    .ready            (filter_ready),
    .measure_valid    (retire_now),
    .measure_seq      (head_seq),
    .measure_subject  (head_subject),
    .measure_init     (head_init),
    .measure_rejected (head_rejected),
    .measure_evicted  (head_evicted),
    .measure_shift    (head_shift),
    .measure_edge     (head_edge),
    .measure_flat     (head_flat),
    .busy             (filter_busy),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_taken     (result_taken)
  );

  // Result register
  assign result_taken = result_valid && (!res_valid_raw || res_ready);

  // The port register clears as the reset asserts, so that res_valid drops
  // without a clock edge and leaves the block from this one register.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      res_valid_raw <= 1'b0;
    end else if (result_taken) begin
      res_valid_raw <= 1'b1;
    end else if (res_ready) begin
      res_valid_raw <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_taken) begin
      res_data <= result_data;
    end
  end

  assign idle = reorder_empty && !filter_busy;

endmodule
