// Spacing queue: four fired shots, each with its spacing index and shot number, popped at each accepted token.
module lpd_partition_spacing (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       push_valid,
  input  logic [2:0] push_index,
  input  logic [7:0] push_shot,
  input  logic       pop,

  output logic       empty,
  output logic [2:0] head_index,
  output logic [7:0] head_shot,
  output logic       push_full,
  output logic       active
);

  logic [3:0][10:0] entry;
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [2:0]       count;
  logic             full;
  logic             push;

  // A push meets a full queue when four entries are held before the edge, whatever pops at it.
  assign empty = count == 3'd0;
  assign full = count == 3'd4;
  assign push = push_valid & ~full;
  assign {head_index, head_shot} = entry[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      push_full <= 1'b0;
    end else begin
      count <= count + {2'd0, push} - {2'd0, pop};
      read_pointer <= read_pointer + {1'b0, pop};
      write_pointer <= write_pointer + {1'b0, push};
      push_full <= push_valid & full;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {push_index, push_shot};
    end
  end

  assign active = push_full;

endmodule
