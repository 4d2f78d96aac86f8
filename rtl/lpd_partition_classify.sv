// Classifier: event and foreign-pair mask per photon, own spacing per shot, per-shot totals and summaries.
module lpd_partition_classify #(
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   hit_valid,
  input  logic                   hit_token,
  input  logic                   hit_access,
  input  logic                   hit_flag,
  input  logic [7:0]             hit_pixel,
  input  logic [14:0]            hit_time,
  input  logic [7:0][DEPTH-1:0]  window_hit,
  input  logic [DEPTH-1:0][14:0] hit_difference,

  input  logic                   close_current,
  input  logic                   close_queued,

  output logic                   count_read,
  output logic [7:0]             count_address,

  output logic                   class_valid,
  output logic                   class_token,
  output logic                   class_access,
  output logic                   class_flag,
  output logic                   class_event,
  output logic [48:0]            class_event_data,   // shot field holds the closed shot on a token
  output logic [7:0]             class_foreign,

  output logic                   summary_valid,
  output logic [63:0]            summary_totals,

  output logic                   active
);

  logic [2:0]      own_index;
  logic [7:0]      own_shot;
  logic [7:0][7:0] totals;

  logic                   hit_photon;
  logic [DEPTH-1:0]       own_hit;
  logic [DEPTH-1:0][14:0] newest_difference;
  logic [14:0]            first_time;
  logic [7:0]             foreign;
  logic                   token_close;
  logic                   totals_clear;

  // CLASSIFICATION
  assign hit_photon = hit_valid & ~hit_token & ~hit_access;
  assign own_hit = window_hit[own_index];

  // newest matching candidate
  for (genvar j = 0; j < DEPTH; j++) begin : g_newest
    if (j == DEPTH - 1) begin : g_last
      assign newest_difference[j] = hit_difference[j];
    end else begin : g_chain
      assign newest_difference[j] = own_hit[j] ? hit_difference[j] : newest_difference[j+1];
    end
  end

  assign first_time = hit_time - newest_difference[0];

  for (genvar k = 0; k < 8; k++) begin : g_foreign
    assign foreign[k] = hit_photon & (own_index != k[2:0]) & (|window_hit[k]);
  end

  // COUNT READ
  assign count_read = (|foreign) | (hit_valid & hit_access & ~hit_flag);
  assign count_address = hit_pixel;

  // CLASSIFICATION REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
      class_event <= 1'b0;
      class_foreign <= 8'd0;
    end else begin
      class_valid <= hit_valid;
      class_event <= hit_photon & (|own_hit);
      class_foreign <= foreign;
    end
  end

  always_ff @(posedge clk) begin
    class_token <= hit_token;
    class_access <= hit_access;
    class_flag <= hit_flag;
    class_event_data <= {own_shot, own_index, hit_pixel, first_time, hit_time};
  end

  // OWN SPACING
  // A token carries the popped shot number in its pixel field and the spacing index in its time field.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_index <= 3'd0;
      own_shot <= 8'd0;
    end else if (hit_valid & hit_token) begin
      own_index <= hit_time[2:0];
      own_shot <= hit_pixel;
    end
  end

  // PER-SHOT TOTALS
  assign token_close = class_valid & class_token & class_flag;
  assign totals_clear = (class_valid & class_token) | close_current;

  for (genvar k = 0; k < 8; k++) begin : g_total
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        totals[k] <= 8'd0;
      end else if (totals_clear) begin
        totals[k] <= 8'd0;
      end else if (class_foreign[k] & (totals[k] != 8'hFF)) begin
        totals[k] <= totals[k] + 8'd1;
      end
    end
  end

  // SUMMARY OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_valid <= 1'b0;
    end else begin
      summary_valid <= token_close | close_current | close_queued;
    end
  end

  always_ff @(posedge clk) begin
    if (token_close | close_current) begin
      summary_totals <= totals;
    end else if (close_queued) begin
      summary_totals <= 64'd0;
    end
  end

  assign active = class_valid | summary_valid;

endmodule
