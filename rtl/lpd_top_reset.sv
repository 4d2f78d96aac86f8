// Reset synchronizers of both domains and the combined reset of the toggle pairs.
module lpd_top_reset (
  input  logic clk,
  input  logic axi_aclk,
  input  logic rst_n,              // port
  input  logic axi_aresetn,        // port
  input  logic test_mode,
  output logic core_rst_n,         // core domain
  output logic regfile_rst_n,      // register file domain
  output logic response_rst_n,     // AXI response registers
  output logic pair_core_rst_n,    // toggle pair ends in the core domain
  output logic pair_axi_rst_n,     // toggle pair ends in the register file domain
  output logic pair_core_live,     // core ends out of reset, as data
  output logic core_live,          // core out of reset, as data
  output logic pair_axi_live,      // register file ends out of reset, as data
  output logic live                // partitions out of reset
);

  logic       regfile_live;
  logic       pair_core_held;
  logic       pair_axi_held;
  logic [1:0] live_delay;

  // SYNCHRONIZERS
  lpd_reset_sync u_core_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  lpd_reset_sync u_regfile_sync (
    .clk        (axi_aclk),
    .rst_n      (axi_aresetn),
    .test_mode  (test_mode),
    .sync_rst_n (regfile_rst_n)
  );

  // AXI RESPONSES
  // AXI4-Lite wants BVALID and RVALID low while ARESETn is low, so the response registers are
  // cleared by the port at once and released with the rest of the register file.
  assign response_rst_n = axi_aresetn & regfile_rst_n;

  // COMBINED RESETS
  // A flop behind each synchronized reset shows it as data. Each domain takes the other's
  // over a timed path, since the clocks are related, and the core end then enters and
  // leaves reset no later than the register file end.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_live <= 1'b0;
    end else begin
      core_live <= 1'b1;
    end
  end

  always_ff @(posedge axi_aclk or negedge regfile_rst_n) begin
    if (!regfile_rst_n) begin
      regfile_live <= 1'b0;
    end else begin
      regfile_live <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    pair_core_held <= core_live & regfile_live;
  end

  always_ff @(posedge axi_aclk) begin
    pair_axi_held <= core_live & regfile_live;
  end

  // Scan shift must not reset the logic, so test mode takes the synchronizers' bypass.
  assign pair_core_rst_n = test_mode ? (core_rst_n & regfile_rst_n) : pair_core_held;
  assign pair_axi_rst_n = test_mode ? (core_rst_n & regfile_rst_n) : pair_axi_held;

  // A reply or count seen while the core end is cleared and the other end is not yet is void.
  always_ff @(posedge clk or negedge pair_core_rst_n) begin
    if (!pair_core_rst_n) begin
      pair_core_live <= 1'b0;
    end else begin
      pair_core_live <= 1'b1;
    end
  end

  always_ff @(posedge axi_aclk or negedge pair_axi_rst_n) begin
    if (!pair_axi_rst_n) begin
      pair_axi_live <= 1'b0;
    end else begin
      pair_axi_live <= 1'b1;
    end
  end

  // PARTITION RESET
  // Each partition synchronizes the core reset again in three stages, so its ports
  // come out of reset three edges after the top's.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      live_delay <= 2'b00;
    end else begin
      live_delay <= {live_delay[0], core_live};
    end
  end

  assign live = live_delay[1];

endmodule
