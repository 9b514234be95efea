module itd_llr (
  input  wire        clk,
  input  wire [63:0] beta,
  input  wire [59:0] gamma,
  input  wire [4:0]  prior,
  input  wire [63:0] alpha,
  output wire [5:0]  extrinsic
);

  // beta, gamma and the prior of a bit arrive together, its alpha one step later

  // The backward metrics are copied before use, so that the recursion flops drive no more
  // than the recursion and this register.
  reg [63:0] beta_1;
  reg [59:0] gamma_1;
  reg [6:0]  offset_1;

  wire [6:0] prior_wide = {{2{prior[4]}}, prior};

  always @(posedge clk) begin
    beta_1 <= beta;
    gamma_1 <= gamma;
    offset_1 <= {prior_wide[5:0], 1'b0} + prior_wide - 7'd2;
  end

  // metrics relative to state 0
  reg [55:0] alpha_relative;
  reg [55:0] beta_relative;
  reg [59:0] gamma_2;
  reg [6:0]  offset_2;

  always @(posedge clk) begin
    alpha_relative <= {alpha[63:56] - alpha[7:0],
                       alpha[55:48] - alpha[7:0],
                       alpha[47:40] - alpha[7:0],
                       alpha[39:32] - alpha[7:0],
                       alpha[31:24] - alpha[7:0],
                       alpha[23:16] - alpha[7:0],
                       alpha[15:8] - alpha[7:0]};
    beta_relative <= {beta_1[63:56] - beta_1[7:0],
                      beta_1[55:48] - beta_1[7:0],
                      beta_1[47:40] - beta_1[7:0],
                      beta_1[39:32] - beta_1[7:0],
                      beta_1[31:24] - beta_1[7:0],
                      beta_1[23:16] - beta_1[7:0],
                      beta_1[15:8] - beta_1[7:0]};
    gamma_2 <= gamma_1;
    offset_2 <= offset_1;
  end

  // 16 branch sums and the first minimum level, branches 2q and 2q + 1 of each bit paired
  wire [63:0]  alpha_state = {alpha_relative, 8'd0};
  wire [63:0]  beta_state = {beta_relative, 8'd0};
  wire [159:0] branch_sum;
  wire [79:0]  pair_min;
  reg  [79:0]  pair_min_3;
  reg  [6:0]   offset_3;

  genvar s;
  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : gen_bit
      for (s = 0; s < 8; s = s + 1) begin : gen_branch
        localparam integer TO = 4 * b + s / 2;
        localparam integer WEIGHT = b + 2 * (s / 4) + 2 * ((s / 2) % 2) + s % 2;
        localparam integer BRANCH = (b == 1) ? 12 - WEIGHT : 5 - WEIGHT;

        wire [7:0] from_metric = alpha_state[8*s +: 8];
        wire [7:0] to_metric = beta_state[8*TO +: 8];

        assign branch_sum[10*(8*b+s) +: 10] = {{2{from_metric[7]}}, from_metric}
                                              + {5'd0, gamma_2[5*BRANCH +: 5]}
                                              + {{2{to_metric[7]}}, to_metric};
      end

      for (s = 0; s < 4; s = s + 1) begin : gen_pair
        wire [9:0]  even = branch_sum[10*(8*b+2*s) +: 10];
        wire [9:0]  odd = branch_sum[10*(8*b+2*s+1) +: 10];
        wire [10:0] difference = {even[9], even} - {odd[9], odd};

        assign pair_min[10*(4*b+s) +: 10] = difference[10] ? even : odd;
      end
    end
  endgenerate

  always @(posedge clk) begin
    pair_min_3 <= pair_min;
    offset_3 <= offset_2;
  end

  // second minimum level
  wire [39:0] quad_min;

  generate
    for (b = 0; b < 2; b = b + 1) begin : gen_quad
      for (s = 0; s < 2; s = s + 1) begin : gen_pair
        wire [9:0]  even = pair_min_3[10*(4*b+2*s) +: 10];
        wire [9:0]  odd = pair_min_3[10*(4*b+2*s+1) +: 10];
        wire [10:0] difference = {even[9], even} - {odd[9], odd};

        assign quad_min[10*(2*b+s) +: 10] = difference[10] ? even : odd;
      end
    end
  endgenerate

  reg [39:0] quad_min_4;
  reg [6:0]  offset_4;

  always @(posedge clk) begin
    quad_min_4 <= quad_min;
    offset_4 <= offset_3;
  end

  // last minimum level and the LLR, positive for bit 0
  wire [9:0]  zero_low = quad_min_4[9:0];
  wire [9:0]  zero_high = quad_min_4[19:10];
  wire [9:0]  one_low = quad_min_4[29:20];
  wire [9:0]  one_high = quad_min_4[39:30];
  wire [10:0] zero_difference = {zero_low[9], zero_low} - {zero_high[9], zero_high};
  wire [10:0] one_difference = {one_low[9], one_low} - {one_high[9], one_high};
  wire [9:0]  min_zero = zero_difference[10] ? zero_low : zero_high;
  wire [9:0]  min_one = one_difference[10] ? one_low : one_high;
  reg  [10:0] llr;
  reg  [6:0]  offset_5;

  always @(posedge clk) begin
    llr <= {min_one[9], min_one} - {min_zero[9], min_zero};
    offset_5 <= offset_4;
  end

  // extrinsic: (3 LLR - (3 L - 2)) / 4 rounded down, saturated to 6 bits
  wire [12:0] llr_wide = {{2{llr[10]}}, llr};
  wire [12:0] scaled = {llr_wide[11:0], 1'b0} + llr_wide - {{6{offset_5[6]}}, offset_5};
  wire [10:0] shifted = scaled[12:2];
  wire        fits = (shifted[10:5] == {6{shifted[5]}});

  assign extrinsic = fits ? shifted[5:0] : {shifted[10], {5{~shifted[10]}}};

endmodule
