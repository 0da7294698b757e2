// Track subject filter

module pdaf_track_filter
  import pdaf_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  params_t            params,
  input  logic               params_load,
  output logic               params_busy,

  output logic               ready,
  input  logic               measure_valid,
  input  logic [4:0]         measure_seq,
  input  logic [2:0]         measure_subject,
  input  logic               measure_init,
  input  logic               measure_rejected,
  input  logic               measure_evicted,
  input  logic signed [15:0] measure_shift,
  input  logic               measure_edge,
  input  logic               measure_flat,

  output logic               busy,
  output logic               result_valid,
  output logic [63:0]        result_data,
  input  logic               result_taken
);

  localparam int NUM_SUBJECTS = 8;
  localparam int WIDE_BITS = STATE_BITS + 4;
  localparam logic signed [STATE_BITS-1:0] STATE_MAX = {1'b0, {(STATE_BITS - 1){1'b1}}};
  localparam logic signed [STATE_BITS-1:0] STATE_MIN = {1'b1, {(STATE_BITS - 1){1'b0}}};

  typedef logic signed [STATE_BITS-1:0] state_t;
  typedef logic signed [WIDE_BITS-1:0] wide_t;

  function automatic state_t clamp(input wide_t value);
    if (value > wide_t'(STATE_MAX)) begin
      return STATE_MAX;
    end
    if (value < wide_t'(STATE_MIN)) begin
      return STATE_MIN;
    end
    return value[STATE_BITS-1:0];
  endfunction

  function automatic logic clamps(input wide_t value);
    return (value > wide_t'(STATE_MAX)) || (value < wide_t'(STATE_MIN));
  endfunction

  // Subject state
  state_t defocus [NUM_SUBJECTS];
  state_t velocity [NUM_SUBJECTS];
  state_t covariance00 [NUM_SUBJECTS];
  state_t covariance01 [NUM_SUBJECTS];
  state_t covariance11 [NUM_SUBJECTS];

  // Precomputed gains and covariance after the next update
  state_t gain0 [NUM_SUBJECTS];
  state_t gain1 [NUM_SUBJECTS];
  state_t next00 [NUM_SUBJECTS];
  state_t next01 [NUM_SUBJECTS];
  state_t next11 [NUM_SUBJECTS];
  logic gain_saturated [NUM_SUBJECTS];
  logic [NUM_SUBJECTS-1:0] stale;

  // Decode the retiring window
  logic updating;
  logic initializing;
  state_t measurement;

  always_comb begin
    initializing = measure_valid && !measure_rejected && !measure_evicted && measure_init;
    updating = measure_valid && !measure_rejected && !measure_evicted && !measure_init;
    measurement = state_t'(measure_shift) <<< (FRACTION_BITS - 8);
  end

  // Engine control
  // A run predicts in its start cycle and writes the subject's gains 15 cycles later, so the next run can start 16 cycles after it.
  logic engine_busy;
  logic [3:0] engine_step;
  logic [2:0] engine_subject;
  logic engine_start;
  logic refresh_start;
  logic [2:0] refresh_subject;
  logic engine_step_is [16];

  always_comb begin
    refresh_subject = '0;
    for (int s = NUM_SUBJECTS - 1; s >= 0; s--) begin
      if (stale[s]) begin
        refresh_subject = 3'(s);
      end
    end
    refresh_start = !engine_busy && (|stale) && !updating && !initializing;
    engine_start = updating || initializing || refresh_start;
    for (int k = 0; k < 16; k++) begin
      engine_step_is[k] = engine_busy && (engine_step == 4'(k));
    end
  end

  assign ready = !engine_busy && !(|stale);
  assign params_busy = engine_busy || (|stale);

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_busy <= 1'b0;
      engine_step <= '0;
      stale <= '1;
    end else begin
      if (engine_start) begin
        engine_busy <= 1'b1;
        engine_step <= 4'd1;
      end else if (engine_busy) begin
        engine_step <= engine_step + 1'b1;
        if (engine_step == 4'd15) begin
          engine_busy <= 1'b0;
        end
      end
      if (params_load) begin
        stale <= '1;
      end else if (refresh_start) begin
        stale[refresh_subject] <= 1'b0;
      end
    end
  end

  // Predict covariance from the selected subject
  state_t source00;
  state_t source01;
  state_t source11;
  wide_t sum00;
  wide_t sum01;
  wide_t sum11;
  state_t predicted00;
  state_t predicted01;
  state_t predicted11;
  logic engine_saturated;

  always_comb begin
    if (updating) begin
      source00 = next00[measure_subject];
      source01 = next01[measure_subject];
      source11 = next11[measure_subject];
    end else if (initializing) begin
      source00 = params.p0_d;
      source01 = '0;
      source11 = params.p0_v;
    end else begin
      source00 = covariance00[refresh_subject];
      source01 = covariance01[refresh_subject];
      source11 = covariance11[refresh_subject];
    end
    sum00 = wide_t'(source00) + (wide_t'(source01) <<< 1) + wide_t'(source11) + wide_t'($signed(params.q_d));
    sum01 = wide_t'(source01) + wide_t'(source11);
    sum11 = wide_t'(source11) + wide_t'($signed(params.q_v));
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      engine_subject <= (updating || initializing) ? measure_subject : refresh_subject;
      predicted00 <= clamp(sum00);
      predicted01 <= clamp(sum01);
      predicted11 <= clamp(sum11);
    end
  end

  // Innovation variance
  state_t product [2];
  logic product_saturated [2];
  wide_t update00;
  wide_t update01;
  wide_t update11;
  state_t first_quotient;
  state_t second_quotient;
  logic first_saturated;
  logic second_saturated;
  wide_t variance_sum;
  state_t variance;
  logic variance_invalid;

  assign variance_sum = wide_t'(predicted00) + wide_t'($signed(params.r));

  always_ff @(posedge clk) begin
    if (engine_start) begin
      engine_saturated <= clamps(sum00) || clamps(sum01) || clamps(sum11);
    end else if (engine_step_is[1]) begin
      engine_saturated <= engine_saturated || clamps(variance_sum) || (clamp(variance_sum) <= 0);
    end else if (engine_step_is[11]) begin
      engine_saturated <= engine_saturated || (!variance_invalid && (first_saturated || second_saturated));
    end else if (engine_step_is[14]) begin
      engine_saturated <= engine_saturated || product_saturated[0] || product_saturated[1]
                          || clamps(update00) || clamps(update01);
    end
  end

  always_ff @(posedge clk) begin
    if (engine_step_is[1]) begin
      variance <= clamp(variance_sum);
      variance_invalid <= clamp(variance_sum) <= 0;
    end
  end

  // Divide for both gains
  pdaf_track_divider u_divider (
    .clk              (clk),
    .start            (engine_step_is[2]),
    .divisor          (variance),
    .first_dividend   (predicted00),
    .second_dividend  (predicted01),
    .first_quotient   (first_quotient),
    .second_quotient  (second_quotient),
    .first_saturated  (first_saturated),
    .second_saturated (second_saturated)
  );

  // A variance at or below zero gives zero gains and the saturated flag.
  state_t engine_gain0;
  state_t engine_gain1;

  always_ff @(posedge clk) begin
    if (engine_step_is[11]) begin
      engine_gain0 <= variance_invalid ? '0 : first_quotient;
      engine_gain1 <= variance_invalid ? '0 : second_quotient;
    end
  end

  // Measurement pipeline stages
  logic [4:1] stage_valid;
  logic [4:0] held_seq;
  logic [2:0] held_subject;
  logic held_update;
  logic held_init;
  logic held_rejected;
  logic held_evicted;
  logic held_edge;
  logic held_flat;
  state_t held_measurement;
  state_t held_predicted;
  state_t held_velocity;
  state_t held_gain0;
  state_t held_gain1;
  logic held_saturated;
  wide_t predicted_sum;
  wide_t innovation_sum;

  assign predicted_sum = wide_t'(defocus[measure_subject]) + wide_t'(velocity[measure_subject]);
  assign innovation_sum = wide_t'(held_measurement) - wide_t'(held_predicted);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], measure_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (measure_valid) begin
      held_seq <= measure_seq;
      held_subject <= measure_subject;
      held_update <= updating;
      held_init <= initializing;
      held_rejected <= measure_rejected;
      held_evicted <= measure_evicted && !measure_rejected;
      held_edge <= measure_edge;
      held_flat <= measure_flat;
      held_measurement <= measurement;
      held_predicted <= clamp(predicted_sum);
      held_velocity <= velocity[measure_subject];
      held_gain0 <= gain0[measure_subject];
      held_gain1 <= gain1[measure_subject];
      held_saturated <= gain_saturated[measure_subject] || clamps(predicted_sum);
    end else if (stage_valid[1]) begin
      held_saturated <= held_saturated || clamps(innovation_sum);
    end
  end

  // Shared multipliers
  // Operands are registered so that each multiplier starts from flops. The engine loads them at steps 11 and 12,
  // and a measurement one cycle after it retires. Both start only when the engine is idle, so the loads never meet.
  state_t multiplicand [2];
  state_t multiplier [2];

  always_ff @(posedge clk) begin
    if (engine_step_is[11]) begin
      multiplicand[0] <= variance_invalid ? '0 : first_quotient;
      multiplier[0] <= predicted00;
      multiplicand[1] <= variance_invalid ? '0 : first_quotient;
      multiplier[1] <= predicted01;
    end else if (engine_step_is[12]) begin
      multiplicand[0] <= engine_gain1;
      multiplier[0] <= predicted01;
    end else if (stage_valid[1]) begin
      multiplicand[0] <= held_gain0;
      multiplier[0] <= clamp(innovation_sum);
      multiplicand[1] <= held_gain1;
      multiplier[1] <= clamp(innovation_sum);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_multiplier
    pdaf_track_multiplier u_multiplier (
      .clk          (clk),
      .multiplicand (multiplicand[i]),
      .multiplier   (multiplier[i]),
      .product      (product[i]),
      .saturated    (product_saturated[i])
    );
  end

  // Update covariance after the gains

  always_comb begin
    update00 = wide_t'(predicted00) - wide_t'(product[0]);
    update01 = wide_t'(predicted01) - wide_t'(product[1]);
    update11 = wide_t'(predicted11) - wide_t'(product[0]);
  end

  // Update state after the measurement
  wide_t defocus_sum;
  wide_t velocity_sum;
  state_t new_defocus;
  state_t new_velocity;
  logic measurement_saturated;

  always_comb begin
    defocus_sum = wide_t'(held_predicted) + wide_t'(product[0]);
    velocity_sum = wide_t'(held_velocity) + wide_t'(product[1]);
    new_defocus = clamp(defocus_sum);
    new_velocity = clamp(velocity_sum);
    measurement_saturated = held_saturated || product_saturated[0] || product_saturated[1]
                            || clamps(defocus_sum) || clamps(velocity_sum);
  end

  // Write subject storage
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < NUM_SUBJECTS; s++) begin
        defocus[s] <= '0;
        velocity[s] <= '0;
        covariance00[s] <= DEFAULT_P0_D;
        covariance01[s] <= '0;
        covariance11[s] <= DEFAULT_P0_V;
      end
    end else begin
      if (updating) begin
        covariance00[measure_subject] <= next00[measure_subject];
        covariance01[measure_subject] <= next01[measure_subject];
        covariance11[measure_subject] <= next11[measure_subject];
      end
      if (initializing) begin
        defocus[measure_subject] <= measurement;
        velocity[measure_subject] <= '0;
        covariance00[measure_subject] <= params.p0_d;
        covariance01[measure_subject] <= '0;
        covariance11[measure_subject] <= params.p0_v;
      end
      if (stage_valid[4] && held_update) begin
        defocus[held_subject] <= new_defocus;
        velocity[held_subject] <= new_velocity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_step_is[14]) begin
      next00[engine_subject] <= clamp(update00);
      next01[engine_subject] <= clamp(update01);
    end
    if (engine_step_is[15]) begin
      gain0[engine_subject] <= engine_gain0;
      gain1[engine_subject] <= engine_gain1;
      next11[engine_subject] <= clamp(update11);
      gain_saturated[engine_subject] <= engine_saturated || product_saturated[0] || clamps(update11);
    end
  end

  // Result word
  logic [7:0] flags;
  state_t result_defocus;
  state_t result_velocity;

  always_comb begin
    flags = '0;
    flags[FLAG_EDGE] = (held_update || held_init) && held_edge;
    flags[FLAG_FLAT] = (held_update || held_init) && held_flat;
    flags[FLAG_REJECTED] = held_rejected;
    flags[FLAG_EVICTED] = held_evicted;
    flags[FLAG_SATURATED] = held_update && measurement_saturated;
    flags[FLAG_INIT] = held_init;
    if (held_update) begin
      result_defocus = new_defocus;
      result_velocity = new_velocity;
    end else if (held_init) begin
      result_defocus = held_measurement;
      result_velocity = '0;
    end else begin
      result_defocus = '0;
      result_velocity = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else if (stage_valid[4]) begin
      result_valid <= 1'b1;
    end else if (result_taken) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      result_data <= {flags, held_seq, held_subject, result_velocity, result_defocus};
    end
  end

  assign busy = (|stage_valid) || result_valid;

endmodule
