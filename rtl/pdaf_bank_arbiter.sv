// Bank arbiter

module pdaf_bank_arbiter
  import pdaf_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                writer_request,
  input  logic [NUM_CORR-1:0] request,
  output logic [NUM_CORR-1:0] grant
);

  // Bit j is set when correlator j lies above the last winner and so comes
  // first in the round-robin order.
  logic [NUM_CORR-1:0] above_last;

  // Rank correlators from the pointer alone, off the request path
  logic [NUM_CORR-1:0][NUM_CORR-1:0] ahead;

  always_comb begin
    for (int i = 0; i < NUM_CORR; i++) begin
      for (int j = 0; j < NUM_CORR; j++) begin
        if (j < i) begin
          ahead[i][j] = above_last[j] | ~above_last[i];
        end else if (j > i) begin
          ahead[i][j] = above_last[j] & ~above_last[i];
        end else begin
          ahead[i][j] = 1'b0;
        end
      end
    end
  end

  // Grant the request that no other request is ahead of
  always_comb begin
    for (int i = 0; i < NUM_CORR; i++) begin
      grant[i] = request[i] & ~writer_request & ~|(request & ahead[i]);
    end
  end

  // Move the pointer past the winner
  logic [NUM_CORR-1:0] above_winner;

  always_comb begin
    for (int j = 0; j < NUM_CORR; j++) begin
      above_winner[j] = 1'b0;
      for (int w = 0; w < j; w++) begin
        above_winner[j] = above_winner[j] | grant[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      above_last <= '1;
    end else if (|grant) begin
      above_last <= above_winner;
    end
  end

endmodule
