// Track filter multiplier

module pdaf_track_multiplier
  import pdaf_pkg::*;
(
  input  logic                         clk,
  input  logic signed [STATE_BITS-1:0] multiplicand,
  input  logic signed [STATE_BITS-1:0] multiplier,
  output logic signed [STATE_BITS-1:0] product,
  output logic                         saturated
);

  localparam int PART_BITS = STATE_BITS / 3;
  localparam int PRODUCT_BITS = 2 * STATE_BITS;
  localparam int ROUNDED_BITS = PRODUCT_BITS - FRACTION_BITS;

  // Partial products by thirds of the multiplier
  // Three narrow products keep the first stage short enough for the core clock.
  logic signed [STATE_BITS+PART_BITS:0] low_partial;
  logic signed [STATE_BITS+PART_BITS:0] middle_partial;
  logic signed [STATE_BITS+PART_BITS-1:0] high_partial;

  always_ff @(posedge clk) begin
    low_partial <= multiplicand * $signed({1'b0, multiplier[PART_BITS-1:0]});
    middle_partial <= multiplicand * $signed({1'b0, multiplier[2*PART_BITS-1:PART_BITS]});
    high_partial <= multiplicand * $signed(multiplier[STATE_BITS-1:2*PART_BITS]);
  end

  // Sum the parts with the rounding offset
  logic signed [PRODUCT_BITS-1:0] low_extended;
  logic signed [PRODUCT_BITS-1:0] middle_extended;
  logic signed [PRODUCT_BITS-1:0] high_extended;
  logic signed [PRODUCT_BITS-1:0] offset_sum;

  always_comb begin
    low_extended = PRODUCT_BITS'(low_partial);
    middle_extended = PRODUCT_BITS'(middle_partial);
    high_extended = PRODUCT_BITS'(high_partial);
  end

  always_ff @(posedge clk) begin
    offset_sum <= low_extended + (middle_extended <<< PART_BITS) + (high_extended <<< (2 * PART_BITS))
                  + (PRODUCT_BITS'(1) <<< (FRACTION_BITS - 1));
  end

  // Round half to even and saturate
  // Adding half an LSB gives round half up; an exact tie leaves zero fraction bits, and clearing bit 0 then picks the even neighbour.
  logic signed [ROUNDED_BITS-1:0] rounded;
  logic in_range;

  always_comb begin
    rounded = offset_sum[PRODUCT_BITS-1:FRACTION_BITS];
    if (offset_sum[FRACTION_BITS-1:0] == '0) begin
      rounded[0] = 1'b0;
    end
    in_range = (&rounded[ROUNDED_BITS-1:STATE_BITS-1]) || (~|rounded[ROUNDED_BITS-1:STATE_BITS-1]);
    saturated = !in_range;
    if (in_range) begin
      product = rounded[STATE_BITS-1:0];
    end else if (rounded[ROUNDED_BITS-1]) begin
      product = {1'b1, {(STATE_BITS - 1){1'b0}}};
    end else begin
      product = {1'b0, {(STATE_BITS - 1){1'b1}}};
    end
  end

endmodule
