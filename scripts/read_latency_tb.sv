// Read latency check bench

module read_latency_tb;
  import pdaf_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #588ps clk = ~clk;

  // Writer port
  logic        wr_valid = 1'b0;
  logic [2:0]  wr_bank = '0;
  logic [7:0]  wr_addr = '0;
  logic [63:0] wr_data = '0;

  // Correlator 0 is the only requester
  logic                           start = 1'b0;
  window_t                        window;
  logic                           free;
  logic                           release_window;
  logic                           pass_valid;
  logic [4:0]                     pass_seq;
  logic [1:0]                     pass_index;
  logic                           pass_last;
  logic [7:0][SUM_BITS-1:0]       pass_sums;
  logic [NUM_CORR-1:0]            req_valid;
  logic [NUM_CORR-1:0][7:0]       req_bank;
  logic [NUM_CORR-1:0][7:0]       req_addr;
  logic [NUM_CORR-1:0]            grant;
  logic [NUM_CORR-1:0]            rd_valid;
  logic [NUM_CORR-1:0][63:0]      rd_data;
  logic [NUM_BANKS-1:0]           ram_ce;
  logic [NUM_BANKS-1:0]           ram_we;
  logic [NUM_BANKS-1:0][7:0]      ram_addr;
  logic [NUM_BANKS-1:0][63:0]     ram_wdata;
  logic [NUM_BANKS-1:0][63:0]     ram_rdata;

  pdaf_correlator u_corr (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (1'b0),
    .start          (start),
    .window         (window),
    .free           (free),
    .release_window (release_window),
    .req_valid      (req_valid[0]),
    .req_bank       (req_bank[0]),
    .req_addr       (req_addr[0]),
    .grant          (grant[0]),
    .rd_valid       (rd_valid[0]),
    .rd_data        (rd_data[0]),
    .pass_valid     (pass_valid),
    .pass_ready     (1'b1),
    .pass_seq       (pass_seq),
    .pass_index     (pass_index),
    .pass_last      (pass_last),
    .pass_sums      (pass_sums)
  );

  for (genvar i = 1; i < NUM_CORR; i++) begin : g_idle
    assign req_valid[i] = 1'b0;
    assign req_bank[i] = '0;
    assign req_addr[i] = '0;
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

  // Every word of the band holds its own slot and word index
  function automatic logic [63:0] word_value(input logic [3:0] slot, input logic [6:0] word);
    return {16'ha5a5, 4'(slot), 5'd0, word, 16'h5a5a, 4'(slot), 5'd0, word};
  endfunction

  // Requests seen at the grant, in order, with their cycle and word
  int          cycle = 0;
  int          request_cycle[$];
  logic [63:0] request_word[$];
  int          reads = 0;
  int          retries = 0;
  int          errors = 0;
  int          shortest = 1000;
  int          longest = 0;
  logic        open_request = 1'b0;
  int          open_cycle = 0;
  int          limit = 6;

  always @(posedge clk) cycle <= cycle + 1;

  // Sample in the middle of each cycle, after the grant has settled
  always @(negedge clk) begin
    if (!rst && req_valid[0]) begin
      if (!open_request) begin
        open_cycle = cycle;
      end
      if (grant[0]) begin
        logic [2:0] bank;
        bank = 3'($clog2(req_bank[0]));
        request_cycle.push_back(open_cycle);
        request_word.push_back(word_value(req_addr[0][7:4], {req_addr[0][3:0], bank}));
        open_request = 1'b0;
      end else begin
        open_request = 1'b1;
        retries++;
      end
    end
    if (!rst && u_corr.input_valid) begin
      if (request_cycle.size() == 0) begin
        $display("LATENCY FAIL: a word reached the correlator with no request outstanding");
        errors++;
      end else begin
        int latency;
        latency = cycle - request_cycle.pop_front();
        if (u_corr.input_data !== request_word.pop_front()) begin
          errors++;
          if (errors <= 5) $display("LATENCY FAIL: wrong word %h at cycle %0d", u_corr.input_data, cycle);
        end
        if (latency > limit) begin
          errors++;
          if (errors <= 5) $display("LATENCY FAIL: %0d cycles from request to correlator at cycle %0d", latency, cycle);
        end
        shortest = latency < shortest ? latency : shortest;
        longest = latency > longest ? latency : longest;
        reads++;
      end
    end
  end

  initial begin
    window = '0;
    repeat (8) @(posedge clk);
    #1ps rst = 1'b0;

    // Fill all sixteen slots through the writer port
    $display("LATENCY filling the band");
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      for (int word = 0; word < ROW_WORDS; word++) begin
        @(negedge clk);
        wr_valid = 1'b1;
        wr_bank = 3'(word % NUM_BANKS);
        wr_addr = {4'(slot), 4'(word / NUM_BANKS)};
        wr_data = word_value(4'(slot), 7'(word));
      end
    end
    @(negedge clk);
    wr_valid = 1'b0;
    repeat (4) @(negedge clk);

    // Two windows, one of them across the band's last slot
    $display("LATENCY running two windows on one correlator");
    for (int run = 0; run < 2; run++) begin
      while (!free) @(negedge clk);
      window.x0 = run == 0 ? 9'd100 : 9'd201;
      window.width_words_m1 = run == 0 ? 6'd15 : 6'd3;
      window.height_m1 = run == 0 ? 4'd3 : 4'd5;
      window.slot0 = run == 0 ? 4'd2 : 4'd13;
      window.sbase = run == 0 ? -8'sd8 : 8'sd4;
      window.passes_m1 = run == 0 ? 2'd1 : 2'd0;
      window.seq = 5'(run);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      @(negedge clk);
    end

    // Wait for the last word to arrive
    fork
      begin
        repeat (20000) @(negedge clk);
        $display("LATENCY FAIL: time-out");
        errors++;
      end
      begin
        do @(negedge clk); while (!free || reads == 0 || request_cycle.size() != 0);
        repeat (20) @(negedge clk);
      end
    join_any
    disable fork;

    $display("LATENCY %0d reads, %0d to %0d cycles from request to correlator input register, limit %0d, %0d retries",
      reads, shortest, longest, limit, retries);
    if (retries != 0) begin
      $display("LATENCY FAIL: a lone correlator was refused a grant");
      errors++;
    end
    if (reads == 0 || request_cycle.size() != 0) begin
      $display("LATENCY FAIL: %0d requests never returned", request_cycle.size());
      errors++;
    end
    if (errors == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL: %0d errors", errors);
    $finish;
  end

endmodule
