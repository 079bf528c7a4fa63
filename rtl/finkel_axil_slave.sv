// AXI4-Lite slave in the clk_axi domain, with its side of the core crossing.
module finkel_axil_slave
  import finkel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [15:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [15:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  input  logic        core_rst_n,   // synchronized core reset, core clock
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        core_active,
  input  logic        core_ack,
  input  logic [1:0]  core_resp,
  input  logic [31:0] core_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [31:0] ID_VALUE = 32'h464B_0000 | 32'(CONTEXT_DEPTH);

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    FORWARD,
    RESPOND
  } state_t;

  state_t state;

  logic       core_in_reset;
  logic       core_free;
  logic       take_write;
  logic       take_read;
  logic       strobe_ok;
  logic       req_core;

  // ACCEPTANCE
  // Ready is registered, so an access is judged in IDLE and its handshake
  // completes in ACCEPT while valid and the payload are still held. A master
  // in reset may drop its valids before that edge, and the access is then
  // dropped as well. A read waits only for a write that is taken with it.
  assign core_free  = !core_in_reset && !core_active;
  assign take_write = axil_awvalid && axil_wvalid && (axil_awaddr[15:8] == 8'h00 || core_free);
  assign take_read  = axil_arvalid && !take_write && (axil_araddr[15:8] == 8'h00 || core_free);
  assign req_core   = req_addr[15:8] != 8'h00;

  // Handshake at the ACCEPT edge, taken by the clocked blocks below at the
  // edge itself
  function automatic logic handshake(logic write, logic awvalid, logic wvalid, logic arvalid);
    return write ? awvalid && wvalid : arvalid;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n)
      core_in_reset <= 1'b1;
    else
      core_in_reset <= !core_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      axil_awready <= 1'b0;
      axil_wready  <= 1'b0;
      axil_arready <= 1'b0;
      req_write    <= 1'b0;
      req_addr     <= '0;
      req_wdata    <= '0;
      strobe_ok    <= 1'b0;
    end else begin
      axil_awready <= 1'b0;
      axil_wready  <= 1'b0;
      axil_arready <= 1'b0;
      if (state == IDLE) begin
        if (take_write) begin
          state        <= ACCEPT;
          axil_awready <= 1'b1;
          axil_wready  <= 1'b1;
          req_write    <= 1'b1;
          req_addr     <= axil_awaddr;
          req_wdata    <= axil_wdata;
          strobe_ok    <= axil_wstrb == 4'hF;
        end else if (take_read) begin
          state        <= ACCEPT;
          axil_arready <= 1'b1;
          req_write    <= 1'b0;
          req_addr     <= axil_araddr;
          strobe_ok    <= 1'b1;
        end
      end else if (state == ACCEPT) begin
        if (!handshake(req_write, axil_awvalid, axil_wvalid, axil_arvalid))
          state <= IDLE;
        else if (req_core && strobe_ok)
          state <= FORWARD;
        else
          state <= RESPOND;
      end else if (state == FORWARD) begin
        if (core_in_reset || core_ack)
          state <= RESPOND;
      end else if ((axil_bvalid && axil_bready) || (axil_rvalid && axil_rready)) begin
        state <= IDLE;
      end
    end
  end

  // CORE REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n)
      req <= 1'b0;
    else if (state == ACCEPT)
      req <= handshake(req_write, axil_awvalid, axil_wvalid, axil_arvalid) && req_core && strobe_ok;
    else if (state == FORWARD && (core_in_reset || core_ack))
      req <= 1'b0;
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_bvalid <= 1'b0;
      axil_bresp  <= RESP_OKAY;
      axil_rvalid <= 1'b0;
      axil_rresp  <= RESP_OKAY;
      axil_rdata  <= '0;
    end else begin
      if (axil_bvalid && axil_bready)
        axil_bvalid <= 1'b0;
      if (axil_rvalid && axil_rready)
        axil_rvalid <= 1'b0;

      if (state == ACCEPT && handshake(req_write, axil_awvalid, axil_wvalid, axil_arvalid) && !(req_core && strobe_ok)) begin
        axil_bvalid <= req_write;
        axil_rvalid <= !req_write;
        if (!strobe_ok)
          axil_bresp <= RESP_SLVERR;
        else if (req_addr[7:2] == 6'h00 || req_addr[7:2] == 6'h01)
          axil_bresp <= RESP_OKAY;
        else
          axil_bresp <= RESP_DECERR;
        case (req_addr[7:2])
          6'h00: begin
            axil_rresp <= RESP_OKAY;
            axil_rdata <= ID_VALUE;
          end
          6'h01: begin
            axil_rresp <= RESP_OKAY;
            axil_rdata <= {31'b0, core_in_reset};
          end
          default: begin
            axil_rresp <= RESP_DECERR;
            axil_rdata <= '0;
          end
        endcase
      end

      if (state == FORWARD && (core_in_reset || core_ack)) begin
        axil_bvalid <= req_write;
        axil_rvalid <= !req_write;
        axil_bresp  <= core_in_reset ? RESP_SLVERR : core_resp;
        axil_rresp  <= core_in_reset ? RESP_SLVERR : core_resp;
        axil_rdata  <= core_in_reset ? 32'b0 : core_rdata;
      end
    end
  end

endmodule
