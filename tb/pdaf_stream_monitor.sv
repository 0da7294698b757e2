// Stream port monitor

`timescale 1ns/1ps

module pdaf_stream_monitor #(
  parameter string NAME = "stream",
  parameter int WIDTH = 64,
  parameter bit BLOCK_DRIVES_VALID = 1'b0,
  parameter int GATE_EDGES = 3
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] data,
  input  logic             quiet,
  output logic [31:0]      errors
);

  int unsigned low_edges = 0;
  int unsigned high_edges = 0;
  logic held = 1'b0;
  logic held_clean = 1'b0;
  logic [WIDTH-1:0] held_data = '0;
  logic [31:0] error_count = '0;

  assign errors = error_count;

  function automatic void complain(input string message);
    error_count = error_count + 1;
    if (!quiet)
      $display("ERROR at %0.3f ns: %s port: %s", $realtime, NAME, message);
  endfunction

  always @(posedge clk) begin
    logic block_side;

    // Count edges that see the pin reset
    low_edges = reset_n ? 0 : low_edges + 1;
    high_edges = reset_n ? high_edges + 1 : 0;
    block_side = BLOCK_DRIVES_VALID ? valid : ready;

    // Check the port is closed once the reset has reached it
    if (low_edges > GATE_EDGES) begin
      if (valid && ready)
        complain($sformatf("transfer after %0d edges of reset", low_edges));
      else if (block_side)
        complain($sformatf("%s high after %0d edges of reset", BLOCK_DRIVES_VALID ? "valid" : "ready", low_edges));
    end

    // Check a waiting transfer is neither withdrawn nor changed
    if (held && held_clean && reset_n) begin
      if (!valid)
        complain("valid withdrawn before ready");
      else if (data !== held_data)
        complain($sformatf("data changed while waiting: %h to %h", held_data, data));
    end

    held <= valid && !ready;
    held_data <= data;
    // The source may replace what it offered during reset at the first edge after it
    held_clean <= high_edges > 1;
  end

endmodule
