// Window broadcast registers that carry the copied spacings and tolerance to one partition.
module lpd_top_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         resetting,
  input  logic         load,
  input  logic [119:0] spacing,
  input  logic [14:0]  tolerance,
  output logic [119:0] window_spacing,
  output logic [14:0]  window_tolerance
);

  logic unit_clk;

  // The copy changes only when it is loaded, so the clock runs for that one edge and in reset.
  lpd_clock_gate u_gate (
    .clk       (clk),
    .enable    (load | resetting),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_spacing <= 120'd0;
      window_tolerance <= 15'd0;
    end else begin
      window_spacing <= spacing;
      window_tolerance <= tolerance;
    end
  end

endmodule
