// AXI4-Lite register file in the axi_aclk domain, with the register-file end of the window accesses.
module lpd_top_regfile (
  input  logic         axi_aclk,
  input  logic         rst_n,              // register file reset
  input  logic         response_rst_n,     // response registers, asserted at the port
  input  logic         pair_rst_n,         // either reset, for the toggle pair ends
  input  logic         test_mode,
  input  logic         resetting,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:2]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:2]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         core_live,          // core out of reset, timed path
  input  logic         pair_core_live,
  input  logic         running,
  input  logic         drained,
  input  logic [7:0]   next_shot,
  input  logic [8:0]   flag_set,           // queue_flushed, token_dropped, no_slot
  input  logic         held_toggle,

  output logic         control_enable,
  output logic [119:0] spacing,
  output logic [14:0]  tolerance,
  output logic [7:0]   threshold,
  output logic [15:0]  shot_period,
  output logic [8:0]   schedule_length,

  output logic         request_toggle,
  output logic [15:2]  request_address,
  output logic         request_write,
  output logic [31:0]  request_data,
  input  logic         reply_toggle,
  input  logic [63:0]  reply_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        unit_clk;
  logic        unit_enable;
  logic        write_taken;
  logic        read_taken;
  logic        can_start;
  logic        active;
  logic        waiting;
  logic        decode;

  logic        register_space;
  logic [9:0]  register_index;
  logic        select_id;
  logic        select_control;
  logic        select_status;
  logic        select_flags;
  logic        select_held;
  logic        select_period;
  logic        select_length;
  logic        select_threshold;
  logic        select_tolerance;
  logic        select_spacing;
  logic        select_schedule;
  logic        select_log;
  logic        select_count;
  logic        log_high;
  logic        mapped;
  logic        window;
  logic        blocked;
  logic [8:0]  length_value;
  logic        length_bad;
  logic        write_error;
  logic        error;
  logic        finish;
  logic        start_window;
  logic        reply_pending;
  logic        reply_taken;
  logic        abort;
  logic        complete;
  logic        complete_error;
  logic        write_ok;
  logic [31:0] register_value;
  logic [31:0] read_value;

  logic        flag_no_slot;
  logic [3:0]  flag_dropped;
  logic [3:0]  flag_flushed;
  logic [15:0] flags;
  logic [15:0] held_shots;
  logic        held_seen;
  logic        held_pending;
  logic        reply_seen;
  logic [31:0] holding;

  // UNIT CLOCK GATE
  assign held_pending = held_toggle ^ held_seen;
  // The clock also runs while the unit is held in reset, so a reset present from power-up takes effect.
  assign unit_enable = resetting | active | axi_awready | axi_arready | held_pending | (|flag_set);

  lpd_clock_gate u_gate (
    .clk       (axi_aclk),
    .enable    (unit_enable),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // HANDSHAKES
  // Ready rises for one cycle once the request is seen, so a write takes its address and
  // data on one edge. A waiting write goes ahead of a waiting read.
  assign write_taken = axi_awready & axi_awvalid & axi_wvalid;
  assign read_taken = axi_arready & axi_arvalid;
  assign can_start = ~active & ~axi_awready & ~axi_arready;

  always_ff @(posedge axi_aclk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= can_start & axi_awvalid & axi_wvalid & ~axi_bvalid;
      axi_arready <= can_start & axi_arvalid & ~(axi_awvalid & axi_wvalid) & ~axi_rvalid;
    end
  end

  assign axi_wready = axi_awready;

  always_ff @(posedge axi_aclk) begin
    if (write_taken) begin
      request_address <= axi_awaddr;
      request_write <= 1'b1;
      request_data <= axi_wdata;
    end else if (read_taken) begin
      request_address <= axi_araddr;
      request_write <= 1'b0;
    end
  end

  // ADDRESS DECODE
  assign register_space = request_address[15:12] == 4'h0;
  assign register_index = request_address[11:2];
  assign select_id = register_space & (register_index == 10'd0);
  assign select_control = register_space & (register_index == 10'd1);
  assign select_status = register_space & (register_index == 10'd2);
  assign select_flags = register_space & (register_index == 10'd3);
  assign select_held = register_space & (register_index == 10'd4);
  assign select_period = register_space & (register_index == 10'd5);
  assign select_length = register_space & (register_index == 10'd6);
  assign select_threshold = register_space & (register_index == 10'd7);
  assign select_tolerance = register_space & (register_index == 10'd8);
  assign select_spacing = register_space & (register_index[9:3] == 7'd2);
  assign select_schedule = (request_address[15:12] == 4'h1) & (request_address[11:10] == 2'd0);
  assign select_log = (request_address[15:12] == 4'h2) & ~request_address[11];
  assign select_count = request_address[15:12] == 4'h4;
  assign log_high = request_address[2];

  assign mapped = select_id | select_control | select_status | select_flags | select_held
                | select_period | select_length | select_threshold | select_tolerance | select_spacing
                | select_schedule | select_log | select_count;
  assign window = select_schedule | select_count | (select_log & ~log_high);

  // A window access answers SLVERR while either end of the toggle pair is held in reset.
  assign blocked = ~pair_rst_n;

  assign length_value = request_data[8:0];
  assign length_bad = (length_value == 9'd0) | (length_value > 9'd256);
  assign write_error = select_id | select_status | select_log
                     | ((select_tolerance | select_spacing) & control_enable)
                     | (select_length & length_bad);
  assign error = ~mapped | (request_write & write_error) | (window & blocked);

  // ACCESS STEPS
  assign decode = active & ~waiting;
  assign finish = decode & (~window | error);
  assign start_window = decode & window & ~error;
  assign reply_pending = (reply_toggle ^ reply_seen) & pair_core_live;
  assign reply_taken = waiting & reply_pending & ~blocked;
  assign abort = waiting & blocked;
  assign complete = finish | reply_taken | abort;
  assign complete_error = (finish & error) | abort;
  assign write_ok = finish & request_write & ~error;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (write_taken | read_taken) begin
        active <= 1'b1;
      end else if (complete) begin
        active <= 1'b0;
      end
      if (start_window) begin
        waiting <= 1'b1;
      end else if (complete) begin
        waiting <= 1'b0;
      end
    end
  end

  // TOGGLE PAIR ENDS
  always_ff @(posedge unit_clk or negedge pair_rst_n) begin
    if (!pair_rst_n) begin
      request_toggle <= 1'b0;
      reply_seen <= 1'b0;
      held_seen <= 1'b0;
    end else begin
      if (start_window) begin
        request_toggle <= ~request_toggle;
      end
      if (reply_taken) begin
        reply_seen <= reply_toggle;
      end
      if (pair_core_live) begin
        held_seen <= held_toggle;
      end
    end
  end

  // REGISTERS
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
      flag_no_slot <= 1'b0;
      flag_dropped <= 4'd0;
      flag_flushed <= 4'd0;
      held_shots <= 16'd0;
      shot_period <= 16'd256;
      schedule_length <= 9'd1;
      threshold <= 8'd255;
      tolerance <= 15'd0;
      spacing <= 120'd0;
      holding <= 32'd0;
    end else begin
      if (write_ok & select_control) begin
        control_enable <= request_data[0];
      end
      if (write_ok & select_period) begin
        shot_period <= request_data[15:0];
      end
      if (write_ok & select_length) begin
        schedule_length <= length_value;
      end
      if (write_ok & select_threshold) begin
        threshold <= request_data[7:0];
      end
      if (write_ok & select_tolerance) begin
        tolerance <= request_data[14:0];
      end
      for (int k = 0; k < 8; k++) begin
        if (write_ok & select_spacing & (register_index[2:0] == 3'(k))) begin
          spacing[15*k +: 15] <= request_data[14:0];
        end
      end

      // A flag raised in the cycle of its clearing write stays set.
      if (write_ok & select_flags) begin
        flag_no_slot <= (flag_no_slot & ~request_data[0]) | flag_set[0];
        flag_dropped <= (flag_dropped & ~request_data[7:4]) | flag_set[4:1];
        flag_flushed <= (flag_flushed & ~request_data[15:12]) | flag_set[8:5];
      end else begin
        flag_no_slot <= flag_no_slot | flag_set[0];
        flag_dropped <= flag_dropped | flag_set[4:1];
        flag_flushed <= flag_flushed | flag_set[8:5];
      end

      // A write of HELD_SHOTS wins over a held shot counted in the same cycle.
      if (write_ok & select_held) begin
        held_shots <= request_data[15:0];
      end else if (held_pending & pair_core_live & (held_shots != 16'hFFFF)) begin
        held_shots <= held_shots + 16'd1;
      end

      // A low log word brings the high half of its entry along.
      if (reply_taken & select_log) begin
        holding <= reply_data[63:32];
      end
    end
  end

  assign flags = {flag_flushed, 4'd0, flag_dropped, 3'd0, flag_no_slot};

  // READ DATA
  always_comb begin
    register_value = 32'd0;
    if (select_id) begin
      register_value = 32'h4C50_4403;
    end
    if (select_control) begin
      register_value = {31'd0, control_enable};
    end
    if (select_status) begin
      register_value = {16'd0, next_shot, 5'd0, ~core_live, drained, running};
    end
    if (select_flags) begin
      register_value = {16'd0, flags};
    end
    if (select_held) begin
      register_value = {16'd0, held_shots};
    end
    if (select_period) begin
      register_value = {16'd0, shot_period};
    end
    if (select_length) begin
      register_value = {23'd0, schedule_length};
    end
    if (select_threshold) begin
      register_value = {24'd0, threshold};
    end
    if (select_tolerance) begin
      register_value = {17'd0, tolerance};
    end
    for (int k = 0; k < 8; k++) begin
      if (select_spacing & (register_index[2:0] == 3'(k))) begin
        register_value = {17'd0, spacing[15*k +: 15]};
      end
    end
    if (select_log & log_high) begin
      register_value = holding;
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (finish & ~error) begin
      read_value = register_value;
    end
    if (reply_taken) begin
      read_value = reply_data[31:0];
    end
  end

  // RESPONSES
  // bready and rready drive their registers' load enables directly, so a ready held high takes one beat.
  always_ff @(posedge axi_aclk or negedge response_rst_n) begin
    if (!response_rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
    end else begin
      if (complete & request_write) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= complete_error ? SLVERR : OKAY;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
      if (complete & ~request_write) begin
        axi_rvalid <= 1'b1;
        axi_rresp <= complete_error ? SLVERR : OKAY;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (complete & ~request_write) begin
      axi_rdata <= read_value;
    end
  end

  // ASSERTIONS
  // An access ends one cycle after its last handshake or reply. The toggle pair's reset reaches the
  // enable through a register, so the gate opens at the second edge of a reset.
  // Equal toggles alone do not mean idle. A core reset clears the core end of the pair a cycle before
  // this end, and a window access decoded in that cycle makes the toggles equal while it is still in
  // hand, until the pair reset aborts it.
  let regfile_quiet = rst_n & pair_rst_n & ~active & ~(axi_awvalid | axi_wvalid | axi_arvalid) & ~(|flag_set)
                    & (held_toggle == held_seen) & (request_toggle == reply_toggle);

  assert property (@(posedge axi_aclk) $past(!rst_n | !pair_rst_n) & (!rst_n | !pair_rst_n) |-> unit_enable)
    else $error("register file gate closed in reset");

  assert property (@(posedge axi_aclk) disable iff (!rst_n | !pair_rst_n)
    write_taken | read_taken | (|flag_set) | (held_toggle != $past(held_toggle)) |-> unit_enable)
    else $error("register file gate closed at a handshake, flag or held shot");

  assert property (@(posedge axi_aclk) disable iff (!rst_n | !pair_rst_n)
    regfile_quiet & $past(regfile_quiet) |-> !unit_enable)
    else $error("register file gate open 1 cycle after the last access");

endmodule
