// Run, stop and drain state machine with the core-domain copy of the settings.
module lpd_top_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         resetting,

  input  logic         control_enable,       // register file, timed path
  input  logic [119:0] register_spacing,
  input  logic [14:0]  register_tolerance,
  input  logic [7:0]   register_threshold,
  input  logic [15:0]  register_shot_period,
  input  logic [8:0]   register_schedule_length,

  output logic [119:0] spacing,
  output logic [14:0]  tolerance,
  output logic [7:0]   threshold,
  output logic [15:0]  period_last,
  output logic [8:0]   schedule_length,
  output logic         copy_loaded,          // one cycle after each load

  input  logic         lanes_busy,
  input  logic [3:0]   partition_idle,
  input  logic         slot_busy,            // access bridge has a slot out
  input  logic         shots_closed,
  output logic         slot_hold,            // no new access slot
  output logic         running,
  output logic         drained,
  output logic         start,
  output logic         close_valid,

  input  logic         no_slot,
  input  logic [3:0]   token_dropped,
  input  logic [3:0]   queue_flushed,
  output logic [8:0]   flag_set             // each set for two cycles, so an axi_aclk edge sees it
);

  localparam logic [1:0] STOPPING = 2'd0;
  localparam logic [1:0] RUNNING = 2'd1;
  localparam logic [1:0] DRAINED = 2'd2;
  localparam logic [16:0] HOLD_LEAD = 17'd16;

  logic        unit_clk;
  logic        unit_enable;
  logic        enable_seen;
  logic [1:0]  state;
  logic        loaded;
  logic        load;
  logic        partitions_idle;
  logic [15:0] quiet_count;
  logic        close_sent;
  logic [8:0]  flag_pulse;
  logic [8:0]  flag_first;

  assign flag_pulse = {queue_flushed, token_dropped, no_slot};

  // UNIT CLOCK GATE
  // Drained with the block disabled and no flag is the idle state.
  // The clock also runs while the unit is held in reset, so a reset present from power-up takes effect.
  assign unit_enable = resetting | (state != DRAINED) | enable_seen | (|flag_pulse) | (|flag_first) | (|flag_set) | copy_loaded;

  lpd_clock_gate u_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // ENABLE FROM THE REGISTER FILE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
    end else begin
      enable_seen <= control_enable;
    end
  end

  // STATE MACHINE
  assign start = (state == DRAINED) & enable_seen;
  assign running = state == RUNNING;
  assign drained = state == DRAINED;
  assign partitions_idle = &partition_idle;

  // ACCESS SLOT HOLD
  // No access slot may be in a partition when it takes the close, or the close waits for the slot and the
  // drain runs late, and a close still pending when the block restarts would flush the new first shot.
  // Slots are therefore held from HOLD_LEAD cycles before the wait ends, more than a slot takes from its
  // acceptance to its reply, until Stopping ends. Nothing is held while a partition is busy with words,
  // since a slot must complete while event_ready is low.
  assign slot_hold = (state == STOPPING) & loaded
                   & (close_sent | (~lanes_busy & partitions_idle & ({1'b0, quiet_count} + HOLD_LEAD >= {1'b0, period_last})));

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STOPPING;
      quiet_count <= 16'd0;
      close_sent <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      close_valid <= 1'b0;
      case (state)
        RUNNING: begin
          if (!enable_seen) begin
            state <= STOPPING;
          end
        end
        DRAINED: begin
          if (enable_seen) begin
            state <= RUNNING;
          end
        end
        // Only lane activity restarts the idle wait. The close also waits for every partition to be
        // idle, so that words still queued in a partition go ahead of it, and for the last access slot.
        default: begin
          if (!loaded) begin
            quiet_count <= 16'd0;
          end else if (close_sent) begin
            if (shots_closed) begin
              state <= DRAINED;
              close_sent <= 1'b0;
            end
          end else if (lanes_busy) begin
            quiet_count <= 16'd0;
          end else if (quiet_count < period_last) begin
            quiet_count <= quiet_count + 16'd1;
          end else if (partitions_idle & ~slot_busy) begin
            close_valid <= 1'b1;
            close_sent <= 1'b1;
            quiet_count <= 16'd0;
          end
        end
      endcase
    end
  end

  // CORE-DOMAIN COPY
  // Loaded at the first cycle after a core reset and at each start. Loads while drained
  // and disabled would reach no photon, since no partition then has a current shot.
  assign load = ~loaded | start;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      copy_loaded <= 1'b0;
      spacing <= 120'd0;
      tolerance <= 15'd0;
      threshold <= 8'd0;
      period_last <= 16'd0;
      schedule_length <= 9'd0;
    end else begin
      loaded <= 1'b1;
      copy_loaded <= load;
      if (load) begin
        spacing <= register_spacing;
        tolerance <= register_tolerance;
        threshold <= register_threshold;
        schedule_length <= register_schedule_length;
        // Periods below 8 cycles act as 8, the shortest that the schedule read allows.
        if (register_shot_period < 16'd8) begin
          period_last <= 16'd7;
        end else begin
          period_last <= register_shot_period - 16'd1;
        end
      end
    end
  end

  // FLAG STRETCH
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_first <= 9'd0;
      flag_set <= 9'd0;
    end else begin
      flag_first <= flag_pulse;
      flag_set <= flag_pulse | flag_first;
    end
  end

  // ASSERTIONS
  // A flag pulse is held for two cycles after it arrives.
  let control_quiet = rst_n & drained & ~control_enable & ~no_slot & ~(|token_dropped) & ~(|queue_flushed);

  assert property (@(posedge clk) !rst_n |-> unit_enable)
    else $error("control gate closed in reset");

  assert property (@(posedge clk) disable iff (!rst_n)
    no_slot | (|token_dropped) | (|queue_flushed) |-> unit_enable)
    else $error("control gate closed at a flag pulse");

  assert property (@(posedge clk) disable iff (!rst_n) start | ~drained |-> unit_enable)
    else $error("control gate closed while running, stopping or starting");

  assert property (@(posedge clk) disable iff (!rst_n)
    control_quiet & $past(control_quiet) & $past(control_quiet, 2) |-> !unit_enable)
    else $error("control gate open 2 cycles after the block drained");

endmodule
