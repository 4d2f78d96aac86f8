`timescale 1ns/1ps

module lpd_tb;

  import lpd_model_pkg::*;

  // DUT PORTS
  logic clk;
  logic rst_n;
  logic axi_aclk;
  logic axi_aresetn;
  logic [3:0] photon_valid;
  logic [95:0] photon_data;
  logic [3:0] photon_ready;
  logic [1:0] event_valid;
  logic [127:0] event_data;
  logic event_ready;
  logic laser_shot;
  logic [2:0] laser_index;
  logic [14:0] laser_spacing;
  logic axi_awvalid;
  logic axi_awready;
  logic [15:0] axi_awaddr;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [15:0] axi_araddr;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_enable;
  logic test_mode;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  lpd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .photon_valid(photon_valid),
    .photon_data(photon_data),
    .photon_ready(photon_ready),
    .event_valid(event_valid),
    .event_data(event_data),
    .event_ready(event_ready),
    .laser_shot(laser_shot),
    .laser_index(laser_index),
    .laser_spacing(laser_spacing),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN CONTROL
  lpd_model model;
  string test_name;
  int unsigned seed;
  real period_ns;
  int cycle;
  int axi_count;
  int cycle_limit;
  int error_count;
  bit monitor_on;
  bit finished;

  function automatic void fail(string text);
    if (finished) return;
    $display("ERROR cycle %0d: %s", cycle, text);
    error_count++;
    if (error_count >= 25) begin
      finished = 1;
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low));
  endfunction

  // CLOCKS
  initial begin
    clk = 0;
    axi_aclk = 0;
    period_ns = 7.142;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      axi_aclk = !axi_aclk;
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // RESET TRACKING
  // Edges are counted from the last posedge before the port changed: a reset acts after edge fall + 3.
  int core_fall_at;
  int core_rise_at;
  bit core_port_low;
  bit core_effect_done;
  bit core_release_done;
  int core_view_clear;                     // cycle after which the register file surely sees the core out of reset
  int axi_fall_at;
  int axi_rise_at;
  bit axi_port_low;
  bit axi_effect_done;
  bit axi_release_done;
  bit axi_in_reset;                         // register file in reset, or the master waiting for its release
  int core_rise_axi_edges;

  function automatic bit core_logic_reset(int edge_number);
    if (!core_effect_done && !core_port_low) return 0;
    if (edge_number < core_fall_at + 4) return 0;
    return core_port_low || edge_number <= core_rise_at + 3;
  endfunction

  function automatic bit partition_reset(int edge_number);
    if (!core_effect_done && !core_port_low) return 0;
    if (edge_number < core_fall_at + 4) return 0;
    return core_port_low || edge_number <= core_rise_at + 5;
  endfunction

  // Reset tasks are called at a falling clk edge.
  function automatic void core_reset_assert();
    rst_n = 0;
    core_fall_at = cycle;
    core_port_low = 1;
    core_effect_done = 0;
    core_release_done = 0;
    mark_windows_cut();
  endfunction

  function automatic void core_reset_release();
    rst_n = 1;
    core_rise_at = cycle;
    core_port_low = 0;
    core_rise_axi_edges = 0;
    core_view_clear = 32'h7fffffff;
  endfunction

  function automatic void axi_reset_assert();
    axi_aresetn = 0;
    axi_fall_at = axi_count;
    axi_port_low = 1;
    axi_effect_done = 0;
    axi_release_done = 0;
    axi_in_reset = 1;
  endfunction

  function automatic void axi_reset_release();
    axi_aresetn = 1;
    axi_rise_at = axi_count;
    axi_port_low = 0;
  endfunction

  task automatic axi_reset_pulse(int low_cycles);
    axi_reset_assert();
    wait_cycles(low_cycles);
    axi_reset_release();
  endtask

  // PHOTON LANES
  typedef struct {
    bit [23:0] word;
    int not_before;
  } lane_item_t;

  lane_item_t lane_queue[4][$];
  bit [3:0] lane_valid;
  bit [23:0] lane_word[4];
  int accepted_photons;
  int last_lane_busy;
  int lane_idle_run;
  bit idle_seen_since_reset;
  bit first_shot_after_reset;

  function automatic void queue_word(int lane, bit [23:0] word, int not_before);
    lane_item_t item;
    item.word = word;
    item.not_before = not_before;
    lane_queue[lane].push_back(item);
  endfunction

  function automatic bit [23:0] photon_word(bit [7:0] pixel, int time_bin);
    return {1'b0, pixel, 15'(time_bin)};
  endfunction

  function automatic bit lanes_empty();
    for (int lane = 0; lane < 4; lane++) if (lane_queue[lane].size() > 0 || lane_valid[lane]) return 0;
    return 1;
  endfunction

  task automatic wait_lanes_empty();
    while (!lanes_empty()) @(negedge clk);
  endtask

  // EVENT SINK
  localparam int PIPELINE_LATENCY = 11;     // photon taken to event taken, without contention

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_e;
  ready_mode_e event_mode;
  int event_percent;
  int ready_low_cycle;
  int events_taken;
  int latency_max;
  bit latency_on;
  bit latency_exact;                        // isolated pairs, each taken exactly PIPELINE_LATENCY cycles after its photon
  int latency_samples[4];
  bit [1:0] last_event_valid;
  bit [127:0] last_event_data;
  bit last_event_held;

  // held events after back-pressure
  localparam int HELD_READY_LOW = 10;       // event_ready low before it rises
  localparam int HELD_LANES_IDLE = 22;      // no lane word taken before the rise
  localparam int HELD_RUN = 6;              // cycles after the rise that each carry a word
  int last_word_taken;
  int ready_low_run;
  int held_run_left;
  int held_checks;

  // LASER
  int shots_seen;
  int last_shot_cycle;
  bit [2:0] shot_index_log[$];
  int shot_entry_log[$];
  bit shot_no_slot_log[$];                  // no slot qualified, as the model chose

  // AXI MASTER
  typedef struct {
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    int w_delay;
    int not_before;
    int id;
  } axi_request_t;

  axi_request_t write_queue[$];
  axi_request_t read_queue[$];
  int next_request_id;
  bit result_done[int];
  bit [1:0] result_response[int];
  bit [31:0] result_data[int];
  bit result_abandoned[int];
  int result_taken[int];
  int result_answered[int];
  int result_edges[int];                    // window access, axi_aclk edges from its taking to its valid

  ready_mode_e b_mode;
  ready_mode_e r_mode;
  int b_percent;
  int r_percent;

  bit axi_master_dropped;
  int write_state;                          // 0 idle, 1 offering, 2 waiting for B
  axi_request_t write_current;
  int write_taken_axi;
  int write_countdown;
  bit write_is_window;
  bit [1:0] write_expect;
  bit write_seen_valid;
  window_access write_access;
  bit awvalid_q;
  bit wvalid_q;
  bit bready_q;

  int read_state;
  axi_request_t read_current;
  int read_taken_axi;
  bit read_is_window;
  bit read_dynamic;
  bit [1:0] read_expect;
  bit [31:0] read_expect_data;
  bit read_seen_valid;
  window_access read_access;
  bit arvalid_q;
  bit rready_q;
  bit [1:0] last_bresp;
  bit [1:0] last_rresp;
  bit [31:0] last_rdata;
  bit last_b_stalled;
  bit last_r_stalled;
  bit write_owed;                           // a write was valid with the read at a free edge, so it goes first
  int count_edges_max;                      // longest count access, taken edge to valid

  assign axi_awvalid = awvalid_q & axi_aresetn;
  assign axi_wvalid = wvalid_q & axi_aresetn;
  assign axi_bready = bready_q & axi_aresetn;
  assign axi_arvalid = arvalid_q & axi_aresetn;
  assign axi_rready = rready_q & axi_aresetn;
  assign axi_awprot = 3'd0;
  assign axi_arprot = 3'd0;
  assign axi_wstrb = 4'hF;

  function automatic int post_write(bit [15:0] address, bit [31:0] data, int w_delay = 0, int not_before = 0);
    axi_request_t request;
    request.write = 1;
    request.address = address;
    request.data = data;
    request.w_delay = w_delay;
    request.not_before = not_before;
    request.id = ++next_request_id;
    write_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int post_read(bit [15:0] address, int not_before = 0);
    axi_request_t request;
    request.write = 0;
    request.address = address;
    request.data = 0;
    request.w_delay = 0;
    request.not_before = not_before;
    request.id = ++next_request_id;
    read_queue.push_back(request);
    return request.id;
  endfunction

  task automatic wait_result(int id);
    int start = cycle;
    while (!result_done.exists(id)) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("AXI request %0d never completed", id));
        return;
      end
    end
  endtask

  task automatic axi_write(bit [15:0] address, bit [31:0] data, output bit [1:0] response);
    int id = post_write(address, data);
    wait_result(id);
    response = result_response[id];
  endtask

  task automatic axi_read(bit [15:0] address, output bit [31:0] data, output bit [1:0] response);
    int id = post_read(address);
    wait_result(id);
    data = result_data[id];
    response = result_response[id];
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] data);
    bit [1:0] response;
    axi_write(address, data, response);
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data);
    bit [1:0] response;
    axi_read(address, data, response);
  endtask

  function automatic void mark_windows_cut();
    if (write_state == 2 && write_is_window) write_access.cut = 1;
    if (read_state == 2 && read_is_window) read_access.cut = 1;
  endfunction

  // A window access taken while the register file may still see the core in reset can answer either way.
  function automatic window_access begin_window(bit [15:0] address, bit write, bit [31:0] data);
    window_access access = model.window_begin(address, write, data, cycle);
    if (core_port_low || cycle <= core_view_clear) access.cut = 1;
    return access;
  endfunction

  // GENERATOR
  typedef enum int {GEN_NONE, GEN_WORKLOAD, GEN_RANDOM} generator_e;
  generator_e generator;
  bit auto_token;
  int random_words_low;
  int random_words_high;
  int random_gap;
  int random_spread;
  int own_percent;
  int foreign_percent;
  bit [7:0] jam_mask;
  bit jam_random;                            // a new jam mask of random weight at every shot
  int jam_pairs;
  int skip_token_lane;
  int skip_token_shot;
  int double_token_lane;
  int double_token_shot;
  bit [7:0] subset[4][$];
  int next_time[4][256];
  bit [2:0] lane_own[4];
  int far_gap;

  function automatic void start_lane_shot(int lane, bit [2:0] index);
    lane_own[lane] = index;
    for (int x = 0; x < 256; x++) next_time[lane][x] = random_range(0, 60);
  endfunction

  function automatic int pair_difference(int k);
    return random_range(model.window_low(k), model.window_high(k));
  endfunction

  function automatic bit [2:0] foreign_index(bit [2:0] own);
    bit [2:0] k;
    do k = 3'($urandom_range(7)); while (k == own);
    return k;
  endfunction

  int first_after_ids[$];
  bit strict_control;
  int late_starts;

  typedef struct {
    bit [7:0] pixel;
    int time_bin;
  } pending_t;

  // One shot of random words on one lane: own pairs, foreign pairs, lone photons and jamming pairs.
  function automatic void random_shot(int lane, int first_cycle);
    pending_t pending[$];
    int words = random_range(random_words_low, random_words_high);
    int not_before = first_cycle;
    int jam_left[8];
    int emitted = 0;
    int tries = 0;

    for (int k = 0; k < 8; k++) begin
      jam_left[k] = jam_mask[k] ? jam_pairs : 0;
      words += 2 * jam_left[k];
    end
    while ((emitted < words || pending.size() > 0) && tries < 4 * words + 400) begin
      tries++;
      if (pending.size() > 0 && (emitted >= words || pending.size() >= 3 || $urandom_range(1) == 1)) begin
        int pick = (pending.size() > 1 && $urandom_range(3) == 0) ? 1 : 0;
        queue_word(lane, photon_word(pending[pick].pixel, pending[pick].time_bin), not_before);
        pending.delete(pick);
        emitted++;
      end else if (emitted < words) begin
        bit [7:0] x = subset[lane][$urandom_range(subset[lane].size() - 1)];
        bit busy = 0;
        int choice = random_range(0, 99);
        int k = -1;
        int first_time;
        foreach (pending[i]) if (pending[i].pixel == x) busy = 1;
        if (busy) continue;
        for (int j = 0; j < 8; j++) if (jam_left[j] > 0 && k < 0) begin
          k = j;
          jam_left[j]--;
        end
        if (k < 0) begin
          if (choice < own_percent) k = lane_own[lane];
          else if (choice < own_percent + foreign_percent) k = foreign_index(lane_own[lane]);
        end
        first_time = next_time[lane][x] + random_range(0, 40);
        if (first_time + 2 * far_gap > 32700) continue;
        queue_word(lane, photon_word(x, first_time), not_before);
        emitted++;
        if (k >= 0) begin
          pending_t closer;
          closer.pixel = x;
          closer.time_bin = first_time + pair_difference(k);
          pending.push_back(closer);
          next_time[lane][x] = closer.time_bin + far_gap;
        end else begin
          next_time[lane][x] = first_time + far_gap;
        end
      end
      not_before += random_range(0, random_gap);
      if (not_before > first_cycle + random_spread) not_before = first_cycle + random_spread;
    end
  endfunction

  // Full-rate words: every other photon closes an own-spacing pair, pixels taken in turn.
  function automatic void workload_shot(int lane, int words);
    int order[256];
    int pairs = words / 2;
    for (int x = 0; x < 256; x++) order[x] = x;
    order.shuffle();
    for (int i = 0; i < pairs; i++) begin
      bit [7:0] x = order[i % 256];
      int first_time = next_time[lane][x] + random_range(0, 20);
      int second_time = first_time + pair_difference(lane_own[lane]);
      queue_word(lane, photon_word(x, first_time), 0);
      queue_word(lane, photon_word(x, second_time), 0);
      next_time[lane][x] = second_time + far_gap;
    end
    if (words % 2 == 1) begin
      bit [7:0] x = order[pairs % 256];
      queue_word(lane, photon_word(x, next_time[lane][x]), 0);
      next_time[lane][x] += far_gap;
    end
  endfunction

  function automatic bit [7:0] random_mask();
    int order[8] = '{0, 1, 2, 3, 4, 5, 6, 7};
    bit [7:0] mask = 0;
    int weight = random_range(2, 8);
    order.shuffle();
    for (int i = 0; i < weight; i++) mask[order[i]] = 1;
    return mask;
  endfunction

  // eight slots in random order, most enabled
  function automatic bit [31:0] random_entry();
    int order[8] = '{0, 1, 2, 3, 4, 5, 6, 7};
    bit [31:0] value = 0;
    order.shuffle();
    for (int j = 0; j < 8; j++) value[4*j +: 4] = {$urandom_range(9) < 8, 3'(order[j])};
    return value;
  endfunction

  function automatic void on_shot(bit [2:0] index);
    int shot = shots_seen;
    if (jam_random) jam_mask = random_mask();
    for (int lane = 0; lane < 4; lane++) begin
      if (!auto_token) begin
        // tokens are queued by the test
      end else if (lane == skip_token_lane && shot == skip_token_shot) begin
        note($sformatf("lane %0d: token of shot %0d left out", lane, shot));
      end else begin
        queue_word(lane, 24'h800000, cycle + 1);
        if (lane == double_token_lane && shot == double_token_shot) begin
          queue_word(lane, 24'h800000, cycle + 1);
          note($sformatf("lane %0d: token of shot %0d doubled", lane, shot));
        end
      end
      start_lane_shot(lane, index);
      if (generator == GEN_WORKLOAD) workload_shot(lane, int'(model.copy_period) - 1);
      if (generator == GEN_RANDOM) random_shot(lane, cycle + 2);
    end
  endfunction

  // MONITORS AND DRIVERS
  bit [3:0] photon_valid_q;
  bit [95:0] photon_data_q;
  bit event_ready_q;
  bit [2:0] laser_index_held;
  bit [14:0] laser_spacing_held;

  assign photon_valid = photon_valid_q;
  assign photon_data = photon_data_q;
  assign event_ready = event_ready_q;

  always @(posedge clk) begin
    bit axi_edge;
    cycle++;
    axi_edge = axi_aclk;
    if (axi_edge) axi_count++;

    if (!finished && cycle > cycle_limit) begin
      finished = 1;
      $display("ERROR cycle %0d: watchdog, run longer than %0d cycles", cycle, cycle_limit);
      $display("BENCH FAIL");
      $finish;
    end

    // reset bookkeeping
    if (axi_edge && !core_port_low && core_rise_axi_edges < 4) begin
      core_rise_axi_edges++;
      if (core_rise_axi_edges == 3) core_view_clear = cycle;
    end

    if (axi_edge && !axi_port_low && axi_effect_done && !axi_release_done && axi_count == axi_rise_at + 3) begin
      axi_release_done = 1;
      axi_in_reset = 0;
    end

    if (monitor_on) monitor_photons();
    if (monitor_on) monitor_events();
    if (monitor_on) monitor_laser();
    if (axi_edge) axi_master();
    model.tick(cycle);

    // core reset acts after edge fall + 3 and releases after edge rise + 3
    if ((core_port_low || cycle <= core_rise_at + 3) && !core_effect_done && cycle == core_fall_at + 3) begin
      core_effect_done = 1;
      model.core_reset(cycle);
      laser_index_held = 0;
      laser_spacing_held = 0;
      idle_seen_since_reset = 0;
      first_shot_after_reset = 1;
      monitor_on = 1;
    end
    if (!core_port_low && core_effect_done && !core_release_done && cycle == core_rise_at + 3) begin
      core_release_done = 1;
      lane_idle_run = 0;
      model.core_release();
    end
    if (axi_edge && axi_port_low && !axi_effect_done && axi_count == axi_fall_at + 3) begin
      axi_effect_done = 1;
      model.axi_reset(cycle);
    end
    model.settle(cycle, ready_low_cycle);
    while (model.errors.size() > 0) fail(model.errors.pop_front());

    drive_lanes();
    drive_events();
  end

  function automatic void monitor_photons();
    bit any_valid = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (partition_reset(cycle) && photon_ready[lane] !== 1'b0)
        fail($sformatf("photon_ready[%0d] is %b while the core or partition is in reset", lane, photon_ready[lane]));
      if (photon_valid[lane]) any_valid = 1;
      if (photon_valid[lane] && photon_ready[lane] === 1'b1) begin
        bit [23:0] word = photon_data[24*lane +: 24];
        if (partition_reset(cycle)) fail($sformatf("lane %0d took a word while in reset", lane));
        model.word(lane, word, cycle);
        last_word_taken = cycle;
        if (!word[23]) accepted_photons++;
        lane_valid[lane] = 0;
      end
    end
    if (any_valid) begin
      last_lane_busy = cycle;
      lane_idle_run = 0;
    end else begin
      lane_idle_run++;
      if (lane_idle_run >= model.shot_period() && core_release_done) idle_seen_since_reset = 1;
    end
  endfunction

  function automatic void monitor_events();
    bit [1:0] valid = event_valid;
    bit [127:0] data = event_data;
    if (core_logic_reset(cycle)) begin
      if (valid !== 2'b00) fail($sformatf("event_valid is %b while the core is in reset", valid));
      last_event_held = 0;
      ready_low_run = 0;
      held_run_left = 0;
      return;
    end
    if (valid[1] === 1'b1 && valid[0] !== 1'b1) fail("event_valid[1] high without event_valid[0]");
    if (last_event_held && cycle != core_fall_at + 4) begin
      if (valid !== last_event_valid) fail($sformatf("event_valid changed from %b to %b while event_ready was low",
                                                      last_event_valid, valid));
      else if (valid[0] && data[63:0] !== last_event_data[63:0]) fail("event word 0 changed while event_ready was low");
      else if (valid[1] && data[127:64] !== last_event_data[127:64]) fail("event word 1 changed while event_ready was low");
    end
    last_event_held = (valid != 0) && !event_ready;
    last_event_valid = valid;
    last_event_data = data;
    if (!event_ready) ready_low_cycle = cycle;

    // held words leave without a gap
    if (event_ready) begin
      if (ready_low_run >= HELD_READY_LOW && cycle - last_word_taken > HELD_LANES_IDLE) begin
        held_run_left = HELD_RUN;
        held_checks++;
      end
      if (held_run_left > 0) begin
        if (valid[0] !== 1'b1 && model.pending_events() > 0)
          fail($sformatf("no event word at edge %0d after event_ready rose, %0d events held", HELD_RUN - held_run_left + 1,
                         model.pending_events()));
        held_run_left--;
      end
      ready_low_run = 0;
    end else begin
      held_run_left = 0;
      ready_low_run++;
    end
    if (event_ready && valid[0] === 1'b1) begin
      if (valid[1] === 1'b1 && data[50:49] == data[114:113] && model.events[data[50:49]].size() >= 2 &&
          model.events[data[50:49]][0].word == data[127:64] && model.events[data[50:49]][1].word == data[63:0]) begin
        // two words of one partition in one transfer, upper half first
        take_event(data[127:64]);
        take_event(data[63:0]);
      end else begin
        take_event(data[63:0]);
        if (valid[1] === 1'b1) take_event(data[127:64]);
      end
    end
  endfunction

  function automatic void take_event(bit [63:0] word);
    int accept_cycle;
    events_taken++;
    if (model.take_event(word, accept_cycle) && latency_on && accept_cycle >= 0) begin
      int latency = cycle - accept_cycle;
      if (latency > latency_max) latency_max = latency;
      if (latency_exact) begin
        latency_samples[word[50:49]]++;
        if (latency != PIPELINE_LATENCY)
          fail($sformatf("lane %0d: event %016h taken %0d cycles after its photon (cycle %0d), expected %0d",
                         word[50:49], word, latency, accept_cycle, PIPELINE_LATENCY));
      end
    end
  endfunction

  function automatic void monitor_laser();
    int fallbacks_before;
    if (core_logic_reset(cycle)) begin
      if (laser_shot !== 1'b0 || laser_index !== 3'd0 || laser_spacing !== 15'd0)
        fail("laser port not zero while the core is in reset");
      return;
    end
    if (laser_shot === 1'b1) begin
      if (first_shot_after_reset && !idle_seen_since_reset)
        fail("first shot after a core reset before every lane was idle for SHOT_PERIOD cycles");
      first_shot_after_reset = 0;
      if (model.run_state == STOPPING && model.enable && cycle - last_lane_busy <= model.shot_period())
        fail($sformatf("shot fired %0d cycles after the last photon word ended a stop, SHOT_PERIOD is %0d",
                       cycle - last_lane_busy, model.copy_period));
      fallbacks_before = model.fallbacks;
      model.fire(laser_index, laser_spacing, cycle);
      shot_entry_log.push_back(model.pointer == 0 ? int'(model.copy_length) - 1 : model.pointer - 1);
      shot_no_slot_log.push_back(model.fallbacks != fallbacks_before);
      laser_index_held = laser_index;
      laser_spacing_held = laser_spacing;
      shot_index_log.push_back(laser_index);
      last_shot_cycle = cycle;
      on_shot(laser_index);
      shots_seen++;
    end else if (laser_shot !== 1'b0) begin
      fail("laser_shot unknown");
    end else if (laser_index !== laser_index_held || laser_spacing !== laser_spacing_held) begin
      fail($sformatf("laser_index/laser_spacing changed to %0d/%0d outside a shot (held %0d/%0d)", laser_index,
                     laser_spacing, laser_index_held, laser_spacing_held));
      laser_index_held = laser_index;
      laser_spacing_held = laser_spacing;
    end
  endfunction

  function automatic void drive_lanes();
    bit [3:0] valid_next;
    bit [95:0] data_next;
    for (int lane = 0; lane < 4; lane++) begin
      if (core_port_low && core_fall_at == cycle - 1) begin
        lane_queue[lane].delete();
        lane_valid[lane] = 0;
      end
      if (!lane_valid[lane] && lane_queue[lane].size() > 0 && lane_queue[lane][0].not_before <= cycle + 1) begin
        lane_item_t item = lane_queue[lane].pop_front();
        lane_valid[lane] = 1;
        lane_word[lane] = item.word;
      end
      valid_next[lane] = lane_valid[lane];
      data_next[24*lane +: 24] = lane_valid[lane] ? lane_word[lane] : 24'd0;
    end
    photon_valid_q <= valid_next;
    photon_data_q <= data_next;
  endfunction

  function automatic bit ready_draw(ready_mode_e mode, int percent);
    case (mode)
      READY_HIGH: return 1;
      READY_LOW: return 0;
      default: return $urandom_range(99) < percent;
    endcase
  endfunction

  function automatic void drive_events();
    event_ready_q <= ready_draw(event_mode, event_percent);
  endfunction

  // AXI RESPONSES IN RESET
  // The run's first axi_aclk edge is left out: a flop that starts high with its reset already low
  // is cleared by that edge in simulation, where silicon clears it at once.
  bit axi_clock_seen;

  always @(posedge axi_aclk) axi_clock_seen <= 1;

  assert property (@(posedge axi_aclk) axi_clock_seen && !axi_aresetn |-> !axi_bvalid && !axi_rvalid)
    else $error("axi_bvalid %b, axi_rvalid %b at an axi_aclk edge with axi_aresetn low", axi_bvalid, axi_rvalid);

  // AXI MASTER
  function automatic bit axi_reset_effect(int edge_number);
    if (!axi_effect_done && !axi_port_low) return 0;
    if (edge_number < axi_fall_at + 4) return 0;
    return axi_port_low || edge_number <= axi_rise_at + 3;
  endfunction

  function automatic void finish_request(int id, bit [1:0] response, bit [31:0] data, bit abandoned);
    result_response[id] = response;
    result_data[id] = data;
    result_abandoned[id] = abandoned;
    result_answered[id] = cycle;
    result_done[id] = 1;
  endfunction

  function automatic void axi_master();
    bit aw_taken = axi_awvalid && axi_awready === 1'b1;
    bit w_taken = axi_wvalid && axi_wready === 1'b1;
    bit b_taken = axi_bready && axi_bvalid === 1'b1;
    bit ar_taken = axi_arvalid && axi_arready === 1'b1;
    bit r_taken = axi_rready && axi_rvalid === 1'b1;
    bit both_valid = axi_awvalid && axi_wvalid && axi_arvalid;
    bit register_file_free = axi_awready !== 1'b1 && axi_arready !== 1'b1 &&
                             !(write_state == 2 && !write_seen_valid && axi_bvalid !== 1'b1) &&
                             !(read_state == 2 && !read_seen_valid && axi_rvalid !== 1'b1);

    // register file in reset: no channel moves and the master drops what it had
    if (axi_port_low || axi_in_reset) begin
      write_owed = 0;
      if (monitor_on && axi_reset_effect(axi_count)) begin
        if (axi_awready === 1'b1 && axi_awvalid) fail("AW taken while the register file is in reset");
        if (axi_bvalid !== 1'b0) fail("axi_bvalid high while the register file is in reset");
        if (axi_rvalid !== 1'b0) fail("axi_rvalid high while the register file is in reset");
      end
      if (axi_master_dropped) begin
        awvalid_q <= 0;
        wvalid_q <= 0;
        arvalid_q <= 0;
        bready_q <= 0;
        rready_q <= 0;
        return;
      end
      axi_master_dropped = 1;
      if (write_state != 0) begin
        if (write_state == 2 && write_is_window && !write_seen_valid) model.window_abandon(write_access);
        finish_request(write_current.id, 2'b11, 0, 1);
      end
      if (read_state != 0) begin
        if (read_state == 2 && read_is_window && !read_seen_valid) begin
          model.window_abandon(read_access);
          if (read_access.region == REGION_LOG && !read_access.high) model.log_hold = new(1, 0);
        end
        finish_request(read_current.id, 2'b11, 0, 1);
      end
      while (write_queue.size() > 0) begin
        axi_request_t request = write_queue.pop_front();
        finish_request(request.id, 2'b11, 0, 1);
      end
      while (read_queue.size() > 0) begin
        axi_request_t request = read_queue.pop_front();
        finish_request(request.id, 2'b11, 0, 1);
      end
      write_state = 0;
      read_state = 0;
      awvalid_q <= 0;
      wvalid_q <= 0;
      arvalid_q <= 0;
      bready_q <= 0;
      rready_q <= 0;
      last_b_stalled = 0;
      last_r_stalled = 0;
      return;
    end
    axi_master_dropped = 0;
    if (!monitor_on) begin
      write_owed = 0;
      return;
    end

    // one edge for both write channels, and write before read
    // A read may pass a write only when its ready was already high as the write became valid. Once both
    // were valid at an edge with the register file free, the write must be taken at an earlier edge.
    if (aw_taken != w_taken) fail($sformatf("AW and W taken on different edges (aw %0d, w %0d)", aw_taken, w_taken));
    if (ar_taken && write_owed)
      fail($sformatf("read %04h taken ahead of write %04h, which was valid with it at an edge with the register file free",
                     read_current.address, write_current.address));

    // write channel
    if (axi_bvalid === 1'b1 && write_state != 2) fail("axi_bvalid without a write outstanding");
    if (last_b_stalled && (axi_bvalid !== 1'b1 || axi_bresp !== last_bresp)) fail("B beat changed before it was taken");
    if (write_state == 1 && aw_taken && w_taken) begin
      write_state = 2;
      write_taken_axi = axi_count;
      write_seen_valid = 0;
      result_taken[write_current.id] = cycle;
      write_is_window = !(region_of(write_current.address) inside {REGION_REGISTER, REGION_NONE});
      awvalid_q <= 0;
      wvalid_q <= 0;
      if (write_is_window) begin
        write_access = begin_window(write_current.address, 1, write_current.data);
      end else begin
        model.register_write(write_current.address, write_current.data, cycle, write_expect);
      end
    end else if (write_state == 2) begin
      if (axi_bvalid === 1'b1 && !write_seen_valid) begin
        int latency = axi_count - write_taken_axi;
        write_seen_valid = 1;
        if (!write_is_window && latency != 2)
          fail($sformatf("write %04h offered its response %0d axi_aclk edges after it was taken, expected 2", write_current.address, latency));
        if (write_is_window && latency > 41)
          fail($sformatf("window write %04h answered after %0d axi_aclk cycles", write_current.address, latency - 1));
        // A window access is settled in the model at its valid, in the order in which the register file
        // carried it out. A read that passed a write can still hold its response when the write is answered.
        if (write_is_window) model.window_end(write_access, axi_bresp, 0, cycle);
        if (write_is_window) result_edges[write_current.id] = latency - 1;
        if (region_of(write_current.address) == REGION_COUNT && latency - 1 > count_edges_max) count_edges_max = latency - 1;
      end
      if (!write_seen_valid && !write_is_window && axi_count - write_taken_axi == 3)
        fail($sformatf("write %04h not answered one axi_aclk cycle after it was taken", write_current.address));
      if (!write_seen_valid && axi_count - write_taken_axi == 42)
        fail($sformatf("write %04h not answered within 40 axi_aclk cycles", write_current.address));
      if (b_taken) begin
        bit [1:0] response = axi_bresp;
        if (!write_is_window && response !== write_expect) begin
          fail($sformatf("write %04h = %08h answered %0d, expected %0d", write_current.address, write_current.data,
                         response, write_expect));
        end
        finish_request(write_current.id, response, 0, 0);
        write_state = 0;
      end
    end
    last_b_stalled = axi_bvalid === 1'b1 && !axi_bready;
    last_bresp = axi_bresp;

    if (write_state == 1) begin
      if (write_countdown > 0) begin
        write_countdown--;
        if (write_countdown == 0) begin
          awvalid_q <= 1;
          wvalid_q <= 1;
        end
      end
    end else if (write_state == 0 && write_queue.size() > 0 && eligible(write_queue[0])) begin
      write_current = write_queue.pop_front();
      write_state = 1;
      write_countdown = write_current.w_delay < 0 ? -write_current.w_delay : write_current.w_delay;
      awvalid_q <= write_current.w_delay >= 0;
      wvalid_q <= write_current.w_delay <= 0;
      axi_awaddr <= write_current.address;
      axi_wdata <= write_current.data;
    end else if (write_state != 2) begin
      awvalid_q <= 0;
      wvalid_q <= 0;
    end
    bready_q <= ready_draw(b_mode, b_percent);

    // read channel
    if (axi_rvalid === 1'b1 && read_state != 2) fail("axi_rvalid without a read outstanding");
    if (last_r_stalled && (axi_rvalid !== 1'b1 || axi_rresp !== last_rresp || axi_rdata !== last_rdata))
      fail("R beat changed before it was taken");
    if (read_state == 1 && ar_taken) begin
      read_state = 2;
      read_taken_axi = axi_count;
      read_seen_valid = 0;
      result_taken[read_current.id] = cycle;
      read_is_window = !(region_of(read_current.address) inside {REGION_REGISTER, REGION_NONE});
      arvalid_q <= 0;
      if (read_is_window) begin
        read_access = begin_window(read_current.address, 0, 0);
      end else begin
        model.register_read(read_current.address, read_expect, read_expect_data, read_dynamic);
      end
    end else if (read_state == 2) begin
      if (axi_rvalid === 1'b1 && !read_seen_valid) begin
        int latency = axi_count - read_taken_axi;
        read_seen_valid = 1;
        if (!read_is_window && latency != 2)
          fail($sformatf("read %04h offered its response %0d axi_aclk edges after it was taken, expected 2", read_current.address, latency));
        if (read_is_window && latency > 41)
          fail($sformatf("window read %04h answered after %0d axi_aclk cycles", read_current.address, latency - 1));
        if (read_is_window) model.window_end(read_access, axi_rresp, axi_rdata, cycle);
        if (read_is_window) result_edges[read_current.id] = latency - 1;
        if (region_of(read_current.address) == REGION_COUNT && latency - 1 > count_edges_max) count_edges_max = latency - 1;
      end
      if (!read_seen_valid && !read_is_window && axi_count - read_taken_axi == 3)
        fail($sformatf("read %04h not answered one axi_aclk cycle after it was taken", read_current.address));
      if (!read_seen_valid && axi_count - read_taken_axi == 42)
        fail($sformatf("read %04h not answered within 40 axi_aclk cycles", read_current.address));
      if (r_taken) begin
        bit [1:0] response = axi_rresp;
        bit [31:0] data = axi_rdata;
        if (!read_is_window) begin
          if (response !== read_expect)
            fail($sformatf("read %04h answered %0d, expected %0d", read_current.address, response, read_expect));
          if (response == SLVERR && data !== 0) fail($sformatf("SLVERR read %04h returned %08h", read_current.address, data));
          if (response == OKAY && !read_dynamic && data !== read_expect_data)
            fail($sformatf("read %04h returned %08h, expected %08h", read_current.address, data, read_expect_data));
          if (response == OKAY && read_dynamic) check_dynamic_bits(read_current.address, data);
        end
        finish_request(read_current.id, response, data, 0);
        read_state = 0;
      end
    end
    last_r_stalled = axi_rvalid === 1'b1 && !axi_rready;
    last_rresp = axi_rresp;
    last_rdata = axi_rdata;

    if (read_state == 0 && read_queue.size() > 0 && eligible(read_queue[0])) begin
      read_current = read_queue.pop_front();
      read_state = 1;
      arvalid_q <= 1;
      axi_araddr <= read_current.address;
    end
    rready_q <= ready_draw(r_mode, r_percent);

    // write owed until taken
    write_owed = write_state == 1 && read_state == 1 && (write_owed || (both_valid && register_file_free));
  endfunction

  // A request marked -1 waits until the register file surely sees the core out of reset.
  function automatic bit eligible(axi_request_t request);
    if (request.not_before == -1) return !core_port_low && core_rise_axi_edges >= 3;
    return request.not_before <= cycle;
  endfunction

  function automatic void check_dynamic_bits(bit [15:0] address, bit [31:0] data);
    bit [15:0] a = {address[15:2], 2'b00};
    if (a == STATUS_ADDR && (data & ~32'h0000_FF07) != 0) fail($sformatf("STATUS %08h has unused bits set", data));
    if (a == FLAGS_ADDR && (data & ~{16'd0, FLAGS_USED}) != 0) fail($sformatf("FLAGS %08h has unused bits set", data));
    if (a == HELD_ADDR && (data & ~32'h0000_FFFF) != 0) fail($sformatf("HELD_SHOTS %08h has unused bits set", data));
  endfunction

  // TEST HELPERS
  bit [14:0] base_spacing[8] = '{15'd150, 15'd260, 15'd370, 15'd480, 15'd590, 15'd700, 15'd810, 15'd920};

  task automatic program_windows(bit [14:0] spacings[8], bit [14:0] tolerance);
    for (int k = 0; k < 8; k++) write_register(SPACING_ADDR + 16'(4 * k), {17'd0, spacings[k]});
    write_register(TOLERANCE_ADDR, {17'd0, tolerance});
  endtask

  task automatic write_schedule(int entry, bit [31:0] value);
    write_register(SCHEDULE_BASE + 16'(4 * entry), value);
  endtask

  function automatic bit [31:0] slots(int s0, int s1 = -1, int s2 = -1, int s3 = -1, int s4 = -1, int s5 = -1,
                                      int s6 = -1, int s7 = -1);
    int list[8] = '{s0, s1, s2, s3, s4, s5, s6, s7};
    bit [31:0] value = 0;
    for (int j = 0; j < 8; j++) if (list[j] >= 0) value[4*j +: 4] = {1'b1, 3'(list[j])};
    return value;
  endfunction

  task automatic program_block(int shot_period, int length, int threshold);
    write_register(PERIOD_ADDR, shot_period);
    write_register(LENGTH_ADDR, length);
    write_register(THRESHOLD_ADDR, threshold);
  endtask

  task automatic choose_subsets(int size);
    for (int lane = 0; lane < 4; lane++) begin
      int order[256];
      subset[lane].delete();
      for (int x = 0; x < 256; x++) order[x] = x;
      order.shuffle();
      for (int i = 0; i < size; i++) subset[lane].push_back(8'(order[i]));
    end
  endtask

  task automatic clear_subset_counts();
    for (int lane = 0; lane < 4; lane++)
      foreach (subset[lane][i]) write_register(COUNT_BASE + 16'(lane * 1024 + 4 * subset[lane][i]), 0);
  endtask

  task automatic read_subset_counts();
    bit [31:0] data;
    for (int lane = 0; lane < 4; lane++)
      foreach (subset[lane][i]) read_register(COUNT_BASE + 16'(lane * 1024 + 4 * subset[lane][i]), data);
  endtask

  task automatic read_log_entries(int first, int count);
    bit [31:0] data;
    for (int n = first; n < first + count; n++) begin
      read_register(LOG_BASE + 16'(8 * (n & 255)), data);
      read_register(LOG_BASE + 16'(8 * (n & 255)) + 16'd4, data);
    end
  endtask

  task automatic check_flags();
    bit [31:0] data;
    read_register(FLAGS_ADDR, data);
    if ((data[15:0] & ~model.flags_open) !== (model.flags & ~model.flags_open))
      fail($sformatf("FLAGS %04h, expected %04h (bits %04h either way)", data[15:0], model.flags, model.flags_open));
  endtask

  // FLAGS just after a shot. A no_slot read set is cleared, so that the next shot sets it again or not.
  task automatic check_no_slot(output bit seen);
    bit [31:0] data;
    int mark = shots_seen;
    wait_cycles(4);
    read_register(FLAGS_ADDR, data);
    if ((data[15:0] & ~model.flags_open) !== (model.flags & ~model.flags_open))
      fail($sformatf("FLAGS %04h after shot %0d, expected %04h (bits %04h either way)", data[15:0],
                     (shots_seen - 1) & 255, model.flags, model.flags_open));
    seen = data[0];
    if (seen) begin
      write_register(FLAGS_ADDR, 32'h0000_0001);
      check_flags();
    end
    if (shots_seen != mark) fail("a shot fired while FLAGS was read, so the run does not test no_slot shot by shot");
  endtask

  task automatic check_held();
    bit [31:0] data;
    read_register(HELD_ADDR, data);
    if (!model.held_matches(data[15:0], cycle))
      fail($sformatf("HELD_SHOTS %0d, expected %0d to %0d", data[15:0], model.held_low, model.held_high));
    else note($sformatf("HELD_SHOTS %0d", data[15:0]));
  endtask

  task automatic check_status(bit [31:0] expected, bit [31:0] mask = 32'h0000_FF07);
    bit [31:0] data;
    read_register(STATUS_ADDR, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("STATUS %08h, expected %08h (mask %08h)", data, expected, mask));
  endtask

  task automatic check_status_model(bit [31:0] mask);
    check_status(model.status_word(), mask);
  endtask

  // Polls STATUS until drained, then closes the open shots in the model.
  task automatic wait_drained(int limit = 6000);
    bit [31:0] data;
    int start = cycle;
    int taken;
    do begin
      int id = post_read(STATUS_ADDR);
      wait_result(id);
      data = result_data[id];
      taken = result_taken[id];
      if (cycle - start > limit) begin
        fail("block never drained");
        return;
      end
    end while (!data[1]);
    if (taken - last_lane_busy < model.shot_period())
      fail($sformatf("drained %0d cycles after the last photon word, SHOT_PERIOD is %0d", taken - last_lane_busy,
                     model.copy_period));
    model.drained_seen(cycle);
  endtask

  // The first shot can fire before the write is answered, so this returns once it has fired.
  task automatic enable_block();
    int mark = shots_seen;
    int start = cycle;
    int id = post_write(CONTROL_ADDR, 1);
    wait_result(id);
    while (shots_seen == mark) begin
      @(negedge clk);
      if (cycle - start > 6000) begin
        fail("no shot after enable");
        return;
      end
    end
    if (strict_control && last_shot_cycle - result_taken[id] > START_LIMIT) begin
      if (late_starts == 0)
        fail($sformatf("first shot %0d cycles after the enable write was taken, expected at most %0d",
                       last_shot_cycle - result_taken[id], START_LIMIT));
      late_starts++;
    end
  endtask

  task automatic disable_block();
    write_register(CONTROL_ADDR, 0);
  endtask

  task automatic wait_shots(int count, int limit = 20000);
    int target = shots_seen + count;
    int start = cycle;
    while (shots_seen < target) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("waited %0d cycles for %0d shots", limit, count));
        return;
      end
    end
  endtask

  task automatic wait_events_out(int limit = 3000);
    int start = cycle;
    while (model.pending_events() > 0 || !lanes_empty()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d expected events never arrived", model.pending_events()));
        for (int p = 0; p < 4; p++)
          if (model.events[p].size() > 0) fail($sformatf("partition %0d: first missing event %016h", p, model.events[p][0].word));
        return;
      end
    end
  endtask

  // Stops the sequencer, lets every word out and closes the shots.
  task automatic stop_and_drain();
    generator = GEN_NONE;
    disable_block();
    wait_lanes_empty();
    wait_events_out();
    wait_drained();
  endtask

  task automatic standard_setup(int shot_period, int length, int threshold, int subset_size);
    program_windows(base_spacing, 15'd3);
    program_block(shot_period, length, threshold);
    for (int e = 0; e < length; e++) write_schedule(e, slots(e % 8, (e + 3) % 8, (e + 5) % 8));
    if (subset_size > 0) begin
      choose_subsets(subset_size);
      clear_subset_counts();
    end
  endtask

  task automatic final_checks(int first_shot_number, int shots);
    read_subset_counts();
    read_log_entries(first_shot_number, shots);
    check_flags();
    check_held();
  endtask

  // TESTS
  localparam int DRAIN_LIMIT = 11;          // disable taken to STATUS.drained, beyond SHOT_PERIOD, with the block idle

  // Queues an own or foreign pair on one pixel of one lane, in time order for the pixel.
  function automatic void queue_pair(int lane, bit [7:0] x, int k, int gap_cycles, int not_before = 0);
    int first_time = next_time[lane][x] + random_range(0, 30);
    int second_time = first_time + pair_difference(k);
    queue_word(lane, photon_word(x, first_time), not_before);
    queue_word(lane, photon_word(x, second_time), gap_cycles > 0 ? cycle + 1 + gap_cycles : not_before);
    next_time[lane][x] = second_time + far_gap;
  endfunction

  function automatic void queue_tokens();
    for (int lane = 0; lane < 4; lane++) queue_word(lane, 24'h800000, cycle + 1);
  endfunction

  task automatic wait_taken(int id);
    int start = cycle;
    while (!result_taken.exists(id) && !result_done.exists(id)) begin
      @(negedge clk);
      if (cycle - start > 400) begin
        fail($sformatf("AXI request %0d never taken", id));
        return;
      end
    end
  endtask

  task automatic print_figure(string name, real value);
    $display("FIGURE %s %0.4f", name, value);
  endtask

  // Every lane takes one word a cycle. A shot of P cycles carries one token and P - 1 photons, in pairs.
  function automatic void check_rates(real photons_rate, real events_rate, int shot_period);
    real photons_full = 4.0 * real'(shot_period - 1) / real'(shot_period);
    real events_full = 4.0 * real'((shot_period - 1) / 2) / real'(shot_period);
    if (photons_rate < photons_full - 0.01)
      fail($sformatf("%0.4f photons a cycle, expected %0.4f", photons_rate, photons_full));
    if (events_rate < events_full - 0.01) fail($sformatf("%0.4f events a cycle, expected %0.4f", events_rate, events_full));
  endfunction

  // sustained workload at one word a cycle per lane
  task automatic test_workload();
    int start_cycle;
    int photons_start;
    int events_start;
    int first_shot;
    real photons_rate;
    real events_rate;
    wait_drained();
    standard_setup(1024, 8, 255, 0);
    generator = GEN_WORKLOAD;
    first_shot = shots_seen;
    enable_block();
    wait_cycles(300);
    start_cycle = cycle;
    photons_start = accepted_photons;
    events_start = events_taken;
    wait_cycles(2400);
    photons_rate = real'(accepted_photons - photons_start) / real'(cycle - start_cycle);
    events_rate = real'(events_taken - events_start) / real'(cycle - start_cycle);
    note($sformatf("steady window of %0d cycles: %0d photons, %0d events", cycle - start_cycle,
                   accepted_photons - photons_start, events_taken - events_start));
    print_figure("photons_per_cycle", photons_rate);
    print_figure("events_per_cycle", events_rate);
    check_rates(photons_rate, events_rate, 1024);
    stop_and_drain();
    read_log_entries(first_shot, shots_seen - first_shot);
    check_flags();
    check_held();
  endtask

  // isolated pairs on an idle block
  task automatic test_latency();
    wait_drained();
    standard_setup(600, 1, 255, 0);
    write_schedule(0, slots(2));
    enable_block();
    wait_cycles(40);
    latency_on = 1;
    latency_exact = 1;
    for (int i = 0; i < 40; i++) begin
      int lane = i % 4;
      bit [7:0] x = 8'($urandom_range(255));
      if (cycle - last_shot_cycle > 500) begin
        wait_shots(1);
        wait_cycles(40);
      end
      queue_pair(lane, x, lane_own[lane], (i / 4) % 6);
      wait_cycles(40);
    end
    wait_events_out();
    latency_on = 0;
    latency_exact = 0;
    for (int lane = 0; lane < 4; lane++)
      if (latency_samples[lane] != 10) fail($sformatf("lane %0d: %0d isolated pairs timed, expected 10", lane, latency_samples[lane]));

    // the event is offered while event_ready is low
    for (int i = 0; i < 8; i++) begin
      int lane = i % 4;
      int accept;
      if (cycle - last_shot_cycle > 500) begin
        wait_shots(1);
        wait_cycles(40);
      end
      event_mode = READY_LOW;
      wait_cycles(2);
      queue_pair(lane, 8'($urandom_range(255)), lane_own[lane], 0);
      while (model.events[lane].size() == 0 && cycle - last_shot_cycle < 590) @(negedge clk);
      accept = (model.events[lane].size() > 0) ? model.events[lane][0].cycle : cycle;
      while (event_valid[0] !== 1'b1 && cycle - accept <= LATENCY_LIMIT) @(negedge clk);
      if (event_valid[0] !== 1'b1)
        fail($sformatf("no event offered %0d cycles after its photon was taken, with event_ready low", cycle - accept));
      event_mode = READY_HIGH;
      wait_events_out();
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_LIMIT) fail($sformatf("latency %0d cycles, expected at most %0d", latency_max, LATENCY_LIMIT));
    stop_and_drain();
    check_flags();
  endtask

  // random ready on event_ready, axi_bready and axi_rready, and held high
  task automatic test_ready();
    bit [31:0] data;
    int first_shot;
    wait_drained();
    standard_setup(200, 4, 255, 12);
    generator = GEN_RANDOM;
    random_words_low = 12;
    random_words_high = 24;
    random_spread = 140;
    first_shot = shots_seen;
    enable_block();
    for (int phase = 0; phase < 6; phase++) begin
      int phase_end = cycle + 500;
      case (phase)
        0: begin event_mode = READY_RANDOM; event_percent = 50; b_mode = READY_RANDOM; r_mode = READY_RANDOM; end
        1: begin event_mode = READY_HIGH; b_mode = READY_HIGH; r_mode = READY_HIGH; end
        2: begin event_mode = READY_RANDOM; event_percent = 15; b_mode = READY_RANDOM; b_percent = 30; r_mode = READY_RANDOM; r_percent = 30; end
        3: begin event_mode = READY_LOW; b_mode = READY_RANDOM; b_percent = 80; r_mode = READY_HIGH; end
        4: begin event_mode = READY_RANDOM; event_percent = 90; b_mode = READY_HIGH; r_mode = READY_RANDOM; r_percent = 60; end
        default: begin event_mode = READY_RANDOM; event_percent = 70; b_mode = READY_RANDOM; r_mode = READY_RANDOM; end
      endcase
      while (cycle < phase_end) begin
        int lane = random_range(0, 3);
        bit [7:0] x = subset[lane][$urandom_range(subset[lane].size() - 1)];
        case ($urandom_range(5))
          0: read_register(COUNT_BASE + 16'(lane * 1024 + 4 * x), data);
          1: read_register(PERIOD_ADDR, data);
          2: read_register(SCHEDULE_BASE + 16'(4 * random_range(0, 3)), data);
          3: write_register(HELD_ADDR, model.held_low);
          4: begin
            int n = shots_seen - 1 - random_range(0, 2);
            if (n >= first_shot) begin
              read_register(LOG_BASE + 16'(8 * (n & 255)), data);
              read_register(LOG_BASE + 16'(8 * (n & 255)) + 16'h4, data);
            end
          end
          default: wait_cycles(random_range(1, 30));
        endcase
        if (phase == 3 && cycle > phase_end - 420) event_mode = READY_RANDOM;
      end
    end
    event_mode = READY_HIGH;
    b_mode = READY_RANDOM;
    r_mode = READY_RANDOM;
    stop_and_drain();
    final_checks(first_shot, shots_seen - first_shot);
  endtask

  // A window access cut off by a reset in each cycle, then an access in the first cycle after the reset.
  task automatic cut_sweep(bit core, int kind);
    bit [15:0] address;
    bit [15:0] check_address;
    int duration;
    int id;
    int lane = kind % 4;
    bit [7:0] x = subset[lane][0];
    bit [31:0] data;
    bit cut_read = kind >= 2;
    case (kind)
      0, 3: address = COUNT_BASE + 16'(lane * 1024 + 4 * x);
      1: address = SCHEDULE_BASE + 16'h3F0;
      default: address = LOG_BASE + 16'(8 * 1);
    endcase
    check_address = (kind == 2) ? LOG_BASE + 16'(8 * 2) : address;
    if (kind == 0 || kind == 3) write_register(COUNT_BASE + 16'(lane * 1024), 32'h0101_0101);
    id = cut_read ? post_read(address) : post_write(address, 32'h1111_0000);
    wait_result(id);
    duration = result_answered[id] - result_taken[id];
    note($sformatf("%s reset across %s %04h, access takes %0d cycles", core ? "core" : "register-file",
                   cut_read ? "read" : "write", address, duration));
    for (int offset = 0; offset <= duration + 1; offset++) begin
      int follow;
      if (cut_read) id = post_read(address);
      else id = post_write(address, 32'h2222_0000 + offset);
      wait_taken(id);
      wait_cycles(offset);
      if (core) core_reset_assert();
      else axi_reset_assert();
      wait_cycles(4);
      // odd offsets read back the cut-off write, even ones overwrite it to catch a late replay
      if (kind == 2 || offset % 2 == 1) follow = post_read(check_address);
      else follow = post_write(check_address, 32'h3333_0000 + offset);
      if (core) write_queue_after_release();
      wait_cycles(4);
      if (core) core_reset_release();
      else axi_reset_release();
      wait_result(id);
      wait_result(follow);
      if (result_abandoned[follow]) fail("access in the first cycle after a reset was dropped");
      else if (result_response[follow] != OKAY) fail("access in the first cycle after a reset was not served normally");
      wait_cycles(random_range(0, 6));
      read_register(check_address, data);
    end

    // no access carried out after the reset lands on another pixel
    if (kind == 0 || kind == 3) read_register(COUNT_BASE + 16'(lane * 1024), data);
  endtask

  // A window access of each kind taken at the first clk edge that samples rst_n low, which is an axi_aclk
  // edge. The core takes the reset two edges later, so the access is cut off. The second trial of each kind
  // follows one finished window access, so that the toggle pair starts from the other value.
  task automatic first_edge_windows();
    bit [15:0] address;
    bit [31:0] data;
    bit read;
    int id;
    int start;
    for (int kind = 0; kind < 3; kind++) begin
      case (kind)
        0: address = SCHEDULE_BASE + 16'h3EC;
        1: address = LOG_BASE + 16'(8 * 3);
        default: address = COUNT_BASE + 16'(4 * subset[0][3]);
      endcase
      read = kind == 1;
      for (int trial = 0; trial < 2; trial++) begin
        note($sformatf("core reset at the edge that takes %s %04h, trial %0d", read ? "read" : "write", address, trial));
        wait_drained();
        if (trial == 1) read_register(COUNT_BASE + 16'(4 * subset[0][4]), data);
        id = read ? post_read(address) : post_write(address, 32'h4444_0000 + 16'(2 * kind + trial));

        // rst_n falls in the clk cycle before the handshake edge
        start = cycle;
        while ((read ? axi_arready : axi_awready) !== 1'b1 || axi_aclk !== 1'b0) begin
          @(negedge clk);
          if (cycle - start > 100) begin
            fail($sformatf("%04h never offered, so the run does not test the reset at its handshake", address));
            break;
          end
        end
        core_reset_assert();
        wait_cycles(9);
        core_reset_release();
        wait_result(id);
        if (!result_taken.exists(id) || result_taken[id] != core_fall_at + 1)
          fail($sformatf("%04h not taken at the first edge after rst_n fell, so the run does not test it", address));
        else if (result_response[id] != SLVERR)
          fail($sformatf("%s %04h taken at the first edge that samples rst_n low answered %0d, expected SLVERR",
                         read ? "read" : "write", address, result_response[id]));

        // nothing carried out after the reset
        wait_drained();
        read_register(address, data);
      end
    end
  endtask

  function automatic void write_queue_after_release();
    foreach (write_queue[i]) write_queue[i].not_before = -1;
    foreach (read_queue[i]) read_queue[i].not_before = -1;
  endfunction

  // Posts a register read, a count read and a schedule read for the first cycle after the reset ends.
  function automatic void first_after(bit core);
    int ids[3];
    ids[0] = post_read(ID_ADDR, core ? -1 : 0);
    ids[1] = post_read(COUNT_BASE + 16'(4 * subset[0][0]), core ? -1 : 0);
    ids[2] = post_write(SCHEDULE_BASE + 16'h3F8, 32'h0BAD_CAFE, 0, core ? -1 : 0);
    foreach (ids[i]) first_after_ids.push_back(ids[i]);
  endfunction

  task automatic check_first_after();
    while (first_after_ids.size() > 0) begin
      int id = first_after_ids.pop_front();
      wait_result(id);
      if (result_abandoned[id] || result_response[id] != OKAY)
        fail($sformatf("access %0d in the first cycle after a reset not served normally", id));
    end
  endtask

  // resets alone and together, in traffic and across window accesses
  task automatic test_resets();
    bit [31:0] data;
    bit [1:0] response;
    int first_shot;
    int id;
    wait_drained();
    standard_setup(100, 4, 255, 8);
    generator = GEN_RANDOM;
    enable_block();
    wait_shots(3);

    // core reset alone, with the lanes backed up behind event_ready
    note("core reset in traffic");
    event_mode = READY_LOW;
    wait_cycles(40);
    core_reset_assert();
    wait_cycles(4);
    first_after(1);
    wait_cycles(4);
    core_reset_release();
    event_mode = READY_HIGH;
    first_shot = shots_seen;
    check_first_after();

    // stray photons with gaps shorter than SHOT_PERIOD keep the sequencer from restarting
    for (int i = 0; i < 8; i++) begin
      queue_word(3, photon_word(subset[3][1], 200 + i), 0);
      wait_cycles(60);
      if (shots_seen != first_shot) fail("shot fired before every lane was idle for SHOT_PERIOD after a core reset");
    end
    wait_shots(3, 3000);

    // register-file reset alone, in traffic
    note("register-file reset in traffic");
    wait_cycles(random_range(10, 60));
    axi_reset_assert();
    wait_cycles(4);
    first_after(0);
    wait_cycles(4);
    axi_reset_release();
    check_first_after();
    for (int k = 0; k < 8; k++) read_register(SPACING_ADDR + 16'(4 * k), data);
    read_register(PERIOD_ADDR, data);
    read_register(LENGTH_ADDR, data);
    read_register(THRESHOLD_ADDR, data);
    read_register(TOLERANCE_ADDR, data);
    read_register(CONTROL_ADDR, data);
    check_flags();
    check_held();
    generator = GEN_NONE;
    wait_lanes_empty();
    wait_events_out();
    wait_drained();
    read_subset_counts();
    read_log_entries(0, shots_seen - first_shot);

    // window accesses cut off in every cycle
    generator = GEN_NONE;
    write_register(PERIOD_ADDR, 24);
    for (int kind = 0; kind < 4; kind++) begin
      cut_sweep(1, kind);
      cut_sweep(0, kind);
    end
    write_register(PERIOD_ADDR, 24);
    wait_drained();
    first_edge_windows();

    // window accesses while the core is in reset, and a photon offered across the release
    note("long core reset");
    core_reset_assert();
    wait_cycles(12);
    check_status(32'h4, 32'hFFFF_FFFF);
    read_register(COUNT_BASE + 16'(4 * subset[0][1]), data);
    write_register(COUNT_BASE + 16'(1024 + 4 * subset[1][1]), 32'h7777_7777);
    write_register(SCHEDULE_BASE + 16'h3F4, 32'h5555_5555);
    read_register(LOG_BASE + 16'h10, data);
    read_register(LOG_BASE + 16'h14, data);
    read_register(ID_ADDR, data);
    queue_word(0, photon_word(subset[0][2], 100), 0);
    while (cycle < core_fall_at + 30) @(negedge clk);
    core_reset_release();
    wait_lanes_empty();
    read_register(COUNT_BASE + 16'(1024 + 4 * subset[1][1]), data);
    read_register(SCHEDULE_BASE + 16'h3F4, data);
    wait_drained();

    // both resets together from a running state
    note("both resets together");
    standard_setup(100, 4, 255, 8);
    generator = GEN_RANDOM;
    enable_block();
    wait_shots(2);
    event_mode = READY_RANDOM;
    b_mode = READY_RANDOM;
    r_mode = READY_RANDOM;
    id = post_read(COUNT_BASE + 16'(4 * subset[0][0]));
    wait_cycles(random_range(5, 120));
    core_reset_assert();
    axi_reset_assert();
    wait_cycles(4);
    first_after(1);
    wait_cycles(4);
    core_reset_release();
    axi_reset_release();
    event_mode = READY_HIGH;
    check_first_after();
    read_register(CONTROL_ADDR, data);
    read_register(PERIOD_ADDR, data);
    check_flags();
    check_held();
    check_status(32'h0, 32'hFFFF_FFFF);
    wait_lanes_empty();
    wait_drained();
    check_status(32'h2, 32'hFFFF_FFFF);
    standard_setup(100, 4, 255, 8);
    generator = GEN_RANDOM;
    first_shot = shots_seen;
    enable_block();
    wait_shots(4);

    // core reset with shots open and every partition idle, then words that no shot stands behind
    note("core reset while idle with shots open");
    generator = GEN_NONE;
    wait_shots(1);
    wait_cycles(60);
    core_reset_assert();
    wait_cycles(8);
    core_reset_release();
    wait_cycles(6);
    for (int lane = 0; lane < 4; lane++) begin
      queue_word(lane, photon_word(subset[lane][6], 50), 0);
      queue_word(lane, photon_word(subset[lane][6], 50 + int'(model.own_spacing(lane_own[lane]))), 0);
      queue_word(lane, 24'h800000, 0);
      queue_pair(lane, subset[lane][7], lane_own[lane], 0);
    end
    wait_lanes_empty();
    wait_cycles(30);
    check_flags();
    write_register(FLAGS_ADDR, 32'h0000_FFFF);
    wait_shots(1, 3000);

    // core resets in full-rate traffic with event_ready high, at several points of a shot
    note("core resets in full-rate traffic");
    stop_and_drain();
    write_register(PERIOD_ADDR, 64);
    write_register(FLAGS_ADDR, 32'h0000_FFFF);
    generator = GEN_WORKLOAD;
    enable_block();
    for (int trial = 0; trial < 6; trial++) begin
      wait_shots(2, 3000);
      wait_cycles(random_range(3, 60));
      core_reset_assert();
      wait_cycles(8);
      core_reset_release();
    end
    wait_shots(2, 3000);

    // Words left in the skids by event_ready low, cleared by a core reset or let through. The next
    // shot's token follows the pairs, so that a sweep of pair counts leaves it in each place of the skid.
    note("skids full at a core reset");
    stop_and_drain();
    write_register(PERIOD_ADDR, 24);
    check_flags();
    write_register(FLAGS_ADDR, 32'h0000_FFFF);
    enable_block();
    for (int trial = 0; trial < 32; trial++) begin
      wait_shots(1, 3000);
      event_mode = READY_LOW;
      for (int lane = 0; lane < 4; lane++)
        for (int i = 0; i < 12 + trial / 2; i++) queue_pair(lane, subset[lane][i % 8], lane_own[lane], 0);
      wait_cycles(60);
      if (trial % 2 == 0) begin
        core_reset_assert();
        wait_cycles(8);
        core_reset_release();
      end
      event_mode = READY_HIGH;
      wait_lanes_empty();
      wait_events_out();
      wait_cycles(40);
      check_flags();
      write_register(FLAGS_ADDR, 32'h0000_FFFF);
    end
    stop_and_drain();
    final_checks(0, shots_seen - first_shot);

    // register-file reset with a response waiting
    note("register-file reset with a response waiting");
    for (int trial = 0; trial < 4; trial++) begin
      bit read = trial >= 2;
      int start = cycle;
      if (read) begin
        r_mode = READY_LOW;
        id = post_read(THRESHOLD_ADDR);
      end else begin
        b_mode = READY_LOW;
        id = post_write(THRESHOLD_ADDR, 32'd100 + trial);
      end
      while ((read ? axi_rvalid : axi_bvalid) !== 1'b1 && cycle - start < 100) @(negedge clk);
      if ((read ? axi_rvalid : axi_bvalid) !== 1'b1) fail("no response waiting, so the run does not test the reset");
      wait_cycles(2 + trial % 2);
      axi_reset_assert();
      wait_cycles(8);
      axi_reset_release();
      b_mode = READY_HIGH;
      r_mode = READY_HIGH;
      wait_result(id);
      if (!result_abandoned[id]) fail("a response waiting at a register-file reset was still taken");
      read_register(THRESHOLD_ADDR, data);
    end
  endtask

  // idle gaps for the clock gates, then one word of each kind first
  task automatic test_gates();
    bit [31:0] data;
    int first_shot;
    wait_drained();
    standard_setup(800, 2, 255, 4);
    auto_token = 0;
    wait_cycles(150);
    read_register(COUNT_BASE + 16'(2 * 1024 + 4 * subset[2][0]), data);
    wait_cycles(150);
    write_register(COUNT_BASE + 16'(3 * 1024 + 4 * subset[3][0]), 32'h0102_0304);
    wait_cycles(150);
    first_shot = shots_seen;
    enable_block();
    for (int shot = 0; shot < 2; shot++) begin
      if (shot > 0) wait_shots(1);
      wait_cycles(120);
      queue_tokens();
      wait_cycles(120);
      for (int lane = 0; lane < 4; lane++) begin
        queue_word(lane, photon_word(subset[lane][0], 1000), 0);
        queue_word(lane, photon_word(subset[lane][1], 1000), 0);
      end
      wait_cycles(120);
      for (int lane = 0; lane < 4; lane++) begin
        queue_word(lane, photon_word(subset[lane][0], 1000 + pair_difference(lane_own[lane])), 0);
        queue_word(lane, photon_word(subset[lane][1], 1000 + pair_difference(foreign_index(lane_own[lane]))), 0);
      end
      wait_cycles(120);
      read_register(COUNT_BASE + 16'(shot * 1024 + 4 * subset[shot][1]), data);
      wait_cycles(120);
      write_register(COUNT_BASE + 16'((shot + 1) * 1024 + 4 * subset[shot + 1][1]), 32'h0000_1000);
    end
    disable_block();
    wait_cycles(200);
    read_register(COUNT_BASE + 16'(4 * subset[0][1]), data);
    wait_drained();
    wait_cycles(150);
    read_register(LOG_BASE + 16'(8 * (first_shot & 255)), data);
    wait_cycles(150);
    read_register(SCHEDULE_BASE + 16'h4, data);
    wait_cycles(150);
    auto_token = 1;
    final_checks(first_shot, shots_seen - first_shot);
  endtask

  // event_ready low for more than four shot periods
  task automatic test_backpressure();
    bit [31:0] data;
    int first_shot;
    int low_start;
    int held_before;
    int checks_before;
    wait_drained();
    standard_setup(64, 3, 255, 8);
    generator = GEN_RANDOM;
    random_words_low = 16;
    random_words_high = 28;
    random_gap = 1;
    random_spread = 45;
    own_percent = 75;
    foreign_percent = 15;
    first_shot = shots_seen;
    write_register(HELD_ADDR, 32'h0000_FFFF);
    enable_block();
    wait_shots(4);
    held_before = model.held_low;
    event_mode = READY_LOW;
    low_start = cycle;
    wait_cycles(100);
    read_register(COUNT_BASE + 16'(2 * 1024 + 4 * subset[2][0]), data);
    wait_cycles(50);
    write_register(COUNT_BASE + 16'(1024 + 4 * subset[1][1]), 32'h0000_0000);
    read_register(COUNT_BASE + 16'(1024 + 4 * subset[1][1]), data);
    while (cycle - low_start < 420) wait_cycles(1);
    event_mode = READY_HIGH;
    wait_shots(6, 4000);
    if (model.held_low == held_before) fail("event_ready low held no shot, so the run does not test holding");
    wait_cycles(20);
    check_held();
    stop_and_drain();
    final_checks(first_shot, shots_seen - first_shot);

    // single credit returned with lane 0 events waiting
    write_register(PERIOD_ADDR, 600);
    enable_block();
    wait_shots(1);
    wait_cycles(40);
    event_mode = READY_LOW;
    wait_cycles(2);
    for (int i = 0; i < 10; i++) queue_pair(0, 8'(25 * i + 7), lane_own[0], 0);
    wait_lanes_empty();
    wait_cycles(20);
    if (model.events[0].size() < 7) fail($sformatf("lane 0 holds %0d events, at least 7 needed", model.events[0].size()));
    event_mode = READY_HIGH;
    wait_cycles(1);
    event_mode = READY_LOW;
    wait_cycles(10);
    checks_before = held_checks;
    event_mode = READY_HIGH;
    wait_events_out();
    if (held_checks == checks_before) fail("event_ready rose without the held-event check");
    stop_and_drain();
    check_flags();

    // full rate with a token every 32 cycles, then with event_ready low about one cycle in eight
    write_register(PERIOD_ADDR, 32);
    generator = GEN_WORKLOAD;
    first_shot = shots_seen;
    enable_block();
    for (int phase = 0; phase < 2; phase++) begin
      int start_cycle;
      int photons_start;
      int events_start;
      real photons_rate;
      real events_rate;
      wait_cycles(200);
      start_cycle = cycle;
      photons_start = accepted_photons;
      events_start = events_taken;
      if (phase == 1) begin
        event_mode = READY_RANDOM;
        event_percent = 88;
      end
      wait_cycles(960);
      photons_rate = real'(accepted_photons - photons_start) / real'(cycle - start_cycle);
      events_rate = real'(events_taken - events_start) / real'(cycle - start_cycle);
      note($sformatf("period 32: %0.4f photons and %0.4f events a cycle", photons_rate, events_rate));
      if (phase == 0) check_rates(photons_rate, events_rate, 32);
      event_mode = READY_HIGH;
    end
    stop_and_drain();
    read_log_entries(first_shot, shots_seen - first_shot);
    check_held();
  endtask

  // same-pixel words around a token, for the candidate and the count bypass
  task automatic test_bypass();
    bit [31:0] data;
    int first_shot;
    bit [7:0] pixels[4][12];
    wait_drained();
    standard_setup(600, 2, 255, 12);
    auto_token = 0;
    first_shot = shots_seen;
    for (int lane = 0; lane < 4; lane++) for (int i = 0; i < 12; i++) pixels[lane][i] = subset[lane][i];
    enable_block();
    queue_tokens();

    // candidate bypass: pixels one to three words before the token, again one to three after
    for (int boundary = 0; boundary < 2; boundary++) begin
      bit [2:0] old_own[4];
      for (int lane = 0; lane < 4; lane++) old_own[lane] = lane_own[lane];
      wait_shots(1);
      for (int lane = 0; lane < 4; lane++) begin
        int order[3];
        bit [2:0] own = lane_own[lane];
        for (int i = 0; i < 3; i++) queue_word(lane, photon_word(pixels[lane][2 - i + 3 * boundary], 2000), 0);
        queue_word(lane, 24'h800000, cycle + 1);
        for (int i = 0; i < 3; i++) order[i] = (i + lane) % 3;
        if (lane == 3) begin
          order[0] = 1;
          order[1] = 0;
          order[2] = 2;
        end
        for (int i = 0; i < 3; i++) begin
          int k = (i == 1) ? foreign_index(own) : own;
          queue_word(lane, photon_word(pixels[lane][order[i] + 3 * boundary], 2000 + pair_difference(k)), 0);
        end
      end
    end

    // same pixel at distances one to three inside a shot
    for (int lane = 0; lane < 4; lane++) begin
      bit [2:0] own = lane_own[lane];
      bit [7:0] x = pixels[lane][6];
      bit [7:0] y = pixels[lane][7];
      bit [7:0] z = pixels[lane][8];
      queue_word(lane, photon_word(x, 5000), 0);
      queue_word(lane, photon_word(x, 5000 + pair_difference(own)), 0);
      queue_word(lane, photon_word(y, 5000), 0);
      queue_word(lane, photon_word(z, 5000), 0);
      queue_word(lane, photon_word(y, 5000 + pair_difference(own)), 0);
      queue_word(lane, photon_word(x, 9000), 0);
      queue_word(lane, photon_word(y, 9000), 0);
      queue_word(lane, photon_word(z, 9000), 0);
      queue_word(lane, photon_word(x, 9000 + pair_difference(foreign_index(own))), 0);
      queue_word(lane, photon_word(z, 5000 + 2), 0);
      queue_word(lane, photon_word(z, 5000 + 2 + pair_difference(own) - 1), 0);
      queue_word(lane, photon_word(y, 14000), 0);
      queue_word(lane, photon_word(y, 12000), 0);
      queue_word(lane, photon_word(y, 12000 + pair_difference(own)), 0);
    end
    wait_events_out();

    // candidate ages through both bypasses
    for (int lane = 0; lane < 4; lane++) queue_bypass_ages(lane);
    wait_events_out();

    // count updates on one pixel at distances one to three, and across the next token
    // Chains use the four largest spacings, so that no sum of two steps falls inside a window.
    for (int lane = 0; lane < 4; lane++) begin
      bit [2:0] own = lane_own[lane];
      bit [7:0] c = pixels[lane][9];
      bit [7:0] d = pixels[lane][10];
      bit [7:0] filler = pixels[lane][11];
      int chain[$];
      int t = 16000;
      for (int k = 4; k < 8; k++) if (k != own) chain.push_back(k);
      queue_word(lane, photon_word(c, t), 0);
      for (int step = 0; step < 3; step++) begin
        for (int i = 0; i < step; i++) queue_word(lane, photon_word(filler, 16000 + 1000 * (2 * step + i)), 0);
        t += pair_difference(chain[step]);
        queue_word(lane, photon_word(c, t), 0);
      end
      queue_word(lane, photon_word(d, 28000), 0);
      for (int i = 0; i < lane % 2; i++) queue_word(lane, photon_word(filler, 29000), 0);
      queue_word(lane, photon_word(d, 28000 + pair_difference(chain[lane % 3])), 0);
    end
    wait_shots(1);
    for (int lane = 0; lane < 4; lane++) begin
      bit [2:0] own = lane_own[lane];
      bit [7:0] d = pixels[lane][10];
      int chain[$];
      for (int k = 4; k < 8; k++) if (k != own) chain.push_back(k);
      queue_word(lane, 24'h800000, cycle + 1);
      queue_word(lane, photon_word(d, 100), 0);
      if (lane >= 2) queue_word(lane, photon_word(pixels[lane][11], 100), 0);
      queue_word(lane, photon_word(d, 100 + pair_difference(chain[0])), 0);
      queue_word(lane, photon_word(d, 100 + int'(model.copy_spacing[chain[0]]) + pair_difference(chain[1])), 0);
    end
    wait_events_out();

    // saturating pixel counts
    for (int lane = 0; lane < 4; lane++) begin
      bit [7:0] x = pixels[lane][11];
      int k = foreign_index(lane_own[lane]);
      write_register(COUNT_BASE + 16'(lane * 1024 + 4 * x), lane[0] ? 32'hFFFF_FFFF : 32'hEEEE_EEEE);
      queue_word(lane, photon_word(x, 30000), 0);
      queue_word(lane, photon_word(x, 30000 + pair_difference(k)), 0);
      queue_word(lane, photon_word(x, 31200), 0);
      queue_word(lane, photon_word(x, 31200 + pair_difference(k)), 0);
    end
    wait_events_out();
    wait_cycles(40);
    for (int lane = 0; lane < 4; lane++) read_register(COUNT_BASE + 16'(lane * 1024 + 4 * pixels[lane][11]), data);

    // a count access slot beside photon updates of its pixel
    for (int trial = 0; trial < 24; trial++) begin
      int lane = trial % 4;
      bit [7:0] x = pixels[lane][trial % 3];
      bit [2:0] own = lane_own[lane];
      int base_time = 3000 + 1300 * (trial / 4);
      int id;
      if (trial % 2 == 0) id = post_write(COUNT_BASE + 16'(lane * 1024 + 4 * x), 32'h5A5A_5A5A ^ trial);
      else id = post_read(COUNT_BASE + 16'(lane * 1024 + 4 * x));
      for (int i = 0; i < trial % 12; i++) queue_word(lane, photon_word(pixels[lane][11], base_time + 2 * i), 0);
      queue_word(lane, photon_word(x, base_time), 0);
      queue_word(lane, photon_word(x, base_time + pair_difference(foreign_index(own))), 0);
      wait_result(id);
      wait_cycles(30);
      read_register(COUNT_BASE + 16'(lane * 1024 + 4 * x), data);
    end
    wait_events_out();

    // candidates of every age from the macros, in the shot that is queued already
    queue_tokens();
    for (int lane = 0; lane < 4; lane++) queue_candidate_ages(lane, 36);
    wait_events_out();
    disable_block();
    wait_drained();
    auto_token = 1;
    final_checks(first_shot, shots_seen - first_shot);

    // every spacing as the own one, every pixel with candidates of every age
    note("candidate ages at every spacing");
    program_block(1600, 8, 255);
    for (int e = 0; e < 8; e++) write_schedule(e, slots(e));
    first_shot = shots_seen;
    enable_block();
    for (int shot = 0; shot < 8; shot++) begin
      if (shot > 0) wait_shots(1);
      for (int lane = 0; lane < 4; lane++) queue_candidate_ages(lane, 256);
    end
    stop_and_drain();
    read_log_entries(first_shot, shots_seen - first_shot);
  endtask

  // One stamp fewer than the candidate depth a pixel from the macros, then a photon of the pixel and, one to
  // three words behind it, a photon whose only own pair is the candidate of one age, at a window edge or
  // inside. Stamps lie 7 to 12 bins apart, wider than a window, so that no other candidate pairs.
  function automatic void queue_bypass_ages(int lane);
    bit [2:0] own = model.current_index[lane];
    bit [7:0] pixel[3 * CANDIDATES];
    int stamps[3 * CANDIDATES][CANDIDATES];
    int picks[$];
    bit [7:0] filler;
    int filler_time = 0;

    for (int x = 0; x < 256; x++) begin
      bit taken = 0;
      foreach (subset[lane][i]) if (subset[lane][i] == x) taken = 1;
      if (!taken) picks.push_back(x);
    end
    picks.shuffle();
    filler = picks[3 * CANDIDATES];
    for (int i = 0; i < 3 * CANDIDATES; i++) begin
      int t = random_range(100, 3000);
      pixel[i] = picks[i];
      for (int j = 0; j < CANDIDATES; j++) begin
        stamps[i][j] = t;
        t += random_range(7, 12);
      end
    end
    for (int j = 0; j < CANDIDATES - 1; j++) for (int i = 0; i < 3 * CANDIDATES; i++) queue_word(lane, photon_word(pixel[i], stamps[i][j]), 0);

    for (int i = 0; i < 3 * CANDIDATES; i++) begin
      int distance = 1 + i / CANDIDATES;
      int age = i % CANDIDATES;
      int c = stamps[i][CANDIDATES - 1 - age];
      int t;
      case ($urandom_range(2))
        0: t = c + int'(model.window_low(own));
        1: t = c + int'(model.window_high(own));
        default: t = c + pair_difference(own);
      endcase
      queue_word(lane, photon_word(pixel[i], stamps[i][CANDIDATES - 1]), 0);
      for (int f = 1; f < distance; f++) begin
        queue_word(lane, photon_word(filler, filler_time), 0);
        filler_time += 3;
      end
      queue_word(lane, photon_word(pixel[i], t), 0);
    end
  endfunction

  // Up to eight stamps a pixel with pixels interleaved, so that candidates come from the macros, then one
  // closing photon against a stamp of each age: an own pair, a foreign pair, a near miss of a window edge,
  // or a window moved by one power of two.
  function automatic void queue_candidate_ages(int lane, int pixel_count);
    int order[256];
    int stamps[256][$];
    int rank[256];
    bit [2:0] own = lane_own[lane];
    for (int x = 0; x < 256; x++) order[x] = x;
    order.shuffle();
    for (int i = 0; i < pixel_count; i++) begin
      int x = order[i];
      int depth = 1 + i % 8;
      int t = random_range(0, 1200);
      rank[x] = i;
      for (int r = 0; r < depth; r++) begin
        stamps[x].push_back(t);
        t += (r == 0 && $urandom_range(3) == 0) ? random_range(100, 3000) : random_range(5, 20);
      end
    end
    for (int r = 0; r < 9; r++) begin
      int picks[$];
      for (int i = 0; i < pixel_count; i++) picks.push_back(order[i]);
      picks.shuffle();
      foreach (picks[i]) begin
        int x = picks[i];
        int depth = stamps[x].size();
        if (r < depth) begin
          queue_word(lane, photon_word(8'(x), stamps[x][r]), 0);
        end else if (r == 8) begin
          int age = 1 + (rank[x] / 8) % depth;
          int c = stamps[x][depth - age];
          int k = ($urandom_range(1) == 0) ? own : random_range(0, 7);
          int t;
          case ((pixel_count == 256) ? (rank[x] / 64) % 4 : $urandom_range(3))
            0: t = c + int'(model.window_low(k)) - random_range(1, 5);
            1: t = c + int'(model.window_high(k)) + random_range(0, 5);
            2: t = c + int'(model.own_spacing(k)) + (1 << random_range(2, 13));
            default: t = c + pair_difference(k);
          endcase
          if (t >= c && t <= 32767 && t >= stamps[x][depth - 1]) queue_word(lane, photon_word(8'(x), t), 0);
        end
      end
    end
  endfunction

  // a doubled and a missing token
  task automatic test_tokens();
    int first_shot;
    wait_drained();
    standard_setup(150, 2, 255, 8);
    generator = GEN_RANDOM;
    random_words_low = 4;
    random_words_high = 10;
    random_spread = 50;
    first_shot = shots_seen;
    double_token_lane = 1;
    double_token_shot = first_shot + 2;
    enable_block();
    wait_shots(4);
    wait_cycles(40);
    if (!model.flags[5]) fail("the doubled token was not dropped in the model, so the run does not test it");
    check_flags();
    write_register(FLAGS_ADDR, 32'h0000_0020);
    check_flags();

    skip_token_lane = 2;
    skip_token_shot = shots_seen + 1;
    wait_shots(2);
    wait_cycles(3 * 150);
    if (shots_seen != skip_token_shot + 1) fail("a shot fired while a partition still had shot n-2 open");
    check_held();
    generator = GEN_NONE;
    disable_block();
    wait_lanes_empty();
    wait_events_out();
    wait_drained();
    if (!model.flags[14]) fail("no queued shot was flushed in the model, so the run does not test it");
    check_flags();
    read_log_entries(first_shot, shots_seen - first_shot);
    write_register(FLAGS_ADDR, 32'h0000_FFFF);
    check_flags();

    // recovery
    skip_token_lane = -1;
    double_token_lane = -1;
    generator = GEN_RANDOM;
    enable_block();
    wait_shots(4);
    stop_and_drain();
    final_checks(first_shot, shots_seen - first_shot);
  endtask

  // disable and reprogram with the last shot still in flight
  task automatic test_reprogram();
    bit [14:0] new_spacing[8] = '{15'd200, 15'd204, 15'd330, 15'd450, 15'd580, 15'd600, 15'd760, 15'd905};
    bit [14:0] end_spacing[8] = '{15'd5, 15'd32760, 15'd32767, 15'd300, 15'd3, 15'd16000, 15'd900, 15'd32000};
    bit [31:0] data;
    bit [1:0] response;
    int first_shot;
    wait_drained();
    standard_setup(300, 2, 255, 8);
    generator = GEN_RANDOM;
    first_shot = shots_seen;
    enable_block();
    wait_shots(3);
    generator = GEN_NONE;
    wait_shots(1);
    disable_block();
    program_windows(new_spacing, 15'd4);
    write_register(PERIOD_ADDR, 250);
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 4; i++) queue_word(lane, photon_word(subset[lane][i], 1000), 0);
    end
    wait_cycles(250);
    check_status_model(32'h0000_FF07);
    for (int lane = 0; lane < 4; lane++) begin
      bit [2:0] own = lane_own[lane];
      queue_word(lane, photon_word(subset[lane][0], 1000 + pair_difference(own)), cycle + 1);
      queue_word(lane, photon_word(subset[lane][1], 1000 + pair_difference(foreign_index(own))), 0);
      queue_word(lane, photon_word(subset[lane][2], 1000 + int'(base_spacing[own])), 0);
      queue_word(lane, photon_word(subset[lane][3], 1000 + int'(new_spacing[own])), 0);
    end
    wait_lanes_empty();
    wait_cycles(200);
    check_status_model(32'h0000_FF07);
    wait_events_out();
    wait_drained();
    read_log_entries(first_shot, shots_seen - first_shot);
    generator = GEN_RANDOM;
    enable_block();
    wait_shots(4);
    axi_write(SPACING_ADDR, 32'd111, response);

    // an enable during Stopping takes effect when Stopping ends
    note("enable again while stopping");
    generator = GEN_NONE;
    disable_block();
    wait_cycles(40);
    for (int i = 0; i < 6; i++) begin
      queue_word(i % 4, photon_word(subset[i % 4][5], 20000 + 20 * i), cycle + 1 + 100 * i);
      if (i == 2) begin
        write_register(CONTROL_ADDR, 1);
        axi_write(TOLERANCE_ADDR, 32'd5, response);
        check_status(32'h0, 32'h0000_0003);
      end
    end
    wait_lanes_empty();
    wait_shots(1, 2000);
    generator = GEN_RANDOM;
    wait_shots(2);

    // an enable withdrawn during Stopping, and one cleared by a register-file reset
    for (int round = 0; round < 2; round++) begin
      int mark;
      note(round == 0 ? "enable withdrawn while stopping" : "register-file reset while stopping");
      write_register(CONTROL_ADDR, 1);
      generator = GEN_NONE;
      disable_block();
      disable_block();
      mark = shots_seen;
      wait_cycles(40);
      for (int i = 0; i < 5; i++) queue_word(i % 4, photon_word(subset[i % 4][6], 21000 + 20 * i), cycle + 1 + 100 * i);
      wait_cycles(120);
      write_register(CONTROL_ADDR, 1);
      wait_cycles(60);
      if (round == 0) begin
        write_register(CONTROL_ADDR, 0);
        write_register(CONTROL_ADDR, 0);
      end else begin
        axi_reset_pulse(8);
        wait_cycles(8);
        program_windows(new_spacing, 15'd4);
        write_register(PERIOD_ADDR, 250);
      end
      wait_lanes_empty();
      wait_drained();
      wait_cycles(300);
      if (shots_seen != mark) fail("a shot fired after the enable that came during Stopping was withdrawn");
      generator = GEN_RANDOM;
      enable_block();
      wait_shots(2);
    end
    stop_and_drain();

    // windows clamped at 0 and at 32767
    note("windows clamped at both ends");
    program_windows(end_spacing, 15'd12);
    program_block(300, 3, 255);
    for (int e = 0; e < 3; e++) write_schedule(e, slots(e));
    enable_block();
    for (int shot = 0; shot < 4; shot++) begin
      wait_shots(1);
      for (int lane = 0; lane < 4; lane++) begin
        int base = (shot + lane) % 3;
        queue_word(lane, photon_word(subset[lane][0], 40 + base), 0);
        queue_word(lane, photon_word(subset[lane][0], 40 + base), 0);
        queue_word(lane, photon_word(subset[lane][0], 57 + base), 0);
        queue_word(lane, photon_word(subset[lane][1], base), 0);
        queue_word(lane, photon_word(subset[lane][1], 32747 + base), 0);
        queue_word(lane, photon_word(subset[lane][1], 32767), 0);
        queue_word(lane, photon_word(subset[lane][2], 5 + base), 0);
        queue_word(lane, photon_word(subset[lane][2], 32767), 0);
        queue_word(lane, photon_word(subset[lane][3], 100 + base), 0);
        queue_word(lane, photon_word(subset[lane][3], 32100 + base), 0);
        queue_word(lane, photon_word(subset[lane][4], 32766 - base), 0);
        queue_word(lane, photon_word(subset[lane][4], 32766), 0);
      end
    end
    stop_and_drain();
    final_checks(first_shot, shots_seen - first_shot);
  endtask

  // register map, responses and same-cycle requests
  task automatic test_registers();
    bit [31:0] data;
    bit [1:0] response;
    bit [15:0] unmapped[] = '{16'h0024, 16'h0028, 16'h003C, 16'h0060, 16'h0100, 16'h0FFC, 16'h1400, 16'h1FFC,
                               16'h2800, 16'h3FFC, 16'h5000, 16'h8000, 16'hC000, 16'hFFFC};
    bit [15:0] registers[] = '{ID_ADDR, CONTROL_ADDR, FLAGS_ADDR, HELD_ADDR, PERIOD_ADDR, LENGTH_ADDR,
                                THRESHOLD_ADDR, TOLERANCE_ADDR};
    int short_periods[] = '{5, 0, 7};
    int id;
    int read_id;
    int first_shot;

    // reset values
    foreach (registers[i]) read_register(registers[i], data);
    for (int k = 0; k < 8; k++) read_register(SPACING_ADDR + 16'(4 * k), data);
    check_flags();
    check_held();
    check_status(32'h0, 32'hFFFF_FFFF);
    wait_drained();
    check_status(32'h2, 32'hFFFF_FFFF);
    read_register(LOG_BASE + 16'h4, data);

    // unmapped addresses and ignored address bits
    foreach (unmapped[i]) begin
      read_register(unmapped[i], data);
      write_register(unmapped[i], 32'hFFFF_FFFF);
    end
    read_register(16'h0001, data);
    read_register(16'h0016, data);
    read_register(16'h0043, data);

    // read-only registers and the collision log
    write_register(ID_ADDR, 32'h0);
    write_register(STATUS_ADDR, 32'hFFFF_FFFF);
    write_register(LOG_BASE, 32'h0);
    write_register(LOG_BASE + 16'h7FC, 32'h0);
    read_register(ID_ADDR, data);

    // unused bits
    write_register(PERIOD_ADDR, 32'hFFFF_FFFF);
    write_register(THRESHOLD_ADDR, 32'hFFFF_FF00);
    write_register(TOLERANCE_ADDR, 32'hFFFF_FFFF);
    write_register(SPACING_ADDR + 16'h1C, 32'hFFFF_8001);
    write_register(HELD_ADDR, 32'hFFFF_FFFE);
    write_register(CONTROL_ADDR, 32'hFFFF_FFFE);
    write_register(FLAGS_ADDR, 32'hFFFF_FFFF);
    foreach (registers[i]) read_register(registers[i], data);
    read_register(SPACING_ADDR + 16'h1C, data);

    // schedule length bounds
    write_register(LENGTH_ADDR, 0);
    write_register(LENGTH_ADDR, 257);
    write_register(LENGTH_ADDR, 511);
    read_register(LENGTH_ADDR, data);
    write_register(LENGTH_ADDR, 256);
    read_register(LENGTH_ADDR, data);
    write_register(LENGTH_ADDR, 1);
    write_register(LENGTH_ADDR, 32'h0000_0101);
    read_register(LENGTH_ADDR, data);

    // schedule and count windows at their ends
    for (int e = 0; e < 256; e += 51) write_schedule(e, 32'hA5A5_0000 ^ e);
    write_schedule(255, 32'h1234_5678);
    for (int e = 0; e < 256; e += 51) read_register(SCHEDULE_BASE + 16'(4 * e), data);
    read_register(SCHEDULE_BASE + 16'h3FC, data);
    for (int p = 0; p < 4; p++) begin
      write_register(COUNT_BASE + 16'(p * 1024), 32'h1000_0000 + p);
      write_register(COUNT_BASE + 16'(p * 1024 + 1020), 32'h2000_0000 + p);
    end
    for (int p = 0; p < 4; p++) begin
      read_register(COUNT_BASE + 16'(p * 1024), data);
      read_register(COUNT_BASE + 16'(p * 1024 + 1020), data);
    end

    // a window write and a window read outstanding together
    for (int i = 0; i < 6; i++) begin
      bit [15:0] write_address;
      bit [15:0] read_address;
      case (i % 3)
        0: begin
          write_address = COUNT_BASE + 16'(4 * (10 + i));
          read_address = SCHEDULE_BASE + 16'(4 * 51);
        end
        1: begin
          write_address = SCHEDULE_BASE + 16'(4 * (100 + i));
          read_address = COUNT_BASE + 16'(2 * 1024 + 1020);
        end
        default: begin
          write_address = COUNT_BASE + 16'(1024 + 4 * (20 + i));
          read_address = COUNT_BASE + 16'(3 * 1024);
        end
      endcase
      @(negedge clk);
      id = post_write(write_address, 32'h0F1E_2D3C ^ i);
      read_id = post_read(read_address);
      wait_result(id);
      wait_result(read_id);
      read_register(write_address, data);
    end
    for (int i = 0; i < 2; i++) begin
      bit [15:0] address = (i == 0) ? SCHEDULE_BASE + 16'(4 * 120) : COUNT_BASE + 16'(2 * 1024 + 4 * 77);
      @(negedge clk);
      id = post_write(address, 32'h6B6B_0000 + i);
      read_id = post_read(address);
      wait_result(id);
      wait_result(read_id);
      if (result_data[read_id] != 32'h6B6B_0000 + i)
        fail($sformatf("window read %04h waiting with a write returned %08h, expected the written %08h", address,
                       result_data[read_id], 32'h6B6B_0000 + i));
    end

    // AW and W apart, and a write and a read of one register in the same cycle
    id = post_write(PERIOD_ADDR, 32'd300, 2);
    wait_result(id);
    id = post_write(THRESHOLD_ADDR, 32'd200, -3);
    wait_result(id);
    read_register(PERIOD_ADDR, data);
    read_register(THRESHOLD_ADDR, data);
    for (int i = 0; i < 4; i++) begin
      @(negedge clk);
      id = post_write(PERIOD_ADDR, 32'd100 + i);
      read_id = post_read(PERIOD_ADDR);
      wait_result(id);
      wait_result(read_id);
      if (result_data[read_id] != 32'd100 + i) fail("read in the cycle of a write did not return the written value");
      if (result_taken[read_id] <= result_taken[id]) fail("read taken before the write waiting with it");
      wait_cycles(i);
    end
    @(negedge clk);
    id = post_write(SPACING_ADDR + 16'h8, 32'd444);
    read_id = post_read(SPACING_ADDR + 16'h8);
    wait_result(id);
    wait_result(read_id);

    // A read whose ready is already high passes a write of the same address that comes one edge later.
    // Its response is held until the write has been answered, so the model must keep the order of taking.
    for (int i = 0; i < 2; i++) begin
      bit [15:0] address = (i == 0) ? PERIOD_ADDR : SCHEDULE_BASE + 16'(4 * 130);
      bit [31:0] earlier = (i == 0) ? 32'd900 : 32'h0C0F_FEE0;
      bit [31:0] later = (i == 0) ? 32'd901 : 32'h0C0F_FEE1;
      write_register(address, earlier);
      wait_cycles(4);
      while (axi_aclk !== 1'b0) @(negedge clk);
      r_mode = READY_LOW;
      read_id = post_read(address);
      id = post_write(address, later, 0, cycle + 3);
      wait_result(id);
      r_mode = READY_HIGH;
      wait_result(read_id);
      if (result_taken[read_id] >= result_taken[id])
        fail($sformatf("read of %04h not taken ahead of the later write, so the run does not test it", address));
      else if (result_data[read_id] != earlier)
        fail($sformatf("read of %04h taken ahead of a write returned %08h, expected the earlier %08h", address,
                       result_data[read_id], earlier));
      read_register(address, data);
    end

    // CONTROL as seen by the core: the first shot after enable, and no shot after a disable
    program_windows(base_spacing, 15'd3);
    program_block(40, 1, 255);
    write_schedule(0, slots(4));
    strict_control = 1;
    model.grace = CONTROL_SEEN;
    for (int margin = 0; margin <= 14; margin++) begin
      int due;
      int id;
      enable_block();
      due = last_shot_cycle + 40;
      while (cycle < due - margin - 3) @(negedge clk);
      id = post_write(CONTROL_ADDR, 0);
      wait_result(id);
      wait_drained();
    end
    strict_control = 0;
    model.grace = 12;
    if (late_starts > 0) note($sformatf("%0d of 15 starts were late", late_starts));

    // SHOT_PERIOD below 8 acts as 8
    foreach (short_periods[i]) begin
      write_register(PERIOD_ADDR, short_periods[i]);
      enable_block();
      wait_shots(6, 400);
      disable_block();
      wait_drained();
    end
    check_held();

    // running: spacing and tolerance writes refused, FLAGS, HELD_SHOTS, log halves
    standard_setup(120, 3, 255, 8);
    write_register(THRESHOLD_ADDR, 0);
    generator = GEN_RANDOM;
    own_percent = 20;
    foreign_percent = 70;
    first_shot = shots_seen;
    enable_block();
    write_register(SPACING_ADDR + 16'hC, 32'd999);
    write_register(TOLERANCE_ADDR, 32'd9);
    read_register(SPACING_ADDR + 16'hC, data);
    read_register(TOLERANCE_ADDR, data);
    write_register(PERIOD_ADDR, 32'd90);
    write_register(THRESHOLD_ADDR, 32'd255);
    check_status(32'h1, 32'h0000_0007);
    wait_shots(4);
    wait_cycles(30);
    check_flags();
    check_held();
    stop_and_drain();
    check_flags();
    write_register(FLAGS_ADDR, 32'h0000_0000);
    check_flags();
    write_register(FLAGS_ADDR, 32'h0000_0001);
    check_flags();
    write_register(HELD_ADDR, 32'd7);
    check_held();
    check_status_model(32'hFFFF_FFFF);
    read_log_entries(first_shot, shots_seen - first_shot);
    read_register(LOG_BASE + 16'(8 * first_shot), data);
    read_register(LOG_BASE + 16'(8 * (first_shot + 2)) + 16'h4, data);
    read_register(LOG_BASE + 16'(8 * (first_shot + 1)) + 16'h4, data);
    read_register(LOG_BASE + 16'(8 * (first_shot + 3)), data);
    read_register(LOG_BASE + 16'(8 * (first_shot + 3)) + 16'h4, data);
    axi_reset_pulse(8);
    wait_cycles(8);
    read_register(LOG_BASE + 16'(8 * (first_shot + 3)) + 16'h4, data);
    read_subset_counts();
    core_events_in_both_phases();
  endtask

  // A one-cycle core event reaches FLAGS or HELD_SHOTS whichever axi_aclk phase it falls in. An axi_aclk
  // edge comes with every other clk edge, so an event moved by one cycle moves to the other phase.
  task automatic core_events_in_both_phases();
    int shot_parity[2];
    int due_parity[2];

    // a token while drained is dropped and leaves the block drained
    note("one-cycle core events in both axi_aclk phases");
    wait_drained();
    write_register(FLAGS_ADDR, 32'h0000_FFFF);
    for (int phase = 0; phase < 2; phase++) begin
      @(negedge clk);
      if (cycle % 2 != phase) @(negedge clk);
      for (int lane = 0; lane < 4; lane++) queue_word(lane, 24'h800000, cycle + 1);
      wait_lanes_empty();
      wait_cycles(20);
      check_flags();
      check_status_model(32'hFFFF_FFFF);
      write_register(FLAGS_ADDR, 32'h0000_00F0);
      check_flags();
    end

    // no slot qualifies at THRESHOLD 0, and an odd SHOT_PERIOD moves every shot to the other phase
    program_windows(base_spacing, 15'd3);
    program_block(101, 1, 0);
    write_schedule(0, slots(2, 5));
    enable_block();
    for (int shot = 0; shot < 2; shot++) begin
      if (shot > 0) wait_shots(1);
      shot_parity[shot] = last_shot_cycle % 2;
      wait_cycles(4);
      check_flags();
      check_status_model(32'h0000_FF03);
      write_register(FLAGS_ADDR, 32'h0000_0001);
      check_flags();
    end
    if (shot_parity[0] == shot_parity[1]) fail("both shots fell in one axi_aclk phase, so the run does not test no_slot");
    stop_and_drain();

    // Without tokens shot 2 is held at the due cycle after shot 1. With the tokens of shots 0 and 1,
    // shot 2 fires and shot 3 is held, SHOT_PERIOD later, in the other phase.
    program_block(41, 1, 255);
    write_register(HELD_ADDR, 0);
    auto_token = 0;
    for (int round = 0; round < 2; round++) begin
      enable_block();
      if (round == 1) begin
        queue_tokens();
        wait_shots(1);
        queue_tokens();
      end
      wait_shots(1);
      due_parity[round] = (last_shot_cycle + model.shot_period()) % 2;
      wait_cycles(model.shot_period() + 20);
      check_held();
      check_status_model(32'h0000_FF03);
      disable_block();
      wait_drained();
      check_flags();
      write_register(FLAGS_ADDR, 32'h0000_FFFF);
    end
    auto_token = 1;
    if (due_parity[0] == due_parity[1]) fail("both held shots fell in one axi_aclk phase, so the run does not test them");
    check_held();
  endtask

  // A close in an idle block, and the last shot's token at the latest cycle that still counts the shot
  task automatic test_stops();
    bit [31:0] data;
    int first_shot;
    int id;
    int taken;
    int deadline;
    int worst;
    wait_drained();

    // Every lane stays quiet for 100 cycles, long after every partition has gone idle, then the block is
    // disabled between two shots. The last shot carries foreign pairs, so its log entry is not zero. In the
    // second round its tokens are left out, so that the close also flushes it from the spacing queues, and
    // an odd SHOT_PERIOD puts the STATUS read on the bound itself.
    standard_setup(256, 2, 255, 8);
    for (int round = 0; round < 2; round++) begin
      write_register(PERIOD_ADDR, 256 - round);
      first_shot = shots_seen;
      enable_block();
      for (int shot = 0; shot < 3; shot++) begin
        if (shot > 0) wait_shots(1);
        if (round == 1 && shot == 2) break;
        if (round == 1 && shot == 1) auto_token = 0;
        for (int lane = 0; lane < 4; lane++) begin
          queue_pair(lane, subset[lane][2 * shot], lane_own[lane], 0);
          queue_pair(lane, subset[lane][2 * shot + 1], foreign_index(lane_own[lane]), 0);
        end
      end
      auto_token = 1;
      wait_lanes_empty();
      wait_events_out();
      while (cycle - last_lane_busy < 100) @(negedge clk);
      if (cycle - last_shot_cycle > 200) fail("no quiet gap before the next shot, so the run does not test the close");
      id = post_write(CONTROL_ADDR, 0);
      wait_result(id);
      taken = result_taken[id];

      // one read taken at the first axi_aclk edge of the bound
      deadline = taken + model.shot_period() + DRAIN_LIMIT;
      while (cycle < deadline - 20) @(negedge clk);
      id = post_read(STATUS_ADDR, deadline - 4);
      wait_result(id);
      if (result_taken[id] < deadline || result_taken[id] > deadline + 1)
        fail($sformatf("STATUS read taken %0d cycles after the disable, so the run does not test the bound",
                       result_taken[id] - taken));
      else if (!result_data[id][1])
        fail($sformatf("STATUS %08h in a read taken %0d cycles after the disable, expected drained", result_data[id],
                       result_taken[id] - taken));
      wait_drained();
      wait_cycles(SETTLE);
      read_log_entries(first_shot, shots_seen - first_shot);
      check_flags();
      write_register(FLAGS_ADDR, 32'h0000_FFFF);
    end
    check_held();

    // Shot 1's token is held back, so that shot 2 waits for shot 0 to close and then fires on an idle
    // block. Its token comes at the bound with pairs behind it. The disable moves by one axi_aclk cycle
    // and shot 1's token by one clk cycle from trial to trial, so that in some trial the core sees the
    // disable in the cycle of the last shot.
    note("last token at its latest cycle");
    program_block(8, 1, 255);
    write_schedule(0, slots(5, 1));
    auto_token = 0;
    worst = 0;
    for (int trial = 0; trial < 16; trial++) begin
      int mark;
      int token_cycle;
      first_shot = shots_seen;
      enable_block();
      queue_tokens();
      wait_shots(1);
      wait_cycles(40);
      mark = shots_seen;
      token_cycle = cycle;
      for (int lane = 0; lane < 4; lane++) queue_word(lane, 24'h800000, token_cycle + 2 + trial % 2);
      id = post_write(CONTROL_ADDR, 0, 0, token_cycle + 2 * (trial / 2));
      while (shots_seen == mark && cycle - token_cycle < 60) @(negedge clk);
      if (shots_seen > mark) begin
        int bound = model.shot_period() - 2;
        for (int lane = 0; lane < 4; lane++) begin
          queue_word(lane, 24'h800000, last_shot_cycle + bound);
          queue_pair(lane, subset[lane][0], lane_own[lane], 0);
          queue_pair(lane, subset[lane][1], foreign_index(lane_own[lane]), 0);
        end
      end
      wait_result(id);
      if (shots_seen > mark && last_shot_cycle == result_taken[id] + CONTROL_SEEN) worst++;
      wait_lanes_empty();
      wait_events_out();
      wait_drained();
      check_flags();
      wait_cycles(SETTLE);
      read_log_entries(first_shot, shots_seen - first_shot);
    end
    note($sformatf("%0d of 16 stops came in the cycle of the last shot", worst));
    if (worst == 0) fail("no stop came in the cycle of the last shot, so the run does not test the bound");
    auto_token = 1;
    check_held();
    read_subset_counts();
    count_access_stops();
  endtask

  // An access slot leaves its partition busy while it passes, but only lane activity may restart the
  // idle wait. Count accesses every 30 cycles, shorter than SHOT_PERIOD, must hold neither a stop nor
  // the restart after a core reset.
  task automatic count_access_stops();
    bit [14:0] spacings[8];
    int reads[$];
    int accesses[$];
    int id;
    int start;
    int taken;
    int offset;
    int late;
    int late_offset;
    bit [31:0] late_status;
    int mark;
    int resumed;
    string text;
    wait_drained();
    for (int k = 0; k < 8; k++) spacings[k] = 15'(100 * (k + 1));
    program_windows(spacings, 15'd0);
    program_block(64, 1, 255);
    write_schedule(0, 32'h0000_0009);
    generator = GEN_NONE;
    count_edges_max = 0;

    // disable between two shots
    note("count accesses through a stop");
    enable_block();
    wait_shots(2);
    while (cycle < last_shot_cycle + 30) @(negedge clk);
    mark = shots_seen;
    id = post_write(CONTROL_ADDR, 0);
    start = cycle;
    // Each STATUS read is posted once its count write is taken. It waits behind that write and can then pass
    // the next one, whose valid comes after the read's ready.
    for (int step = 0; 30 * step < 2000; step++) begin
      while (cycle < start + 30 * step) @(negedge clk);
      accesses.push_back(post_write(COUNT_BASE + 16'(4 * (step % 16)), 0));
      wait_taken(accesses[step]);
      reads.push_back(post_read(STATUS_ADDR));
    end
    wait_result(id);
    foreach (accesses[i]) wait_result(accesses[i]);
    foreach (reads[i]) wait_result(reads[i]);
    taken = result_taken[id];
    if (shots_seen != mark) fail("a shot fired after the disable, so the run does not test the stop");

    // every STATUS read from the bound on
    late = 0;
    text = "";
    foreach (reads[i]) begin
      offset = result_taken[reads[i]] - taken;
      text = {text, $sformatf(" %0d:%0h", offset, result_data[reads[i]][15:0])};
      if (offset >= model.shot_period() + DRAIN_LIMIT && !result_data[reads[i]][1]) begin
        if (late == 0) begin
          late_offset = offset;
          late_status = result_data[reads[i]];
        end
        late++;
      end
    end
    note($sformatf("STATUS by cycles after the disable:%s", text));
    if (late > 0)
      fail($sformatf("STATUS %08h in a read taken %0d cycles after the disable, expected drained (%0d of %0d reads late)",
                     late_status, late_offset, late, reads.size()));
    wait_drained();

    // core reset between two shots
    note("count reads through a core reset");
    reads.delete();
    enable_block();
    wait_shots(2);
    while (cycle < last_shot_cycle + 30) @(negedge clk);
    core_reset_assert();
    wait_cycles(10);
    core_reset_release();
    start = cycle;
    mark = shots_seen;
    resumed = -1;
    for (int step = 1; 30 * step <= 2000; step++) begin
      while (cycle < start + 30 * step) begin
        @(negedge clk);
        if (resumed < 0 && shots_seen > mark) resumed = last_shot_cycle - start;
      end
      reads.push_back(post_read(COUNT_BASE + 16'(4 * (step % 16))));
    end
    foreach (reads[i]) wait_result(reads[i]);
    if (resumed < 0) fail("no shot in 2000 cycles after a core reset, with a count read every 30 cycles");
    else note($sformatf("first shot %0d cycles after rst_n rose, %0d shots in 2000 cycles", resumed, shots_seen - mark));
    check_flags();
    write_register(FLAGS_ADDR, 32'h0000_FFFF);
    stop_and_drain();
    check_flags();
    check_held();
    close_sweep();
  endtask

  // One count access at each clk offset around the close that ends Stopping. After a core reset with the
  // block enabled, and after a disable with the enable written again during Stopping, the new run must
  // start with FLAGS clear and its first shot must make its events. After a disable alone, a STATUS read
  // at the drain bound must find the block drained. An access held at the close keeps that read from the
  // bound, so the last variant places accesses from the disable on.
  task automatic close_sweep();
    localparam int PERIOD = 32;
    bit [31:0] data;
    bit [31:0] phases;
    string text;
    int reference;
    int access;
    int status;
    int deadline;
    int taken;
    int first;
    int bound_reads;
    wait_drained();
    write_register(PERIOD_ADDR, PERIOD);
    write_register(FLAGS_ADDR, 32'h0000_FFFF);
    for (int variant = 0; variant < 3; variant++) begin
      case (variant)
        0: note("count access around the close after a core reset");
        1: note("count access around the close after a disable, enabled again while stopping");
        default: note("count access around the close after a disable, STATUS read at the drain bound");
      endcase
      text = "";
      phases = 0;
      bound_reads = 0;
      if (variant < 2) enable_block();
      for (int offset = (variant == 2) ? 0 : PERIOD - 20; offset <= PERIOD + 20; offset++) begin
        int lane = (offset / 2) % 4;
        bit [15:0] address = COUNT_BASE + 16'(lane * 1024 + 4 * subset[lane][5]);
        int id;
        if (variant == 2 && offset % 2 == 1) continue;
        if (variant < 2) begin
          wait_shots(1, 3000);
          wait_cycles(4);
        end else begin
          enable_block();
          wait_cycles(20);
        end

        // The release, or a lane word during Stopping, moves by one clk with the offset, so that the
        // access is taken at every clk phase against the close. Without either, as in the last variant,
        // the close keeps its phase against axi_aclk and only even offsets are run.
        case (variant)
          0: begin
            core_reset_assert();
            wait_cycles(10);
            if (cycle % 2 != offset % 2) @(negedge clk);
            core_reset_release();
            reference = cycle;
          end
          1: begin
            id = post_write(CONTROL_ADDR, 0);
            wait_taken(id);
            reference = result_taken[id];
            queue_word(lane, photon_word(subset[lane][4], 30000), reference + 8 + offset % 2);
            id = post_write(CONTROL_ADDR, 1);
            wait_result(id);
          end
          default: begin
            id = post_write(CONTROL_ADDR, 0);
            wait_taken(id);
            reference = result_taken[id];
            deadline = reference + model.shot_period() + DRAIN_LIMIT;
            status = post_read(STATUS_ADDR, deadline - 4);
          end
        endcase
        // Reads and writes take turns. The last variant writes, since a read would queue behind its STATUS read.
        if (offset % 4 < 2 || variant == 2) access = post_write(address, 32'h0000_1000 * offset, 0, reference + offset);
        else access = post_read(address, reference + offset);

        // restart: the first shot of the new run, with an own pair on every lane
        if (variant < 2) begin
          wait_shots(1, 3000);
          first = last_shot_cycle;
          for (int p = 0; p < 4; p++) queue_pair(p, subset[p][6], lane_own[p], 0);
          wait_result(access);
          taken = result_taken[access];
          text = {text, $sformatf(" %0d:%0d/%0d", offset, first - taken, result_edges[access])};
          if (taken < first && first - taken < 32) phases[first - taken] = 1;
          wait_shots(1, 3000);
          wait_events_out();
          read_register(FLAGS_ADDR, data);
          if (data[15:0] != 0) begin
            fail($sformatf("FLAGS %04h after a count access taken %0d cycles after the %s, first shot %0d cycles after it",
                           data[15:0], taken - reference, variant == 0 ? "core reset release" : "disable",
                           first - reference));
            write_register(FLAGS_ADDR, 32'h0000_FFFF);
          end
          check_flags();
        end

        // stop alone: only a read taken at the bound itself tests it
        else begin
          wait_result(access);
          wait_result(status);
          taken = result_taken[status];
          text = {text, $sformatf(" %0d:%0d/%0d", offset, taken - reference, result_edges[access])};
          if (taken <= deadline + 1) begin
            if (result_taken[access] < taken) bound_reads++;
            if (!result_data[status][1])
              fail($sformatf("STATUS %08h in a read taken %0d cycles after the disable, expected drained (count access taken at %0d)",
                             result_data[status], taken - reference, result_taken[access] - reference));
          end
          wait_drained();
          check_flags();
        end
      end
      if (variant < 2) begin
        note($sformatf("offset:cycles from the access taken to the first shot/axi_aclk edges to its valid:%s", text));
        for (int gap = 1; gap <= 16; gap++)
          if (!phases[gap]) begin
            fail($sformatf("no count access taken %0d cycles before the first shot, so the run does not test every phase",
                           gap));
            break;
          end
        stop_and_drain();
      end else begin
        note($sformatf("offset:cycles from the disable to the STATUS read/axi_aclk edges to the access valid:%s", text));
        if (bound_reads < 4)
          fail($sformatf("%0d STATUS reads taken at the drain bound after a count access, so the run does not test it", bound_reads));
      end
    end
    note($sformatf("longest count access through a stop: valid at the %0dth axi_aclk edge after it was taken",
                   count_edges_max));
    check_flags();
    check_held();
  endtask

  // hop sequence under jamming, THRESHOLD and the fallback when no enabled slot qualifies
  task automatic test_hop();
    int first_shot;
    int mark;
    int last;
    bit seen;
    int slot_one_fallbacks;
    int slot_three_fallbacks;
    int slot_zero_fallbacks;
    int kept_total_shots;
    int released_shots;
    string sequence_text;
    wait_drained();
    program_windows(base_spacing, 15'd3);
    program_block(200, 6, 20);
    write_schedule(0, slots(1, 2, 3));
    write_schedule(1, slots(4, 1, -1, 6) | 32'h0000_0500);
    write_schedule(2, slots(-1, 2, 7) | 32'h0000_0000);
    write_schedule(3, slots(3));
    write_schedule(4, slots(5, 6));
    write_schedule(5, slots(1, 0));
    choose_subsets(16);
    clear_subset_counts();
    generator = GEN_RANDOM;
    random_words_low = 4;
    random_words_high = 8;
    random_gap = 1;
    random_spread = 150;
    own_percent = 40;
    foreign_percent = 20;
    jam_pairs = 6;
    jam_mask = 8'b0000_0010;
    first_shot = shots_seen;
    enable_block();
    wait_shots(10);
    jam_mask = 8'b0001_0110;
    wait_shots(10);
    jam_mask = 8'hFF;
    wait_shots(8);
    jam_mask = 8'h00;
    wait_shots(8);
    for (int i = first_shot; i < shots_seen; i++) sequence_text = {sequence_text, $sformatf(" %0d", shot_index_log[i])};
    note($sformatf("laser_index sequence:%s", sequence_text));
    if (model.skipped_slots == 0 || model.fallbacks == 0)
      fail($sformatf("%0d skipped slots and %0d fallbacks, so the run does not test the held-total rule",
                     model.skipped_slots, model.fallbacks));
    stop_and_drain();
    final_checks(first_shot, shots_seen - first_shot);

    // saturation: more than 255 foreign pairs at one spacing on every lane in one shot
    note("saturating counts, totals and sums");
    program_block(700, 1, 255);
    write_schedule(0, slots(3));
    far_gap = 950;
    generator = GEN_RANDOM;
    jam_mask = 8'b0000_0001;
    jam_pairs = 260;
    random_words_low = 0;
    random_words_high = 2;
    random_gap = 0;
    first_shot = shots_seen;
    enable_block();
    wait_shots(1);
    stop_and_drain();
    far_gap = 1000;
    if (!model.log_entry[first_shot & 255].single() || model.log_entry[first_shot & 255].items[0][7:0] != 8'hFF ||
        model.totals_peak < 255 || !model.count_known(0, subset[0][0]) || model.counts[0][subset[0][0]].items[0][3:0] != 4'hF)
      fail($sformatf("the saturation phase did not saturate (log %s, peak %0d, count %s), so the run does not test it",
                     model.log_entry[first_shot & 255].image(), model.totals_peak, model.counts[0][subset[0][0]].image()));
    final_checks(first_shot, shots_seen - first_shot);

    // a full schedule and shot numbers past 256
    note("256 schedule entries and shot numbers past 256");
    program_block(24, 256, 3);
    for (int e = 0; e < 256; e++) write_schedule(e, random_entry());
    generator = GEN_RANDOM;
    jam_random = 1;
    jam_pairs = 1;
    random_words_low = 0;
    random_words_high = 3;
    random_gap = 0;
    random_spread = 10;
    own_percent = 50;
    foreign_percent = 40;
    first_shot = shots_seen;
    enable_block();
    wait_shots(270, 12000);
    jam_random = 0;
    note($sformatf("shots by slot 0 to 7 and fallback: %p", model.slot_taken));
    stop_and_drain();
    if (model.shot_count < 256) fail("shot numbers did not pass 256");
    final_checks(shots_seen - 12, 12);

    // Entry 0 fires spacing 6, so the jammed spacings are foreign there and their held totals reach
    // THRESHOLD. Entry 1 disables slot 0 and every spacing it names is jammed, spacing 0 of slot 0 too.
    // Entry 2 disables slot 0 on spacing 3, which stays below THRESHOLD, and enables slots 3 and up.
    note("fallback to the first enabled slot");
    program_block(200, 3, 20);
    write_schedule(0, slots(6));
    write_schedule(1, slots(-1, 5, -1, -1, 2, -1, 4));
    write_schedule(2, slots(-1, -1, -1, 7, -1, 1, 5) | 32'h0000_0003);
    write_register(FLAGS_ADDR, 32'h0000_FFFF);
    generator = GEN_RANDOM;
    random_words_low = 4;
    random_words_high = 8;
    random_gap = 1;
    random_spread = 150;
    own_percent = 40;
    foreign_percent = 0;
    jam_pairs = 6;
    jam_mask = 8'b1011_0111;
    slot_one_fallbacks = 0;
    slot_three_fallbacks = 0;
    first_shot = shots_seen;
    enable_block();
    for (int shot = 0; shot < 9; shot++) begin
      if (shot > 0) wait_shots(1);
      check_no_slot(seen);
      last = shots_seen - 1;
      if (seen && shot_no_slot_log[last] && shot_entry_log[last] == 1 && shot_index_log[last] == 5) slot_one_fallbacks++;
      if (seen && shot_no_slot_log[last] && shot_entry_log[last] == 2 && shot_index_log[last] == 7) slot_three_fallbacks++;
    end
    note($sformatf("%0d shots fell back to slot 1 of entry 1 and %0d to slot 3 of entry 2", slot_one_fallbacks,
                   slot_three_fallbacks));
    if (slot_one_fallbacks < 2 || slot_three_fallbacks < 2)
      fail($sformatf("%0d and %0d shots fell back to the first enabled slot of entries 1 and 2, so the run does not test the fallback",
                     slot_one_fallbacks, slot_three_fallbacks));
    stop_and_drain();
    final_checks(first_shot, shots_seen - first_shot);

    // Slot 0 names spacing 3, which is below THRESHOLD, and no slot is enabled.
    note("entry with no enabled slot");
    program_block(200, 1, 20);
    write_schedule(0, 32'h0621_7543);
    generator = GEN_RANDOM;
    jam_mask = 8'b1001_0000;
    slot_zero_fallbacks = 0;
    first_shot = shots_seen;
    enable_block();
    for (int shot = 0; shot < 5; shot++) begin
      if (shot > 0) wait_shots(1);
      check_no_slot(seen);
      last = shots_seen - 1;
      if (seen && shot_no_slot_log[last] && shot_index_log[last] == 3) slot_zero_fallbacks++;
    end
    if (slot_zero_fallbacks < 4)
      fail($sformatf("%0d shots of an entry with no enabled slot fired slot 0 and set no_slot, so the run does not test it",
                     slot_zero_fallbacks));
    stop_and_drain();
    final_checks(first_shot, shots_seen - first_shot);

    // Spacings 2 and 4 are jammed while 6 fires. Entry 0 is then rewritten twice while the block runs,
    // first to spacing 2 in slot 0 and 6 in slot 1, then to spacings 2 and 4 in slots 1 and 2 alone. A shot
    // may still use the entry as it was before a rewrite, so each rewrite is timed where both give the same
    // spacing. Spacing 2 skips its jam in one shot, so that it qualifies in the first shot that may see the
    // second rewrite.
    note("fired spacing keeps its held total");
    program_block(200, 1, 20);
    write_schedule(0, slots(6));
    generator = GEN_RANDOM;
    jam_mask = 8'b0001_0100;
    first_shot = shots_seen;
    enable_block();
    wait_shots(1);
    mark = shots_seen;
    write_schedule(0, slots(2, 6));
    wait_shots(1);
    jam_mask = 8'b0001_0000;
    wait_shots(1);
    jam_mask = 8'b0001_0100;
    wait_shots(1);
    if (shots_seen != mark + 3) fail("a rewrite of entry 0 came late, so the run does not test the held total kept");
    mark = shots_seen;
    write_schedule(0, slots(-1, 2, 4));
    if (shots_seen != mark) fail("a rewrite of entry 0 came late, so the run does not test the held total kept");

    // Spacing 2 now fires at every shot and keeps its total. Its own jam stops, spacing 4's stays, and
    // no_slot is set again after every clear. Once spacing 4's jam stops, 4 fires and no_slot stays clear.
    kept_total_shots = 0;
    released_shots = 0;
    for (int shot = 0; shot < 10; shot++) begin
      wait_shots(1);
      if (shot == 1) jam_mask = 8'b0001_0000;
      if (shot == 4) jam_mask = 8'b0000_0000;
      check_no_slot(seen);
      last = shots_seen - 1;
      if (shot >= 2 && shot <= 6 && seen && shot_no_slot_log[last] && shot_index_log[last] == 2) kept_total_shots++;
      if (shot >= 7 && !seen && !shot_no_slot_log[last] && shot_index_log[last] == 4) released_shots++;
    end
    sequence_text = "";
    for (int i = first_shot; i < shots_seen; i++) begin
      sequence_text = {sequence_text, $sformatf(" %0d", shot_index_log[i])};
      if (shot_no_slot_log[i]) sequence_text = {sequence_text, "*"};
    end
    note($sformatf("laser_index sequence, no_slot marked:%s", sequence_text));
    if (kept_total_shots < 4 || released_shots < 1)
      fail($sformatf("no_slot set again in %0d shots of a kept held total and clear in %0d shots after it, so the run does not test it",
                     kept_total_shots, released_shots));
    stop_and_drain();
    final_checks(first_shot, shots_seen - first_shot);
  endtask

  initial begin
    error_count = 0;
    finished = 0;
    axi_clock_seen = 0;
    monitor_on = 0;
    cycle = 0;
    axi_count = 0;
    cycle_limit = 60000;
    next_request_id = 0;
    write_state = 0;
    read_state = 0;
    axi_master_dropped = 0;
    awvalid_q = 0;
    wvalid_q = 0;
    arvalid_q = 0;
    bready_q = 0;
    rready_q = 0;
    axi_awaddr = 0;
    axi_wdata = 0;
    axi_araddr = 0;
    photon_valid_q = 0;
    photon_data_q = 0;
    lane_valid = 0;
    event_ready_q = 1;
    event_mode = READY_HIGH;
    event_percent = 50;
    b_mode = READY_HIGH;
    r_mode = READY_HIGH;
    b_percent = 50;
    r_percent = 50;
    ready_low_cycle = 0;
    events_taken = 0;
    accepted_photons = 0;
    latency_max = 0;
    latency_on = 0;
    latency_exact = 0;
    latency_samples = '{default: 0};
    last_event_held = 0;
    last_b_stalled = 0;
    last_r_stalled = 0;
    write_owed = 0;
    count_edges_max = 0;
    shots_seen = 0;
    last_shot_cycle = 0;
    laser_index_held = 0;
    laser_spacing_held = 0;
    generator = GEN_NONE;
    auto_token = 1;
    random_words_low = 8;
    random_words_high = 16;
    random_gap = 3;
    random_spread = 60;
    own_percent = 50;
    foreign_percent = 30;
    jam_mask = 0;
    jam_random = 0;
    jam_pairs = 0;
    skip_token_lane = -1;
    skip_token_shot = -1;
    double_token_lane = -1;
    double_token_shot = -1;
    far_gap = 1000;
    last_lane_busy = 0;
    lane_idle_run = 0;
    idle_seen_since_reset = 0;
    first_shot_after_reset = 1;
    core_view_clear = 0;
    core_rise_axi_edges = 4;
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].delete();
      lane_own[lane] = 0;
      lane_word[lane] = 0;
    end
    scan_enable = 0;
    test_mode = 0;
    scan_in = 0;
    model = new();
    strict_control = 0;
    late_starts = 0;
    model.grace = 12;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    // both resets from power-up, at the minimum length
    core_reset_assert();
    axi_reset_assert();
    repeat (8) @(negedge clk);
    core_reset_release();
    axi_reset_release();
    wait_cycles(10);

    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "ready": test_ready();
      "resets": test_resets();
      "gates": test_gates();
      "backpressure": test_backpressure();
      "bypass": test_bypass();
      "tokens": test_tokens();
      "reprogram": test_reprogram();
      "registers": test_registers();
      "hop": test_hop();
      "stops": test_stops();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (model.pending_events() > 0) fail($sformatf("%0d expected events never arrived", model.pending_events()));
    while (model.errors.size() > 0) fail(model.errors.pop_front());
    note(model.summary());
    $display("FIGURE cycles %0d", cycle);
    finished = 1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
