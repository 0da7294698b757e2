// Correlator and crossbar unit testbench

`timescale 1ns/1ps

module tb_corr;
  import pdaf_pkg::*;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  longint cycle = 0;

  always #0.588 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Units under test
  logic                                wr_valid;
  logic [2:0]                          wr_bank;
  logic [7:0]                          wr_addr;
  logic [63:0]                         wr_data;
  logic [NUM_CORR-1:0]                 start;
  window_t                             window;
  logic [NUM_CORR-1:0]                 free;
  logic [NUM_CORR-1:0]                 release_window;
  logic [NUM_CORR-1:0]                 req_valid;
  logic [NUM_CORR-1:0][NUM_BANKS-1:0]  req_bank;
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
  logic [NUM_BANKS-1:0]                ram_ce;
  logic [NUM_BANKS-1:0]                ram_we;
  logic [NUM_BANKS-1:0][7:0]           ram_addr;
  logic [NUM_BANKS-1:0][63:0]          ram_wdata;
  logic [NUM_BANKS-1:0][63:0]          ram_rdata;
  logic [NUM_CORR-1:0]                 input_valid;
  logic [NUM_CORR-1:0][63:0]           input_data;

  for (genvar i = 0; i < NUM_CORR; i++) begin : g_corr
    pdaf_correlator u_corr (
      .clk            (clk),
      .rst            (rst),
      .test_enable    (1'b0),
      .start          (start[i]),
      .window         (window),
      .free           (free[i]),
      .release_window (release_window[i]),
      .req_valid      (req_valid[i]),
      .req_bank       (req_bank[i]),
      .req_addr       (req_addr[i]),
      .grant          (grant[i]),
      .rd_valid       (rd_valid[i]),
      .rd_data        (rd_data[i]),
      .pass_valid     (pass_valid[i]),
      .pass_ready     (pass_ready[i]),
      .pass_seq       (pass_seq[i]),
      .pass_index     (pass_index[i]),
      .pass_last      (pass_last[i]),
      .pass_sums      (pass_sums[i])
    );
    assign input_valid[i] = u_corr.input_valid;
    assign input_data[i] = u_corr.input_data;
  end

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

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    pdaf_bank_ram u_bank (
      .clk   (clk),
      .ce    (ram_ce[b]),
      .we    (ram_we[b]),
      .addr  (ram_addr[b]),
      .wdata (ram_wdata[b]),
      .rdata (ram_rdata[b])
    );
  end

  // Band copy and failure count
  logic [7:0] left_band [NUM_SLOTS][ROW_COLUMNS];
  logic [7:0] right_band [NUM_SLOTS][ROW_COLUMNS];
  logic [63:0] shadow [NUM_BANKS][256];
  int errors = 0;
  string test_name;

  task automatic fail(input string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [63:0] band_word(input int slot, input int word);
    logic [63:0] data;
    for (int c = 0; c < 4; c++) begin
      data[16*c +: 8] = left_band[slot][4*word+c];
      data[16*c+8 +: 8] = right_band[slot][4*word+c];
    end
    return data;
  endfunction

  // Write one word through the writer port
  task automatic write_word(input int slot, input int word);
    wr_valid <= 1'b1;
    wr_bank <= 3'(word % 8);
    wr_addr <= 8'(16 * slot + word / 8);
    wr_data <= band_word(slot, word);
    shadow[word % 8][16 * slot + word / 8] = band_word(slot, word);
    @(negedge clk);
    wr_valid <= 1'b0;
  endtask

  task automatic fill_slot(input int slot);
    for (int x = 0; x < ROW_COLUMNS; x++) begin
      left_band[slot][x] = 8'($urandom);
      right_band[slot][x] = 8'($urandom);
    end
    for (int w = 0; w < ROW_WORDS; w++) begin
      write_word(slot, w);
    end
  endtask

  // Reference sums of a window
  typedef int sums_t [32];

  function automatic sums_t reference_sums(input window_t w);
    sums_t sums;
    int width;
    width = 4 * (int'(w.width_words_m1) + 1);
    for (int k = 0; k < 8 * (int'(w.passes_m1) + 1); k++) begin
      int shift;
      shift = int'(w.sbase) + k;
      sums[k] = 0;
      for (int r = 0; r <= int'(w.height_m1); r++) begin
        int slot;
        slot = (int'(w.slot0) + r) % NUM_SLOTS;
        for (int x = int'(w.x0); x < int'(w.x0) + width; x++) begin
          int difference;
          difference = int'(left_band[slot][x]) - int'(right_band[slot][x + shift]);
          sums[k] += (difference < 0) ? -difference : difference;
        end
      end
    end
    return sums;
  endfunction

  function automatic int floor_div4(input int value);
    return (value >= 0) ? value / 4 : -((3 - value) / 4);
  endfunction

  // Reads a window needs, counted from its hull
  function automatic int window_reads(input window_t w);
    int total;
    int width;
    width = 4 * (int'(w.width_words_m1) + 1);
    total = 0;
    for (int p = 0; p <= int'(w.passes_m1); p++) begin
      int base;
      int low;
      int high;
      base = int'(w.sbase) + 8 * p;
      low = floor_div4(int'(w.x0));
      if (floor_div4(int'(w.x0) + base) < low) low = floor_div4(int'(w.x0) + base);
      high = floor_div4(int'(w.x0) + width - 1);
      if (floor_div4(int'(w.x0) + width - 1 + base + 7) > high) high = floor_div4(int'(w.x0) + width - 1 + base + 7);
      total += (int'(w.height_m1) + 1) * (high - low + 1);
    end
    return total;
  endfunction

  // Expected passes, in order, for each correlator
  typedef struct {
    window_t w;
    sums_t   sums;
    int      issued;
  } job_t;

  // Size each array of queues to a power of two. Verilator 5.046 applies a
  // queue method through a variable index to the wrong queue in an array of
  // any other size.
  localparam int QUEUE_SLOTS = 2 ** CORR_BITS;

  job_t jobs [QUEUE_SLOTS][$];
  int   passes_seen [NUM_CORR];
  int   windows_done = 0;
  int   windows_issued = 0;
  logic [4:0] next_seq = '0;
  int   ready_percent = 100;

  task automatic issue_window(input int corr, input window_t w);
    job_t job;
    while (!free[corr]) @(negedge clk);
    w.seq = next_seq;
    next_seq = next_seq + 5'd1;
    job.w = w;
    job.sums = reference_sums(w);
    job.issued = int'(cycle);
    jobs[corr].push_back(job);
    window <= w;
    start <= NUM_CORR'(1) << corr;
    windows_issued++;
    @(negedge clk);
    start <= '0;
    @(negedge clk);
  endtask

  // Take pass sums and compare them
  always @(posedge clk) begin
    for (int i = 0; i < NUM_CORR; i++) begin
      pass_ready[i] <= ($urandom_range(99) < ready_percent);
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < NUM_CORR; i++) begin
        if (pass_valid[i] && pass_ready[i]) begin
          if (jobs[i].size() == 0) begin
            fail($sformatf("correlator %0d sent a pass with no window", i));
          end else begin
            job_t job;
            int p;
            job = jobs[i][0];
            p = passes_seen[i];
            if (pass_seq[i] != job.w.seq || pass_index[i] != 2'(p) || pass_last[i] != (p == int'(job.w.passes_m1))) begin
              fail($sformatf("correlator %0d pass tags seq %0d index %0d last %0b, expected %0d %0d", i, pass_seq[i], pass_index[i], pass_last[i], job.w.seq, p));
            end
            for (int k = 0; k < 8; k++) begin
              if (int'(pass_sums[i][k]) != job.sums[8*p+k]) begin
                fail($sformatf("correlator %0d seq %0d shift %0d sum %0d, expected %0d", i, job.w.seq, int'(job.w.sbase) + 8*p + k, pass_sums[i][k], job.sums[8*p+k]));
              end
            end
            if (p == int'(job.w.passes_m1)) begin
              passes_seen[i] = 0;
              void'(jobs[i].pop_front());
              windows_done++;
            end else begin
              passes_seen[i] = p + 1;
            end
          end
        end
      end
    end
  end

  // Grant loop and read return monitors
  typedef struct {
    longint granted;
    longint requested;
    logic [63:0] data;
  } read_t;

  read_t  reads [QUEUE_SLOTS][$];
  longint request_since [NUM_CORR];
  logic [NUM_CORR-1:0] last_req_valid;
  logic [NUM_CORR-1:0] last_grant;
  logic [NUM_CORR-1:0][NUM_BANKS-1:0] last_req_bank;
  logic [NUM_CORR-1:0][7:0] last_req_addr;
  logic [NUM_CORR-1:0][NUM_CORR-1:0] lost_to;
  longint grant_count [NUM_CORR];
  longint first_grant [NUM_CORR];
  longint final_grant [NUM_CORR];
  int     worst_uncontended = 0;
  int     writer_blocks = 0;
  int     contended_cycles = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < NUM_CORR; i++) begin
        // retry of a lost request in the next cycle, unchanged
        if (last_req_valid[i] && !last_grant[i]) begin
          if (!req_valid[i] || req_bank[i] != last_req_bank[i] || req_addr[i] != last_req_addr[i]) begin
            fail($sformatf("correlator %0d dropped or changed a request that lost", i));
          end
        end
        if (req_valid[i] && (!last_req_valid[i] || last_grant[i])) begin
          request_since[i] = cycle;
        end
        if (req_valid[i] && !$onehot(req_bank[i])) begin
          fail($sformatf("correlator %0d bank select %b is not one-hot", i, req_bank[i]));
        end
        if (grant[i] && !req_valid[i]) begin
          fail($sformatf("grant to idle correlator %0d", i));
        end
        if (grant[i]) begin
          read_t read;
          int bank;
          bank = $clog2(req_bank[i]);
          read.granted = cycle;
          read.requested = request_since[i];
          read.data = shadow[bank][req_addr[i]];
          reads[i].push_back(read);
          grant_count[i]++;
          if (first_grant[i] < 0) first_grant[i] = cycle;
          final_grant[i] = cycle;
        end
        // every read returns once, exactly five cycles after its grant
        if (input_valid[i]) begin
          if (reads[i].size() == 0) begin
            fail($sformatf("correlator %0d received a word it never got a grant for", i));
          end else begin
            read_t read;
            read = reads[i].pop_front();
            if (cycle - read.granted != READ_LATENCY) begin
              fail($sformatf("correlator %0d read arrived %0d cycles after grant", i, cycle - read.granted));
            end
            if (input_data[i] != read.data) begin
              fail($sformatf("correlator %0d read data %h, expected %h", i, input_data[i], read.data));
            end
            if (read.granted == read.requested && int'(cycle - read.requested) > worst_uncontended) begin
              worst_uncontended = int'(cycle - read.requested);
            end
          end
        end
        if (reads[i].size() != 0 && cycle - reads[i][0].granted > READ_LATENCY) begin
          fail($sformatf("correlator %0d read granted at cycle %0d never arrived", i, reads[i][0].granted));
          void'(reads[i].pop_front());
        end
      end

      // arbitration on each bank
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic [NUM_CORR-1:0] requests;
        logic [NUM_CORR-1:0] winners;
        logic writer;
        writer = wr_valid && wr_bank == 3'(b);
        for (int i = 0; i < NUM_CORR; i++) begin
          requests[i] = req_valid[i] && req_bank[i][b];
          winners[i] = requests[i] && grant[i];
        end
        if (writer && winners != '0) begin
          fail($sformatf("bank %0d granted a correlator while the writer wrote it", b));
        end
        if (writer && requests != '0) begin
          writer_blocks++;
        end
        if (!writer && requests != '0 && !$onehot(winners)) begin
          fail($sformatf("bank %0d requests %b winners %b", b, requests, winners));
        end
        if (!$onehot(requests) && requests != '0) begin
          contended_cycles++;
        end
        // round robin: a waiting correlator never loses twice to the same one
        for (int i = 0; i < NUM_CORR; i++) begin
          if (requests[i] && !winners[i] && winners != '0) begin
            if ((lost_to[i] & winners) != '0) begin
              fail($sformatf("bank %0d: correlator %0d lost twice to %b", b, i, winners));
            end
            lost_to[i] = lost_to[i] | winners;
          end
          if (requests[i] && winners[i]) begin
            lost_to[i] = '0;
          end
        end
      end

      last_req_valid <= req_valid;
      last_grant <= grant;
      last_req_bank <= req_bank;
      last_req_addr <= req_addr;
    end
  end

  // Wait until every issued window has finished
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (windows_done != windows_issued && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (windows_done != windows_issued) begin
      fail($sformatf("%0d of %0d windows still open after %0d cycles", windows_issued - windows_done, windows_issued, limit));
    end
    repeat (10) @(negedge clk);
  endtask

  function automatic window_t make_window(input int x0, input int width, input int height, input int slot0, input int sbase, input int passes);
    window_t w;
    w.x0 = 9'(x0);
    w.width_words_m1 = 6'(width / 4 - 1);
    w.height_m1 = 4'(height - 1);
    w.slot0 = 4'(slot0);
    w.sbase = 8'(sbase);
    w.passes_m1 = 2'(passes - 1);
    w.seq = '0;
    return w;
  endfunction

  // One correlator alone: a grant in every cycle of a window, at pass bases
  // across the accepted range and at both of its ends
  task automatic run_rate();
    int bases [4] = '{-16, 8, -40, 33};
    int first_bases [3] = '{-16, -40, 9};
    foreach (bases[n]) begin
      for (int lane = 0; lane < 4; lane++) begin
        window_t w;
        longint grants_before;
        longint cycles;
        int expected;
        w = make_window(100 + lane, 64, 8, 3, bases[n], 1);
        expected = window_reads(w);
        grants_before = grant_count[0];
        first_grant[0] = -1;
        issue_window(0, w);
        drain(10000);
        cycles = final_grant[0] - first_grant[0] + 1;
        $display("rate: base %0d x0 mod 4 = %0d: %0d reads in %0d cycles", bases[n], lane, grant_count[0] - grants_before, cycles);
        if (grant_count[0] - grants_before != longint'(expected)) begin
          fail($sformatf("base %0d lane %0d: %0d reads, expected %0d", bases[n], lane, grant_count[0] - grants_before, expected));
        end
        if (cycles != longint'(expected)) begin
          fail($sformatf("base %0d lane %0d: %0d reads took %0d cycles", bases[n], lane, expected, cycles));
        end
      end
    end

    // Four passes in one window, from the middle and from each end of the range
    foreach (first_bases[n]) begin
      for (int lane = 0; lane < 4; lane++) begin
        window_t w;
        longint cycles;
        int expected;
        w = make_window(100 + lane, 64, 8, 3, first_bases[n], 4);
        expected = window_reads(w);
        first_grant[0] = -1;
        issue_window(0, w);
        drain(10000);
        cycles = final_grant[0] - first_grant[0] + 1;
        $display("rate: bases %0d to %0d, x0 mod 4 = %0d: %0d reads in %0d cycles", first_bases[n], first_bases[n] + 24, lane, expected, cycles);
        if (cycles != longint'(expected)) begin
          fail($sformatf("four passes from base %0d at lane %0d: %0d reads took %0d cycles", first_bases[n], lane, expected, cycles));
        end
      end
    end
  endtask

  // Shifts at the limits, widths 4 and 256, height 16
  task automatic run_limits();
    int corr;
    corr = 0;
    for (int lane = 0; lane < 4; lane++) begin
      int widths [2] = '{4, 256};
      foreach (widths[n]) begin
        issue_window(corr, make_window(40 + lane, widths[n], 16, 5, -40, 4));
        corr = (corr + 1) % NUM_CORR;
        issue_window(corr, make_window(40 + lane, widths[n], 16, 9, -40, 1));
        corr = (corr + 1) % NUM_CORR;
        issue_window(corr, make_window(200 + lane, widths[n], 16, 0, 9, 4));
        corr = (corr + 1) % NUM_CORR;
        issue_window(corr, make_window(200 + lane, widths[n], 16, 7, 33, 1));
        corr = (corr + 1) % NUM_CORR;
      end
    end
    drain(200000);
    $display("limits: %0d windows at shifts -40 and +40 finished", windows_done);
  endtask

  // Random legal window over rows in slots low..low+span-1
  function automatic window_t random_window(input int low, input int span);
    int width;
    int height;
    int passes;
    int sbase;
    int x_min;
    int x_max;
    int slot0;
    width = 4 * $urandom_range(1, 64);
    passes = $urandom_range(1, 4);
    sbase = $urandom_range(0, 81 - 8 * passes) - 40;
    x_min = (sbase < 0) ? -sbase : 0;
    x_max = 511 - (width - 1) - (sbase + 8 * passes - 1);
    if (x_max > 511 - (width - 1)) x_max = 511 - (width - 1);
    height = $urandom_range(1, span);
    slot0 = low + $urandom_range(0, span - height);
    return make_window($urandom_range(x_min, x_max), width, height, slot0, sbase, passes);
  endfunction

  // Every correlator on the same bank sequence, writer on other rows
  logic writer_busy = 1'b0;

  task automatic run_contention(input int windows);
    writer_busy = 1'b1;
    fork
      begin
        while (writer_busy) begin
          int slot;
          int word;
          slot = 12 + $urandom_range(0, 3);
          word = $urandom_range(0, ROW_WORDS - 1);
          left_band[slot][4*word] = 8'($urandom);
          write_word(slot, word);
          repeat ($urandom_range(0, 2)) @(negedge clk);
        end
      end
      begin
        for (int n = 0; n < windows; n++) begin
          window_t w;
          int corr;
          if (n < 2 * NUM_CORR) begin
            w = make_window(128, 64, 4, 2, -8, 2);
            corr = n % NUM_CORR;
          end else begin
            w = random_window(0, 12);
            corr = $urandom_range(0, NUM_CORR - 1);
          end
          ready_percent = (n < windows / 2) ? 100 : 40;
          issue_window(corr, w);
        end
        drain(400000);
        writer_busy = 1'b0;
      end
    join
    $display("contention: %0d windows, %0d contended bank cycles, %0d writer wins over waiting reads", windows_done, contended_cycles, writer_blocks);

    // Read back the rows the writer changed
    ready_percent = 100;
    for (int n = 0; n < 2 * NUM_CORR; n++) begin
      issue_window(n % NUM_CORR, random_window(12, 4));
    end
    drain(100000);
  endtask

  // Sequence the test, driving inputs on the falling edge so that no input
  // changes on the edge that samples it
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "rate";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    wr_valid = 1'b0;
    wr_bank = '0;
    wr_addr = '0;
    wr_data = '0;
    start = '0;
    window = '0;
    last_req_valid = '0;
    last_grant = '0;
    last_req_bank = '0;
    last_req_addr = '0;
    lost_to = '0;
    for (int i = 0; i < NUM_CORR; i++) begin
      passes_seen[i] = 0;
      grant_count[i] = 0;
      first_grant[i] = -1;
      final_grant[i] = -1;
      request_since[i] = 0;
    end
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    if (free != '1) fail("correlators not free after reset");

    $display("tb_corr %s: loading band", test_name);
    for (int s = 0; s < NUM_SLOTS; s++) begin
      fill_slot(s);
    end

    case (test_name)
      "rate": run_rate();
      "limits": run_limits();
      "contention": run_contention(60);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    for (int i = 0; i < NUM_CORR; i++) begin
      if (reads[i].size() != 0) fail($sformatf("correlator %0d has %0d reads outstanding", i, reads[i].size()));
      if (jobs[i].size() != 0) fail($sformatf("correlator %0d has %0d windows outstanding", i, jobs[i].size()));
    end
    if (windows_done == 0) fail("no window finished");
    $display("latency: worst uncontended request to correlator input register %0d cycles", worst_uncontended);
    if (worst_uncontended == 0 || worst_uncontended > 6) fail("uncontended read latency out of bound");
    if (errors == 0) begin
      $display("tb_corr %s: %0d windows checked, PASS", test_name, windows_done);
    end else begin
      $display("tb_corr %s: %0d errors, FAIL", test_name, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("tb_corr: watchdog expired, FAIL");
    $finish;
  end

endmodule
