`timescale 1ns/1ps
// Scan flush through every chain of a netlist, from an unknown state.
module scan_flush_tb;

  localparam int MaxChains = 18;
  localparam real ScanPeriod = 2.5;
  localparam real Settle = 20.0;

  // CHAINS
  int  chains;
  int  chain_length [MaxChains];
  bit  chain_invert [MaxChains];
  int  chain_phase [MaxChains];
  int  chain_edges [MaxChains];
  bit  pattern [MaxChains][$];
  int  pattern_bits;               // bits checked per chain, its length unless given
  int  checked;
  int  errors;

  logic                 scan_clk = 1'b0;
  logic                 scan_mode = 1'b0;
  logic                 scan_en = 1'b0;
  logic [MaxChains-1:0] scan_in = '0;
  wire  [MaxChains-1:0] scan_out;

  // DESIGN
`ifdef TILE
  // The bench makes the tile's clock as phase 0 would reach it.
  logic tile_clk = 1'b0;

  finkel_tile dut (
    .clk         (tile_clk),
    .rst_n       (1'b1),
    .west_in     ('0),
    .east_in     ('0),
    .near_in     ('0),
    .far_in      ('0),
    .west_out    (),
    .east_out    (),
    .near_out    (),
    .far_out     (),
    .load_valid  (1'b0),
    .load_addr   ('0),
    .load_data   ('0),
    .cfg_run     (1'b0),
    .cfg_restart (1'b0),
    .cfg_ii      ('0),
    .cfg_iso     ('0),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );
  assign scan_out[MaxChains-1:2] = '0;
`else
  // The core clock is stopped high, as in the test procedure.
  finkel_top dut (
    .clk_core      (1'b1),
    .clk_axi_en    (1'b0),
    .rst_core_n    (1'b1),
    .rst_axil_n    (1'b1),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tvalid ('0),
    .s_axis_tready (),
    .s_axis_tdata  ('0),
    .m_axis_tvalid (),
    .m_axis_tready ('0),
    .m_axis_tdata  (),
    .axil_awvalid  (1'b0),
    .axil_awready  (),
    .axil_awaddr   ('0),
    .axil_wvalid   (1'b0),
    .axil_wready   (),
    .axil_wdata    ('0),
    .axil_wstrb    ('0),
    .axil_bvalid   (),
    .axil_bready   (1'b0),
    .axil_bresp    (),
    .axil_arvalid  (1'b0),
    .axil_arready  (),
    .axil_araddr   ('0),
    .axil_rvalid   (),
    .axil_rready   (1'b0),
    .axil_rdata    (),
    .axil_rresp    ()
  );
`endif

  // SETUP
  function automatic void read_chains();
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MaxChains)
      $fatal(1, "scan flush: +chains=N missing or out of range");
    for (int chain = 0; chain < chains; chain++) begin
      int invert;
      string name;
      name = $sformatf("length_%0d=%%d", chain);
      if (!$value$plusargs(name, chain_length[chain]) || chain_length[chain] < 1)
        $fatal(1, "scan flush: no length for chain %0d", chain);
      name = $sformatf("invert_%0d=%%d", chain);
      if (!$value$plusargs(name, invert))
        $fatal(1, "scan flush: no inversion for chain %0d", chain);
      chain_invert[chain] = invert != 0;
      chain_phase[chain] = chain < 16 ? (chain / 2) % 4 : 0;
    end
  endfunction

  // SHIFT
  // Scan_clk edge k raises phase (k - 1) % 4. After each edge of a chain's phase the bench drives the
  // chain's next bit and compares scan_out with the bit that entered the chain length edges earlier.
  task automatic shift_edge(int phase);
    #0.5;
    for (int chain = 0; chain < chains; chain++) begin
      int edge_count;
      if (chain_phase[chain] != phase)
        continue;
      chain_edges[chain]++;
      edge_count = chain_edges[chain];
      if (edge_count < pattern[chain].size())
        scan_in[chain] = pattern[chain][edge_count];
    end
    #0.5;
    for (int chain = 0; chain < chains; chain++) begin
      int index;
      logic expected;
      if (chain_phase[chain] != phase)
        continue;
      index = chain_edges[chain] - chain_length[chain];
      if (index < 0 || index >= pattern[chain].size() - chain_length[chain])
        continue;
      expected = pattern[chain][index] ^ chain_invert[chain];
      checked++;
      if (scan_out[chain] !== expected) begin
        errors++;
        if (errors <= 20)
          $display("scan flush: chain %0d bit %0d: scan_out %b, expected %b", chain, index, scan_out[chain], expected);
      end
    end
  endtask

  initial begin
    int edges_needed;
    int expected_checks;
    read_chains();
    if (!$value$plusargs("pattern_bits=%d", pattern_bits))
      pattern_bits = 0;
    for (int chain = 0; chain < chains; chain++) begin
      int bits;
      bits = chain_length[chain] + (pattern_bits > 0 ? pattern_bits : chain_length[chain]);
      repeat (bits) pattern[chain].push_back(1'($urandom));
      edges_needed = 4 * bits > edges_needed ? 4 * bits : edges_needed;
      expected_checks += bits - chain_length[chain];
      scan_in[chain] = pattern[chain][0];
    end

    // Test mode with the clocks stopped, which also clears the phase counter
    #5 scan_mode = 1'b1;
    scan_en = 1'b1;
    #Settle;

    for (int scan_edge = 1; scan_edge <= edges_needed; scan_edge++) begin
      int phase;
      phase = (scan_edge - 1) % 4;
      scan_clk = 1'b1;
`ifdef TILE
      if (phase == 0) tile_clk = 1'b1;
      if (phase == 2) tile_clk = 1'b0;
`endif
      shift_edge(phase);
      #(ScanPeriod / 2 - 1.0) scan_clk = 1'b0;
      #(ScanPeriod / 2);
    end

    $display("RESULT scan flush: %0d chains, %0d bits checked, %0d wrong", chains, checked, errors);
    if (errors != 0 || checked != expected_checks)
      $error("scan flush failed");
    $finish;
  end

endmodule
