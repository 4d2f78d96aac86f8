`timescale 1ns/1ps

module lpd_power_tb;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic         axi_aclk;
  logic         axi_aresetn;
  logic [3:0]   photon_valid;
  logic [95:0]  photon_data;
  logic [3:0]   photon_ready;
  logic [1:0]   event_valid;
  logic [127:0] event_data;
  logic         event_ready;
  logic         laser_shot;
  logic [2:0]   laser_index;
  logic [14:0]  laser_spacing;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [15:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [15:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_enable;
  logic         test_mode;
  logic [10:0]  scan_in;
  logic [10:0]  scan_out;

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
    .axi_wstrb     (4'hF),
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

  // REGISTERS
  localparam logic [15:0] CONTROL_ADDR = 16'h0004;
  localparam logic [15:0] STATUS_ADDR = 16'h0008;
  localparam logic [15:0] PERIOD_ADDR = 16'h0014;
  localparam logic [15:0] LENGTH_ADDR = 16'h0018;
  localparam logic [15:0] THRESHOLD_ADDR = 16'h001C;
  localparam logic [15:0] TOLERANCE_ADDR = 16'h0020;
  localparam logic [15:0] SPACING_ADDR = 16'h0040;
  localparam logic [15:0] SCHEDULE_BASE = 16'h1000;

  localparam int SHOT_PERIOD = 1024;
  localparam int TOLERANCE = 3;
  localparam int FAR_GAP = 1000;

  // RUN CONTROL
  string phase;
  string dump_file;
  int idle_cycles;
  int warm_cycles;
  int load_cycles;
  int idle_test_mode;
  int cycle_limit;
  real period_ns;
  int cycle;
  int errors;
  int spacing_value[8];

  function automatic void fail(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
    if (errors >= 25) begin
      $display("POWER BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // CLOCKS
  initial begin
    clk = 0;
    axi_aclk = 0;
    period_ns = 7.142;
    forever begin
      #(period_ns / 2.0);
      axi_aclk = !axi_aclk;
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      $display("ERROR cycle %0d: watchdog, run longer than %0d cycles", cycle, cycle_limit);
      $display("POWER BENCH FAIL");
      $finish;
    end
  end

  // AXI MASTER
  // Every step returns at the falling clk edge before a rising axi_aclk edge.
  task automatic axi_step();
    @(negedge clk);
    while (axi_aclk !== 1'b0) @(negedge clk);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    bit response_done;
    logic address_taken;
    logic data_taken;
    int waited;
    axi_step();
    axi_awaddr = address;
    axi_wdata = data;
    axi_awvalid = 1;
    axi_wvalid = 1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!address_done || !data_done) begin
      #1;
      address_taken = axi_awvalid & axi_awready;
      data_taken = axi_wvalid & axi_wready;
      axi_step();
      if (address_taken === 1'b1) begin
        axi_awvalid = 0;
        address_done = 1;
      end
      if (data_taken === 1'b1) begin
        axi_wvalid = 0;
        data_done = 1;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("write to %04h never taken", address));
        return;
      end
    end
    response_done = 0;
    while (!response_done) begin
      response_done = axi_bvalid === 1'b1;
      if (response_done && axi_bresp !== 2'b00) fail($sformatf("write to %04h answered %b", address, axi_bresp));
      axi_step();
      waited++;
      if (waited > 200) begin
        fail($sformatf("write to %04h never answered", address));
        return;
      end
    end
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    bit address_done;
    bit response_done;
    logic address_taken;
    int waited;
    axi_step();
    axi_araddr = address;
    axi_arvalid = 1;
    address_done = 0;
    waited = 0;
    data = 'x;
    while (!address_done) begin
      #1;
      address_taken = axi_arvalid & axi_arready;
      axi_step();
      if (address_taken === 1'b1) begin
        axi_arvalid = 0;
        address_done = 1;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("read of %04h never taken", address));
        return;
      end
    end
    response_done = 0;
    while (!response_done) begin
      response_done = axi_rvalid === 1'b1;
      if (response_done) begin
        data = axi_rdata;
        if (axi_rresp !== 2'b00) fail($sformatf("read of %04h answered %b", address, axi_rresp));
      end
      axi_step();
      waited++;
      if (waited > 200) begin
        fail($sformatf("read of %04h never answered", address));
        return;
      end
    end
  endtask

  task automatic wait_drained();
    logic [31:0] status;
    int start;
    start = cycle;
    do begin
      read_register(STATUS_ADDR, status);
      if (cycle - start > 4000) begin
        fail("block never drained");
        return;
      end
    end while (status[1] !== 1'b1);
  endtask

  // PHOTON LANES
  // A lane sends a token for each shot and then SHOT_PERIOD - 1 photons, in pairs at the own spacing.
  logic [3:0]       lane_valid;
  logic [23:0]      lane_word[4];
  logic [3:0]       lane_ready_seen;
  bit               traffic_on;
  int               shots_fired;
  int               shot_cycle[64];
  logic [2:0]       shot_index[64];
  int               lane_shot[4];
  int               words_left[4];
  int               pair_number[4];
  logic [2:0]       lane_own[4];
  bit               second_ready[4];
  logic [23:0]      second_word[4];
  int               next_time[4][256];
  int               photons_taken;
  int               events_taken;

  assign photon_valid = lane_valid;
  assign photon_data = {lane_word[3], lane_word[2], lane_word[1], lane_word[0]};

  function automatic logic [23:0] photon_word(logic [7:0] pixel, int time_bin);
    return {1'b0, pixel, 15'(time_bin)};
  endfunction

  function automatic void start_shot(int lane);
    lane_own[lane] = shot_index[lane_shot[lane] % 64];
    lane_shot[lane]++;
    words_left[lane] = SHOT_PERIOD - 1;
    pair_number[lane] = 0;
    second_ready[lane] = 0;
    for (int x = 0; x < 256; x++) next_time[lane][x] = random_range(0, 60);
  endfunction

  // The next word of a lane with a valid bit on top, invalid while its next token is not yet due.
  function automatic logic [24:0] next_word(int lane);
    logic [7:0] pixel;
    logic [23:0] word;
    int first_time;
    int difference;
    if (words_left[lane] == 0) begin
      if (lane_shot[lane] >= shots_fired || cycle < shot_cycle[lane_shot[lane] % 64] + 2) return '0;
      start_shot(lane);
      return {1'b1, 24'h800000};
    end
    words_left[lane]--;
    if (second_ready[lane]) begin
      second_ready[lane] = 0;
      return {1'b1, second_word[lane]};
    end
    pixel = 8'((pair_number[lane] * 97 + lane * 61) % 256);
    pair_number[lane]++;
    first_time = next_time[lane][pixel] + random_range(0, 20);
    word = photon_word(pixel, first_time);
    if (words_left[lane] > 0) begin
      difference = spacing_value[lane_own[lane]] + random_range(-TOLERANCE, TOLERANCE);
      second_word[lane] = photon_word(pixel, first_time + difference);
      second_ready[lane] = 1;
      next_time[lane][pixel] = first_time + difference + FAR_GAP;
    end else begin
      next_time[lane][pixel] = first_time + FAR_GAP;
    end
    return {1'b1, word};
  endfunction

  // An event pairs two photons of one pixel at the spacing of its index.
  function automatic void check_event(logic [63:0] word);
    int difference;
    difference = int'(word[14:0]) - int'(word[29:15]);
    if ($isunknown(word) || word[63:51] != 0 || difference < spacing_value[word[40:38]] - TOLERANCE
        || difference > spacing_value[word[40:38]] + TOLERANCE)
      fail($sformatf("event %016h is no pair at its spacing", word));
  endfunction

  // Inputs change at the falling edge. photon_ready is registered, so its value now holds at the next rising edge.
  always @(negedge clk) begin
    logic [24:0] next;

    // laser
    if (laser_shot === 1'b1) begin
      shot_cycle[shots_fired % 64] = cycle;
      shot_index[shots_fired % 64] = laser_index;
      shots_fired++;
    end

    // events
    if (rst_n && ($isunknown(event_valid) || $isunknown(laser_shot) || $isunknown(photon_ready)))
      fail("control output unknown");
    else if (event_valid[1] && !event_valid[0])
      fail("event_valid[1] without event_valid[0]");
    else begin
      if (event_valid[0]) check_event(event_data[63:0]);
      if (event_valid[1]) check_event(event_data[127:64]);
      events_taken += int'(event_valid[0]) + int'(event_valid[1]);
    end

    // lanes
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_valid[lane] && lane_ready_seen[lane]) begin
        lane_valid[lane] = 0;
        if (!lane_word[lane][23]) photons_taken++;
      end
      if (traffic_on && !lane_valid[lane]) begin
        next = next_word(lane);
        lane_word[lane] = next[23:0];
        lane_valid[lane] = next[24];
      end
    end
    lane_ready_seen = photon_ready;
  end

  // WINDOW
  task automatic dump_window(int cycles);
    @(negedge clk);
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    repeat (cycles) @(negedge clk);
    #1;
    $dumpflush;
  endtask

  // MAIN
  initial begin
    int photons_start;
    int events_start;
    int shots_start;
    int cycle_start;
    real photons_rate;
    real events_rate;

    rst_n = 0;
    axi_aresetn = 0;
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_bready = 1;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_rready = 1;
    event_ready = 1;
    lane_valid = 0;
    for (int lane = 0; lane < 4; lane++) lane_word[lane] = 0;
    lane_ready_seen = 0;
    scan_enable = 0;
    test_mode = 0;
    scan_in = 0;
    traffic_on = 0;
    for (int k = 0; k < 8; k++) spacing_value[k] = 150 + 110 * k;

    if (!$value$plusargs("phase=%s", phase)) phase = "load";
    if (!$value$plusargs("vcd=%s", dump_file)) dump_file = "power.vcd";
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 1024;
    if (!$value$plusargs("warm_cycles=%d", warm_cycles)) warm_cycles = 300;
    if (!$value$plusargs("load_cycles=%d", load_cycles)) load_cycles = SHOT_PERIOD;
    if (!$value$plusargs("idle_test_mode=%d", idle_test_mode)) idle_test_mode = 0;
    cycle_limit = 3000 + idle_cycles + warm_cycles + load_cycles;

    // both resets, then the set-up that the sustained workload uses
    repeat (8) @(negedge clk);
    rst_n = 1;
    axi_aresetn = 1;
    repeat (10) @(negedge clk);
    for (int k = 0; k < 8; k++) write_register(SPACING_ADDR + 16'(4 * k), 32'(spacing_value[k]));
    write_register(TOLERANCE_ADDR, TOLERANCE);
    write_register(PERIOD_ADDR, SHOT_PERIOD);
    write_register(LENGTH_ADDR, 8);
    write_register(THRESHOLD_ADDR, 255);
    for (int e = 0; e < 8; e++)
      write_register(SCHEDULE_BASE + 16'(4 * e), {16'd0, 1'b1, 3'(e + 5), 1'b1, 3'(e + 3), 1'b1, 3'(e)});
    wait_drained();
    $display("[%0d] set-up done, block drained", cycle);

    if (phase == "idle") begin
      // disabled, no traffic, clocks running
      test_mode = 1'(idle_test_mode);
      repeat (20) @(negedge clk);
      shots_start = shots_fired;
      events_start = events_taken;
      $display("[%0d] idle window of %0d cycles, test_mode %0d", cycle, idle_cycles, test_mode);
      dump_window(idle_cycles);
      if (shots_fired != shots_start) fail("shot fired while disabled");
      if (events_taken != events_start) fail("event while idle");
    end else if (phase == "load") begin
      // sustained workload with event_ready held high
      traffic_on = 1;
      shots_start = shots_fired;
      write_register(CONTROL_ADDR, 1);
      while (shots_fired == shots_start && cycle < 2000) @(negedge clk);
      if (shots_fired == shots_start) fail("no shot after enable");
      repeat (warm_cycles) @(negedge clk);
      photons_start = photons_taken;
      events_start = events_taken;
      cycle_start = cycle;
      $display("[%0d] load window of %0d cycles", cycle, load_cycles);
      dump_window(load_cycles);
      photons_rate = real'(photons_taken - photons_start) / real'(cycle - cycle_start);
      events_rate = real'(events_taken - events_start) / real'(cycle - cycle_start);
      $display("[%0d] %0d photons and %0d events in the window, %0.3f and %0.3f a cycle", cycle,
               photons_taken - photons_start, events_taken - events_start, photons_rate, events_rate);
      // one token a shot, and one event for each two photons
      if (photons_rate < 3.9) fail($sformatf("%0.3f photons a cycle, expected 4 less the tokens", photons_rate));
      if (events_rate < 1.9) fail($sformatf("%0.3f events a cycle, expected 2 less the tokens", events_rate));
    end else begin
      fail($sformatf("unknown phase %s", phase));
    end

    if (errors == 0) $display("POWER BENCH PASS");
    else $display("POWER BENCH FAIL");
    $finish;
  end

endmodule
