module pte_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n,
  output logic synced_rst_n
);

  logic stage1_n;
  logic stage2_n;

  // plain flops, so assert and release are both synchronous
  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
  end

  // test bypass
  assign sync_rst_n = test_mode ? rst_n : stage2_n;
  assign synced_rst_n = stage2_n;

endmodule
