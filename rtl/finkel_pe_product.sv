// Partial products of a * b + c * 2^15 reduced to a sum and a carry vector.
module finkel_pe_product
  import finkel_pkg::*;
(
  input  logic [LINK_WIDTH-1:0] a,
  input  logic [LINK_WIDTH-1:0] b,
  input  logic [LINK_WIDTH-1:0] c,
  output logic [32:0]           sum,
  output logic [32:7]           carry
);

  // PARTIAL PRODUCTS
  // Rows 0-15 are the Baugh-Wooley array of a * b. Row 16 holds c * 2^15 together with the
  // array's correction constant (-2^31 modulo 2^40), and row 0 bit 16 holds its +2^16.
  localparam int ROWS = 17;

  logic [ACC_WIDTH-1:0] partial [ROWS];

  always_comb begin
    for (int i = 0; i < LINK_WIDTH - 1; i++) begin
      partial[i] = ACC_WIDTH'({~(a[15] & b[i]), a[14:0] & {15{b[i]}}}) << i;
    end
    partial[0][16] = 1'b1;
    partial[15] = ACC_WIDTH'({a[15] & b[15], ~(a[14:0] & {15{b[15]}})}) << 15;
    partial[16] = {8'hFF, ~c[15], c, 15'b0};
  end

  // CARRY-SAVE TREE
  function automatic logic [2*ACC_WIDTH-1:0] compress(
    input logic [ACC_WIDTH-1:0] x,
    input logic [ACC_WIDTH-1:0] y,
    input logic [ACC_WIDTH-1:0] z
  );
    logic [ACC_WIDTH-1:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {majority << 1, x ^ y ^ z};
  endfunction

  logic [ACC_WIDTH-1:0] level1 [12];
  logic [ACC_WIDTH-1:0] level2 [8];
  logic [ACC_WIDTH-1:0] level3 [6];
  logic [ACC_WIDTH-1:0] level4 [4];
  logic [ACC_WIDTH-1:0] level5 [3];
  logic [ACC_WIDTH-1:0] tree_sum;
  logic [ACC_WIDTH-1:0] tree_carry;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      {level1[2*k+1], level1[2*k]} = compress(partial[3*k], partial[3*k+1], partial[3*k+2]);
    end
    level1[10] = partial[15];
    level1[11] = partial[16];

    for (int k = 0; k < 4; k++) begin
      {level2[2*k+1], level2[2*k]} = compress(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end

    for (int k = 0; k < 2; k++) begin
      {level3[2*k+1], level3[2*k]} = compress(level2[3*k], level2[3*k+1], level2[3*k+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int k = 0; k < 2; k++) begin
      {level4[2*k+1], level4[2*k]} = compress(level3[3*k], level3[3*k+1], level3[3*k+2]);
    end

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    {tree_carry, tree_sum} = compress(level5[0], level5[1], level5[2]);
  end

  // Carry bits 6:0 and 39:33 are always zero and sum bits 39:33 repeat bit 32, so only the
  // bits in between leave the tree.
  assign sum = tree_sum[32:0];
  assign carry = tree_carry[32:7];

endmodule
