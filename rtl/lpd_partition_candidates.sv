// Candidate store: per-pixel time stamps in SRAM, read, merged with the bypass and rewritten per photon.
module lpd_partition_candidates #(
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   issue_valid,
  input  logic                   issue_token,
  input  logic                   issue_access,
  input  logic                   issue_flag,
  input  logic [7:0]             issue_pixel,
  input  logic [14:0]            issue_time,
  input  logic                   issue_photon,
  input  logic [7:0]             issue_address,

  output logic                   slot_valid,
  output logic                   slot_token,
  output logic                   slot_access,
  output logic                   slot_flag,
  output logic [7:0]             slot_pixel,
  output logic [14:0]            slot_time,
  output logic [DEPTH-1:0]       candidate_valid,
  output logic [DEPTH-1:0][14:0] candidate_time,

  output logic                   busy
);

  localparam int MACROS = (DEPTH + 1) / 2;

  logic [MACROS-1:0][31:0] read_data;
  logic [MACROS-1:0][31:0] write_data;

  logic [255:0] shot_valid;
  logic         clear;

  // lookup stage, cycle 3
  logic        lookup_valid;
  logic        lookup_token;
  logic        lookup_access;
  logic        lookup_flag;
  logic [7:0]  lookup_pixel;
  logic [14:0] lookup_time;

  // merge stage, cycle 4
  logic        merge_valid;
  logic        merge_token;
  logic        merge_access;
  logic        merge_flag;
  logic        merge_current;
  logic        merge_photon;
  logic [7:0]  merge_pixel;
  logic [14:0] merge_time;

  // second bypass register
  logic                   written_valid;
  logic [7:0]             written_pixel;
  logic [DEPTH-1:0][15:0] written_slots;

  logic                   read_enable;
  logic                   slot_photon;
  logic                   near_match;
  logic                   far_match;
  logic [DEPTH-1:0][15:0] slot_stored;
  logic [DEPTH-1:0][15:0] memory_slots;
  logic [DEPTH-1:0][15:0] old_slots;
  logic [DEPTH-1:0][15:0] new_slots;
  logic [DEPTH-1:0]       old_valid;
  logic [DEPTH-1:0][14:0] old_time;

  assign merge_photon = merge_valid & ~merge_token & ~merge_access;
  assign slot_photon = slot_valid & ~slot_token & ~slot_access;

  // An accepted token clears the shot-valid array at its cycle 5, with the slot updates.
  assign clear = merge_valid & merge_token;

  // MACROS
  // The macro has no conflict handling between its ports, so a read of the address being
  // written at the same edge is left out. That word takes its candidates from the bypass.
  assign read_enable = issue_photon & ~(merge_photon & (merge_pixel == issue_address));

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    lpd_sram_2p_256x32 u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (issue_address),
      .read_data     (read_data[m]),
      .write_enable  (merge_photon),
      .write_address (merge_pixel),
      .write_data    (write_data[m])
    );
  end

  // LOOKUP AND MERGE STAGES
  // The shot-valid read is issued with the macro read and registered a cycle later. The one
  // word behind a token reads before the clear, so it is forced to no candidates here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      lookup_valid <= issue_valid;
      merge_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_token <= issue_token;
    lookup_access <= issue_access;
    lookup_flag <= issue_flag;
    lookup_pixel <= issue_pixel;
    lookup_time <= issue_time;
    merge_token <= lookup_token;
    merge_access <= lookup_access;
    merge_flag <= lookup_flag;
    merge_pixel <= lookup_pixel;
    merge_time <= lookup_time;
    merge_current <= shot_valid[lookup_pixel] & ~clear;
  end

  // SHOT-VALID ARRAY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_valid <= '0;
    end else if (clear) begin
      shot_valid <= '0;
    end else if (merge_photon) begin
      shot_valid[merge_pixel] <= 1'b1;
    end
  end

  // BYPASS SELECT
  // The word one ahead writes at this edge and the word two ahead wrote at the read edge,
  // so both are taken from registers. Slot 0 is the newest.
  for (genvar j = 0; j < DEPTH; j++) begin : g_slot
    if (j == 0) begin : g_newest
      assign slot_stored[j] = {1'b1, slot_time};
      assign new_slots[j] = {1'b1, merge_time};
    end else begin : g_older
      assign slot_stored[j] = {candidate_valid[j-1], candidate_time[j-1]};
      assign new_slots[j] = old_slots[j-1];
    end
    assign memory_slots[j] = {read_data[j/2][16*(j%2)+15] & merge_current, read_data[j/2][16*(j%2) +: 15]};
    assign old_valid[j] = old_slots[j][15];
    assign old_time[j] = old_slots[j][14:0];
  end

  assign near_match = slot_photon & (slot_pixel == merge_pixel);
  assign far_match = written_valid & (written_pixel == merge_pixel);
  assign old_slots = near_match ? slot_stored : (far_match ? written_slots : memory_slots);

  // WRITE DATA
  for (genvar m = 0; m < MACROS; m++) begin : g_write
    if (2 * m + 1 < DEPTH) begin : g_pair
      assign write_data[m] = {new_slots[2*m+1], new_slots[2*m]};
    end else begin : g_single
      assign write_data[m] = {16'd0, new_slots[2*m]};
    end
  end

  // SLOT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      slot_valid <= merge_valid;
      written_valid <= slot_photon & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    slot_token <= merge_token;
    slot_access <= merge_access;
    slot_flag <= merge_flag;
    slot_pixel <= merge_pixel;
    slot_time <= merge_time;
    candidate_valid <= old_valid;
    candidate_time <= old_time;
    written_pixel <= slot_pixel;
    written_slots <= slot_stored;
  end

  assign busy = lookup_valid | merge_valid | slot_valid;

endmodule
