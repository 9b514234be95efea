module itd_acs #(
  parameter BACKWARD = 0
) (
  input  wire [63:0] metric,
  input  wire [59:0] gamma,
  output wire [63:0] metric_next
);

  // State s = 4 b(k-1) + 2 b(k-2) + b(k-3). The forward step takes the two predecessors
  // 2 (s mod 4) + x of state s with input bit s / 4, the backward step the two successors
  // 4 b + s / 2 of state s. A branch from state s with bit b has weight
  // w = b + 2 s[2] + 2 s[1] + s[0] and uses gamma 5 - w for bit 0, 12 - w for bit 1.
  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : gen_state
      localparam integer FROM_0 = BACKWARD ? s / 2 : 2 * (s % 4);
      localparam integer FROM_1 = BACKWARD ? 4 + s / 2 : 2 * (s % 4) + 1;
      localparam integer ORIGIN_0 = BACKWARD ? s : FROM_0;
      localparam integer ORIGIN_1 = BACKWARD ? s : FROM_1;
      localparam integer BIT_0 = BACKWARD ? 0 : s / 4;
      localparam integer BIT_1 = BACKWARD ? 1 : s / 4;
      localparam integer WEIGHT_0 = BIT_0 + 2 * (ORIGIN_0 / 4) + 2 * ((ORIGIN_0 / 2) % 2) + ORIGIN_0 % 2;
      localparam integer WEIGHT_1 = BIT_1 + 2 * (ORIGIN_1 / 4) + 2 * ((ORIGIN_1 / 2) % 2) + ORIGIN_1 % 2;
      localparam integer BRANCH_0 = (BIT_0 == 1) ? 12 - WEIGHT_0 : 5 - WEIGHT_0;
      localparam integer BRANCH_1 = (BIT_1 == 1) ? 12 - WEIGHT_1 : 5 - WEIGHT_1;

      wire [7:0] sum_0 = metric[8*FROM_0 +: 8] + {3'd0, gamma[5*BRANCH_0 +: 5]};
      wire [7:0] sum_1 = metric[8*FROM_1 +: 8] + {3'd0, gamma[5*BRANCH_1 +: 5]};

      // modulo compare, the smaller cost wins
      wire [7:0] difference = sum_0 - sum_1;

      assign metric_next[8*s +: 8] = difference[7] ? sum_0 : sum_1;
    end
  endgenerate

endmodule
