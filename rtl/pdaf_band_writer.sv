// Phase band writer

module pdaf_band_writer
  import pdaf_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic ph_valid,
  input  logic [63:0] ph_data,
  input  logic [11:0] ph_row,
  input  logic [6:0] ph_col,
  output logic ph_ready_raw,

  input  logic [NUM_SLOTS-1:0] pinned,

  output logic wr_valid,
  output logic [2:0] wr_bank,
  output logic [7:0] wr_addr,
  output logic [63:0] wr_data,

  output logic [NUM_SLOTS-1:0] slot_valid,
  output logic [NUM_SLOTS-1:0] slot_complete,
  output logic [NUM_SLOTS-1:0][11:0] slot_tag,

  output logic row_start,
  output logic [3:0] row_start_slot,
  output logic [11:0] row_start_tag,
  output logic row_done,
  output logic [3:0] row_done_slot
);

  logic push;
  logic head_valid;
  logic [63:0] head_data;
  logic [11:0] head_row;
  logic [6:0] head_col;
  logic skid_valid;
  logic [63:0] skid_data;
  logic [11:0] skid_row;
  logic [6:0] skid_col;
  logic head_first;
  logic head_free;
  logic pop;
  logic skid_valid_next;

  logic announced;
  logic row_open;
  logic [11:0] open_tag;
  logic [6:0] expected_col;
  logic in_sequence;

  // beat handshake
  assign push = ph_valid & ph_ready_raw;
  assign head_first = head_col == 7'd0;

  // row start after the announce cycle
  assign row_start = head_valid & head_first & announced & ~pinned[head_row[3:0]];
  assign row_start_slot = head_row[3:0];
  assign row_start_tag = head_row;

  // in-sequence beat of the open row
  assign in_sequence = head_valid & ~head_first & row_open & (head_row == open_tag) & (head_col == expected_col);
  assign row_done = in_sequence & (head_col == 7'd127);
  assign row_done_slot = head_row[3:0];

  // a beat other than word 0 always leaves the head, written or dropped
  assign pop = row_start | (head_valid & ~head_first);
  assign head_free = pop | ~head_valid;
  assign skid_valid_next = ~head_free & (skid_valid | push);

  // input stage valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | push;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // Clear the port register as the reset asserts, so that ph_ready drops
  // without a clock edge and leaves the block from this one register.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ph_ready_raw <= 1'b0;
    end else begin
      ph_ready_raw <= ~skid_valid_next;
    end
  end

  // input stage data
  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_valid) begin
        head_data <= skid_data;
        head_row <= skid_row;
        head_col <= skid_col;
      end else begin
        head_data <= ph_data;
        head_row <= ph_row;
        head_col <= ph_col;
      end
    end
    if (~skid_valid) begin
      skid_data <= ph_data;
      skid_row <= ph_row;
      skid_col <= ph_col;
    end
  end

  // hold word 0 for one announce cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      announced <= 1'b0;
    end else if (pop) begin
      announced <= 1'b0;
    end else if (head_valid & head_first) begin
      announced <= 1'b1;
    end
  end

  // track the open row
  always_ff @(posedge clk) begin
    if (rst) begin
      row_open <= 1'b0;
    end else if (row_start) begin
      row_open <= 1'b1;
    end else if (head_valid & ~head_first & ~(in_sequence & ~row_done)) begin
      row_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      open_tag <= head_row;
      expected_col <= 7'd1;
    end else if (in_sequence) begin
      expected_col <= expected_col + 7'd1;
    end
  end

  // slot table
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      if (rst) begin
        slot_valid[slot] <= 1'b0;
        slot_complete[slot] <= 1'b0;
        slot_tag[slot] <= 12'd0;
      end else if (row_start && row_start_slot == 4'(slot)) begin
        slot_valid[slot] <= 1'b1;
        slot_complete[slot] <= 1'b0;
        slot_tag[slot] <= head_row;
      end else if (row_done && row_done_slot == 4'(slot)) begin
        slot_complete[slot] <= 1'b1;
      end
    end
  end

  // register the bank write
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= row_start | in_sequence;
    end
  end

  always_ff @(posedge clk) begin
    wr_bank <= head_col[2:0];
    wr_addr <= {head_row[3:0], head_col[6:3]};
    wr_data <= head_data;
  end

endmodule
