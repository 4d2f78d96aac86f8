// Input queue, shot state, close sequence and issue of one word a cycle into the pipeline.
module lpd_partition_issue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        photon_valid,
  input  logic [23:0] photon_word,
  output logic [2:0]  queue_count,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_pixel,

  input  logic        spacing_empty,
  input  logic [2:0]  spacing_index,
  input  logic [7:0]  spacing_shot,
  output logic        spacing_pop,

  input  logic        close_valid,
  input  logic        summary_credit,
  input  logic        pipeline_busy,
  input  logic        release_free,
  input  logic        release_sent,
  output logic        close_current,
  output logic        close_queued,

  output logic        issue_valid,
  output logic        issue_token,
  output logic        issue_access,
  output logic        issue_flag,    // token closes a shot, or access writes
  output logic [7:0]  issue_pixel,   // shot number on a token
  output logic [14:0] issue_time,    // spacing index in bits 2 to 0 on a token
  output logic        issue_photon,
  output logic [7:0]  issue_address, // candidate read address

  output logic        token_dropped,
  output logic        queue_flushed,
  output logic        active
);

  logic [3:0][23:0] queue_word;
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic             queue_read;
  logic             queue_write;

  logic        head_queued;
  logic        head_valid;
  logic [23:0] head_word;
  logic        head_token;

  logic       has_current;
  logic       dropping;
  logic       close_pending;
  logic       close_ready;
  logic       close_done;
  logic [4:0] event_room;
  logic [2:0] summary_room;
  logic       summary_open;

  logic slot_free;
  logic photon_drop;
  logic token_accept;
  logic token_drop;
  logic head_taken;
  logic summary_take;

  // HEAD OF QUEUE
  assign head_queued = queue_count != 3'd0;
  assign head_valid = head_queued | photon_valid;
  assign head_word = head_queued ? queue_word[read_pointer] : photon_word;
  assign head_token = head_word[23];

  // ISSUE DECISION
  // An access slot takes the issue cycle, and nothing else issues while a close is pending.
  assign slot_free = head_valid & ~access_valid & ~close_pending;
  assign summary_open = summary_room != 3'd0;
  assign issue_photon = slot_free & ~head_token & has_current & ~dropping & (event_room != 5'd0);
  assign photon_drop = slot_free & ~head_token & ~(has_current & ~dropping);
  assign token_accept = slot_free & head_token & ~spacing_empty & (~has_current | summary_open);
  assign token_drop = slot_free & head_token & spacing_empty;
  assign head_taken = issue_photon | photon_drop | token_accept | token_drop;

  // QUEUE
  assign queue_read = head_taken & head_queued;
  assign queue_write = photon_valid & ~(head_taken & ~head_queued);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      queue_count <= queue_count + {2'd0, queue_write} - {2'd0, queue_read};
      read_pointer <= read_pointer + {1'b0, queue_read};
      write_pointer <= write_pointer + {1'b0, queue_write};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_write) begin
      queue_word[write_pointer] <= photon_word;
    end
  end

  // CLOSE SEQUENCE
  // The current shot is closed first, then each queued shot with zero totals, one a cycle.
  assign close_ready = close_pending & ~pipeline_busy;
  assign close_current = close_ready & has_current & summary_open;
  assign close_queued = close_ready & ~has_current & ~spacing_empty & summary_open;
  assign close_done = close_ready & ~has_current & spacing_empty;

  assign spacing_pop = token_accept | close_queued;

  // SHOT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_current <= 1'b0;
      dropping <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      has_current <= token_accept | (has_current & ~close_current);
      dropping <= token_drop | (dropping & ~token_accept);
      close_pending <= close_valid | (close_pending & ~close_done);
    end
  end

  // ROOM FOR EVENTS AND SUMMARIES
  // A photon reserves an event queue entry at issue, and a closing token a summary entry,
  // so that nothing after the issue stage waits.
  assign summary_take = (token_accept & has_current) | close_current | close_queued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_room <= 5'd16;
      summary_room <= 3'd2;
    end else begin
      event_room <= event_room - {4'd0, issue_photon} + {4'd0, release_free} + {4'd0, release_sent};
      summary_room <= summary_room - {2'd0, summary_take} + {2'd0, summary_credit};
    end
  end

  // ISSUE
  // The issued word goes straight to the candidate macros' address pins and into the lookup
  // register, with no register between. The address is the head's pixel field alone.
  assign issue_valid = access_valid | issue_photon | token_accept;
  assign issue_token = token_accept;
  assign issue_access = access_valid;
  assign issue_address = head_word[22:15];
  assign issue_flag = access_valid ? access_write : has_current;
  assign issue_pixel = access_valid ? access_pixel : (token_accept ? spacing_shot : head_word[22:15]);
  assign issue_time[14:3] = head_word[14:3];
  assign issue_time[2:0] = token_accept ? spacing_index : head_word[2:0];

  // FLAG PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_dropped <= 1'b0;
      queue_flushed <= 1'b0;
    end else begin
      token_dropped <= token_drop;
      queue_flushed <= close_queued;
    end
  end

  assign active = head_queued | close_pending | token_dropped | queue_flushed;

endmodule
