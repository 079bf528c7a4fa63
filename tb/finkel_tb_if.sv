interface finkel_tb_if;

  timeunit 1ns;
  timeprecision 1ps;

  // DUT PORTS
  logic clk_core;
  logic clk_axi_en;
  logic rst_core_n;
  logic rst_axil_n;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;
  logic [3:0] s_axis_tvalid;
  logic [3:0] s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic [3:0] m_axis_tvalid;
  logic [3:0] m_axis_tready;
  logic [127:0] m_axis_tdata;
  logic axil_awvalid;
  logic axil_awready;
  logic [15:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [15:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  // BENCH TIMING
  logic sample_tick;                    // three quarters into each core cycle
  logic axi_edge_next;                  // the coming core edge is a clk_axi edge
  longint unsigned cycle_count;
  bit core_clock_on;

  // HANDSHAKES BETWEEN BENCH PROCESSES
  bit write_go;
  bit read_go;
  bit flush_request;
  bit ar_accepted;
  bit axi_aborted;

endinterface
