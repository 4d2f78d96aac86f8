// Hop sequencer: shot timer, schedule table, slot choice, laser port and spacing pushes.
module lpd_top_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pair_rst_n,          // clears the toggle toward the register file
  input  logic         test_mode,
  input  logic         resetting,

  input  logic         running,
  input  logic         start,
  input  logic [119:0] spacing,
  input  logic [7:0]   threshold,
  input  logic [15:0]  period_last,         // cycles from shot to shot, less one
  input  logic [8:0]   schedule_length,

  input  logic         apply_valid,
  input  logic [7:0]   apply_below,
  output logic         shots_closed,        // every fired shot applied

  input  logic         schedule_request,
  input  logic         schedule_write,
  input  logic [7:0]   schedule_address,
  input  logic [31:0]  schedule_data,
  output logic [31:0]  schedule_read_data,

  output logic         laser_shot,
  output logic [2:0]   laser_index,
  output logic [14:0]  laser_spacing,

  output logic         push_valid,
  output logic [2:0]   push_index,
  output logic [7:0]   push_shot,

  output logic [7:0]   next_shot,
  output logic         no_slot,
  output logic         held_toggle
);

  logic        unit_clk;
  logic        unit_enable;
  logic        starting;
  logic [15:0] timer;
  logic        due;
  logic [7:0]  pointer;
  logic        read_pending;
  logic        read_grant;
  logic        read_stage1;
  logic        read_stage2;
  logic        sram_enable;
  logic        sram_accessed;
  logic [7:0]  sram_address;
  logic [31:0] entry;
  logic        entry_valid;
  logic [7:0][14:0] spacing_table;
  logic [7:0]  below;                 // held total below the threshold, a bit a spacing
  logic [1:0]  open_count;
  logic [2:0]  open_first;
  logic [2:0]  open_second;
  logic        allowed;
  logic        fire;
  logic        held_counted;
  logic        held_now;
  logic [7:0]  qualified;
  logic        slot_found;
  logic [2:0]  fallback;              // first enabled slot's spacing, else slot 0's
  logic [2:0]  chosen;
  logic [2:0]  applied_index;
  logic [8:0]  pointer_next;

  // UNIT CLOCK GATE
  // The clock also runs while the unit is held in reset, so a reset present from power-up takes effect.
  assign unit_enable = resetting | running | start | starting | (open_count != 2'd0)
                     | read_pending | read_stage1 | read_stage2 | schedule_request | sram_accessed
                     | push_valid | no_slot;

  lpd_clock_gate u_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // SCHEDULE TABLE
  // A window access goes first, and the sequencer's read waits for the next cycle.
  assign read_grant = read_pending & ~schedule_request;
  assign sram_enable = schedule_request | read_grant;
  assign sram_address = schedule_request ? schedule_address : pointer;

  lpd_sram_1p_256x32 u_schedule (
    .clk        (unit_clk),
    .enable     (sram_enable),
    .write      (schedule_request & schedule_write),
    .address    (sram_address),
    .write_data (schedule_data),
    .read_data  (schedule_read_data)
  );

  // SLOT CHOICE
  // The first enabled slot whose spacing is below the threshold wins, else the first enabled slot,
  // and slot 0 only in an entry with no enabled slot.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      qualified[j] = entry[4*j+3] & below[entry[4*j +: 3]];
    end
    slot_found = |qualified;
    fallback = entry[2:0];
    for (int j = 7; j >= 0; j--) begin
      if (entry[4*j+3]) begin
        fallback = entry[4*j +: 3];
      end
    end
    chosen = fallback;
    for (int j = 7; j >= 0; j--) begin
      if (qualified[j]) begin
        chosen = entry[4*j +: 3];
      end
    end
  end

  // FIRE RULE
  // Shot n waits until shot n-2 is applied, so at most two shots are open.
  assign due = timer == 16'd0;
  assign allowed = open_count < 2'd2;
  assign fire = running & due & allowed & entry_valid;
  assign held_now = running & due & ~allowed & ~held_counted;
  assign pointer_next = {1'b0, pointer} + 9'd1;
  assign applied_index = open_first;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      starting <= 1'b0;
      timer <= 16'd0;
      pointer <= 8'd0;
      read_pending <= 1'b0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      sram_accessed <= 1'b0;
      entry_valid <= 1'b0;
      below <= 8'd0;
      held_counted <= 1'b0;
      push_valid <= 1'b0;
      no_slot <= 1'b0;
      next_shot <= 8'd0;
    end else begin
      starting <= start;
      sram_accessed <= sram_enable;
      read_stage1 <= read_grant;
      read_stage2 <= read_stage1;
      push_valid <= fire;
      no_slot <= fire & ~slot_found;

      if (start) begin
        timer <= 16'd0;
      end else if (fire) begin
        timer <= period_last;
      end else if (!due) begin
        timer <= timer - 16'd1;
      end

      if (start) begin
        pointer <= 8'd0;
      end else if (fire) begin
        pointer <= (pointer_next == schedule_length) ? 8'd0 : pointer_next[7:0];
      end

      // The next entry is read in the cycle after a shot fires.
      if (start | laser_shot) begin
        read_pending <= 1'b1;
      end else if (read_grant) begin
        read_pending <= 1'b0;
      end

      if (start | fire) begin
        entry_valid <= 1'b0;
      end else if (read_stage2) begin
        entry_valid <= 1'b1;
      end

      // The threshold copy is fixed while shots are open, so only each held total's
      // comparison is kept. Totals start at zero, which is below any threshold but zero.
      if (starting) begin
        below <= {8{threshold != 8'd0}};
      end else if (apply_valid) begin
        for (int k = 0; k < 8; k++) begin
          if (applied_index != 3'(k)) begin
            below[k] <= apply_below[k];
          end
        end
      end

      if (start | fire) begin
        held_counted <= 1'b0;
      end else if (held_now) begin
        held_counted <= 1'b1;
      end

      if (fire) begin
        next_shot <= next_shot + 8'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (read_stage2) begin
      entry <= schedule_read_data;
    end
    if (fire) begin
      push_index <= chosen;
      push_shot <= next_shot;
    end
  end

  // OPEN SHOTS
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_count <= 2'd0;
      open_first <= 3'd0;
      open_second <= 3'd0;
    end else begin
      if (fire & ~apply_valid) begin
        open_count <= open_count + 2'd1;
      end else if (apply_valid & ~fire & (open_count != 2'd0)) begin
        open_count <= open_count - 2'd1;
      end
      if (apply_valid) begin
        open_first <= (fire & (open_count == 2'd1)) ? chosen : open_second;
        open_second <= chosen;
      end else if (fire & (open_count == 2'd0)) begin
        open_first <= chosen;
      end else if (fire) begin
        open_second <= chosen;
      end
    end
  end

  assign shots_closed = open_count == 2'd0;

  // HELD SHOT TOGGLE
  always_ff @(posedge unit_clk or negedge pair_rst_n) begin
    if (!pair_rst_n) begin
      held_toggle <= 1'b0;
    end else if (held_now) begin
      held_toggle <= ~held_toggle;
    end
  end

  // LASER PORT
  assign spacing_table = spacing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      laser_shot <= 1'b0;
      laser_index <= 3'd0;
      laser_spacing <= 15'd0;
    end else begin
      laser_shot <= fire;
      if (fire) begin
        laser_index <= chosen;
        laser_spacing <= spacing_table[chosen];
      end
    end
  end

  // ASSERTIONS
  // A shot is closed only by the next shot's token or by a close command while stopping, and
  // neither can apply the only open shot in the cycle in which the next one fires.
  no_apply_at_fire: assert property (@(posedge clk) disable iff (!rst_n)
    !(apply_valid & fire & (open_count == 2'd1)))
    else $error("sequencer applied its only open shot as the next one fired");

  // A schedule read held back by a window access at a start is the longest tail, with its grant
  // and two read stages.
  let sequencer_quiet = rst_n & pair_rst_n & ~running & ~start & ~apply_valid & ~schedule_request & shots_closed;

  // The gate opens at the second edge of a reset, since the toggle pair's reset reaches the enable
  // through a register.
  assert property (@(posedge clk) $past(!rst_n | !pair_rst_n) & (!rst_n | !pair_rst_n) |-> unit_enable)
    else $error("sequencer gate closed in reset");

  assert property (@(posedge clk) disable iff (!rst_n | !pair_rst_n)
    running | start | apply_valid | schedule_request | ~shots_closed |-> unit_enable)
    else $error("sequencer gate closed with work to do");

  assert property (@(posedge clk) disable iff (!rst_n | !pair_rst_n)
    sequencer_quiet & $past(sequencer_quiet) & $past(sequencer_quiet, 2) & $past(sequencer_quiet, 3) |-> !unit_enable)
    else $error("sequencer gate open 3 cycles after the sequencer went idle");

endmodule
