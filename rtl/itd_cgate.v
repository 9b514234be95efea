module itd_cgate (
  input  wire clk,
  input  wire enable,
  input  wire reset,
  input  wire scan_en,
  output wire gclk
);

  // open while the domain is in reset, so that synchronous resets reach the registers behind the gate
  wire gate_open = enable | reset;

  ICGx2_ASAP7_75t_R u_icg (
    .GCLK(gclk),
    .ENA(gate_open),
    .SE(scan_en),
    .CLK(clk)
  );

endmodule
