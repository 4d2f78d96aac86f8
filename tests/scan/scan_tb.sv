`timescale 1ns/10ps

module scan_tb;

`ifdef LPD_TOP
  localparam int CHAINS = 11;
`else
  localparam int CHAINS = 2;
`endif
  localparam int PERIOD = 40;
  localparam int PATTERN = 200;
  localparam int SHOWN = 5;

  logic clk;
  logic axi_aclk;
  logic rst_n;
  logic axi_aresetn;
  logic scan_enable;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int measured [CHAINS];
  int errors [CHAINS];
  int longest;
  int failed;

`ifdef LPD_TOP
  lpd_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .photon_valid  (4'd0),
    .photon_data   (96'd0),
    .photon_ready  (),
    .event_valid   (),
    .event_data    (),
    .event_ready   (1'b0),
    .laser_shot    (),
    .laser_index   (),
    .laser_spacing (),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .axi_awvalid   (1'b0),
    .axi_awready   (),
    .axi_awaddr    (16'd0),
    .axi_awprot    (3'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_bvalid    (),
    .axi_bready    (1'b0),
    .axi_bresp     (),
    .axi_arvalid   (1'b0),
    .axi_arready   (),
    .axi_araddr    (16'd0),
    .axi_arprot    (3'd0),
    .axi_rvalid    (),
    .axi_rready    (1'b0),
    .axi_rdata     (),
    .axi_rresp     (),
    .scan_enable   (scan_enable),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  lpd_partition dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_enable        (scan_enable),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .photon_valid       (1'b0),
    .photon_data        (24'd0),
    .photon_ready       (),
    .window_spacing     (120'd0),
    .window_tolerance   (15'd0),
    .push_valid         (1'b0),
    .push_index         (3'd0),
    .push_shot          (8'd0),
    .close_valid        (1'b0),
    .event_valid        (),
    .event_data         (),
    .event_credit       (1'b0),
    .summary_valid      (),
    .summary_totals     (),
    .summary_credit     (1'b0),
    .access_valid       (1'b0),
    .access_write       (1'b0),
    .access_pixel       (8'd0),
    .access_data        (32'd0),
    .access_reply_valid (),
    .access_reply_data  (),
    .idle               (),
    .token_dropped      (),
    .queue_flushed      ()
  );
`endif

  // Both clocks run edge-aligned at the shift period, first edge falling.
  initial begin
    clk = 1'b1;
    axi_aclk = 1'b1;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
      axi_aclk = ~axi_aclk;
    end
  end

  // PATTERN
  // A chain number, a walking one, a walking zero and 0011 repeated, after a flush of zeros.
  function automatic logic stream(int chain, int index);
    logic [7:0] header;
    header = {4'b1010, 4'(chain)};
    if (index < 0 || index >= PATTERN) begin
      return 1'b0;
    end
    if (index < 8) begin
      return header[7 - index];
    end
    if (index < 72) begin
      return ((index - 8) % 8) == ((index - 8) / 8);
    end
    if (index < 136) begin
      return ((index - 72) % 8) != ((index - 72) / 8);
    end
    return ((index - 136) % 4) >= 2;
  endfunction

  // CHAIN LENGTHS
  initial begin
    string path;
    int file;
    failed = 0;
    longest = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL  no +chains=FILE with the traced chain lengths");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL  cannot open %s", path);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", length[chain]) != 1 || length[chain] <= 0) begin
        $display("FAIL  %s has no length for chain %0d", path, chain);
        $fatal(1);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    $fclose(file);
  end

  // SHIFT
  // Each cycle samples scan_out and drives scan_in at the falling edge, so bit i of a stream leaves
  // scan_out exactly length cycles after it went in.
  initial begin
    logic observed;
    logic expected;
    int flush;
    int cycles;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    scan_enable = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    #1;
    flush = longest;
    cycles = flush + PATTERN + longest + 8;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      errors[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain];
        // The first bit of every header is 1
        if (measured[chain] < 0 && observed === 1'b1 && cycle >= flush) begin
          measured[chain] = cycle - flush;
        end
        if (cycle >= length[chain]) begin
          expected = stream(chain, cycle - length[chain] - flush);
          if (observed !== expected) begin
            if (errors[chain] < SHOWN) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, observed, expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = stream(chain, cycle - flush);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: traced %0d flops, measured %0d, %0d of %0d bits wrong", chain, length[chain],
               measured[chain], errors[chain], cycles - length[chain]);
      if (errors[chain] != 0 || measured[chain] != length[chain]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("scan shift FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("scan shift PASS: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
