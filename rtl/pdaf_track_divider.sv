// Track gain divider

module pdaf_track_divider
  import pdaf_pkg::*;
(
  input  logic                         clk,
  input  logic                         start,
  input  logic signed [STATE_BITS-1:0] divisor,
  input  logic signed [STATE_BITS-1:0] first_dividend,
  input  logic signed [STATE_BITS-1:0] second_dividend,
  output logic signed [STATE_BITS-1:0] first_quotient,
  output logic signed [STATE_BITS-1:0] second_quotient,
  output logic                         first_saturated,
  output logic                         second_saturated
);

  localparam int DIGIT_BITS = 3;
  localparam int DIGITS = STATE_BITS / DIGIT_BITS;
  localparam int REMAINDER_BITS = STATE_BITS - 1;
  localparam int PARTIAL_BITS = REMAINDER_BITS + DIGIT_BITS;
  localparam int HEAD_BITS = STATE_BITS - FRACTION_BITS;
  localparam logic [STATE_BITS:0] POSITIVE_LIMIT = (STATE_BITS + 1)'(1) << (STATE_BITS - 1);

  // Divisor multiples
  logic [PARTIAL_BITS-1:0] multiple [1:7];
  logic [REMAINDER_BITS-1:0] divisor_held;

  // Dividend state
  logic [1:0][REMAINDER_BITS-1:0] remainder;
  logic [1:0][STATE_BITS-1:0] pending_bits;
  logic [1:0][STATE_BITS-1:0] quotient;
  logic [1:0] negative;
  logic [1:0] overflow;
  logic [$clog2(DIGITS+1)-1:0] steps_left;

  logic [PARTIAL_BITS-1:0] partial [2];
  logic [PARTIAL_BITS:0] difference [2][1:7];
  logic [DIGIT_BITS-1:0] digit [2];
  logic [REMAINDER_BITS-1:0] next_remainder [2];
  logic signed [STATE_BITS-1:0] dividend [2];
  logic [STATE_BITS-1:0] magnitude [2];
  logic [STATE_BITS+HEAD_BITS-1:0] overflow_bound;

  always_comb begin
    dividend[0] = first_dividend;
    dividend[1] = second_dividend;
    for (int i = 0; i < 2; i++) begin
      magnitude[i] = dividend[i][STATE_BITS-1] ? STATE_BITS'(-dividend[i]) : STATE_BITS'(dividend[i]);
    end
    overflow_bound = (STATE_BITS + HEAD_BITS)'(divisor) << HEAD_BITS;
  end

  // Start one radix-8 division per dividend
  // The first remainder is the dividend's integer head; a head at or above the divisor means a quotient of 2^24 or more, which saturates.
  always_ff @(posedge clk) begin
    if (start) begin
      steps_left <= ($clog2(DIGITS+1))'(DIGITS);
      divisor_held <= divisor[REMAINDER_BITS-1:0];
      multiple[1] <= PARTIAL_BITS'(divisor);
      multiple[2] <= PARTIAL_BITS'(divisor) << 1;
      multiple[3] <= PARTIAL_BITS'(divisor) + (PARTIAL_BITS'(divisor) << 1);
      multiple[4] <= PARTIAL_BITS'(divisor) << 2;
      multiple[5] <= PARTIAL_BITS'(divisor) + (PARTIAL_BITS'(divisor) << 2);
      multiple[6] <= (PARTIAL_BITS'(divisor) << 1) + (PARTIAL_BITS'(divisor) << 2);
      multiple[7] <= (PARTIAL_BITS'(divisor) << 3) - PARTIAL_BITS'(divisor);
      for (int i = 0; i < 2; i++) begin
        remainder[i] <= REMAINDER_BITS'(magnitude[i] >> (STATE_BITS - FRACTION_BITS));
        pending_bits[i] <= {magnitude[i][STATE_BITS-FRACTION_BITS-1:0], {FRACTION_BITS{1'b0}}};
        quotient[i] <= '0;
        negative[i] <= dividend[i][STATE_BITS-1];
        overflow[i] <= (STATE_BITS + HEAD_BITS)'(magnitude[i]) >= overflow_bound;
      end
    end else if (steps_left != 0) begin
      steps_left <= steps_left - 1'b1;
      for (int i = 0; i < 2; i++) begin
        remainder[i] <= next_remainder[i];
        pending_bits[i] <= pending_bits[i] << DIGIT_BITS;
        quotient[i] <= {quotient[i][STATE_BITS-DIGIT_BITS-1:0], digit[i]};
      end
    end
  end

  // Select the largest multiple that fits

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      partial[i] = {remainder[i], pending_bits[i][STATE_BITS-1:STATE_BITS-DIGIT_BITS]};
      digit[i] = '0;
      next_remainder[i] = partial[i][REMAINDER_BITS-1:0];
      for (int k = 1; k <= 7; k++) begin
        difference[i][k] = {1'b0, partial[i]} - {1'b0, multiple[k]};
        if (!difference[i][k][PARTIAL_BITS]) begin
          digit[i] = DIGIT_BITS'(k);
          next_remainder[i] = difference[i][k][REMAINDER_BITS-1:0];
        end
      end
    end
  end

  // Round half to even and saturate
  logic [STATE_BITS-1:0] twice_remainder [2];
  logic round_up [2];
  logic [STATE_BITS:0] rounded [2];
  logic signed [STATE_BITS-1:0] result [2];
  logic result_saturated [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      twice_remainder[i] = {remainder[i], 1'b0};
      round_up[i] = (twice_remainder[i] > STATE_BITS'(divisor_held))
                    || ((twice_remainder[i] == STATE_BITS'(divisor_held)) && quotient[i][0]);
      rounded[i] = (STATE_BITS + 1)'(quotient[i]) + (STATE_BITS + 1)'(round_up[i]);
      if (negative[i]) begin
        result_saturated[i] = overflow[i] || (rounded[i] > POSITIVE_LIMIT);
        result[i] = result_saturated[i] ? {1'b1, {(STATE_BITS - 1){1'b0}}} : STATE_BITS'(-rounded[i]);
      end else begin
        result_saturated[i] = overflow[i] || (rounded[i] >= POSITIVE_LIMIT);
        result[i] = result_saturated[i] ? {1'b0, {(STATE_BITS - 1){1'b1}}} : STATE_BITS'(rounded[i]);
      end
    end
    first_quotient = result[0];
    second_quotient = result[1];
    first_saturated = result_saturated[0];
    second_saturated = result_saturated[1];
  end

endmodule
