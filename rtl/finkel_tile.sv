// Tile of four processing elements in a 2x2 grid with a shared context pointer.
module finkel_tile
  import finkel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] west_in,
  input  logic [31:0] east_in,
  input  logic [31:0] near_in,
  input  logic [31:0] far_in,
  output logic [31:0] west_out,
  output logic [31:0] east_out,
  output logic [31:0] near_out,
  output logic [31:0] far_out,
  input  logic        load_valid,
  input  logic [5:0]  load_addr,
  input  logic [31:0] load_data,
  input  logic        cfg_run,
  input  logic        cfg_restart,
  input  logic [3:0]  cfg_ii,
  input  logic [3:0]  cfg_iso,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int POINTER_BITS = $clog2(CONTEXT_DEPTH);

  // LOCAL RESET
  // The synchronized reset is registered once more so that its tree inside the tile starts at a
  // local flop. Every register of the tile therefore enters and leaves reset one cycle after rst_n.
  logic tile_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_rst_n <= 1'b0;
    end else begin
      tile_rst_n <= 1'b1;
    end
  end

  // EDGE REGISTERS
  logic        load_valid_q;
  logic [5:0]  load_addr_q;
  logic [31:0] load_data_q;
  logic        step;
  logic        restart;
  logic [3:0]  last_slot;   // II minus one
  logic [3:0]  closed;      // isolated sides

  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      load_valid_q <= 1'b0;
      load_addr_q <= '0;
      load_data_q <= '0;
      step <= 1'b0;
      restart <= 1'b0;
      last_slot <= '0;
      closed <= '0;
    end else begin
      load_valid_q <= load_valid;
      load_addr_q <= load_addr;
      load_data_q <= load_data;
      step <= cfg_run;
      restart <= cfg_restart;
      last_slot <= cfg_ii;
      closed <= cfg_iso;
    end
  end

  // DATAPATH CLOCK
  // Reset opens the gate so that a tile outside every region is still cleared.
  logic datapath_clk;

  finkel_clock_gate u_datapath_gate (
    .clk        (clk),
    .enable     (step || restart || !tile_rst_n),
    .test_enable(scan_en),
    .gated_clk  (datapath_clk)
  );

  // CONTEXT POINTER
  // Wrapping at the last word as well keeps the pointer inside the store if cfg_ii is too large.
  logic [POINTER_BITS-1:0] ptr;
  logic                    ptr_wraps;

  assign ptr_wraps = (4'(ptr) == last_slot) || (ptr == POINTER_BITS'(CONTEXT_DEPTH - 1));

  always_ff @(posedge datapath_clk) begin
    if (!tile_rst_n || restart || ptr_wraps) begin
      ptr <= '0;
    end else begin
      ptr <= ptr + 1'b1;
    end
  end

  // LOAD DECODE
  logic [CONTEXT_DEPTH-1:0] ctx_write [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < CONTEXT_DEPTH; w++) begin
        ctx_write[p][w] = load_valid_q && load_addr_q == {2'(p), 4'(w)};
      end
    end
  end

  // LINKS
  // PE p sits at tile-frame row p / 2 (near, far) and column p % 2 (west, east).
  logic [3:0][LINK_WIDTH-1:0] pe_in [4];
  logic [3:0][LINK_WIDTH-1:0] pe_out [4];
  logic [3:0]                 pe_open [4];

  assign pe_in[0][SIDE_WEST] = west_in[15:0];
  assign pe_in[0][SIDE_EAST] = pe_out[1][SIDE_WEST];
  assign pe_in[0][SIDE_NEAR] = near_in[15:0];
  assign pe_in[0][SIDE_FAR] = pe_out[2][SIDE_NEAR];

  assign pe_in[1][SIDE_WEST] = pe_out[0][SIDE_EAST];
  assign pe_in[1][SIDE_EAST] = east_in[15:0];
  assign pe_in[1][SIDE_NEAR] = near_in[31:16];
  assign pe_in[1][SIDE_FAR] = pe_out[3][SIDE_NEAR];

  assign pe_in[2][SIDE_WEST] = west_in[31:16];
  assign pe_in[2][SIDE_EAST] = pe_out[3][SIDE_WEST];
  assign pe_in[2][SIDE_NEAR] = pe_out[0][SIDE_FAR];
  assign pe_in[2][SIDE_FAR] = far_in[15:0];

  assign pe_in[3][SIDE_WEST] = pe_out[2][SIDE_EAST];
  assign pe_in[3][SIDE_EAST] = east_in[31:16];
  assign pe_in[3][SIDE_NEAR] = pe_out[1][SIDE_FAR];
  assign pe_in[3][SIDE_FAR] = far_in[31:16];

  assign west_out = {pe_out[2][SIDE_WEST], pe_out[0][SIDE_WEST]};
  assign east_out = {pe_out[3][SIDE_EAST], pe_out[1][SIDE_EAST]};
  assign near_out = {pe_out[1][SIDE_NEAR], pe_out[0][SIDE_NEAR]};
  assign far_out = {pe_out[3][SIDE_FAR], pe_out[2][SIDE_FAR]};

  // ISOLATION
  // Sides facing another PE of the tile stay open.
  assign pe_open[0] = {1'b1, !closed[SIDE_NEAR], 1'b1, !closed[SIDE_WEST]};
  assign pe_open[1] = {1'b1, !closed[SIDE_NEAR], !closed[SIDE_EAST], 1'b1};
  assign pe_open[2] = {!closed[SIDE_FAR], 1'b1, 1'b1, !closed[SIDE_WEST]};
  assign pe_open[3] = {!closed[SIDE_FAR], 1'b1, !closed[SIDE_EAST], 1'b1};

  // PROCESSING ELEMENTS
  for (genvar p = 0; p < 4; p++) begin : g_pe
    finkel_pe u_pe (
      .clk         (clk),
      .datapath_clk(datapath_clk),
      .rst_n       (tile_rst_n),
      .restart     (restart),
      .scan_en     (scan_en),
      .ctx_write   (ctx_write[p]),
      .ctx_data    (load_data_q),
      .ptr         (ptr),
      .link_open   (pe_open[p]),
      .link_in     (pe_in[p]),
      .link_out    (pe_out[p])
    );
  end

  // SCAN
  // The chains are stitched after placement, so the ports carry nothing in RTL.
  assign scan_out = '0;

endmodule
