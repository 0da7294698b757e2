// Configuration ring node

module pdaf_ring_node
  import pdaf_pkg::*;
(
  input  logic             ring_clk,
  input  logic             ring_rst,
  input  logic             core_rst_ring,

  // ring
  input  logic             ring_in_valid,
  input  logic [15:0]      ring_in_data,
  output logic             ring_out_valid_raw,
  output logic [15:0]      ring_out_data,

  // apply handshake
  output params_t          staging,
  output logic             apply_toggle,
  input  logic             ack_toggle,

  // status snapshot
  input  logic [3:0][15:0] snapshot_counts,
  input  logic             snapshot_toggle,
  output logic             snapshot_ack
);

  // input ignore after ring reset
  logic [1:0] ignore_count;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ignore_count <= 2'd3;
    end else if (ignore_count != 2'd0) begin
      ignore_count <= ignore_count - 2'd1;
    end
  end

  // input stage and word position
  logic        word_valid;
  logic [15:0] word_data;
  logic [1:0]  word_position;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      word_valid <= 1'b0;
      word_position <= 2'd0;
    end else begin
      word_valid <= ring_in_valid && ignore_count == 2'd0;
      if (!word_valid) begin
        word_position <= 2'd0;
      end else if (word_position != 2'd3) begin
        word_position <= word_position + 2'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    word_data <= ring_in_data;
  end

  // header of the current packet
  logic       header_ours;
  logic       header_write;
  logic [7:0] header_register;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      header_ours <= 1'b0;
      header_write <= 1'b0;
      header_register <= 8'd0;
    end else if (word_valid && word_position == 2'd0) begin
      header_ours <= word_data[15:12] == RING_NODE_ID;
      header_write <= word_data[11];
      header_register <= word_data[7:0];
    end
  end

  logic first_data;
  logic second_data;
  logic read_high;
  logic read_low;
  logic write_now;

  assign first_data = word_valid && word_position == 2'd1;
  assign second_data = word_valid && word_position == 2'd2;
  assign read_high = first_data && header_ours && !header_write && ring_in_valid && ignore_count == 2'd0;
  assign read_low = second_data && header_ours && !header_write;

  // Drop a write whose last word meets a rising ring reset, so the packet is
  // acted on either whole or not at all.
  assign write_now = second_data && header_ours && header_write && !ring_rst;

  // Keep only bits 23:16 of a write, because no writable register is wider.
  logic [7:0] write_high;

  always_ff @(posedge ring_clk) begin
    if (first_data) begin
      write_high <= word_data[7:0];
    end
  end

  logic [23:0] write_value;

  assign write_value = {write_high, word_data};

  // The reset registers assert as soon as their pin falls, between edges.
  // Registers that keep their value through a reset take it only through
  // these flops, so that each bit of one decision sees the same value.
  logic shadow_rst;
  logic both_rst;

  always_ff @(posedge ring_clk) begin
    shadow_rst <= ring_rst;
    both_rst <= ring_rst && core_rst_ring;
  end

  // shadow registers
  params_t shadow;

  always_ff @(posedge ring_clk) begin
    if (shadow_rst) begin
      shadow <= DEFAULT_PARAMS;
    end else if (write_now) begin
      case (header_register)
        REG_Q_D: shadow.q_d <= write_value;
        REG_Q_V: shadow.q_v <= write_value;
        REG_R: shadow.r <= write_value;
        REG_P0_D: shadow.p0_d <= write_value;
        REG_P0_V: shadow.p0_v <= write_value;
        default: ;
      endcase
    end
  end

  // acknowledge from the core
  logic ack_seen;

  pdaf_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(ring_clk),
    .rst(core_rst_ring),
    .d(ack_toggle),
    .q(ack_seen)
  );

  // apply and resend
  logic resend_pending;
  logic busy;
  logic apply_command;
  logic apply_accepted;
  logic apply_taken;
  logic resend_now;

  assign busy = apply_taken || apply_toggle != ack_seen || resend_pending;
  assign apply_command = write_now && header_register == REG_CONTROL && write_value[0];
  assign apply_accepted = apply_command && !busy;
  assign resend_now = resend_pending && !core_rst_ring;

  // Register the apply decision, because write_now sees the ring reset
  // asynchronously. The staging set and the toggle then follow one flop.
  always_ff @(posedge ring_clk) begin
    apply_taken <= apply_accepted;
  end

  // A core reset empties the core's handshake, so both toggles restart at zero
  // and the staging set is sent again once the core reset has ended.
  always_ff @(posedge ring_clk) begin
    if (core_rst_ring) begin
      apply_toggle <= 1'b0;
      resend_pending <= 1'b1;
    end else if (apply_taken || resend_now) begin
      apply_toggle <= ~apply_toggle;
      resend_pending <= 1'b0;
    end
  end

  // Load the staging set only when no apply is in flight, because the core may
  // copy it at any time until the acknowledge returns. A ring reset alone keeps it.
  always_ff @(posedge ring_clk) begin
    if (both_rst) begin
      staging <= DEFAULT_PARAMS;
    end else if (apply_taken) begin
      staging <= shadow;
    end
  end

  // status bits
  logic apply_ignored;
  logic params_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      apply_ignored <= 1'b0;
    end else if (apply_command && busy) begin
      apply_ignored <= 1'b1;
    end else if (write_now && header_register == REG_STATUS && write_value[1]) begin
      apply_ignored <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (core_rst_ring) begin
      params_valid <= 1'b0;
    end else if (!busy) begin
      params_valid <= 1'b1;
    end
  end

  // status counter snapshot from the core
  logic snapshot_seen;
  logic status_rst;
  logic [3:0][15:0] status_counts;

  assign status_rst = ring_rst || core_rst_ring;

  pdaf_sync #(
    .WIDTH(1)
  ) u_snapshot_sync (
    .clk(ring_clk),
    .rst(status_rst),
    .d(snapshot_toggle),
    .q(snapshot_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (status_rst) begin
      snapshot_ack <= 1'b0;
      status_counts <= '0;
    end else begin
      snapshot_ack <= snapshot_seen;
      if (snapshot_seen != snapshot_ack) begin
        status_counts <= snapshot_counts;
      end
    end
  end

  // read multiplexer
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (header_register)
      REG_ID: read_value = BLOCK_ID;
      REG_STATUS: read_value = {29'd0, params_valid || !busy, apply_ignored, busy};
      REG_Q_D: read_value = {8'd0, shadow.q_d};
      REG_Q_V: read_value = {8'd0, shadow.q_v};
      REG_R: read_value = {8'd0, shadow.r};
      REG_P0_D: read_value = {8'd0, shadow.p0_d};
      REG_P0_V: read_value = {8'd0, shadow.p0_v};
      REG_ACCEPTED: read_value = {16'd0, status_counts[0]};
      REG_RESULTS: read_value = {16'd0, status_counts[1]};
      REG_REJECTED: read_value = {16'd0, status_counts[2]};
      REG_EVICTED: read_value = {16'd0, status_counts[3]};
      default: read_value = 32'd0;
    endcase
  end

  // Capture both halves of a read in the same cycle so that a counter that
  // changes between the two data words is never returned torn.
  logic [15:0] read_low_value;

  always_ff @(posedge ring_clk) begin
    if (read_high) begin
      read_low_value <= read_value[15:0];
    end
  end

  // output stage
  // The valid register clears as the ring reset asserts, so that
  // ring_out_valid drops without a clock edge.
  always_ff @(posedge ring_clk or posedge ring_rst) begin
    if (ring_rst) begin
      ring_out_valid_raw <= 1'b0;
    end else begin
      ring_out_valid_raw <= word_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!word_valid) begin
      ring_out_data <= 16'd0;
    end else if (read_high) begin
      ring_out_data <= read_value[31:16];
    end else if (read_low) begin
      ring_out_data <= read_low_value;
    end else begin
      ring_out_data <= word_data;
    end
  end

endmodule
