// Event queue of 16 entries with the head bypassed when empty into the output register, sent against credit.
module lpd_partition_events (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        class_valid,
  input  logic        class_token,
  input  logic        class_access,
  input  logic        class_event,
  input  logic [48:0] class_event_data,
  input  logic        event_credit,

  output logic        event_valid,
  output logic [48:0] event_data,

  output logic        release_free,
  output logic        release_sent,
  output logic        active
);

  logic [15:0][48:0] queue_word;
  logic [3:0]        read_pointer;
  logic [3:0]        write_pointer;
  logic [4:0]        queue_count;
  logic [2:0]        credits;

  logic queue_held;
  logic send;
  logic queue_read;
  logic queue_write;

  // The issue stage reserved an entry for every photon in flight, so the queue never overflows.
  assign queue_held = queue_count != 5'd0;
  assign send = (credits != 3'd0) & (queue_held | class_event);
  assign queue_read = send & queue_held;
  assign queue_write = class_event & (queue_held | (credits == 3'd0));

  // RESERVATION RELEASE
  assign release_free = class_valid & ~class_token & ~class_access & ~class_event;
  assign release_sent = send;

  // QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 5'd0;
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
      credits <= 3'd4;
    end else begin
      queue_count <= queue_count + {4'd0, queue_write} - {4'd0, queue_read};
      read_pointer <= read_pointer + {3'd0, queue_read};
      write_pointer <= write_pointer + {3'd0, queue_write};
      credits <= credits - {2'd0, send} + {2'd0, event_credit};
    end
  end

  // Every event is written at the write pointer, which moves on only when the event stays.
  // That entry is free whenever an event is present, because of the reservation at issue,
  // and the entry enables then need no queue state.
  always_ff @(posedge clk) begin
    if (class_event) begin
      queue_word[write_pointer] <= class_event_data;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      event_data <= queue_held ? queue_word[read_pointer] : class_event_data;
    end
  end

  assign active = queue_held | event_valid;

endmodule
