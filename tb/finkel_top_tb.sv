`timescale 1ns / 1ps

module finkel_top_tb;

  import finkel_tb_pkg::*;

  finkel_tb_if bus ();

  // AXI4-LITE MASTER TO THE DUT
  // The bench's class writes these members through the virtual interface, and the simulator did not
  // re-evaluate logic that reads only such members (an AND of the two write valids stayed 0). The DUT
  // therefore reads copies that a module process takes 1 ps after every edge of the core clock, the
  // sample tick and the scan clock, the times at which the class changes them.
  logic axil_awvalid;
  logic [15:0] axil_awaddr;
  logic axil_wvalid;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bready;
  logic axil_arvalid;
  logic [15:0] axil_araddr;
  logic axil_rready;

  always @(bus.clk_core or bus.sample_tick or bus.scan_clk) begin
    #0.001;
    axil_awvalid = bus.axil_awvalid;
    axil_awaddr = bus.axil_awaddr;
    axil_wvalid = bus.axil_wvalid;
    axil_wdata = bus.axil_wdata;
    axil_wstrb = bus.axil_wstrb;
    axil_bready = bus.axil_bready;
    axil_arvalid = bus.axil_arvalid;
    axil_araddr = bus.axil_araddr;
    axil_rready = bus.axil_rready;
  end

  finkel_top dut (
    .clk_core(bus.clk_core),
    .clk_axi_en(bus.clk_axi_en),
    .rst_core_n(bus.rst_core_n),
    .rst_axil_n(bus.rst_axil_n),
    .scan_clk(bus.scan_clk),
    .scan_mode(bus.scan_mode),
    .scan_en(bus.scan_en),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out),
    .s_axis_tvalid(bus.s_axis_tvalid),
    .s_axis_tready(bus.s_axis_tready),
    .s_axis_tdata(bus.s_axis_tdata),
    .m_axis_tvalid(bus.m_axis_tvalid),
    .m_axis_tready(bus.m_axis_tready),
    .m_axis_tdata(bus.m_axis_tdata),
    .axil_awvalid(axil_awvalid),
    .axil_awready(bus.axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(bus.axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(bus.axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(bus.axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(bus.axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(bus.axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(bus.axil_rdata),
    .axil_rresp(bus.axil_rresp)
  );

  real period_ns;

  // CLOCKS
  initial begin : core_clock
    real high_ns, low_ns;
    bus.clk_core = 0;
    bus.sample_tick = 0;
    wait (period_ns > 0.0);
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    // A stop holds the clock high, as the test procedure asks.
    forever begin
      bus.clk_core = 1;
      #(high_ns);
      if (!bus.core_clock_on) wait (bus.core_clock_on);
      bus.clk_core = 0;
      #(low_ns / 2.0);
      bus.sample_tick = 1;
      #(low_ns / 2.0);
      bus.sample_tick = 0;
    end
  end

  always @(posedge bus.clk_core) begin
    bus.cycle_count <= bus.cycle_count + 1;
    bus.axi_edge_next <= bus.clk_axi_en;
  end

  always @(negedge bus.clk_core) bus.clk_axi_en <= ~bus.clk_axi_en;

  // MAIN
  initial begin : main
    finkel_bench bench;
    string test_name;
    int seed;
    bit axi_phase;

    bus.cycle_count = 0;
    bus.core_clock_on = 1;
    bus.axi_edge_next = 0;
    bus.rst_core_n = 0;
    bus.rst_axil_n = 0;
    bus.scan_clk = 0;
    bus.scan_mode = 0;
    bus.scan_en = 0;
    bus.scan_in = '0;
    bus.s_axis_tvalid = '0;
    bus.s_axis_tdata = '0;
    bus.m_axis_tready = '0;
    bus.axil_awvalid = 0;
    bus.axil_awaddr = '0;
    bus.axil_wvalid = 0;
    bus.axil_wdata = '0;
    bus.axil_wstrb = '0;
    bus.axil_bready = 0;
    bus.axil_arvalid = 0;
    bus.axil_araddr = '0;
    bus.axil_rready = 0;
    bus.write_go = 0;
    bus.read_go = 0;
    bus.flush_request = 0;
    bus.ar_accepted = 0;
    bus.axi_aborted = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.017;

    // clk_axi_en starts in one phase or the other, depending on the run
    case (test_name)
      "regions", "bist", "stalls", "restart", "axi_reset", "scan_shift": axi_phase = 1;
      default: axi_phase = 0;
    endcase
    void'($value$plusargs("axi_phase=%d", axi_phase));
    bus.clk_axi_en = axi_phase;
    $display("test %s seed %0d period %0.3f ns clk_axi_en phase %0d", test_name, seed, period_ns, axi_phase);

    bench = new(bus);
    bench.run(test_name, seed);
  end

  // Bounds the run in simulated time, so a hang fails.
  initial begin : watchdog
    #(200000.0);
    $display("BENCH FAIL watchdog (%0d core cycles)", bus.cycle_count);
    $finish;
  end

endmodule
