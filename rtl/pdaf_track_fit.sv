// Track line fit

module pdaf_track_fit
  import pdaf_pkg::*;
#(
  parameter int CURVE_SLOTS = 4
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                curve_valid,
  input  logic [4:0]          curve_seq,
  input  logic [4:0]          curve_position,
  input  logic [SUM_BITS-1:0] curve_below,
  input  logic [SUM_BITS-1:0] curve_minimum,
  input  logic [SUM_BITS-1:0] curve_above,
  input  logic                curve_edge,
  output logic                curve_slot_free,

  output logic                fit_valid,
  output logic [4:0]          fit_seq,
  output logic [4:0]          fit_position,
  output logic signed [8:0]   fit_fraction,
  output logic                fit_edge,
  output logic                fit_flat
);

  localparam int SLOT_BITS = $clog2(CURVE_SLOTS);
  localparam int QUOTIENT_BITS = 8;

  // Prepare numerator and half denominator
  // The fit d = (a - c) / (2 (max(a, c) - b)) is taken as (a - c) * 128 / (max(a, c) - b), whose magnitude is at most 128.
  // The lower neighbour always exceeds the minimum, so the curve is flat only when the upper one equals it.
  logic [SUM_BITS-1:0] peak;
  logic signed [SUM_BITS:0] numerator;
  logic [SUM_BITS-1:0] half_span;

  always_comb begin
    peak = (curve_below > curve_above) ? curve_below : curve_above;
    numerator = $signed({1'b0, curve_below}) - $signed({1'b0, curve_above});
    half_span = peak - curve_minimum;
  end

  // Queue finished curves
  typedef struct packed {
    logic [4:0] seq;
    logic [4:0] position;
    logic signed [SUM_BITS:0] numerator;
    logic [SUM_BITS-1:0] half_span;
    logic edge_case;
    logic flat;
  } curve_entry_t;

  curve_entry_t queue [CURVE_SLOTS];
  logic [SLOT_BITS:0] write_pointer;
  logic [SLOT_BITS:0] read_pointer;
  logic queue_empty;
  logic pop;

  assign queue_empty = write_pointer == read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (curve_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (curve_valid) begin
      queue[write_pointer[SLOT_BITS-1:0]] <= '{
        seq: curve_seq,
        position: curve_position,
        numerator: numerator,
        half_span: half_span,
        edge_case: curve_edge,
        flat: !curve_edge && (curve_above == curve_minimum)
      };
    end
  end

  assign curve_slot_free = pop;

  // Divide one bit per cycle
  // The remainder is kept doubled between steps, so after the last step it compares directly with the divisor for rounding.
  curve_entry_t current;
  logic busy;
  logic [$clog2(QUOTIENT_BITS+1)-1:0] steps_left;
  logic [SUM_BITS:0] remainder;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic quotient_bit;
  logic [SUM_BITS:0] reduced;
  logic round_up;
  logic [QUOTIENT_BITS:0] rounded;
  curve_entry_t head;

  assign head = queue[read_pointer[SLOT_BITS-1:0]];
  assign pop = !busy && !queue_empty;

  always_comb begin
    quotient_bit = remainder >= {1'b0, current.half_span};
    reduced = quotient_bit ? remainder - {1'b0, current.half_span} : remainder;
    round_up = (remainder > {1'b0, current.half_span}) || ((remainder == {1'b0, current.half_span}) && quotient[0]);
    rounded = {1'b0, quotient} + (QUOTIENT_BITS + 1)'(round_up);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      fit_valid <= 1'b0;
    end else begin
      fit_valid <= 1'b0;
      if (pop) begin
        busy <= 1'b1;
      end else if (busy && steps_left == '0) begin
        busy <= 1'b0;
        fit_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      current <= head;
      remainder <= head.numerator[SUM_BITS] ? (SUM_BITS + 1)'(-head.numerator) : (SUM_BITS + 1)'(head.numerator);
      quotient <= '0;
      steps_left <= (head.edge_case || head.flat) ? '0 : ($clog2(QUOTIENT_BITS+1))'(QUOTIENT_BITS);
    end else if (busy && steps_left != '0) begin
      steps_left <= steps_left - 1'b1;
      remainder <= reduced << 1;
      quotient <= {quotient[QUOTIENT_BITS-2:0], quotient_bit};
    end
  end

  // Signed fraction with 8 fraction bits
  always_ff @(posedge clk) begin
    if (busy && steps_left == '0) begin
      fit_seq <= current.seq;
      fit_position <= current.position;
      fit_edge <= current.edge_case;
      fit_flat <= current.flat;
      if (current.edge_case || current.flat) begin
        fit_fraction <= '0;
      end else if (current.numerator[SUM_BITS]) begin
        fit_fraction <= -$signed(rounded);
      end else begin
        fit_fraction <= $signed(rounded);
      end
    end
  end

endmodule
