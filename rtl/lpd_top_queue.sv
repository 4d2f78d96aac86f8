// Four-entry queue whose head is always entry 0, so an empty queue loads its head directly.
module lpd_top_queue #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [3:0]             valid;
  logic [3:0][WIDTH-1:0]  entry;
  logic [3:0]             kept_valid;
  logic [3:0][WIDTH-1:0]  kept_data;
  logic [3:0]             load;

  // SHIFT ON POP, PUSH INTO FIRST FREE ENTRY
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (i == 3) begin
        kept_valid[i] = valid[i] & ~pop;
        kept_data[i] = entry[i];
      end else begin
        kept_valid[i] = pop ? valid[i+1] : valid[i];
        kept_data[i] = pop ? entry[i+1] : entry[i];
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (i == 0) begin
        load[i] = push & ~kept_valid[i];
      end else begin
        load[i] = push & ~kept_valid[i] & kept_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 4'b0000;
    end else begin
      valid <= kept_valid | load;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (load[i]) begin
        entry[i] <= push_data;
      end else if (pop) begin
        entry[i] <= kept_data[i];
      end
    end
  end

  assign head_valid = valid[0];
  assign head_data = entry[0];

endmodule
