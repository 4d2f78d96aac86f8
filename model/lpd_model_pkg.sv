package lpd_model_pkg;

  localparam int LANES = 4;
  localparam int PIXELS = 256;
  localparam int SPACINGS = 8;
  localparam int SPACING_QUEUE = 2;
  localparam int CANDIDATES = 6;          // CANDIDATE_DEPTH, as the plan sets it
  localparam int SETTLE = 200;            // cycles with event_ready high after which a word is surely done
  localparam int CONTROL_LATENCY = 4;     // edges from a CONTROL write taken to the core acting on it
  localparam int CONTROL_SEEN = CONTROL_LATENCY + 1;  // to the edge that samples the last shot on laser_shot
  localparam int START_LIMIT = 10;        // cycles from an enable write taken, when drained, to the first shot
  localparam int LATENCY_LIMIT = 12;      // photon taken to event taken, without contention
  localparam bit [15:0] FLAGS_USED = 16'hF0F1;

  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;

  // REGISTER MAP
  localparam bit [15:0] ID_ADDR = 16'h0000;
  localparam bit [15:0] CONTROL_ADDR = 16'h0004;
  localparam bit [15:0] STATUS_ADDR = 16'h0008;
  localparam bit [15:0] FLAGS_ADDR = 16'h000C;
  localparam bit [15:0] HELD_ADDR = 16'h0010;
  localparam bit [15:0] PERIOD_ADDR = 16'h0014;
  localparam bit [15:0] LENGTH_ADDR = 16'h0018;
  localparam bit [15:0] THRESHOLD_ADDR = 16'h001C;
  localparam bit [15:0] TOLERANCE_ADDR = 16'h0020;
  localparam bit [15:0] SPACING_ADDR = 16'h0040;
  localparam bit [15:0] SCHEDULE_BASE = 16'h1000;
  localparam bit [15:0] LOG_BASE = 16'h2000;
  localparam bit [15:0] COUNT_BASE = 16'h4000;
  localparam bit [31:0] ID_VALUE = 32'h4C50_4403;

  typedef enum int {REGION_NONE, REGION_REGISTER, REGION_SCHEDULE, REGION_LOG, REGION_COUNT} region_e;
  typedef enum int {STOPPING, DRAINED, RUNNING} run_e;

  function automatic region_e region_of(bit [15:0] address);
    bit [15:0] a = {address[15:2], 2'b00};
    if (a <= TOLERANCE_ADDR) return REGION_REGISTER;
    if (a >= SPACING_ADDR && a < SPACING_ADDR + 16'h20) return REGION_REGISTER;
    if (a >= SCHEDULE_BASE && a < SCHEDULE_BASE + 16'h400) return REGION_SCHEDULE;
    if (a >= LOG_BASE && a < LOG_BASE + 16'h800) return REGION_LOG;
    if (a >= COUNT_BASE && a < COUNT_BASE + 16'h1000) return REGION_COUNT;
    return REGION_NONE;
  endfunction

  function automatic bit [31:0] count_add(bit [31:0] word, bit [7:0] mask);
    bit [31:0] result = word;
    for (int k = 0; k < SPACINGS; k++) begin
      if (mask[k] && result[4*k +: 4] != 4'hF) result[4*k +: 4] = result[4*k +: 4] + 4'd1;
    end
    return result;
  endfunction

  function automatic bit [7:0] add_saturate(bit [7:0] a, bit [7:0] b);
    bit [8:0] sum = {1'b0, a} + {1'b0, b};
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  function automatic bit [63:0] event_word(bit [14:0] time_bin, bit [14:0] first, bit [7:0] pixel,
                                           bit [2:0] index, bit [7:0] shot, bit [1:0] partition);
    return {13'd0, partition, shot, index, pixel, first, time_bin};
  endfunction

  // VALUE SETS
  // A location whose content depends on an order the specification leaves free holds every allowed value.
  class value_set;
    bit known;
    bit [63:0] items[$];

    function new(bit is_known = 0, bit [63:0] value = 0);
      known = is_known;
      if (is_known) items.push_back(value);
    endfunction

    function bit has(bit [63:0] value);
      if (!known) return 1;
      foreach (items[i]) if (items[i] == value) return 1;
      return 0;
    endfunction

    function void add(bit [63:0] value);
      if (!known) return;
      foreach (items[i]) if (items[i] == value) return;
      items.push_back(value);
    endfunction

    function void join_set(value_set other);
      if (other == null || !other.known) begin
        known = 0;
        items.delete();
        return;
      end
      foreach (other.items[i]) add(other.items[i]);
    endfunction

    function value_set copy();
      value_set result = new();
      result.known = known;
      result.items = items;
      return result;
    endfunction

    function void set_single(bit [63:0] value);
      known = 1;
      items.delete();
      items.push_back(value);
    endfunction

    function bit single();
      return known && items.size() == 1;
    endfunction

    function void count_step(bit [7:0] mask);
      bit [63:0] stepped[$];
      if (!known) return;
      foreach (items[i]) begin
        bit [63:0] next = {32'd0, count_add(items[i][31:0], mask)};
        bit seen = 0;
        foreach (stepped[j]) if (stepped[j] == next) seen = 1;
        if (!seen) stepped.push_back(next);
      end
      items = stepped;
    endfunction

    function string image();
      string text;
      if (!known) return "unknown";
      text = "{";
      foreach (items[i]) begin
        if (i > 0) text = {text, " "};
        text = {text, $sformatf("%0h", items[i])};
      end
      return {text, "}"};
    endfunction
  endclass

  // COUNT HISTORY
  class count_step_record;
    int id;
    int cycle;
    int pixel;
    bit [7:0] mask;
    value_set prior;
  endclass

  class expected_event;
    bit [63:0] word;
    int id;
    int cycle;
  endclass

  class window_access;
    region_e region;
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    int partition;
    int pixel;
    int entry;
    bit high;
    int first_open_id;
    int taken_cycle;
    bit in_reset;
    bit cut;
  endclass

  // REFERENCE MODEL
  class lpd_model;

    string errors[$];
    int grace = CONTROL_SEEN;               // tolerance for a shot, or its count, around a reset

    // what was compared
    int checked_events;
    int checked_shots;
    int checked_counts;
    int loose_counts;
    int checked_logs;
    int checked_schedule;
    int skipped_slots;
    int totals_peak;
    int fallbacks;
    int slot_taken[9];                      // shots by chosen slot, 8 for the fallback

    // register file
    bit enable;
    bit [15:0] period;
    bit [8:0] length;
    bit [7:0] threshold;
    bit [14:0] tolerance;
    bit [14:0] spacing[SPACINGS];
    bit [15:0] flags;
    bit [15:0] flags_open;                  // bits that a core reset left either way
    int drop_cycle[LANES];                  // token that set token_dropped, while it may still be queued
    int settled_cycle;                      // every word taken up to here has left the pipeline
    int held_low;
    int held_high;
    value_set log_hold;

    // core-domain copy
    bit [15:0] copy_period;
    bit [8:0] copy_length;
    bit [7:0] copy_threshold;
    bit [14:0] copy_tolerance;
    bit [14:0] copy_spacing[SPACINGS];

    // sequencer
    run_e run_state;
    bit core_in_reset;
    int stop_cycle;
    bit stop_written;                       // stopped by a CONTROL write, which the core sees at a known cycle
    bit due_counted;
    int due_cycle;
    int drain_cycle;
    int shot_count;                        // shots since the core reset, shot number is this modulo 256
    int start_shot;
    int last_fire_cycle;
    bit fired_since_start;
    int pointer;
    bit [7:0] held[SPACINGS];
    bit [7:0] held_after[256][SPACINGS];
    int last_applied;
    bit [2:0] shot_index[256];
    int handed[256];
    bit [7:0] shot_sums[256][SPACINGS];

    // partitions
    int queue_shot[LANES][$];
    bit [2:0] queue_index[LANES][$];
    bit current_valid[LANES];
    int current_shot[LANES];
    bit [2:0] current_index[LANES];
    bit dropping[LANES];
    bit [7:0] totals[LANES][SPACINGS];
    int epoch[LANES];
    int stamp_epoch[LANES][PIXELS];
    bit [14:0] stamps[LANES][PIXELS][$];
    int word_id[LANES];
    expected_event events[LANES][$];

    // memories behind the windows
    value_set counts[LANES][PIXELS];
    value_set schedule[256];
    value_set log_entry[256];
    value_set log_prior[256];
    int log_cycle[256];

    // count order bookkeeping
    count_step_record history[LANES][$];
    int confirmed_id[LANES];
    int pinned_id[LANES];

    function new();
      for (int p = 0; p < LANES; p++) begin
        for (int x = 0; x < PIXELS; x++) counts[p][x] = new();
        word_id[p] = 0;
        epoch[p] = 1;
        for (int x = 0; x < PIXELS; x++) stamp_epoch[p][x] = 0;
      end
      for (int e = 0; e < 256; e++) begin
        schedule[e] = new();
        log_entry[e] = new();
        log_prior[e] = new();
        log_cycle[e] = -1000000;
      end
      log_hold = new(1, 0);
      axi_reset(0);
      core_reset(0);
      core_release();
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // WINDOWS OF THE COPY
    function bit [14:0] window_low(int k);
      return (copy_spacing[k] > {1'b0, copy_tolerance}) ? copy_spacing[k] - copy_tolerance : 15'd0;
    endfunction

    function bit [14:0] window_high(int k);
      int high = int'(copy_spacing[k]) + int'(copy_tolerance);
      return (high > 32767) ? 15'd32767 : 15'(high);
    endfunction

    // A SHOT_PERIOD below 8 acts as 8, for shots and for the idle wait.
    function int shot_period();
      return (copy_period < 16'd8) ? 8 : int'(copy_period);
    endfunction

    function void load_copy();
      copy_period = period;
      copy_length = length;
      copy_threshold = threshold;
      copy_tolerance = tolerance;
      copy_spacing = spacing;
    endfunction

    // RESETS
    function void axi_reset(int cycle);
      enable = 0;
      period = 16'd256;
      length = 9'd1;
      threshold = 8'd255;
      tolerance = 0;
      foreach (spacing[k]) spacing[k] = 0;
      flags = 0;
      flags_open = 0;
      held_low = 0;
      held_high = 0;
      log_hold = new(1, 0);
      if (run_state == RUNNING) begin
        run_state = STOPPING;
        stop_cycle = cycle;
      end
      stop_written = 0;
      if (run_state == DRAINED) load_copy();
    endfunction

    // Words whose counts were not yet confirmed may or may not have been counted before the reset.
    function void core_reset(int cycle);
      note_stop(cycle);
      for (int p = 0; p < LANES; p++) begin
        if (flags[4 + p] && drop_cycle[p] > settled_cycle) flags_open[4 + p] = 1;
        foreach (history[p][i]) begin
          count_step_record step = history[p][i];
          if (step.id > confirmed_id[p]) counts[p][step.pixel].join_set(step.prior);
        end
        history[p].delete();
        confirmed_id[p] = word_id[p];
        pinned_id[p] = 0;
        queue_shot[p].delete();
        queue_index[p].delete();
        current_valid[p] = 0;
        dropping[p] = 0;
        foreach (totals[p][k]) totals[p][k] = 0;
        epoch[p]++;
        events[p].delete();
      end
      for (int e = 0; e < 256; e++) begin
        if (cycle - log_cycle[e] < SETTLE) log_entry[e].join_set(log_prior[e]);
      end
      core_in_reset = 1;
      run_state = STOPPING;
      stop_cycle = cycle;
      stop_written = 0;
      shot_count = 0;
      start_shot = 0;
      fired_since_start = 0;
      last_applied = -1;
      pointer = 0;
      foreach (held[k]) held[k] = 0;
      foreach (handed[n]) handed[n] = 0;
    endfunction

    function void core_release();
      core_in_reset = 0;
      load_copy();
    endfunction

    // After a disable write the core goes on firing and holding shots until it sees the write.
    function bit core_running(int cycle);
      if (run_state == RUNNING) return 1;
      return run_state == STOPPING && stop_written && cycle <= stop_cycle + CONTROL_SEEN;
    endfunction

    // A shot not fired when it came due was held, and counts once.
    function void tick(int cycle);
      if (!core_running(cycle) || !fired_since_start || due_counted) return;
      if (cycle >= last_fire_cycle + shot_period() && cycle != last_fire_cycle) begin
        due_counted = 1;
        due_cycle = cycle;
        held_low++;
        held_high++;
      end
    endfunction

    // A shot coming due while the core learns of a reset may or may not be counted.
    function void note_stop(int cycle);
      int last = cycle + grace;
      if (!core_running(cycle) || !fired_since_start || due_counted) return;
      if (run_state == STOPPING && stop_cycle + CONTROL_SEEN < last) last = stop_cycle + CONTROL_SEEN;
      if (last_fire_cycle + shot_period() <= last) held_high++;
    endfunction

    // REGISTER FILE
    function void register_write(bit [15:0] address, bit [31:0] data, int cycle, output bit [1:0] response);
      bit [15:0] a = {address[15:2], 2'b00};
      response = OKAY;
      if (a == ID_ADDR || a == STATUS_ADDR) begin
        response = SLVERR;
      end else if (a == CONTROL_ADDR) begin
        if (enable && !data[0] && run_state == RUNNING) begin
          run_state = STOPPING;
          stop_cycle = cycle;
          stop_written = 1;
        end
        enable = data[0];
      end else if (a == FLAGS_ADDR) begin
        flags = flags & ~(data[15:0] & FLAGS_USED);
        flags_open = flags_open & ~(data[15:0] & FLAGS_USED);
      end else if (a == HELD_ADDR) begin
        held_low = data[15:0];
        held_high = data[15:0];
      end else if (a == PERIOD_ADDR) begin
        period = data[15:0];
      end else if (a == LENGTH_ADDR) begin
        if (data[8:0] == 0 || data[8:0] > 256) response = SLVERR;
        else length = data[8:0];
      end else if (a == THRESHOLD_ADDR) begin
        threshold = data[7:0];
      end else if (a == TOLERANCE_ADDR) begin
        if (enable) response = SLVERR;
        else tolerance = data[14:0];
      end else if (a >= SPACING_ADDR && a < SPACING_ADDR + 16'h20) begin
        if (enable) response = SLVERR;
        else spacing[(a - SPACING_ADDR) >> 2] = data[14:0];
      end else begin
        response = SLVERR;
      end
      if (run_state == DRAINED && !core_in_reset) load_copy();
    endfunction

    // Dynamic registers (STATUS, FLAGS, HELD_SHOTS) are checked by the bench at quiet points.
    function void register_read(bit [15:0] address, output bit [1:0] response, output bit [31:0] data,
                                output bit dynamic);
      bit [15:0] a = {address[15:2], 2'b00};
      response = OKAY;
      data = 0;
      dynamic = 0;
      case (a)
        ID_ADDR: data = ID_VALUE;
        CONTROL_ADDR: data = {31'd0, enable};
        STATUS_ADDR: dynamic = 1;
        FLAGS_ADDR: begin
          data = {16'd0, flags};
          dynamic = 1;
        end
        HELD_ADDR: dynamic = 1;
        PERIOD_ADDR: data = {16'd0, period};
        LENGTH_ADDR: data = {23'd0, length};
        THRESHOLD_ADDR: data = {24'd0, threshold};
        TOLERANCE_ADDR: data = {17'd0, tolerance};
        default: begin
          if (a >= SPACING_ADDR && a < SPACING_ADDR + 16'h20) data = {17'd0, spacing[(a - SPACING_ADDR) >> 2]};
          else response = SLVERR;
        end
      endcase
    endfunction

    function bit [31:0] status_word();
      return {16'd0, 8'(shot_count), 5'd0, core_in_reset, run_state == DRAINED && !core_in_reset,
              run_state == RUNNING && !core_in_reset};
    endfunction

    // HELD_SHOTS may lag a shot that came due in the last few cycles.
    function bit held_matches(bit [15:0] value, int cycle);
      int low = (held_low > 65535) ? 65535 : held_low;
      int high = (held_high > 65535) ? 65535 : held_high;
      if (due_counted && cycle - due_cycle < 12 && low > 0) low--;
      return value >= low && value <= high;
    endfunction

    // MEMORY WINDOWS
    function window_access window_begin(bit [15:0] address, bit write, bit [31:0] data, int cycle);
      window_access access = new();
      bit [15:0] a = {address[15:2], 2'b00};
      access.region = region_of(a);
      access.write = write;
      access.address = a;
      access.data = data;
      access.taken_cycle = cycle;
      access.in_reset = core_in_reset;
      access.cut = 0;
      access.partition = (a - COUNT_BASE) >> 10;
      access.pixel = ((a - COUNT_BASE) >> 2) & 8'hFF;
      access.entry = (access.region == REGION_LOG) ? ((a - LOG_BASE) >> 3) & 8'hFF : ((a - SCHEDULE_BASE) >> 2) & 8'hFF;
      access.high = a[2];
      if (access.region == REGION_COUNT) begin
        access.first_open_id = confirmed_id[access.partition] + 1;
        if (pinned_id[access.partition] == 0 || access.first_open_id < pinned_id[access.partition])
          pinned_id[access.partition] = access.first_open_id;
      end
      return access;
    endfunction

    function bit window_needs_core(window_access access);
      if (access.region == REGION_LOG) return !access.write && !access.high;
      return 1;
    endfunction

    function void unpin(int p);
      pinned_id[p] = 0;
      prune(p);
    endfunction

    // Count states of one pixel at each point where the access could fall among the open words.
    function void count_splits(int p, int x, int first_id, output value_set states[$], output bit [7:0] masks[$]);
      states.delete();
      masks.delete();
      foreach (history[p][i]) begin
        if (history[p][i].id >= first_id && history[p][i].pixel == x) begin
          states.push_back(history[p][i].prior);
          masks.push_back(history[p][i].mask);
        end
      end
      states.push_back(counts[p][x]);
    endfunction

    function void window_end(window_access access, bit [1:0] response, bit [31:0] data, int cycle);
      string where = $sformatf("window %04h %s", access.address, access.write ? "write" : "read");
      bit maybe_done;

      if (access.region == REGION_LOG && access.write) begin
        if (response != SLVERR) error($sformatf("%s: collision log write answered %0d, expected SLVERR", where, response));
        return;
      end
      // The holding register answers a high log word without the core.
      if (access.region == REGION_LOG && access.high) begin
        if (response != OKAY) error($sformatf("%s: high log word answered %0d, expected OKAY", where, response));
        else if (!log_hold.has({32'd0, data}))
          error($sformatf("%s: high log word %08h, expected holding register %s", where, data, log_hold.image()));
        return;
      end
      if (access.in_reset) begin
        if (response != SLVERR) error($sformatf("%s: taken while the core is in reset, answered %0d, expected SLVERR", where, response));
        if (!access.write && data != 0) error($sformatf("%s: SLVERR read returned %08h, expected 0", where, data));
        if (access.region == REGION_COUNT) unpin(access.partition);
        return;
      end
      if (response != OKAY && !(response == SLVERR && access.cut)) begin
        error($sformatf("%s: answered %0d, expected OKAY", where, response));
      end
      if (response == SLVERR) begin
        if (!access.write && data != 0) error($sformatf("%s: SLVERR read returned %08h, expected 0", where, data));
        maybe_done = 1;
      end else begin
        maybe_done = 0;
      end

      case (access.region)
        REGION_SCHEDULE: begin
          if (access.write) begin
            if (maybe_done) schedule[access.entry].add({32'd0, access.data});
            else schedule[access.entry].set_single({32'd0, access.data});
          end else if (!maybe_done) begin
            if (schedule[access.entry].single()) checked_schedule++;
            if (!schedule[access.entry].has({32'd0, data}))
              error($sformatf("%s: schedule entry %0d read %08h, expected %s", where, access.entry, data,
                              schedule[access.entry].image()));
            else if (schedule[access.entry].known) schedule[access.entry].set_single({32'd0, data});
          end
        end
        REGION_LOG: begin
          if (maybe_done) begin
            log_hold = new();
          end else begin
            value_set allowed = log_entry[access.entry].copy();
            value_set hold = new(1, 0);
            if (cycle - log_cycle[access.entry] < SETTLE || access.taken_cycle - log_cycle[access.entry] < SETTLE)
              allowed.join_set(log_prior[access.entry]);
            if (!allowed.known) begin
              hold = new();
            end else begin
              bit found = 0;
              hold.items.delete();
              foreach (allowed.items[i]) begin
                if (allowed.items[i][31:0] == data) begin
                  found = 1;
                  hold.add({32'd0, allowed.items[i][63:32]});
                end
              end
              if (!found) error($sformatf("%s: log entry %0d low word %08h, expected %s", where, access.entry, data,
                                          allowed.image()));
              if (allowed.single()) checked_logs++;
              if (!found) hold = new();
            end
            log_hold = hold;
          end
        end
        REGION_COUNT: begin
          value_set states[$];
          bit [7:0] masks[$];
          int p = access.partition;
          int x = access.pixel;
          count_splits(p, x, access.first_open_id, states, masks);
          if (!access.write && !maybe_done) begin
            if (states.size() == 1 && states[0].single()) checked_counts++;
            else loose_counts++;
          end
          if (access.write) begin
            // The write lands between two open words, or not at all when the access was cut off.
            value_set result = new(1, 0);
            value_set landed = new(1, {32'd0, access.data});
            result.items.delete();
            for (int split = 0; split < states.size(); split++) begin
              bit [31:0] value = access.data;
              for (int later = split; later < masks.size(); later++) value = count_add(value, masks[later]);
              result.add({32'd0, value});
            end
            if (maybe_done) result.join_set(counts[p][x]);
            counts[p][x] = result;
            // An open word that the write may overtake starts from the written value, so a later
            // access can split there.
            foreach (history[p][i]) begin
              if (history[p][i].id >= access.first_open_id && history[p][i].pixel == x) begin
                history[p][i].prior.join_set(landed);
                landed.count_step(history[p][i].mask);
                landed.add({32'd0, access.data});
              end
            end
          end else if (!maybe_done) begin
            bit found = 0;
            value_set result = new(1, 0);
            result.items.delete();
            foreach (states[split]) begin
              if (states[split].has({32'd0, data})) begin
                bit [31:0] value = data;
                found = 1;
                for (int later = split; later < masks.size(); later++) value = count_add(value, masks[later]);
                result.add({32'd0, value});
              end
            end
            if (!found) begin
              value_set all = new(1, 0);
              all.items.delete();
              foreach (states[split]) all.join_set(states[split]);
              error($sformatf("%s: counts of partition %0d pixel %0d read %08h, expected %s", where, p, x, data,
                              all.image()));
            end else if (counts[p][x].known) begin
              counts[p][x] = result;
            end
          end
          unpin(p);
        end
        default: ;
      endcase
    endfunction

    // An access cut off by a register-file reset gets no response and may have been carried out before it.
    function void window_abandon(window_access access);
      if (access.region == REGION_COUNT) begin
        if (access.write) counts[access.partition][access.pixel].add({32'd0, access.data});
        unpin(access.partition);
      end
      if (access.region == REGION_SCHEDULE && access.write) schedule[access.entry].add({32'd0, access.data});
    endfunction

    // SHOT ORDER AND CONFIRMATION
    function void prune(int p);
      while (history[p].size() > 0) begin
        int id = history[p][0].id;
        if (id > confirmed_id[p]) break;
        if (pinned_id[p] != 0 && id >= pinned_id[p]) break;
        void'(history[p].pop_front());
      end
    endfunction

    function void confirm(int p, int id);
      if (id > confirmed_id[p]) confirmed_id[p] = id;
      prune(p);
    endfunction

    // With event_ready high for SETTLE cycles, every word accepted before that has left the pipeline.
    function void settle(int cycle, int ready_low_cycle);
      if (cycle - ready_low_cycle < SETTLE) return;
      settled_cycle = cycle - SETTLE;
      for (int p = 0; p < LANES; p++) begin
        int newest = 0;
        foreach (history[p][i]) if (history[p][i].cycle <= cycle - SETTLE) newest = history[p][i].id;
        if (newest > 0) confirm(p, newest);
      end
    endfunction

    // HOP SEQUENCER
    function void choose(output bit [2:0] index, output bit no_slot, output bit known, output bit skipped);
      bit [7:0] judged[SPACINGS];
      bit [31:0] entry;
      int shots = shot_count - start_shot;
      known = schedule[pointer].single();
      entry = schedule[pointer].items.size() > 0 ? schedule[pointer].items[0][31:0] : 0;
      if (shots >= 2) judged = held_after[(shot_count - 2) & 255];
      else foreach (judged[k]) judged[k] = 0;
      skipped = 0;
      for (int j = 0; j < 8; j++) begin
        bit [3:0] slot = entry[4*j +: 4];
        if (slot[3] && judged[slot[2:0]] >= copy_threshold) skipped = 1;
        if (slot[3] && judged[slot[2:0]] < copy_threshold) begin
          index = slot[2:0];
          no_slot = 0;
          if (known) slot_taken[j]++;
          return;
        end
      end

      // no enabled slot qualified, so the first enabled slot fires, or slot 0 where none is enabled
      index = entry[2:0];
      for (int j = 0; j < 8; j++) begin
        if (entry[4*j+3]) begin
          index = entry[4*j +: 3];
          break;
        end
      end
      no_slot = 1;
      if (known) slot_taken[8]++;
    endfunction

    function void start(int cycle);
      run_state = RUNNING;
      due_counted = 0;
      load_copy();
      pointer = 0;
      foreach (held[k]) held[k] = 0;
      start_shot = shot_count;
      fired_since_start = 0;
    endfunction

    function void fire(bit [2:0] index, bit [14:0] spacing_out, int cycle);
      bit [2:0] expected_index;
      bit no_slot;
      bit known;
      bit skipped;
      bit late = 0;
      int n;

      if (core_in_reset) begin
        error("laser_shot while the core is in reset");
        return;
      end
      if (core_running(cycle)) begin
        // running, or fired before the core saw the disable write
      end else if (run_state == STOPPING && stop_written && fired_since_start && !enable) begin
        late = 1;
        error($sformatf("shot %0d fired late, %0d cycles after the disable write was taken, at most %0d",
                        shot_count & 255, cycle - stop_cycle, CONTROL_SEEN));
      end else if (run_state == STOPPING && cycle - stop_cycle <= grace && fired_since_start && enable == 0) begin
        // fired before the core saw the register-file reset
      end else if (run_state != RUNNING) begin
        if (!enable) error("laser_shot while CONTROL.enable is 0");
        if (run_state == STOPPING) drain(cycle);
        start(cycle);
      end

      if (fired_since_start) begin
        int gap = cycle - last_fire_cycle;
        if (gap < shot_period()) error($sformatf("shot %0d fired %0d cycles after the previous one, SHOT_PERIOD is %0d",
                                                shot_count & 255, gap, copy_period));
        // After a register-file reset note_stop has only allowed for the count of a shot that came due.
        if (gap > shot_period() && !due_counted && !late && core_running(cycle))
          error($sformatf("shot %0d fired late without being held", shot_count & 255));
      end
      due_counted = 0;

      n = shot_count;
      if (n - start_shot >= 2 && last_applied < n - 2)
        error($sformatf("shot %0d fired before shot %0d was closed by every partition", n & 255, (n - 2) & 255));
      choose(expected_index, no_slot, known, skipped);
      if (skipped) skipped_slots++;
      if (no_slot) fallbacks++;
      if (!known) error($sformatf("shot %0d uses schedule entry %0d, which the bench never wrote", n & 255, pointer));
      else if (index != expected_index)
        error($sformatf("shot %0d: laser_index %0d, expected %0d (entry %0d)", n & 255, index, expected_index, pointer));
      if (spacing_out != copy_spacing[index])
        error($sformatf("shot %0d: laser_spacing %0d, expected %0d", n & 255, spacing_out, copy_spacing[index]));
      if (known && no_slot) flags[0] = 1;
      checked_shots++;

      shot_index[n & 255] = index;
      handed[n & 255] = 0;
      foreach (shot_sums[n & 255][k]) shot_sums[n & 255][k] = 0;
      // The two-open-shots rule leaves room for every push.
      for (int p = 0; p < LANES; p++) begin
        if (queue_shot[p].size() >= SPACING_QUEUE)
          error($sformatf("shot %0d pushed onto the full spacing queue of partition %0d", n & 255, p));
        queue_shot[p].push_back(n);
        queue_index[p].push_back(index);
      end
      shot_count++;
      pointer = (pointer + 1 >= copy_length) ? 0 : pointer + 1;
      last_fire_cycle = cycle;
      fired_since_start = 1;
    endfunction

    // SHOT CLOSING
    function void hand_in(int shot, bit [7:0] shot_totals[SPACINGS], int cycle);
      int slot = shot & 255;
      foreach (shot_sums[slot][k]) shot_sums[slot][k] = add_saturate(shot_sums[slot][k], shot_totals[k]);
      handed[slot]++;
      if (handed[slot] == LANES) begin
        bit [63:0] sums;
        for (int k = 0; k < SPACINGS; k++) sums[8*k +: 8] = shot_sums[slot][k];
        log_prior[slot] = log_entry[slot].copy();
        log_entry[slot] = new(1, sums);
        log_cycle[slot] = cycle;
        for (int k = 0; k < SPACINGS; k++) if (k != shot_index[slot]) held[k] = shot_sums[slot][k];
        held_after[slot] = held;
        if (shot != last_applied + 1 && last_applied >= 0)
          error($sformatf("shot %0d applied out of order after shot %0d", shot & 255, last_applied & 255));
        last_applied = shot;
      end
    endfunction

    function void drain(int cycle);
      bit [7:0] zero[SPACINGS];
      drain_cycle = cycle;
      foreach (zero[k]) zero[k] = 0;
      for (int p = 0; p < LANES; p++) begin
        if (current_valid[p]) hand_in(current_shot[p], totals[p], drain_cycle);
        if (queue_shot[p].size() > 0) flags[12 + p] = 1;
        while (queue_shot[p].size() > 0) begin
          hand_in(queue_shot[p].pop_front(), zero, drain_cycle);
          void'(queue_index[p].pop_front());
        end
        current_valid[p] = 0;
        dropping[p] = 0;
      end
      run_state = DRAINED;
      load_copy();
    endfunction

    function void drained_seen(int cycle);
      if (run_state == STOPPING && !core_in_reset) drain(cycle);
    endfunction

    // PHOTON WORDS
    function void word(int p, bit [23:0] data, int cycle);
      word_id[p]++;
      if (data[23]) token(p, cycle);
      else photon(p, data[22:15], data[14:0], cycle);
    endfunction

    function void token(int p, int cycle);
      if (queue_shot[p].size() == 0) begin
        if (!flags[4 + p]) drop_cycle[p] = cycle;
        flags[4 + p] = 1;
        dropping[p] = 1;
        return;
      end
      if (current_valid[p]) hand_in(current_shot[p], totals[p], cycle);
      current_valid[p] = 1;
      current_shot[p] = queue_shot[p].pop_front();
      current_index[p] = queue_index[p].pop_front();
      dropping[p] = 0;
      epoch[p]++;
      foreach (totals[p][k]) totals[p][k] = 0;
    endfunction

    function void photon(int p, bit [7:0] x, bit [14:0] t, int cycle);
      bit [7:0] mask = 0;
      bit [7:0] hits = 0;
      bit matched = 0;
      bit [14:0] first = 0;
      bit [2:0] own = current_index[p];

      if (!current_valid[p] || dropping[p]) return;
      if (stamp_epoch[p][x] != epoch[p]) begin
        stamps[p][x].delete();
        stamp_epoch[p][x] = epoch[p];
      end

      // newest candidate first, so the first own-spacing hit is the newest
      for (int i = stamps[p][x].size() - 1; i >= 0; i--) begin
        bit [14:0] c = stamps[p][x][i];
        if (t >= c) begin
          bit [14:0] d = t - c;
          for (int k = 0; k < SPACINGS; k++) begin
            if (d >= window_low(k) && d <= window_high(k)) begin
              hits[k] = 1;
              if (k == own && !matched) begin
                matched = 1;
                first = c;
              end
            end
          end
        end
      end

      for (int k = 0; k < SPACINGS; k++) begin
        if (hits[k] && k != own) begin
          mask[k] = 1;
          if (totals[p][k] == 8'hFF) totals_peak = 255;
          totals[p][k] = add_saturate(totals[p][k], 8'd1);
        end
      end

      if (mask != 0) begin
        count_step_record step = new();
        step.id = word_id[p];
        step.cycle = cycle;
        step.pixel = x;
        step.mask = mask;
        step.prior = counts[p][x].copy();
        history[p].push_back(step);
        counts[p][x].count_step(mask);
      end

      if (matched) begin
        expected_event expected = new();
        expected.word = event_word(t, first, x, own, 8'(current_shot[p]), 2'(p));
        expected.id = word_id[p];
        expected.cycle = cycle;
        events[p].push_back(expected);
      end

      stamps[p][x].push_back(t);
      if (stamps[p][x].size() > CANDIDATES) void'(stamps[p][x].pop_front());
    endfunction

    // EVENT SCOREBOARD
    function bit take_event(bit [63:0] word, output int accept_cycle);
      int p = word[50:49];
      accept_cycle = -1;
      if (word[63:51] != 0) error($sformatf("event %016h has bits 63 to 51 set", word));
      if (events[p].size() == 0) begin
        error($sformatf("unexpected event %016h from partition %0d", word, p));
        return 0;
      end
      if (events[p][0].word == word) begin
        checked_events++;
        accept_cycle = events[p][0].cycle;
        confirm(p, events[p][0].id);
        void'(events[p].pop_front());
        return 1;
      end
      for (int i = 1; i < events[p].size(); i++) begin
        if (events[p][i].word == word) begin
          error($sformatf("partition %0d: event %016h arrived, %0d expected events before it were lost (first %016h)",
                          p, word, i, events[p][0].word));
          accept_cycle = events[p][i].cycle;
          confirm(p, events[p][i].id);
          for (int j = 0; j <= i; j++) void'(events[p].pop_front());
          return 0;
        end
      end
      error($sformatf("partition %0d: event %016h, expected %016h", p, word, events[p][0].word));
      return 0;
    endfunction

    function int pending_events();
      int total = 0;
      for (int p = 0; p < LANES; p++) total += events[p].size();
      return total;
    endfunction

    function string summary();
      return $sformatf("compared %0d events, %0d shots, %0d exact and %0d order-free count reads, %0d log entries, %0d schedule entries",
                       checked_events, checked_shots, checked_counts, loose_counts, checked_logs, checked_schedule);
    endfunction

    // for the stimulus
    function bit [14:0] own_spacing(int index);
      return copy_spacing[index];
    endfunction

    function bit count_known(int p, int x);
      return counts[p][x].single();
    endfunction
  endclass

endpackage
