// Track unit testbench

`timescale 1ns/1ps

module track_tb;
  import pdaf_pkg::*;

  localparam int VECTOR_LINES = 16384;
  localparam int IDLE_LIMIT = 20000;
  localparam int WATCHDOG_LIMIT = 50000;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_META = 8'h01;
  localparam logic [7:0] OP_EVICT = 8'h02;
  localparam logic [7:0] OP_PASS = 8'h03;
  localparam logic [7:0] OP_EXPECT = 8'h04;
  localparam logic [7:0] OP_PARAMS = 8'h05;
  localparam logic [7:0] OP_SYNC = 8'h06;
  localparam logic [7:0] OP_HOLD = 8'h07;
  localparam logic [7:0] OP_RATE = 8'h08;
  localparam logic [7:0] OP_WAIT = 8'h09;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  longint cycle = 0;

  always #0.588 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Unit under test
  logic [NUM_CORR-1:0] pass_valid;
  logic [NUM_CORR-1:0] pass_ready;
  logic [NUM_CORR-1:0][4:0] pass_seq;
  logic [NUM_CORR-1:0][1:0] pass_index;
  logic [NUM_CORR-1:0] pass_last;
  logic [NUM_CORR-1:0][7:0][SUM_BITS-1:0] pass_sums;
  logic meta_valid = 1'b0;
  logic [4:0] meta_seq;
  logic [2:0] meta_subject;
  logic meta_init;
  logic signed [7:0] meta_sbase;
  logic meta_rejected;
  logic evict_valid = 1'b0;
  logic [4:0] evict_seq;
  logic retire;
  params_t params = DEFAULT_PARAMS;
  logic params_load = 1'b0;
  logic params_busy;
  logic res_valid_raw;
  logic res_ready;
  logic [63:0] res_data;
  logic idle;

  pdaf_track dut (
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
    .idle          (idle)
  );

  // Options
  bit full_rate;
  int unsigned seed = 1;
  string vector_path;
  logic [191:0] vectors [VECTOR_LINES];

  // Correlator drivers
  // Size the array of queues to a power of two. Verilator 5.046 applies a
  // queue method through a variable index to the wrong queue in an array of
  // any other size.
  logic [170:0] pass_queue [2 ** CORR_BITS][$];
  int passes_sent = 0;

  for (genvar c = 0; c < NUM_CORR; c++) begin : g_driver
    int gap;

    always @(posedge clk) begin
      if (rst) begin
        pass_valid[c] <= 1'b0;
        gap = 0;
      end else begin
        if (pass_valid[c] && pass_ready[c]) begin
          pass_valid[c] <= 1'b0;
          passes_sent++;
          gap = full_rate ? 0 : $urandom_range(0, 3);
        end
        if ((!pass_valid[c] || pass_ready[c]) && pass_queue[c].size() != 0) begin
          if (gap == 0) begin
            logic [170:0] entry;
            entry = pass_queue[c].pop_front();
            pass_valid[c] <= 1'b1;
            pass_seq[c] <= entry[7:3];
            pass_index[c] <= entry[9:8];
            pass_last[c] <= entry[10];
            for (int k = 0; k < 8; k++) begin
              pass_sums[c][k] <= entry[11 + 20 * k +: 20];
            end
          end else begin
            gap--;
          end
        end
      end
    end
  end

  // Result sink and scoreboard
  logic [63:0] expected [$];
  int results = 0;
  int expected_total = 0;
  int errors = 0;
  bit hold_results = 1'b0;
  bit sink_always = 1'b0;

  always @(posedge clk) begin
    if (rst || hold_results) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= sink_always || full_rate || ($urandom_range(0, 9) < 7);
    end
  end

  function automatic string describe(logic [63:0] word);
    return $sformatf("defocus %0d velocity %0d subject %0d seq %0d flags %02h",
                     $signed(word[23:0]), $signed(word[47:24]), word[50:48], word[55:51], word[63:56]);
  endfunction

  always @(posedge clk) begin
    if (!rst && res_valid_raw && res_ready) begin
      if (expected.size() == 0) begin
        $display("FAIL: unexpected result %s", describe(res_data));
        errors++;
      end else begin
        logic [63:0] want;
        want = expected.pop_front();
        if (res_data !== want) begin
          $display("FAIL: result %0d is %s", results, describe(res_data));
          $display("      expected %s", describe(want));
          errors++;
        end
      end
      results++;
    end
  end

  // Retire interval monitor
  bit measuring = 1'b0;
  int retires_seen = 0;
  longint last_retire = 0;
  int longest_interval = 0;

  always @(posedge clk) begin
    if (!rst && retire && measuring) begin
      if (retires_seen > 0 && int'(cycle - last_retire) > longest_interval) begin
        longest_interval = int'(cycle - last_retire);
      end
      last_retire = cycle;
      retires_seen++;
    end
  end

  // Progress watchdog
  // Every command, handshake, retirement and cycle of an OP_WAIT counts as
  // progress, so only a wait that can never end trips it.
  longint last_progress = 0;
  string waiting_for = "reset";

  always @(posedge clk) begin
    if (meta_valid || evict_valid || retire || (|(pass_valid & pass_ready)) || (res_valid_raw && res_ready)) begin
      last_progress = cycle;
    end
  end

  always @(posedge clk) begin
    if (cycle - last_progress > WATCHDOG_LIMIT) begin
      $display("FAIL: watchdog, nothing moved for %0d cycles at cycle %0d while waiting for %s (%0d of %0d results)",
               WATCHDOG_LIMIT, cycle, waiting_for, results, expected_total);
      $display("TRACK TEST FAIL");
      $finish;
    end
  end

  // Wait tasks
  task automatic wait_for_results();
    int waited = 0;
    while (results < expected_total) begin
      @(posedge clk);
      waited++;
      if (waited > IDLE_LIMIT) begin
        $display("FAIL: timeout with %0d of %0d results", results, expected_total);
        $display("TRACK TEST FAIL");
        $finish;
      end
    end
  endtask

  task automatic wait_for_params();
    int waited = 0;
    @(posedge clk);
    while (params_busy) begin
      @(posedge clk);
      waited++;
      if (waited > IDLE_LIMIT) begin
        $display("FAIL: params_busy stuck high");
        $display("TRACK TEST FAIL");
        $finish;
      end
    end
  endtask

  // Command reader
  initial begin
    int line;
    int recompute_cycles;
    logic [191:0] command;
    logic [7:0] opcode;

    full_rate = $test$plusargs("full_rate");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      $display("FAIL: no +vectors=FILE given");
      $display("TRACK TEST FAIL");
      $finish;
    end
    for (int i = 0; i < VECTOR_LINES; i++) begin
      vectors[i] = {8'hFF, 184'h0};
    end
    $readmemh(vector_path, vectors);
    $display("track: vectors %s, seed %0d%s", vector_path, seed, full_rate ? ", full rate" : "");

    // Reset and wait for the gains of every subject
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    waiting_for = "the gains after reset";
    recompute_cycles = 0;
    @(posedge clk);
    while (params_busy) begin
      @(posedge clk);
      recompute_cycles++;
    end
    $display("track: gains for all subjects ready %0d cycles after reset", recompute_cycles);
    if (recompute_cycles > 8 * 16 + 4) begin
      $display("FAIL: gain recomputation after reset took %0d cycles", recompute_cycles);
      errors++;
    end

    line = 0;
    forever begin
      command = vectors[line];
      opcode = command[191:184];
      line++;
      last_progress = cycle;
      waiting_for = $sformatf("command %02h on line %0d", opcode, line);
      case (opcode)
        OP_META: begin
          meta_valid <= 1'b1;
          meta_seq <= command[4:0];
          meta_subject <= command[7:5];
          meta_init <= command[8];
          meta_sbase <= command[16:9];
          meta_rejected <= command[17];
          @(posedge clk);
          meta_valid <= 1'b0;
        end
        OP_EVICT: begin
          evict_valid <= 1'b1;
          evict_seq <= command[4:0];
          @(posedge clk);
          evict_valid <= 1'b0;
        end
        OP_PASS: begin
          pass_queue[command[2:0]].push_back(command[170:0]);
        end
        OP_EXPECT: begin
          expected.push_back(command[63:0]);
          expected_total++;
        end
        OP_SYNC: begin
          wait_for_results();
          $display("track: %0d results checked at cycle %0d, %0d errors", results, cycle, errors);
        end
        OP_PARAMS: begin
          wait_for_results();
          waiting_for = $sformatf("the unit to go idle before the parameter load on line %0d", line);
          while (!idle) begin
            @(posedge clk);
          end
          params <= command[119:0];
          params_load <= 1'b1;
          @(posedge clk);
          params_load <= 1'b0;
          wait_for_params();
          $display("track: parameters q_d %06h q_v %06h r %06h p0_d %06h p0_v %06h loaded",
                   command[119:96], command[95:72], command[71:48], command[47:24], command[23:0]);
        end
        OP_HOLD: begin
          hold_results = 1'b1;
          $display("track: results held");
        end
        OP_WAIT: begin
          repeat (int'(command[15:0])) begin
            @(posedge clk);
            last_progress = cycle;
          end
        end
        OP_RATE: begin
          int target;
          int waited;
          target = int'(command[15:0]);
          measuring = 1'b1;
          retires_seen = 0;
          longest_interval = 0;
          hold_results = 1'b0;
          sink_always = 1'b1;
          waited = 0;
          while (retires_seen < target && waited < IDLE_LIMIT) begin
            @(posedge clk);
            waited++;
          end
          measuring = 1'b0;
          sink_always = 1'b0;
          $display("track: %0d retirements, longest interval %0d cycles", retires_seen, longest_interval);
          if (retires_seen < target || longest_interval > 16 || longest_interval == 0) begin
            $display("FAIL: sustained retirement slower than one window every 16 cycles");
            errors++;
          end
        end
        OP_END: begin
          wait_for_results();
          repeat (20) @(posedge clk);
          if (expected.size() != 0 || res_valid_raw) begin
            $display("FAIL: %0d results left over", expected.size());
            errors++;
          end
          if (!idle) begin
            $display("FAIL: unit not idle at the end");
            errors++;
          end
          $display("track: %0d results, %0d passes, %0d errors", results, passes_sent, errors);
          if (errors == 0) begin
            $display("TRACK TEST PASS");
          end else begin
            $display("TRACK TEST FAIL");
          end
          $finish;
        end
        default: begin
          $display("FAIL: bad command %02h on line %0d", opcode, line);
          $display("TRACK TEST FAIL");
          $finish;
        end
      endcase
    end
  end

endmodule
