// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int CORE_CHAINS = 8;
  localparam int SHOWN_ERRORS = 5;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;
  logic        ph_ready;
  logic        dsc_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  int expected_length [CHAINS];
  int expected_parity [CHAINS];
  int errors [CHAINS];
  bit done [CHAINS];
  bit loaded = 1'b0;

  // Run both clocks at 100 MHz, with ring_clk offset as it has no fixed phase
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  // Hold shift mode with both resets released
  pdaf_wsched dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ph_valid       (1'b0),
    .ph_ready       (ph_ready),
    .ph_data        (64'd0),
    .ph_row         (12'd0),
    .ph_col         (7'd0),
    .dsc_valid      (1'b0),
    .dsc_ready      (dsc_ready),
    .dsc_data       (64'd0),
    .res_valid      (res_valid),
    .res_ready      (1'b0),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Read the chains traced in the database
  initial begin
    string path;
    int file;
    int chain;
    int length;
    int parity;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: FAIL, no +chains file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: FAIL, cannot open %s", path);
    end
    for (int k = 0; k < CHAINS; k++) begin
      expected_length[k] = 0;
    end
    while ($fscanf(file, "%d %d %d", chain, length, parity) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        expected_length[chain] = length;
        expected_parity[chain] = parity;
      end
    end
    $fclose(file);
    loaded = 1'b1;
  end

  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    logic shift_clk;
    logic bit_in = 1'b0;

    assign shift_clk = (k < CORE_CHAINS) ? clk : ring_clk;
    assign scan_in[k] = bit_in;

    initial begin
      int length;
      int parity;
      int window;
      int pattern;
      int marker;
      int measured;
      int baseline;
      int first;
      int seed;
      bit drive[$];
      bit seen[$];

      wait (loaded);
      length = expected_length[k];
      parity = expected_parity[k];
      errors[k] = 0;
      if (length <= 0) begin
        $display("scan shift: chain %0d is missing from the database", k);
        errors[k] = 1;
        done[k] = 1'b1;
      end else begin

        // Flush zeros, then one marker bit to time the chain
        window = length + 64;
        for (int i = 0; i < window; i++) begin
          drive.push_back(1'b0);
        end
        marker = drive.size();
        drive.push_back(1'b1);
        for (int i = 0; i < window; i++) begin
          drive.push_back(1'b0);
        end

        // Follow with a random pattern longer than the chain, then filler to push it out
        seed = 32'h5eed0000 + k;
        void'($urandom(seed));
        first = drive.size();
        pattern = length + 100;
        for (int i = 0; i < pattern + length + 8; i++) begin
          drive.push_back(1'($urandom()));
        end

        // Drive on the falling edge and sample what the last rising edge shifted out
        @(negedge shift_clk);
        bit_in = drive[0];
        for (int i = 1; i <= drive.size(); i++) begin
          @(negedge shift_clk);
          seen.push_back(scan_out[k]);
          if (i < drive.size()) begin
            bit_in = drive[i];
          end
          if (k == 0 && i % 2000 == 0) begin
            $display("scan shift: %0d of %0d shifts on clk", i, drive.size());
          end
        end

        // Time the marker, which leaves length - 1 edges after it enters
        baseline = seen[marker - 1];
        measured = -1;
        for (int i = marker; i < marker + window; i++) begin
          if (seen[i] != baseline) begin
            measured = i - marker + 1;
            break;
          end
        end
        if (measured != length || baseline != parity) begin
          $display("scan shift: chain %0d measured %0d flops, parity %0d, expected %0d flops, parity %0d",
                   k, measured, baseline, length, parity);
          errors[k]++;
        end

        // Compare the random pattern against what came out
        for (int i = first; i < first + pattern; i++) begin
          if (seen[i + length - 1] != (drive[i] ^ parity[0])) begin
            if (errors[k] < SHOWN_ERRORS) begin
              $display("scan shift: chain %0d bit %0d came out %0d, expected %0d",
                       k, i - first, seen[i + length - 1], drive[i] ^ parity[0]);
            end
            errors[k]++;
          end
        end
        $display("scan shift: chain %0d, %0d flops, %0d pattern bits, %0d errors", k, length, pattern, errors[k]);
        done[k] = 1'b1;
      end
    end
  end

  // Wait for every chain, with a time-out
  initial begin
    int longest;
    int total;
    bit finished;
    wait (loaded);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (expected_length[k] > longest) begin
        longest = expected_length[k];
      end
    end
    finished = 1'b0;
    fork
      begin
        for (int k = 0; k < CHAINS; k++) begin
          wait (done[k]);
        end
        finished = 1'b1;
      end
      #((6 * longest + 1000) * 10);
    join_any
    total = 0;
    for (int k = 0; k < CHAINS; k++) begin
      total += errors[k];
    end
    if (!finished) begin
      $display("scan shift: FAIL, time-out at %0t", $time);
      $fatal(1);
    end else if (total > 0) begin
      $display("scan shift: FAIL, %0d errors", total);
      $fatal(1);
    end
    $display("scan shift: PASS");
    $finish;
  end

endmodule
