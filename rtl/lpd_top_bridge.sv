// Core-domain side of the register file's window accesses.
module lpd_top_bridge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pair_rst_n,         // either reset, for the toggle pair and the access in hand
  input  logic             test_mode,
  input  logic             resetting,
  input  logic             pair_live,          // toggle pair out of reset
  input  logic             live,               // partitions out of reset
  input  logic             slot_hold,          // run control, around the close
  output logic             slot_busy,

  input  logic             request_toggle,     // register file, timed path
  input  logic [15:2]      request_address,
  input  logic             request_write,
  input  logic [31:0]      request_data,
  output logic             reply_toggle,
  output logic [63:0]      reply_data,

  output logic             schedule_request,
  output logic             schedule_write,
  output logic [7:0]       schedule_address,
  output logic [31:0]      schedule_data,
  input  logic [31:0]      schedule_read_data,

  output logic             log_request,
  output logic [7:0]       log_address,
  input  logic             log_grant,
  input  logic [63:0]      log_read_data,

  output logic [3:0]       access_valid,
  output logic             access_write,
  output logic [7:0]       access_pixel,
  output logic [31:0]      access_data,
  input  logic [3:0]       access_reply_valid,
  input  logic [3:0][31:0] access_reply_data
);

  logic        unit_clk;
  logic        unit_enable;
  logic        request_seen;
  logic        pending;
  logic        busy;
  logic        kind_log;
  logic        kind_count;
  logic        is_schedule;
  logic        is_log;
  logic        is_count;
  logic        accept;
  logic        memory_stage1;
  logic        memory_stage2;
  logic [1:0]  slot_partition;
  logic        slot_reply;
  logic        memory_started;

  // UNIT CLOCK GATE
  // The clock also runs while the unit is held in reset, so a reset present from power-up takes effect.
  assign unit_enable = resetting | pending | busy | slot_busy | (|access_valid) | (|access_reply_valid);

  lpd_clock_gate u_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // REQUEST DECODE
  // A request is seen at the first clk edge after its toggle. A count access waits
  // until the partitions are out of reset, the last access slot has replied and the
  // run control holds no slot.
  // Nothing is accepted while the toggle pair is held in reset, since the two ends
  // enter and leave it at different edges.
  assign pending = request_toggle ^ request_seen;
  assign is_schedule = request_address[15:12] == 4'h1;
  assign is_log = request_address[15:12] == 4'h2;
  assign is_count = request_address[15:12] == 4'h4;
  assign accept = pending & pair_live & ~busy & (~is_count | (live & ~slot_busy & ~slot_hold));
  assign memory_started = schedule_request | log_grant;
  assign slot_reply = slot_busy & access_reply_valid[slot_partition];

  // ACCESS IN HAND
  always_ff @(posedge unit_clk or negedge pair_rst_n) begin
    if (!pair_rst_n) begin
      request_seen <= 1'b0;
      reply_toggle <= 1'b0;
      busy <= 1'b0;
      kind_log <= 1'b0;
      kind_count <= 1'b0;
      schedule_request <= 1'b0;
      log_request <= 1'b0;
      memory_stage1 <= 1'b0;
      memory_stage2 <= 1'b0;
    end else begin
      memory_stage1 <= memory_started;
      memory_stage2 <= memory_stage1;
      if (accept) begin
        request_seen <= request_toggle;
        busy <= 1'b1;
        kind_log <= is_log;
        kind_count <= is_count;
        schedule_request <= is_schedule;
        log_request <= is_log;
      end else begin
        schedule_request <= 1'b0;
        if (log_grant) begin
          log_request <= 1'b0;
        end
      end
      // The reply toggles with its data, so the register file takes both at its next edge.
      if (busy & (memory_stage2 | (kind_count & slot_reply))) begin
        reply_toggle <= ~reply_toggle;
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (accept) begin
      schedule_write <= request_write;
      schedule_address <= request_address[9:2];
      schedule_data <= request_data;
      log_address <= request_address[10:3];
    end
    if (memory_stage2) begin
      reply_data <= kind_log ? log_read_data : {32'd0, schedule_read_data};
    end else if (slot_reply) begin
      reply_data <= {32'd0, access_reply_data[slot_partition]};
    end
  end

  // ACCESS SLOTS
  // Cleared by the core reset alone, so a slot in flight when the register file is reset
  // still finishes before the next one is sent, and its reply is dropped.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 4'b0000;
      slot_busy <= 1'b0;
      slot_partition <= 2'd0;
    end else begin
      access_valid <= 4'b0000;
      if (accept & is_count) begin
        access_valid[request_address[11:10]] <= 1'b1;
        slot_busy <= 1'b1;
        slot_partition <= request_address[11:10];
      end else if (slot_reply) begin
        slot_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (accept & is_count) begin
      access_write <= request_write;
      access_pixel <= request_address[9:2];
      access_data <= request_data;
    end
  end

  // ASSERTIONS
  // The toggle pair's reset reaches the enable through a register, so the gate opens at the second
  // edge of a reset, and the first cycle after a reset ends still counts as reset.
  let bridge_quiet = rst_n & pair_rst_n & (request_toggle == reply_toggle) & ~slot_busy & ~(|access_valid)
                   & ~(|access_reply_valid);

  assert property (@(posedge clk) $past(!rst_n | !pair_rst_n) & (!rst_n | !pair_rst_n) |-> unit_enable)
    else $error("bridge gate closed in reset");

  assert property (@(posedge clk) disable iff (!rst_n | !pair_rst_n)
    (request_toggle != reply_toggle) | (|access_reply_valid) |-> unit_enable)
    else $error("bridge gate closed with an access in hand");

  assert property (@(posedge clk) disable iff (!rst_n | !pair_rst_n)
    bridge_quiet & $past(bridge_quiet) |-> !unit_enable)
    else $error("bridge gate open 1 cycle after the last access ended");

endmodule
