// Port registers of the partition on the ungated clock, ahead of the root clock gate.
module lpd_partition_ports (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         photon_valid,
  input  logic [23:0]  photon_data,
  output logic         photon_ready,
  input  logic [2:0]   queue_count,
  output logic         port_photon_valid,
  output logic [23:0]  port_photon_word,

  input  logic         access_valid,
  input  logic         access_write,
  input  logic [7:0]   access_pixel,
  input  logic [31:0]  access_data,
  output logic         port_access_valid,
  output logic         port_access_write,
  output logic [7:0]   port_access_pixel,
  output logic [31:0]  port_access_data,

  input  logic         push_valid,
  input  logic [2:0]   push_index,
  input  logic [7:0]   push_shot,
  output logic         port_push_valid,
  output logic [2:0]   port_push_index,
  output logic [7:0]   port_push_shot,

  input  logic         close_valid,
  input  logic         event_credit,
  input  logic         summary_credit,
  output logic         port_close_valid,
  output logic         port_event_credit,
  output logic         port_summary_credit,

  input  logic [119:0] window_spacing,
  input  logic [14:0]  window_tolerance,
  output logic [119:0] port_spacing,
  output logic [14:0]  port_tolerance,

  input  logic         pipeline_busy,
  output logic         idle,
  output logic         wake
);

  logic photon_taken;
  logic queue_busy;
  logic [3:0] held_words;

  assign photon_taken = photon_valid & photon_ready;
  assign queue_busy = queue_count != 3'd0;

  // VALID BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_photon_valid <= 1'b0;
      port_access_valid <= 1'b0;
      port_push_valid <= 1'b0;
      port_close_valid <= 1'b0;
      port_event_credit <= 1'b0;
      port_summary_credit <= 1'b0;
    end else begin
      port_photon_valid <= photon_taken;
      port_access_valid <= access_valid;
      port_push_valid <= push_valid;
      port_close_valid <= close_valid;
      port_event_credit <= event_credit;
      port_summary_credit <= summary_credit;
    end
  end

  // PAYLOADS
  always_ff @(posedge clk) begin
    port_photon_word <= photon_data;
    port_access_write <= access_write;
    port_access_pixel <= access_pixel;
    port_push_index <= push_index;
    port_push_shot <= push_shot;
    port_spacing <= window_spacing;
    port_tolerance <= window_tolerance;
  end

  // Held until the count stage uses it, which is before the next access is sent.
  always_ff @(posedge clk) begin
    if (access_valid) begin
      port_access_data <= access_data;
    end
  end

  // Ready counts the port word and the word now arriving as held, so that every word
  // already accepted fits in the four queue entries when issue stops.
  assign held_words = {1'b0, queue_count} + {3'd0, port_photon_valid} + {3'd0, photon_taken};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      photon_ready <= 1'b0;
      idle <= 1'b1;
    end else begin
      photon_ready <= (held_words <= 4'd3);
      idle <= ~(port_photon_valid | port_access_valid | queue_busy | pipeline_busy);
    end
  end

  // GATE WAKE
  assign wake = port_photon_valid | port_access_valid | port_push_valid | port_close_valid | port_event_credit | port_summary_credit;

endmodule
