// Track reorder buffer

module pdaf_track_reorder
  import pdaf_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              meta_valid,
  input  logic [4:0]        meta_seq,
  input  logic [2:0]        meta_subject,
  input  logic              meta_init,
  input  logic signed [7:0] meta_sbase,
  input  logic              meta_rejected,

  input  logic              evict_valid,
  input  logic [4:0]        evict_seq,

  input  logic              fit_valid,
  input  logic [4:0]        fit_seq,
  input  logic [4:0]        fit_position,
  input  logic signed [8:0] fit_fraction,
  input  logic              fit_edge,
  input  logic              fit_flat,

  input  logic              retire,
  output logic              head_valid,
  output logic [4:0]        head_seq,
  output logic [2:0]        head_subject,
  output logic              head_init,
  output logic              head_rejected,
  output logic              head_evicted,
  output logic signed [15:0] head_shift,
  output logic              head_edge,
  output logic              head_flat,
  output logic              empty
);

  // Entry status
  logic [ROB_DEPTH-1:0] has_meta;
  logic [ROB_DEPTH-1:0] has_fit;
  logic [ROB_DEPTH-1:0] rejected;
  logic [ROB_DEPTH-1:0] evicted;

  // Entry fields
  logic [2:0] subject [ROB_DEPTH];
  logic init [ROB_DEPTH];
  logic signed [7:0] sbase [ROB_DEPTH];
  logic [4:0] position [ROB_DEPTH];
  logic signed [8:0] fraction [ROB_DEPTH];
  logic edge_flag [ROB_DEPTH];
  logic flat_flag [ROB_DEPTH];

  logic [4:0] head;
  logic [4:0] read_seq;

  assign read_seq = retire ? head + 1'b1 : head;

  // Clear on retire, then set from each writer
  // A sequence number returns only after the scheduler has seen its retirement, so a set never meets the clear of the same entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      has_meta <= '0;
      has_fit <= '0;
      rejected <= '0;
      evicted <= '0;
      head <= '0;
    end else begin
      if (retire) begin
        has_meta[head] <= 1'b0;
        has_fit[head] <= 1'b0;
        rejected[head] <= 1'b0;
        evicted[head] <= 1'b0;
        head <= head + 1'b1;
      end
      if (meta_valid) begin
        has_meta[meta_seq] <= 1'b1;
        rejected[meta_seq] <= meta_rejected;
      end
      if (evict_valid) begin
        evicted[evict_seq] <= 1'b1;
      end
      if (fit_valid) begin
        has_fit[fit_seq] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (meta_valid) begin
      subject[meta_seq] <= meta_subject;
      init[meta_seq] <= meta_init;
      sbase[meta_seq] <= meta_sbase;
    end
    if (fit_valid) begin
      position[fit_seq] <= fit_position;
      fraction[fit_seq] <= fit_fraction;
      edge_flag[fit_seq] <= fit_edge;
      flat_flag[fit_seq] <= fit_flat;
    end
  end

  // Register the head entry
  // Writes in the same cycle show one cycle later; the retire decision only waits for them.
  logic [7:0] shift_integer;

  assign shift_integer = 8'(sbase[read_seq] + $signed({3'b000, position[read_seq]}));

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= has_meta[read_seq] && (rejected[read_seq] || evicted[read_seq] || has_fit[read_seq]);
    end
  end

  always_ff @(posedge clk) begin
    head_seq <= read_seq;
    head_subject <= subject[read_seq];
    head_init <= init[read_seq];
    head_rejected <= rejected[read_seq];
    head_evicted <= evicted[read_seq];
    head_shift <= $signed({shift_integer, 8'h00}) + 16'(fraction[read_seq]);
    head_edge <= edge_flag[read_seq];
    head_flat <= flat_flag[read_seq];
  end

  assign empty = ~|(has_meta | evicted | has_fit);

  // Sequence numbers never alias
  always @(posedge clk) begin
    if (!rst && meta_valid) begin
      assert (!has_meta[meta_seq]);
    end
  end

endmodule
