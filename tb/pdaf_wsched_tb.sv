// PDAF window scheduler testbench

`timescale 1ns/1ps

module pdaf_wsched_tb;

  import pdaf_pkg::*;

  // case file commands
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_DESC = 8'h02;
  localparam logic [7:0] OP_RING_WRITE = 8'h03;
  localparam logic [7:0] OP_APPLY = 8'h04;
  localparam logic [7:0] OP_EXPECT = 8'h05;
  localparam logic [7:0] OP_SYNC = 8'h06;
  localparam logic [7:0] OP_MARK = 8'h07;
  localparam int MAX_COMMANDS = 65536;

  // timing of clocks, resets and the ring
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS = 1.37;
  localparam real RESET_NS = 80.0;
  localparam int GATE_EDGES = 3;
  localparam int RING_FIRST_EDGE = 7;
  localparam int RING_FORWARD_EDGES = 2;
  localparam int CORE_RELEASE_EDGES = 3;

  // limits checked at the ports
  localparam int MAX_OUTSTANDING = 32;
  localparam int WINDOW_RESULTS = 32;
  localparam int WINDOW_BOUND_AT_8 = 1700;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int APPLY_POLLS = 3000;
  localparam int MAX_ERRORS = 20;

  // ring word tags
  localparam logic [1:0] TAG_PASS = 2'd0;
  localparam logic [1:0] TAG_REPLY = 2'd1;
  localparam logic [1:0] TAG_JUNK = 2'd2;
  localparam logic [1:0] TAG_ANY = 2'd3;

  // descriptor and result fields
  localparam int RESULT_SEQ_LSB = 51;
  localparam int RESULT_FLAGS_LSB = 56;

  typedef struct packed {
    logic [11:0] row;
    logic [6:0]  col;
    logic [63:0] data;
  } beat_t;

  typedef struct packed {
    logic        valid;
    logic [15:0] data;
    logic [1:0]  tag;
  } ring_word_t;

  // clocks
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ports
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ph_valid = 1'b0;
  logic        ph_ready;
  logic [63:0] ph_data = '0;
  logic [11:0] ph_row = '0;
  logic [6:0]  ph_col = '0;
  logic        dsc_valid = 1'b0;
  logic        dsc_ready;
  logic [63:0] dsc_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic [1:0]  ring_in_tag = TAG_PASS;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  pdaf_wsched dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ph_valid       (ph_valid),
    .ph_ready       (ph_ready),
    .ph_data        (ph_data),
    .ph_row         (ph_row),
    .ph_col         (ph_col),
    .dsc_valid      (dsc_valid),
    .dsc_ready      (dsc_ready),
    .dsc_data       (dsc_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_name = "";
  bit full_rate = 1'b0;
  bit early_apply = 1'b0;
  int unsigned seed = 1;
  int unsigned timeout_us = 2000;

  // verdict
  bit finished = 1'b0;
  int unsigned error_count = 0;
  logic [31:0] phase_errors;
  logic [31:0] descriptor_errors;
  logic [31:0] result_errors;
  logic [31:0] ring_errors;

  function automatic int unsigned total_errors();
    return error_count + phase_errors + descriptor_errors + result_errors + ring_errors;
  endfunction

  task automatic finish_run();
    if (!finished) begin
      if (total_errors() == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", total_errors(), test_name);
      end
      finished = 1'b1;
    end
    $finish;
  endtask

  function automatic void report_error(input string message);
    if (finished)
      return;
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void progress(input string message);
    if (!finished)
      $display("[%10.3f ns] %s", $realtime, message);
  endfunction

  // Stop soon after the first errors so the log shows the cause, not its echoes
  always @(posedge clk) begin
    if (!finished && total_errors() >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      finish_run();
    end
  end

  // random numbers
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int unsigned percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic int unsigned random_range(input int unsigned low, input int unsigned high);
    return low + random_word() % (high - low + 1);
  endfunction

  // cycle counts
  longint unsigned cycle = 0;
  longint unsigned last_progress = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void note_progress();
    last_progress = cycle;
  endfunction

  // watchdog
  always @(posedge clk) begin
    if (!finished && cycle - last_progress > WATCHDOG_CYCLES) begin
      report_error($sformatf("watchdog: nothing moved at any port for %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
  end

  initial begin
    #(timeout_us * 1000.0);
    report_error($sformatf("time-out after %0d us", timeout_us));
    finish_run();
  end

  // port monitors
  pdaf_stream_monitor #(
    .NAME("phase"),
    .WIDTH(83),
    .BLOCK_DRIVES_VALID(1'b0),
    .GATE_EDGES(GATE_EDGES)
  ) u_phase_monitor (
    .clk     (clk),
    .reset_n (rst_n),
    .valid   (ph_valid),
    .ready   (ph_ready),
    .data    ({ph_row, ph_col, ph_data}),
    .quiet   (finished),
    .errors  (phase_errors)
  );

  pdaf_stream_monitor #(
    .NAME("descriptor"),
    .WIDTH(64),
    .BLOCK_DRIVES_VALID(1'b0),
    .GATE_EDGES(GATE_EDGES)
  ) u_descriptor_monitor (
    .clk     (clk),
    .reset_n (rst_n),
    .valid   (dsc_valid),
    .ready   (dsc_ready),
    .data    (dsc_data),
    .quiet   (finished),
    .errors  (descriptor_errors)
  );

  pdaf_stream_monitor #(
    .NAME("result"),
    .WIDTH(64),
    .BLOCK_DRIVES_VALID(1'b1),
    .GATE_EDGES(GATE_EDGES)
  ) u_result_monitor (
    .clk     (clk),
    .reset_n (rst_n),
    .valid   (res_valid),
    .ready   (res_ready),
    .data    (res_data),
    .quiet   (finished),
    .errors  (result_errors)
  );

  // The ring has no backpressure, so ready is tied high and only the reset gating is checked
  pdaf_stream_monitor #(
    .NAME("ring out"),
    .WIDTH(16),
    .BLOCK_DRIVES_VALID(1'b1),
    .GATE_EDGES(GATE_EDGES)
  ) u_ring_monitor (
    .clk     (ring_clk),
    .reset_n (ring_rst_n),
    .valid   (ring_out_valid),
    .ready   (1'b1),
    .data    (ring_out_data),
    .quiet   (finished),
    .errors  (ring_errors)
  );

  // reset gating at the ports
  // A pin reset closes its ports without waiting for a clock edge, in both modes, so
  // every edge that sees the pin low must see the ports closed. Values are sampled
  // just before the edge, so a pin that the bench moves in the edge's own time step
  // counts from the next edge. At power-up the pin is low from time zero and acts
  // only at the first edge, which is not judged.
  clocking core_sample @(posedge clk);
    input rst_n, ph_valid, ph_ready, dsc_valid, dsc_ready, res_valid, res_ready;
  endclocking

  clocking ring_sample @(posedge ring_clk);
    input ring_rst_n, ring_out_valid;
  endclocking

  bit core_sample_seen = 1'b0;
  bit ring_sample_seen = 1'b0;

  always @(core_sample) begin
    if (core_sample_seen && !core_sample.rst_n) begin
      if ((core_sample.ph_valid && core_sample.ph_ready) || (core_sample.dsc_valid && core_sample.dsc_ready)
          || (core_sample.res_valid && core_sample.res_ready))
        report_error($sformatf("transfer at a clk edge with rst_n low (phase %b, descriptor %b, result %b)",
                               core_sample.ph_valid && core_sample.ph_ready, core_sample.dsc_valid && core_sample.dsc_ready,
                               core_sample.res_valid && core_sample.res_ready));
      else if (core_sample.ph_ready || core_sample.dsc_ready || core_sample.res_valid)
        report_error($sformatf("port open at a clk edge with rst_n low (ph_ready %b, dsc_ready %b, res_valid %b)",
                               core_sample.ph_ready, core_sample.dsc_ready, core_sample.res_valid));
    end
    core_sample_seen = 1'b1;
  end

  always @(ring_sample) begin
    if (ring_sample_seen && !ring_sample.ring_rst_n && ring_sample.ring_out_valid)
      report_error("ring_out_valid high at a ring_clk edge with ring_rst_n low");
    ring_sample_seen = 1'b1;
  end

  // core traffic state
  beat_t beat_queue[$];
  logic [63:0] descriptor_queue[$];
  logic [63:0] expect_queue[$];
  logic [63:0] result_queue[$];
  bit core_hold = 1'b0;
  bit ph_junk = 1'b0;
  bit dsc_junk = 1'b0;
  int unsigned gap_percent = 30;
  int unsigned stall_percent = 30;
  int unsigned outstanding = 0;
  int unsigned max_outstanding = 0;
  int unsigned seq_offset = 0;

  // counts since the last core reset
  int unsigned descriptors_since_reset = 0;
  int unsigned results_since_reset = 0;
  int unsigned rejected_since_reset = 0;
  int unsigned evicted_since_reset = 0;

  // counts of the case being played
  int unsigned beats_play = 0;
  int unsigned descriptors_play = 0;
  int unsigned results_play = 0;
  int unsigned matched_play = 0;

  // throughput window
  bit mark_armed = 1'b0;
  bit window_open = 1'b0;
  bit window_done = 1'b0;
  longint unsigned window_start = 0;
  longint unsigned window_cycles = 0;
  int unsigned window_target = 0;

  // phase driver
  always @(posedge clk) begin
    beat_t beat;
    bit taken;

    taken = ph_valid && ph_ready;
    if (taken && !ph_junk) begin
      beats_play++;
      note_progress();
    end

    // Offer junk during a core reset, so an open port would be caught
    if (core_hold) begin
      if (taken || !ph_valid || !ph_junk) begin
        ph_valid <= 1'b1;
        ph_junk <= 1'b1;
        ph_row <= random_word();
        ph_col <= random_word();
        ph_data <= {random_word(), random_word()};
      end
    end else if (taken || !ph_valid || ph_junk) begin
      if (beat_queue.size() > 0 && (full_rate || chance(100 - gap_percent))) begin
        beat = beat_queue.pop_front();
        ph_valid <= 1'b1;
        ph_junk <= 1'b0;
        ph_row <= beat.row;
        ph_col <= beat.col;
        ph_data <= beat.data;
      end else begin
        // Scramble the idle bus, since nothing may be taken from it while valid is low
        ph_valid <= 1'b0;
        ph_junk <= 1'b0;
        ph_row <= random_word();
        ph_col <= random_word();
        ph_data <= {random_word(), random_word()};
      end
    end
  end

  // result scoreboard
  function automatic string describe_result(input logic [63:0] result);
    return $sformatf("seq %0d subject %0d flags %02h defocus %06h velocity %06h",
                     result[55:51], result[50:48], result[63:56], result[23:0], result[47:24]);
  endfunction

  function automatic void compare_results();
    logic [63:0] expected;
    logic [63:0] seen;

    while (expect_queue.size() > 0 && result_queue.size() > 0) begin
      expected = expect_queue.pop_front();
      seen = result_queue.pop_front();
      matched_play++;
      if (seen !== expected) begin
        report_error($sformatf("result %0d of the case differs", matched_play));
        if (!finished) begin
          $display("    expected %016h: %s", expected, describe_result(expected));
          $display("    received %016h: %s", seen, describe_result(seen));
        end
      end
    end
  endfunction

  function automatic void push_expect(input logic [63:0] result);
    logic [63:0] shifted;

    // Shift sequence numbers past descriptors that the bench sent itself since the last core reset
    shifted = result;
    shifted[RESULT_SEQ_LSB +: 5] = result[RESULT_SEQ_LSB +: 5] + seq_offset[4:0];
    expect_queue.push_back(shifted);
    compare_results();
  endfunction

  // descriptor driver and result sink
  function automatic void take_descriptor();
    if (outstanding >= MAX_OUTSTANDING)
      report_error($sformatf("descriptor accepted with %0d outstanding at the ports", outstanding));
    if (mark_armed) begin
      mark_armed = 1'b0;
      window_open = 1'b1;
      window_start = cycle;
      window_target = results_play + outstanding + WINDOW_RESULTS;
    end
    outstanding++;
    if (outstanding > max_outstanding)
      max_outstanding = outstanding;
    descriptors_play++;
    descriptors_since_reset++;
    note_progress();
  endfunction

  function automatic void take_result();
    note_progress();
    if (outstanding == 0) begin
      report_error($sformatf("result with no descriptor outstanding: %s", describe_result(res_data)));
    end else begin
      outstanding--;
    end
    results_play++;
    results_since_reset++;
    if (res_data[RESULT_FLAGS_LSB + FLAG_REJECTED])
      rejected_since_reset++;
    if (res_data[RESULT_FLAGS_LSB + FLAG_EVICTED])
      evicted_since_reset++;
    result_queue.push_back(res_data);
    compare_results();
    if (window_open && results_play == window_target) begin
      window_open = 1'b0;
      window_done = 1'b1;
      window_cycles = cycle - window_start;
    end
  endfunction

  // Take descriptors before results, so the outstanding count is the one before the edge
  always @(posedge clk) begin
    bit taken;

    taken = dsc_valid && dsc_ready;
    if (taken && !dsc_junk)
      take_descriptor();
    if (res_valid && res_ready)
      take_result();

    // Offer junk during a core reset, so an open port would be caught
    if (core_hold) begin
      if (taken || !dsc_valid || !dsc_junk) begin
        dsc_valid <= 1'b1;
        dsc_junk <= 1'b1;
        dsc_data <= {random_word(), random_word()};
      end
    end else if (taken || !dsc_valid || dsc_junk) begin
      if (descriptor_queue.size() > 0 && (full_rate || chance(100 - gap_percent))) begin
        dsc_valid <= 1'b1;
        dsc_junk <= 1'b0;
        dsc_data <= descriptor_queue.pop_front();
      end else begin
        dsc_valid <= 1'b0;
        dsc_junk <= 1'b0;
        dsc_data <= {random_word(), random_word()};
      end
    end

    // Keep ready high during a core reset, so an open port would be caught
    res_ready <= core_hold || full_rate || chance(100 - stall_percent);
  end

  // ring driver and forwarding check
  ring_word_t ring_tx[$];
  logic [15:0] ring_replies[$];
  bit ring_hold = 1'b0;
  int unsigned ring_high_edges = 0;
  longint unsigned ring_edge = 0;
  ring_word_t ring_history_1 = '0;
  ring_word_t ring_history_2 = '0;

  always @(posedge ring_clk) begin
    ring_word_t sampled;
    ring_word_t word;

    ring_edge++;
    ring_high_edges = ring_rst_n ? ring_high_edges + 1 : 0;
    sampled = '{valid: ring_in_valid, data: ring_in_data, tag: ring_in_tag};

    // Compare each word with the one the node sampled two edges earlier
    if (ring_high_edges >= RING_FIRST_EDGE + RING_FORWARD_EDGES) begin
      if (ring_out_valid !== ring_history_2.valid) begin
        report_error($sformatf("ring out valid %b, sent %b two cycles earlier", ring_out_valid, ring_history_2.valid));
      end else if (ring_history_2.valid && ring_history_2.tag == TAG_REPLY) begin
        ring_replies.push_back(ring_out_data);
      end else if (ring_history_2.valid && ring_history_2.tag == TAG_PASS && ring_out_data !== ring_history_2.data) begin
        report_error($sformatf("ring word %04h forwarded as %04h", ring_history_2.data, ring_out_data));
      end
    end
    ring_history_2 = ring_history_1;
    ring_history_1 = sampled;

    // Send junk for other nodes during a ring reset
    if (ring_hold) begin
      ring_in_valid <= random_word() % 2 == 0;
      ring_in_data <= {4'hA, random_word() & 32'h0fff};
      ring_in_tag <= TAG_JUNK;
    end else if (ring_tx.size() > 0) begin
      word = ring_tx.pop_front();
      ring_in_valid <= word.valid;
      ring_in_data <= word.data;
      ring_in_tag <= word.tag;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= random_word();
      ring_in_tag <= TAG_PASS;
    end
  end

  // parameter registers as the bench wrote them
  logic [23:0] shadow_model [5];
  logic [23:0] staged_model [5];
  logic [23:0] default_params [5];

  initial begin
    default_params[0] = DEFAULT_Q_D;
    default_params[1] = DEFAULT_Q_V;
    default_params[2] = DEFAULT_R;
    default_params[3] = DEFAULT_P0_D;
    default_params[4] = DEFAULT_P0_V;
    for (int i = 0; i < 5; i++) begin
      shadow_model[i] = default_params[i];
      staged_model[i] = default_params[i];
    end
  end

  function automatic bit is_param(input logic [7:0] register);
    return register >= REG_Q_D && register <= REG_P0_V;
  endfunction

  // ring transactions
  function automatic void ring_push(input logic valid, input logic [15:0] data, input logic [1:0] tag);
    ring_tx.push_back('{valid: valid, data: data, tag: tag});
  endfunction

  task automatic ring_idle(input int unsigned edges);
    repeat (edges) @(posedge ring_clk);
  endtask

  task automatic ring_flush();
    while (ring_tx.size() > 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic ring_settle();
    while (ring_high_edges < RING_FIRST_EDGE)
      @(posedge ring_clk);
  endtask

  task automatic ring_packet(input logic [3:0] node, input logic write, input logic [7:0] register,
                             input logic [31:0] value, input int unsigned words, input logic [1:0] data_tag);
    ring_push(1'b1, {node, write, 3'b000, register}, TAG_PASS);
    if (words > 1)
      ring_push(1'b1, value[31:16], data_tag);
    if (words > 2)
      ring_push(1'b1, value[15:0], data_tag);
    ring_push(1'b0, 16'h0000, TAG_PASS);
    ring_flush();
    note_progress();
  endtask

  task automatic ring_write(input logic [7:0] register, input logic [31:0] value);
    ring_settle();
    ring_packet(RING_NODE_ID, 1'b1, register, value, 3, TAG_PASS);
    if (is_param(register))
      shadow_model[register - REG_Q_D] = value[23:0];
  endtask

  task automatic ring_read(input logic [7:0] register, output logic [31:0] value);
    int unsigned waited;

    ring_settle();
    ring_replies.delete();
    ring_packet(RING_NODE_ID, 1'b0, register, 32'hffff_ffff, 3, TAG_REPLY);
    waited = 0;
    while (ring_replies.size() < 2 && waited < 8) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_replies.size() < 2) begin
      report_error($sformatf("no answer to a read of register %02h", register));
      value = 'x;
    end else begin
      value = {ring_replies[0], ring_replies[1]};
    end
    note_progress();
  endtask

  task automatic expect_register(input logic [7:0] register, input logic [31:0] expected, input string context_text);
    logic [31:0] value;

    ring_read(register, value);
    if (value !== expected)
      report_error($sformatf("%s: register %02h reads %08h, expected %08h", context_text, register, value, expected));
  endtask

  task automatic expect_shadows(input string context_text);
    for (int i = 0; i < 5; i++)
      expect_register(REG_Q_D + i, {8'h00, shadow_model[i]}, context_text);
  endtask

  task automatic read_status(output logic [31:0] status);
    ring_read(REG_STATUS, status);
  endtask

  // Poll STATUS until the apply handshake is done, and fail on a hang
  task automatic wait_apply_done(input string context_text);
    logic [31:0] status;
    int unsigned polls;

    polls = 0;
    read_status(status);
    while (status[0] !== 1'b0 && polls < APPLY_POLLS) begin
      read_status(status);
      polls++;
    end
    if (status[0] !== 1'b0)
      report_error($sformatf("%s: apply still busy after %0d polls", context_text, polls));
  endtask

  task automatic ring_apply(input string context_text);
    ring_write(REG_CONTROL, 32'h0000_0001);
    for (int i = 0; i < 5; i++)
      staged_model[i] = shadow_model[i];
    wait_apply_done(context_text);
  endtask

  task automatic wait_params_valid(input string context_text);
    logic [31:0] status;
    int unsigned polls;

    polls = 0;
    read_status(status);
    while ((status[2] !== 1'b1 || status[0] !== 1'b0) && polls < APPLY_POLLS) begin
      read_status(status);
      polls++;
    end
    if (status[2] !== 1'b1 || status[0] !== 1'b0)
      report_error($sformatf("%s: STATUS %08h, parameters never became valid", context_text, status));
  endtask

  task automatic clear_ignored_flag();
    logic [31:0] status;

    ring_write(REG_STATUS, 32'h0000_0002);
    read_status(status);
    if (status[1] !== 1'b0)
      report_error($sformatf("STATUS %08h, apply-ignored flag did not clear", status));
  endtask

  // Read the status counters until the next snapshot shows the bench's own counts
  task automatic check_counters(input string context_text);
    logic [31:0] accepted;
    logic [31:0] results;
    logic [31:0] rejected;
    logic [31:0] evicted;
    bit agree;

    agree = 1'b0;
    for (int attempt = 0; attempt < 40 && !agree; attempt++) begin
      ring_read(REG_ACCEPTED, accepted);
      ring_read(REG_RESULTS, results);
      ring_read(REG_REJECTED, rejected);
      ring_read(REG_EVICTED, evicted);
      agree = accepted === {16'h0, descriptors_since_reset[15:0]}
           && results === {16'h0, results_since_reset[15:0]}
           && rejected === {16'h0, rejected_since_reset[15:0]}
           && evicted === {16'h0, evicted_since_reset[15:0]};
      if (!agree)
        ring_idle(10);
    end
    if (!agree) begin
      report_error($sformatf("%s: counters read accepted %0d results %0d rejected %0d evicted %0d",
                             context_text, accepted, results, rejected, evicted));
      report_error($sformatf("%s: counters expected accepted %0d results %0d rejected %0d evicted %0d",
                             context_text, descriptors_since_reset, results_since_reset,
                             rejected_since_reset, evicted_since_reset));
    end else begin
      progress($sformatf("%s: counters agree, %0d accepted, %0d rejected, %0d evicted",
                         context_text, accepted, rejected, evicted));
    end
  endtask

  // resets
  bit abort_play = 1'b0;

  function automatic void forget_core_traffic();
    beat_queue.delete();
    descriptor_queue.delete();
    expect_queue.delete();
    result_queue.delete();
    outstanding = 0;
    seq_offset = 0;
    descriptors_since_reset = 0;
    results_since_reset = 0;
    rejected_since_reset = 0;
    evicted_since_reset = 0;
    mark_armed = 1'b0;
    window_open = 1'b0;
  endfunction

  // Random sub-cycle offset that keeps clear of the clock edges
  task automatic random_phase(input real span_ns);
    #(span_ns * random_range(50, 950) / 1000.0);
  endtask

  task automatic core_reset(input real length_ns);
    core_hold = 1'b1;
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    forget_core_traffic();
    core_hold = 1'b0;
    note_progress();
  endtask

  task automatic ring_reset(input real length_ns);
    ring_hold = 1'b1;
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
    ring_tx.delete();
    ring_hold = 1'b0;
    for (int i = 0; i < 5; i++)
      shadow_model[i] = default_params[i];
    note_progress();
  endtask

  // Release the ring reset 1 ns after a ring_clk edge, so later edges can be counted from it
  task automatic ring_reset_aligned();
    @(posedge ring_clk);
    #(1.0);
    ring_hold = 1'b1;
    ring_rst_n = 1'b0;
    repeat (16) @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b1;
    ring_tx.delete();
    ring_hold = 1'b0;
    for (int i = 0; i < 5; i++)
      shadow_model[i] = default_params[i];
    note_progress();
  endtask

  task automatic both_resets(input real length_ns, input real skew_ns);
    core_hold = 1'b1;
    ring_hold = 1'b1;
    rst_n = 1'b0;
    #(skew_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    forget_core_traffic();
    core_hold = 1'b0;
    #(skew_ns);
    ring_rst_n = 1'b1;
    ring_tx.delete();
    ring_hold = 1'b0;
    for (int i = 0; i < 5; i++) begin
      shadow_model[i] = default_params[i];
      staged_model[i] = default_params[i];
    end
    note_progress();
  endtask

  // Bring the block up from power-on and wait for its first parameter set
  task automatic power_up();
    repeat (4) @(posedge clk);
    random_phase(period_ns);
    both_resets(RESET_NS + 20.0, 0.0);
    ring_settle();
    wait_params_valid("power-up");
    progress("power-up done");
  endtask

  // case player
  logic [103:0] commands [MAX_COMMANDS];
  string loaded_case = "";
  int unsigned case_descriptors = 0;
  int unsigned case_expects = 0;
  bit case_marked = 1'b0;
  bit ring_command_active = 1'b0;

  task automatic load_case(input string name);
    string path;
    int file;

    if (name == loaded_case)
      return;
    path = {"tests/cases/", name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open case file %s", path));
      finish_run();
      return;
    end
    $fclose(file);
    for (int i = 0; i < MAX_COMMANDS; i++)
      commands[i] = '0;
    $readmemh(path, commands);
    if (commands[MAX_COMMANDS - 1] != '0) begin
      report_error($sformatf("case file %s has more than %0d commands", path, MAX_COMMANDS - 1));
      finish_run();
      return;
    end
    case_descriptors = 0;
    case_expects = 0;
    case_marked = 1'b0;
    for (int i = 0; i < MAX_COMMANDS && commands[i][103:96] != OP_END; i++) begin
      if (commands[i][103:96] == OP_DESC)
        case_descriptors++;
      if (commands[i][103:96] == OP_EXPECT)
        case_expects++;
      if (commands[i][103:96] == OP_MARK)
        case_marked = 1'b1;
    end
    if (case_descriptors != case_expects) begin
      report_error($sformatf("case %s has %0d descriptors but %0d expected results", name, case_descriptors, case_expects));
      finish_run();
    end
    loaded_case = name;
  endtask

  function automatic bit core_sent_all();
    return beat_queue.size() == 0 && descriptor_queue.size() == 0 && !ph_valid && !dsc_valid;
  endfunction

  // Look past shadow register writes for the APPLY they prepare
  function automatic bit apply_follows(input int unsigned start);
    int unsigned position;

    position = start;
    while (position < MAX_COMMANDS && commands[position][103:96] == OP_RING_WRITE)
      position++;
    return position < MAX_COMMANDS && commands[position][103:96] == OP_APPLY;
  endfunction

  task automatic wait_sent();
    while (!abort_play && !core_sent_all())
      @(posedge clk);
  endtask

  task automatic play_case(input string name);
    logic [7:0] opcode;
    logic [95:0] operand;
    int unsigned index;
    int unsigned needed;

    load_case(name);
    beats_play = 0;
    descriptors_play = 0;
    results_play = 0;
    matched_play = 0;
    window_done = 1'b0;
    progress($sformatf("play %s: %0d descriptors", name, case_descriptors));

    index = 0;
    while (!abort_play && index < MAX_COMMANDS) begin
      opcode = commands[index][103:96];
      operand = commands[index][95:0];
      index++;
      if (opcode == OP_END)
        break;
      case (opcode)
        OP_BEAT: begin
          beat_queue.push_back('{row: operand[91:80], col: operand[70:64], data: operand[63:0]});
        end
        OP_DESC: begin
          descriptor_queue.push_back(operand[63:0]);
        end
        OP_EXPECT: begin
          push_expect(operand[63:0]);
        end
        OP_MARK: begin
          mark_armed = 1'b1;
        end
        OP_SYNC: begin
          // Send an APPLY that follows a SYNC while the windows before it still run, so the block must drain itself
          needed = operand[15:0];
          if (early_apply && apply_follows(index)) begin
            wait_sent();
            progress($sformatf("apply sent with %0d descriptors outstanding", outstanding));
          end else begin
            while (!abort_play && !(core_sent_all() && results_play >= needed))
              @(posedge clk);
          end
        end
        OP_RING_WRITE: begin
          ring_command_active = 1'b1;
          ring_write(operand[39:32], operand[31:0]);
          ring_command_active = 1'b0;
        end
        OP_APPLY: begin
          // Send every earlier descriptor first, since the case gives them the old set
          wait_sent();
          ring_command_active = 1'b1;
          if (!abort_play)
            ring_apply($sformatf("apply in case %s", name));
          ring_command_active = 1'b0;
        end
        default: begin
          report_error($sformatf("case %s line %0d: unknown command %02h", name, index, opcode));
          finish_run();
        end
      endcase
    end

    // Wait for every result and match the last ones
    wait_sent();
    while (!abort_play && results_play < descriptors_play)
      @(posedge clk);
    if (abort_play) begin
      progress($sformatf("play %s stopped after %0d descriptors and %0d results", name, descriptors_play, results_play));
      return;
    end
    repeat (8) @(posedge clk);
    compare_results();
    if (results_play != descriptors_play || expect_queue.size() != 0 || result_queue.size() != 0)
      report_error($sformatf("case %s: %0d descriptors, %0d results, %0d expected left, %0d received unmatched",
                             name, descriptors_play, results_play, expect_queue.size(), result_queue.size()));
    progress($sformatf("play %s done: %0d beats, %0d descriptors, %0d results, most outstanding %0d",
                       name, beats_play, descriptors_play, results_play, max_outstanding));
  endtask

  // Print the throughput figures and hold them to the bound
  task automatic report_window();
    if (!window_done) begin
      report_error("throughput window never closed: fewer than 32 results after MARK");
      return;
    end
    $display("FIGURE window_cycles %0d", window_cycles);
    $display("FIGURE correlators %0d", NUM_CORR);
    if (window_cycles * NUM_CORR > WINDOW_BOUND_AT_8 * 8)
      report_error($sformatf("window took %0d cycles, bound %0d at %0d correlators",
                             window_cycles, WINDOW_BOUND_AT_8 * 8 / NUM_CORR, NUM_CORR));
    else
      progress($sformatf("window took %0d cycles, bound %0d at %0d correlators",
                         window_cycles, WINDOW_BOUND_AT_8 * 8 / NUM_CORR, NUM_CORR));
  endtask

  // bench descriptors with results known without the model
  function automatic logic [63:0] make_descriptor(input logic [2:0] subject, input logic [8:0] x0,
                                                   input logic [11:0] y0, input logic [5:0] width_words_m1,
                                                   input logic [3:0] height_m1, input logic signed [7:0] sbase,
                                                   input logic [1:0] passes_m1);
    descriptor_t descriptor;

    descriptor = '0;
    descriptor.subject = subject;
    descriptor.x0 = x0;
    descriptor.y0 = y0;
    descriptor.width_words_m1 = width_words_m1;
    descriptor.height_m1 = height_m1;
    descriptor.sbase = sbase;
    descriptor.passes_m1 = passes_m1;
    return descriptor;
  endfunction

  function automatic logic [63:0] flag_result(input logic [2:0] subject, input int unsigned flag);
    logic [63:0] result;

    result = '0;
    result[50:48] = subject;
    result[55:51] = descriptors_since_reset[4:0] + descriptor_queue.size();
    result[RESULT_FLAGS_LSB + flag] = 1'b1;
    return result;
  endfunction

  // Send a descriptor whose shifts leave -40..+40, so it is rejected at once
  task automatic send_rejected_probe();
    logic [2:0] subject;

    subject = random_word();
    expect_queue.push_back(flag_result(subject, FLAG_REJECTED));
    descriptor_queue.push_back(make_descriptor(subject, 9'd100, 12'd0, 6'd0, 4'd0, -8'sd41, 2'd0));
    seq_offset++;
    while (outstanding > 0 || descriptor_queue.size() > 0 || dsc_valid || expect_queue.size() > 0)
      @(posedge clk);
  endtask

  // Hold a window on a row that is never written, so the block cannot drain.
  // Use it only right after a core reset, because an older tag in its slot would evict it at once.
  localparam logic [11:0] HOLD_ROW = 12'd4000;

  task automatic send_hold_probe(output logic [2:0] subject);
    subject = random_word();
    expect_queue.push_back(flag_result(subject, FLAG_EVICTED));
    descriptor_queue.push_back(make_descriptor(subject, 9'd0, HOLD_ROW, 6'd0, 4'd0, 8'sd0, 2'd0));
    seq_offset++;
    while (descriptor_queue.size() > 0 || dsc_valid)
      @(posedge clk);
  endtask

  // Write a newer row into the held window's slot, so it is evicted and the block can drain
  task automatic release_hold_probe();
    for (int col = 0; col < ROW_WORDS; col++)
      beat_queue.push_back('{row: HOLD_ROW + 12'd16, col: col[6:0], data: {random_word(), random_word()}});
    while (outstanding > 0 || beat_queue.size() > 0 || ph_valid || expect_queue.size() > 0)
      @(posedge clk);
  endtask

  function automatic bit staged_defaults();
    for (int i = 0; i < 5; i++)
      if (staged_model[i] != default_params[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // Stage and apply the defaults again where a case left its own set behind
  task automatic restore_defaults();
    wait_params_valid("restore defaults");
    for (int i = 0; i < 5; i++)
      if (shadow_model[i] != default_params[i])
        ring_write(REG_Q_D + i, {8'h00, default_params[i]});
    if (!staged_defaults())
      ring_apply("restore defaults");
  endtask

  // Start a case from a core reset, as the model does
  task automatic fresh_play(input string name);
    core_reset(RESET_NS);
    restore_defaults();
    play_case(name);
  endtask

  // Play a case and apply a core reset in the middle of it
  task automatic core_reset_during(input string name, input bit with_ring);
    bit fired;

    fired = 1'b0;
    fork
      play_case(name);
      begin
        while (descriptors_play < case_descriptors / 2 + 1 && results_play < case_descriptors)
          @(posedge clk);
        repeat (random_range(0, 40)) @(posedge clk);
        random_phase(period_ns);
        if (results_play < descriptors_play || beat_queue.size() > 0) begin
          fired = 1'b1;
          abort_play = 1'b1;
          progress($sformatf("%s reset with %0d outstanding", with_ring ? "both" : "core", outstanding));
          if (with_ring)
            both_resets(RESET_NS, period_ns * random_range(0, 3));
          else
            core_reset(RESET_NS);
        end
      end
    join
    abort_play = 1'b0;
    if (!fired)
      report_error($sformatf("case %s ended before the reset could be applied in mid-traffic", name));
  endtask

  // test mode
  // Give all eight samples of a word one value, different from the neighbouring words
  function automatic logic [63:0] flat_word(input int unsigned row, input int unsigned word);
    return {8{8'(37 * word + 101 * row + 13)}};
  endfunction

  task automatic load_flat_band();
    for (int row = 0; row < NUM_SLOTS; row++)
      for (int word = 0; word < ROW_WORDS; word++)
        beat_queue.push_back('{row: row[11:0], col: word[6:0], data: flat_word(row, word)});
    while (beat_queue.size() > 0 || ph_valid)
      @(posedge clk);
  endtask

  // With its clock gate forced open, every entry of a correlator's alignment
  // buffer takes each word as it returns, so a step compares samples of one
  // word. On the flat band every sum is then zero, and the fit gives the first
  // hypothesis with the edge flag. In functional mode each window below has
  // its unique minimum at shift 0, away from the first hypothesis.
  task automatic send_flat_window(input logic [2:0] subject, input logic [8:0] x0, input logic [11:0] y0,
                                  input logic [5:0] width_words_m1, input logic [3:0] height_m1,
                                  input logic signed [7:0] sbase, input logic [1:0] passes_m1);
    descriptor_t descriptor;
    logic [63:0] result;
    logic signed [23:0] defocus;

    descriptor = make_descriptor(subject, x0, y0, width_words_m1, height_m1, sbase, passes_m1);
    descriptor.init = 1'b1;
    defocus = {{16{sbase[7]}}, sbase};
    result = flag_result(subject, FLAG_INIT);
    result[RESULT_FLAGS_LSB + FLAG_EDGE] = 1'b1;
    result[23:0] = defocus <<< FRACTION_BITS;
    expect_queue.push_back(result);
    descriptor_queue.push_back(descriptor);
  endtask

  task automatic play_flat_windows(input string context_text);
    int unsigned errors_before;

    errors_before = total_errors();
    matched_play = 0;
    send_flat_window(3'd0, 9'd64, 12'd0, 6'd15, 4'd7, -8'sd4, 2'd0);
    send_flat_window(3'd1, 9'd130, 12'd0, 6'd3, 4'd15, -8'sd12, 2'd1);
    send_flat_window(3'd2, 9'd201, 12'd9, 6'd1, 4'd3, -8'sd20, 2'd3);
    send_flat_window(3'd3, 9'd303, 12'd14, 6'd7, 4'd1, -8'sd1, 2'd0);
    send_flat_window(3'd4, 9'd40, 12'd2, 6'd63, 4'd11, -8'sd8, 2'd1);
    send_flat_window(3'd5, 9'd482, 12'd3, 6'd2, 4'd5, -8'sd6, 2'd1);
    while (outstanding > 0 || descriptor_queue.size() > 0 || dsc_valid || expect_queue.size() > 0)
      @(posedge clk);
    if (result_queue.size() != 0)
      report_error($sformatf("%s: %0d results beyond the flat windows", context_text, result_queue.size()));
    if (total_errors() == errors_before)
      progress($sformatf("%s: 6 windows on the flat band gave zero curves", context_text));
  endtask

  // Stage r at its most negative, so that S is negative for every subject
  // and each update is flagged saturated while this set is active.
  localparam logic [23:0] NEGATIVE_R = 24'h800000;

  // Write one row of the flat band
  task automatic load_flat_row(input int unsigned row);
    for (int word = 0; word < ROW_WORDS; word++)
      beat_queue.push_back('{row: row[11:0], col: word[6:0], data: flat_word(row, word)});
    while (beat_queue.size() > 0 || ph_valid)
      @(posedge clk);
  endtask

  // Send an init and an update window on one subject and check which r is active.
  // Row 0 of the flat band matches exactly at shift 0, the first hypothesis, so
  // both windows measure 0 with the edge flag, and the update leaves the state
  // at 0 with either set. Only the saturated flag tells the sets apart.
  task automatic check_active_r(input bit negative_r, input string context_text);
    logic [2:0] subject;
    descriptor_t descriptor;
    logic [63:0] result;
    int unsigned errors_before;
    string set_name;

    errors_before = total_errors();
    matched_play = 0;
    set_name = "default";
    if (negative_r)
      set_name = "staged";
    subject = random_word();
    load_flat_row(0);
    for (int window = 0; window < 2; window++) begin
      descriptor = make_descriptor(subject, 9'd64, 12'd0, 6'd3, 4'd0, 8'sd0, 2'd0);
      descriptor.init = window == 0;
      result = flag_result(subject, FLAG_EDGE);
      if (window == 0)
        result[RESULT_FLAGS_LSB + FLAG_INIT] = 1'b1;
      else
        result[RESULT_FLAGS_LSB + FLAG_SATURATED] = negative_r;
      expect_queue.push_back(result);
      descriptor_queue.push_back(descriptor);
      seq_offset++;
    end
    while (outstanding > 0 || descriptor_queue.size() > 0 || dsc_valid || expect_queue.size() > 0)
      @(posedge clk);
    if (total_errors() != errors_before)
      report_error($sformatf("%s: the active set is not the %s one", context_text, set_name));
    else
      progress($sformatf("%s: the %s set is active", context_text, set_name));
  endtask

  // Begin a ring reset at a ring_clk edge counted from the end of a core reset.
  // It counts as together with the core reset up to the third edge, and only then
  // returns the staging set to its defaults.
  task automatic ring_reset_after_core(input int unsigned edges);
    bit together;

    for (int i = 0; i < 5; i++)
      if (i != REG_R - REG_Q_D && shadow_model[i] != default_params[i])
        ring_write(REG_Q_D + i, {8'h00, default_params[i]});
    ring_write(REG_R, {8'h00, NEGATIVE_R});
    ring_apply("negative r staged");

    // Release rst_n 1 ns after a ring_clk edge, since RESET_NS is a whole number of ring periods
    @(posedge ring_clk);
    #(1.0);
    core_reset(RESET_NS);
    repeat (edges) @(posedge ring_clk);
    #(1.0);
    ring_reset(RESET_NS);

    together = edges < CORE_RELEASE_EDGES;
    if (together)
      for (int i = 0; i < 5; i++)
        staged_model[i] = default_params[i];
    ring_settle();
    wait_params_valid($sformatf("ring reset %0d ring edges after the core reset", edges));
    check_active_r(!together, $sformatf("ring reset %0d ring edges after the core reset", edges));
  endtask

  // Apply the core reset through the bypass, then run windows with every clock gate open
  task automatic test_mode_checks();
    // Keep scan_en low: on the netlist with chains it would shift every flop
    progress("test mode: core reset through the synchronizer bypass");
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    if (ph_ready !== 1'b1 || dsc_ready !== 1'b1)
      report_error($sformatf("test mode: ph_ready %b, dsc_ready %b before the reset, so its gating is not seen",
                             ph_ready, dsc_ready));
    random_phase(period_ns);
    core_reset(RESET_NS);

    // Check the port opens at the first edge after the pin rises, without the synchronizer's delay
    repeat (2) @(posedge clk);
    if (ph_ready !== 1'b1)
      report_error("test mode: ph_ready still low at the second clk edge after rst_n rose");
    wait_params_valid("core reset in test mode");

    // Run the flat windows with every clock gate forced open
    load_flat_band();
    play_flat_windows("test mode");
    check_counters("test mode");

    // Return to the functional mode through a core reset and replay the case
    test_mode = 1'b0;
    core_reset(RESET_NS);
    restore_defaults();
    play_case(case_name);
    check_counters("after test mode");
  endtask

  // tests
  task automatic test_case_file();
    play_case(case_name);
    if (full_rate && case_marked)
      report_window();
    if (test_name == "outstanding" && max_outstanding < MAX_OUTSTANDING)
      report_error($sformatf("only %0d descriptors were ever outstanding, the limit of %0d was not reached",
                             max_outstanding, MAX_OUTSTANDING));
    check_counters($sformatf("case %s", case_name));
  endtask

  task automatic test_resets();
    logic [31:0] status;
    int unsigned handshake_edges;
    longint unsigned start_edge;
    logic [2:0] held_subject;

    // Play the case once undisturbed
    play_case(case_name);
    check_counters("undisturbed");

    // Apply the core reset alone in mid-traffic, then replay from the first cycle after it
    progress("core reset alone in mid-traffic");
    core_reset(RESET_NS);
    restore_defaults();
    core_reset_during(case_name, 1'b0);
    if (!staged_defaults())
      restore_defaults();
    play_case(case_name);
    check_counters("after core reset");

    // Apply the ring reset alone in mid-traffic without disturbing the core
    progress("ring reset alone in mid-traffic");
    core_reset(RESET_NS);
    restore_defaults();
    fork
      play_case(case_name);
      begin
        while (descriptors_play < case_descriptors / 2 + 1 || ring_command_active)
          @(posedge clk);
        random_phase(period_ns);
        ring_reset(RESET_NS);
      end
    join
    expect_register(REG_ID, BLOCK_ID, "after ring reset");
    expect_shadows("after ring reset");
    read_status(status);
    if (status[2] !== 1'b1 || status[0] !== 1'b0)
      report_error($sformatf("after ring reset: STATUS %08h", status));
    check_counters("after ring reset");

    // Apply both resets together from two random points of the traffic
    for (int round = 0; round < 2; round++) begin
      progress($sformatf("both resets in mid-traffic, round %0d", round));
      core_reset(RESET_NS);
      restore_defaults();
      core_reset_during(case_name, 1'b1);
      ring_settle();
      play_case(case_name);
    end
    check_counters("after both resets");

    // Measure an apply handshake with an idle core
    restore_defaults();
    ring_write(REG_CONTROL, 32'h0000_0001);
    start_edge = ring_edge;
    wait_apply_done("measured apply");
    handshake_edges = ring_edge - start_edge;
    progress($sformatf("apply handshake done within %0d ring cycles", handshake_edges));

    // Apply the core reset in each ring cycle of an apply handshake
    for (int offset = 0; offset <= handshake_edges + 2; offset++) begin
      ring_write(REG_CONTROL, 32'h0000_0001);
      ring_idle(offset);
      random_phase(RING_PERIOD_NS);
      core_reset(RESET_NS);
      wait_params_valid($sformatf("core reset %0d ring cycles into an apply", offset));
      send_rejected_probe();
    end
    progress($sformatf("core reset in each of %0d ring cycles of an apply: block came back each time", handshake_edges + 3));

    // Apply the core reset while an apply waits for the block to drain
    core_reset(RESET_NS);
    wait_params_valid("before held drain");
    send_hold_probe(held_subject);
    ring_write(REG_CONTROL, 32'h0000_0001);
    ring_idle(20);
    read_status(status);
    if (status[0] !== 1'b1)
      report_error($sformatf("held drain: STATUS %08h, apply not pending", status));
    random_phase(RING_PERIOD_NS);
    core_reset(RESET_NS);
    wait_params_valid("core reset during a held drain");
    send_rejected_probe();

    // Begin the ring reset at each ring_clk edge around the end of the core reset in the ring domain
    for (int edges = 0; edges <= CORE_RELEASE_EDGES + 1; edges++)
      ring_reset_after_core(edges);

    // Replay the case after all of it
    restore_defaults();
    play_case(case_name);
    check_counters("after resets in the apply handshake");

    test_mode_checks();
  endtask

  task automatic test_ring();
    logic [31:0] status;
    logic [31:0] value;
    logic [2:0] held_subject;
    int unsigned idles;
    bit flagged;
    bit seen_clear;
    int first_taken;

    // Check identity, defaults and read-back
    expect_register(REG_ID, BLOCK_ID, "identity");
    expect_shadows("defaults");
    for (int i = 0; i < 5; i++)
      ring_write(REG_Q_D + i, random_word());
    expect_shadows("read-back");

    // Check packets for another node pass untouched
    value = random_word();
    ring_settle();
    ring_packet(4'h3, 1'b1, REG_R, value, 3, TAG_PASS);
    ring_packet(4'h3, 1'b0, REG_R, value, 3, TAG_PASS);
    expect_shadows("after packets for another node");

    // Check truncated packets from upstream are passed on and not acted on
    ring_packet(RING_NODE_ID, 1'b1, REG_R, value, 1, TAG_PASS);
    ring_packet(RING_NODE_ID, 1'b1, REG_R, value, 2, TAG_PASS);
    ring_packet(RING_NODE_ID, 1'b0, REG_R, value, 2, TAG_PASS);
    ring_packet(RING_NODE_ID, 1'b0, REG_ID, value, 2, TAG_PASS);
    ring_packet(RING_NODE_ID, 1'b0, REG_STATUS, value, 2, TAG_PASS);
    expect_shadows("after truncated packets");
    ring_packet(RING_NODE_ID, 1'b1, REG_P0_V, value, 2, TAG_PASS);
    ring_write(REG_R, value);
    expect_shadows("full packet after a truncated one");
    progress("framing of foreign and truncated packets checked");

    // Apply the ring reset at each word of a write packet
    // The pin acts at once, so offset 4 is the last before the header is sampled and 7 the last before the write
    for (int offset = 3; offset < 9; offset++) begin
      ring_write(REG_Q_V, random_word());
      @(posedge ring_clk);
      #(1.0);
      fork
        begin
          for (int i = 0; i < 3; i++)
            ring_push(1'b0, 16'h0000, TAG_PASS);
          ring_packet(RING_NODE_ID, 1'b1, REG_Q_D, random_word(), 3, TAG_PASS);
        end
        begin
          ring_idle(offset);
          #(1.0);
          ring_reset(RESET_NS);
        end
      join
      ring_settle();
      expect_shadows($sformatf("ring reset at offset %0d of a packet", offset));
      value = random_word();
      ring_write(REG_P0_D, value);
      expect_shadows($sformatf("write after ring reset at offset %0d of a packet", offset));
    end
    progress("ring reset at each word of a packet checked");

    // Send a packet at each edge around the end of the wait after a ring reset
    for (int sample_edge = 2; sample_edge <= RING_FIRST_EDGE + 1; sample_edge++) begin
      ring_reset_aligned();
      value = random_word();
      idles = sample_edge - 2;
      for (int i = 0; i < idles; i++)
        ring_push(1'b0, 16'h0000, TAG_PASS);
      ring_packet(RING_NODE_ID, 1'b1, REG_Q_V, value, 3, TAG_PASS);
      if (sample_edge >= RING_FIRST_EDGE)
        shadow_model[REG_Q_V - REG_Q_D] = value[23:0];
      expect_shadows($sformatf("packet sampled at edge %0d after ring reset", sample_edge));
    end
    progress("first packet after the ring reset wait checked");

    // Hold the drain with a window that cannot start, then work the apply handshake
    core_reset(RESET_NS);
    for (int i = 0; i < 5; i++)
      ring_write(REG_Q_D + i, {8'h00, default_params[i]});
    wait_params_valid("before held drain");
    send_hold_probe(held_subject);
    ring_write(REG_CONTROL, 32'h0000_0001);
    for (int i = 0; i < 5; i++)
      staged_model[i] = shadow_model[i];
    ring_write(REG_CONTROL, 32'h0000_0001);
    read_status(status);
    if (status[1:0] !== 2'b11)
      report_error($sformatf("second apply before the acknowledge: STATUS %08h, expected busy and ignored", status));

    // Write the shadow set during the drain
    for (int i = 0; i < 5; i++)
      ring_write(REG_Q_D + i, {8'h00, 24'h000001 << i});
    expect_shadows("writes during a drain");

    // Reset the ring during the drain, which the handshake must survive
    random_phase(RING_PERIOD_NS);
    ring_reset(RESET_NS);
    ring_settle();
    read_status(status);
    if (status[1:0] !== 2'b01)
      report_error($sformatf("ring reset during a drain: STATUS %08h, expected busy and no ignored flag", status));
    expect_shadows("ring reset during a drain");
    for (int i = 0; i < 5; i++)
      ring_write(REG_Q_D + i, {8'h00, 24'h7fffff >> i});

    // Let the drain finish
    release_hold_probe();
    wait_apply_done("held drain");
    for (int i = 0; i < 5; i++)
      ring_write(REG_Q_D + i, {8'h00, default_params[i]});
    progress("apply handshake with a held drain checked");

    // The case must see the staged set, not what was written during the drain
    play_case(case_name);
    check_counters("case after the held drain");

    // Send a second apply at each ring cycle of a handshake with an idle core
    seen_clear = 1'b0;
    first_taken = -1;
    for (int offset = 0; offset < 80 && !(seen_clear && offset > first_taken + 4); offset++) begin
      for (int i = 0; i < 5; i++)
        ring_write(REG_Q_D + i, {8'h00, default_params[i]});
      ring_write(REG_CONTROL, 32'h0000_0001);
      ring_idle(offset);
      ring_write(REG_CONTROL, 32'h0000_0001);
      wait_apply_done($sformatf("second apply %0d cycles late", offset));
      read_status(status);
      flagged = status[1];
      if (flagged && seen_clear)
        report_error($sformatf("second apply %0d cycles late flagged after a later one was taken", offset));
      if (!flagged && !seen_clear)
        first_taken = offset;
      if (!flagged)
        seen_clear = 1'b1;
      if (flagged)
        clear_ignored_flag();
    end
    for (int i = 0; i < 5; i++)
      staged_model[i] = default_params[i];
    if (!seen_clear)
      report_error("every second apply within 80 ring cycles was flagged, so the handshake never completed");
    progress($sformatf("second apply at each ring cycle of the handshake checked, first taken %0d cycles late", first_taken));

    // Replay the case from a core reset with the defaults applied again
    fresh_play(case_name);
    wait_params_valid("end of ring test");
    check_counters("end of ring test");
  endtask

  // main sequence
  string rate_text;

  initial begin
    if ($value$plusargs("test=%s", test_name))
      ;
    // Default to a case without APPLY for the resets and one with APPLY for the ring
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name == "resets" ? "edges" : test_name == "ring" ? "filter" : test_name;
    full_rate = $test$plusargs("full_rate");
    early_apply = $test$plusargs("early_apply");
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("timeout_us=%d", timeout_us))
      ;
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    rate_text = full_rate ? "full rate" : "random gaps";
    progress($sformatf("test %s, case %s, %0d correlators, clk %0.3f ns, ring_clk %0.1f ns, %s",
                       test_name, case_name, NUM_CORR, period_ns, RING_PERIOD_NS, rate_text));

    power_up();

    case (test_name)
      "resets": test_resets();
      "ring": test_ring();
      default: test_case_file();
    endcase

    finish_run();
  end

endmodule
