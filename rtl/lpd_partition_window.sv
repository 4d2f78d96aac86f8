// Window comparator: candidate differences, then each difference against the bounds of every spacing.
module lpd_partition_window #(
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [119:0]               spacing,
  input  logic [14:0]                tolerance,

  input  logic                       slot_valid,
  input  logic                       slot_token,
  input  logic                       slot_access,
  input  logic                       slot_flag,
  input  logic [7:0]                 slot_pixel,
  input  logic [14:0]                slot_time,
  input  logic [DEPTH-1:0]           candidate_valid,
  input  logic [DEPTH-1:0][14:0]     candidate_time,

  output logic                       hit_valid,
  output logic                       hit_token,
  output logic                       hit_access,
  output logic                       hit_flag,
  output logic [7:0]                 hit_pixel,
  output logic [14:0]                hit_time,
  output logic [7:0][DEPTH-1:0]      window_hit,
  output logic [DEPTH-1:0][14:0]     hit_difference,

  output logic                       busy
);

  logic [7:0][14:0] lower_bound;
  logic [7:0][14:0] upper_bound;

  logic                   compare_valid;
  logic                   compare_token;
  logic                   compare_access;
  logic                   compare_flag;
  logic [7:0]             compare_pixel;
  logic [14:0]            compare_time;
  logic [DEPTH-1:0]       compare_candidate;
  logic [DEPTH-1:0][14:0] compare_difference;

  logic                   slot_photon;
  logic [DEPTH-1:0][15:0] difference;
  logic [DEPTH-1:0]       candidate_pair;
  logic [DEPTH-1:0][14:0] candidate_difference;
  logic [7:0][DEPTH-1:0]  in_window;

  // WINDOW BOUNDS
  // These registers are on the gated clock, which is safe because the core-domain copy of
  // the windows changes only while the partition is drained, many edges before a photon
  // reaches the comparator.
  for (genvar k = 0; k < 8; k++) begin : g_bound
    logic [15:0] low;
    logic [15:0] high;

    assign low = {1'b0, spacing[15*k +: 15]} - {1'b0, tolerance};
    assign high = {1'b0, spacing[15*k +: 15]} + {1'b0, tolerance};

    always_ff @(posedge clk) begin
      lower_bound[k] <= low[15] ? 15'd0 : low[14:0];
      upper_bound[k] <= high[15] ? 15'h7FFF : high[14:0];
    end
  end

  // DIFFERENCES
  // A candidate later than the photon makes no pair, which the borrow shows.
  assign slot_photon = slot_valid & ~slot_token & ~slot_access;

  for (genvar j = 0; j < DEPTH; j++) begin : g_difference
    assign difference[j] = {1'b0, slot_time} - {1'b0, candidate_time[j]};
    assign candidate_pair[j] = slot_photon & candidate_valid[j] & ~difference[j][15];
    assign candidate_difference[j] = difference[j][14:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      hit_valid <= 1'b0;
    end else begin
      compare_valid <= slot_valid;
      hit_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_token <= slot_token;
    compare_access <= slot_access;
    compare_flag <= slot_flag;
    compare_pixel <= slot_pixel;
    compare_time <= slot_time;
    compare_candidate <= candidate_pair;
    compare_difference <= candidate_difference;
  end

  // WINDOW HITS
  for (genvar k = 0; k < 8; k++) begin : g_spacing
    for (genvar j = 0; j < DEPTH; j++) begin : g_candidate
      assign in_window[k][j] = compare_candidate[j] & (compare_difference[j] >= lower_bound[k]) & (compare_difference[j] <= upper_bound[k]);
    end
  end

  always_ff @(posedge clk) begin
    hit_token <= compare_token;
    hit_access <= compare_access;
    hit_flag <= compare_flag;
    hit_pixel <= compare_pixel;
    hit_time <= compare_time;
    hit_difference <= compare_difference;
    window_hit <= in_window;
  end

  assign busy = compare_valid | hit_valid;

endmodule
