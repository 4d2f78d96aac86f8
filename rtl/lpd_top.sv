// Canary-LPD top: four partitions with the shared sequencer, summary, merge and register file.
module lpd_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   photon_valid,
  input  logic [95:0]  photon_data,
  output logic [3:0]   photon_ready,

  output logic [1:0]   event_valid,
  output logic [127:0] event_data,
  input  logic         event_ready,

  output logic         laser_shot,
  output logic [2:0]   laser_index,
  output logic [14:0]  laser_spacing,

  input  logic         axi_aclk,
  input  logic         axi_aresetn,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic regfile_rst_n;
  logic response_rst_n;
  logic pair_core_rst_n;
  logic pair_axi_rst_n;
  logic pair_core_live;
  logic core_live;
  logic pair_axi_live;
  logic live;

  // photon lanes
  logic [3:0]       lane_valid;
  logic [3:0][23:0] lane_data;
  logic [3:0]       lane_ready;
  logic [3:0]       lane_busy;

  // partition ports
  logic [3:0][119:0] window_spacing;
  logic [3:0][14:0]  window_tolerance;
  logic              push_valid;
  logic [2:0]        push_index;
  logic [7:0]        push_shot;
  logic              close_valid;
  logic              slot_hold;
  logic              slot_busy;
  logic [3:0]        partition_event_valid;
  logic [3:0][48:0]  partition_event_data;
  logic [3:0]        event_credit;
  logic [3:0]        summary_valid;
  logic [3:0][63:0]  summary_totals;
  logic [3:0]        summary_credit;
  logic [3:0]        access_valid;
  logic              access_write;
  logic [7:0]        access_pixel;
  logic [31:0]       access_data;
  logic [3:0]        access_reply_valid;
  logic [3:0][31:0]  access_reply_data;
  logic [3:0]        partition_idle;
  logic [3:0]        token_dropped;
  logic [3:0]        queue_flushed;

  // register file
  logic         control_enable;
  logic [119:0] register_spacing;
  logic [14:0]  register_tolerance;
  logic [7:0]   register_threshold;
  logic [15:0]  register_shot_period;
  logic [8:0]   register_schedule_length;
  logic         request_toggle;
  logic [15:2]  request_address;
  logic         request_write;
  logic [31:0]  request_data;
  logic         reply_toggle;
  logic [63:0]  reply_data;

  // core-domain copy and control
  logic [119:0] spacing;
  logic [14:0]  tolerance;
  logic [7:0]   threshold;
  logic [15:0]  period_last;
  logic [8:0]   schedule_length;
  logic         copy_loaded;
  logic         running;
  logic         drained;
  logic         start;
  logic         shots_closed;
  logic [8:0]   flag_set;

  // sequencer and summary
  logic        apply_valid;
  logic [7:0]  apply_below;
  logic [7:0]  next_shot;
  logic        no_slot;
  logic        held_toggle;
  logic        schedule_request;
  logic        schedule_write;
  logic [7:0]  schedule_address;
  logic [31:0] schedule_data;
  logic [31:0] schedule_read_data;
  logic        log_request;
  logic [7:0]  log_address;
  logic        log_grant;
  logic [63:0] log_read_data;

  // Byte address bits, protection, strobes and the top's own scan inputs have no function in the RTL.
  logic unused;
  assign unused = ^{axi_awaddr[1:0], axi_araddr[1:0], axi_awprot, axi_arprot, axi_wstrb, scan_in[10:8]};

  // RESETS
  lpd_top_reset u_reset (
    .clk             (clk),
    .axi_aclk        (axi_aclk),
    .rst_n           (rst_n),
    .axi_aresetn     (axi_aresetn),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .regfile_rst_n   (regfile_rst_n),
    .response_rst_n  (response_rst_n),
    .pair_core_rst_n (pair_core_rst_n),
    .pair_axi_rst_n  (pair_axi_rst_n),
    .pair_core_live  (pair_core_live),
    .core_live       (core_live),
    .pair_axi_live   (pair_axi_live),
    .live            (live)
  );

  // PHOTON SKIDS
  for (genvar i = 0; i < 4; i++) begin : g_skid
    lpd_top_skid u_skid (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .live         (live),
      .photon_valid (photon_valid[i]),
      .photon_data  (photon_data[24*i +: 24]),
      .photon_ready (photon_ready[i]),
      .lane_valid   (lane_valid[i]),
      .lane_data    (lane_data[i]),
      .lane_ready   (lane_ready[i]),
      .busy         (lane_busy[i])
    );
  end

  // WINDOW BROADCAST
  for (genvar p = 0; p < 4; p++) begin : g_window
    lpd_top_window u_window (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .test_mode        (test_mode),
      .resetting        (~core_live),
      .load             (copy_loaded),
      .spacing          (spacing),
      .tolerance        (tolerance),
      .window_spacing   (window_spacing[p]),
      .window_tolerance (window_tolerance[p])
    );
  end

  // PARTITIONS
  lpd_partition u_partition0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_enable        (scan_enable),
    .test_mode          (test_mode),
    .scan_in            (scan_in[1:0]),
    .scan_out           (scan_out[1:0]),
    .photon_valid       (lane_valid[0]),
    .photon_data        (lane_data[0]),
    .photon_ready       (lane_ready[0]),
    .window_spacing     (window_spacing[0]),
    .window_tolerance   (window_tolerance[0]),
    .push_valid         (push_valid),
    .push_index         (push_index),
    .push_shot          (push_shot),
    .close_valid        (close_valid),
    .event_valid        (partition_event_valid[0]),
    .event_data         (partition_event_data[0]),
    .event_credit       (event_credit[0]),
    .summary_valid      (summary_valid[0]),
    .summary_totals     (summary_totals[0]),
    .summary_credit     (summary_credit[0]),
    .access_valid       (access_valid[0]),
    .access_write       (access_write),
    .access_pixel       (access_pixel),
    .access_data        (access_data),
    .access_reply_valid (access_reply_valid[0]),
    .access_reply_data  (access_reply_data[0]),
    .idle               (partition_idle[0]),
    .token_dropped      (token_dropped[0]),
    .queue_flushed      (queue_flushed[0])
  );

  lpd_partition u_partition1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_enable        (scan_enable),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:2]),
    .scan_out           (scan_out[3:2]),
    .photon_valid       (lane_valid[1]),
    .photon_data        (lane_data[1]),
    .photon_ready       (lane_ready[1]),
    .window_spacing     (window_spacing[1]),
    .window_tolerance   (window_tolerance[1]),
    .push_valid         (push_valid),
    .push_index         (push_index),
    .push_shot          (push_shot),
    .close_valid        (close_valid),
    .event_valid        (partition_event_valid[1]),
    .event_data         (partition_event_data[1]),
    .event_credit       (event_credit[1]),
    .summary_valid      (summary_valid[1]),
    .summary_totals     (summary_totals[1]),
    .summary_credit     (summary_credit[1]),
    .access_valid       (access_valid[1]),
    .access_write       (access_write),
    .access_pixel       (access_pixel),
    .access_data        (access_data),
    .access_reply_valid (access_reply_valid[1]),
    .access_reply_data  (access_reply_data[1]),
    .idle               (partition_idle[1]),
    .token_dropped      (token_dropped[1]),
    .queue_flushed      (queue_flushed[1])
  );

  lpd_partition u_partition2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_enable        (scan_enable),
    .test_mode          (test_mode),
    .scan_in            (scan_in[5:4]),
    .scan_out           (scan_out[5:4]),
    .photon_valid       (lane_valid[2]),
    .photon_data        (lane_data[2]),
    .photon_ready       (lane_ready[2]),
    .window_spacing     (window_spacing[2]),
    .window_tolerance   (window_tolerance[2]),
    .push_valid         (push_valid),
    .push_index         (push_index),
    .push_shot          (push_shot),
    .close_valid        (close_valid),
    .event_valid        (partition_event_valid[2]),
    .event_data         (partition_event_data[2]),
    .event_credit       (event_credit[2]),
    .summary_valid      (summary_valid[2]),
    .summary_totals     (summary_totals[2]),
    .summary_credit     (summary_credit[2]),
    .access_valid       (access_valid[2]),
    .access_write       (access_write),
    .access_pixel       (access_pixel),
    .access_data        (access_data),
    .access_reply_valid (access_reply_valid[2]),
    .access_reply_data  (access_reply_data[2]),
    .idle               (partition_idle[2]),
    .token_dropped      (token_dropped[2]),
    .queue_flushed      (queue_flushed[2])
  );

  lpd_partition u_partition3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_enable        (scan_enable),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:6]),
    .scan_out           (scan_out[7:6]),
    .photon_valid       (lane_valid[3]),
    .photon_data        (lane_data[3]),
    .photon_ready       (lane_ready[3]),
    .window_spacing     (window_spacing[3]),
    .window_tolerance   (window_tolerance[3]),
    .push_valid         (push_valid),
    .push_index         (push_index),
    .push_shot          (push_shot),
    .close_valid        (close_valid),
    .event_valid        (partition_event_valid[3]),
    .event_data         (partition_event_data[3]),
    .event_credit       (event_credit[3]),
    .summary_valid      (summary_valid[3]),
    .summary_totals     (summary_totals[3]),
    .summary_credit     (summary_credit[3]),
    .access_valid       (access_valid[3]),
    .access_write       (access_write),
    .access_pixel       (access_pixel),
    .access_data        (access_data),
    .access_reply_valid (access_reply_valid[3]),
    .access_reply_data  (access_reply_data[3]),
    .idle               (partition_idle[3]),
    .token_dropped      (token_dropped[3]),
    .queue_flushed      (queue_flushed[3])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[10:8] = 3'b000;

  // MERGE
  lpd_top_merge u_merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .resetting        (~core_live),
    .partition_valid  (partition_event_valid),
    .partition_data   (partition_event_data),
    .partition_credit (event_credit),
    .event_valid      (event_valid),
    .event_data       (event_data),
    .event_ready      (event_ready)
  );

  // RUN, STOP AND DRAIN
  lpd_top_control u_control (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .test_mode                (test_mode),
    .resetting                (~core_live),
    .control_enable           (control_enable),
    .register_spacing         (register_spacing),
    .register_tolerance       (register_tolerance),
    .register_threshold       (register_threshold),
    .register_shot_period     (register_shot_period),
    .register_schedule_length (register_schedule_length),
    .spacing                  (spacing),
    .tolerance                (tolerance),
    .threshold                (threshold),
    .period_last              (period_last),
    .schedule_length          (schedule_length),
    .copy_loaded              (copy_loaded),
    .lanes_busy               (|lane_busy),
    .partition_idle           (partition_idle),
    .slot_busy                (slot_busy),
    .shots_closed             (shots_closed),
    .slot_hold                (slot_hold),
    .running                  (running),
    .drained                  (drained),
    .start                    (start),
    .close_valid              (close_valid),
    .no_slot                  (no_slot),
    .token_dropped            (token_dropped),
    .queue_flushed            (queue_flushed),
    .flag_set                 (flag_set)
  );

  // HOP SEQUENCER
  lpd_top_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .pair_rst_n         (pair_core_rst_n),
    .test_mode          (test_mode),
    .resetting          (~pair_core_live),
    .running            (running),
    .start              (start),
    .spacing            (spacing),
    .threshold          (threshold),
    .period_last        (period_last),
    .schedule_length    (schedule_length),
    .apply_valid        (apply_valid),
    .apply_below        (apply_below),
    .shots_closed       (shots_closed),
    .schedule_request   (schedule_request),
    .schedule_write     (schedule_write),
    .schedule_address   (schedule_address),
    .schedule_data      (schedule_data),
    .schedule_read_data (schedule_read_data),
    .laser_shot         (laser_shot),
    .laser_index        (laser_index),
    .laser_spacing      (laser_spacing),
    .push_valid         (push_valid),
    .push_index         (push_index),
    .push_shot          (push_shot),
    .next_shot          (next_shot),
    .no_slot            (no_slot),
    .held_toggle        (held_toggle)
  );

  // COLLISION SUMMARY
  lpd_top_summary u_summary (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .resetting      (~core_live),
    .summary_valid  (summary_valid),
    .summary_totals (summary_totals),
    .summary_credit (summary_credit),
    .threshold      (threshold),
    .apply_valid    (apply_valid),
    .apply_below    (apply_below),
    .log_request    (log_request),
    .log_address    (log_address),
    .log_grant      (log_grant),
    .log_read_data  (log_read_data)
  );

  // ACCESS BRIDGE
  lpd_top_bridge u_bridge (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .pair_rst_n         (pair_core_rst_n),
    .test_mode          (test_mode),
    .resetting          (~pair_core_live),
    .pair_live          (pair_core_live),
    .live               (live),
    .slot_hold          (slot_hold),
    .slot_busy          (slot_busy),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_data       (request_data),
    .reply_toggle       (reply_toggle),
    .reply_data         (reply_data),
    .schedule_request   (schedule_request),
    .schedule_write     (schedule_write),
    .schedule_address   (schedule_address),
    .schedule_data      (schedule_data),
    .schedule_read_data (schedule_read_data),
    .log_request        (log_request),
    .log_address        (log_address),
    .log_grant          (log_grant),
    .log_read_data      (log_read_data),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_pixel       (access_pixel),
    .access_data        (access_data),
    .access_reply_valid (access_reply_valid),
    .access_reply_data  (access_reply_data)
  );

  // REGISTER FILE
  lpd_top_regfile u_regfile (
    .axi_aclk        (axi_aclk),
    .rst_n           (regfile_rst_n),
    .response_rst_n  (response_rst_n),
    .pair_rst_n      (pair_axi_rst_n),
    .test_mode       (test_mode),
    .resetting       (~pair_axi_live),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr[15:2]),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr[15:2]),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .core_live       (core_live),
    .pair_core_live  (pair_core_live),
    .running         (running),
    .drained         (drained),
    .next_shot       (next_shot),
    .flag_set        (flag_set),
    .held_toggle     (held_toggle),
    .control_enable  (control_enable),
    .spacing         (register_spacing),
    .tolerance       (register_tolerance),
    .threshold       (register_threshold),
    .shot_period     (register_shot_period),
    .schedule_length (register_schedule_length),
    .request_toggle  (request_toggle),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .reply_toggle    (reply_toggle),
    .reply_data      (reply_data)
  );

endmodule
