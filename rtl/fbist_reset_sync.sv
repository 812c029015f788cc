// Reset synchronizer, both edges
module fbist_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_notice_n,
  output logic rst_early_n,
  output logic rst_late_n
);

  // The stages have no asynchronous clear, so assertion is also taken on a clock edge and no
  // register behind them changes inside a macro or port sampling window.
  logic stage1_n;
  logic stage2_n;
  logic stage3_n;
  logic stage4_n;
  logic notice_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
    stage3_n <= stage2_n;
    stage4_n <= stage3_n;
  end

  // The notice has a first stage of its own, so every stage of the chain feeds only the next, and it
  // samples on the falling edge. A change of rst_in_n can come close to one of the two edges only, so
  // whichever way stage 1 or the notice resolves it, the notice takes it no later than half a cycle
  // after stage 1 does. Its second stage is the reader's register.
  always_ff @(negedge clk) begin
    notice_n <= rst_in_n;
  end

  // scan controls the resets directly
  assign rst_notice_n = test_mode ? rst_in_n : notice_n;
  assign rst_early_n = test_mode ? rst_in_n : stage3_n;
  assign rst_late_n = test_mode ? rst_in_n : stage4_n;

endmodule
