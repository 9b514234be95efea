module itd_interp (
  input  wire        clk,
  input  wire        pass_start,
  input  wire        window_valid,
  input  wire [4:0]  window_phase,
  input  wire [23:0] window,
  output reg  [7:0]  y
);

  // coefficient row: magnitudes of c0 and c3 (both never positive), then c1 and c2
  reg [19:0] row;

  always @(*) begin
    case (window_phase)
      5'd0: row = {3'd0, 7'd64, 7'd0, 3'd0};
      5'd1: row = {3'd1, 7'd63, 7'd2, 3'd0};
      5'd2: row = {3'd1, 7'd62, 7'd4, 3'd1};
      5'd3: row = {3'd2, 7'd61, 7'd6, 3'd1};
      5'd4: row = {3'd2, 7'd59, 7'd8, 3'd1};
      5'd5: row = {3'd3, 7'd58, 7'd11, 3'd2};
      5'd6: row = {3'd3, 7'd56, 7'd13, 3'd2};
      5'd7: row = {3'd3, 7'd54, 7'd15, 3'd2};
      5'd8: row = {3'd3, 7'd51, 7'd18, 3'd2};
      5'd9: row = {3'd4, 7'd51, 7'd20, 3'd3};
      5'd10: row = {3'd4, 7'd49, 7'd22, 3'd3};
      5'd11: row = {3'd4, 7'd47, 7'd24, 3'd3};
      5'd12: row = {3'd4, 7'd44, 7'd27, 3'd3};
      5'd13: row = {3'd4, 7'd43, 7'd29, 3'd4};
      5'd14: row = {3'd4, 7'd41, 7'd31, 3'd4};
      5'd15: row = {3'd4, 7'd38, 7'd34, 3'd4};
      5'd16: row = {3'd4, 7'd36, 7'd36, 3'd4};
      5'd17: row = {3'd4, 7'd34, 7'd38, 3'd4};
      5'd18: row = {3'd4, 7'd32, 7'd40, 3'd4};
      5'd19: row = {3'd4, 7'd29, 7'd43, 3'd4};
      5'd20: row = {3'd3, 7'd26, 7'd45, 3'd4};
      5'd21: row = {3'd3, 7'd24, 7'd47, 3'd4};
      5'd22: row = {3'd3, 7'd22, 7'd49, 3'd4};
      5'd23: row = {3'd3, 7'd20, 7'd51, 3'd4};
      5'd24: row = {3'd2, 7'd16, 7'd53, 3'd3};
      5'd25: row = {3'd2, 7'd15, 7'd54, 3'd3};
      5'd26: row = {3'd2, 7'd13, 7'd56, 3'd3};
      5'd27: row = {3'd2, 7'd11, 7'd58, 3'd3};
      5'd28: row = {3'd1, 7'd8, 7'd59, 3'd2};
      5'd29: row = {3'd1, 7'd7, 7'd60, 3'd2};
      5'd30: row = {3'd1, 7'd4, 7'd62, 3'd1};
      default: row = {3'd0, 7'd2, 7'd63, 3'd1};
    endcase
  end

  wire signed [5:0] x0 = window[5:0];
  wire signed [5:0] x1 = window[11:6];
  wire signed [5:0] x2 = window[17:12];
  wire signed [5:0] x3 = window[23:18];

  wire signed [3:0] m0 = {1'b0, row[19:17]};
  wire signed [7:0] c1 = {1'b0, row[16:10]};
  wire signed [7:0] c2 = {1'b0, row[9:3]};
  wire signed [3:0] m3 = {1'b0, row[2:0]};

  // products
  reg signed [7:0]  outer0;
  reg signed [11:0] inner1;
  reg signed [11:0] inner2;
  reg signed [7:0]  outer3;
  reg               products_valid;

  always @(posedge clk) begin
    outer0 <= x0 * m0;
    inner1 <= x1 * c1;
    inner2 <= x2 * c2;
    outer3 <= x3 * m3;
  end

  always @(posedge clk) begin
    if (pass_start) begin
      products_valid <= 1'b0;
    end else begin
      products_valid <= window_valid;
    end
  end

  // sum and rounding
  // The rows keep |c0| + c1 + c2 + |c3| at or below 80, so y stays within -80 .. 78 and needs no saturation.
  wire signed [12:0] sum = inner1 + inner2 - outer0 - outer3 + 13'sd16;
  wire signed [7:0] rounded = sum[12:5];

  always @(posedge clk) begin
    if (pass_start | ~products_valid) begin
      y <= 8'd0;
    end else begin
      y <= rounded;
    end
  end

endmodule
