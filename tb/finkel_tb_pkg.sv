package finkel_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import finkel_pkg::*;
  import finkel_model_pkg::*;

  localparam int WORDS = 4 * CONTEXT_DEPTH;
  localparam int AXI_TIMEOUT = 4000;
  localparam int MAX_ERRORS = 20;

  class finkel_bench;

    virtual finkel_tb_if vif;
    finkel_model model;
    int errors;

    function new(virtual finkel_tb_if bus);
      vif = bus;
      model = new();
      errors = 0;
    endfunction

    // REPORTING
    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", vif.cycle_count, message);
      if (errors >= MAX_ERRORS) begin
        $display("BENCH FAIL (%0d errors, stopped)", errors);
        $finish;
      end
    endfunction

    task cycles(int count);
      repeat (count) @(negedge vif.clk_core);
    endtask

    // AXI4-LITE MASTER
    longint unsigned last_aw_cycle;
    longint unsigned last_ar_cycle;
    longint unsigned last_r_cycle;

    // Returns at the sample point just before a clk_axi edge.
    task axi_wait_edge();
      do @(posedge vif.sample_tick); while (!vif.axi_edge_next);
    endtask

    // One process per direction runs the handshakes and the tasks below only hand it the request.
    // This keeps the build small, because the simulator inlines a waiting task at every call.
    logic [15:0] write_addr;
    logic [31:0] write_data;
    logic [3:0] write_strb;
    logic [1:0] write_result;
    logic [15:0] read_addr;
    logic [31:0] read_data;
    logic [1:0] read_result;

    task axi_write_engine();
      bit aw_done, w_done, b_done, aw_fire, w_fire, b_fire;
      logic [1:0] b_resp;
      int waited;
      forever begin
        wait (vif.write_go);
        aw_done = 0;
        w_done = 0;
        b_done = 0;
        waited = 0;
        write_result = 2'bxx;
        vif.axil_awaddr = write_addr;
        vif.axil_awvalid = 1;
        vif.axil_wdata = write_data;
        vif.axil_wstrb = write_strb;
        vif.axil_wvalid = 1;
        while (!b_done) begin
          axi_wait_edge();
          aw_fire = vif.axil_awvalid && vif.axil_awready;
          w_fire = vif.axil_wvalid && vif.axil_wready;
          b_fire = vif.axil_bready && vif.axil_bvalid;
          b_resp = vif.axil_bresp;
          @(negedge vif.clk_core);
          if (!vif.rst_axil_n) begin
            vif.axi_aborted = 1;
            break;
          end
          if (aw_fire) begin
            vif.axil_awvalid = 0;
            aw_done = 1;
            last_aw_cycle = vif.cycle_count;
          end
          if (w_fire) begin
            vif.axil_wvalid = 0;
            w_done = 1;
          end
          if (b_fire) begin
            vif.axil_bready = 0;
            b_done = 1;
            write_result = b_resp;
          end else if (aw_done && w_done) begin
            vif.axil_bready = 1;
          end
          waited++;
          if (waited > AXI_TIMEOUT) begin
            fail($sformatf("AXI write 0x%04h: no response", write_addr));
            break;
          end
        end
        vif.axil_awvalid = 0;
        vif.axil_wvalid = 0;
        vif.axil_bready = 0;
        vif.write_go = 0;
      end
    endtask

    task axi_read_engine();
      bit ar_done, r_done, ar_fire, r_fire;
      logic [31:0] r_data;
      logic [1:0] r_resp;
      int waited;
      forever begin
        wait (vif.read_go);
        ar_done = 0;
        r_done = 0;
        waited = 0;
        read_data = 'x;
        read_result = 2'bxx;
        vif.axil_araddr = read_addr;
        vif.axil_arvalid = 1;
        while (!r_done) begin
          axi_wait_edge();
          ar_fire = vif.axil_arvalid && vif.axil_arready;
          r_fire = vif.axil_rready && vif.axil_rvalid;
          r_data = vif.axil_rdata;
          r_resp = vif.axil_rresp;
          @(negedge vif.clk_core);
          if (!vif.rst_axil_n) begin
            vif.axi_aborted = 1;
            break;
          end
          if (ar_fire) begin
            vif.axil_arvalid = 0;
            ar_done = 1;
            vif.ar_accepted = 1;
            last_ar_cycle = vif.cycle_count;
          end
          if (r_fire) begin
            vif.axil_rready = 0;
            r_done = 1;
            read_data = r_data;
            read_result = r_resp;
            last_r_cycle = vif.cycle_count;
          end else if (ar_done) begin
            vif.axil_rready = 1;
          end
          waited++;
          if (waited > AXI_TIMEOUT) begin
            fail($sformatf("AXI read 0x%04h: no response", read_addr));
            break;
          end
        end
        vif.axil_arvalid = 0;
        vif.axil_rready = 0;
        vif.read_go = 0;
      end
    endtask

    task axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             output logic [1:0] resp);
      write_addr = addr;
      write_data = data;
      write_strb = strb;
      vif.write_go = 1;
      wait (!vif.write_go);
      resp = write_result;
    endtask

    task axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
      read_addr = addr;
      vif.read_go = 1;
      wait (!vif.read_go);
      data = read_data;
      resp = read_result;
    endtask

    function string resp_name(logic [1:0] resp);
      case (resp)
        RESP_OKAY: return "OKAY";
        2'd1: return "EXOKAY";
        RESP_SLVERR: return "SLVERR";
        RESP_DECERR: return "DECERR";
        default: return "none";
      endcase
    endfunction

    // REGISTER ACCESS
    task write_expect(logic [15:0] addr, logic [31:0] data, logic [3:0] strb, logic [1:0] expected);
      logic [1:0] resp;
      axi_write(addr, data, strb, resp);
      if (resp !== expected)
        fail($sformatf("write 0x%04h = 0x%08h strb %b: %s, expected %s", addr, data, strb,
                       resp_name(resp), resp_name(expected)));
    endtask

    task read_expect(logic [15:0] addr, logic [1:0] expected, output logic [31:0] data);
      logic [1:0] resp;
      axi_read(addr, data, resp);
      if (resp !== expected)
        fail($sformatf("read 0x%04h: %s, expected %s", addr, resp_name(resp), resp_name(expected)));
    endtask

    // Writes with OKAY expected and mirrors the write into the model.
    task write(logic [15:0] addr, logic [31:0] data);
      write_expect(addr, data, 4'hF, RESP_OKAY);
      model.write_reg(addr, data);
    endtask

    task read(logic [15:0] addr, output logic [31:0] data);
      read_expect(addr, RESP_OKAY, data);
    endtask

    task check_read(logic [15:0] addr, logic [31:0] expected, string what);
      logic [31:0] data;
      read(addr, data);
      if (data !== expected)
        fail($sformatf("%s (0x%04h): read 0x%08h, expected 0x%08h", what, addr, data, expected));
    endtask

    // Reads a register that the model predicts and compares.
    task check_model_reg(logic [15:0] addr, string what);
      logic [31:0] expected;
      if (!model.read_reg(addr, expected)) begin
        fail($sformatf("%s (0x%04h): no model value", what, addr));
        return;
      end
      check_read(addr, expected, what);
    endtask

    // STREAMS
    bit stream_check_on;
    bit expect_stream_idle;
    int send_index [LANES];
    int receive_index [LANES];
    int in_hold_percent [LANES];
    int out_hold_percent [LANES];
    bit in_hold [LANES];
    bit out_hold [LANES];
    longint unsigned words_out_total;
    longint unsigned words_in_total;

    task stream_engine();
      bit s_fire [LANES];
      bit m_fire [LANES];
      bit m_idle [LANES];
      logic [31:0] m_word [LANES];
      forever begin
        @(posedge vif.sample_tick);
        for (int k = 0; k < LANES; k++) begin
          s_fire[k] = vif.s_axis_tvalid[k] && vif.s_axis_tready[k];
          m_fire[k] = vif.m_axis_tvalid[k] && vif.m_axis_tready[k];
          m_word[k] = vif.m_axis_tdata[32*k +: 32];
        end

        // An idle output lane shows zero data. Its first idle cycle is skipped, because a core reset
        // drops m_axis_tvalid a cycle before the last word leaves m_axis_tdata.
        for (int k = 0; k < LANES; k++) begin
          if (stream_check_on && m_idle[k] && vif.m_axis_tvalid[k] === 1'b0 && m_word[k] !== 32'd0)
            fail($sformatf("lane %0d: m_axis_tdata 0x%08h while m_axis_tvalid is low", k, m_word[k]));
          m_idle[k] = vif.rst_core_n && vif.m_axis_tvalid[k] === 1'b0;
        end
        if (expect_stream_idle && (vif.s_axis_tready !== 4'h0 || vif.m_axis_tvalid !== 4'h0))
          fail($sformatf("streams active in core reset: s_axis_tready %b m_axis_tvalid %b",
                         vif.s_axis_tready, vif.m_axis_tvalid));

        @(negedge vif.clk_core);
        for (int k = 0; k < LANES; k++) begin
          if (s_fire[k]) begin
            send_index[k]++;
            words_in_total++;
          end
          if (m_fire[k] && stream_check_on) begin
            words_out_total++;
            if (receive_index[k] >= model.out_words[k].size())
              fail($sformatf("lane %0d: unexpected word 0x%08h (word %0d, %0d expected)", k, m_word[k],
                             receive_index[k], model.out_words[k].size()));
            else if (m_word[k] !== model.out_words[k][receive_index[k]])
              fail($sformatf("lane %0d word %0d: 0x%08h, expected 0x%08h", k, receive_index[k], m_word[k],
                             model.out_words[k][receive_index[k]]));
            receive_index[k]++;
          end
        end
        if (vif.flush_request) begin
          model.flush_streams();
          for (int k = 0; k < LANES; k++) begin
            send_index[k] = 0;
            receive_index[k] = 0;
          end
          vif.flush_request = 0;
        end

        // drive next cycle
        for (int k = 0; k < LANES; k++) begin
          bit can_send = stream_check_on && send_index[k] < model.in_words[k].size();
          bit hold_in = in_hold[k] || (in_hold_percent[k] > 0 && $urandom_range(99) < in_hold_percent[k]);
          bit hold_out = out_hold[k] || (out_hold_percent[k] > 0 && $urandom_range(99) < out_hold_percent[k]);
          vif.s_axis_tvalid[k] = can_send && !hold_in;
          vif.s_axis_tdata[32*k +: 32] = can_send ? model.in_words[k][send_index[k]] : $urandom();
          vif.m_axis_tready[k] = !hold_out;
        end
      end
    endtask

    task flush_streams();
      vif.flush_request = 1;
      wait (vif.flush_request == 0);
      @(negedge vif.clk_core);
    endtask

    task queue_words(int lane, int count, int magnitude);
      for (int i = 0; i < count; i++) begin
        logic [15:0] i_part = random_sample(magnitude);
        logic [15:0] q_part = random_sample(magnitude);
        model.in_words[lane].push_back({q_part, i_part});
      end
    endtask

    function logic [15:0] random_sample(int magnitude);
      int value = $urandom_range(2 * magnitude) - magnitude;
      if (magnitude >= 10000 && $urandom_range(15) == 0) value = ($urandom_range(1)) ? 32767 : -32768;
      return value[15:0];
    endfunction

    // Waits until every queued input word has gone in and every predicted output word has come out.
    task wait_drained(int timeout, string what);
      int waited = 0;
      bit done = 0;
      while (!done) begin
        done = 1;
        for (int k = 0; k < LANES; k++)
          if (receive_index[k] < model.out_words[k].size() || send_index[k] < model.in_words[k].size())
            done = 0;
        if (done) break;
        cycles(1);
        waited++;
        if (waited > timeout) begin
          for (int k = 0; k < LANES; k++)
            fail($sformatf("%s: lane %0d sent %0d of %0d, received %0d of %0d", what, k, send_index[k],
                           model.in_words[k].size(), receive_index[k], model.out_words[k].size()));
          return;
        end
      end
      // extra words would show here
      cycles(64);
    endtask

    // SETUP HELPERS
    task apply_reset();
      vif.rst_core_n = 0;
      vif.rst_axil_n = 0;
      cycles(24);
      vif.rst_axil_n = 1;
      vif.rst_core_n = 1;
      cycles(8);
      model.core_reset();
      flush_streams();
      stream_check_on = 1;
    endtask

    task write_image(int b, int base, logic [31:0] image [WORDS]);
      for (int i = 0; i < WORDS; i++) write(sram_addr(b, (base + i) % SRAM_WORDS), image[i]);
    endtask

    longint unsigned load_issue_cycle [TILES];
    int load_base [TILES];
    int worst_load_cycles;

    task load_start(int b, int base);
      write_expect(load_cmd_addr(b), base, 4'hF, RESP_OKAY);
      load_issue_cycle[b] = last_aw_cycle;
      load_base[b] = base;
    endtask

    // Polls LOAD_STATUS until the channel is idle and checks the outcome against the model.
    task load_finish(int b);
      logic [31:0] status;
      int fail_addr;
      bit ok;
      int waited = 0;
      do begin
        read(load_status_addr(b), status);
        waited++;
        if (waited > 200) begin
          fail($sformatf("bank %0d: load never ends (status 0x%08h)", b, status));
          return;
        end
      end while (status[0]);
      ok = model.load(b, load_base[b], fail_addr);
      if (ok) begin
        if (status[3:1] !== 3'b001)
          fail($sformatf("bank %0d: load status 0x%08h, expected done", b, status));
        if (status[31:16] < WORDS || status[31:16] > WORDS + 8)
          fail($sformatf("bank %0d: load took %0d cycles, limit %0d", b, status[31:16], WORDS + 8));
        if (status[31:16] > last_r_cycle - load_issue_cycle[b])
          fail($sformatf("bank %0d: load reports %0d cycles, done seen after %0d", b, status[31:16],
                         last_r_cycle - load_issue_cycle[b]));
        if (status[31:16] > worst_load_cycles) worst_load_cycles = status[31:16];
      end else begin
        if (status[2] !== 1'b1 || status[3] !== 1'b0 || status[15:8] !== fail_addr[7:0])
          fail($sformatf("bank %0d: load status 0x%08h, expected parity error at 0x%02h", b, status,
                         fail_addr[7:0]));
      end
    endtask

    task load_tile(int b, int base);
      load_start(b, base);
      load_finish(b);
    endtask

    task set_region(int r, int row, int col, int height, int width, int ii_field);
      write(region_shape_addr(r), (ii_field << 16) | ((height - 1) << 12) | ((width - 1) << 8) |
                                  (row << 4) | col);
    endtask

    task region_ctrl(int r, bit enable, bit run, bit restart);
      write(region_ctrl_addr(r), {29'd0, restart, run, enable});
    endtask

    task set_lane(int k, int owner, bit in_enable, bit out_enable, bit row, int drop,
                            logic [DEPTH-1:0] pop, logic [DEPTH-1:0] push);
      write(lane_ctrl_addr(k), (drop << 8) | (row << 6) | (out_enable << 5) | (in_enable << 4) | owner);
      write(lane_masks_addr(k), (push << 16) | pop);
    endtask

    task wait_steps(int r, int count);
      logic [31:0] value;
      int polls = 0;
      do begin
        read(region_steps_addr(r), value);
        polls++;
        if (polls > 500) begin
          fail($sformatf("region %0d: %0d steps, waiting for %0d", r, value, count));
          return;
        end
      end while (value < count);
    endtask

    // Starts a region from a restart and predicts its outputs for the words queued so far.
    task start_region(int r, int limit = 200000);
      model.write_reg(region_ctrl_addr(r), 32'h7);
      void'(model.run(r, limit));
      write_expect(region_ctrl_addr(r), 32'h7, 4'hF, RESP_OKAY);
    endtask

    // Runs a region on from where it stopped, with no restart.
    task resume_region(int r, int limit = 200000);
      model.write_reg(region_ctrl_addr(r), 32'h3);
      void'(model.run(r, limit));
      write_expect(region_ctrl_addr(r), 32'h3, 4'hF, RESP_OKAY);
    endtask

    task check_steps(int r);
      check_model_reg(region_steps_addr(r), $sformatf("REGION_STEPS[%0d]", r));
    endtask

    // Stops a region and returns its step count once two reads agree.
    task stop_region(int r, output logic [31:0] count);
      logic [31:0] again;
      region_ctrl(r, 1, 0, 0);
      read(region_steps_addr(r), count);
      for (int i = 0; i < 8; i++) begin
        read(region_steps_addr(r), again);
        if (again === count) return;
        count = again;
      end
      fail($sformatf("region %0d: step count still moving after the stop", r));
    endtask

    // Runs a region that owns no lane from a restart for at least count steps, then stops it and
    // steps the model as far as the region went.
    task run_unfed(int r, int count);
      logic [31:0] steps_taken;
      write(region_ctrl_addr(r), 32'h7);
      wait_steps(r, count);
      stop_region(r, steps_taken);
      void'(model.run(r, steps_taken));
    endtask

    // Queues input words that count up from value.
    task queue_count(int lane, int count, ref int value);
      for (int i = 0; i < count; i++) begin
        model.in_words[lane].push_back(value);
        value++;
      end
    endtask

    // Polls until a lane has given count output words.
    task wait_received(int lane, int count, int timeout);
      int waited = 0;
      while (receive_index[lane] < count) begin
        cycles(1);
        if (++waited > timeout) begin
          fail($sformatf("lane %0d: %0d words received, waiting for %0d", lane, receive_index[lane], count));
          return;
        end
      end
    endtask

    // KERNELS
    // Random context words that keep rf[7] for LDI and LDC results, which no other word reads.
    function logic [31:0] random_word(int p);
      logic [3:0] op;
      logic [2:0] rd = $urandom_range(6);
      logic [2:0] sources [3];
      logic [2:0] selects [4];
      int pick = $urandom_range(99);
      if (pick < 30) op = OP_ADD + $urandom_range(7);
      else if (pick < 48) op = OP_MOV;
      else if (pick < 70) op = OP_MUL + $urandom_range(2);
      else if (pick < 78) op = OP_LDI;
      else if (pick < 86) op = OP_LDC;
      else if (pick < 94) op = OP_NOP;
      else op = 4'd14 + $urandom_range(1);
      for (int i = 0; i < 3; i++) begin
        sources[i] = $urandom_range(7);
        if ($urandom_range(2) == 0) sources[i] = (p >= 2) ? SRC_FAR : SRC_NEAR;
      end
      for (int i = 0; i < 4; i++) begin
        selects[i] = $urandom_range(7);
        if ($urandom_range(1) == 0) selects[i] = $urandom_range(1);
      end
      case (op)
        OP_LDI: return encode_ldi(3'd7, $urandom());
        OP_LDC: return encode_ldc(3'd7, $urandom_range(3), $urandom_range(7), selects[0], selects[1], selects[2],
                                  selects[3]);
        default: return encode(op, rd, $urandom_range(1), sources[0], sources[1], sources[2], selects[0],
                               selects[1], selects[2], selects[3]);
      endcase
    endfunction

    function void random_image(output logic [31:0] image [WORDS]);
      for (int i = 0; i < WORDS; i++) image[i] = random_word(i / CONTEXT_DEPTH);
    endfunction

    function void shuffle(ref int values [$]);
      for (int i = values.size() - 1; i > 0; i--) begin
        int j = $urandom_range(i);
        int held = values[i];
        values[i] = values[j];
        values[j] = held;
      end
    endfunction

    function logic [2:0] random_source();
      return ($urandom_range(2) == 0) ? 3'($urandom_range(3)) : 3'($urandom_range(7));
    endfunction

    // Full-depth kernel in which every PE runs a different word in each slot. Kernel 0 holds each
    // ALU and MAC operation once and an LDC, kernel 1 the ALU operations again with LDI, NOP and
    // the unused codes. Every out-link select appears on every side in the words that carry selects.
    function void kernel_image(int kernel, output logic [31:0] image [WORDS]);
      int forward_select [4] = '{OUT_EAST, OUT_WEST, OUT_FAR, OUT_NEAR};
      for (int p = 0; p < PES; p++) begin
        int ops [$] = '{OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR, OP_SHL, OP_SRA, OP_MOV};
        int selects [4][$];
        int carriers = 0;
        int c = 0;
        if (kernel == 0) begin
          ops.push_back(OP_MUL);
          ops.push_back(OP_MACC);
          ops.push_back(OP_MADD);
          ops.push_back(OP_LDC);
        end else begin
          ops.push_back(OP_MUL + $urandom_range(2));
          ops.push_back(OP_LDI);
          ops.push_back(OP_NOP);
          ops.push_back(14 + $urandom_range(1));
        end
        while (ops.size() < CONTEXT_DEPTH) ops.push_back(OP_ADD + $urandom_range(10));
        while (ops.size() > CONTEXT_DEPTH) ops.pop_back();
        shuffle(ops);
        foreach (ops[w]) if (ops[w] != OP_LDI) carriers++;
        // the spare words pass on what came in on the opposite side, so that values travel
        for (int side = 0; side < 4; side++) begin
          for (int choice = 0; choice < carriers; choice++)
            selects[side].push_back(choice < 8 ? choice : forward_select[side]);
          shuffle(selects[side]);
        end
        for (int w = 0; w < CONTEXT_DEPTH; w++) begin
          logic [3:0] op = ops[w];
          // the select fields of an LDI word read as zero whatever they hold
          if (op == OP_LDI) begin
            image[p * CONTEXT_DEPTH + w] = encode_ldi($urandom_range(7), $urandom()) | 32'($urandom_range(511));
            continue;
          end
          if (op == OP_LDC)
            image[p * CONTEXT_DEPTH + w] = encode_ldc($urandom_range(7), $urandom_range(3), $urandom_range(7),
                                                      selects[0][c], selects[1][c], selects[2][c], selects[3][c]);
          else
            image[p * CONTEXT_DEPTH + w] = encode(op, $urandom_range(7), $urandom_range(1), random_source(),
                                                  random_source(), random_source(), selects[0][c], selects[1][c],
                                                  selects[2][c], selects[3][c]);
          c++;
        end
      end
    endfunction

    // Filter coefficients in Q15, one per PE of a column region
    function logic [15:0] coefficient(int t, int p);
      logic [15:0] table_values [8] = '{16'h6000, 16'hB000, 16'h7FFF, 16'h4000, 16'hA000, 16'h2AAB,
                                        16'h8001, 16'h5555};
      return table_values[(t % 4 + (t / 4) * 4 + p) % 8] ^ (16'h0101 * (t % 4));
    endfunction

    // Setup image: LDI then MOV into rf[1], at II = 2
    function void filter_setup_image(int t, output logic [31:0] image [WORDS]);
      for (int i = 0; i < WORDS; i++) image[i] = 32'd0;
      for (int p = 0; p < 4; p++) begin
        image[p * CONTEXT_DEPTH] = encode_ldi(3'd1, coefficient(t, p));
        image[p * CONTEXT_DEPTH + 1] = encode(OP_MOV, 3'd1, 1'b1, SRC_ALU, SRC_ZERO, SRC_ZERO, 3'd6, 3'd6, 3'd6,
                                              3'd6);
      end
    endfunction

    // Counterflow filter at II = 1: samples move away from the array edge and partial sums move
    // back toward the north edge, with a MADD in every PE.
    function void filter_image(int t, output logic [31:0] image [WORDS]);
      logic [31:0] word;
      for (int i = 0; i < WORDS; i++) image[i] = 32'd0;
      for (int p = 0; p < 4; p++) begin
        if (t < 4 && p >= 2)        // sample from the lane, sum from the near PE, result to the lane
          word = encode(OP_MADD, 3'd1, 1'b0, SRC_FAR, SRC_RF, SRC_NEAR, 3'd6, 3'd6, OUT_FAR, OUT_MAC);
        else if (t < 4)             // sample from the far PE, sum from the south tile
          word = encode(OP_MADD, 3'd1, 1'b0, SRC_FAR, SRC_RF, SRC_NEAR, OUT_MAC, 3'd6, OUT_FAR, OUT_MAC);
        else if (p < 2)             // sample from the north tile, sum from the far PE
          word = encode(OP_MADD, 3'd1, 1'b0, SRC_NEAR, SRC_RF, SRC_FAR, 3'd6, OUT_MAC, OUT_MAC, OUT_NEAR);
        else                        // sample from the near PE, raw lane sample as addend
          word = encode(OP_MADD, 3'd1, 1'b0, SRC_NEAR, SRC_RF, SRC_FAR, 3'd6, 3'd6, OUT_MAC, OUT_MAC);
        image[p * CONTEXT_DEPTH] = word;
      end
    endfunction

    // Four column regions (tiles k and k+4) with their rf coefficients set by the setup image.
    task filter_setup(int setup_base, int filter_base);
      logic [31:0] image [WORDS];
      for (int b = 0; b < TILES; b++) begin
        filter_setup_image(b, image);
        write_image(b, setup_base, image);
        filter_image(b, image);
        write_image(b, filter_base, image);
      end
      for (int k = 0; k < 4; k++) begin
        set_region(k, 0, k, 2, 1, 1);
        set_lane(k, k, 0, 0, 0, 0, '0, '0);
        region_ctrl(k, 1, 0, 0);
      end
      for (int b = 0; b < TILES; b++) load_start(b, setup_base);
      for (int b = 0; b < TILES; b++) load_finish(b);
      for (int k = 0; k < 4; k++) begin
        model.write_reg(region_ctrl_addr(k), 32'h7);
        void'(model.run(k, 8));
        write_expect(region_ctrl_addr(k), 32'h7, 4'hF, RESP_OKAY);
      end
      for (int k = 0; k < 4; k++) wait_steps(k, 8);
      for (int k = 0; k < 4; k++) begin
        region_ctrl(k, 1, 0, 0);
        set_region(k, 0, k, 2, 1, 0);
      end
      for (int b = 0; b < TILES; b++) load_start(b, filter_base);
      for (int b = 0; b < TILES; b++) load_finish(b);
      for (int k = 0; k < 4; k++) set_lane(k, k, 1, 1, 0, 3, 1, 1);
    endtask

    // Column regions (tiles k and k+4, lane k) with random kernels, loaded but not running
    task random_columns(int base);
      logic [31:0] image [WORDS];
      for (int b = 0; b < TILES; b++) begin
        random_image(image);
        write_image(b, base, image);
      end
      for (int k = 0; k < 4; k++) begin
        int ii_field = $urandom_range(CONTEXT_DEPTH - 1);
        logic [DEPTH-1:0] pop = $urandom();
        logic [DEPTH-1:0] push = $urandom();
        pop[$urandom_range(ii_field)] = 1'b1;
        push[$urandom_range(ii_field)] = 1'b1;
        set_region(k, 0, k, 2, 1, ii_field);
        set_lane(k, k, 1, 1, $urandom_range(1), $urandom_range(3), pop, push);
        region_ctrl(k, 1, 0, 0);
      end
      for (int b = 0; b < TILES; b++) load_start(b, base);
      for (int b = 0; b < TILES; b++) load_finish(b);
    endtask

    task start_columns(int first, int last, int count, int magnitude);
      for (int k = first; k <= last; k++) begin
        queue_words(k, count, magnitude);
        start_region(k);
      end
    endtask

    // TESTS
    task test_workload();
      int samples = 3000;
      int window = 1000;
      longint unsigned out_start, in_start;
      real macs;
      filter_setup(0, WORDS);
      for (int k = 0; k < 4; k++) begin
        queue_words(k, samples, 24000);
        start_region(k);
      end

      // steady-state window, which is also the window of the power workload
      cycles(300);
      out_start = words_out_total;
      in_start = words_in_total;
      $display("FIGURE workload_start_ns %0d", int'($realtime));
      cycles(window);
      $display("FIGURE workload_end_ns %0d", int'($realtime));
      macs = 8.0 * (words_out_total - out_start) / window;
      if (macs == $floor(macs)) $display("FIGURE macs_per_cycle %0d", int'(macs));
      else $display("FIGURE macs_per_cycle %0.2f", macs);
      if (words_in_total - in_start != words_out_total - out_start)
        fail($sformatf("steady state: %0d words in, %0d out", words_in_total - in_start,
                       words_out_total - out_start));

      wait_drained(20000, "workload");
      for (int k = 0; k < 4; k++) begin
        check_steps(k);
        check_model_reg(lane_count_addr(k), $sformatf("LANE_COUNT[%0d]", k));
      end
    endtask

    task test_load();
      logic [31:0] image [WORDS];
      logic [31:0] id;
      int base = 8'hF0;                   // wraps at the end of the bank
      read(ADDR_ID, id);
      $display("FIGURE context_depth %0d", id[7:0]);
      if (id !== (32'h464B0000 | CONTEXT_DEPTH)) fail($sformatf("ID 0x%08h", id));

      random_columns(base);
      $display("FIGURE load_cycles %0d", worst_load_cycles);
      start_columns(0, 3, 300, 30000);
      wait_drained(20000, "first image");
      for (int k = 0; k < 4; k++) check_steps(k);

      // second image over the same words; an SRAM read waits for the load
      for (int k = 0; k < 4; k++) region_ctrl(k, 1, 0, 0);
      for (int b = 0; b < TILES; b++) begin
        random_image(image);
        write_image(b, base, image);
      end
      load_start(3, base);
      check_model_reg(sram_addr(3, base + 5), "SRAM word during load");
      load_finish(3);
      for (int b = 0; b < TILES; b++) if (b != 3) load_start(b, base);
      for (int b = 0; b < TILES; b++) if (b != 3) load_finish(b);
      start_columns(0, 3, 300, 30000);
      wait_drained(20000, "second image");
      for (int k = 0; k < 4; k++) check_steps(k);
    endtask

    // Region 0: tiles 0 and 1 linked east-west, in on lane 0 and out on lane 1.
    function void region0_image(int t, output logic [31:0] image [WORDS]);
      for (int i = 0; i < WORDS; i++) image[i] = 32'd0;
      if (t == 0) begin
        image[0 * CONTEXT_DEPTH] = encode(OP_XOR, 3'd0, 1'b0, SRC_FAR, SRC_NEAR, SRC_ZERO, OUT_ALU, OUT_ALU, OUT_ALU,
                                          OUT_ALU);
        image[1 * CONTEXT_DEPTH] = encode(OP_SUB, 3'd0, 1'b0, SRC_FAR, SRC_WEST, SRC_ZERO, 3'd6, OUT_ALU, OUT_ALU,
                                          3'd6);
        image[2 * CONTEXT_DEPTH] = encode(OP_ADD, 3'd0, 1'b0, SRC_FAR, SRC_NEAR, SRC_ZERO, 3'd6, OUT_ALU, OUT_FAR,
                                          3'd6);
        image[3 * CONTEXT_DEPTH] = encode(OP_ADD, 3'd0, 1'b0, SRC_FAR, SRC_WEST, SRC_ZERO, 3'd6, OUT_ALU, OUT_FAR,
                                          3'd6);
      end else begin
        image[0 * CONTEXT_DEPTH] = encode(OP_ADD, 3'd0, 1'b0, SRC_WEST, SRC_NEAR, SRC_ZERO, 3'd6, OUT_ALU, OUT_ALU,
                                          OUT_ALU);
        image[1 * CONTEXT_DEPTH] = encode(OP_XOR, 3'd0, 1'b0, SRC_WEST, SRC_EAST, SRC_ZERO, 3'd6, OUT_ALU, OUT_ALU,
                                          OUT_ALU);
        image[2 * CONTEXT_DEPTH] = encode(OP_ADD, 3'd0, 1'b0, SRC_WEST, SRC_NEAR, SRC_ZERO, 3'd6, OUT_ALU, 3'd6,
                                          OUT_ALU);
        image[3 * CONTEXT_DEPTH] = encode(OP_SUB, 3'd0, 1'b0, SRC_NEAR, SRC_EAST, SRC_ZERO, 3'd6, OUT_ALU, 3'd6,
                                          OUT_ALU);
      end
    endfunction

    // Position kernel at II = 2: an ADD of the incoming value and the previous LDC result in one
    // slot, and an LDC that forwards the sum in the other. Tiles that receive through a hop
    // register run the two slots the other way round.
    function void position_image(int t, int first_row, bit flipped, logic [2:0] sel_west,
                                           logic [2:0] sel_east, logic [2:0] sel_near, logic [2:0] sel_far,
                                           output logic [31:0] image [WORDS]);
      logic [2:0] source [4];
      for (int i = 0; i < WORDS; i++) image[i] = 32'd0;
      if (t < 4) source = '{SRC_FAR, SRC_FAR, SRC_FAR, SRC_FAR};
      else source = '{SRC_NEAR, SRC_NEAR, SRC_NEAR, SRC_NEAR};
      for (int p = 0; p < 4; p++) begin
        int array_row = (t < 4) ? first_row + 1 - p / 2 : first_row + p / 2;
        logic [31:0] add_word = encode(OP_ADD, 3'd0, 1'b0, source[p], SRC_ALU, SRC_ZERO, 3'd6, 3'd6, 3'd6, 3'd6);
        logic [31:0] ldc_word = encode_ldc(3'd7, array_row, p % 2, sel_west, sel_east, sel_near, sel_far);
        image[p * CONTEXT_DEPTH + (flipped ? 1 : 0)] = add_word;
        image[p * CONTEXT_DEPTH + (flipped ? 0 : 1)] = ldc_word;
      end
    endfunction

    // Noise on every side, to show that closed sides stay at zero
    function void noise_image(int t, output logic [31:0] image [WORDS]);
      for (int i = 0; i < WORDS; i++) image[i] = 32'd0;
      for (int p = 0; p < 4; p++) begin
        image[p * CONTEXT_DEPTH] = encode_ldi(3'd7, 16'h1234 + 16'h1111 * p + t);
        image[p * CONTEXT_DEPTH + 1] = encode(OP_ADD, 3'd0, 1'b0, SRC_ALU, SRC_NEAR, SRC_ZERO, OUT_ALU, OUT_ALU,
                                              OUT_ALU, OUT_ALU);
      end
    endfunction

    // Reads rf[7] of every PE out on the far side: each PE moves it into alu_q, and PEs 2 and 3
    // pass the value of PEs 0 and 1 on in the second slot.
    function void readback_image(output logic [31:0] image [WORDS]);
      for (int i = 0; i < WORDS; i++) image[i] = 32'd0;
      for (int p = 0; p < 4; p++) begin
        image[p * CONTEXT_DEPTH] = encode(OP_MOV, 3'd7, 1'b0, SRC_RF, SRC_ZERO, SRC_ZERO, 3'd6, 3'd6, 3'd6,
                                          OUT_ALU);
        image[p * CONTEXT_DEPTH + 1] = encode(OP_NOP, 3'd7, 1'b0, SRC_ZERO, SRC_ZERO, SRC_ZERO, 3'd6, 3'd6, 3'd6,
                                              (p < 2) ? OUT_ALU : OUT_NEAR);
      end
    endfunction

    // Column path on tiles 0 and 4: the lane sample goes from PE 2 of tile 0 through PEs 0 and 1
    // and the near hop to PEs 1 and 3 of tile 4, each PE passing on one of its input registers.
    function void link_path_image(int t, output logic [31:0] image [WORDS]);
      for (int i = 0; i < WORDS; i++) image[i] = 32'd0;
      if (t < 4) begin
        image[0 * CONTEXT_DEPTH] = encode(OP_NOP, 3'd0, 1'b0, SRC_ZERO, SRC_ZERO, SRC_ZERO, 3'd6, OUT_FAR, 3'd6,
                                          3'd6);
        image[1 * CONTEXT_DEPTH] = encode(OP_NOP, 3'd0, 1'b0, SRC_ZERO, SRC_ZERO, SRC_ZERO, 3'd6, 3'd6, OUT_WEST,
                                          3'd6);
        image[2 * CONTEXT_DEPTH] = encode(OP_NOP, 3'd0, 1'b0, SRC_ZERO, SRC_ZERO, SRC_ZERO, 3'd6, 3'd6, OUT_FAR,
                                          3'd6);
      end else begin
        image[1 * CONTEXT_DEPTH] = encode(OP_NOP, 3'd0, 1'b0, SRC_ZERO, SRC_ZERO, SRC_ZERO, 3'd6, 3'd6, 3'd6,
                                          OUT_NEAR);
        image[2 * CONTEXT_DEPTH] = encode(OP_SUB, 3'd0, 1'b0, SRC_FAR, SRC_ZERO, SRC_ZERO, 3'd6, 3'd6, 3'd6,
                                          OUT_ALU);
        image[3 * CONTEXT_DEPTH] = encode(OP_NOP, 3'd0, 1'b0, SRC_ZERO, SRC_ZERO, SRC_ZERO, 3'd6, 3'd6, 3'd6,
                                          OUT_NEAR);
      end
    endfunction

    task test_regions();
      logic [31:0] image [WORDS];
      logic [31:0] noise_steps;
      int words = 400;

      // region 0 on tiles 0-1, region 1 on tiles 2 and 6, region 2 on tile 7, noise on tiles 4-5
      region0_image(0, image);
      write_image(0, 0, image);
      region0_image(1, image);
      write_image(1, 0, image);
      position_image(2, 0, 0, OUT_ALU, OUT_ALU, OUT_ALU, 3'd6, image);
      write_image(2, 0, image);
      position_image(6, 0, 1, 3'd6, OUT_ALU, 3'd6, OUT_ALU, image);
      write_image(6, 0, image);
      position_image(3, 0, 0, OUT_ALU, OUT_ALU, 3'd6, OUT_ALU, image);
      write_image(7, 0, image);
      noise_image(4, image);
      write_image(4, 0, image);
      noise_image(5, image);
      write_image(5, 0, image);

      // tile 3 and the second image of tile 7, for region 2 reshaped to tiles 3 and 7
      position_image(3, 0, 0, 3'd6, 3'd6, OUT_ALU, 3'd6, image);
      write_image(3, 0, image);
      position_image(7, 0, 1, 3'd6, 3'd6, 3'd6, OUT_ALU, image);
      write_image(7, WORDS, image);

      // region 6 covers the whole array but holds only tile 3, the one no lower entry covers
      set_region(0, 0, 0, 1, 2, 0);
      set_region(1, 0, 2, 2, 1, 1);
      set_region(2, 1, 3, 1, 1, 1);
      set_region(5, 1, 0, 1, 2, 1);
      set_region(6, 0, 0, 2, 4, 0);
      for (int r = 0; r < REGIONS; r++) if (r <= 2 || r == 5 || r == 6) region_ctrl(r, 1, 0, 0);
      set_lane(0, 0, 1, 0, 0, 0, 1, 0);
      set_lane(1, 0, 0, 1, 0, 1, 0, 1);
      set_lane(2, 1, 1, 1, 1, 2, 8'h01, 8'h01);
      set_lane(3, 2, 1, 1, 1, 0, 8'h01, 8'h02);
      for (int b = 0; b < TILES; b++) load_start(b, 0);
      for (int b = 0; b < TILES; b++) load_finish(b);

      model.write_reg(region_ctrl_addr(5), 32'h7);
      write_expect(region_ctrl_addr(5), 32'h7, 4'hF, RESP_OKAY);
      queue_words(0, words, 12000);
      queue_words(2, words, 12000);
      queue_words(3, words, 12000);
      start_region(0);
      start_region(1);
      start_region(2);
      wait_drained(20000, "regions");
      for (int r = 0; r <= 2; r++) check_steps(r);

      // tile 3 keeps the words it was loaded with at origin (0, 0)
      for (int r = 0; r <= 2; r++) region_ctrl(r, 1, 0, 0);
      set_region(2, 0, 3, 2, 1, 1);
      load_tile(7, WORDS);
      set_lane(3, 2, 1, 1, 1, 0, 8'h01, 8'h01);
      queue_words(3, words, 12000);
      start_region(2);
      wait_drained(20000, "regions, tiles 3 and 7");
      check_steps(2);

      // The noise region owns no lane and runs until it is stopped, so the model takes the steps
      // that the region counted. Its LDI words leave constants in rf[7], which restart keeps.
      region_ctrl(5, 1, 0, 0);
      read(region_steps_addr(5), noise_steps);
      void'(model.run(5, noise_steps));
      check_steps(5);

      // kept register files of tiles 4 and 5, after a reload and a restart
      readback_image(image);
      write_image(4, 0, image);
      write_image(5, 0, image);
      load_tile(4, 0);
      load_tile(5, 0);
      set_lane(0, 5, 1, 1, 1, 0, 8'h01, 8'h03);
      set_lane(1, 5, 0, 1, 1, 0, 8'h00, 8'h03);
      queue_words(0, 8, 1000);
      start_region(5);
      wait_drained(2000, "register files of tiles 4 and 5");
      check_steps(5);
      region_ctrl(5, 1, 0, 0);

      test_kernels(40);

      // lane 0 through the link path, out from the south row
      link_path_image(0, image);
      write_image(0, 2 * WORDS, image);
      link_path_image(4, image);
      write_image(4, 2 * WORDS, image);
      set_region(3, 0, 0, 2, 1, 0);
      region_ctrl(3, 1, 0, 0);
      set_lane(0, 3, 1, 1, 1, 0, 8'h01, 8'h01);
      for (int k = 1; k < LANES; k++) set_lane(k, 0, 0, 0, 0, 0, '0, '0);
      load_tile(0, 2 * WORDS);
      load_tile(4, 2 * WORDS);
      queue_words(0, 64, 30000);
      start_region(3);
      wait_drained(4000, "link path of tiles 0 and 4");
      check_steps(3);
      region_ctrl(3, 1, 0, 0);
    endtask

    // Runs the kernels at base on the regions set up by the caller. Each lane pops on random slots
    // and pushes on every slot, with back-pressure on both halves, so that a region waits on each
    // lane that it owns.
    task kernel_pass(int base, int owners [LANES], bit rows [LANES], int iterations);
      int regions [$];
      logic [DEPTH-1:0] pop;
      for (int b = 0; b < TILES; b++) load_start(b, base);
      for (int b = 0; b < TILES; b++) load_finish(b);
      for (int k = 0; k < LANES; k++) begin
        pop = $urandom();
        pop[$urandom_range(DEPTH - 1)] = 1'b1;
        set_lane(k, owners[k], 1, 1, rows[k], $urandom_range(3), pop, '1);
        queue_words(k, iterations * $countones(pop), 1000 + $urandom_range(31000));
        in_hold_percent[k] = $urandom_range(20, 70);
        out_hold_percent[k] = $urandom_range(10, 50);
        if (!(owners[k] inside {regions})) regions.push_back(owners[k]);
      end
      foreach (regions[i]) start_region(regions[i]);
      wait_drained(20000, $sformatf("kernel at %0d on regions %p", base, regions));
      foreach (regions[i]) begin
        check_steps(regions[i]);
        region_ctrl(regions[i], 1, 0, 0);
      end
      for (int k = 0; k < LANES; k++) begin
        check_model_reg(lane_count_addr(k), $sformatf("LANE_COUNT[%0d]", k));
        in_hold_percent[k] = 0;
        out_hold_percent[k] = 0;
      end
    endtask

    task clear_regions();
      for (int r = 0; r < REGIONS; r++) region_ctrl(r, 0, 0, 0);
    endtask

    // Both kernels, and then images cut from them at other bases, on column, row and whole-array
    // regions. Every region number owns lanes, every tile is pushed from both rows, and values
    // cross every hop register in both directions.
    task test_kernels(int passes);
      logic [31:0] image [WORDS];
      int iterations = 6;
      int last = CONTEXT_DEPTH - 1;
      for (int b = 0; b < TILES; b++) begin
        kernel_image(0, image);
        write_image(b, 0, image);
        kernel_image(1, image);
        write_image(b, WORDS, image);
      end

      for (int pass = 0; pass < passes; pass++) begin
        int shape = pass % 5;
        bit other = (pass / 5) % 2;
        int base = (pass < 10) ? WORDS * (pass / 5) : $urandom_range(1, WORDS - 1);
        int top = shape == 2 ? (other ? 1 : 3) : (other ? 4 : 6);
        int bottom = shape == 2 ? (other ? 7 : 5) : (other ? 0 : 2);
        int whole = other ? 0 : 7;
        clear_regions();
        case (shape)
          0, 1: begin
            int first = (shape == other) ? 4 : 0;
            for (int k = 0; k < 4; k++) begin
              set_region(first + k, 0, k, 2, 1, last);
              region_ctrl(first + k, 1, 0, 0);
            end
            kernel_pass(base, '{first, first + 1, first + 2, first + 3}, '{shape, shape, shape, shape}, iterations);
          end
          2, 3: begin
            set_region(top, 0, 0, 1, 4, last);
            set_region(bottom, 1, 0, 1, 4, last);
            region_ctrl(top, 1, 0, 0);
            region_ctrl(bottom, 1, 0, 0);
            if (shape == 2) kernel_pass(base, '{bottom, bottom, top, top}, '{1, 1, 0, 0}, iterations);
            else kernel_pass(base, '{top, top, bottom, bottom}, '{0, 0, 1, 1}, iterations);
          end
          default: begin
            set_region(whole, 0, 0, 2, 4, last);
            region_ctrl(whole, 1, 0, 0);
            kernel_pass(base, '{whole, whole, whole, whole}, '{other, !other, other, !other}, iterations);
          end
        endcase
      end
      clear_regions();
    endtask

    task test_axil();
      logic [31:0] value, expected;
      logic [1:0] write_resp, read_resp;
      logic [15:0] unmapped [] = '{16'h0008, 16'h00FC, 16'h010C, 16'h0180, 16'h01FC, 16'h020C, 16'h0240,
                                   16'h02FC, 16'h0308, 16'h0380, 16'h040C, 16'h0480, 16'h0500, 16'h1000,
                                   16'h7FFC, 16'hC000, 16'hFFFC};

      check_model_reg(ADDR_ID, "ID");
      check_read(ADDR_AXI_STATUS, 32'd0, "AXI_STATUS");

      // region table, lane table and status registers
      for (int r = 0; r < REGIONS; r++) begin
        write(region_shape_addr(r), $urandom());
        write(region_ctrl_addr(r), $urandom() & 32'hFFFF_FFFE);
      end
      for (int r = 0; r < REGIONS; r++) begin
        check_model_reg(region_shape_addr(r), $sformatf("REGION_SHAPE[%0d]", r));
        check_model_reg(region_ctrl_addr(r), $sformatf("REGION_CTRL[%0d]", r));
        check_model_reg(region_steps_addr(r), $sformatf("REGION_STEPS[%0d]", r));
      end
      for (int k = 0; k < LANES; k++) begin
        write(lane_ctrl_addr(k), $urandom());
        write(lane_masks_addr(k), $urandom());
      end
      for (int k = 0; k < LANES; k++) begin
        check_model_reg(lane_ctrl_addr(k), $sformatf("LANE_CTRL[%0d]", k));
        check_model_reg(lane_masks_addr(k), $sformatf("LANE_MASKS[%0d]", k));
        check_model_reg(lane_count_addr(k), $sformatf("LANE_COUNT[%0d]", k));
      end
      for (int b = 0; b < TILES; b++) begin
        check_read(load_status_addr(b), 32'd0, $sformatf("LOAD_STATUS[%0d]", b));
        check_read(bist_status_addr(b), 32'd0, $sformatf("BIST_STATUS[%0d]", b));
      end

      // SRAM and parity windows
      for (int b = 0; b < TILES; b++) begin
        int word = $urandom_range(255);
        int words [3] = '{word, 255 - word, 0};
        write(sram_addr(b, word), $urandom());
        write(sram_addr(b, 255 - word), $urandom());
        write(sram_parity_addr(b, 0), $urandom());
        foreach (words[i]) begin
          check_model_reg(sram_addr(b, words[i]), $sformatf("SRAM[%0d][%0d]", b, words[i]));
          check_model_reg(sram_parity_addr(b, words[i]), $sformatf("SRAM_PARITY[%0d][%0d]", b, words[i]));
        end
      end

      // partial strobes: SLVERR and no effect
      for (int strb = 0; strb < 15; strb += 3) begin
        write_expect(region_shape_addr(1), 32'h000F_1313, strb, RESP_SLVERR);
        write_expect(lane_ctrl_addr(2), 32'h0000_7F77, strb, RESP_SLVERR);
        write_expect(sram_addr(3, 0), 32'h1234_5678, strb, RESP_SLVERR);
      end
      check_model_reg(region_shape_addr(1), "REGION_SHAPE[1] after SLVERR");
      check_model_reg(lane_ctrl_addr(2), "LANE_CTRL[2] after SLVERR");
      check_model_reg(sram_addr(3, 0), "SRAM[3][0] after SLVERR");

      // unmapped addresses
      foreach (unmapped[i]) begin
        write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_DECERR);
        read_expect(unmapped[i], RESP_DECERR, value);
      end
      check_model_reg(region_shape_addr(0), "REGION_SHAPE[0] after DECERR");
      check_model_reg(lane_masks_addr(3), "LANE_MASKS[3] after DECERR");

      // read and write presented together: the write goes first
      for (int i = 0; i < 6; i++) begin
        logic [15:0] addr = (i % 3 == 0) ? region_shape_addr(i) : (i % 3 == 1) ? lane_masks_addr(i % 4) :
                            sram_addr(i, 17 * i);
        logic [31:0] data = $urandom();
        model.write_reg(addr, data);
        void'(model.read_reg(addr, expected));
        fork
          axi_write(addr, data, 4'hF, write_resp);
          axi_read(addr, value, read_resp);
        join
        if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY || value !== expected)
          fail($sformatf("write and read of 0x%04h together: %s %s 0x%08h, expected 0x%08h", addr,
                         resp_name(write_resp), resp_name(read_resp), value, expected));
      end

      // an unmapped read beside a write
      fork
        write(region_shape_addr(4), 32'h0001_0201);
        read_expect(16'h0500, RESP_DECERR, value);
      join
      check_model_reg(region_shape_addr(4), "REGION_SHAPE[4]");
    endtask

    task test_bist();
      logic [31:0] image [WORDS];
      logic [31:0] status;
      int waited;
      int probe_words [] = '{1, 2, 4, 8, 16, 32, 64, 128, 127, 85, 170, 254};

      // non-zero contents on every address bit, so that the cleared bank shows
      for (int b = 0; b < TILES; b++) begin
        write(sram_addr(b, 0), 32'hA5A5_0000 + b);
        write(sram_addr(b, 255), 32'h0F0F_F0F0 ^ b);
        foreach (probe_words[i]) write(sram_parity_addr(b, probe_words[i]), $urandom() | 32'h1);
      end

      for (int b = 0; b < TILES; b++) write_expect(bist_cmd_addr(b), 32'd1, 4'hF, RESP_OKAY);

      // requests that meet a running BIST
      read_expect(sram_addr(0, 3), RESP_SLVERR, status);
      write_expect(sram_addr(1, 255), 32'h1111_2222, 4'hF, RESP_SLVERR);
      write_expect(sram_parity_addr(2, 9), 32'h1111_2222, 4'hF, RESP_SLVERR);
      write_expect(load_cmd_addr(4), 32'd0, 4'hF, RESP_OKAY);
      read(load_status_addr(4), status);
      if (status[3:0] !== 4'b1000) fail($sformatf("LOAD_STATUS[4] 0x%08h, expected refused", status));
      read(load_status_addr(4), status);
      if (status[3] !== 1'b0) fail($sformatf("LOAD_STATUS[4] 0x%08h, refused not cleared by the read", status));
      read(bist_status_addr(5), status);
      if (status[0] !== 1'b1) fail($sformatf("BIST_STATUS[5] 0x%08h, expected busy", status));

      for (int b = 0; b < TILES; b++) begin
        waited = 0;
        do begin
          read(bist_status_addr(b), status);
          waited++;
        end while (status[0] && waited < 1000);
        if (status !== 32'h0000_0002) fail($sformatf("BIST_STATUS[%0d] 0x%08h, expected done and pass", b, status));
        model.bist(b);
      end
      for (int b = 0; b < TILES; b++) begin
        check_model_reg(sram_addr(b, 0), $sformatf("SRAM[%0d][0] after BIST", b));
        check_model_reg(sram_addr(b, 255), $sformatf("SRAM[%0d][255] after BIST", b));
        foreach (probe_words[i]) begin
          check_model_reg(sram_addr(b, probe_words[i]), $sformatf("SRAM[%0d][%0d] after BIST", b, probe_words[i]));
          check_model_reg(sram_parity_addr(b, probe_words[i]),
                          $sformatf("SRAM_PARITY[%0d][%0d] after BIST", b, probe_words[i]));
        end
      end

      // a BIST start during a load is refused, and the load goes on
      random_image(image);
      write_image(2, 32, image);
      random_image(image);
      write_image(6, 32, image);
      set_region(2, 0, 2, 2, 1, 2);
      set_lane(2, 2, 1, 1, 1, 1, 8'h05, 8'h03);
      region_ctrl(2, 1, 0, 0);
      load_start(2, 32);
      write_expect(bist_cmd_addr(2), 32'd1, 4'hF, RESP_OKAY);
      read(bist_status_addr(2), status);
      if (status !== 32'h0000_000A) fail($sformatf("BIST_STATUS[2] 0x%08h, expected refused, done and pass", status));
      check_read(bist_status_addr(2), 32'h0000_0002, "BIST_STATUS[2] after the read");
      load_finish(2);
      load_tile(6, 32);

      queue_words(2, 200, 20000);
      start_region(2);
      wait_drained(10000, "kernel after BIST");
      check_steps(2);
    endtask

    task test_parity();
      logic [31:0] image [WORDS];
      int bad = 2 * CONTEXT_DEPTH + 3;
      logic [31:0] status, bad_word;

      for (int k = 0; k < 4; k++) begin
        set_region(k, 0, k, 1, 1, $urandom_range(3));
        set_lane(k, k, 1, 1, 0, 0, 8'hFF, 8'hFF);
        region_ctrl(k, 1, 0, 0);
      end
      for (int b = 0; b < 4; b++) begin
        random_image(image);
        write_image(b, 0, image);
        random_image(image);
        write_image(b, 64, image);
      end
      for (int b = 0; b < 4; b++) load_start(b, 0);
      for (int b = 0; b < 4; b++) load_finish(b);

      // one inverted word in bank 1, loaded beside good images in the other banks
      read(sram_addr(1, 64 + bad), bad_word);
      write(sram_parity_addr(1, 64 + bad), bad_word);
      check_model_reg(sram_parity_addr(1, 64 + bad), "SRAM_PARITY of the bad word");
      check_model_reg(sram_addr(1, 64 + bad), "SRAM data of the bad word");
      for (int b = 0; b < 4; b++) load_start(b, 64);
      for (int b = 0; b < 4; b++) load_finish(b);
      read(load_status_addr(1), status);
      if (status[2] !== 1'b1 || status[15:8] !== 8'(64 + bad))
        fail($sformatf("LOAD_STATUS[1] 0x%08h: error flag or address lost", status));

      // the words before the bad one are in place, the rest are from the first image
      for (int k = 0; k < 4; k++) begin
        queue_words(k, 200, 20000);
        start_region(k);
      end
      wait_drained(10000, "after the parity error");
      for (int k = 0; k < 4; k++) check_steps(k);

      // a new command clears the error
      for (int k = 0; k < 4; k++) region_ctrl(k, 1, 0, 0);
      write(sram_addr(1, 64 + bad), bad_word);
      load_tile(1, 64);
      read(load_status_addr(1), status);
      if (status[2] !== 1'b0) fail($sformatf("LOAD_STATUS[1] 0x%08h: error not cleared", status));
    endtask

    // Far PEs show their far input register on the far out-link in word 0, and every other
    // select is zero.
    function void pass_far_image(output logic [31:0] image [WORDS]);
      logic [31:0] quiet = encode(OP_NOP, 3'd0, 1'b0, SRC_ZERO, SRC_ZERO, SRC_ZERO, 3'd6, 3'd6, 3'd6, 3'd6);
      for (int i = 0; i < WORDS; i++) image[i] = quiet;
      image[2 * CONTEXT_DEPTH] = encode(OP_NOP, 3'd0, 1'b0, SRC_ZERO, SRC_ZERO, SRC_ZERO, 3'd6, 3'd6, 3'd6, OUT_FAR);
      image[3 * CONTEXT_DEPTH] = image[2 * CONTEXT_DEPTH];
    endfunction

    task test_stalls();
      random_columns(0);
      start_columns(0, 3, 500, 30000);

      // every output FIFO fills to its depth and then drains in order
      for (int k = 0; k < LANES; k++) out_hold[k] = 1;
      cycles(400);
      for (int k = 0; k < LANES; k++) begin
        logic [31:0] count;
        int held = model.out_words[k].size() - receive_index[k];
        if (held > FIFO_DEPTH) held = FIFO_DEPTH;
        read(lane_count_addr(k), count);
        if (count[15:0] !== 16'(receive_index[k] + held))
          fail($sformatf("lane %0d: %0d words pushed with %0d taken, expected a full FIFO of %0d", k, count[15:0],
                         receive_index[k], held));
        out_hold[k] = 0;
      end

      for (int k = 0; k < LANES; k++) begin
        in_hold_percent[k] = 10 + 20 * k;
        out_hold_percent[k] = 70 - 20 * k;
      end
      for (int phase = 0; phase < 6; phase++) begin
        cycles(300);
        for (int k = 0; k < LANES; k++) begin
          in_hold[k] = ((phase + k) % 3 == 0);
          out_hold[k] = ((phase + k) % 3 == 1);
        end
        cycles(400);
        for (int k = 0; k < LANES; k++) begin
          in_hold[k] = 0;
          out_hold[k] = 0;
        end
      end
      wait_drained(40000, "stalls");
      for (int k = 0; k < 4; k++) begin
        check_steps(k);
        check_model_reg(lane_count_addr(k), $sformatf("LANE_COUNT[%0d]", k));
      end

      check_pauses();
    endtask

    // Pauses by enable and by run. A stopped region takes no step when its control word is
    // rewritten, and a region paused between two steps gives the words it would have given
    // without the pause. Regions 2 and 4 are one tile each, so no hop register feeds them.
    task check_pauses();
      logic [31:0] image [WORDS];
      int paused [2] = '{2, 4};
      int lanes [2] = '{2, 3};
      logic [31:0] writes [] = '{2, 0, 1, 0, 2, 1, 5, 2, 0, 5, 1, 2};
      int value = 1;

      clear_regions();
      for (int k = 0; k < LANES; k++) begin
        in_hold_percent[k] = 0;
        out_hold_percent[k] = 0;
      end
      pass_far_image(image);
      write_image(2, 128, image);
      write_image(7, 128, image);
      set_region(0, 1, 1, 1, 1, 0);
      set_region(2, 0, 2, 1, 1, 0);
      set_region(4, 1, 3, 1, 1, 0);
      region_ctrl(0, 1, 0, 0);
      region_ctrl(2, 1, 0, 0);
      region_ctrl(4, 1, 0, 0);
      set_lane(0, 7, 0, 0, 0, 0, '0, '0);
      set_lane(1, 7, 0, 0, 0, 0, '0, '0);
      set_lane(2, 2, 1, 1, 0, 4, 1, 1);
      set_lane(3, 4, 1, 1, 1, 4, 1, 1);
      load_tile(2, 128);
      load_tile(7, 128);

      // control writes to a stopped region on tile 5
      run_unfed(0, 20);
      check_steps(0);
      foreach (writes[i]) begin
        write(region_ctrl_addr(0), writes[i]);
        check_steps(0);
      end

      // pauses of 0 to 20 cycles while the words flow
      foreach (lanes[i]) queue_count(lanes[i], 3000, value);
      foreach (paused[i]) start_region(paused[i]);
      cycles(30);
      for (int pause = 0; pause < 16; pause++) begin
        foreach (paused[i]) begin
          case (pause % 4)
            0: write(region_ctrl_addr(paused[i]), 32'h2);
            1: write(region_ctrl_addr(paused[i]), 32'h1);
            2: write(region_ctrl_addr(paused[i]), 32'h0);
            default: begin
              write(region_ctrl_addr(paused[i]), 32'h1);
              write(region_ctrl_addr(paused[i]), 32'h2);
            end
          endcase
        end
        cycles((pause * 7) % 21);
        foreach (paused[i]) write(region_ctrl_addr(paused[i]), 32'h3);
        cycles(20);
        foreach (lanes[i])
          if (send_index[lanes[i]] + 100 > model.in_words[lanes[i]].size())
            fail($sformatf("lane %0d ran dry during the pauses", lanes[i]));
      end
      wait_drained(20000, "pauses");
      foreach (paused[i]) check_steps(paused[i]);
      foreach (lanes[i]) check_model_reg(lane_count_addr(lanes[i]), $sformatf("LANE_COUNT[%0d]", lanes[i]));
    endtask

    task test_ii();
      logic [31:0] image [WORDS];
      for (int b = 0; b < TILES; b++) begin
        random_image(image);
        write_image(b, 100, image);
      end
      set_region(0, 0, 0, 2, 1, 3);
      set_region(3, 0, 1, 2, 1, 15);        // clamped to the depth
      set_region(4, 0, 2, 2, 2, 5);
      check_model_reg(region_shape_addr(3), "REGION_SHAPE[3] clamped");
      set_lane(0, 0, 1, 1, 0, 3, 8'b1011, 8'b0110);
      set_lane(1, 3, 1, 1, 1, 2, 8'h81, 8'h90);
      set_lane(2, 4, 1, 1, 0, 5, 8'h05, 8'h22);
      set_lane(3, 4, 1, 1, 1, 0, 8'h30, 8'h09);
      for (int r = 0; r < 5; r++) if (r != 1 && r != 2) region_ctrl(r, 1, 0, 0);
      for (int b = 0; b < TILES; b++) load_start(b, 100);
      for (int b = 0; b < TILES; b++) load_finish(b);
      for (int k = 0; k < 4; k++) queue_words(k, 300, 30000);
      start_region(0);
      start_region(3);
      start_region(4);
      wait_drained(20000, "ii");
      for (int r = 0; r < 5; r++) if (r != 1 && r != 2) check_steps(r);
      for (int k = 0; k < 4; k++) check_model_reg(lane_count_addr(k), $sformatf("LANE_COUNT[%0d]", k));

      test_kernels(40);
      check_ii_changes();
    endtask

    // PE 2 fills rf[0..7] by LDI at II 8.
    function void slot_rf_image(output logic [31:0] image [WORDS]);
      for (int i = 0; i < WORDS; i++) image[i] = 32'd0;
      for (int w = 0; w < RF_DEPTH; w++) image[2 * CONTEXT_DEPTH + w] = encode_ldi(3'(w), 16'h0100 * (w + 1));
    endfunction

    // Word w of PE 2 adds rf[w] to the far input and shows the sum on the far out-link, so that
    // every output word names the word that made it. From word 8 on it subtracts rf[w - 8].
    function void slot_tag_image(output logic [31:0] image [WORDS]);
      logic [31:0] quiet = encode(OP_NOP, 3'd0, 1'b0, SRC_ZERO, SRC_ZERO, SRC_ZERO, 3'd6, 3'd6, 3'd6, 3'd6);
      for (int i = 0; i < WORDS; i++) image[i] = quiet;
      for (int w = 0; w < CONTEXT_DEPTH; w++)
        image[2 * CONTEXT_DEPTH + w] = encode((w < RF_DEPTH) ? OP_ADD : OP_SUB, 3'(w % RF_DEPTH), 1'b0, SRC_FAR,
                                              SRC_RF, SRC_ZERO, 3'd6, 3'd6, 3'd6, OUT_ALU);
    endfunction

    // II changes while region 1 (tile 1) is stopped, with no restart after them. The tile's
    // pointer runs on under the new II and wraps at it or at D-1, and every pop and push must
    // follow the word that executes. Each run stops where lane 1 has no word for a pop.
    task check_ii_changes();
      logic [31:0] image [WORDS];

      clear_regions();
      for (int k = 0; k < LANES; k++) if (k != 1) set_lane(k, 7, 0, 0, 0, 0, '0, '0);
      slot_rf_image(image);
      write_image(1, 128, image);
      slot_tag_image(image);
      write_image(1, 176, image);
      set_region(1, 0, 1, 1, 1, RF_DEPTH - 1);
      set_lane(1, 1, 0, 0, 0, 0, '0, '0);
      region_ctrl(1, 1, 0, 0);
      load_tile(1, 128);
      run_unfed(1, 12);
      load_tile(1, 176);

      // II 3 to 5 with the pointer wrapped: the stop comes before word 2
      set_region(1, 0, 1, 1, 1, 2);
      set_lane(1, 1, 1, 1, 0, 0, 'b101, '1);
      queue_words(1, 41, 30000);
      start_region(1);
      wait_drained(4000, "II 3 before the change");
      region_ctrl(1, 1, 0, 0);
      check_steps(1);
      if (model.steps[1] % 3 != 0) fail($sformatf("II 3 run stopped after %0d steps", model.steps[1]));
      set_region(1, 0, 1, 1, 1, 4);
      queue_words(1, 41, 30000);
      resume_region(1);
      wait_drained(4000, "II raised from 3 to 5");
      check_steps(1);

      // II D to 3 with the pointer at 6, above the new II
      region_ctrl(1, 1, 0, 0);
      set_region(1, 0, 1, 1, 1, CONTEXT_DEPTH - 1);
      set_lane(1, 1, 1, 1, 0, 0, 'b100010, '1);
      queue_words(1, 41, 30000);
      start_region(1);
      wait_drained(4000, "II D before the change");
      region_ctrl(1, 1, 0, 0);
      check_steps(1);
      if ((model.steps[1] - 1) % CONTEXT_DEPTH != 5)
        fail($sformatf("II %0d run stopped after %0d steps", CONTEXT_DEPTH, model.steps[1]));
      set_region(1, 0, 1, 1, 1, 2);
      queue_words(1, 41, 30000);
      resume_region(1);
      wait_drained(4000, "II lowered from D to 3");
      check_steps(1);

      // random II and pop slots at each stop
      for (int change = 0; change < 12; change++) begin
        int ii_field = $urandom_range(CONTEXT_DEPTH - 1);
        logic [DEPTH-1:0] pop = $urandom();
        pop[$urandom_range(ii_field)] = 1'b1;
        region_ctrl(1, 1, 0, 0);
        set_region(1, 0, 1, 1, 1, ii_field);
        set_lane(1, 1, 1, 1, 0, 0, pop, '1);
        queue_words(1, $urandom_range(1, 30), 30000);
        resume_region(1);
        wait_drained(4000, $sformatf("II changed to %0d", ii_field + 1));
      end
      check_steps(1);
      check_model_reg(lane_count_addr(1), "LANE_COUNT[1]");
      region_ctrl(1, 1, 0, 0);
    endtask

    // Accumulate-in-place kernel on tile 0: PE 2 sums squares in acc, PE 3 keeps a running sum in rf[1].
    function void accumulate_image(output logic [31:0] image [WORDS]);
      for (int i = 0; i < WORDS; i++) image[i] = 32'd0;
      image[0 * CONTEXT_DEPTH] = encode(OP_MACC, 3'd0, 1'b0, SRC_FAR, SRC_ZERO, SRC_ZERO, OUT_MAC, OUT_MAC, OUT_ALU,
                                        OUT_ALU);
      image[1 * CONTEXT_DEPTH] = encode(OP_SUB, 3'd2, 1'b1, SRC_RF, SRC_FAR, SRC_ZERO, OUT_ALU, OUT_ALU, OUT_ALU,
                                        OUT_ALU);
      image[2 * CONTEXT_DEPTH] = encode(OP_MACC, 3'd0, 1'b0, SRC_FAR, SRC_FAR, SRC_ZERO, 3'd6, OUT_MAC, OUT_MAC,
                                        OUT_MAC);
      image[3 * CONTEXT_DEPTH] = encode(OP_ADD, 3'd1, 1'b1, SRC_RF, SRC_FAR, SRC_ZERO, OUT_ALU, 3'd6, OUT_ALU,
                                        OUT_ALU);
    endfunction

    task test_restart();
      logic [31:0] image [WORDS];
      accumulate_image(image);
      write_image(0, 0, image);
      random_image(image);
      write_image(1, 0, image);
      random_image(image);
      write_image(5, 0, image);
      set_region(0, 0, 0, 1, 1, 0);
      set_region(1, 0, 1, 2, 1, 2);
      set_lane(0, 0, 1, 1, 0, 0, 1, 1);
      set_lane(1, 1, 1, 1, 1, 1, 8'b011, 8'b101);
      region_ctrl(0, 1, 0, 0);
      region_ctrl(1, 1, 0, 0);
      load_tile(0, 0);
      load_tile(1, 0);
      load_tile(5, 0);

      for (int pass = 0; pass < 3; pass++) begin
        queue_words(0, 60 + 20 * pass, 400);
        queue_words(1, 90, 20000);
        if (pass == 0) begin
          start_region(0);
          start_region(1);
        end else if (pass == 1) begin
          // restart while stopped, then run
          for (int r = 0; r < 2; r++) begin
            write(region_ctrl_addr(r), 32'h5);
            check_steps(r);
            void'(model.run(r, 200000));
            write(region_ctrl_addr(r), 32'h3);
          end
        end else begin
          // stop and run again without a restart: the regions continue
          for (int r = 0; r < 2; r++) begin
            void'(model.run(r, 200000));
            region_ctrl(r, 1, 1, 0);
          end
        end
        wait_drained(20000, $sformatf("restart pass %0d", pass));
        for (int r = 0; r < 2; r++) begin
          check_steps(r);
          region_ctrl(r, 1, 0, 0);
        end
        for (int k = 0; k < 2; k++) check_model_reg(lane_count_addr(k), $sformatf("LANE_COUNT[%0d]", k));
        flush_streams();
      end

      check_drop_changes();
    endtask

    // Lane 2 counts its pushes from the owner's restart, discarded ones included, up to 255, and
    // discards while the count is below the drop field as it stands. Tiles 2 and 6 pass the lane on.
    task check_drop_changes();
      logic [31:0] image [WORDS];
      logic [31:0] steps_taken;
      int value = 1;
      int raised;

      pass_far_image(image);
      write_image(2, 128, image);
      write_image(6, 128, image);
      set_region(2, 0, 2, 1, 1, 0);
      set_region(6, 1, 2, 1, 1, 0);
      region_ctrl(2, 1, 0, 0);
      region_ctrl(6, 1, 0, 0);
      set_lane(2, 2, 1, 1, 0, 2, 1, 1);
      load_tile(2, 128);
      load_tile(6, 128);

      // raised to 9 about 40 pushes after the restart, while the words flow
      queue_count(2, 150, value);
      start_region(2);
      wait_received(2, 40, 2000);
      write(lane_ctrl_addr(2), 32'h0000_0932);
      wait_drained(4000, "drop field raised under the count");

      // raised above the count while the region waits for input, so that the difference is dropped
      raised = model.drop_seen[2] + 6;
      write(lane_ctrl_addr(2), 32'h0000_0032 | (raised << 8));
      queue_count(2, 150, value);
      void'(model.run(2, 200000));
      wait_drained(4000, "drop field raised over the count");

      // the count stops at 255, so a field of 255 discards nothing more
      write(lane_ctrl_addr(2), 32'h0000_FF32);
      queue_count(2, 40, value);
      void'(model.run(2, 200000));
      wait_drained(4000, "drop field at 255");
      check_steps(2);

      // raised while the owner is stopped, then handed to stopped region 6; both go on unrestarted
      region_ctrl(2, 1, 0, 0);
      write(lane_ctrl_addr(2), 32'h0000_0232);
      queue_count(2, 40, value);
      start_region(2);
      wait_drained(4000, "drop count before the hand-over");
      region_ctrl(2, 1, 0, 0);
      write(lane_ctrl_addr(2), 32'h0000_0932);
      write(lane_ctrl_addr(2), 32'h0000_0976);
      queue_count(2, 60, value);
      resume_region(6);
      region_ctrl(2, 1, 1, 0);
      wait_drained(4000, "drop count after the hand-over");
      stop_region(2, steps_taken);
      void'(model.run(2, steps_taken - model.steps[2]));
      check_steps(2);
      check_steps(6);
      check_model_reg(lane_count_addr(2), "LANE_COUNT[2]");
    endtask

    // PE REGISTERS THROUGH A CORE RESET
    // Tile 0 alone, read over lane 0: PE 2 on the low half of each word and PE 3 on the high half.

    // Every PE loads rf[0..7] with constants, one of them by an LDC whose bit 24 is clear, and
    // accumulates in the remaining slots.
    function void pe_fill_image(output logic [31:0] image [WORDS]);
      for (int p = 0; p < PES; p++) begin
        for (int w = 0; w < CONTEXT_DEPTH; w++) begin
          if (w >= RF_DEPTH || w == CONTEXT_DEPTH - 1)
            image[p * CONTEXT_DEPTH + w] = encode(OP_MACC, 3'(w), 1'b0, SRC_ALU, SRC_RF, SRC_ZERO, 3'd6, 3'd6, 3'd6,
                                                  3'd6);
          else if (w == p + 2)
            image[p * CONTEXT_DEPTH + w] = encode_ldc(3'(w), 2'(p % 2), 3'(7 - p), 3'd6, 3'd6, 3'd6, 3'd6);
          else
            image[p * CONTEXT_DEPTH + w] = encode_ldi(3'(w), 16'h1111 * (p + 1) + 16'h0203 * w);
        end
      end
    endfunction

    // The reading row moves rf[w] into alu_q in slot w and shows it on its far side one slot later,
    // then shows mac_q. PEs 2 and 3 pass on what PEs 0 and 1 show.
    function void pe_readback_image(bit north, output logic [31:0] image [WORDS]);
      for (int p = 0; p < PES; p++) begin
        bit reads = north == (p < 2);
        for (int w = 0; w < CONTEXT_DEPTH; w++) begin
          logic [2:0] shown = (w <= RF_DEPTH) ? OUT_ALU : OUT_MAC;
          if (!reads) shown = (p < 2) ? OUT_MAC : OUT_NEAR;
          if (reads && w < RF_DEPTH)
            image[p * CONTEXT_DEPTH + w] = encode(OP_MOV, 3'(w), 1'b0, SRC_RF, SRC_ZERO, SRC_ZERO, 3'd6, 3'd6, 3'd6,
                                                  shown);
          else
            image[p * CONTEXT_DEPTH + w] = encode(OP_NOP, 3'd0, 1'b0, SRC_ZERO, SRC_ZERO, SRC_ZERO, 3'd6, 3'd6, 3'd6,
                                                  shown);
        end
      end
    endfunction

    // Runs region 0 on from where it stopped, until lane 0 has no input left for its slot 0.
    task pe_readback(int base, string what);
      if (base >= 0) load_tile(0, base);
      queue_words(0, 3, 1000);
      model.write_reg(region_ctrl_addr(0), 32'h3);
      void'(model.run(0, 200000));
      write_expect(region_ctrl_addr(0), 32'h3, 4'hF, RESP_OKAY);
      wait_drained(4000, what);
      check_steps(0);
      check_model_reg(lane_count_addr(0), "LANE_COUNT[0]");
      region_ctrl(0, 1, 0, 0);
    endtask

    task pulse_core_reset();
      stream_check_on = 0;
      vif.rst_core_n = 0;
      cycles(24);
      vif.rst_core_n = 1;
      cycles(8);
      model.core_reset();
      flush_streams();
      stream_check_on = 1;
    endtask

    // Both readbacks run once before the reset and once after it, with no restart in between, so
    // that the register files and the MAC pipeline are seen as the reset left them.
    task check_pe_reset();
      logic [31:0] image [WORDS];
      int fill_base = 2 * WORDS;
      int north_base = 3 * WORDS;
      int south_base = 4 * WORDS;

      pe_fill_image(image);
      write_image(0, fill_base, image);
      pe_readback_image(1, image);
      write_image(0, north_base, image);
      pe_readback_image(0, image);
      write_image(0, south_base, image);

      set_region(0, 0, 0, 1, 1, CONTEXT_DEPTH - 1);
      region_ctrl(0, 1, 0, 0);
      set_lane(0, 0, 1, 0, 0, 0, 1, '0);
      load_tile(0, fill_base);
      queue_words(0, 3, 1000);
      start_region(0);
      wait_drained(4000, "register fill of tile 0");
      check_steps(0);
      region_ctrl(0, 1, 0, 0);

      set_lane(0, 0, 1, 1, 0, 0, 1, '1);
      pe_readback(north_base, "north readback before the reset");
      pe_readback(south_base, "south readback before the reset");

      // the context store keeps the south readback
      pulse_core_reset();
      set_region(0, 0, 0, 1, 1, CONTEXT_DEPTH - 1);
      region_ctrl(0, 1, 0, 0);
      set_lane(0, 0, 1, 1, 0, 0, 1, '1);
      pe_readback(-1, "south readback after the reset");
      pe_readback(north_base, "north readback after the reset");
    endtask

    // Reads an AXI-domain register while the core domain is in reset and a write waits.
    task check_read_in_reset(logic [15:0] addr, logic [31:0] expected, string what);
      logic [31:0] data;
      logic [1:0] resp;
      axi_read(addr, data, resp);
      if (vif.rst_core_n !== 1'b0)
        fail($sformatf("%s answered only after the core reset, with a write waiting", what));
      else if (resp !== RESP_OKAY || data !== expected)
        fail($sformatf("%s in core reset with a write waiting: %s 0x%08h, expected 0x%08h", what, resp_name(resp),
                       data, expected));
    endtask

    task test_core_reset();
      logic [31:0] image [WORDS];
      logic [31:0] read_value, pending_value;
      logic [1:0] read_resp, pending_resp, write_resp;
      bit domain_reads_done = 0;

      // region 2 runs a short stream and stops with state left in its tiles
      random_columns(0);
      random_image(image);
      write_image(3, 64, image);
      region_ctrl(3, 0, 0, 0);
      start_columns(2, 2, 150, 30000);
      wait_drained(10000, "region 2 before the core reset");
      check_steps(2);
      region_ctrl(2, 1, 0, 0);
      start_columns(0, 1, 2000, 30000);

      // a slow SRAM read of bank 3 during its load, cut by the core reset
      cycles(200);
      vif.ar_accepted = 0;
      load_start(3, 64);
      fork
        axi_read(sram_addr(3, 70), read_value, read_resp);
        begin
          wait (vif.ar_accepted);
          cycles(4);
          vif.rst_core_n = 0;
        end
      join
      if (read_resp !== RESP_SLVERR)
        fail($sformatf("access cut by the core reset: %s, expected SLVERR", resp_name(read_resp)));

      // AXI side alive, core addresses held off
      cycles(6);
      expect_stream_idle = 1;
      check_read(ADDR_AXI_STATUS, 32'd1, "AXI_STATUS in core reset");
      check_model_reg(ADDR_ID, "ID in core reset");
      fork
        begin
          axi_write(region_shape_addr(6), 32'h0003_1102, 4'hF, write_resp);
          model.write_reg(region_shape_addr(6), 32'h0003_1102);
        end
        begin
          cycles(4);
          if (vif.axil_awvalid !== 1'b1) fail("no write waiting in the core reset");
          check_read_in_reset(ADDR_AXI_STATUS, 32'd1, "AXI_STATUS");
          check_read_in_reset(ADDR_ID, 32'h464B0000 | CONTEXT_DEPTH, "ID");
          domain_reads_done = 1;
          cycles(10);
          axi_read(lane_ctrl_addr(2), pending_value, pending_resp);
        end
        while (!vif.rst_core_n) begin
          @(posedge vif.sample_tick);
          if (!vif.rst_core_n && vif.axi_edge_next && ((vif.axil_awvalid && vif.axil_awready) ||
                                               (vif.axil_arvalid && vif.axil_arready && vif.axil_araddr >= 16'h0100)))
            fail("core-domain access accepted in core reset");
        end
        begin
          // the reset is held until the reads are answered, for 320 cycles at most
          cycles(40);
          for (int i = 0; i < 320 && !domain_reads_done; i++) cycles(1);
          cycles(30);
          expect_stream_idle = 0;
          model.core_reset();
          flush_streams();
          vif.rst_core_n = 1;
        end
      join
      if (write_resp !== RESP_OKAY) fail($sformatf("write after the core reset: %s", resp_name(write_resp)));
      if (pending_resp !== RESP_OKAY || pending_value !== 32'd0)
        fail($sformatf("LANE_CTRL[2] after the core reset: %s 0x%08h", resp_name(pending_resp), pending_value));
      check_model_reg(region_shape_addr(6), "REGION_SHAPE[6] written after the core reset");
      check_read(ADDR_AXI_STATUS, 32'd0, "AXI_STATUS after the core reset");
      for (int b = 0; b < TILES; b++) begin
        read(load_status_addr(b), read_value);
        if (read_value[1:0] !== 2'b00) fail($sformatf("LOAD_STATUS[%0d] 0x%08h after the core reset", b, read_value));
      end
      check_model_reg(sram_addr(3, 70), "SRAM kept through the core reset");

      // the tiles start from cleared state with their context store kept; no restart is written
      load_tile(3, 64);
      for (int k = 0; k < 4; k++) begin
        set_region(k, 0, k, 2, 1, k);
        set_lane(k, k, 1, 1, k % 2, 0, 8'h01, 8'h01);
      end
      for (int k = 0; k < 4; k++) begin
        queue_words(k, 200, 30000);
        model.write_reg(region_ctrl_addr(k), 32'h3);
        void'(model.run(k, 200000));
        write_expect(region_ctrl_addr(k), 32'h3, 4'hF, RESP_OKAY);
      end
      wait_drained(20000, "after the core reset");
      for (int k = 0; k < 4; k++) check_steps(k);

      // every table field set and every region stepping, then a core reset clears them all
      stream_check_on = 0;
      for (int r = 0; r < REGIONS; r++) write(region_shape_addr(r), 32'hFFFF_FFFF);
      for (int k = 0; k < LANES; k++) begin
        write(lane_ctrl_addr(k), 32'hFFFF_FFFF);
        write(lane_masks_addr(k), 32'hFFFF_FFFF);
      end
      for (int r = 0; r < REGIONS; r++) write(region_ctrl_addr(r), 32'h3);
      cycles(40);
      pulse_core_reset();
      for (int r = 0; r < REGIONS; r++) begin
        check_model_reg(region_ctrl_addr(r), $sformatf("REGION_CTRL[%0d] after reset", r));
        check_model_reg(region_shape_addr(r), $sformatf("REGION_SHAPE[%0d] after reset", r));
        check_model_reg(region_steps_addr(r), $sformatf("REGION_STEPS[%0d] after reset", r));
      end
      for (int k = 0; k < LANES; k++) begin
        check_model_reg(lane_ctrl_addr(k), $sformatf("LANE_CTRL[%0d] after reset", k));
        check_model_reg(lane_masks_addr(k), $sformatf("LANE_MASKS[%0d] after reset", k));
        check_model_reg(lane_count_addr(k), $sformatf("LANE_COUNT[%0d] after reset", k));
      end
      for (int b = 0; b < TILES; b++) begin
        check_read(load_status_addr(b), 32'd0, $sformatf("LOAD_STATUS[%0d] after reset", b));
        check_read(bist_status_addr(b), 32'd0, $sformatf("BIST_STATUS[%0d] after reset", b));
      end

      check_pe_reset();
    endtask

    task test_axi_reset();
      logic [31:0] read_value;
      logic [1:0] read_resp, write_resp;

      random_columns(0);
      region_ctrl(3, 0, 0, 0);
      write(sram_addr(3, 70), 32'hDEAD_BEEF);
      write(sram_addr(3, 71), 32'h0BAD_F00D);
      write(lane_masks_addr(3), 32'h0042_0024);
      start_columns(0, 1, 1500, 30000);

      // an SRAM read waiting for a load, cut by the AXI reset
      cycles(100);
      vif.ar_accepted = 0;
      vif.axi_aborted = 0;
      load_start(3, 0);
      fork
        axi_read(sram_addr(3, 70), read_value, read_resp);
        begin
          wait (vif.ar_accepted);
          cycles(2);
          vif.rst_axil_n = 0;
        end
      join
      if (!vif.axi_aborted) fail("the SRAM read ended before the AXI reset");
      cycles(8);
      for (int i = 0; i < 10; i++) begin
        @(posedge vif.sample_tick);
        if (vif.axil_rvalid !== 1'b0 || vif.axil_bvalid !== 1'b0)
          fail($sformatf("AXI reset: rvalid %b bvalid %b", vif.axil_rvalid, vif.axil_bvalid));
      end
      cycles(12);
      vif.rst_axil_n = 1;

      // the first access after the reset gets its own answer
      check_model_reg(lane_masks_addr(3), "LANE_MASKS[3] first after the AXI reset");
      check_model_reg(ADDR_ID, "ID after the AXI reset");
      check_model_reg(sram_addr(3, 71), "SRAM[3][71] after the AXI reset");
      load_finish(3);

      // a write cut by the AXI reset, then a read in the first cycle after it
      vif.axi_aborted = 0;
      fork
        axi_write(lane_masks_addr(2), 32'h0011_0011, 4'hF, write_resp);
        begin
          cycles(3);
          vif.rst_axil_n = 0;
        end
      join
      if (!vif.axi_aborted) fail("the write ended before the AXI reset");
      cycles(20);
      vif.rst_axil_n = 1;
      check_model_reg(lane_ctrl_addr(1), "LANE_CTRL[1] first after the second AXI reset");
      check_model_reg(region_shape_addr(0), "REGION_SHAPE[0] after the second AXI reset");

      wait_drained(20000, "through the AXI reset");
      for (int k = 0; k < 2; k++) check_steps(k);

      check_withdrawn_accesses();
    endtask

    // Presents a write or a read and, once the slave shows a ready for it, pulls rst_axil_n low and
    // takes the valids down before the next clk_axi edge, as a master does in reset. No handshake
    // takes place. The slave must have seen the valids at one edge at least, or the case fails.
    task withdraw_access(bit is_write, logic [15:0] addr, logic [31:0] data);
      int edges = 0;
      bit ready = 0;
      axi_wait_edge();
      @(negedge vif.clk_core);
      if (is_write) begin
        vif.axil_awaddr = addr;
        vif.axil_wdata = data;
        vif.axil_wstrb = 4'hF;
        vif.axil_awvalid = 1;
        vif.axil_wvalid = 1;
      end else begin
        vif.axil_araddr = addr;
        vif.axil_arvalid = 1;
      end
      while (edges < 20) begin
        axi_wait_edge();
        ready = is_write ? (vif.axil_awready || vif.axil_wready) : vif.axil_arready;
        if (ready) break;
        edges++;
        @(negedge vif.clk_core);
      end
      vif.rst_axil_n = 0;
      vif.axil_awvalid = 0;
      vif.axil_wvalid = 0;
      vif.axil_arvalid = 0;
      if (!ready || edges == 0)
        fail($sformatf("access to 0x%04h: no ready after the valids were seen (%0d edges)", addr, edges));

      // no response comes out of the reset
      for (int i = 0; i < 20; i++) begin
        @(posedge vif.sample_tick);
        if (vif.axil_bvalid !== 1'b0 || vif.axil_rvalid !== 1'b0)
          fail($sformatf("withdrawn access to 0x%04h: bvalid %b rvalid %b in the AXI reset", addr, vif.axil_bvalid,
                         vif.axil_rvalid));
      end
      vif.rst_axil_n = 1;
      cycles(4);
    endtask

    // Writes and a read withdrawn by the AXI reset before their handshake have no effect.
    task check_withdrawn_accesses();
      logic [31:0] status;

      withdraw_access(1, region_shape_addr(6), 32'h0001_0312);
      check_model_reg(region_shape_addr(6), "REGION_SHAPE[6] after a withdrawn write");

      // a load from word 200, which fails parity, would show in the status
      write(sram_parity_addr(3, 200), 32'h1357_9BDF);
      read(load_status_addr(3), status);
      withdraw_access(1, load_cmd_addr(3), 32'd200);
      cycles(2 * WORDS);
      check_read(load_status_addr(3), status, "LOAD_STATUS[3] after a withdrawn LOAD_CMD");

      read(bist_status_addr(3), status);
      withdraw_access(1, bist_cmd_addr(3), 32'd1);
      cycles(20);
      check_read(bist_status_addr(3), status, "BIST_STATUS[3] after a withdrawn BIST_CMD");
      check_model_reg(sram_addr(3, 70), "SRAM[3][70] after a withdrawn BIST_CMD");

      // region 0 runs, so its load command is refused, and only a read that is served clears the flag
      read(load_status_addr(0), status);
      write_expect(load_cmd_addr(0), 32'd0, 4'hF, RESP_OKAY);
      withdraw_access(0, load_status_addr(0), 32'd0);
      check_read(load_status_addr(0), status | 32'h8, "LOAD_STATUS[0] after a withdrawn read");
      check_read(load_status_addr(0), status, "LOAD_STATUS[0] after a served read");
    endtask

    // SCAN CLOCK
    // In test mode the top runs on scan phase 0, which rises on the first of every four scan_clk
    // edges after scan_mode rises. Each call starts just before such an edge.
    real scan_half_ns = 1.25;

    task scan_clock(int count);
      repeat (count) begin
        #(scan_half_ns);
        vif.scan_clk = 1;
        #(scan_half_ns);
        vif.scan_clk = 0;
      end
    endtask

    // AXI4-Lite accesses timed by phase 0, with the core clock stopped
    task scan_write(logic [15:0] addr, logic [31:0] data, output logic [1:0] resp);
      bit aw_fire, w_fire, b_fire;
      logic [1:0] b_resp;
      int waited = 0;
      resp = 2'bxx;
      vif.axil_awaddr = addr;
      vif.axil_awvalid = 1;
      vif.axil_wdata = data;
      vif.axil_wstrb = 4'hF;
      vif.axil_wvalid = 1;
      vif.axil_bready = 1;
      do begin
        aw_fire = vif.axil_awvalid && vif.axil_awready;
        w_fire = vif.axil_wvalid && vif.axil_wready;
        b_fire = vif.axil_bvalid && vif.axil_bready;
        b_resp = vif.axil_bresp;
        scan_clock(1);
        if (aw_fire) vif.axil_awvalid = 0;
        if (w_fire) vif.axil_wvalid = 0;
        if (b_fire) resp = b_resp;
        scan_clock(3);
        waited++;
      end while (!b_fire && waited < 100);
      vif.axil_awvalid = 0;
      vif.axil_wvalid = 0;
      vif.axil_bready = 0;
      if (!b_fire) fail($sformatf("AXI write 0x%04h on the scan clock: no response", addr));
    endtask

    task scan_read(logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
      bit ar_fire, r_fire;
      logic [31:0] r_data;
      logic [1:0] r_resp;
      int waited = 0;
      data = 'x;
      resp = 2'bxx;
      vif.axil_araddr = addr;
      vif.axil_arvalid = 1;
      vif.axil_rready = 1;
      do begin
        ar_fire = vif.axil_arvalid && vif.axil_arready;
        r_fire = vif.axil_rvalid && vif.axil_rready;
        r_data = vif.axil_rdata;
        r_resp = vif.axil_rresp;
        scan_clock(1);
        if (ar_fire) vif.axil_arvalid = 0;
        if (r_fire) begin
          data = r_data;
          resp = r_resp;
        end
        scan_clock(3);
        waited++;
      end while (!r_fire && waited < 100);
      vif.axil_arvalid = 0;
      vif.axil_rready = 0;
      if (!r_fire) fail($sformatf("AXI read 0x%04h on the scan clock: no response", addr));
    endtask

    task scan_check_read(logic [15:0] addr, logic [31:0] expected, string what);
      logic [31:0] data;
      logic [1:0] resp;
      scan_read(addr, data, resp);
      if (resp !== RESP_OKAY || data !== expected)
        fail($sformatf("%s (0x%04h) in capture mode: %s 0x%08h, expected 0x%08h", what, addr, resp_name(resp), data,
                       expected));
    endtask

    task test_scan_shift();
      real settle_ns = 20.0;                // settle time of scan_mode and scan_en
      logic [31:0] image [WORDS];
      logic [31:0] expected;
      logic [1:0] resp;

      random_image(image);
      write_image(0, 16, image);
      random_image(image);
      write_image(4, 16, image);

      // shift with the core clock stopped high and scan_clk low, each change followed by the settle time
      @(posedge vif.clk_core);
      vif.core_clock_on = 0;
      #(settle_ns);
      vif.scan_mode = 1;
      vif.scan_en = 1;
      #(settle_ns);
      // window of the shift power workload
      $display("FIGURE shift_start_ns %0d", int'($realtime));
      for (int i = 0; i < 400; i++) begin
        vif.scan_clk = 1;
        #(scan_half_ns);
        vif.scan_clk = 0;
        vif.scan_in = {$urandom(), $urandom()};
        #(scan_half_ns);
      end
      $display("FIGURE shift_end_ns %0d", int'($realtime));

      // capture mode: both domains run on phase 0 through the open AXI clock gate, so the slave
      // and the core registers answer on scan_clk alone once the resets have acted
      #(settle_ns);
      vif.scan_en = 0;
      vif.scan_in = '0;
      #(settle_ns);
      vif.rst_core_n = 0;
      vif.rst_axil_n = 0;
      scan_clock(4 * 24);
      vif.rst_core_n = 1;
      vif.rst_axil_n = 1;
      scan_clock(4 * 8);
      scan_check_read(ADDR_ID, 32'h464B0000 | CONTEXT_DEPTH, "ID");
      scan_check_read(ADDR_AXI_STATUS, 32'd0, "AXI_STATUS");
      model.core_reset();
      model.write_reg(region_shape_addr(2), 32'h0003_1102);
      void'(model.read_reg(region_shape_addr(2), expected));
      scan_write(region_shape_addr(2), 32'h0003_1102, resp);
      if (resp !== RESP_OKAY) fail($sformatf("REGION_SHAPE[2] write in capture mode: %s", resp_name(resp)));
      scan_check_read(region_shape_addr(2), expected, "REGION_SHAPE[2]");
      scan_check_read(region_ctrl_addr(2), 32'd0, "REGION_CTRL[2]");

      // leave test mode with the clocks stopped; the core reset and loads below follow
      #(settle_ns);
      vif.scan_mode = 0;
      vif.scan_en = 0;
      vif.scan_in = '0;
      #(settle_ns);
      vif.core_clock_on = 1;

      // back to functional mode
      stream_check_on = 0;
      apply_reset();
      check_model_reg(sram_addr(0, 20), "SRAM[0][20] after scan");
      check_model_reg(sram_addr(4, 47), "SRAM[4][47] after scan");
      set_region(0, 0, 0, 2, 1, 2);
      set_lane(0, 0, 1, 1, 1, 0, 8'h03, 8'h06);
      region_ctrl(0, 1, 0, 0);
      load_tile(0, 16);
      load_tile(4, 16);
      queue_words(0, 100, 30000);
      start_region(0);
      wait_drained(10000, "after scan");
      check_steps(0);
    endtask

    // MAIN SEQUENCE
    task run(string test_name, int seed);
      stream_check_on = 0;
      expect_stream_idle = 0;
      last_aw_cycle = 0;
      last_ar_cycle = 0;
      last_r_cycle = 0;
      worst_load_cycles = 0;
      words_out_total = 0;
      words_in_total = 0;
      for (int k = 0; k < LANES; k++) begin
        send_index[k] = 0;
        receive_index[k] = 0;
        in_hold_percent[k] = 0;
        out_hold_percent[k] = 0;
        in_hold[k] = 0;
        out_hold[k] = 0;
      end
      void'($urandom(seed));
      fork
        axi_write_engine();
        axi_read_engine();
        stream_engine();
      join_none

      apply_reset();
      case (test_name)
        "workload": test_workload();
        "load": test_load();
        "regions": test_regions();
        "axil": test_axil();
        "bist": test_bist();
        "parity": test_parity();
        "stalls": test_stalls();
        "ii": test_ii();
        "restart": test_restart();
        "core_reset": test_core_reset();
        "axi_reset": test_axi_reset();
        "scan_shift": test_scan_shift();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      cycles(10);
      $display("%s: %0d core cycles, %0d errors", test_name, vif.cycle_count, errors);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

  endclass

endpackage
