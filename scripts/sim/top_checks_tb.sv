`timescale 1ns/1ps
// Short checks of the top over AXI4-Lite: memory BIST on every bank, and no unknown control output.
module top_checks_tb;

  localparam real CorePeriod = 1.017;
  localparam int ResetCycles = 32;
  localparam int WatchCycles = 600;
  localparam int BistTimeout = 20000;

  logic         clk_core = 1'b0;
  logic         clk_axi_en = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_axil_n = 1'b0;

  logic [3:0]   s_axis_tready, m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic [17:0]  scan_out;

  logic         axil_awvalid = 1'b0, axil_wvalid = 1'b0, axil_bready = 1'b0;
  logic         axil_arvalid = 1'b0, axil_rready = 1'b0;
  logic [15:0]  axil_awaddr = '0, axil_araddr = '0;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid;
  logic [1:0]   axil_bresp, axil_rresp;
  logic [31:0]  axil_rdata;

  int           errors;
  string        test;
  string        result_name;

  // CLOCKS
  // The strobe is the SoC's AXI clock level retimed to the core clock, so it toggles every core cycle.
  always #(CorePeriod / 2) clk_core = ~clk_core;
  always @(posedge clk_core) clk_axi_en <= ~clk_axi_en;

  finkel_top dut (
    .clk_core      (clk_core),
    .clk_axi_en    (clk_axi_en),
    .rst_core_n    (rst_core_n),
    .rst_axil_n    (rst_axil_n),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .s_axis_tvalid ('0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  ('0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready ('0),
    .m_axis_tdata  (m_axis_tdata),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp)
  );

  // AXI4-LITE MASTER
  // Outputs are sampled half a core cycle before each AXI clock edge and inputs change just after it,
  // so that the zero-delay netlist sees no race at the edge.
  task automatic before_edge();
    do @(negedge clk_core); while (clk_axi_en !== 1'b0);
  endtask

  task automatic after_edge();
    @(posedge clk_core);
    #0.2;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done, data_done;
    int cycles;
    before_edge();
    after_edge();
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    while (!(address_done && data_done)) begin
      bit address_now, data_now;
      before_edge();
      address_now = axil_awvalid && axil_awready === 1'b1;
      data_now = axil_wvalid && axil_wready === 1'b1;
      after_edge();
      if (address_now) begin
        address_done = 1;
        axil_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1;
        axil_wvalid = 1'b0;
      end
      if (++cycles > 200) $fatal(1, "write to %h: no handshake", address);
    end
    do begin
      before_edge();
      if (++cycles > 400) $fatal(1, "write to %h: no response", address);
    end while (axil_bvalid !== 1'b1);
    response = axil_bresp;
    after_edge();
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles;
    before_edge();
    after_edge();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    do begin
      before_edge();
      if (++cycles > 200) $fatal(1, "read of %h: no handshake", address);
    end while (axil_arready !== 1'b1);
    after_edge();
    axil_arvalid = 1'b0;
    do begin
      before_edge();
      if (++cycles > 400) $fatal(1, "read of %h: no response", address);
    end while (axil_rvalid !== 1'b1);
    data = axil_rdata;
    response = axil_rresp;
    after_edge();
    axil_rready = 1'b0;
  endtask

  // RESET
  // Both resets are held for 32 core cycles, which covers the core's 16 and the AXI domain's 8 AXI cycles.
  task automatic reset_design();
    repeat (ResetCycles) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    rst_axil_n = 1'b1;
    repeat (16) @(posedge clk_core);
  endtask

  // MEMORY BIST
  // +fail_bank and +fail_address name a planted fault. That bank must report a failure at exactly that
  // address, and every other bank must pass.
  task automatic run_bist();
    logic [1:0] response;
    logic [31:0] status;
    int fail_bank = -1;
    int fail_address = -1;
    if ($value$plusargs("fail_bank=%d", fail_bank) != $value$plusargs("fail_address=%d", fail_address))
      $fatal(1, "+fail_bank and +fail_address go together");
    if (fail_bank >= 0) begin
      result_name = $sformatf("bist expecting bank %0d to fail at address %0d", fail_bank, fail_address);
      $display("bist: expecting bank %0d to fail first at address %0d", fail_bank, fail_address);
    end
    for (int bank = 0; bank < 8; bank++) begin
      axi_write(16'h0400 + 16'(16 * bank), 32'h1, response);
      if (response !== 2'b00) begin
        errors++;
        $display("bist: start of bank %0d answered %b", bank, response);
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      int polls;
      do begin
        axi_read(16'h0404 + 16'(16 * bank), status, response);
        polls++;
        if (polls * 20 > BistTimeout) begin
          $display("bist: bank %0d never done, status %h", bank, status);
          errors++;
          break;
        end
      end while (status[1] !== 1'b1);
      if (bank != fail_bank) begin
        if (response !== 2'b00 || $isunknown(status[3:0]) || status[2:0] !== 3'b010) begin
          errors++;
          $display("bist: bank %0d status %h (busy %b done %b fail %b, first failing address %0d)",
                   bank, status, status[0], status[1], status[2], status[15:8]);
        end else begin
          $display("bist: bank %0d done and passed", bank);
        end
      end else if (response !== 2'b00 || $isunknown(status[15:0]) || status[2:0] !== 3'b110) begin
        errors++;
        $display("bist: bank %0d status %h, expected done and fail (busy %b done %b fail %b)",
                 bank, status, status[0], status[1], status[2]);
      end else if (status[15:8] != fail_address) begin
        errors++;
        $display("bist: bank %0d reports first failing address %0d, expected %0d", bank, status[15:8],
                 fail_address);
      end else begin
        $display("bist: bank %0d done and failed at address %0d", bank, status[15:8]);
      end
    end
  endtask

  // CONTROL OUTPUTS
  // Every control output of the top, and the configuration inputs of each tile, checked at each falling
  // core edge.
`define TILE_CONTROLS(t) dut.u_tile_``t.cfg_run, dut.u_tile_``t.cfg_restart, dut.u_tile_``t.cfg_ii, \
                         dut.u_tile_``t.cfg_iso, dut.u_tile_``t.load_valid
  task automatic watch_controls();
    for (int cycle = 0; cycle < WatchCycles; cycle++) begin
      @(negedge clk_core);
      if ($isunknown({s_axis_tready, m_axis_tvalid, axil_awready, axil_wready, axil_bvalid, axil_arready,
                      axil_rvalid})) begin
        errors++;
        if (errors <= 10)
          $display("control_x: cycle %0d: s_axis_tready %b m_axis_tvalid %b awready %b wready %b bvalid %b arready %b rvalid %b",
                   cycle, s_axis_tready, m_axis_tvalid, axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid);
      end
      if ($isunknown({`TILE_CONTROLS(0), `TILE_CONTROLS(1), `TILE_CONTROLS(2), `TILE_CONTROLS(3),
                      `TILE_CONTROLS(4), `TILE_CONTROLS(5), `TILE_CONTROLS(6), `TILE_CONTROLS(7)})) begin
        errors++;
        if (errors <= 10)
          $display("control_x: cycle %0d: a tile's cfg_* or load_valid is unknown", cycle);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      $fatal(1, "+test=bist or +test=control_x is missing");
    result_name = test;
    reset_design();
    case (test)
      "bist": run_bist();
      "control_x": begin
        logic [31:0] data;
        logic [1:0] response;
        fork
          watch_controls();
          begin
            repeat (100) @(posedge clk_core);
            axi_read(16'h0000, data, response);
            $display("control_x: ID %h, response %b", data, response);
          end
        join
      end
      default: $fatal(1, "unknown test %s", test);
    endcase
    $display("RESULT %s: %0d errors", result_name, errors);
    if (errors != 0)
      $error("%s failed", test);
    $finish;
  end

endmodule
