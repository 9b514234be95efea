module itd_reset_sync (
  input  wire clk,
  input  wire rst_n_async,
  input  wire test_mode,
  output wire rst_early,
  output wire rst
);

  // plain scan flops, because no scan flop of the library has an asynchronous reset
  reg stage1;
  reg stage2;
  reg stage3;

  always @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // test_mode holds the reset released while the chain shifts scan data
  assign rst_early = ~stage2 & ~test_mode;
  assign rst = ~stage3 & ~test_mode;

endmodule
