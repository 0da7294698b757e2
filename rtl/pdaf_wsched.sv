// PDAF window scheduler top

module pdaf_wsched
  import pdaf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ph_valid,
  output logic        ph_ready,
  input  logic [63:0] ph_data,
  input  logic [11:0] ph_row,
  input  logic [6:0]  ph_col,

  input  logic        dsc_valid,
  output logic        dsc_ready,
  input  logic [63:0] dsc_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // resets
  logic rst;
  logic ring_rst;
  logic core_rst_ring;
  logic test_enable;

  pdaf_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst         (rst)
  );

  pdaf_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst         (ring_rst)
  );

  pdaf_reset_sync u_core_reset_ring (
    .clk         (ring_clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst_ring)
  );

  assign test_enable = test_mode | scan_en;

  // chains are stitched after placement
  assign scan_out = '0;

  // band writer
  logic                          ph_ready_raw;
  logic [NUM_SLOTS-1:0]          pinned;
  logic                          wr_valid;
  logic [2:0]                    wr_bank;
  logic [7:0]                    wr_addr;
  logic [63:0]                   wr_data;
  logic [NUM_SLOTS-1:0]          slot_valid;
  logic [NUM_SLOTS-1:0]          slot_complete;
  logic [NUM_SLOTS-1:0][11:0]    slot_tag;
  logic                          row_start;
  logic [3:0]                    row_start_slot;
  logic [11:0]                   row_start_tag;
  logic                          row_done;
  logic [3:0]                    row_done_slot;

  pdaf_band_writer u_writer (
    .clk            (clk),
    .rst            (rst),
    .ph_valid       (ph_valid),
    .ph_data        (ph_data),
    .ph_row         (ph_row),
    .ph_col         (ph_col),
    .ph_ready_raw   (ph_ready_raw),
    .pinned         (pinned),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .slot_valid     (slot_valid),
    .slot_complete  (slot_complete),
    .slot_tag       (slot_tag),
    .row_start      (row_start),
    .row_start_slot (row_start_slot),
    .row_start_tag  (row_start_tag),
    .row_done       (row_done),
    .row_done_slot  (row_done_slot)
  );

  // window scheduler
  logic                          dsc_ready_raw;
  logic [NUM_CORR-1:0]           issue;
  window_t                       issue_window;
  logic [NUM_CORR-1:0]           corr_free;
  logic [NUM_CORR-1:0]           corr_release;
  logic                          meta_valid;
  logic [4:0]                    meta_seq;
  logic [2:0]                    meta_subject;
  logic                          meta_init;
  logic [7:0]                    meta_sbase;
  logic [1:0]                    meta_passes;
  logic                          meta_rejected;
  logic                          evict_valid;
  logic [4:0]                    evict_seq;
  logic                          retire;
  logic                          result_transfer;
  logic                          hold_accept;
  logic                          drained;
  logic                          accepted_pulse;
  logic                          rejected_pulse;
  logic                          evicted_pulse;

  pdaf_scheduler u_sched (
    .clk            (clk),
    .rst            (rst),
    .dsc_valid      (dsc_valid),
    .dsc_data       (dsc_data),
    .dsc_ready_raw  (dsc_ready_raw),
    .slot_valid     (slot_valid),
    .slot_complete  (slot_complete),
    .slot_tag       (slot_tag),
    .row_start      (row_start),
    .row_start_slot (row_start_slot),
    .row_start_tag  (row_start_tag),
    .row_done       (row_done),
    .row_done_slot  (row_done_slot),
    .pinned         (pinned),
    .issue          (issue),
    .issue_window   (issue_window),
    .corr_free      (corr_free),
    .corr_release   (corr_release),
    .meta_valid     (meta_valid),
    .meta_seq       (meta_seq),
    .meta_subject   (meta_subject),
    .meta_init      (meta_init),
    .meta_sbase     (meta_sbase),
    .meta_passes    (meta_passes),
    .meta_rejected  (meta_rejected),
    .evict_valid    (evict_valid),
    .evict_seq      (evict_seq),
    .retire         (result_transfer),
    .hold_accept    (hold_accept),
    .drained        (drained),
    .accepted_pulse (accepted_pulse),
    .rejected_pulse (rejected_pulse),
    .evicted_pulse  (evicted_pulse)
  );

  // correlators
  logic [NUM_CORR-1:0]                 req_valid;
  logic [NUM_CORR-1:0][7:0]            req_bank;
  logic [NUM_CORR-1:0][7:0]            req_addr;
  logic [NUM_CORR-1:0]                 grant;
  logic [NUM_CORR-1:0]                 rd_valid;
  logic [NUM_CORR-1:0][63:0]           rd_data;
  logic [NUM_CORR-1:0]                 pass_valid;
  logic [NUM_CORR-1:0]                 pass_ready;
  logic [NUM_CORR-1:0][4:0]            pass_seq;
  logic [NUM_CORR-1:0][1:0]            pass_index;
  logic [NUM_CORR-1:0]                 pass_last;
  logic [NUM_CORR-1:0][7:0][SUM_BITS-1:0] pass_sums;

  pdaf_correlator u_corr [NUM_CORR-1:0] (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .start       (issue),
    .window      (issue_window),
    .free        (corr_free),
    .release_window (corr_release),
    .req_valid   (req_valid),
    .req_bank    (req_bank),
    .req_addr    (req_addr),
    .grant       (grant),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .pass_valid  (pass_valid),
    .pass_ready  (pass_ready),
    .pass_seq    (pass_seq),
    .pass_index  (pass_index),
    .pass_last   (pass_last),
    .pass_sums   (pass_sums)
  );

  // bank crossbar and banks
  logic [NUM_BANKS-1:0]          ram_ce;
  logic [NUM_BANKS-1:0]          ram_we;
  logic [NUM_BANKS-1:0][7:0]     ram_addr;
  logic [NUM_BANKS-1:0][63:0]    ram_wdata;
  logic [NUM_BANKS-1:0][63:0]    ram_rdata;

  pdaf_crossbar u_xbar (
    .clk       (clk),
    .rst       (rst),
    .wr_valid  (wr_valid),
    .wr_bank   (wr_bank),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .req_valid (req_valid),
    .req_bank  (req_bank),
    .req_addr  (req_addr),
    .grant     (grant),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .ram_ce    (ram_ce),
    .ram_we    (ram_we),
    .ram_addr  (ram_addr),
    .ram_wdata (ram_wdata),
    .ram_rdata (ram_rdata)
  );

  pdaf_bank_ram u_bank [NUM_BANKS-1:0] (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // track unit
  params_t params;
  logic    params_load;
  logic    params_busy;
  logic    res_valid_raw;
  logic    track_idle;

  pdaf_track u_track (
    .clk           (clk),
    .rst           (rst),
    .pass_valid    (pass_valid),
    .pass_ready    (pass_ready),
    .pass_seq      (pass_seq),
    .pass_index    (pass_index),
    .pass_last     (pass_last),
    .pass_sums     (pass_sums),
    .meta_valid    (meta_valid),
    .meta_seq      (meta_seq),
    .meta_subject  (meta_subject),
    .meta_init     (meta_init),
    .meta_sbase    (meta_sbase),
    .meta_rejected (meta_rejected),
    .evict_valid   (evict_valid),
    .evict_seq     (evict_seq),
    .retire        (retire),
    .params        (params),
    .params_load   (params_load),
    .params_busy   (params_busy),
    .res_valid_raw (res_valid_raw),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .idle          (track_idle)
  );

  // configuration ring and crossing
  logic             ring_out_valid_raw;
  params_t          staging;
  logic             apply_toggle;
  logic             ack_toggle;
  logic             params_valid;
  logic [3:0][15:0] snapshot_counts;
  logic             snapshot_toggle;
  logic             snapshot_ack;

  pdaf_ring_node u_ring (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .core_rst_ring      (core_rst_ring),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid_raw (ring_out_valid_raw),
    .ring_out_data      (ring_out_data),
    .staging            (staging),
    .apply_toggle       (apply_toggle),
    .ack_toggle         (ack_toggle),
    .snapshot_counts    (snapshot_counts),
    .snapshot_toggle    (snapshot_toggle),
    .snapshot_ack       (snapshot_ack)
  );

  pdaf_config_sync u_cfgsync (
    .clk             (clk),
    .rst             (rst),
    .apply_toggle    (apply_toggle),
    .staging         (staging),
    .ack_toggle      (ack_toggle),
    .params          (params),
    .params_load     (params_load),
    .params_busy     (params_busy),
    .params_valid    (params_valid),
    .hold_accept     (hold_accept),
    .drained         (drained),
    .track_idle      (track_idle),
    .accepted_pulse  (accepted_pulse),
    .result_pulse    (result_transfer),
    .rejected_pulse  (rejected_pulse),
    .evicted_pulse   (evicted_pulse),
    .snapshot_counts (snapshot_counts),
    .snapshot_toggle (snapshot_toggle),
    .snapshot_ack    (snapshot_ack)
  );

  // handshake port registers, cleared by the reset at once
  assign ph_ready = ph_ready_raw;
  assign dsc_ready = dsc_ready_raw;
  assign res_valid = res_valid_raw;
  assign ring_out_valid = ring_out_valid_raw;

  // Count a window as outstanding until its result has left the port. The
  // transfer is registered first, because res_ready arrives 640 ps into the cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      result_transfer <= 1'b0;
    end else begin
      result_transfer <= res_valid & res_ready;
    end
  end

endmodule
