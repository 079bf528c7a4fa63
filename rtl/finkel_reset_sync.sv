// Two-flop synchronizer for an asynchronous active-low reset.
module finkel_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage_n;

  // These two flops are the only ones that sample the raw reset, so they
  // carry no reset of their own and stay off the scan chains.
  always_ff @(posedge clk) begin
    stage_n   <= rst_in_n;
    rst_out_n <= stage_n;
  end

endmodule
