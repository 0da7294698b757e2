// Reset release check bench
`timescale 1ps/1ps

module reset_release_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ph_valid = 1'b0;
  logic [63:0] ph_data = 64'd0;
  logic [11:0] ph_row = 12'd0;
  logic [6:0]  ph_col = 7'd0;
  logic        dsc_valid = 1'b0;
  logic [63:0] dsc_data = 64'd0;
  logic        res_ready = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'd0;
  wire         ph_ready;
  wire         dsc_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  wire  [8:0]  scan_out;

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

  // Synchronizer output registers, by their names in the flattened netlist
  wire core_reset = dut.\u_core_reset.rst_register ;
  wire ring_reset = dut.\u_ring_reset.rst_register ;

  // Clocks at 1.176 ns and 5 ns, with unrelated phases
  always #588 clk = ~clk;

  initial begin
    #1733;
    forever #2500 ring_clk = ~ring_clk;
  end

  integer seed = 1;
  integer resets = 48;
  integer errors = 0;
  integer core_releases = 0;
  integer ring_releases = 0;
  integer core_pulses = 1;
  integer ring_pulses = 1;
  integer core_cycles = 0;
  integer ph_beats = 0;
  integer descriptors = 0;
  integer results = 0;
  integer ring_words = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", resets));
  end

  // Check the core release edges
  // Values are read at the edge before the registers update, and again 1 ps later.
  logic core_reset_before;
  logic [2:0] core_raw_before;
  logic [2:0] core_ports_before;

  always @(posedge clk) begin
    core_cycles = core_cycles + 1;
    core_reset_before = core_reset;
    core_raw_before = {dut.ph_ready_raw, dut.dsc_ready_raw, dut.res_valid_raw};
    core_ports_before = {ph_ready, dsc_ready, res_valid};
    #1;
    if (core_reset_before === 1'b1 && core_reset === 1'b0) begin
      core_releases = core_releases + 1;
      assert (core_raw_before === 3'b000 && {dut.ph_ready_raw, dut.dsc_ready_raw, dut.res_valid_raw} === 3'b000)
      else begin
        errors = errors + 1;
        if (errors <= 10)
          $error("RELEASE FAIL at %0t ps: core reset released with ph_ready_raw, dsc_ready_raw, res_valid_raw %b before and %b after the edge",
            $time, core_raw_before, {dut.ph_ready_raw, dut.dsc_ready_raw, dut.res_valid_raw});
      end
      assert ({ph_ready, dsc_ready, res_valid} === core_ports_before)
      else begin
        errors = errors + 1;
        if (errors <= 10)
          $error("RELEASE FAIL at %0t ps: ph_ready, dsc_ready, res_valid went from %b to %b at the core reset release",
            $time, core_ports_before, {ph_ready, dsc_ready, res_valid});
      end
    end
  end

  // Check the ring release edges
  logic ring_reset_before;
  logic ring_raw_before;
  logic ring_port_before;

  always @(posedge ring_clk) begin
    ring_reset_before = ring_reset;
    ring_raw_before = dut.ring_out_valid_raw;
    ring_port_before = ring_out_valid;
    #1;
    if (ring_reset_before === 1'b1 && ring_reset === 1'b0) begin
      ring_releases = ring_releases + 1;
      assert (ring_raw_before === 1'b0 && dut.ring_out_valid_raw === 1'b0)
      else begin
        errors = errors + 1;
        if (errors <= 10)
          $error("RELEASE FAIL at %0t ps: ring reset released with ring_out_valid_raw %b before and %b after the edge",
            $time, ring_raw_before, dut.ring_out_valid_raw);
      end
      assert (ring_out_valid === ring_port_before)
      else begin
        errors = errors + 1;
        if (errors <= 10)
          $error("RELEASE FAIL at %0t ps: ring_out_valid went from %b to %b at the ring reset release",
            $time, ring_port_before, ring_out_valid);
      end
    end
  end

  // Drive random core traffic 100 ps after each edge
  // A beat or descriptor is held until it is taken. Most random descriptors
  // are rejected at once, which gives result traffic without resident rows.
  logic ph_taken;
  logic dsc_taken;

  always @(posedge clk) begin
    ph_taken = ph_valid & ph_ready;
    dsc_taken = dsc_valid & dsc_ready;
    if (res_valid === 1'b1 && res_ready)
      results = results + 1;
    if (ph_taken)
      ph_beats = ph_beats + 1;
    if (dsc_taken)
      descriptors = descriptors + 1;
    #100;
    if (!ph_valid || ph_taken) begin
      ph_valid = ($random(seed) & 3) != 0;
      ph_data = {$random(seed), $random(seed)};
      ph_row = $random(seed) & 12'h00f;
      ph_col = $random(seed);
    end
    if (!dsc_valid || dsc_taken) begin
      dsc_valid = ($random(seed) & 7) == 0;
      dsc_data = {$random(seed), $random(seed)};
    end
    res_ready = ($random(seed) & 3) != 0;
  end

  // Drive random ring packets of one to four words, with idle cycles between
  // Most headers address this node, at registers 0x00 to 0x13.
  integer packet_words = 0;
  integer idle_words = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1)
      ring_words = ring_words + 1;
    #150;
    if (packet_words > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = $random(seed);
      packet_words = packet_words - 1;
    end else if (idle_words > 0) begin
      ring_in_valid = 1'b0;
      idle_words = idle_words - 1;
    end else begin
      ring_in_valid = 1'b1;
      ring_in_data = {(($random(seed) & 3) != 0) ? 4'd5 : 4'($random(seed)), 1'($random(seed)), 3'd0, 8'({$random(seed)} % 20)};
      packet_words = (($random(seed) & 3) != 0) ? 2 : ($random(seed) & 3);
      idle_words = 1 + ($random(seed) & 3);
    end
  end

  // Reset pulses
  // The pulse counts start at 1 for the power-up reset of both pins.
  task automatic pulse_core(input integer length);
    begin
      core_pulses = core_pulses + 1;
      rst_n = 1'b0;
      #(length);
      rst_n = 1'b1;
    end
  endtask

  task automatic pulse_ring(input integer length);
    begin
      ring_pulses = ring_pulses + 1;
      ring_rst_n = 1'b0;
      #(length);
      ring_rst_n = 1'b1;
    end
  endtask

  // Pick a length of exactly the 80 ns minimum one time in four, otherwise up to 200 ns
  function automatic integer reset_length;
    integer choice;
    begin
      choice = $random(seed) & 3;
      if (choice == 0)
        reset_length = 80000;
      else
        reset_length = 80000 + ({$random(seed)} % 120000);
    end
  endfunction

  // Stop a run that hangs, allowing 2 us for each reset
  initial begin
    #1;
    #(resets * 2000000 + 1000000);
    $display("RELEASE FAIL: time-out at %0t ps", $time);
    $finish;
  end

  // Report progress once both synchronizers have released
  // The release follows the pins by up to three ring_clk edges (15 ns), so the
  // count is read 20 ns after the last pin rises. This runs beside the stimulus
  // and draws no random numbers, to leave the traffic as it is.
  event pulses_done;
  integer resets_done = 0;

  initial forever begin
    @(pulses_done);
    resets_done = resets_done + 1;
    #20000;
    if (core_reset !== 1'b0 || ring_reset !== 1'b0) begin
      errors = errors + 1;
      $display("RELEASE FAIL at %0t ps: reset %0d not released 20 ns after the pins rose", $time, resets_done);
    end
    if (resets_done % 8 == 0)
      $display("RELEASE %0d resets, %0d core and %0d ring releases checked, %0d errors", resets_done, core_releases, ring_releases, errors);
  end

  integer count;
  integer kind;
  integer core_length;
  integer ring_length;
  integer offset;

  initial begin
    #1;
    $display("RELEASE seed %0d, %0d resets after the first", seed, resets);

    // Start with both pins low from power-up
    #100000;
    rst_n = 1'b1;
    #({$random(seed)} % 5000);
    ring_rst_n = 1'b1;

    for (count = 1; count <= resets; count = count + 1) begin

      // Let the traffic run for a random time, so the reset falls at a random phase
      #(200000 + {$random(seed)} % 1500000);
      kind = {$random(seed)} % 3;
      core_length = reset_length();
      ring_length = reset_length();

      // Assert the core reset alone, the ring reset alone, or both with a random overlap
      case (kind)
        0: pulse_core(core_length);
        1: pulse_ring(ring_length);
        default: begin
          offset = {$random(seed)} % 40000;
          fork
            pulse_core(core_length);
            begin
              #(offset);
              pulse_ring(ring_length);
            end
          join
        end
      endcase
      -> pulses_done;
    end

    // Let the last release pass
    #200000;
    $display("RELEASE %0d core cycles, %0d phase beats, %0d descriptors, %0d results, %0d ring words out",
      core_cycles, ph_beats, descriptors, results, ring_words);
    $display("RELEASE %0d core releases and %0d ring releases checked", core_releases, ring_releases);
    if (core_releases == 0 || ring_releases == 0)
      $display("RELEASE FAIL: a domain had no release edge to check");
    else if (core_releases != core_pulses || ring_releases != ring_pulses)
      $display("RELEASE FAIL: %0d core and %0d ring resets, but %0d core and %0d ring releases",
        core_pulses, ring_pulses, core_releases, ring_releases);
    else if (errors != 0)
      $display("RELEASE FAIL: %0d errors", errors);
    else
      $display("RELEASE PASS");
    $finish;
  end

endmodule
