module itd_apb_byte #(
  parameter WIDTH = 8,
  parameter RESET_VALUE = 0
) (
  input  wire             pclk,
  input  wire             reset,
  input  wire             scan_en,
  input  wire             write,
  input  wire [WIDTH-1:0] wdata,
  output reg  [WIDTH-1:0] q
);

  localparam [WIDTH-1:0] RESET_BITS = RESET_VALUE;

  // A write wins over the reset, so that an access in the last cycles of the
  // apb reset is kept. The gate opens for either.
  wire byte_clk;

  itd_cgate u_gate (
    .clk(pclk),
    .enable(write),
    .reset(reset),
    .scan_en(scan_en),
    .gclk(byte_clk)
  );

  always @(posedge byte_clk) begin
    q <= write ? wdata : RESET_BITS;
  end

endmodule
