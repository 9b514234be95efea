module itd_bmu (
  input  wire        clk,
  input  wire [7:0]  z,
  input  wire [4:0]  prior,
  output reg  [59:0] gamma
);

  // Level i stands for the noiseless value r = 2i - 6. Gamma n = 0..5 holds bit 0 at level
  // n + 1 and n = 6..11 holds bit 1 at level n - 6, the only pairs that occur.

  // prior penalties
  reg [4:0] penalty_zero;
  reg [3:0] penalty_one;

  always @(posedge clk) begin
    penalty_zero <= prior[4] ? 5'd0 - prior : 5'd0;
    penalty_one <= prior[4] ? 4'd0 : prior[3:0];
  end

  wire [59:0] gamma_next;

  genvar i;
  generate
    for (i = 0; i < 7; i = i + 1) begin : gen_level
      localparam [8:0] OFFSET = 48 - 16 * i;

      // distance to the level, clamped at 32
      wire [8:0] difference = {z[7], z} + OFFSET;
      wire [8:0] magnitude = difference[8] ? 9'd0 - difference : difference;
      reg  [4:0] distance;
      reg        far;

      always @(posedge clk) begin
        distance <= magnitude[4:0];
        far <= |magnitude[8:5];
      end

      // squared distance over 32 plus penalty, limited to 31
      wire [9:0] square = distance * distance;
      wire [4:0] cost = far ? 5'd31 : square[9:5];

      if (i > 0) begin : gen_zero
        wire [5:0] sum_zero = cost + penalty_zero;

        assign gamma_next[5*(i-1) +: 5] = sum_zero[5] ? 5'd31 : sum_zero[4:0];
      end

      if (i < 6) begin : gen_one
        wire [5:0] sum_one = cost + {1'b0, penalty_one};

        assign gamma_next[5*(i+6) +: 5] = sum_one[5] ? 5'd31 : sum_one[4:0];
      end
    end
  endgenerate

  always @(posedge clk)
    gamma <= gamma_next;

endmodule
