module rxm_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst
);

  // the raw reset is sampled like any asynchronous input, because the scan
  // flop has no asynchronous clear, so both assertion and release take two edges
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
