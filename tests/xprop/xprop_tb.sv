`timescale 1ns/1ps

module xprop_tb;

  localparam real HALF = 3.571;
  localparam int RESET_CYCLES = 8;       // 4 axi_aclk cycles, the minimum reset length
  localparam int SYNC_EDGES = 6;         // partitions follow a port 3 + 3 clk edges later
  localparam int IDLE_CYCLES = 300;
  localparam int SHOWN = 10;

  logic clk;
  logic axi_aclk;
  logic rst_n;
  logic axi_aresetn;
  logic [3:0] photon_valid;
  logic [95:0] photon_data;
  wire [3:0] photon_ready;
  wire [1:0] event_valid;
  wire [127:0] event_data;
  logic event_ready;
  wire laser_shot;
  wire [2:0] laser_index;
  wire [14:0] laser_spacing;
  logic axi_awvalid;
  wire axi_awready;
  logic [15:0] axi_awaddr;
  logic axi_wvalid;
  wire axi_wready;
  logic [31:0] axi_wdata;
  wire axi_bvalid;
  logic axi_bready;
  wire [1:0] axi_bresp;
  logic axi_arvalid;
  wire axi_arready;
  logic [15:0] axi_araddr;
  wire axi_rvalid;
  logic axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  logic scan_enable;
  logic test_mode;
  logic [10:0] scan_in;
  wire [10:0] scan_out;

  lpd_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .photon_valid  (photon_valid),
    .photon_data   (photon_data),
    .photon_ready  (photon_ready),
    .event_valid   (event_valid),
    .event_data    (event_data),
    .event_ready   (event_ready),
    .laser_shot    (laser_shot),
    .laser_index   (laser_index),
    .laser_spacing (laser_spacing),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awprot    (3'd0),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (4'hf),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arprot    (3'd0),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .scan_enable   (scan_enable),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  // Top ports, then the handshake and valid outputs of each partition, read at its instance pins. The
  // partitions' scan outputs are bits 7 to 0 of the top's.
  `define PARTITION_CONTROLS(p) {dut.u_partition``p.photon_ready, dut.u_partition``p.event_valid, \
    dut.u_partition``p.summary_valid, dut.u_partition``p.access_reply_valid, dut.u_partition``p.idle, \
    dut.u_partition``p.token_dropped, dut.u_partition``p.queue_flushed}

  localparam int GROUPS = 18;
  wire [31:0] controls [GROUPS];
  string names [GROUPS];

  assign controls[0] = 32'(photon_ready);
  assign controls[1] = 32'(event_valid);
  assign controls[2] = 32'(laser_shot);
  assign controls[3] = 32'(laser_index);
  assign controls[4] = 32'(laser_spacing);
  assign controls[5] = 32'(axi_awready);
  assign controls[6] = 32'(axi_wready);
  assign controls[7] = 32'(axi_bvalid);
  assign controls[8] = 32'(axi_bresp);
  assign controls[9] = 32'(axi_arready);
  assign controls[10] = 32'(axi_rvalid);
  assign controls[11] = 32'(axi_rresp);
  assign controls[12] = 32'(scan_out);
  assign controls[13] = 32'(`PARTITION_CONTROLS(0));
  assign controls[14] = 32'(`PARTITION_CONTROLS(1));
  assign controls[15] = 32'(`PARTITION_CONTROLS(2));
  assign controls[16] = 32'(`PARTITION_CONTROLS(3));
  // Event words are data, but every field comes from a photon that the testbench drove.
  assign controls[17] = 32'(^{event_valid[0] ? event_data[63:0] : 64'd0, event_valid[1] ? event_data[127:64] : 64'd0});

  initial begin
    names[0] = "photon_ready";
    names[1] = "event_valid";
    names[2] = "laser_shot";
    names[3] = "laser_index";
    names[4] = "laser_spacing";
    names[5] = "axi_awready";
    names[6] = "axi_wready";
    names[7] = "axi_bvalid";
    names[8] = "axi_bresp";
    names[9] = "axi_arready";
    names[10] = "axi_rvalid";
    names[11] = "axi_rresp";
    names[12] = "scan_out";
    names[13] = "u_partition0 outputs";
    names[14] = "u_partition1 outputs";
    names[15] = "u_partition2 outputs";
    names[16] = "u_partition3 outputs";
    names[17] = "event_data while valid";
  end

  // CLOCKS
  // clk and axi_aclk rise together on every other clk edge.
  initial begin
    clk = 1'b0;
    axi_aclk = 1'b0;
    forever begin
      #HALF;
      clk = 1'b1;
      axi_aclk = 1'b1;
      #HALF;
      clk = 1'b0;
      #HALF;
      clk = 1'b1;
      axi_aclk = 1'b0;
      #HALF;
      clk = 1'b0;
    end
  end

  // X CHECK
  // Every control output is sampled at each falling clk edge. Checking starts once both resets have
  // taken effect in the top and in the partitions, and runs through the release to the end.
  int cycle;
  int checked;
  int errors;
  int known_from [GROUPS];
  bit checking;

  initial begin
    cycle = 0;
    checked = 0;
    errors = 0;
    for (int group = 0; group < GROUPS; group++) begin
      known_from[group] = -1;
    end
  end

  always @(negedge clk) begin
    cycle++;
    checking = cycle >= SYNC_EDGES;
    for (int group = 0; group < GROUPS; group++) begin
      if ($isunknown(controls[group])) begin
        known_from[group] = -1;
        if (checking) begin
          if (errors < SHOWN) begin
            $display("cycle %0d: %s is %b", cycle, names[group], controls[group]);
          end
          errors++;
        end
      end else if (known_from[group] < 0) begin
        known_from[group] = cycle;
      end
    end
    if (checking) begin
      checked++;
    end
  end

  // AXI
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    @(negedge clk);
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_awaddr = address;
    axi_wdata = data;
    do begin
      @(posedge axi_aclk);
    end while (!(axi_awready && axi_wready));
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (axi_bvalid !== 1'b1) begin
      @(negedge clk);
    end
    response = axi_bresp;
    @(posedge axi_aclk);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do begin
      @(posedge axi_aclk);
    end while (!axi_arready);
    @(negedge clk);
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1) begin
      @(negedge clk);
    end
    data = axi_rdata;
    response = axi_rresp;
    @(posedge axi_aclk);
  endtask

  // PHOTONS
  // A word is offered on all four lanes and held on each until that lane takes it.
  task automatic photon_all(input logic [23:0] word);
    logic [3:0] taken;
    taken = 4'b0000;
    @(negedge clk);
    photon_data = {4{word}};
    photon_valid = 4'b1111;
    while (taken != 4'b1111) begin
      @(posedge clk);
      taken = taken | (photon_valid & photon_ready);
      @(negedge clk);
      photon_valid = ~taken;
    end
  endtask

  function automatic logic [23:0] photon(input logic [7:0] pixel, input logic [14:0] time_bin);
    return {1'b0, pixel, time_bin};
  endfunction

  // EVENTS
  int events;
  initial events = 0;
  always @(posedge clk) begin
    if (checking && event_ready) begin
      events += (event_valid[0] === 1'b1) + (event_valid[1] === 1'b1);
    end
  end

  // SEQUENCE
  initial begin
    logic [1:0] response;
    logic [31:0] data;
    int failed;
    failed = 0;

    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    photon_valid = 4'b0000;
    photon_data = '0;
    event_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    scan_enable = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Both resets low from power-up across exactly 8 clk and 4 axi_aclk rising edges
    $display("checking from cycle %0d", SYNC_EDGES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    // IDLE
    repeat (IDLE_CYCLES) @(negedge clk);

    // REGISTERS
    axi_read(16'h0000, data, response);
    $display("ID read 0x%h, response %0d", data, response);
    if (data !== 32'h4c50_4403 || response !== 2'd0) begin
      $display("FAIL  ID read 0x%h response %b, expected 0x4c504403 OKAY", data, response);
      failed++;
    end
    axi_read(16'h0100, data, response);
    $display("unmapped read response %0d", response);
    if (response !== 2'd2) begin
      $display("FAIL  unmapped read response %b, expected SLVERR", response);
      failed++;
    end
    axi_write(16'h0040, 32'd20, response);
    axi_write(16'h0020, 32'd1, response);
    axi_write(16'h0014, 32'd64, response);
    axi_write(16'h1000, 32'h0000_0008, response);
    $display("schedule write response %0d", response);
    axi_read(16'h4014, data, response);
    $display("count read of partition 0 pixel 5 before any write: 0x%h, response %0d", data, response);
    axi_read(16'h2000, data, response);
    $display("collision log read before any write: 0x%h, response %0d", data, response);
    axi_write(16'h0004, 32'd1, response);
    $display("enable write response %0d", response);

    // TRAFFIC
    // A token after the first shot, two photons of pixel 5 at the programmed spacing, and the token of
    // the second shot, which closes the first.
    fork
      begin
        while (laser_shot !== 1'b1) begin
          @(negedge clk);
        end
        photon_all(24'h80_0000);
        photon_all(photon(8'd5, 15'd100));
        photon_all(photon(8'd6, 15'd110));
        photon_all(photon(8'd5, 15'd120));
        @(negedge clk);
        while (laser_shot !== 1'b1) begin
          @(negedge clk);
        end
        photon_all(24'h80_0000);
      end
      begin
        repeat (400) @(negedge clk);
      end
    join_any
    repeat (100) @(negedge clk);
    axi_read(16'h0008, data, response);
    $display("STATUS 0x%h, response %0d", data, response);
    axi_read(16'h000c, data, response);
    $display("FLAGS 0x%h, response %0d", data, response);
    axi_read(16'h2000, data, response);
    $display("collision log entry 0 after the first shot closed: 0x%h, response %0d", data, response);
    repeat (50) @(negedge clk);

    // RESULT
    for (int group = 0; group < GROUPS; group++) begin
      $display("%-24s known from cycle %0d", names[group], known_from[group]);
    end
    $display("%0d events, %0d cycles checked, %0d unknown samples", events, checked, errors);
    if (events == 0) begin
      $display("FAIL  no event came out, so the traffic did not reach the event path");
      failed++;
    end
    if (errors != 0 || failed != 0) begin
      $display("xprop FAIL");
      $fatal(1);
    end
    $display("xprop PASS");
    $finish;
  end

endmodule
