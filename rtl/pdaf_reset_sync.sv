// Reset synchronizer

module pdaf_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  logic released;
  logic rst_register;

  // Sample the pin through a plain synchronizer, so assertion and release both
  // reach the domain on a clock edge. The pin drives nothing else in function mode.
  pdaf_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .rst(1'b0),
    .d(rst_n_async),
    .q(released)
  );

  // register the reset for the domain
  always_ff @(posedge clk) begin
    rst_register <= ~released;
  end

  // bypass in test mode so scan controls the reset from the pin
  assign rst = test_mode ? ~rst_n_async : rst_register;

endmodule
