// Top level of the Finkel-CGRA array: tiles, spine, context banks and control.
module finkel_top (
  input  logic         clk_core,
  input  logic         clk_axi_en,
  input  logic         rst_core_n,
  input  logic         rst_axil_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]  scan_in,         // bits 17:16 are read only by the stitched netlist
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]  scan_out,

  input  logic [3:0]   s_axis_tvalid,
  output logic [3:0]   s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  output logic [3:0]   m_axis_tvalid,
  input  logic [3:0]   m_axis_tready,
  output logic [127:0] m_axis_tdata,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [15:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [15:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp
);

  logic [3:0]   scan_ph;
  logic         clk_top;
  logic [7:0]   tile_clk;
  logic         clk_axi_en_q;  // no reset, not on a chain
  logic         clk_axi;
  logic         core_rst_n;
  logic         axi_rst_n;

  logic [255:0] tile_west_in, tile_east_in, tile_near_in, tile_far_in;
  logic [255:0] tile_west_out, tile_east_out, tile_near_out, tile_far_out;
  logic [7:0]   tile_cfg_run, tile_cfg_restart;
  logic [31:0]  tile_cfg_ii, tile_cfg_iso;
  logic [7:0]   tile_origin_row;
  logic [15:0]  tile_origin_col;
  logic [7:0]   tile_running;
  logic [15:0]  tile_scan_out;

  logic         req, req_write;
  logic [15:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         core_active, core_ack;
  logic [1:0]   core_resp;
  logic [31:0]  core_rdata;

  logic         reg_valid, reg_write, reg_ready, reg_decerr;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata, reg_rdata;

  logic [7:0]   load_start, load_base;
  logic [7:0]   load_busy, load_done, load_error;
  logic [63:0]  load_fail_addr;
  logic [127:0] load_cycles;
  logic [7:0]   load_valid;
  logic [47:0]  load_addr;
  logic [255:0] load_data;

  logic [7:0]   bist_start, bist_busy, bist_done, bist_fail;
  logic [63:0]  bist_fail_addr;

  logic [7:0]   axi_sram_ce;
  logic         axi_sram_we;
  logic [7:0]   axi_sram_addr;
  logic [33:0]  axi_sram_wdata;

  logic [7:0]   sram_ce, sram_we;
  logic [63:0]  sram_addr;
  logic [271:0] sram_wdata, sram_rdata;

  // CLOCKS
  finkel_scan_phase u_scan_phase (
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_ph   (scan_ph)
  );

  finkel_clock_mux u_top_clock_mux (
    .clk_func    (clk_core),
    .clk_test    (scan_ph[0]),
    .select_test (scan_mode),
    .clk_out     (clk_top)
  );

  finkel_clock_mux u_tile_clock_mux_0 (
    .clk_func    (clk_core),
    .clk_test    (scan_ph[0]),
    .select_test (scan_mode),
    .clk_out     (tile_clk[0])
  );

  finkel_clock_mux u_tile_clock_mux_1 (
    .clk_func    (clk_core),
    .clk_test    (scan_ph[1]),
    .select_test (scan_mode),
    .clk_out     (tile_clk[1])
  );

  finkel_clock_mux u_tile_clock_mux_2 (
    .clk_func    (clk_core),
    .clk_test    (scan_ph[2]),
    .select_test (scan_mode),
    .clk_out     (tile_clk[2])
  );

  finkel_clock_mux u_tile_clock_mux_3 (
    .clk_func    (clk_core),
    .clk_test    (scan_ph[3]),
    .select_test (scan_mode),
    .clk_out     (tile_clk[3])
  );

  finkel_clock_mux u_tile_clock_mux_4 (
    .clk_func    (clk_core),
    .clk_test    (scan_ph[0]),
    .select_test (scan_mode),
    .clk_out     (tile_clk[4])
  );

  finkel_clock_mux u_tile_clock_mux_5 (
    .clk_func    (clk_core),
    .clk_test    (scan_ph[1]),
    .select_test (scan_mode),
    .clk_out     (tile_clk[5])
  );

  finkel_clock_mux u_tile_clock_mux_6 (
    .clk_func    (clk_core),
    .clk_test    (scan_ph[2]),
    .select_test (scan_mode),
    .clk_out     (tile_clk[6])
  );

  finkel_clock_mux u_tile_clock_mux_7 (
    .clk_func    (clk_core),
    .clk_test    (scan_ph[3]),
    .select_test (scan_mode),
    .clk_out     (tile_clk[7])
  );

  always_ff @(posedge clk_top)
    clk_axi_en_q <= clk_axi_en;

  // The gate stays open in both test modes so the AXI flops see phase 0
  finkel_clock_gate u_axi_clock_gate (
    .clk         (clk_top),
    .enable      (clk_axi_en_q | scan_mode),
    .test_enable (scan_en),
    .gated_clk   (clk_axi)
  );

  // RESETS
  finkel_reset_sync u_core_reset_sync (
    .clk       (clk_top),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  finkel_reset_sync u_axi_reset_sync (
    .clk       (clk_axi),
    .rst_in_n  (rst_axil_n),
    .rst_out_n (axi_rst_n)
  );

  // AXI SLAVE AND CROSSING
  finkel_axil_slave u_axil_slave (
    .clk          (clk_axi),
    .rst_n        (axi_rst_n),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .core_rst_n   (core_rst_n),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .core_active  (core_active),
    .core_ack     (core_ack),
    .core_resp    (core_resp),
    .core_rdata   (core_rdata)
  );

  finkel_core_regs u_core_regs (
    .clk            (clk_top),
    .rst_n          (core_rst_n),
    .axi_req        (req),
    .axi_write      (req_write),
    .axi_addr       (req_addr),
    .axi_wdata      (req_wdata),
    .core_active    (core_active),
    .core_ack       (core_ack),
    .core_resp      (core_resp),
    .core_rdata     (core_rdata),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ready      (reg_ready),
    .reg_rdata      (reg_rdata),
    .reg_decerr     (reg_decerr),
    .tile_running   (tile_running),
    .load_start     (load_start),
    .load_base      (load_base),
    .load_busy      (load_busy),
    .load_done      (load_done),
    .load_error     (load_error),
    .load_fail_addr (load_fail_addr),
    .load_cycles    (load_cycles),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .sram_ce        (axi_sram_ce),
    .sram_we        (axi_sram_we),
    .sram_addr      (axi_sram_addr),
    .sram_wdata     (axi_sram_wdata),
    .sram_rdata     (sram_rdata)
  );

  // SPINE
  finkel_spine u_spine (
    .clk              (clk_top),
    .rst_n            (core_rst_n),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ready        (reg_ready),
    .reg_rdata        (reg_rdata),
    .reg_decerr       (reg_decerr),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (s_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .tile_west_out    (tile_west_out),
    .tile_east_out    (tile_east_out),
    .tile_near_out    (tile_near_out),
    .tile_far_out     (tile_far_out),
    .tile_west_in     (tile_west_in),
    .tile_east_in     (tile_east_in),
    .tile_near_in     (tile_near_in),
    .tile_far_in      (tile_far_in),
    .tile_cfg_run     (tile_cfg_run),
    .tile_cfg_restart (tile_cfg_restart),
    .tile_cfg_ii      (tile_cfg_ii),
    .tile_cfg_iso     (tile_cfg_iso),
    .tile_origin_row  (tile_origin_row),
    .tile_origin_col  (tile_origin_col),
    .tile_running     (tile_running)
  );

  // BANK CONTROL
  // Bank requesters in priority order: BIST, load, AXI
  for (genvar b = 0; b < 8; b++) begin : gen_bank
    logic        bist_ce, bist_we;
    logic [7:0]  bist_addr;
    logic [33:0] bist_wdata;
    logic        load_ce;
    logic [7:0]  load_sram_addr;

    finkel_load_channel u_load_channel (
      .clk        (clk_top),
      .rst_n      (core_rst_n),
      .start      (load_start[b]),
      .base       (load_base),
      .origin_row (tile_origin_row[b]),
      .origin_col (tile_origin_col[2*b +: 2]),
      .sram_ce    (load_ce),
      .sram_addr  (load_sram_addr),
      .sram_rdata (sram_rdata[34*b +: 34]),
      .load_valid (load_valid[b]),
      .load_addr  (load_addr[6*b +: 6]),
      .load_data  (load_data[32*b +: 32]),
      .busy       (load_busy[b]),
      .done       (load_done[b]),
      .error      (load_error[b]),
      .fail_addr  (load_fail_addr[8*b +: 8]),
      .cycles     (load_cycles[16*b +: 16])
    );

    finkel_bist u_bist (
      .clk        (clk_top),
      .rst_n      (core_rst_n),
      .start      (bist_start[b]),
      .sram_ce    (bist_ce),
      .sram_we    (bist_we),
      .sram_addr  (bist_addr),
      .sram_wdata (bist_wdata),
      .sram_rdata (sram_rdata[34*b +: 34]),
      .busy       (bist_busy[b]),
      .done       (bist_done[b]),
      .fail       (bist_fail[b]),
      .fail_addr  (bist_fail_addr[8*b +: 8])
    );

    always_comb begin
      if (bist_busy[b]) begin
        sram_ce[b]              = bist_ce;
        sram_we[b]              = bist_we;
        sram_addr[8*b +: 8]     = bist_addr;
        sram_wdata[34*b +: 34]  = bist_wdata;
      end else if (load_busy[b]) begin
        sram_ce[b]              = load_ce;
        sram_we[b]              = 1'b0;
        sram_addr[8*b +: 8]     = load_sram_addr;
        sram_wdata[34*b +: 34]  = axi_sram_wdata;
      end else begin
        sram_ce[b]              = axi_sram_ce[b];
        sram_we[b]              = axi_sram_we;
        sram_addr[8*b +: 8]     = axi_sram_addr;
        sram_wdata[34*b +: 34]  = axi_sram_wdata;
      end
    end
  end

  // CONTEXT SRAMS
  finkel_ctx_sram u_ctx_sram_0 (
    .clk     (clk_top),
    .scan_en (scan_en),
    .ce      (sram_ce[0]),
    .we      (sram_we[0]),
    .addr    (sram_addr[7:0]),
    .wdata   (sram_wdata[33:0]),
    .rdata   (sram_rdata[33:0])
  );

  finkel_ctx_sram u_ctx_sram_1 (
    .clk     (clk_top),
    .scan_en (scan_en),
    .ce      (sram_ce[1]),
    .we      (sram_we[1]),
    .addr    (sram_addr[15:8]),
    .wdata   (sram_wdata[67:34]),
    .rdata   (sram_rdata[67:34])
  );

  finkel_ctx_sram u_ctx_sram_2 (
    .clk     (clk_top),
    .scan_en (scan_en),
    .ce      (sram_ce[2]),
    .we      (sram_we[2]),
    .addr    (sram_addr[23:16]),
    .wdata   (sram_wdata[101:68]),
    .rdata   (sram_rdata[101:68])
  );

  finkel_ctx_sram u_ctx_sram_3 (
    .clk     (clk_top),
    .scan_en (scan_en),
    .ce      (sram_ce[3]),
    .we      (sram_we[3]),
    .addr    (sram_addr[31:24]),
    .wdata   (sram_wdata[135:102]),
    .rdata   (sram_rdata[135:102])
  );

  finkel_ctx_sram u_ctx_sram_4 (
    .clk     (clk_top),
    .scan_en (scan_en),
    .ce      (sram_ce[4]),
    .we      (sram_we[4]),
    .addr    (sram_addr[39:32]),
    .wdata   (sram_wdata[169:136]),
    .rdata   (sram_rdata[169:136])
  );

  finkel_ctx_sram u_ctx_sram_5 (
    .clk     (clk_top),
    .scan_en (scan_en),
    .ce      (sram_ce[5]),
    .we      (sram_we[5]),
    .addr    (sram_addr[47:40]),
    .wdata   (sram_wdata[203:170]),
    .rdata   (sram_rdata[203:170])
  );

  finkel_ctx_sram u_ctx_sram_6 (
    .clk     (clk_top),
    .scan_en (scan_en),
    .ce      (sram_ce[6]),
    .we      (sram_we[6]),
    .addr    (sram_addr[55:48]),
    .wdata   (sram_wdata[237:204]),
    .rdata   (sram_rdata[237:204])
  );

  finkel_ctx_sram u_ctx_sram_7 (
    .clk     (clk_top),
    .scan_en (scan_en),
    .ce      (sram_ce[7]),
    .we      (sram_we[7]),
    .addr    (sram_addr[63:56]),
    .wdata   (sram_wdata[271:238]),
    .rdata   (sram_rdata[271:238])
  );

  // TILES
  finkel_tile u_tile_0 (
    .clk         (tile_clk[0]),
    .rst_n       (core_rst_n),
    .west_in     (tile_west_in[31:0]),
    .east_in     (tile_east_in[31:0]),
    .near_in     (tile_near_in[31:0]),
    .far_in      (tile_far_in[31:0]),
    .west_out    (tile_west_out[31:0]),
    .east_out    (tile_east_out[31:0]),
    .near_out    (tile_near_out[31:0]),
    .far_out     (tile_far_out[31:0]),
    .load_valid  (load_valid[0]),
    .load_addr   (load_addr[5:0]),
    .load_data   (load_data[31:0]),
    .cfg_run     (tile_cfg_run[0]),
    .cfg_restart (tile_cfg_restart[0]),
    .cfg_ii      (tile_cfg_ii[3:0]),
    .cfg_iso     (tile_cfg_iso[3:0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (tile_scan_out[1:0])
  );

  finkel_tile u_tile_1 (
    .clk         (tile_clk[1]),
    .rst_n       (core_rst_n),
    .west_in     (tile_west_in[63:32]),
    .east_in     (tile_east_in[63:32]),
    .near_in     (tile_near_in[63:32]),
    .far_in      (tile_far_in[63:32]),
    .west_out    (tile_west_out[63:32]),
    .east_out    (tile_east_out[63:32]),
    .near_out    (tile_near_out[63:32]),
    .far_out     (tile_far_out[63:32]),
    .load_valid  (load_valid[1]),
    .load_addr   (load_addr[11:6]),
    .load_data   (load_data[63:32]),
    .cfg_run     (tile_cfg_run[1]),
    .cfg_restart (tile_cfg_restart[1]),
    .cfg_ii      (tile_cfg_ii[7:4]),
    .cfg_iso     (tile_cfg_iso[7:4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (tile_scan_out[3:2])
  );

  finkel_tile u_tile_2 (
    .clk         (tile_clk[2]),
    .rst_n       (core_rst_n),
    .west_in     (tile_west_in[95:64]),
    .east_in     (tile_east_in[95:64]),
    .near_in     (tile_near_in[95:64]),
    .far_in      (tile_far_in[95:64]),
    .west_out    (tile_west_out[95:64]),
    .east_out    (tile_east_out[95:64]),
    .near_out    (tile_near_out[95:64]),
    .far_out     (tile_far_out[95:64]),
    .load_valid  (load_valid[2]),
    .load_addr   (load_addr[17:12]),
    .load_data   (load_data[95:64]),
    .cfg_run     (tile_cfg_run[2]),
    .cfg_restart (tile_cfg_restart[2]),
    .cfg_ii      (tile_cfg_ii[11:8]),
    .cfg_iso     (tile_cfg_iso[11:8]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (tile_scan_out[5:4])
  );

  finkel_tile u_tile_3 (
    .clk         (tile_clk[3]),
    .rst_n       (core_rst_n),
    .west_in     (tile_west_in[127:96]),
    .east_in     (tile_east_in[127:96]),
    .near_in     (tile_near_in[127:96]),
    .far_in      (tile_far_in[127:96]),
    .west_out    (tile_west_out[127:96]),
    .east_out    (tile_east_out[127:96]),
    .near_out    (tile_near_out[127:96]),
    .far_out     (tile_far_out[127:96]),
    .load_valid  (load_valid[3]),
    .load_addr   (load_addr[23:18]),
    .load_data   (load_data[127:96]),
    .cfg_run     (tile_cfg_run[3]),
    .cfg_restart (tile_cfg_restart[3]),
    .cfg_ii      (tile_cfg_ii[15:12]),
    .cfg_iso     (tile_cfg_iso[15:12]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (tile_scan_out[7:6])
  );

  finkel_tile u_tile_4 (
    .clk         (tile_clk[4]),
    .rst_n       (core_rst_n),
    .west_in     (tile_west_in[159:128]),
    .east_in     (tile_east_in[159:128]),
    .near_in     (tile_near_in[159:128]),
    .far_in      (tile_far_in[159:128]),
    .west_out    (tile_west_out[159:128]),
    .east_out    (tile_east_out[159:128]),
    .near_out    (tile_near_out[159:128]),
    .far_out     (tile_far_out[159:128]),
    .load_valid  (load_valid[4]),
    .load_addr   (load_addr[29:24]),
    .load_data   (load_data[159:128]),
    .cfg_run     (tile_cfg_run[4]),
    .cfg_restart (tile_cfg_restart[4]),
    .cfg_ii      (tile_cfg_ii[19:16]),
    .cfg_iso     (tile_cfg_iso[19:16]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (tile_scan_out[9:8])
  );

  finkel_tile u_tile_5 (
    .clk         (tile_clk[5]),
    .rst_n       (core_rst_n),
    .west_in     (tile_west_in[191:160]),
    .east_in     (tile_east_in[191:160]),
    .near_in     (tile_near_in[191:160]),
    .far_in      (tile_far_in[191:160]),
    .west_out    (tile_west_out[191:160]),
    .east_out    (tile_east_out[191:160]),
    .near_out    (tile_near_out[191:160]),
    .far_out     (tile_far_out[191:160]),
    .load_valid  (load_valid[5]),
    .load_addr   (load_addr[35:30]),
    .load_data   (load_data[191:160]),
    .cfg_run     (tile_cfg_run[5]),
    .cfg_restart (tile_cfg_restart[5]),
    .cfg_ii      (tile_cfg_ii[23:20]),
    .cfg_iso     (tile_cfg_iso[23:20]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (tile_scan_out[11:10])
  );

  finkel_tile u_tile_6 (
    .clk         (tile_clk[6]),
    .rst_n       (core_rst_n),
    .west_in     (tile_west_in[223:192]),
    .east_in     (tile_east_in[223:192]),
    .near_in     (tile_near_in[223:192]),
    .far_in      (tile_far_in[223:192]),
    .west_out    (tile_west_out[223:192]),
    .east_out    (tile_east_out[223:192]),
    .near_out    (tile_near_out[223:192]),
    .far_out     (tile_far_out[223:192]),
    .load_valid  (load_valid[6]),
    .load_addr   (load_addr[41:36]),
    .load_data   (load_data[223:192]),
    .cfg_run     (tile_cfg_run[6]),
    .cfg_restart (tile_cfg_restart[6]),
    .cfg_ii      (tile_cfg_ii[27:24]),
    .cfg_iso     (tile_cfg_iso[27:24]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (tile_scan_out[13:12])
  );

  finkel_tile u_tile_7 (
    .clk         (tile_clk[7]),
    .rst_n       (core_rst_n),
    .west_in     (tile_west_in[255:224]),
    .east_in     (tile_east_in[255:224]),
    .near_in     (tile_near_in[255:224]),
    .far_in      (tile_far_in[255:224]),
    .west_out    (tile_west_out[255:224]),
    .east_out    (tile_east_out[255:224]),
    .near_out    (tile_near_out[255:224]),
    .far_out     (tile_far_out[255:224]),
    .load_valid  (load_valid[7]),
    .load_addr   (load_addr[47:42]),
    .load_data   (load_data[255:224]),
    .cfg_run     (tile_cfg_run[7]),
    .cfg_restart (tile_cfg_restart[7]),
    .cfg_ii      (tile_cfg_ii[31:28]),
    .cfg_iso     (tile_cfg_iso[31:28]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (tile_scan_out[15:14])
  );

  // SCAN
  // Chains 16 and 17 are stitched into the netlist after placement, along
  // with the tiles' own chains, so their ends are open in RTL.
  assign scan_out = {2'b00, tile_scan_out};

endmodule
