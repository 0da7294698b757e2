// Window correlator

module pdaf_correlator
  import pdaf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_enable,

  input  logic                            start,
  input  window_t                         window,
  output logic                            free,
  output logic                            release_window,

  output logic                            req_valid,
  output logic [NUM_BANKS-1:0]            req_bank,
  output logic [7:0]                      req_addr,
  input  logic                            grant,

  input  logic                            rd_valid,
  input  logic [63:0]                     rd_data,

  output logic                            pass_valid,
  input  logic                            pass_ready,
  output logic [4:0]                      pass_seq,
  output logic [1:0]                      pass_index,
  output logic                            pass_last,
  output logic [7:0][SUM_BITS-1:0]        pass_sums
);

  localparam int POSITION_BITS = $clog2(BUF_ENTRIES);
  localparam int COUNT_BITS = $clog2(BUF_ENTRIES + 1);

  // Words of one row for one pass, relative to the hull's first word
  typedef struct packed {
    logic [6:0] first;
    logic [6:0] last;
    logic [3:0] left_offset;
    logic [3:0] right_offset;
    logic [3:0] span;
    logic [1:0] right_lane;
  } geometry_t;

  function automatic geometry_t pass_geometry(
    input logic [8:0]        x0,
    input logic [5:0]        width_words_m1,
    input logic signed [7:0] base
  );
    logic signed [9:0] right_start;
    logic signed [9:0] right_word;
    logic signed [9:0] right_end;
    logic signed [9:0] left_end;
    logic signed [9:0] low;
    logic signed [9:0] high;
    right_start = $signed({8'b0, x0[1:0]}) + 10'(base);
    right_word = right_start >>> 2;
    right_end = (right_start + 10'sd10) >>> 2;
    left_end = {9'b0, x0[1:0] != 2'b00};
    low = (right_word < 0) ? right_word : 10'sd0;
    high = (right_end > left_end) ? right_end : left_end;
    pass_geometry.first = x0[8:2] + low[6:0];
    pass_geometry.last = x0[8:2] + 7'(width_words_m1) + high[6:0];
    pass_geometry.left_offset = 4'(-low);
    pass_geometry.right_offset = 4'(right_word - low);
    pass_geometry.span = 4'(high - low);
    pass_geometry.right_lane = right_start[1:0];
  endfunction

  function automatic logic [POSITION_BITS-1:0] wrap_position(input logic [POSITION_BITS:0] sum);
    if (sum >= (POSITION_BITS+1)'(BUF_ENTRIES)) begin
      wrap_position = POSITION_BITS'(sum - (POSITION_BITS+1)'(BUF_ENTRIES));
    end else begin
      wrap_position = sum[POSITION_BITS-1:0];
    end
  endfunction

  // Clock gate
  logic busy;
  logic gated_clk;

  pdaf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | start | busy),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Window queue for the compute side
  window_t [1:0] window_queue;
  logic [1:0]    queue_count;
  logic          queue_pop;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(start) - 2'(queue_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (queue_pop) begin
      window_queue[0] <= window_queue[1];
    end
    if (start) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
        window_queue[0] <= window;
      end else begin
        window_queue[1] <= window;
      end
    end
  end

  // Request generator state
  window_t           request_window;
  logic              request_active;
  logic [1:0]        request_setup;
  logic [1:0]        request_pass;
  logic [3:0]        request_row;
  logic [3:0]        request_slot;
  logic [6:0]        request_word;
  logic [6:0]        request_first;
  logic [6:0]        request_last;
  logic signed [7:0] request_next_base;
  geometry_t         request_next;
  logic              request_final;
  logic              request_pending;
  logic              row_end_word;
  logic              last_request_row;
  logic              last_request_pass;

  assign request_pending = request_active & (request_setup == 2'd0);
  assign row_end_word = request_word == request_last;
  assign last_request_row = request_row == request_window.height_m1;
  assign last_request_pass = request_pass == request_window.passes_m1;
  assign request_final = row_end_word & last_request_row & last_request_pass;

  // Precompute the next pass's hull
  always_ff @(posedge gated_clk) begin
    request_next <= pass_geometry(request_window.x0, request_window.width_words_m1, request_next_base);
  end

  // Grant loop: the request register reloads in the cycle of its grant and
  // holds on a loss, so the loser retries in the next cycle.
  logic [COUNT_BITS-1:0] free_entries;
  logic       credit_ok;
  logic       advance;
  logic       load;

  assign advance = ~req_valid | grant;
  assign load = advance & request_pending & credit_ok;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else if (advance) begin
      req_valid <= load;
    end
  end

  logic req_final;

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      req_bank <= NUM_BANKS'(1) << request_word[2:0];
      req_addr <= {request_slot, request_word[6:3]};
      req_final <= request_final;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      release_window <= 1'b0;
    end else begin
      release_window <= req_valid & grant & req_final;
    end
  end

  // Step through words, rows and passes
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      request_active <= 1'b0;
      request_setup <= '0;
    end else if (start) begin
      request_active <= 1'b1;
      request_setup <= 2'd2;
    end else if (request_setup == 2'd2) begin
      request_setup <= 2'd1;
    end else if (request_setup == 2'd1) begin
      request_setup <= 2'd0;
    end else if (load && request_final) begin
      request_active <= 1'b0;
    end
  end

  // Form the state after the pending word ahead of the grant, so that the
  // grant only selects it.
  logic [1:0]        advanced_pass;
  logic [3:0]        advanced_row;
  logic [3:0]        advanced_slot;
  logic [6:0]        advanced_word;
  logic [6:0]        advanced_first;
  logic [6:0]        advanced_last;
  logic signed [7:0] advanced_next_base;

  always_comb begin
    advanced_pass = request_pass;
    advanced_row = request_row;
    advanced_slot = request_slot;
    advanced_word = request_word;
    advanced_first = request_first;
    advanced_last = request_last;
    advanced_next_base = request_next_base;
    if (request_setup == 2'd1 || (row_end_word && last_request_row)) begin
      if (request_setup != 2'd1) begin
        advanced_pass = request_pass + 2'd1;
      end
      advanced_next_base = request_next_base + 8'sd8;
      advanced_row = '0;
      advanced_slot = request_window.slot0;
      advanced_word = request_next.first;
      advanced_first = request_next.first;
      advanced_last = request_next.last;
    end else if (!row_end_word) begin
      advanced_word = request_word + 7'd1;
    end else begin
      advanced_row = request_row + 4'd1;
      advanced_slot = request_slot + 4'd1;
      advanced_word = request_first;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      request_window <= window;
      request_next_base <= window.sbase;
      request_pass <= '0;
    end else if (load || request_setup == 2'd1) begin
      request_pass <= advanced_pass;
      request_row <= advanced_row;
      request_slot <= advanced_slot;
      request_word <= advanced_word;
      request_first <= advanced_first;
      request_last <= advanced_last;
      request_next_base <= advanced_next_base;
    end
  end

  // Input register and alignment buffer
  logic                     input_valid;
  logic [63:0]              input_data;
  logic [BUF_ENTRIES-1:0][63:0] buffer;
  logic [POSITION_BITS-1:0] head;
  logic [COUNT_BITS-1:0]   held;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= rd_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    input_data <= rd_data;
  end

  // Write each entry through its own clock gate, to avoid a load enable on
  // every buffer bit.
  logic [BUF_ENTRIES-1:0] tail;
  logic [BUF_ENTRIES-1:0] entry_clk;

  for (genvar e = 0; e < BUF_ENTRIES; e++) begin : g_entry
    pdaf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (input_valid & tail[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      buffer[e] <= input_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      tail <= BUF_ENTRIES'(1);
    end else if (input_valid) begin
      tail <= {tail[BUF_ENTRIES-2:0], tail[BUF_ENTRIES-1]};
    end
  end

  // Compute side state
  window_t           compute_window;
  logic              compute_active;
  logic [1:0]        compute_setup;
  logic [1:0]        compute_pass;
  logic [3:0]        compute_row;
  logic [5:0]        compute_step;
  logic signed [7:0] compute_next_base;
  geometry_t         compute_geometry;
  geometry_t         compute_next;

  assign compute_window = window_queue[0];

  always_ff @(posedge gated_clk) begin
    compute_next <= pass_geometry(compute_window.x0, compute_window.width_words_m1, compute_next_base);
  end

  // Decide whether the next step can issue
  logic       step_issue;
  logic       row_end_step;
  logic       last_compute_row;
  logic       last_compute_pass;
  logic       pass_end_step;
  logic       pass_end_busy;
  logic       pass_start_step;
  logic [3:0] pop_count;

  logic                     stage1_valid;
  logic                     stage1_first;
  logic                     stage1_pass_end;
  logic                     stage1_pass_last;
  logic [1:0]               stage1_pass;
  logic [4:0]               stage1_seq;
  logic [BUF_ENTRIES-1:0]   stage1_left_select;
  logic [BUF_ENTRIES-1:0]   stage1_right_select;
  logic [1:0]               stage1_left_lane;
  logic [1:0]               stage1_right_lane;
  logic                     stage2_valid;
  logic                     stage2_pass_end;
  logic                     stage3_valid;
  logic                     stage3_pass_end;

  assign row_end_step = compute_step == compute_window.width_words_m1;
  assign last_compute_row = compute_row == compute_window.height_m1;
  assign last_compute_pass = compute_pass == compute_window.passes_m1;
  assign pass_end_step = row_end_step & last_compute_row;
  assign pass_start_step = (compute_step == 6'd0) & (compute_row == 4'd0);

  // The accumulators also hold the sums for the track unit, so a pass may
  // start only once the previous pass's sums have been taken.
  assign pass_end_busy = pass_valid | (stage1_valid & stage1_pass_end) | (stage2_valid & stage2_pass_end) | (stage3_valid & stage3_pass_end);

  assign step_issue = compute_active & (compute_setup == 2'd0) & (held > COUNT_BITS'(compute_geometry.span)) & ~(pass_start_step & pass_end_busy);
  assign pop_count = row_end_step ? compute_geometry.span + 4'd1 : 4'd1;
  assign queue_pop = step_issue & pass_end_step & last_compute_pass;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      compute_active <= 1'b0;
      compute_setup <= '0;
    end else if (!compute_active && queue_count != 2'd0) begin
      compute_active <= 1'b1;
      compute_setup <= 2'd2;
    end else if (compute_setup == 2'd2) begin
      compute_setup <= 2'd1;
    end else if (compute_setup == 2'd1) begin
      compute_setup <= 2'd0;
    end else if (queue_pop) begin
      compute_active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!compute_active) begin
      compute_next_base <= compute_window.sbase;
      compute_pass <= '0;
    end else if (compute_setup == 2'd1 || (step_issue && pass_end_step && !last_compute_pass)) begin
      if (compute_setup != 2'd1) begin
        compute_pass <= compute_pass + 2'd1;
      end
      compute_next_base <= compute_next_base + 8'sd8;
      compute_geometry <= compute_next;
      compute_row <= '0;
      compute_step <= '0;
    end else if (step_issue) begin
      if (!row_end_step) begin
        compute_step <= compute_step + 6'd1;
      end else begin
        compute_row <= compute_row + 4'd1;
        compute_step <= '0;
      end
    end
  end

  // Track buffer occupancy and credits
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      head <= '0;
      held <= '0;
    end else begin
      held <= held + COUNT_BITS'(input_valid) - (step_issue ? COUNT_BITS'(pop_count) : '0);
      if (step_issue) begin
        head <= wrap_position({1'b0, head} + (POSITION_BITS+1)'(pop_count));
      end
    end
  end

  // Form both credit counts ahead of the grant, which then only selects
  // one, to keep the adder out of the grant loop.
  logic [COUNT_BITS-1:0] credits_kept;
  logic [COUNT_BITS-1:0] credits_used;

  assign credits_kept = free_entries + (step_issue ? COUNT_BITS'(pop_count) : '0);
  assign credits_used = credits_kept - COUNT_BITS'(1);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      free_entries <= COUNT_BITS'(BUF_ENTRIES);
      credit_ok <= 1'b1;
    end else if (load) begin
      free_entries <= credits_used;
      credit_ok <= credits_used != '0;
    end else begin
      free_entries <= credits_kept;
      credit_ok <= credits_kept != '0;
    end
  end

  // Stage 1: step issued
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= step_issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage1_first <= pass_start_step;
    stage1_pass_end <= pass_end_step;
    stage1_pass_last <= last_compute_pass;
    stage1_pass <= compute_pass;
    stage1_seq <= compute_window.seq;
    stage1_left_select <= BUF_ENTRIES'(1) << wrap_position({1'b0, head} + (POSITION_BITS+1)'(compute_geometry.left_offset));
    stage1_right_select <= BUF_ENTRIES'(1) << wrap_position({1'b0, head} + (POSITION_BITS+1)'(compute_geometry.right_offset));
    stage1_left_lane <= compute_window.x0[1:0];
    stage1_right_lane <= compute_geometry.right_lane;
  end

  // Read the step's words and align the samples
  function automatic logic [BUF_ENTRIES-1:0] rotate_select(input logic [BUF_ENTRIES-1:0] select, input int step);
    return (select << step) | (select >> (BUF_ENTRIES - step));
  endfunction

  function automatic logic [63:0] read_word(input logic [BUF_ENTRIES-1:0] select);
    read_word = '0;
    for (int e = 0; e < BUF_ENTRIES; e++) begin
      read_word = read_word | (buffer[e] & {64{select[e]}});
    end
  endfunction

  logic [7:0][7:0]  left_bytes;
  logic [15:0][7:0] right_bytes;
  logic [3:0][7:0]  left_samples;
  logic [10:0][7:0] right_samples;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [63:0] word;
      word = read_word(rotate_select(stage1_left_select, w));
      for (int c = 0; c < 4; c++) begin
        left_bytes[4*w+c] = word[16*c +: 8];
      end
    end
    for (int w = 0; w < 4; w++) begin
      logic [63:0] word;
      word = read_word(rotate_select(stage1_right_select, w));
      for (int c = 0; c < 4; c++) begin
        right_bytes[4*w+c] = word[16*c+8 +: 8];
      end
    end
    for (int c = 0; c < 4; c++) begin
      left_samples[c] = left_bytes[c + int'(stage1_left_lane)];
    end
    for (int c = 0; c < 11; c++) begin
      right_samples[c] = right_bytes[c + int'(stage1_right_lane)];
    end
  end

  // Stage 2: aligned samples
  logic                     stage2_first;
  logic                     stage2_pass_last;
  logic [1:0]               stage2_pass;
  logic [4:0]               stage2_seq;
  logic [3:0][7:0]          stage2_left;
  logic [10:0][7:0]         stage2_right;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage2_first <= stage1_first;
    stage2_pass_end <= stage1_pass_end;
    stage2_pass_last <= stage1_pass_last;
    stage2_pass <= stage1_pass;
    stage2_seq <= stage1_seq;
    stage2_left <= left_samples;
    stage2_right <= right_samples;
  end

  // Sum four absolute differences for each hypothesis
  logic [7:0][9:0] partial_sums;

  // Take |a - b| as the ones' complement of a negative difference plus one,
  // with the four carries added into the sum.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [3:0][7:0] magnitude;
      logic [3:0]      negative;
      for (int c = 0; c < 4; c++) begin
        logic [8:0] difference;
        difference = {1'b0, stage2_left[c]} - {1'b0, stage2_right[c+k]};
        negative[c] = difference[8];
        magnitude[c] = difference[7:0] ^ {8{difference[8]}};
      end
      partial_sums[k] = 10'(magnitude[0]) + 10'(magnitude[1]) + 10'(magnitude[2]) + 10'(magnitude[3]) + 10'(negative[0]) + 10'(negative[1]) + 10'(negative[2]) + 10'(negative[3]);
    end
  end

  // Stage 3: partial sums
  logic                     stage3_first;
  logic                     stage3_pass_last;
  logic [1:0]               stage3_pass;
  logic [4:0]               stage3_seq;
  logic [7:0][9:0]          stage3_partial;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage3_first <= stage2_first;
    stage3_pass_end <= stage2_pass_end;
    stage3_pass_last <= stage2_pass_last;
    stage3_pass <= stage2_pass;
    stage3_seq <= stage2_seq;
    stage3_partial <= partial_sums;
  end

  // Accumulate, restarting at the first step of a pass
  logic [7:0][SUM_BITS-1:0] accumulators;
  logic [7:0][SUM_BITS-1:0] accumulated;

  // Select after the adder so that the first-step flag, with its wide
  // fanout, stays off the carry path.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (stage3_first) begin
        accumulated[k] = SUM_BITS'(stage3_partial[k]);
      end else begin
        accumulated[k] = accumulators[k] + SUM_BITS'(stage3_partial[k]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage3_valid) begin
      accumulators <= accumulated;
    end
  end

  // Offer the pass sums until the track unit takes them
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pass_valid <= 1'b0;
    end else if (stage3_valid && stage3_pass_end) begin
      pass_valid <= 1'b1;
    end else if (pass_ready) begin
      pass_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage3_valid && stage3_pass_end) begin
      pass_seq <= stage3_seq;
      pass_index <= stage3_pass;
      pass_last <= stage3_pass_last;
    end
  end

  assign pass_sums = accumulators;

  // Offer a new window once requests are done and the queue has room
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      free <= 1'b1;
    end else begin
      free <= ~(start | request_active & ~(load & request_final)) & (queue_count + 2'(start) - 2'(queue_pop) < 2'd2);
    end
  end

  // Keep the clock running while any work or read is outstanding
  assign busy = request_active | (queue_count != 2'd0) | req_valid | release_window | (free_entries != COUNT_BITS'(BUF_ENTRIES)) | input_valid | stage1_valid | stage2_valid | stage3_valid | pass_valid;

  // Check the handshakes
  always_ff @(posedge clk) begin
    start_when_free: assert (rst || !start || free);
    buffer_room: assert (rst || !input_valid || held != COUNT_BITS'(BUF_ENTRIES));
  end

endmodule
