// Track curve minimum

module pdaf_track_curve
  import pdaf_pkg::*;
#(
  parameter int CURVE_SLOTS = 4
) (
  input  logic                                      clk,
  input  logic                                      rst,

  input  logic [NUM_CORR-1:0]                       pass_valid,
  output logic [NUM_CORR-1:0]                       pass_ready,
  input  logic [NUM_CORR-1:0][4:0]                  pass_seq,
  input  logic [NUM_CORR-1:0][1:0]                  pass_index,
  input  logic [NUM_CORR-1:0]                       pass_last,
  input  logic [NUM_CORR-1:0][7:0][SUM_BITS-1:0]    pass_sums,

  input  logic                                      curve_slot_free,
  output logic                                      curve_valid,
  output logic [4:0]                                curve_seq,
  output logic [4:0]                                curve_position,
  output logic [SUM_BITS-1:0]                       curve_below,
  output logic [SUM_BITS-1:0]                       curve_minimum,
  output logic [SUM_BITS-1:0]                       curve_above,
  output logic                                      curve_edge
);

  localparam int SLOT_BITS = $clog2(CURVE_SLOTS + 1);

  // Grant one correlator per cycle
  // pass_ready is a register, so the correlator granted now is left out of the next choice: its next pass is not visible yet.
  // A last pass is granted only against a free curve slot downstream, because nothing after this point can stall.
  logic [CORR_BITS-1:0] pointer;
  logic [CORR_BITS-1:0] granted;
  logic [SLOT_BITS-1:0] free_slots;
  logic [NUM_CORR-1:0] eligible;
  logic [CORR_BITS-1:0] choice;
  logic choice_found;

  // Step around the correlators modulo NUM_CORR, which need not be a power of two
  function automatic logic [CORR_BITS-1:0] corr_after(input logic [CORR_BITS-1:0] base, input int step);
    int index;
    index = (int'(base) + step) % NUM_CORR;
    return CORR_BITS'(index);
  endfunction

  always_comb begin
    eligible = pass_valid & ~pass_ready & ~(pass_last & {NUM_CORR{free_slots == '0}});
    choice = pointer;
    choice_found = 1'b0;
    for (int i = 0; i < NUM_CORR; i++) begin
      if (!choice_found && eligible[corr_after(pointer, i)]) begin
        choice = corr_after(pointer, i);
        choice_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_ready <= '0;
      pointer <= '0;
      free_slots <= SLOT_BITS'(CURVE_SLOTS);
    end else begin
      pass_ready <= '0;
      if (choice_found) begin
        pass_ready[choice] <= 1'b1;
        pointer <= corr_after(choice, 1);
      end
      free_slots <= free_slots - SLOT_BITS'(choice_found && pass_last[choice]) + SLOT_BITS'(curve_slot_free);
    end
  end

  always_ff @(posedge clk) begin
    if (choice_found) begin
      granted <= choice;
    end
  end

  // Capture the accepted pass
  logic accept_valid;
  logic [CORR_BITS-1:0] accept_corr;
  logic [4:0] accept_seq;
  logic [1:0] accept_index;
  logic accept_last;
  logic [7:0][SUM_BITS-1:0] accept_sums;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= |(pass_valid & pass_ready);
    end
  end

  always_ff @(posedge clk) begin
    accept_corr <= granted;
    accept_seq <= pass_seq[granted];
    accept_index <= pass_index[granted];
    accept_last <= pass_last[granted];
    accept_sums <= pass_sums[granted];
  end

  // Reduce each half of the pass
  // The lower index wins a tie, so a right-hand value replaces the left only when strictly smaller.
  logic [1:0][SUM_BITS-1:0] half_minimum;
  logic [1:0][2:0] half_position;
  logic [1:0][SUM_BITS-1:0] half_below;
  logic [1:0][SUM_BITS-1:0] half_above;
  logic [SUM_BITS-1:0] pair_minimum [2][2];
  logic [2:0] pair_position [2][2];
  logic [SUM_BITS-1:0] half_minimum_next [2];
  logic [2:0] half_position_next [2];
  logic [SUM_BITS-1:0] half_below_next [2];
  logic [SUM_BITS-1:0] half_above_next [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int p = 0; p < 2; p++) begin
        if (accept_sums[4*h+2*p+1] < accept_sums[4*h+2*p]) begin
          pair_minimum[h][p] = accept_sums[4*h+2*p+1];
          pair_position[h][p] = 3'(4*h + 2*p + 1);
        end else begin
          pair_minimum[h][p] = accept_sums[4*h+2*p];
          pair_position[h][p] = 3'(4*h + 2*p);
        end
      end
      if (pair_minimum[h][1] < pair_minimum[h][0]) begin
        half_minimum_next[h] = pair_minimum[h][1];
        half_position_next[h] = pair_position[h][1];
      end else begin
        half_minimum_next[h] = pair_minimum[h][0];
        half_position_next[h] = pair_position[h][0];
      end
      half_below_next[h] = accept_sums[half_position_next[h] - 3'd1];
      half_above_next[h] = accept_sums[half_position_next[h] + 3'd1];
    end
  end

  logic reduce_valid;
  logic [CORR_BITS-1:0] reduce_corr;
  logic [4:0] reduce_seq;
  logic [1:0] reduce_index;
  logic reduce_last;
  logic [SUM_BITS-1:0] reduce_first;
  logic [SUM_BITS-1:0] reduce_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      reduce_valid <= 1'b0;
    end else begin
      reduce_valid <= accept_valid;
    end
  end

  always_ff @(posedge clk) begin
    reduce_corr <= accept_corr;
    reduce_seq <= accept_seq;
    reduce_index <= accept_index;
    reduce_last <= accept_last;
    reduce_first <= accept_sums[0];
    reduce_final <= accept_sums[7];
    for (int h = 0; h < 2; h++) begin
      half_minimum[h] <= half_minimum_next[h];
      half_position[h] <= half_position_next[h];
      half_below[h] <= half_below_next[h];
      half_above[h] <= half_above_next[h];
    end
  end

  // Pick the pass minimum
  logic select_upper;
  logic pass_valid_q;
  logic [CORR_BITS-1:0] pass_corr;
  logic [4:0] pass_seq_q;
  logic [1:0] pass_index_q;
  logic pass_last_q;
  logic [SUM_BITS-1:0] pass_first;
  logic [SUM_BITS-1:0] pass_final;
  logic [SUM_BITS-1:0] pass_minimum;
  logic [2:0] pass_position;
  logic [SUM_BITS-1:0] pass_below;
  logic [SUM_BITS-1:0] pass_above;

  assign select_upper = half_minimum[1] < half_minimum[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid_q <= 1'b0;
    end else begin
      pass_valid_q <= reduce_valid;
    end
  end

  always_ff @(posedge clk) begin
    pass_corr <= reduce_corr;
    pass_seq_q <= reduce_seq;
    pass_index_q <= reduce_index;
    pass_last_q <= reduce_last;
    pass_first <= reduce_first;
    pass_final <= reduce_final;
    pass_minimum <= half_minimum[select_upper];
    pass_position <= half_position[select_upper];
    pass_below <= half_below[select_upper];
    pass_above <= half_above[select_upper];
  end

  // Running curve context per correlator
  // A minimum on the last sum of a pass waits for the next pass's first sum as its upper neighbour.
  logic [SUM_BITS-1:0] context_minimum [NUM_CORR];
  logic [4:0] context_position [NUM_CORR];
  logic [SUM_BITS-1:0] context_below [NUM_CORR];
  logic [SUM_BITS-1:0] context_above [NUM_CORR];
  logic context_pending [NUM_CORR];
  logic [SUM_BITS-1:0] context_previous [NUM_CORR];

  logic fresh;
  logic take_pass;
  logic [SUM_BITS-1:0] merged_minimum;
  logic [4:0] merged_position;
  logic [SUM_BITS-1:0] merged_below;
  logic [SUM_BITS-1:0] merged_above;
  logic merged_pending;

  always_comb begin
    fresh = pass_index_q == 2'd0;
    take_pass = fresh || (pass_minimum < context_minimum[pass_corr]);
    if (take_pass) begin
      merged_minimum = pass_minimum;
      merged_position = {pass_index_q, pass_position};
      merged_below = (pass_position == 3'd0) ? context_previous[pass_corr] : pass_below;
      merged_above = pass_above;
      merged_pending = pass_position == 3'd7;
    end else begin
      merged_minimum = context_minimum[pass_corr];
      merged_position = context_position[pass_corr];
      merged_below = context_below[pass_corr];
      merged_above = context_pending[pass_corr] ? pass_first : context_above[pass_corr];
      merged_pending = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_valid_q) begin
      context_minimum[pass_corr] <= merged_minimum;
      context_position[pass_corr] <= merged_position;
      context_below[pass_corr] <= merged_below;
      context_above[pass_corr] <= merged_above;
      context_pending[pass_corr] <= merged_pending;
      context_previous[pass_corr] <= pass_final;
    end
  end

  // Hand a finished curve to the line fit
  always_ff @(posedge clk) begin
    if (rst) begin
      curve_valid <= 1'b0;
    end else begin
      curve_valid <= pass_valid_q && pass_last_q;
    end
  end

  always_ff @(posedge clk) begin
    curve_seq <= pass_seq_q;
    curve_position <= merged_position;
    curve_below <= merged_below;
    curve_minimum <= merged_minimum;
    curve_above <= merged_above;
    curve_edge <= (merged_position == 5'd0) || merged_pending;
  end

endmodule
