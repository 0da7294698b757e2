// Band writer unit testbench

`timescale 1ns/1ps

module band_writer_tb;
  import pdaf_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic ph_valid = 1'b0;
  logic [63:0] ph_data = '0;
  logic [11:0] ph_row = '0;
  logic [6:0] ph_col = '0;
  logic ph_ready_raw;
  logic [NUM_SLOTS-1:0] pinned = '0;
  logic wr_valid;
  logic [2:0] wr_bank;
  logic [7:0] wr_addr;
  logic [63:0] wr_data;
  logic [NUM_SLOTS-1:0] slot_valid;
  logic [NUM_SLOTS-1:0] slot_complete;
  logic [NUM_SLOTS-1:0][11:0] slot_tag;
  logic row_start;
  logic [3:0] row_start_slot;
  logic [11:0] row_start_tag;
  logic row_done;
  logic [3:0] row_done_slot;

  always #0.588 clk = ~clk;

  pdaf_band_writer dut (.*);

  typedef struct {
    logic [11:0] row;
    logic [6:0] col;
  } beat_t;

  beat_t beats[$];
  beat_t expected_writes[$];
  logic [11:0] expected_starts[$];
  logic [11:0] expected_dones[$];
  int gap_percent = 0;
  int errors = 0;
  int cycle = 0;
  int last_done_cycle = -100;
  int last_start_cycle = -100;
  int word0_transfers[$];
  int stall_cycles = 0;
  bit check_hold_exact = 1'b0;

  function automatic logic [63:0] beat_data(input logic [11:0] row, input logic [6:0] col);
    logic [31:0] mix;
    mix = 32'(row) * 32'd2654435761 ^ 32'(col) * 32'd40503;
    return {4'h0, row, 1'b0, col, 8'h5a, mix};
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Queue one row, optionally only some of its words.
  task automatic queue_row(input int row, input int first, input int last);
    for (int col = first; col <= last; col++) begin
      beats.push_back('{row: 12'(row), col: 7'(col)});
    end
  endtask

  task automatic expect_row(input int row, input int first, input int last);
    for (int col = first; col <= last; col++) begin
      expected_writes.push_back('{row: 12'(row), col: 7'(col)});
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((beats.size() != 0 || ph_valid) && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    wait_cycles(6);
    if (guard >= 20000) begin
      fail("phase stream stuck");
    end
  endtask

  task automatic check_drained(input string step);
    if (expected_writes.size() != 0) begin
      fail($sformatf("%s: %0d expected writes missing", step, expected_writes.size()));
      expected_writes.delete();
    end
    if (expected_starts.size() != 0) begin
      fail($sformatf("%s: %0d row starts missing", step, expected_starts.size()));
      expected_starts.delete();
    end
    if (expected_dones.size() != 0) begin
      fail($sformatf("%s: %0d row completions missing", step, expected_dones.size()));
      expected_dones.delete();
    end
  endtask

  task automatic check_slot(input int row, input bit valid, input bit complete);
    int slot;
    slot = row % 16;
    if (slot_valid[slot] !== valid || (valid && slot_tag[slot] !== 12'(row)) || slot_complete[slot] !== complete) begin
      fail($sformatf("slot %0d: valid %0b tag %0d complete %0b, expected row %0d valid %0b complete %0b", slot, slot_valid[slot], slot_tag[slot], slot_complete[slot], row, valid, complete));
    end
  endtask

  task automatic reset_writer(input int length);
    rst = 1'b1;
    wait_cycles(length);
    rst = 1'b0;
  endtask

  // Drive the phase stream
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      ph_valid <= 1'b0;
    end else if (!ph_valid || ph_ready_raw) begin
      if (ph_valid && ph_col == 7'd0) begin
        word0_transfers.push_back(cycle);
      end
      if (beats.size() != 0 && $urandom_range(99) >= gap_percent) begin
        beat_t beat;
        beat = beats.pop_front();
        ph_valid <= 1'b1;
        ph_row <= beat.row;
        ph_col <= beat.col;
        ph_data <= beat_data(beat.row, beat.col);
      end else begin
        ph_valid <= 1'b0;
      end
    end else begin
      stall_cycles <= stall_cycles + 1;
    end
  end

  // Check writes and row events
  always @(posedge clk) begin
    if (!rst) begin
      if (rst === 1'b0 && $isunknown({wr_valid, row_start, row_done, ph_ready_raw})) begin
        fail("control output unknown");
      end
      if (wr_valid) begin
        beat_t want;
        logic [11:0] row;
        logic [6:0] col;
        row = wr_data[59:48];
        col = wr_data[46:40];
        if (expected_writes.size() == 0) begin
          fail($sformatf("unexpected write of row %0d word %0d", row, col));
        end else begin
          want = expected_writes.pop_front();
          if (row !== want.row || col !== want.col) begin
            fail($sformatf("wrote row %0d word %0d, expected row %0d word %0d", row, col, want.row, want.col));
          end
        end
        if (wr_bank !== col[2:0] || wr_addr !== {row[3:0], col[6:3]} || wr_data !== beat_data(row, col)) begin
          fail($sformatf("row %0d word %0d mapped to bank %0d address %0d", row, col, wr_bank, wr_addr));
        end
        if (pinned[wr_addr[7:4]]) begin
          fail($sformatf("write into pinned slot %0d", wr_addr[7:4]));
        end
      end
      if (row_start) begin
        if (pinned[row_start_slot]) begin
          fail($sformatf("row %0d started in pinned slot", row_start_tag));
        end
        if (row_start_slot !== row_start_tag[3:0]) begin
          fail("row start slot differs from tag");
        end
        if (expected_starts.size() == 0 || expected_starts[0] !== row_start_tag) begin
          fail($sformatf("unexpected start of row %0d", row_start_tag));
        end else begin
          void'(expected_starts.pop_front());
        end
        if (check_hold_exact && row_start_tag != 0 && cycle != last_done_cycle + 2) begin
          fail($sformatf("row %0d started %0d cycles after the previous row completed, expected 2", row_start_tag, cycle - last_done_cycle));
        end
        if (check_hold_exact && row_start_tag != 0 && slot_complete[4'(row_start_tag - 1)] !== 1'b1) begin
          fail("previous row not complete in the announce cycle");
        end
        if (word0_transfers.size() == 0) begin
          fail("row start without a word 0 beat");
        end else if (cycle < word0_transfers.pop_front() + 2) begin
          fail("word 0 committed without the announce cycle");
        end
        last_start_cycle <= cycle;
      end
      if (row_done) begin
        if (expected_dones.size() == 0 || expected_dones[0][3:0] !== row_done_slot) begin
          fail($sformatf("unexpected completion in slot %0d", row_done_slot));
        end else begin
          void'(expected_dones.pop_front());
        end
        last_done_cycle <= cycle;
      end
    end
  end

  initial begin
    int stall_before;
    int wait_cycles_seen;

    // Reset and ready
    wait_cycles(3);
    if (ph_ready_raw !== 1'b0) begin
      fail("ph_ready_raw high in reset");
    end
    reset_writer(16);
    wait_cycles(2);
    if (ph_ready_raw !== 1'b1) begin
      fail("ph_ready_raw low after reset");
    end

    // Mapping at full rate
    $display("writer: mapping and announce cycle at full rate");
    check_hold_exact = 1'b1;
    for (int row = 0; row < 3; row++) begin
      queue_row(row, 0, 127);
      expect_row(row, 0, 127);
      expected_starts.push_back(12'(row));
      expected_dones.push_back(12'(row));
    end
    wait_idle();
    check_drained("mapping");
    for (int row = 0; row < 3; row++) begin
      check_slot(row, 1'b1, 1'b1);
    end
    check_hold_exact = 1'b0;

    // Random gaps
    $display("writer: random stream gaps");
    gap_percent = 30;
    for (int row = 3; row < 6; row++) begin
      queue_row(row, 0, 127);
      expect_row(row, 0, 127);
      expected_starts.push_back(12'(row));
      expected_dones.push_back(12'(row));
    end
    wait_idle();
    check_drained("gaps");
    gap_percent = 0;

    // Pin raised in the announce cycle
    $display("writer: pin raised in the announce cycle holds the commit");
    for (int row = 6; row < 16; row++) begin
      queue_row(row, 0, 127);
      expect_row(row, 0, 127);
      expected_starts.push_back(12'(row));
      expected_dones.push_back(12'(row));
    end
    wait_idle();
    check_drained("fill");
    queue_row(15, 0, 127);
    queue_row(16, 0, 127);
    expect_row(15, 0, 127);
    expect_row(16, 0, 127);
    expected_starts.push_back(12'd15);
    expected_starts.push_back(12'd16);
    expected_dones.push_back(12'd15);
    expected_dones.push_back(12'd16);
    while (!row_done) begin
      @(negedge clk);
    end
    @(negedge clk);
    if (slot_complete[15] !== 1'b1) begin
      fail("row 15 not complete in the announce cycle");
    end
    pinned[0] = 1'b1;
    stall_before = stall_cycles;
    wait_cycles(40);
    if (slot_tag[0] !== 12'd0 || slot_complete[0] !== 1'b1) begin
      fail("pinned slot 0 was overwritten");
    end
    if (stall_cycles - stall_before < 30) begin
      fail("stream not held while the slot is pinned");
    end
    wait_cycles_seen = cycle;
    pinned[0] = 1'b0;
    wait_idle();
    check_drained("late pin");
    if (last_start_cycle < wait_cycles_seen) begin
      fail($sformatf("row 16 committed while pinned (start %0d, release %0d)", last_start_cycle, wait_cycles_seen));
    end
    check_slot(16, 1'b1, 1'b1);

    // Pin held before the row arrives
    $display("writer: pin held before the row arrives");
    pinned[1] = 1'b1;
    pinned[3] = 1'b1;
    queue_row(17, 0, 127);
    wait_cycles(30);
    check_slot(1, 1'b1, 1'b1);
    pinned[1] = 1'b0;
    pinned[3] = 1'b0;
    expect_row(17, 0, 127);
    expected_starts.push_back(12'd17);
    expected_dones.push_back(12'd17);
    wait_idle();
    check_drained("early pin");
    check_slot(17, 1'b1, 1'b1);

    // Beats out of sequence
    $display("writer: out-of-sequence beats leave the row incomplete");
    queue_row(18, 0, 59);
    queue_row(18, 61, 127);
    expect_row(18, 0, 59);
    expected_starts.push_back(12'd18);
    queue_row(19, 0, 30);
    queue_row(19, 30, 127);
    expect_row(19, 0, 30);
    expected_starts.push_back(12'd19);
    queue_row(20, 0, 63);
    queue_row(21, 64, 64);
    queue_row(20, 65, 127);
    expect_row(20, 0, 63);
    expected_starts.push_back(12'd20);
    wait_idle();
    check_drained("out of sequence");
    check_slot(18, 1'b1, 1'b0);
    check_slot(19, 1'b1, 1'b0);
    check_slot(20, 1'b1, 1'b0);
    queue_row(18, 0, 127);
    expect_row(18, 0, 127);
    expected_starts.push_back(12'd18);
    expected_dones.push_back(12'd18);
    wait_idle();
    check_drained("restart");
    check_slot(18, 1'b1, 1'b1);

    // Core reset in mid-row
    $display("writer: core reset in mid-row");
    queue_row(21, 0, 59);
    expect_row(21, 0, 59);
    expected_starts.push_back(12'd21);
    while (!(ph_valid && ph_ready_raw && ph_col == 7'd59)) begin
      @(negedge clk);
    end
    rst = 1'b1;
    wait_cycles(1);
    expected_writes.delete();
    word0_transfers.delete();
    wait_cycles(15);
    rst = 1'b0;
    wait_cycles(2);
    if (slot_valid !== '0 || slot_complete !== '0) begin
      fail("slot table not cleared by reset");
    end
    queue_row(21, 60, 127);
    wait_idle();
    check_drained("reset tail");
    check_slot(21, 1'b0, 1'b0);
    queue_row(21, 0, 127);
    expect_row(21, 0, 127);
    expected_starts.push_back(12'd21);
    expected_dones.push_back(12'd21);
    wait_idle();
    check_drained("after reset");
    check_slot(21, 1'b1, 1'b1);

    if (errors == 0) begin
      $display("band_writer_tb PASS");
    end else begin
      $display("band_writer_tb FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("band_writer_tb FAIL (watchdog)");
    $finish;
  end

endmodule
