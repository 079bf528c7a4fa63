// Stream lane with its input queue, lane register, push capture and output queue.
module finkel_lane_stream
  import finkel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_tvalid,
  output logic        s_tready,
  input  logic [31:0] s_tdata,
  output logic        m_tvalid,
  input  logic        m_tready,
  output logic [31:0] m_tdata,

  input  logic        in_enable,
  input  logic        out_enable,
  input  logic        out_row,
  input  logic [7:0]  drop_count,

  input  logic        pop_slot,       // next step of the owner has its pop bit set
  input  logic        push_slot,
  output logic        can_step,
  input  logic        step_taken,     // owner commits its next step this cycle
  input  logic        restart_taken,  // owner commits a restart this cycle
  input  logic        restart_now,    // restart cycle of the owner

  input  logic [31:0] far_out_north,
  input  logic [31:0] far_out_south,
  output logic [31:0] lane_word,

  output logic [15:0] push_count,
  output logic [15:0] pop_count
);

  localparam int CREDIT_WIDTH = $clog2(FIFO_DEPTH + 1);

  logic [CREDIT_WIDTH-1:0] in_credit;    // queued words not yet claimed by a step
  logic [CREDIT_WIDTH-1:0] out_credit;   // free entries not yet claimed by a step
  logic [7:0]              pushes_seen;   // pushes since restart, discarded ones included

  logic        dropping;
  logic        pop_claim;
  logic        push_claim;
  logic        push_keep;
  logic        in_write;
  logic        out_read;

  logic        pop_cfg;
  logic        pop_now;
  logic        push_cfg;
  logic        push_now;
  logic [31:0] capture;
  logic        capture_valid;

  logic [31:0] in_head;
  logic        in_empty;
  logic        in_full;
  logic        out_empty;
  logic        out_full;

  // STEP ADMISSION
  // Claims are taken two cycles ahead of the step, so the credits count
  // words and entries that no committed step has spoken for yet.
  assign dropping   = pushes_seen < drop_count;
  assign can_step   = (!in_enable || !pop_slot || in_credit != '0)
                   && (!out_enable || !push_slot || dropping || out_credit != '0);
  assign pop_claim  = step_taken && in_enable && pop_slot;
  assign push_claim = step_taken && out_enable && push_slot;
  assign push_keep  = push_claim && !dropping;

  assign in_write = s_tvalid && s_tready;
  assign out_read = m_tvalid && m_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit  <= '0;
      out_credit <= CREDIT_WIDTH'(FIFO_DEPTH);
      pushes_seen <= '0;
    end else begin
      in_credit  <= in_credit + CREDIT_WIDTH'(in_write) - CREDIT_WIDTH'(pop_claim);
      out_credit <= out_credit + CREDIT_WIDTH'(out_read) - CREDIT_WIDTH'(push_keep);
      if (restart_taken) begin
        pushes_seen <= '0;
      end else if (push_claim && pushes_seen != 8'hFF) begin
        pushes_seen <= pushes_seen + 8'd1;
      end
    end
  end

  // STEP PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_cfg  <= 1'b0;
      pop_now  <= 1'b0;
      push_cfg <= 1'b0;
      push_now <= 1'b0;
    end else begin
      pop_cfg  <= pop_claim;
      pop_now  <= pop_cfg;
      push_cfg <= push_keep;
      push_now <= push_cfg;
    end
  end

  // INPUT HALF
  finkel_fifo #(
    .WIDTH(WORD_WIDTH),
    .DEPTH(FIFO_DEPTH)
  ) u_in_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (in_write),
    .push_data(s_tdata),
    .pop      (pop_now),
    .head     (in_head),
    .empty    (in_empty),
    .full     (in_full)
  );

  assign s_tready = rst_n && !in_full;

  always_ff @(posedge clk) begin
    if (!rst_n || restart_now) begin
      lane_word <= '0;
    end else if (pop_now) begin
      lane_word <= in_head;
    end
  end

  // OUTPUT HALF
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture       <= '0;
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= push_now;
      if (push_now) begin
        capture <= out_row ? far_out_south : far_out_north;
      end
    end
  end

  finkel_fifo #(
    .WIDTH(WORD_WIDTH),
    .DEPTH(FIFO_DEPTH)
  ) u_out_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (capture_valid),
    .push_data(capture),
    .pop      (out_read),
    .head     (m_tdata),
    .empty    (out_empty),
    .full     (out_full)
  );

  assign m_tvalid = rst_n && !out_empty;

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_count <= '0;
      pop_count  <= '0;
    end else begin
      push_count <= push_count + 16'(capture_valid);
      pop_count  <= pop_count + 16'(pop_now);
    end
  end

endmodule
