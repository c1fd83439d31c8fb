// Reset synchronizer: the pin asserts the first two stages at once and they
// release on the second edge. Two plain stages behind them retime both edges,
// so the domain's logic and its ports see the reset change only on a clock edge.
module cde_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1_qn;
  logic stage2_qn;
  logic retime1;
  logic retime2;

  // Stage 1 clears to Q = 0 and then loads 1
  DFFASRHQNx1_ASAP7_75t_L first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(reset_n),
    .SETN(1'b1),
    .QN(stage1_qn)
  );

  // Stage 2 sets to Q = 1 and then follows stage 1
  DFFASRHQNx1_ASAP7_75t_L second (
    .CLK(clk),
    .D(stage1_qn),
    .RESETN(1'b1),
    .SETN(reset_n),
    .QN(stage2_qn)
  );

  // Stage 2 can fall between edges when the pin asserts, so the first plain
  // stage may go metastable then and the second one settles it.
  always_ff @(posedge clk) begin
    retime1 <= ~stage2_qn;
    retime2 <= retime1;
  end

  // In test mode the pin drives the reset directly, so scan controls it.
  assign reset = test_mode ? ~reset_n : retime2;

endmodule
