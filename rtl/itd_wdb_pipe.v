module itd_wdb_pipe (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         wdb_in_valid,
  input  wire [255:0] wdb_in_data,
  output wire         wdb_out_valid,
  output wire [255:0] wdb_out_data
);

  // No stage is reset and neither gate opens in reset, because a reset must
  // neither cut a sector in flight nor disturb the last beat held on the bus.
  wire west_clk;
  wire east_clk;

  reg         west_valid;
  reg [255:0] west_data;
  reg         east_valid;
  reg [255:0] east_data;

  // west stage, at the input pins
  itd_cgate u_west_gate (
    .clk(clk),
    .enable(wdb_in_valid),
    .reset(1'b0),
    .scan_en(scan_en),
    .gclk(west_clk)
  );

  always @(posedge clk) begin
    west_valid <= wdb_in_valid;
  end

  always @(posedge west_clk) begin
    west_data <= wdb_in_data;
  end

  // east stage, at the output pins
  itd_cgate u_east_gate (
    .clk(clk),
    .enable(west_valid),
    .reset(1'b0),
    .scan_en(scan_en),
    .gclk(east_clk)
  );

  always @(posedge clk) begin
    east_valid <= west_valid;
  end

  always @(posedge east_clk) begin
    east_data <= west_data;
  end

  assign wdb_out_valid = east_valid;
  assign wdb_out_data = east_data;

endmodule
