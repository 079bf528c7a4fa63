// Processing element with its own context store, ALU, register file and MAC.
module finkel_pe
  import finkel_pkg::*;
(
  input  logic                                   clk,          // free-running, writes the context store
  input  logic                                   datapath_clk, // gated to steps, restart and reset
  input  logic                                   rst_n,
  input  logic                                   restart,
  input  logic                                   scan_en,
  input  logic [CONTEXT_DEPTH-1:0]               ctx_write,
  input  logic [WORD_WIDTH-1:0]                  ctx_data,
  input  logic [$clog2(CONTEXT_DEPTH)-1:0]       ptr,
  input  logic [3:0]                             link_open,    // indexed by side
  input  logic [3:0][LINK_WIDTH-1:0]             link_in,
  output logic [3:0][LINK_WIDTH-1:0]             link_out
);

  // CONTEXT STORE
  logic [WORD_WIDTH-1:0] ctx [CONTEXT_DEPTH];

  for (genvar w = 0; w < CONTEXT_DEPTH; w++) begin : g_ctx
    logic                  word_clk;
    logic [WORD_WIDTH-1:0] word;

    finkel_clock_gate u_word_gate (
      .clk        (clk),
      .enable     (ctx_write[w]),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= ctx_data;
    end

    assign ctx[w] = word;
  end

  // FETCH
  // The out-link selects are held decoded, one bit per choice, so that only an AND-OR
  // lies between the registers and the link pins. LDI holds every select low.
  logic                  clear;
  logic [WORD_WIDTH-1:0] fetch_word;
  logic [WORD_WIDTH-1:9] instr;
  logic [5:0]            link_select [4];

  assign clear = !rst_n || restart;
  assign fetch_word = ctx[ptr];

  always_ff @(posedge datapath_clk) begin
    for (int side = 0; side < 4; side++) begin
      for (int choice = 0; choice < 6; choice++) begin
        if (clear) begin
          link_select[side][choice] <= 3'(choice) == OUT_ALU;
        end else begin
          link_select[side][choice] <= fetch_word[31:28] != OP_LDI && fetch_word[3*side+:3] == 3'(choice);
        end
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (clear) begin
      instr <= '0;
    end else begin
      instr <= fetch_word[WORD_WIDTH-1:9];
    end
  end

  // DECODE
  logic [3:0] op;
  logic [2:0] rd;
  logic       wr;
  logic [2:0] src_c;
  logic [2:0] src_b;
  logic [2:0] src_a;

  assign op = instr[31:28];
  assign rd = instr[27:25];
  assign wr = instr[24];
  assign src_c = instr[23:21];
  assign src_b = instr[20:18];
  assign src_a = instr[17:15];

  // OPERAND SELECT
  logic [LINK_WIDTH-1:0]        in_link [4];
  logic [LINK_WIDTH-1:0]        alu_q;
  logic [LINK_WIDTH-1:0]        mac_q;
  logic [LINK_WIDTH-1:0]        rf [RF_DEPTH];
  logic [LINK_WIDTH-1:0]        sources [8];
  logic signed [LINK_WIDTH-1:0] operand_a;
  logic [LINK_WIDTH-1:0]        operand_b;
  logic [LINK_WIDTH-1:0]        operand_c;

  assign sources[SRC_WEST] = in_link[SIDE_WEST];
  assign sources[SRC_EAST] = in_link[SIDE_EAST];
  assign sources[SRC_NEAR] = in_link[SIDE_NEAR];
  assign sources[SRC_FAR] = in_link[SIDE_FAR];
  assign sources[SRC_RF] = rf[rd];
  assign sources[SRC_ALU] = alu_q;
  assign sources[SRC_MAC] = mac_q;
  assign sources[SRC_ZERO] = '0;

  assign operand_a = sources[src_a];
  assign operand_b = sources[src_b];
  assign operand_c = sources[src_c];

  // ALU
  logic [LINK_WIDTH-1:0] alu_next;
  logic                  alu_writes;
  logic                  loads_constant;

  // LDI and LDC carry data in bit 24, so they always write the register file
  assign loads_constant = op == OP_LDI || op == OP_LDC;

  always_comb begin
    alu_next = alu_q;
    alu_writes = 1'b1;
    case (op)
      OP_ADD: alu_next = operand_a + operand_b;
      OP_SUB: alu_next = operand_a - operand_b;
      OP_AND: alu_next = operand_a & operand_b;
      OP_OR: alu_next = operand_a | operand_b;
      OP_XOR: alu_next = operand_a ^ operand_b;
      OP_SHL: alu_next = operand_a << operand_b[3:0];
      OP_SRA: alu_next = operand_a >>> operand_b[3:0];
      OP_MOV: alu_next = operand_a;
      OP_LDI: alu_next = instr[24:9];
      OP_LDC: alu_next = {11'b0, instr[24:20]};
      default: alu_writes = 1'b0;
    endcase
  end

  always_ff @(posedge datapath_clk) begin
    if (clear) begin
      alu_q <= '0;
    end else begin
      alu_q <= alu_next;
    end
  end

  // REGISTER FILE
  // Restart keeps the register file, so only reset clears it.
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      for (int r = 0; r < RF_DEPTH; r++) begin
        rf[r] <= '0;
      end
    end else if (!restart && alu_writes && (wr || loads_constant)) begin
      rf[rd] <= alu_next;
    end
  end

  // INPUT REGISTERS
  always_ff @(posedge datapath_clk) begin
    for (int side = 0; side < 4; side++) begin
      in_link[side] <= clear ? '0 : link_in[side];
    end
  end

  // MAC
  finkel_pe_mac u_mac (
    .clk  (datapath_clk),
    .clear(clear),
    .op   (op),
    .a    (operand_a),
    .b    (operand_b),
    .c    (operand_c),
    .mac_q(mac_q)
  );

  // OUT-LINKS
  logic [LINK_WIDTH-1:0] link_choice [6];

  assign link_choice[OUT_ALU] = alu_q;
  assign link_choice[OUT_MAC] = mac_q;
  assign link_choice[OUT_WEST] = in_link[SIDE_WEST];
  assign link_choice[OUT_EAST] = in_link[SIDE_EAST];
  assign link_choice[OUT_NEAR] = in_link[SIDE_NEAR];
  assign link_choice[OUT_FAR] = in_link[SIDE_FAR];

  for (genvar side = 0; side < 4; side++) begin : g_link
    logic [LINK_WIDTH-1:0] value;

    always_comb begin
      value = '0;
      for (int choice = 0; choice < 6; choice++) begin
        value |= link_choice[choice] & {LINK_WIDTH{link_select[side][choice]}};
      end
    end

    assign link_out[side] = value & {LINK_WIDTH{link_open[side]}};
  end

endmodule
