// Two-entry photon skid of one lane on the south edge, with a registered ready.
module lpd_top_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        live,            // partition out of reset
  input  logic        photon_valid,
  input  logic [23:0] photon_data,
  output logic        photon_ready,
  output logic        lane_valid,
  output logic [23:0] lane_data,
  input  logic        lane_ready,
  output logic        busy
);

  logic        taken;
  logic        head_free;
  logic        spare_valid;
  logic [23:0] spare_data;
  logic        spare_valid_next;
  logic        offered;

  assign taken = photon_valid & photon_ready;
  assign head_free = ~lane_valid | lane_ready;
  assign spare_valid_next = head_free ? (spare_valid & taken) : (spare_valid | taken);

  // VALID AND READY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      spare_valid <= 1'b0;
      photon_ready <= 1'b0;
      offered <= 1'b0;
    end else begin
      if (head_free) begin
        lane_valid <= spare_valid | taken;
      end
      spare_valid <= spare_valid_next;
      photon_ready <= live & ~spare_valid_next;
      offered <= photon_valid;
    end
  end

  // WORDS
  always_ff @(posedge clk) begin
    if (head_free) begin
      lane_data <= spare_valid ? spare_data : photon_data;
    end
    if (taken) begin
      spare_data <= photon_data;
    end
  end

  // A lane is idle only when nothing is offered at the port and the skid is empty.
  assign busy = offered | lane_valid | spare_valid;

endmodule
