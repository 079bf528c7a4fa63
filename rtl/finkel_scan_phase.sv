// Johnson counter that makes the four scan shift phases from scan_clk.
module finkel_scan_phase (
  input  logic       scan_clk,
  input  logic       scan_mode,
  output logic [3:0] scan_ph
);

  logic q0_n, q1_n;  // inverted counter state
  logic q0;

  // COUNTER
  // States q1 q0 run 00, 01, 11, 10. The flops clear asynchronously while
  // scan_mode is low, because no edge of scan_clk is guaranteed then.
  DFFASRHQNx1_ASAP7_75t_R u_q0 (
    .CLK    (scan_clk),
    .D      (q1_n),
    .RESETN (scan_mode),
    .SETN   (1'b1),
    .QN     (q0_n)
  );

  INVx1_ASAP7_75t_R u_q0_inv (
    .A (q0_n),
    .Y (q0)
  );

  DFFASRHQNx1_ASAP7_75t_R u_q1 (
    .CLK    (scan_clk),
    .D      (q0),
    .RESETN (scan_mode),
    .SETN   (1'b1),
    .QN     (q1_n)
  );

  // PHASE OUTPUTS
  // One cell per phase so that each generated clock has its own source pin
  INVx2_ASAP7_75t_R u_ph0 (.A (q0_n), .Y (scan_ph[0]));
  INVx2_ASAP7_75t_R u_ph1 (.A (q1_n), .Y (scan_ph[1]));
  BUFx2_ASAP7_75t_R u_ph2 (.A (q0_n), .Y (scan_ph[2]));
  BUFx2_ASAP7_75t_R u_ph3 (.A (q1_n), .Y (scan_ph[3]));

endmodule
