// Pair counts: eight saturating 4-bit counts per pixel in SRAM, read-modify-write with bypass, and the access slot.
module lpd_partition_counts (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        count_read,
  input  logic [7:0]  count_address,

  input  logic        class_valid,
  input  logic        class_access,
  input  logic        class_flag,
  input  logic [7:0]  class_pixel,
  input  logic [7:0]  class_foreign,
  input  logic [31:0] access_data,

  output logic        access_reply_valid,
  output logic [31:0] access_reply_data,

  output logic        active
);

  logic [31:0] read_data;

  // update stage, cycle 9
  logic        update_valid;
  logic        update_access;
  logic        update_write;
  logic [7:0]  update_pixel;
  logic [7:0]  update_foreign;

  // bypass registers
  logic        stored_valid;
  logic [7:0]  stored_pixel;
  logic [31:0] stored_counts;
  logic        older_valid;
  logic [7:0]  older_pixel;
  logic [31:0] older_counts;

  logic        read_enable;
  logic        write_enable;
  logic        near_match;
  logic        far_match;
  logic [31:0] old_counts;
  logic [31:0] added_counts;
  logic [31:0] new_counts;

  // MACRO
  // A read of the address being written at the same edge is left out, as in the candidate store.
  assign read_enable = count_read & ~(write_enable & (update_pixel == count_address));

  lpd_sram_2p_256x32 u_sram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (count_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (update_pixel),
    .write_data    (new_counts)
  );

  // UPDATE STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= class_valid & (class_access | (|class_foreign));
    end
  end

  always_ff @(posedge clk) begin
    update_access <= class_access;
    update_write <= class_flag;
    update_pixel <= class_pixel;
    update_foreign <= class_foreign;
  end

  // BYPASS SELECT
  // Counts live across shots, so the bypass is keyed on the pixel alone.
  assign near_match = stored_valid & (stored_pixel == update_pixel);
  assign far_match = older_valid & (older_pixel == update_pixel);
  assign old_counts = near_match ? stored_counts : (far_match ? older_counts : read_data);

  // SATURATING INCREMENT
  for (genvar k = 0; k < 8; k++) begin : g_field
    assign added_counts[4*k +: 4] = old_counts[4*k +: 4] + {3'd0, update_foreign[k] & (old_counts[4*k +: 4] != 4'hF)};
  end

  // An access write replaces the word, an access read leaves it.
  assign new_counts = (update_access & update_write) ? access_data : added_counts;
  assign write_enable = update_valid & (~update_access | update_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_valid <= 1'b0;
      older_valid <= 1'b0;
      access_reply_valid <= 1'b0;
    end else begin
      stored_valid <= write_enable;
      older_valid <= stored_valid;
      access_reply_valid <= update_valid & update_access;
    end
  end

  always_ff @(posedge clk) begin
    stored_pixel <= update_pixel;
    stored_counts <= new_counts;
    older_pixel <= stored_pixel;
    older_counts <= stored_counts;
  end

  // ACCESS REPLY
  always_ff @(posedge clk) begin
    if (update_valid & update_access) begin
      access_reply_data <= update_write ? 32'd0 : old_counts;
    end
  end

  assign active = update_valid | access_reply_valid;

endmodule
