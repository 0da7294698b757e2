// Configuration ring and crossing test

`timescale 1ns/1ps

module config_tb;

  import pdaf_pkg::*;

  // clocks with a random phase and a little jitter on the ring clock
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #($urandom_range(1000) * 0.001);
    forever #0.588 clk = ~clk;
  end

  initial begin
    #($urandom_range(5000) * 0.001);
    forever #(2.45 + $urandom_range(100) * 0.001) ring_clk = ~ring_clk;
  end

  // pins
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'd0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  // resets as the top builds them
  logic rst;
  logic core_rst_ring;
  logic ring_rst;

  pdaf_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_async(rst_n),
    .test_mode(1'b0),
    .rst(rst)
  );

  pdaf_reset_sync u_core_reset_ring (
    .clk(ring_clk),
    .rst_n_async(rst_n),
    .test_mode(1'b0),
    .rst(core_rst_ring)
  );

  pdaf_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_async(ring_rst_n),
    .test_mode(1'b0),
    .rst(ring_rst)
  );

  // units under test
  params_t          staging;
  logic             apply_toggle;
  logic             ack_toggle;
  logic [3:0][15:0] snapshot_counts;
  logic             snapshot_toggle;
  logic             snapshot_ack;
  logic             ring_out_valid_raw;
  params_t          params;
  logic             params_load;
  logic             params_busy;
  logic             params_valid;
  logic             hold_accept;
  logic             drained;
  logic             track_idle;
  logic             accepted_pulse = 1'b0;
  logic             result_pulse = 1'b0;
  logic             rejected_pulse = 1'b0;
  logic             evicted_pulse = 1'b0;

  pdaf_ring_node u_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .core_rst_ring(core_rst_ring),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid_raw(ring_out_valid_raw),
    .ring_out_data(ring_out_data),
    .staging(staging),
    .apply_toggle(apply_toggle),
    .ack_toggle(ack_toggle),
    .snapshot_counts(snapshot_counts),
    .snapshot_toggle(snapshot_toggle),
    .snapshot_ack(snapshot_ack)
  );

  pdaf_config_sync u_cfgsync (
    .clk(clk),
    .rst(rst),
    .apply_toggle(apply_toggle),
    .staging(staging),
    .ack_toggle(ack_toggle),
    .params(params),
    .params_load(params_load),
    .params_busy(params_busy),
    .params_valid(params_valid),
    .hold_accept(hold_accept),
    .drained(drained),
    .track_idle(track_idle),
    .accepted_pulse(accepted_pulse),
    .result_pulse(result_pulse),
    .rejected_pulse(rejected_pulse),
    .evicted_pulse(evicted_pulse),
    .snapshot_counts(snapshot_counts),
    .snapshot_toggle(snapshot_toggle),
    .snapshot_ack(snapshot_ack)
  );

  assign ring_out_valid = ring_out_valid_raw & ~ring_rst;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL: %s (time %0t)", message, $time);
      errors++;
    end
  endtask

  // core model: a scheduler that accepts while not held, retires later, and a
  // track unit that recomputes for a while after each load

  typedef struct {
    params_t     set;
    int unsigned retire_cycle;
  } window_t_tb;

  window_t_tb  windows[$];
  int unsigned core_cycle = 0;
  bit          traffic_on = 1'b0;
  bit          drain_block = 1'b0;
  bit          eager = 1'b0;
  logic        dsc_ready_model = 1'b0;
  logic        drained_model = 1'b1;
  int unsigned busy_count = 0;
  int unsigned expected_counts[4];
  int unsigned load_count = 0;
  params_t     last_loaded;
  params_t     previous_params;

  assign drained = drained_model && !drain_block;
  assign track_idle = drained_model && !drain_block;
  assign params_busy = busy_count != 0;

  always @(posedge clk) begin
    bit was_empty;
    core_cycle++;
    was_empty = windows.size() == 0;
    accepted_pulse <= 1'b0;
    result_pulse <= 1'b0;
    rejected_pulse <= 1'b0;
    evicted_pulse <= 1'b0;
    if (rst) begin
      windows.delete();
      dsc_ready_model <= 1'b0;
      drained_model <= 1'b1;
      busy_count <= 0;
      foreach (expected_counts[index]) begin
        expected_counts[index] = 0;
      end
    end else begin
      // one parameter set per descriptor
      if (windows.size() != 0 && core_cycle >= windows[0].retire_cycle) begin
        check(params == windows[0].set, "parameters changed under an outstanding descriptor");
        void'(windows.pop_front());
        result_pulse <= 1'b1;
        expected_counts[1]++;
      end

      // accept as a registered ready allows
      // Eager traffic takes every offered cycle and retires within a few cycles, so
      // a descriptor often lands in the first cycle of a hold.
      if (dsc_ready_model && traffic_on && (eager || $urandom_range(1) == 1)) begin
        window_t_tb entry;
        int unsigned last;
        check(params_valid, "descriptor accepted before the parameters were valid");
        check(!params_busy, "descriptor accepted while the track unit recomputes");
        last = windows.size() != 0 ? windows[$].retire_cycle : core_cycle;
        entry.set = params;
        entry.retire_cycle = (last > core_cycle ? last : core_cycle) + 2 + $urandom_range(eager ? 3 : 40);
        windows.push_back(entry);
        accepted_pulse <= 1'b1;
        expected_counts[0]++;
      end

      // other counted events
      if (traffic_on && $urandom_range(15) == 0) begin
        rejected_pulse <= 1'b1;
        expected_counts[2]++;
      end
      if (traffic_on && $urandom_range(15) == 0) begin
        evicted_pulse <= 1'b1;
        expected_counts[3]++;
      end

      drained_model <= was_empty;
      dsc_ready_model <= !hold_accept && windows.size() < (eager ? 1 : 4);

      // recompute after each load
      if (params_load) begin
        busy_count <= 1 + $urandom_range(11);
        load_count++;
        last_loaded = params;
      end else if (busy_count != 0) begin
        busy_count <= busy_count - 1;
      end
    end

    // parameters change only by a load or a reset
    if (params != previous_params && core_cycle > 4) begin
      check(params_load || params == DEFAULT_PARAMS, "parameters changed without a load");
    end
    previous_params = params;
  end

  // ring driver and monitor

  int unsigned ring_edge = 0;
  logic [16:0] driven[int unsigned];
  bit          driven_compare[int unsigned];
  logic [16:0] observed[int unsigned];
  int unsigned quiet_until = 0;

  always @(posedge ring_clk) begin
    ring_edge <= ring_edge + 1;
  end

  // Output after edge n carries the word sampled on edge n-1.
  always @(negedge ring_clk) begin
    logic [16:0] expected;
    observed[ring_edge] = {ring_out_valid, ring_out_data};
    if (ring_rst_n && ring_edge > quiet_until) begin
      expected = driven.exists(ring_edge - 1) ? driven[ring_edge - 1] : 17'd0;
      check(ring_out_valid == expected[16], $sformatf("forwarded valid on ring edge %0d", ring_edge));
      if (expected[16] && driven_compare[ring_edge - 1]) begin
        check(ring_out_data == expected[15:0], $sformatf("forwarded word %h on ring edge %0d", expected[15:0], ring_edge));
      end
    end
  end

  // Mark a window around a ring reset where forwarding is checked by the test itself.
  always @(ring_rst_n) begin
    quiet_until = ring_edge + 12;
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      quiet_until = ring_edge + 12;
    end
  end

  function automatic logic [15:0] header(input logic [3:0] node, input bit write, input logic [7:0] address);
    return {node, write, 3'b000, address};
  endfunction

  // Drive words back to back and return the edge that samples the first.
  task automatic send_words(input logic [15:0] words[$], input bit compare[$], output int unsigned first_edge);
    first_edge = 0;
    foreach (words[index]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = words[index];
      driven[ring_edge + 1] = {1'b1, words[index]};
      driven_compare[ring_edge + 1] = compare[index];
      if (index == 0) begin
        first_edge = ring_edge + 1;
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = $urandom();
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    int unsigned first;
    send_words('{header(RING_NODE_ID, 1'b1, address), value[31:16], value[15:0]}, '{1, 1, 1}, first);
  endtask

  // wait until the monitor has logged the output after a given edge
  task automatic wait_observed(input int unsigned edge_number);
    while (ring_edge < edge_number) begin
      @(negedge ring_clk);
    end
    #0.1;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    int unsigned first;
    send_words('{header(RING_NODE_ID, 1'b0, address), 16'hA5A5, 16'h5A5A}, '{1, 0, 0}, first);
    wait_observed(first + 3);
    check(observed[first + 2][16] && observed[first + 3][16], "read answer words valid");
    value = {observed[first + 2][15:0], observed[first + 3][15:0]};
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    check(value == expected, $sformatf("%s: register %h read %h, expected %h", what, address, value, expected));
  endtask

  task automatic write_params(input params_t set);
    ring_write(REG_Q_D, {8'hA5, set.q_d});
    ring_write(REG_Q_V, {8'h5A, set.q_v});
    ring_write(REG_R, {8'hFF, set.r});
    ring_write(REG_P0_D, {8'h01, set.p0_d});
    ring_write(REG_P0_V, {8'h80, set.p0_v});
  endtask

  task automatic expect_shadow(input params_t set, input string what);
    expect_register(REG_Q_D, {8'd0, set.q_d}, what);
    expect_register(REG_Q_V, {8'd0, set.q_v}, what);
    expect_register(REG_R, {8'd0, set.r}, what);
    expect_register(REG_P0_D, {8'd0, set.p0_d}, what);
    expect_register(REG_P0_V, {8'd0, set.p0_v}, what);
  endtask

  function automatic params_t random_params();
    params_t set;
    set.q_d = $urandom();
    set.q_v = $urandom();
    set.r = $urandom();
    set.p0_d = $urandom();
    set.p0_v = $urandom();
    return set;
  endfunction

  task automatic read_status(output logic [31:0] status);
    ring_read(REG_STATUS, status);
  endtask

  task automatic wait_not_busy(input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    read_status(status);
    while (status[0] && tries < 400) begin
      ring_idle(3);
      read_status(status);
      tries++;
    end
    check(!status[0], $sformatf("%s: apply still busy", what));
  endtask

  task automatic clear_ignored();
    ring_write(REG_STATUS, 32'h2);
  endtask

  // pin resets, changed between ring edges
  task automatic pulse_ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge ring_clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    rst_n = 1'b1;
  endtask

  // wait for the ring node to take input again after a ring reset
  task automatic ring_settle();
    ring_idle(8);
  endtask

  // tests

  task automatic test_power_up();
    logic [31:0] status;
    $display("test power_up: both resets from a random state");
    ring_idle(2);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_idle(16);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_settle();
    wait_not_busy("power_up");
    check(params == DEFAULT_PARAMS, "power_up: active set is the default");
    check(params_valid, "power_up: parameters valid after the resend");
    read_status(status);
    check(status[2:0] == 3'b100, $sformatf("power_up: status %b", status[2:0]));
    expect_register(REG_ID, BLOCK_ID, "power_up");
    expect_register(REG_CONTROL, 32'd0, "power_up");
    expect_register(8'h03, 32'd0, "power_up unused register");
    expect_shadow(DEFAULT_PARAMS, "power_up");
  endtask

  task automatic test_forwarding();
    int unsigned first;
    logic [15:0] words[$];
    bit          compare[$];
    params_t     set;
    $display("test forwarding: foreign packets, long runs, gaps");
    for (int packet = 0; packet < 40; packet++) begin
      int length;
      logic [3:0] node;
      length = 1 + $urandom_range(5);
      node = $urandom_range(15);
      if (node == RING_NODE_ID) begin
        node = 4'h6;
      end
      words.delete();
      compare.delete();
      words.push_back(header(node, $urandom_range(1), $urandom_range(255)));
      compare.push_back(1);
      for (int word = 1; word < length; word++) begin
        words.push_back($urandom());
        compare.push_back(1);
      end
      send_words(words, compare, first);
      ring_idle($urandom_range(3));
    end

    // foreign writes leave the node alone, own writes land
    set = random_params();
    write_params(set);
    ring_write(REG_ID, 32'h1234_5678);
    expect_shadow(set, "forwarding");
    expect_register(REG_ID, BLOCK_ID, "write to a read-only register");
  endtask

  task automatic test_truncated();
    int unsigned first;
    params_t     set;
    logic [31:0] status;
    logic [7:0]  short_reads[3] = '{REG_ID, REG_Q_D, REG_STATUS};
    $display("test truncated: packets shorter than three words from upstream");
    set = random_params();
    write_params(set);

    // header alone, then header and one word
    send_words('{header(RING_NODE_ID, 1'b1, REG_Q_D)}, '{1}, first);
    send_words('{header(RING_NODE_ID, 1'b1, REG_Q_D), 16'h0012}, '{1, 1}, first);
    send_words('{header(RING_NODE_ID, 1'b1, REG_CONTROL), 16'h0000}, '{1, 1}, first);
    expect_register(REG_Q_D, {8'd0, set.q_d}, "truncated write");
    read_status(status);
    check(!status[0], "truncated apply started an apply");

    // a truncated read is forwarded unchanged and changes nothing
    foreach (short_reads[index]) begin
      logic [15:0] word;
      word = $urandom();
      send_words('{header(RING_NODE_ID, 1'b0, short_reads[index]), word}, '{1, 1}, first);
      wait_observed(first + 2);
      check(observed[first + 2] == {1'b1, word}, $sformatf("truncated read of register %h forwarded unchanged", short_reads[index]));
    end
    expect_shadow(set, "truncated");

    // a run longer than a packet is acted on for its first three words
    send_words('{header(RING_NODE_ID, 1'b1, REG_R), 16'h0012, 16'h3456, 16'h5678}, '{1, 1, 1, 1}, first);
    expect_register(REG_R, 32'h0012_3456, "long run");
  endtask

  // Ring reset pin falling so that its first edge is k edges after the edge
  // that samples an apply's header. The reset acts at once, and the node acts
  // on the apply at the edge after the one that samples its last word, so the
  // apply lands whole exactly when k >= 4 and not at all for any smaller k.
  task automatic test_ring_reset_in_packet();
    params_t     previous_set;
    params_t     set;
    int unsigned loads;
    logic [31:0] status;
    logic [15:0] words[3];
    $display("test ring_reset_in_packet: reset at each word of an apply");
    words = '{header(RING_NODE_ID, 1'b1, REG_CONTROL), 16'h0000, 16'h0001};
    for (int offset = -2; offset <= 4; offset++) begin
      previous_set = params;
      set = random_params();
      write_params(set);
      loads = load_count;
      ring_idle(2);
      for (int slot = (offset < 0 ? offset : 0); slot <= 3; slot++) begin
        @(negedge ring_clk);
        if (slot == offset) begin
          ring_rst_n = 1'b0;
        end
        ring_in_valid = slot >= 0 && slot <= 2;
        ring_in_data = slot >= 0 && slot <= 2 ? words[slot] : 16'd0;
        driven[ring_edge + 1] = {ring_in_valid, ring_in_data};
        driven_compare[ring_edge + 1] = 1'b1;
      end
      if (offset == 4) begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
      end
      ring_idle(16);
      ring_rst_n = 1'b1;
      ring_settle();
      expect_shadow(DEFAULT_PARAMS, $sformatf("ring reset at offset %0d", offset));
      wait_not_busy($sformatf("ring reset at offset %0d", offset));
      if (offset >= 4) begin
        check(params == set, $sformatf("apply cut at offset %0d must land whole", offset));
        check(load_count == loads + 1, $sformatf("one load at offset %0d", offset));
      end else begin
        check(params == previous_set, $sformatf("apply cut at offset %0d must not land", offset));
        check(load_count == loads, $sformatf("no load at offset %0d", offset));
      end
      read_status(status);
      check(status[2:0] == 3'b100, $sformatf("status after ring reset at offset %0d: %b", offset, status[2:0]));
      $display("  offset %0d: apply %s", offset, params == set ? "landed" : "dropped");
    end
  endtask

  // A packet whose header is sampled on the first edge after the wait is taken,
  // one edge earlier it is not.
  task automatic test_first_after_wait();
    int unsigned release_edge;
    int unsigned first;
    logic [31:0] value;
    $display("test first_after_wait: packets at the end of the input wait");
    for (int late = 0; late <= 1; late++) begin
      value = {8'd0, 8'h0C, 8'h3A, late[7:0]};
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_idle(16);
      ring_rst_n = 1'b1;
      release_edge = ring_edge + 1;
      while (ring_edge + 2 < release_edge + 5 + late) begin
        @(negedge ring_clk);
      end
      send_words('{header(RING_NODE_ID, 1'b1, REG_Q_D), value[31:16], value[15:0]}, '{1, 1, 1}, first);
      check(first == release_edge + 5 + late, "header placed on the intended edge");
      wait_observed(first + 3);
      if (late == 1) begin
        check(observed[first + 1] == {1'b1, header(RING_NODE_ID, 1'b1, REG_Q_D)}, "first word after the wait forwarded");
        expect_register(REG_Q_D, value, "packet on the first edge after the wait");
      end else begin
        check(!observed[first + 1][16], "header in the wait not forwarded");
        check(observed[first + 2] == {1'b1, value[31:16]}, "word after the wait forwarded");
        check(observed[first + 3] == {1'b1, value[15:0]}, "second word after the wait forwarded");
        expect_register(REG_Q_D, {8'd0, DEFAULT_Q_D}, "packet cut by the wait");
      end
    end
  endtask

  task automatic test_writes_during_drain();
    params_t     first_set;
    params_t     second_set;
    logic [31:0] status;
    $display("test writes_during_drain: writes and a second apply while the core drains");
    traffic_on = 1'b1;
    first_set = random_params();
    write_params(first_set);
    drain_block = 1'b1;
    ring_write(REG_CONTROL, 32'd1);

    // rewrite every shadow register while the apply waits
    second_set = random_params();
    for (int round = 0; round < 4; round++) begin
      write_params(random_params());
    end
    write_params(second_set);
    read_status(status);
    check(status[0], "apply busy while the core drains");
    check(status[1] == 1'b0, "no apply ignored yet");

    // second apply before the acknowledge
    ring_write(REG_CONTROL, 32'd1);
    read_status(status);
    check(status[1], "second apply flagged as ignored");
    check(hold_accept, "descriptors held during the drain");
    drain_block = 1'b0;
    wait_not_busy("writes_during_drain");
    check(params == first_set, "drain: the set at the apply is active");
    expect_shadow(second_set, "drain");
    read_status(status);
    check(status[2:0] == 3'b110, $sformatf("drain: status %b", status[2:0]));
    clear_ignored();
    read_status(status);
    check(status[2:0] == 3'b100, $sformatf("drain: status after clear %b", status[2:0]));
    ring_write(REG_CONTROL, 32'd1);
    wait_not_busy("writes_during_drain second");
    check(params == second_set, "drain: second set active after its own apply");
    traffic_on = 1'b0;
  endtask

  // Second apply placed in each ring cycle of the first one's handshake.
  task automatic test_apply_sweep();
    params_t     first_set;
    params_t     second_set;
    logic [31:0] status;
    int unsigned loads;
    int          taken = 0;
    int          ignored = 0;
    $display("test apply_sweep: a second apply in each cycle of the handshake");
    traffic_on = 1'b1;
    for (int gap = 0; gap < 48; gap++) begin
      eager = gap % 2 == 1;
      first_set = random_params();
      second_set = random_params();
      write_params(first_set);
      loads = load_count;
      ring_write(REG_CONTROL, 32'd1);
      ring_idle(gap);
      ring_write(REG_R, {8'd0, second_set.r});
      ring_write(REG_CONTROL, 32'd1);
      wait_not_busy("apply_sweep");
      read_status(status);
      if (status[1]) begin
        ignored++;
        check(params == first_set, $sformatf("gap %0d: ignored apply changed the set", gap));
        check(load_count == loads + 1, $sformatf("gap %0d: one load", gap));
        clear_ignored();
      end else begin
        taken++;
        first_set.r = second_set.r;
        check(params == first_set, $sformatf("gap %0d: second apply not active", gap));
        check(load_count == loads + 2, $sformatf("gap %0d: two loads", gap));
      end
    end
    $display("  second apply ignored %0d times, taken %0d times", ignored, taken);
    check(ignored > 0 && taken > 0, "sweep reached both outcomes");
    eager = 1'b0;
    traffic_on = 1'b0;
  endtask

  task automatic test_ring_reset_during_drain();
    params_t     set;
    logic [31:0] status;
    $display("test ring_reset_during_drain: staging survives a ring reset");
    traffic_on = 1'b1;
    for (int offset = 0; offset < 24; offset += 3) begin
      set = random_params();
      write_params(set);
      drain_block = offset % 2 == 0;
      ring_write(REG_CONTROL, 32'd1);
      ring_idle(offset);
      pulse_ring_reset(16);
      ring_settle();
      read_status(status);
      check(status[0] == drain_block, $sformatf("offset %0d: busy across the ring reset", offset));
      check(status[1] == 1'b0, "ring reset clears the ignored flag");
      drain_block = 1'b0;
      wait_not_busy("ring_reset_during_drain");
      check(params == set, $sformatf("offset %0d: applied set active after a ring reset", offset));
      expect_shadow(DEFAULT_PARAMS, "ring reset during drain");
    end
    traffic_on = 1'b0;
  endtask

  // Core reset pin falling in each ring cycle of an apply, with traffic.
  task automatic test_core_reset_in_apply();
    params_t     set;
    logic [31:0] status;
    $display("test core_reset_in_apply: core reset alone in each cycle of an apply");
    traffic_on = 1'b1;
    for (int offset = 0; offset < 40; offset++) begin
      set = random_params();
      write_params(set);
      ring_write(REG_CONTROL, 32'd1);
      ring_idle(offset);
      fork
        pulse_core_reset(16);
        begin
          @(posedge rst);
          @(posedge clk);
          #0.1;
          check(params == DEFAULT_PARAMS, "core reset loads the default set");
          check(!params_valid && hold_accept, "core reset holds descriptors");
        end
      join
      wait_not_busy("core_reset_in_apply");
      check(params == set, $sformatf("offset %0d: set resent after the core reset", offset));
      check(params_valid, "parameters valid after the resend");
      read_status(status);
      check(status[2:0] == 3'b100, $sformatf("offset %0d: status %b", offset, status[2:0]));
    end
    expect_shadow(set, "core reset leaves the shadow registers");
    traffic_on = 1'b0;
  endtask

  // Read STATUS back to back from the release of a core reset, starting at
  // each of the five read slots in turn, so that reads fall in the cycle in
  // which the resend is acknowledged. The core holds a valid set once apply
  // busy clears.
  task automatic test_status_after_core_reset();
    logic [31:0] status;
    int          reads;
    $display("test status_after_core_reset: STATUS at every read slot of a resend");
    for (int trial = 0; trial < 40; trial++) begin
      int phase;
      phase = trial % 5;
      pulse_core_reset(16);
      ring_idle(phase);
      reads = 0;
      do begin
        read_status(status);
        reads++;
        check(status[0] || status[2], $sformatf("trial %0d read %0d: status %b shows no apply busy and no valid set", trial, reads, status[2:0]));
      end while (status[0] && reads < 400);
      check(status[2:0] == 3'b100, $sformatf("trial %0d: status %b after the resend", trial, status[2:0]));
    end
  endtask

  task automatic test_resend();
    params_t     set;
    params_t     other;
    logic [31:0] status;
    int unsigned loads;
    $display("test resend: staging resent after a core reset, also across a ring reset");
    traffic_on = 1'b1;
    set = DEFAULT_PARAMS;
    set.r = 24'h010000;
    write_params(set);
    ring_write(REG_CONTROL, 32'd1);
    wait_not_busy("resend setup");
    check(params == set, "resend: configured set active");

    // core reset alone
    other = random_params();
    write_params(other);
    loads = load_count;
    pulse_core_reset(16);
    read_status(status);
    wait_not_busy("resend");
    check(params == set, "resend: staging set active, not the defaults or the shadow");
    check(load_count == loads + 1, "resend: exactly one load");

    // ring reset starting as the ring side sees the core reset end
    loads = load_count;
    pulse_core_reset(16);
    @(negedge core_rst_ring);
    pulse_ring_reset(16);
    ring_settle();
    wait_not_busy("resend across a ring reset");
    check(params == set, "resend across a ring reset: staging set active");
    check(load_count == loads + 1, "resend across a ring reset: exactly one load");
    expect_shadow(DEFAULT_PARAMS, "resend across a ring reset");

    // both resets together return the staging set to defaults
    loads = load_count;
    @(negedge ring_clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_idle(16);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_settle();
    wait_not_busy("both resets");
    check(params == DEFAULT_PARAMS, "both resets: default set active");
    check(load_count == loads + 1, "both resets: exactly one load");

    // stage the configured set again
    write_params(set);
    ring_write(REG_CONTROL, 32'd1);
    wait_not_busy("restage");
    check(params == set, "restage: configured set active");

    // A ring reset pin falling one ring cycle after the core pin rises meets the
    // core reset still held in the ring domain, which counts as both together.
    loads = load_count;
    pulse_core_reset(16);
    fork
      pulse_ring_reset(16);
      begin
        @(posedge ring_rst);
        check(core_rst_ring, "ring reset met the core reset in the ring domain");
      end
    join
    ring_settle();
    wait_not_busy("ring reset inside the core release");
    check(params == DEFAULT_PARAMS, "ring reset inside the core release: default set active");
    check(load_count == loads + 1, "ring reset inside the core release: exactly one load");
    expect_shadow(DEFAULT_PARAMS, "ring reset inside the core release");
    traffic_on = 1'b0;
  endtask

  task automatic test_counters();
    logic [31:0] value;
    logic [31:0] previous;
    $display("test counters: status snapshot against the core counts");
    pulse_core_reset(16);
    wait_not_busy("counters setup");
    traffic_on = 1'b1;
    previous = 0;
    for (int round = 0; round < 60; round++) begin
      ring_idle($urandom_range(20));
      ring_read(REG_ACCEPTED, value);
      check(value >= previous && value <= expected_counts[0], $sformatf("accepted count %0d out of order", value));
      previous = value;
    end
    traffic_on = 1'b0;
    while (windows.size() != 0) begin
      @(posedge clk);
    end
    ring_idle(12);
    $display("  counts %0d %0d %0d %0d", expected_counts[0], expected_counts[1], expected_counts[2], expected_counts[3]);
    check(expected_counts[0] > 100, "enough traffic for the count test");
    expect_register(REG_ACCEPTED, expected_counts[0] % 65536, "accepted count");
    expect_register(REG_RESULTS, expected_counts[1] % 65536, "result count");
    expect_register(REG_REJECTED, expected_counts[2] % 65536, "rejected count");
    expect_register(REG_EVICTED, expected_counts[3] % 65536, "evicted count");

    // a ring reset clears the copies until the next snapshot
    pulse_ring_reset(16);
    ring_settle();
    expect_register(REG_RESULTS, expected_counts[1] % 65536, "result count after a ring reset");
    pulse_core_reset(16);
    wait_not_busy("counters after a core reset");
    expect_register(REG_RESULTS, 32'd0, "result count after a core reset");
  endtask


  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    $display("config_tb: start, test %s", test_name);
    test_power_up();
    if (test_name == "all" || test_name == "framing") begin
      test_forwarding();
      test_truncated();
      test_ring_reset_in_packet();
      test_first_after_wait();
    end
    if (test_name == "all" || test_name == "apply") begin
      test_writes_during_drain();
      test_apply_sweep();
      test_ring_reset_during_drain();
    end
    if (test_name == "all" || test_name == "resets") begin
      test_core_reset_in_apply();
      test_status_after_core_reset();
      test_resend();
      test_counters();
    end
    if (errors == 0) begin
      $display("config_tb: PASS");
    end else begin
      $display("config_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("config_tb: FAIL (watchdog)");
    $finish;
  end

endmodule
