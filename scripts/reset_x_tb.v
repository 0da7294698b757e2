// Four-state reset check bench
`timescale 1ps/1ps

module reset_x_tb;

  reg         clk = 1'b0;
  reg         ring_clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         ring_rst_n = 1'b0;
  reg         ph_valid = 1'b0;
  reg  [63:0] ph_data = 64'd0;
  reg  [11:0] ph_row = 12'd0;
  reg  [6:0]  ph_col = 7'd0;
  reg         dsc_valid = 1'b0;
  reg  [63:0] dsc_data = 64'd0;
  reg         res_ready = 1'b1;
  reg         ring_in_valid = 1'b0;
  reg  [15:0] ring_in_data = 16'd0;
  wire        ph_ready;
  wire        dsc_ready;
  wire        res_valid;
  wire [63:0] res_data;
  wire        ring_out_valid;
  wire [15:0] ring_out_data;
  wire [8:0]  scan_out;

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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // Clocks at 1.176 ns and 5 ns, with unrelated phases
  always #588 clk = ~clk;

  initial begin
    #1733;
    forever #2500 ring_clk = ~ring_clk;
  end

  // Count edges since each reset was asserted
  integer core_edges = 0;
  integer ring_edges = 0;
  integer errors = 0;
  integer results = 0;
  integer ring_words = 0;
  integer ready_cycles = 0;

  always @(posedge clk) core_edges = core_edges + 1;
  always @(posedge ring_clk) ring_edges = ring_edges + 1;

  // Check the control outputs in the middle of each cycle, from the fifth edge of reset on
  always @(negedge clk) begin
    if (core_edges >= 5) begin
      if (^{ph_ready, dsc_ready, res_valid} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("XCHECK FAIL at %0t ps: ph_ready=%b dsc_ready=%b res_valid=%b", $time, ph_ready, dsc_ready, res_valid);
      end else if (res_valid === 1'b1 && ^res_data === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("XCHECK FAIL at %0t ps: res_data=%h while res_valid", $time, res_data);
      end
      if (res_valid === 1'b1 && res_ready === 1'b1)
        results = results + 1;
      if (dsc_ready === 1'b1)
        ready_cycles = ready_cycles + 1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= 5) begin
      if (ring_out_valid === 1'bx || ring_out_valid === 1'bz) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("XCHECK FAIL at %0t ps: ring_out_valid=%b", $time, ring_out_valid);
      end else if (ring_out_valid === 1'b1 && ^ring_out_data === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("XCHECK FAIL at %0t ps: ring_out_data=%h while ring_out_valid", $time, ring_out_data);
      end
      if (ring_out_valid === 1'b1)
        ring_words = ring_words + 1;
    end
  end

  // Send one ring word on the next ring clock
  task ring_word(input [15:0] word);
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = word;
    end
  endtask

  task ring_idle;
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 16'd0;
    end
  endtask

  // Send one phase beat and wait for it to be taken
  task phase_beat(input [11:0] row, input [6:0] column);
    begin
      @(negedge clk);
      ph_valid = 1'b1;
      ph_row = row;
      ph_col = column;
      ph_data = {row, 9'd0, column, row, 9'd0, column, 14'd0};
      @(posedge clk);
      while (ph_ready !== 1'b1 && core_edges < 4000)
        @(posedge clk);
      @(negedge clk);
      ph_valid = 1'b0;
    end
  endtask

  integer column;

  // Stop a run that hangs on an unknown handshake
  initial begin
    #6000000;
    $display("XCHECK FAIL: time-out at %0t ps", $time);
    $finish;
  end

  initial begin
    $display("XCHECK reset both domains for 80 ns");
    #80000;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // Read the ID register over the ring, after the three-cycle wait
    $display("XCHECK resets released at %0t ps, sending traffic", $time);
    repeat (10) ring_idle;
    ring_word(16'h5000);
    ring_word(16'h0000);
    ring_word(16'h0000);
    ring_idle;

    // Half a row of phase beats
    for (column = 0; column < 64; column = column + 1)
      phase_beat(12'd3, column[6:0]);

    // One descriptor whose shift range is out of bounds, so it is rejected at once
    @(negedge clk);
    dsc_valid = 1'b1;
    dsc_data = 64'd0;
    dsc_data[42:35] = 8'hd0;
    @(posedge clk);
    while (dsc_ready !== 1'b1 && core_edges < 4000)
      @(posedge clk);
    @(negedge clk);
    dsc_valid = 1'b0;

    repeat (400) @(posedge clk);
    $display("XCHECK %0d core cycles, %0d ring cycles, %0d results, %0d ring words out, dsc_ready high for %0d cycles",
      core_edges, ring_edges, results, ring_words, ready_cycles);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
