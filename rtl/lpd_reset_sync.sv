// Reset synchronizer that asserts and releases in step with the clock.
module lpd_reset_sync (
  input  logic clk,
  input  logic rst_n,         // port, asynchronous
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first;
  logic second;
  logic held;

  // TWO STAGES AND OUTPUT REGISTER
  always_ff @(posedge clk) begin
    first <= rst_n;
    second <= first;
    held <= second;
  end

  // Scan shift must not reset the logic, so test mode takes the port directly.
  assign sync_rst_n = test_mode ? rst_n : held;

endmodule
