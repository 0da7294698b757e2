// Window scheduler

module pdaf_scheduler
  import pdaf_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic dsc_valid,
  input  logic [63:0] dsc_data,
  output logic dsc_ready_raw,

  input  logic [NUM_SLOTS-1:0] slot_valid,
  input  logic [NUM_SLOTS-1:0] slot_complete,
  input  logic [NUM_SLOTS-1:0][11:0] slot_tag,
  input  logic row_start,
  input  logic [3:0] row_start_slot,
  input  logic [11:0] row_start_tag,
  input  logic row_done,
  input  logic [3:0] row_done_slot,
  output logic [NUM_SLOTS-1:0] pinned,

  output logic [NUM_CORR-1:0] issue,
  output window_t issue_window,
  input  logic [NUM_CORR-1:0] corr_free,
  input  logic [NUM_CORR-1:0] corr_release,

  output logic meta_valid,
  output logic [4:0] meta_seq,
  output logic [2:0] meta_subject,
  output logic meta_init,
  output logic [7:0] meta_sbase,
  output logic [1:0] meta_passes,
  output logic meta_rejected,

  output logic evict_valid,
  output logic [4:0] evict_seq,

  input  logic retire,
  input  logic hold_accept,
  output logic drained,
  output logic accepted_pulse,
  output logic rejected_pulse,
  output logic evicted_pulse
);

  localparam int AGE_BITS = QUEUE_DEPTH * (QUEUE_DEPTH - 1) / 2;

  // Bit of the age matrix for a pair first < second, set when first is older.
  function automatic int age_index(input int first, input int second);
    return first * QUEUE_DEPTH - first * (first + 1) / 2 + second - first - 1;
  endfunction

  function automatic logic [QUEUE_DEPTH-1:0] pick_oldest(input logic [QUEUE_DEPTH-1:0] candidates, input logic [AGE_BITS-1:0] age);
    logic [QUEUE_DEPTH-1:0] pick;
    logic blocked;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      blocked = 1'b0;
      for (int other = 0; other < QUEUE_DEPTH; other++) begin
        if (other < entry) begin
          blocked = blocked | (candidates[other] & age[age_index(other, entry)]);
        end else if (other > entry) begin
          blocked = blocked | (candidates[other] & ~age[age_index(entry, other)]);
        end
      end
      pick[entry] = candidates[entry] & ~blocked;
    end
    return pick;
  endfunction

  // Queue entries
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0] entry_ready;
  logic [QUEUE_DEPTH-1:0] entry_evicted;
  logic [QUEUE_DEPTH-1:0] entry_open_match;
  logic [QUEUE_DEPTH-1:0][NUM_SLOTS-1:0] entry_need;
  logic [QUEUE_DEPTH-1:0][NUM_SLOTS-1:0] entry_have;
  logic [QUEUE_DEPTH-1:0][7:0] entry_y0_high;
  window_t [QUEUE_DEPTH-1:0] entry_window;
  logic [AGE_BITS-1:0] age;

  // Descriptor input register

  logic transfer;
  logic [4:0] next_seq;
  logic input_valid;
  descriptor_t input_descriptor;
  logic [4:0] input_seq;

  assign transfer = dsc_valid & dsc_ready_raw;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      next_seq <= 5'd0;
    end else begin
      input_valid <= transfer;
      if (transfer) begin
        next_seq <= next_seq + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      input_descriptor <= dsc_data;
      input_seq <= next_seq;
    end
  end

  // Descriptor checks

  logic [9:0] left_last;
  logic signed [10:0] right_first;
  logic signed [9:0] shift_last;
  logic signed [11:0] right_last;
  logic reject;
  logic [NUM_SLOTS-1:0] need;
  logic [NUM_SLOTS-1:0] wrap;

  // Right samples sit at column x + s, so both ends of the right span are checked.
  assign left_last = {1'b0, input_descriptor.x0} + {2'b00, input_descriptor.width_words_m1, 2'b11};
  assign right_first = $signed({2'b00, input_descriptor.x0}) + $signed({{3{input_descriptor.sbase[7]}}, input_descriptor.sbase});
  assign shift_last = $signed({{2{input_descriptor.sbase[7]}}, input_descriptor.sbase}) + $signed({5'b00000, input_descriptor.passes_m1, 3'b111});
  assign right_last = $signed({2'b00, left_last}) + $signed({{2{shift_last[9]}}, shift_last});

  assign reject = (left_last > 10'd511) | right_first[10] | (right_last > 12'sd511) | ($signed(input_descriptor.sbase) < -8'sd40) | (shift_last > 10'sd40);

  // slots of the window rows
  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_need
    assign need[slot] = 4'(4'(slot) - input_descriptor.y0[3:0]) <= input_descriptor.height_m1;
    assign wrap[slot] = 4'(slot) < input_descriptor.y0[3:0];
  end

  logic check_valid;
  logic check_reject;
  window_t check_window;
  logic [7:0] check_y0_high;
  logic [2:0] check_subject;
  logic check_init;
  logic [NUM_SLOTS-1:0] check_need;
  logic [NUM_SLOTS-1:0] check_wrap;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_reject <= reject;
    check_window.x0 <= input_descriptor.x0;
    check_window.width_words_m1 <= input_descriptor.width_words_m1;
    check_window.height_m1 <= input_descriptor.height_m1;
    check_window.slot0 <= input_descriptor.y0[3:0];
    check_window.sbase <= input_descriptor.sbase;
    check_window.passes_m1 <= input_descriptor.passes_m1;
    check_window.seq <= input_seq;
    check_y0_high <= input_descriptor.y0[11:4];
    check_subject <= input_descriptor.subject;
    check_init <= input_descriptor.init;
    check_need <= need;
    check_wrap <= wrap;
  end

  // Residency of a new window against the slot table

  logic allocate;
  logic [QUEUE_DEPTH-1:0] allocate_pick;
  logic [NUM_SLOTS-1:0] start_mask;
  logic [NUM_SLOTS-1:0] done_mask;
  logic [NUM_SLOTS-1:0][7:0] tag_distance;
  logic [NUM_SLOTS-1:0] tag_equal;
  logic [NUM_SLOTS-1:0] tag_newer;
  logic [NUM_SLOTS-1:0] allocate_have;
  logic allocate_evicted;
  logic allocate_ready;
  logic allocate_open_match;
  logic [3:0] open_slot;

  assign allocate = check_valid & ~check_reject;

  // A slot holding a row newer than the one the window needs means that row is gone.
  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_slot
    logic [11:0] tag;

    assign tag = slot_tag[slot];
    assign start_mask[slot] = row_start & (row_start_slot == 4'(slot));
    assign done_mask[slot] = row_done & (row_done_slot == 4'(slot));
    assign tag_distance[slot] = tag[11:4] - check_y0_high - {7'd0, check_wrap[slot]};
    assign tag_equal[slot] = slot_valid[slot] & (tag_distance[slot] == 8'd0);
    assign tag_newer[slot] = slot_valid[slot] & ~tag_distance[slot][7] & (tag_distance[slot][6:0] != 7'd0);
    assign allocate_have[slot] = check_need[slot] & tag_equal[slot] & (slot_complete[slot] | done_mask[slot]) & ~start_mask[slot];
  end

  assign allocate_evicted = |(check_need & tag_newer);
  assign allocate_ready = ~allocate_evicted & (&(allocate_have | ~check_need));
  assign allocate_open_match = check_need[open_slot] & tag_equal[open_slot];

  // lowest free entry
  always_comb begin
    allocate_pick = '0;
    for (int entry = QUEUE_DEPTH - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        allocate_pick = '0;
        allocate_pick[entry] = 1'b1;
      end
    end
  end

  // Row events, applied one cycle late

  logic start_event;
  logic [11:0] start_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_event <= 1'b0;
      open_slot <= 4'd0;
    end else begin
      start_event <= row_start;
      if (row_start) begin
        open_slot <= row_start_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    start_tag <= row_start_tag;
  end

  // Entry updates

  logic [QUEUE_DEPTH-1:0] start_match;
  logic [QUEUE_DEPTH-1:0] start_newer;
  logic [QUEUE_DEPTH-1:0] resident;
  logic [QUEUE_DEPTH-1:0][4:0] entry_seq;
  logic [QUEUE_DEPTH-1:0] becomes_ready;
  logic [QUEUE_DEPTH-1:0] issue_pick;
  logic [QUEUE_DEPTH-1:0] evict_pick;
  logic issue_go;
  logic evict_go;

  // Compare the committed row with each window once, from the registered event.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    window_t window;
    logic [11:0] distance;
    logic covered;

    assign window = entry_window[entry];
    assign distance = start_tag - {entry_y0_high[entry], window.slot0};
    assign covered = distance[3:0] <= window.height_m1;
    assign start_match[entry] = covered & (distance[11:4] == 8'd0);
    assign start_newer[entry] = covered & ~distance[11] & (distance[10:4] != 7'd0);
    assign entry_seq[entry] = window.seq;

    // The writer commits no row in the cycle after a row completes, so a have bit that was just set
    // never belongs to a slot starting a new row and the start mask is not needed here.
    assign resident[entry] = &(entry_have[entry] | ~entry_need[entry]);
    assign becomes_ready[entry] = entry_valid[entry] & ~entry_ready[entry] & ~entry_evicted[entry] & resident[entry];
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (rst) begin
        entry_valid[entry] <= 1'b0;
        entry_ready[entry] <= 1'b0;
        entry_evicted[entry] <= 1'b0;
      end else if (allocate && allocate_pick[entry]) begin
        entry_valid[entry] <= 1'b1;
        entry_ready[entry] <= allocate_ready;
        entry_evicted[entry] <= allocate_evicted;
      end else if ((issue_go && issue_pick[entry]) || (evict_go && evict_pick[entry])) begin
        entry_valid[entry] <= 1'b0;
        entry_ready[entry] <= 1'b0;
        entry_evicted[entry] <= 1'b0;
      end else begin
        if (becomes_ready[entry]) begin
          entry_ready[entry] <= 1'b1;
        end
        if (start_event && start_newer[entry] && entry_valid[entry] && !entry_ready[entry]) begin
          entry_evicted[entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (allocate && allocate_pick[entry]) begin
        entry_have[entry] <= allocate_have;
        entry_open_match[entry] <= allocate_open_match;
        entry_need[entry] <= check_need;
        entry_y0_high[entry] <= check_y0_high;
        entry_window[entry] <= check_window;
      end else begin
        entry_have[entry] <= (entry_have[entry] & ~start_mask) | (done_mask & {NUM_SLOTS{entry_open_match[entry]}});
        if (start_event) begin
          entry_open_match[entry] <= start_match[entry];
        end
      end
    end
  end

  // age matrix
  always_ff @(posedge clk) begin
    if (allocate) begin
      for (int first = 0; first < QUEUE_DEPTH; first++) begin
        for (int second = 0; second < QUEUE_DEPTH; second++) begin
          if (second > first && allocate_pick[second]) begin
            age[age_index(first, second)] <= 1'b1;
          end else if (second > first && allocate_pick[first]) begin
            age[age_index(first, second)] <= 1'b0;
          end
        end
      end
    end
  end

  // Issue to correlators

  logic [NUM_CORR-1:0][NUM_SLOTS-1:0] corr_pin;
  logic [NUM_CORR-1:0] release_seen;
  logic [NUM_CORR-1:0] corr_open;
  logic [NUM_CORR-1:0] corr_pick;
  window_t pick_window;
  logic [NUM_SLOTS-1:0] pick_need;

  // Release is taken one cycle late to keep the grant path out of the scheduler.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_seen <= '0;
    end else begin
      release_seen <= corr_release;
    end
  end

  // A correlator takes a window only when its previous one is released, so one pin set each is enough.
  always_comb begin
    for (int corr = 0; corr < NUM_CORR; corr++) begin
      corr_open[corr] = corr_free[corr] & ~issue[corr] & ((corr_pin[corr] == '0) | release_seen[corr]);
    end
  end

  always_comb begin
    corr_pick = '0;
    for (int corr = NUM_CORR - 1; corr >= 0; corr--) begin
      if (corr_open[corr]) begin
        corr_pick = '0;
        corr_pick[corr] = 1'b1;
      end
    end
  end

  assign issue_pick = pick_oldest(entry_valid & entry_ready, age);
  assign issue_go = (|issue_pick) & (|corr_open);

  always_comb begin
    pick_window = '0;
    pick_need = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (issue_pick[entry]) begin
        pick_window = pick_window | entry_window[entry];
        pick_need = pick_need | entry_need[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue <= '0;
    end else if (issue_go) begin
      issue <= corr_pick;
    end else begin
      issue <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_go) begin
      issue_window <= pick_window;
    end
  end

  always_ff @(posedge clk) begin
    for (int corr = 0; corr < NUM_CORR; corr++) begin
      if (rst) begin
        corr_pin[corr] <= '0;
      end else if (issue_go && corr_pick[corr]) begin
        corr_pin[corr] <= pick_need;
      end else if (release_seen[corr]) begin
        corr_pin[corr] <= '0;
      end
    end
  end

  // Row pins

  logic [NUM_SLOTS-1:0] pin_next;

  always_comb begin
    pin_next = allocate && allocate_ready ? check_need : '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (entry_ready[entry] || becomes_ready[entry]) begin
        pin_next = pin_next | entry_need[entry];
      end
    end
    for (int corr = 0; corr < NUM_CORR; corr++) begin
      if (!release_seen[corr]) begin
        pin_next = pin_next | corr_pin[corr];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pinned <= '0;
    end else begin
      pinned <= pin_next;
    end
  end

  // Eviction messages, oldest first

  logic [4:0] evict_pick_seq;

  assign evict_pick = pick_oldest(entry_valid & entry_evicted, age);
  assign evict_go = |evict_pick;

  always_comb begin
    evict_pick_seq = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (evict_pick[entry]) begin
        evict_pick_seq = evict_pick_seq | entry_seq[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_valid <= 1'b0;
    end else begin
      evict_valid <= evict_go;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_go) begin
      evict_seq <= evict_pick_seq;
    end
  end

  // Messages to the track unit

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_valid <= 1'b0;
    end else begin
      meta_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    meta_seq <= check_window.seq;
    meta_subject <= check_subject;
    meta_init <= check_init;
    meta_sbase <= check_window.sbase;
    meta_passes <= check_window.passes_m1;
    meta_rejected <= check_reject;
  end

  assign accepted_pulse = meta_valid;
  assign rejected_pulse = meta_valid & meta_rejected;
  assign evicted_pulse = evict_valid;

  // Queue and outstanding limits

  logic [4:0] queue_used;
  logic [4:0] queue_used_next;
  logic [5:0] outstanding;
  logic [5:0] outstanding_next;

  // The queue count covers descriptors still in the input and check registers, so allocation always finds an entry.
  assign queue_used_next = queue_used + 5'(transfer) - 5'(check_valid & check_reject) - 5'(issue_go) - 5'(evict_go);
  assign outstanding_next = outstanding + 6'(transfer) - 6'(retire);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_used <= 5'd0;
      outstanding <= 6'd0;
      drained <= 1'b1;
    end else begin
      queue_used <= queue_used_next;
      outstanding <= outstanding_next;
      drained <= outstanding_next == 6'd0;
    end
  end

  // Clear the port register as the reset asserts, so that dsc_ready drops
  // without a clock edge and leaves the block from this one register.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      dsc_ready_raw <= 1'b0;
    end else begin
      dsc_ready_raw <= ~hold_accept & (queue_used_next < 5'(QUEUE_DEPTH)) & (outstanding_next < 6'(ROB_DEPTH));
    end
  end

endmodule
