// Word queue whose entries shift toward the head, so the head is a register.
module finkel_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  logic [WIDTH-1:0] entry [DEPTH+1];
  logic [DEPTH:0]   filled;            // thermometer, entry 0 first

  assign entry[DEPTH]  = '0;
  assign filled[DEPTH] = 1'b0;

  assign head  = entry[0];
  assign empty = !filled[0];
  assign full  = filled[DEPTH-1];

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled[DEPTH-1:0] <= '0;
    end else if (push && !pop) begin
      filled[DEPTH-1:0] <= {filled[DEPTH-2:0], 1'b1};
    end else if (pop && !push) begin
      filled[DEPTH-1:0] <= filled[DEPTH:1];
    end
  end

  // ENTRIES
  // A push that meets a pop goes into the last filled entry, which the pop
  // frees by shifting; otherwise it goes into the first empty one.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic last_filled;
    logic first_empty;

    assign last_filled = filled[i] && !filled[i+1];
    if (i == 0) begin : g_head
      assign first_empty = !filled[0];
    end else begin : g_body
      assign first_empty = filled[i-1] && !filled[i];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry[i] <= '0;
      end else if (pop) begin
        entry[i] <= (push && last_filled) ? push_data : entry[i+1];
      end else if (push && first_empty) begin
        entry[i] <= push_data;
      end
    end
  end

endmodule
