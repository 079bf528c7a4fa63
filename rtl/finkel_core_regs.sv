// Core-domain register decoder with the load and BIST registers.
module finkel_core_regs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         axi_req,
  input  logic         axi_write,
  input  logic [15:0]  axi_addr,
  input  logic [31:0]  axi_wdata,
  output logic         core_active,
  output logic         core_ack,
  output logic [1:0]   core_resp,
  output logic [31:0]  core_rdata,

  output logic         reg_valid,
  output logic         reg_write,
  output logic [15:0]  reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic         reg_ready,
  input  logic [31:0]  reg_rdata,
  input  logic         reg_decerr,
  input  logic [7:0]   tile_running,

  output logic [7:0]   load_start,
  output logic [7:0]   load_base,
  input  logic [7:0]   load_busy,
  input  logic [7:0]   load_done,
  input  logic [7:0]   load_error,
  input  logic [63:0]  load_fail_addr,
  input  logic [127:0] load_cycles,

  output logic [7:0]   bist_start,
  input  logic [7:0]   bist_busy,
  input  logic [7:0]   bist_done,
  input  logic [7:0]   bist_fail,
  input  logic [63:0]  bist_fail_addr,

  output logic [7:0]   sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [33:0]  sram_wdata,
  input  logic [271:0] sram_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    DISPATCH,
    SPINE,
    SRAM_ACCESS,
    SRAM_DATA,
    ACK
  } state_t;

  state_t state;

  logic [7:0] load_refused;
  logic [7:0] bist_refused;

  logic       spine_window;
  logic       control_window;
  logic       sram_window;
  logic [2:0] control_bank;
  logic       control_known;
  logic       control_load;
  logic       control_status;
  logic [2:0] sram_bank;
  logic       parity_invert;
  logic       load_refuse;
  logic       bist_refuse;
  logic [33:0] sram_word;

  // ADDRESS DECODE
  // The access is held in reg_addr and reg_wdata from IDLE to ACK.
  assign spine_window   = reg_addr[15:8] == 8'h01 || reg_addr[15:8] == 8'h02;
  assign control_window = reg_addr[15:8] == 8'h03 || reg_addr[15:8] == 8'h04;
  assign sram_window    = reg_addr[15:14] == 2'b10;

  assign control_bank   = reg_addr[6:4];
  assign control_known  = !reg_addr[7] && !reg_addr[3];
  assign control_load   = reg_addr[8];
  assign control_status = reg_addr[2];

  assign sram_bank      = reg_addr[13:11];
  assign parity_invert  = reg_addr[2];

  assign load_refuse = load_busy[control_bank] || bist_busy[control_bank] || tile_running[control_bank];
  assign bist_refuse = load_busy[control_bank] || bist_busy[control_bank];

  assign sram_word = sram_rdata[34*sram_bank +: 34];

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      core_active <= 1'b0;
      core_ack    <= 1'b0;
      core_resp   <= RESP_OKAY;
      core_rdata  <= '0;
      reg_valid   <= 1'b0;
      reg_write   <= 1'b0;
      reg_addr    <= '0;
      reg_wdata   <= '0;
      sram_ce     <= '0;
      sram_we     <= 1'b0;
      sram_addr   <= '0;
      sram_wdata  <= '0;
    end else begin
      sram_ce <= '0;
      case (state)
        IDLE: begin
          if (axi_req) begin
            state       <= DISPATCH;
            core_active <= 1'b1;
            reg_write   <= axi_write;
            reg_addr    <= axi_addr;
            reg_wdata   <= axi_wdata;
          end
        end

        DISPATCH: begin
          core_resp  <= RESP_OKAY;
          core_rdata <= '0;
          if (spine_window) begin
            state     <= SPINE;
            reg_valid <= 1'b1;
          end else if (control_window) begin
            state <= ACK;
            if (!control_known)
              core_resp <= RESP_DECERR;
            else if (!reg_write && control_status && control_load)
              core_rdata <= {load_cycles[16*control_bank +: 16], load_fail_addr[8*control_bank +: 8], 4'b0,
                             load_refused[control_bank], load_error[control_bank],
                             load_done[control_bank], load_busy[control_bank]};
            else if (!reg_write && control_status)
              core_rdata <= {16'b0, bist_fail_addr[8*control_bank +: 8], 4'b0,
                             bist_refused[control_bank], bist_fail[control_bank],
                             bist_done[control_bank], bist_busy[control_bank]};
          end else if (sram_window) begin
            if (bist_busy[sram_bank]) begin
              state     <= ACK;
              core_resp <= RESP_SLVERR;
            end else if (!load_busy[sram_bank]) begin
              state              <= SRAM_ACCESS;
              sram_ce[sram_bank] <= 1'b1;
              sram_we            <= reg_write;
              sram_addr          <= reg_addr[10:3];
              sram_wdata         <= {parity_invert ^ (^reg_wdata[31:16]),
                                     parity_invert ^ (^reg_wdata[15:0]),
                                     reg_wdata};
            end
          end else begin
            state     <= ACK;
            core_resp <= RESP_DECERR;
          end
        end

        SPINE: begin
          if (reg_ready) begin
            state      <= ACK;
            reg_valid  <= 1'b0;
            core_resp  <= reg_decerr ? RESP_DECERR : RESP_OKAY;
            core_rdata <= reg_rdata;
          end
        end

        SRAM_ACCESS: begin
          state <= reg_write ? ACK : SRAM_DATA;
        end

        SRAM_DATA: begin
          state      <= ACK;
          core_rdata <= parity_invert ? {30'b0, sram_word[33:32]} : sram_word[31:0];
        end

        default: begin
          core_ack <= 1'b1;
          if (!axi_req) begin
            state       <= IDLE;
            core_active <= 1'b0;
            core_ack    <= 1'b0;
          end
        end
      endcase
    end
  end

  // LOAD AND BIST COMMANDS
  // Commands leave as registered pulses so the channels see no path from
  // the spine's region lookup.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_start   <= '0;
      load_base    <= '0;
      bist_start   <= '0;
      load_refused <= '0;
      bist_refused <= '0;
    end else begin
      load_start <= '0;
      bist_start <= '0;
      if (state == DISPATCH && control_window && control_known) begin
        if (reg_write && !control_status && control_load) begin
          load_base <= reg_wdata[7:0];
          if (load_refuse)
            load_refused[control_bank] <= 1'b1;
          else
            load_start[control_bank] <= 1'b1;
        end
        if (reg_write && !control_status && !control_load) begin
          if (bist_refuse)
            bist_refused[control_bank] <= 1'b1;
          else
            bist_start[control_bank] <= 1'b1;
        end
        if (!reg_write && control_status && control_load)
          load_refused[control_bank] <= 1'b0;
        if (!reg_write && control_status && !control_load)
          bist_refused[control_bank] <= 1'b0;
      end
    end
  end

endmodule
