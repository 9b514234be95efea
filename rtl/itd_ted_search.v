module itd_ted_search (
  input  wire        clk,
  input  wire        step_valid,
  input  wire        readout_valid,
  input  wire [7:0]  z,
  output wire [15:0] error
);

  // sample history
  reg  signed [7:0] z_1;
  reg  signed [7:0] z_2;
  reg  signed [9:0] triple_2;

  always @(posedge clk) begin
    z_1 <= z;
    z_2 <= z_1;
    triple_2 <= 3 * z_1;
  end

  // level costs
  function [4:0] square_cost;
    input [9:0] magnitude;
    reg   [9:0] square;
    begin
      square = magnitude[4:0] * magnitude[4:0];
      square_cost = (magnitude >= 10'd32) ? 5'd31 : square[9:5];
    end
  endfunction

  function [9:0] magnitude_of;
    input [9:0] distance;
    begin
      magnitude_of = distance[9] ? -distance : distance;
    end
  endfunction

  wire signed [9:0] z_wide = $signed(z);

  // cost i belongs to level 2i - 6, and look-ahead cost i to the odd level 2i - 5,
  // whose nearer neighbour level is | |z - 8 (2i - 5)| - 8 | away
  reg [4:0] cost [0:6];
  reg [4:0] lookahead [0:5];

  genvar i;
  generate
    for (i = 0; i < 7; i = i + 1) begin : gen_cost
      wire [9:0] distance = z_wide - 16 * i + 48;

      always @(posedge clk) begin
        cost[i] <= square_cost(magnitude_of(distance));
      end
    end

    for (i = 0; i < 6; i = i + 1) begin : gen_lookahead
      wire [9:0] distance = z_wide - 16 * i + 40;
      wire [9:0] offset = magnitude_of(distance) - 10'd8;

      always @(posedge clk) begin
        lookahead[i] <= square_cost(magnitude_of(offset));
      end
    end
  endgenerate

  // search step, the forward step of the detector on level costs
  reg  [7:0] metric [0:7];
  reg  [7:0] choice;
  wire [7:0] metric_next [0:7];
  wire [7:0] choice_next;

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : gen_step
      localparam integer BIT = s / 4;
      localparam integer FROM_0 = 2 * (s % 4);
      localparam integer FROM_1 = FROM_0 + 1;
      localparam integer WEIGHT_0 = BIT + 2 * (FROM_0 / 4) + 2 * ((FROM_0 / 2) % 2) + FROM_0 % 2;
      localparam integer WEIGHT_1 = BIT + 2 * (FROM_1 / 4) + 2 * ((FROM_1 / 2) % 2) + FROM_1 % 2;

      // a branch of weight w has level 6 - 2w, so its cost is cost[6 - w]
      wire [7:0] sum_0 = metric[FROM_0] + {3'd0, cost[6 - WEIGHT_0]};
      wire [7:0] sum_1 = metric[FROM_1] + {3'd0, cost[6 - WEIGHT_1]};
      wire [7:0] difference = sum_0 - sum_1;

      assign metric_next[s] = difference[7] ? sum_0 : sum_1;
      assign choice_next[s] = ~difference[7];

      always @(posedge clk) begin
        metric[s] <= step_valid ? metric_next[s] : 8'd0;
      end
    end
  endgenerate

  always @(posedge clk) begin
    choice <= choice_next;
  end

  // look-ahead values and pairwise compares
  // The metrics hold m(k) while the look-ahead costs already hold those of z(k+1).
  // State s = 4 b(k) + 2 b(k-1) + b(k-2) has the look-ahead level 5 - 2w with w = 2 s[2] + 2 s[1] + s[0].
  wire [7:0] value [0:7];
  wire [7:0] less [0:7];
  wire [7:0] win;

  genvar t;
  generate
    for (s = 0; s < 8; s = s + 1) begin : gen_value
      localparam integer WEIGHT = 2 * (s / 4) + 2 * ((s / 2) % 2) + s % 2;

      assign value[s] = metric[s] + {3'd0, lookahead[5 - WEIGHT]};
    end

    for (s = 0; s < 8; s = s + 1) begin : gen_row
      for (t = 0; t < 8; t = t + 1) begin : gen_column
        if (s == t) begin : gen_same
          assign less[s][t] = 1'b0;
        end else begin : gen_other
          wire [7:0] difference = value[s] - value[t];

          assign less[s][t] = difference[7];
        end
      end
    end

    // one-hot winner, ties to the lower state
    for (s = 0; s < 8; s = s + 1) begin : gen_win
      wire [7:0] beats;

      for (t = 0; t < 8; t = t + 1) begin : gen_term
        if (t < s) begin : gen_lower
          assign beats[t] = less[s][t];
        end else if (t > s) begin : gen_upper
          assign beats[t] = ~less[t][s];
        end else begin : gen_self
          assign beats[t] = 1'b1;
        end
      end

      assign win[s] = &beats;
    end
  endgenerate

  // error candidates
  // Every target is 16 q with q from -3 to 3, so a product is a shift of z or 3z, and
  // candidate i is z(k) q(k-1) - z(k-1) (i - 3) in units of 16. The product z(k) q(k-1) is
  // selected by the winner of bit k-1 and the multiples of z(k-1) are formed a cycle ahead,
  // so that the readout of bit k starts one subtraction from registers. The candidates are
  // zero outside a readout, which keeps the valid gating off the path from the compares.
  function signed [10:0] times;
    input signed [7:0] sample;
    input signed [9:0] triple;
    input signed [2:0] factor;
    begin
      case (factor)
        3'sd1: times = sample;
        3'sd2: times = 2 * sample;
        3'sd3: times = triple;
        -3'sd1: times = -sample;
        -3'sd2: times = -2 * sample;
        -3'sd3: times = -triple;
        default: times = 11'sd0;
      endcase
    end
  endfunction

  reg  signed [10:0] product;
  wire signed [9:0]  triple_1 = 3 * z_1;
  wire signed [10:0] candidate [0:6];

  generate
    for (i = 0; i < 7; i = i + 1) begin : gen_candidate
      if (i == 3) begin : gen_zero
        assign candidate[i] = readout_valid ? product : 11'sd0;
      end else begin : gen_multiple
        reg signed [10:0] multiple;

        // z(k-1) and d(k-1) are zero ahead of bit 0
        always @(posedge clk) begin
          multiple <= readout_valid ? times(z_2, triple_2, i - 3) : 11'sd0;
        end

        assign candidate[i] = readout_valid ? product - multiple : 11'sd0;
      end
    end
  endgenerate

  // Each state selects its own target product and candidate by its choice bit while the
  // compares settle, so the winner drives only the last select.
  wire signed [10:0] state_product [0:7];
  wire signed [10:0] state_error [0:7];

  generate
    for (s = 0; s < 8; s = s + 1) begin : gen_select
      localparam integer HIGH = (1 - 2 * (s / 4)) + 2 * (1 - 2 * ((s / 2) % 2)) + 2 * (1 - 2 * (s % 2));
      localparam integer QUARTER_0 = (HIGH + 1) / 2;
      localparam integer QUARTER_1 = (HIGH - 1) / 2;

      assign state_product[s] = choice[s] ? times(z_1, triple_1, QUARTER_1[2:0]) : times(z_1, triple_1, QUARTER_0[2:0]);
      assign state_error[s] = choice[s] ? candidate[QUARTER_1 + 3] : candidate[QUARTER_0 + 3];
    end
  endgenerate

  reg signed [10:0] product_next;
  reg signed [10:0] error_quarter;

  integer h;

  always @(*) begin
    product_next = 11'sd0;
    error_quarter = 11'sd0;
    for (h = 0; h < 8; h = h + 1) begin
      product_next = product_next | ({11{win[h]}} & state_product[h]);
      error_quarter = error_quarter | ({11{win[h]}} & state_error[h]);
    end
  end

  assign error = {error_quarter[10], error_quarter, 4'd0};

  always @(posedge clk) begin
    product <= readout_valid ? product_next : 11'sd0;
  end

endmodule
