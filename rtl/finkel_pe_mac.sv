// Pipelined 16x16 signed multiply-accumulate with a 40-bit accumulator and Q15 output.
module finkel_pe_mac
  import finkel_pkg::*;
(
  input  logic                  clk,
  input  logic                  clear,
  input  logic [3:0]            op,
  input  logic [LINK_WIDTH-1:0] a,
  input  logic [LINK_WIDTH-1:0] b,
  input  logic [LINK_WIDTH-1:0] c,
  output logic [LINK_WIDTH-1:0] mac_q
);

  // OPERAND STAGE
  logic [LINK_WIDTH-1:0] operand_a;
  logic [LINK_WIDTH-1:0] operand_b;
  logic [LINK_WIDTH-1:0] operand_c;   // zero unless MADD
  logic                  operand_valid;
  logic                  operand_accumulate;

  always_ff @(posedge clk) begin
    if (clear) begin
      operand_a <= '0;
      operand_b <= '0;
      operand_c <= '0;
      operand_valid <= 1'b0;
      operand_accumulate <= 1'b0;
    end else begin
      operand_a <= a;
      operand_b <= b;
      operand_c <= (op == OP_MADD) ? c : '0;
      operand_valid <= op inside {OP_MUL, OP_MACC, OP_MADD};
      operand_accumulate <= op == OP_MACC;
    end
  end

  // PARTIAL PRODUCT TREE
  logic [32:0] tree_sum;
  logic [32:7] tree_carry;

  finkel_pe_product u_product (
    .a    (operand_a),
    .b    (operand_b),
    .c    (operand_c),
    .sum  (tree_sum),
    .carry(tree_carry)
  );

  // PRODUCT STAGE
  logic [32:0] product_sum;
  logic [32:7] product_carry;
  logic        product_valid;
  logic        product_accumulate;

  always_ff @(posedge clk) begin
    if (clear) begin
      product_sum <= '0;
      product_carry <= '0;
      product_valid <= 1'b0;
      product_accumulate <= 1'b0;
    end else begin
      product_sum <= tree_sum;
      product_carry <= tree_carry;
      product_valid <= operand_valid;
      product_accumulate <= operand_accumulate;
    end
  end

  // ACCUMULATE STAGE
  logic [ACC_WIDTH-1:0] acc;
  logic [ACC_WIDTH-1:0] acc_base;

  assign acc_base = product_accumulate ? acc : '0;

  always_ff @(posedge clk) begin
    if (clear) begin
      acc <= '0;
    end else if (product_valid) begin
      acc <= acc_base + {{(ACC_WIDTH - 33){product_sum[32]}}, product_sum} + {{(ACC_WIDTH - 33){1'b0}}, product_carry, 7'b0};
    end
  end

  // Q15 RESULT
  // The rounding add is one bit wider than acc so that it cannot wrap near the top of the range.
  logic [ACC_WIDTH:0] rounded;
  logic               in_range;

  assign rounded = {acc[ACC_WIDTH-1], acc} + (ACC_WIDTH + 1)'(1 << 14);
  assign in_range = rounded[ACC_WIDTH:30] == {(ACC_WIDTH - 29){rounded[30]}};

  always_ff @(posedge clk) begin
    if (clear) begin
      mac_q <= '0;
    end else if (in_range) begin
      mac_q <= rounded[30:15];
    end else begin
      mac_q <= {rounded[ACC_WIDTH], {(LINK_WIDTH - 1){~rounded[ACC_WIDTH]}}};
    end
  end

endmodule
