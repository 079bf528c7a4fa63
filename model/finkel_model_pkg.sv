package finkel_model_pkg;

  import finkel_pkg::*;

  localparam int DEPTH = CONTEXT_DEPTH;
  localparam int PES = 4;

  // AXI RESPONSES
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_AXI_STATUS = 16'h0004;

  function automatic logic [15:0] region_ctrl_addr(int r);
    return 16'h0100 + 16 * r;
  endfunction

  function automatic logic [15:0] region_shape_addr(int r);
    return 16'h0104 + 16 * r;
  endfunction

  function automatic logic [15:0] region_steps_addr(int r);
    return 16'h0108 + 16 * r;
  endfunction

  function automatic logic [15:0] lane_ctrl_addr(int k);
    return 16'h0200 + 16 * k;
  endfunction

  function automatic logic [15:0] lane_masks_addr(int k);
    return 16'h0204 + 16 * k;
  endfunction

  function automatic logic [15:0] lane_count_addr(int k);
    return 16'h0208 + 16 * k;
  endfunction

  function automatic logic [15:0] load_cmd_addr(int b);
    return 16'h0300 + 16 * b;
  endfunction

  function automatic logic [15:0] load_status_addr(int b);
    return 16'h0304 + 16 * b;
  endfunction

  function automatic logic [15:0] bist_cmd_addr(int b);
    return 16'h0400 + 16 * b;
  endfunction

  function automatic logic [15:0] bist_status_addr(int b);
    return 16'h0404 + 16 * b;
  endfunction

  function automatic logic [15:0] sram_addr(int b, int w);
    return 16'h8000 + 2048 * b + 8 * w;
  endfunction

  function automatic logic [15:0] sram_parity_addr(int b, int w);
    return 16'h8004 + 2048 * b + 8 * w;
  endfunction

  // CONTEXT WORD ENCODING
  function automatic logic [31:0] encode(logic [3:0] op, logic [2:0] rd, logic wr,
                                         logic [2:0] src_a, logic [2:0] src_b, logic [2:0] src_c,
                                         logic [2:0] sel_west, logic [2:0] sel_east,
                                         logic [2:0] sel_near, logic [2:0] sel_far);
    return {op, rd, wr, src_c, src_b, src_a, 3'b000, sel_far, sel_near, sel_east, sel_west};
  endfunction

  function automatic logic [31:0] encode_ldi(logic [2:0] rd, logic [15:0] imm);
    return {OP_LDI, rd, imm, 9'd0};
  endfunction

  function automatic logic [31:0] encode_ldc(logic [2:0] rd, logic [1:0] pos_row, logic [2:0] pos_col,
                                             logic [2:0] sel_west, logic [2:0] sel_east,
                                             logic [2:0] sel_near, logic [2:0] sel_far);
    return {OP_LDC, rd, pos_row, pos_col, 8'd0, sel_far, sel_near, sel_east, sel_west};
  endfunction

  function automatic logic [1:0] parity_bits(logic [31:0] data);
    return {^data[31:16], ^data[15:0]};
  endfunction

  // ARITHMETIC
  function automatic longint sext16(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint wrap40(longint value);
    return (value <<< 24) >>> 24;
  endfunction

  function automatic logic [15:0] q15(longint acc);
    longint rounded;
    rounded = (acc + 64'sd16384) >>> 15;
    if (rounded > 32767) return 16'h7fff;
    if (rounded < -32768) return 16'h8000;
    return rounded[15:0];
  endfunction

  class finkel_model;

    // CONTEXT STORE AND SRAM
    logic [31:0] ctx [TILES][PES][DEPTH];
    logic [33:0] sram [TILES][SRAM_WORDS];

    // TILE AND PE STATE
    int ptr [TILES];
    logic [31:0] instr [TILES][PES];
    logic [15:0] in_reg [TILES][PES][4];
    logic [15:0] alu_q [TILES][PES];
    logic [15:0] rf [TILES][PES][RF_DEPTH];
    logic [3:0] mac1_op [TILES][PES];
    logic [15:0] mac1_a [TILES][PES];
    logic [15:0] mac1_b [TILES][PES];
    logic [15:0] mac1_c [TILES][PES];
    logic [3:0] mac2_op [TILES][PES];
    longint mac2_product [TILES][PES];
    logic [15:0] mac2_c [TILES][PES];
    longint acc [TILES][PES];
    logic [15:0] mac_q [TILES][PES];

    // SPINE STATE
    logic [31:0] hop [TILES][3];        // indexed by receiving tile and side (west, east, near)
    logic [31:0] lane_reg [LANES];
    int unsigned steps [REGIONS];
    int fetch_ptr [REGIONS];            // the spine's copy of the region's context pointer
    int next_slot [REGIONS];            // index of the context word that the next step executes

    // REGION TABLE
    bit region_enable [REGIONS];
    bit region_run [REGIONS];
    int origin_row [REGIONS];
    int origin_col [REGIONS];
    int width_field [REGIONS];
    int height_field [REGIONS];
    int ii_field [REGIONS];

    // LANE TABLE
    int lane_owner [LANES];
    bit lane_in_enable [LANES];
    bit lane_out_enable [LANES];
    bit lane_row [LANES];
    int lane_drop [LANES];
    logic [DEPTH-1:0] pop_mask [LANES];
    logic [DEPTH-1:0] push_mask [LANES];
    int drop_seen [LANES];              // pushes since the owner's last restart or the core reset, up to 255
    int unsigned pushed_count [LANES];
    int unsigned popped_count [LANES];

    // STREAMS
    logic [31:0] in_words [LANES][$];
    int in_index [LANES];
    logic [31:0] out_words [LANES][$];

    function new();
      foreach (ctx[t, p, w]) ctx[t][p][w] = 32'd0;
      foreach (sram[b, a]) sram[b][a] = 34'd0;
      core_reset();
    endfunction

    // Everything but the context store and the SRAM contents.
    function void core_reset();
      for (int t = 0; t < TILES; t++) begin
        clear_tile(t);
        for (int p = 0; p < PES; p++)
          for (int i = 0; i < RF_DEPTH; i++) rf[t][p][i] = 16'd0;
        for (int s = 0; s < 3; s++) hop[t][s] = 32'd0;
      end
      for (int r = 0; r < REGIONS; r++) begin
        region_enable[r] = 0;
        region_run[r] = 0;
        origin_row[r] = 0;
        origin_col[r] = 0;
        width_field[r] = 0;
        height_field[r] = 0;
        ii_field[r] = 0;
        steps[r] = 0;
        fetch_ptr[r] = 0;
        next_slot[r] = 0;
      end
      for (int k = 0; k < LANES; k++) begin
        lane_reg[k] = 32'd0;
        lane_owner[k] = 0;
        lane_in_enable[k] = 0;
        lane_out_enable[k] = 0;
        lane_row[k] = 0;
        lane_drop[k] = 0;
        pop_mask[k] = '0;
        push_mask[k] = '0;
        drop_seen[k] = 0;
        pushed_count[k] = 0;
        popped_count[k] = 0;
      end
      flush_streams();
    endfunction

    function void flush_streams();
      for (int k = 0; k < LANES; k++) begin
        in_words[k].delete();
        in_index[k] = 0;
        out_words[k].delete();
      end
    endfunction

    // PE state that both reset and restart clear
    function void clear_tile(int t);
      ptr[t] = 0;
      for (int p = 0; p < PES; p++) begin
        instr[t][p] = 32'd0;
        for (int s = 0; s < 4; s++) in_reg[t][p][s] = 16'd0;
        alu_q[t][p] = 16'd0;
        mac1_op[t][p] = 4'd0;
        mac1_a[t][p] = 16'd0;
        mac1_b[t][p] = 16'd0;
        mac1_c[t][p] = 16'd0;
        mac2_op[t][p] = 4'd0;
        mac2_product[t][p] = 0;
        mac2_c[t][p] = 16'd0;
        acc[t][p] = 0;
        mac_q[t][p] = 16'd0;
      end
    endfunction

    // REGION MEMBERSHIP
    function int tile_region(int t);
      int row = t / 4;
      int col = t % 4;
      for (int r = 0; r < REGIONS; r++) begin
        if (!region_enable[r]) continue;
        if (row < origin_row[r] || row > origin_row[r] + height_field[r]) continue;
        if (col < origin_col[r] || col > origin_col[r] + width_field[r]) continue;
        return r;
      end
      return -1;
    endfunction

    function int region_ii(int r);
      return ii_field[r] + 1;
    endfunction

    // REGISTER MIRROR
    function void write_reg(logic [15:0] addr, logic [31:0] data);
      int index;
      if (addr >= 16'h0100 && addr < 16'h0180) begin
        index = (addr - 16'h0100) / 16;
        case (addr[3:0])
          4'h0: begin
            region_enable[index] = data[0];
            region_run[index] = data[1];
            if (data[2]) restart(index);
          end
          4'h4: begin
            origin_col[index] = data[1:0];
            origin_row[index] = data[4];
            width_field[index] = data[9:8];
            height_field[index] = data[12];
            ii_field[index] = (data[19:16] > DEPTH - 1) ? DEPTH - 1 : data[19:16];
          end
          default: ;
        endcase
        clear_free_hops();
      end else if (addr >= 16'h0200 && addr < 16'h0240) begin
        index = (addr - 16'h0200) / 16;
        case (addr[3:0])
          4'h0: begin
            lane_owner[index] = data[2:0];
            lane_in_enable[index] = data[4];
            lane_out_enable[index] = data[5];
            lane_row[index] = data[6];
            lane_drop[index] = data[15:8];
          end
          4'h4: begin
            pop_mask[index] = data[DEPTH-1:0];
            push_mask[index] = data[16+DEPTH-1:16];
          end
          default: ;
        endcase
      end else if (addr >= 16'h8000 && addr < 16'hC000) begin
        index = (addr - 16'h8000) / 2048;
        if (addr[2])
          sram[index][addr[10:3]] = {~parity_bits(data), data};
        else
          sram[index][addr[10:3]] = {parity_bits(data), data};
      end
    endfunction

    // Expected read value of a register that the model can predict; returns 0 if it cannot.
    function bit read_reg(logic [15:0] addr, output logic [31:0] data);
      int index;
      data = 32'd0;
      if (addr == ADDR_ID) begin
        data = 32'h464B0000 | DEPTH;
        return 1;
      end
      if (addr >= 16'h0100 && addr < 16'h0180) begin
        index = (addr - 16'h0100) / 16;
        case (addr[3:0])
          4'h0: data = {30'd0, region_run[index], region_enable[index]};
          4'h4: begin
            data[1:0] = origin_col[index];
            data[4] = origin_row[index];
            data[9:8] = width_field[index];
            data[12] = height_field[index];
            data[19:16] = ii_field[index];
          end
          4'h8: data = steps[index];
          default: return 0;
        endcase
        return 1;
      end
      if (addr >= 16'h0200 && addr < 16'h0240) begin
        index = (addr - 16'h0200) / 16;
        case (addr[3:0])
          4'h0: begin
            data[2:0] = lane_owner[index];
            data[4] = lane_in_enable[index];
            data[5] = lane_out_enable[index];
            data[6] = lane_row[index];
            data[15:8] = lane_drop[index];
          end
          4'h4: begin
            data[DEPTH-1:0] = pop_mask[index];
            data[16+DEPTH-1:16] = push_mask[index];
          end
          4'h8: data = {popped_count[index][15:0], pushed_count[index][15:0]};
          default: return 0;
        endcase
        return 1;
      end
      if (addr >= 16'h8000 && addr < 16'hC000) begin
        index = (addr - 16'h8000) / 2048;
        if (addr[2])
          data = {30'd0, sram[index][addr[10:3]][33:32]};
        else
          data = sram[index][addr[10:3]][31:0];
        return 1;
      end
      return 0;
    endfunction

    // LOAD ENGINE
    // Returns 1 on success, or 0 with the address of the word that failed parity.
    function bit load(int b, int base, output int fail_addr);
      int region = tile_region(b);
      int row_offset = (region < 0) ? 0 : 2 * origin_row[region];
      int col_offset = (region < 0) ? 0 : 2 * origin_col[region];
      fail_addr = 0;
      for (int i = 0; i < PES * DEPTH; i++) begin
        int address = (base + i) % SRAM_WORDS;
        logic [33:0] stored = sram[b][address];
        logic [31:0] word = stored[31:0];
        if (stored[33:32] != parity_bits(word)) begin
          fail_addr = address;
          return 0;
        end
        if (word[31:28] == OP_LDC) begin
          word[24:23] = word[24:23] + row_offset[1:0];
          word[22:20] = word[22:20] + col_offset[2:0];
        end
        ctx[b][i / DEPTH][i % DEPTH] = word;
      end
      return 1;
    endfunction

    function void bist(int b);
      foreach (sram[b][a]) sram[b][a] = 34'd0;
    endfunction

    // A hop register whose receiving tile is in no region holds zero
    function void clear_free_hops();
      for (int t = 0; t < TILES; t++) begin
        if (tile_region(t) >= 0) continue;
        for (int s = 0; s < 3; s++) hop[t][s] = 32'd0;
      end
    endfunction

    // RESTART
    function void restart(int r);
      for (int t = 0; t < TILES; t++) begin
        if (tile_region(t) != r) continue;
        clear_tile(t);
        for (int s = 0; s < 3; s++) hop[t][s] = 32'd0;
      end
      for (int k = 0; k < LANES; k++) begin
        if (lane_owner[k] != r) continue;
        lane_reg[k] = 32'd0;
        drop_seen[k] = 0;
      end
      steps[r] = 0;
      fetch_ptr[r] = 0;
      next_slot[r] = 0;
    endfunction

    // PE DATAPATH
    function logic [15:0] out_link(int t, int p, int side);
      logic [31:0] word = instr[t][p];
      logic [2:0] sel;
      if (word[31:28] == OP_LDI) return 16'd0;
      sel = word[3*side +: 3];
      case (sel)
        3'd0: return alu_q[t][p];
        3'd1: return mac_q[t][p];
        3'd2: return in_reg[t][p][SIDE_WEST];
        3'd3: return in_reg[t][p][SIDE_EAST];
        3'd4: return in_reg[t][p][SIDE_NEAR];
        3'd5: return in_reg[t][p][SIDE_FAR];
        default: return 16'd0;
      endcase
    endfunction

    function logic [15:0] operand(int t, int p, logic [2:0] source);
      case (source)
        3'd0: return in_reg[t][p][SIDE_WEST];
        3'd1: return in_reg[t][p][SIDE_EAST];
        3'd2: return in_reg[t][p][SIDE_NEAR];
        3'd3: return in_reg[t][p][SIDE_FAR];
        3'd4: return rf[t][p][instr[t][p][27:25]];
        3'd5: return alu_q[t][p];
        3'd6: return mac_q[t][p];
        default: return 16'd0;
      endcase
    endfunction

    // Tile port as it stands during a step, with the isolation gate applied
    function logic [31:0] tile_out(int t, int side);
      int region = tile_region(t);
      int across;
      logic [15:0] low, high;
      if (region < 0) return 32'd0;
      case (side)
        SIDE_WEST: begin
          if (t % 4 == 0 || tile_region(t - 1) != region) return 32'd0;
          low = out_link(t, 0, SIDE_WEST);
          high = out_link(t, 2, SIDE_WEST);
        end
        SIDE_EAST: begin
          if (t % 4 == 3 || tile_region(t + 1) != region) return 32'd0;
          low = out_link(t, 1, SIDE_EAST);
          high = out_link(t, 3, SIDE_EAST);
        end
        SIDE_NEAR: begin
          across = (t < 4) ? t + 4 : t - 4;
          if (tile_region(across) != region) return 32'd0;
          low = out_link(t, 0, SIDE_NEAR);
          high = out_link(t, 1, SIDE_NEAR);
        end
        default: begin
          if (lane_owner[t % 4] != region) return 32'd0;
          low = out_link(t, 2, SIDE_FAR);
          high = out_link(t, 3, SIDE_FAR);
        end
      endcase
      return {high, low};
    endfunction

    function logic [31:0] tile_in(int t, int side);
      int region = tile_region(t);
      case (side)
        SIDE_WEST: return (t % 4 == 0) ? 32'd0 : hop[t][0];
        SIDE_EAST: return (t % 4 == 3) ? 32'd0 : hop[t][1];
        SIDE_NEAR: return hop[t][2];
        default: return (region >= 0 && lane_owner[t % 4] == region) ? lane_reg[t % 4] : 32'd0;
      endcase
    endfunction

    // Link input of one PE side, from a neighbour in the tile or from the tile port
    function logic [15:0] link_in(int t, int p, int side);
      int row = p / 2;
      int col = p % 2;
      logic [31:0] port;
      case (side)
        SIDE_WEST: begin
          if (col == 1) return out_link(t, p - 1, SIDE_EAST);
          port = tile_in(t, SIDE_WEST);
          return row ? port[31:16] : port[15:0];
        end
        SIDE_EAST: begin
          if (col == 0) return out_link(t, p + 1, SIDE_WEST);
          port = tile_in(t, SIDE_EAST);
          return row ? port[31:16] : port[15:0];
        end
        SIDE_NEAR: begin
          if (row == 1) return out_link(t, p - 2, SIDE_FAR);
          port = tile_in(t, SIDE_NEAR);
          return col ? port[31:16] : port[15:0];
        end
        default: begin
          if (row == 0) return out_link(t, p + 2, SIDE_NEAR);
          port = tile_in(t, SIDE_FAR);
          return col ? port[31:16] : port[15:0];
        end
      endcase
    endfunction

    // STEP
    // Performs one step of region r; returns 0 without change if a lane would stall it.
    function bit step(int r);
      int n = steps[r];
      bit has_slot = (n >= 1);
      int slot = has_slot ? next_slot[r] : 0;
      bit member [TILES];
      logic [15:0] next_in [TILES][PES][4];
      logic [31:0] next_hop [TILES][3];
      logic [31:0] next_lane [LANES];

      if (!region_enable[r]) return 0;

      // lane readiness
      for (int k = 0; k < LANES; k++) begin
        if (lane_owner[k] != r || !lane_in_enable[k]) continue;
        if (has_slot && pop_mask[k][slot] && in_index[k] >= in_words[k].size()) return 0;
      end

      for (int t = 0; t < TILES; t++) member[t] = (tile_region(t) == r);

      // links, hops and lanes as they stand during the step
      for (int t = 0; t < TILES; t++) begin
        if (!member[t]) continue;
        for (int p = 0; p < PES; p++)
          for (int s = 0; s < 4; s++) next_in[t][p][s] = link_in(t, p, s);
        next_hop[t][0] = (t % 4 == 0) ? 32'd0 : tile_out(t - 1, SIDE_EAST);
        next_hop[t][1] = (t % 4 == 3) ? 32'd0 : tile_out(t + 1, SIDE_WEST);
        next_hop[t][2] = tile_out((t < 4) ? t + 4 : t - 4, SIDE_NEAR);
      end

      for (int k = 0; k < LANES; k++) begin
        next_lane[k] = lane_reg[k];
        if (lane_owner[k] != r) continue;
        if (lane_out_enable[k] && has_slot && push_mask[k][slot]) begin
          logic [31:0] word = tile_out(k + 4 * lane_row[k], SIDE_FAR);
          bit discard = drop_seen[k] < lane_drop[k];
          if (!member[k + 4 * lane_row[k]]) word = 32'd0;
          if (drop_seen[k] < 255) drop_seen[k]++;
          if (!discard) begin
            out_words[k].push_back(word);
            pushed_count[k]++;
          end
        end
        if (lane_in_enable[k] && has_slot && pop_mask[k][slot]) begin
          next_lane[k] = in_words[k][in_index[k]];
          in_index[k]++;
          popped_count[k]++;
        end
      end

      // operations
      for (int t = 0; t < TILES; t++) begin
        if (!member[t]) continue;
        for (int p = 0; p < PES; p++) execute(t, p);
        for (int p = 0; p < PES; p++) begin
          instr[t][p] = ctx[t][p][ptr[t]];
          for (int s = 0; s < 4; s++) in_reg[t][p][s] = next_in[t][p][s];
        end
        ptr[t] = (ptr[t] == ii_field[r] || ptr[t] == DEPTH - 1) ? 0 : ptr[t] + 1;
        for (int s = 0; s < 3; s++) hop[t][s] = next_hop[t][s];
      end
      for (int k = 0; k < LANES; k++) lane_reg[k] = next_lane[k];
      next_slot[r] = fetch_ptr[r];
      fetch_ptr[r] = (fetch_ptr[r] == ii_field[r] || fetch_ptr[r] == DEPTH - 1) ? 0 : fetch_ptr[r] + 1;
      steps[r]++;
      return 1;
    endfunction

    // Register updates of one PE at a step; links are committed by the caller.
    function void execute(int t, int p);
      logic [31:0] word = instr[t][p];
      logic [3:0] op = word[31:28];
      logic [2:0] rd = word[27:25];
      logic [15:0] a = operand(t, p, word[17:15]);
      logic [15:0] b = operand(t, p, word[20:18]);
      logic [15:0] c = operand(t, p, word[23:21]);
      logic [15:0] result;
      bit alu_write = 1;
      longint next_acc = acc[t][p];

      case (op)
        OP_ADD: result = a + b;
        OP_SUB: result = a - b;
        OP_AND: result = a & b;
        OP_OR: result = a | b;
        OP_XOR: result = a ^ b;
        OP_SHL: result = a << b[3:0];
        OP_SRA: result = $signed(a) >>> b[3:0];
        OP_MOV: result = a;
        OP_LDI: result = word[24:9];
        OP_LDC: result = {11'd0, word[24:23], word[22:20]};
        default: begin
          result = alu_q[t][p];
          alu_write = 0;
        end
      endcase

      // accumulate stage
      case (mac2_op[t][p])
        OP_MUL: next_acc = mac2_product[t][p];
        OP_MACC: next_acc = wrap40(acc[t][p] + mac2_product[t][p]);
        OP_MADD: next_acc = wrap40(mac2_product[t][p] + sext16(mac2_c[t][p]) * 32768);
        default: ;
      endcase
      mac_q[t][p] = q15(acc[t][p]);
      acc[t][p] = next_acc;

      // product stage
      mac2_op[t][p] = mac1_op[t][p];
      mac2_product[t][p] = sext16(mac1_a[t][p]) * sext16(mac1_b[t][p]);
      mac2_c[t][p] = mac1_c[t][p];

      // operand stage
      mac1_op[t][p] = (op == OP_MUL || op == OP_MACC || op == OP_MADD) ? op : OP_NOP;
      mac1_a[t][p] = a;
      mac1_b[t][p] = b;
      mac1_c[t][p] = c;

      // LDI and LDC hold data in bit 24, so they always write rf[rd]
      if (alu_write) begin
        alu_q[t][p] = result;
        if (word[24] || op == OP_LDI || op == OP_LDC) rf[t][p][rd] = result;
      end
    endfunction

    // Steps region r until it stalls on an input lane or reaches the limit; returns the steps taken.
    function int run(int r, int limit);
      int count = 0;
      while (count < limit && step(r)) count++;
      return count;
    endfunction

  endclass

endpackage
