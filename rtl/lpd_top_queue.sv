// Queue whose head is always entry 0, so an empty queue loads its head directly.
module lpd_top_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [DEPTH-1:0]             valid;
  logic [DEPTH-1:0][WIDTH-1:0]  entry;
  logic [DEPTH-1:0]             kept_valid;
  logic [DEPTH-1:0][WIDTH-1:0]  kept_data;
  logic [DEPTH-1:0]             load;

  // SHIFT ON POP, PUSH INTO FIRST FREE ENTRY
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == DEPTH - 1) begin
        kept_valid[i] = valid[i] & ~pop;
        kept_data[i] = entry[i];
      end else begin
        kept_valid[i] = pop ? valid[i+1] : valid[i];
        kept_data[i] = pop ? entry[i+1] : entry[i];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        load[i] = push & ~kept_valid[i];
      end else begin
        load[i] = push & ~kept_valid[i] & kept_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= kept_valid | load;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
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
