// Configuration core side

module pdaf_config_sync
  import pdaf_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // apply handshake from the ring
  input  logic             apply_toggle,
  input  params_t          staging,
  output logic             ack_toggle,

  // active parameter set
  output params_t          params,
  output logic             params_load,
  input  logic             params_busy,
  output logic             params_valid,

  // descriptor flow
  output logic             hold_accept,
  input  logic             drained,
  input  logic             track_idle,

  // status counters
  input  logic             accepted_pulse,
  input  logic             result_pulse,
  input  logic             rejected_pulse,
  input  logic             evicted_pulse,
  output logic [3:0][15:0] snapshot_counts,
  output logic             snapshot_toggle,
  input  logic             snapshot_ack
);

  typedef enum logic [1:0] {
    APPLY_DRAIN,
    APPLY_LOAD,
    APPLY_RECOMPUTE
  } apply_state_t;

  // apply request from the ring
  logic apply_seen;

  pdaf_sync #(
    .WIDTH(1)
  ) u_apply_sync (
    .clk(clk),
    .rst(rst),
    .d(apply_toggle),
    .q(apply_seen)
  );

  logic pending;

  assign pending = apply_seen != ack_toggle;

  // Wait three cycles before sampling drained. A descriptor can still be accepted
  // in the first cycle of the hold, and drained may fall up to two cycles later.
  logic [1:0] settle_count;
  logic       settled;

  assign settled = settle_count == 2'd3;

  always_ff @(posedge clk) begin
    if (rst || !pending) begin
      settle_count <= 2'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  // drain, copy, recompute, acknowledge
  apply_state_t apply_state;
  logic         copy_now;

  assign copy_now = pending && apply_state == APPLY_DRAIN && settled && drained && track_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_state <= APPLY_DRAIN;
      ack_toggle <= 1'b0;
      params_valid <= 1'b0;
    end else begin
      case (apply_state)
        APPLY_DRAIN: begin
          if (copy_now) begin
            apply_state <= APPLY_LOAD;
          end
        end
        APPLY_LOAD: begin
          apply_state <= APPLY_RECOMPUTE;
        end
        // recompute, then acknowledge
        default: begin
          if (!params_busy) begin
            apply_state <= APPLY_DRAIN;
            ack_toggle <= ~ack_toggle;
            params_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  // The staging set is held by the ring side from its apply until this
  // acknowledge, so it is copied here without a synchronizer.
  always_ff @(posedge clk) begin
    if (rst) begin
      params <= DEFAULT_PARAMS;
    end else if (copy_now) begin
      params <= staging;
    end
  end

  assign params_load = apply_state == APPLY_LOAD;
  assign hold_accept = pending || !params_valid;

  // status counters
  logic [3:0]       count_pulse;
  logic [3:0][15:0] counts;

  assign count_pulse = {evicted_pulse, rejected_pulse, result_pulse, accepted_pulse};

  always_ff @(posedge clk) begin
    if (rst) begin
      counts <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (count_pulse[index]) begin
          counts[index] <= counts[index] + 16'd1;
        end
      end
    end
  end

  // snapshot handshake to the ring
  logic snapshot_done;

  pdaf_sync #(
    .WIDTH(1)
  ) u_snapshot_ack_sync (
    .clk(clk),
    .rst(rst),
    .d(snapshot_ack),
    .q(snapshot_done)
  );

  // Take a new snapshot only once the ring has acknowledged the last one, so
  // the ring never loads the counts while they change.
  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_counts <= '0;
      snapshot_toggle <= 1'b0;
    end else if (snapshot_done == snapshot_toggle) begin
      snapshot_counts <= counts;
      snapshot_toggle <= ~snapshot_toggle;
    end
  end

endmodule
