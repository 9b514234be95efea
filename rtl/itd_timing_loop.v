module itd_timing_loop (
  input  wire        clk,
  input  wire        core_rst,
  input  wire        pass_start,
  input  wire        advance,
  input  wire        pass_priors,
  input  wire [7:0]  pass_windows,
  input  wire [23:0] cfg_phase_init,
  input  wire [15:0] cfg_freq_init,
  input  wire [3:0]  cfg_kp,
  input  wire [3:0]  cfg_ki,

  // sample fetch
  input  wire        fetch_ready,
  output wire        step_valid,
  output reg  [14:0] pointer,
  output reg  [15:0] fraction,
  output reg  [1:0]  carry,

  // equalizer output and priors
  input  wire [7:0]  z,
  input  wire [4:0]  pb_prior,
  output reg         fe_need_prior,
  output wire        fe_prior_pop,
  output wire        fe_valid,
  output reg  [4:0]  fe_prior,
  output wire [15:0] fe_freq_last
);

  // step count
  // The count is n + 1 for step n in the phase register. Steps run from -1 to 64N + 2, and bit
  // k = n - 2 belongs to step n. Step -1 only brings y(-1) and the last step only brings z(K),
  // the look-ahead sample of the search.
  reg  [13:0] step;
  reg         steps_done;
  reg         bits_started;

  wire [13:0] last_step = {pass_windows, 6'd3};
  wire        final_step = step == last_step;

  assign step_valid = fetch_ready & ~steps_done;

  wire step_advance = advance & step_valid;

  always @(posedge clk) begin
    if (core_rst) begin
      steps_done <= 1'b1;
      bits_started <= 1'b0;
    end else if (pass_start) begin
      step <= 14'd0;
      steps_done <= 1'b0;
      bits_started <= 1'b0;
    end else if (step_advance) begin
      step <= step + 14'd1;
      if (final_step) begin
        steps_done <= 1'b1;
      end
      if (step == 14'd2) begin
        bits_started <= 1'b1;
      end
    end
  end

  // bit flags along the pipeline, one for each stage from fetch to error
  // Stage 5 takes the prior, stage 6 holds z, stage 7 takes the search step and stage 8
  // forms the error.
  reg [8:1] bit_stage;

  always @(posedge clk) begin
    if (core_rst | pass_start) begin
      bit_stage <= 8'd0;
      fe_need_prior <= 1'b0;
    end else if (advance) begin
      bit_stage <= {bit_stage[7:1], step_valid & bits_started & ~final_step};
      fe_need_prior <= bit_stage[4] & pass_priors;
    end
  end

  assign fe_valid = bit_stage[6];

  assign fe_prior_pop = advance & fe_need_prior;

  // soft symbols
  reg signed [4:0] symbol;

  always @(*) begin
    case (pb_prior)
      5'd0: symbol = 5'sd0;
      5'd1: symbol = 5'sd2;
      5'd2: symbol = 5'sd4;
      5'd3: symbol = 5'sd5;
      5'd4: symbol = 5'sd6;
      5'd5: symbol = 5'sd7;
      5'd6: symbol = 5'sd7;
      5'd26: symbol = -5'sd7;
      5'd27: symbol = -5'sd7;
      5'd28: symbol = -5'sd6;
      5'd29: symbol = -5'sd5;
      5'd30: symbol = -5'sd4;
      5'd31: symbol = -5'sd2;
      default: symbol = pb_prior[4] ? -5'sd8 : 5'sd8;
    endcase
  end

  reg signed [4:0] symbol_1;
  reg signed [4:0] symbol_2;
  reg signed [4:0] symbol_3;
  reg signed [6:0] target_soft;

  wire signed [4:0] symbol_now = fe_prior_pop ? symbol : 5'sd0;

  always @(posedge clk) begin
    if (pass_start) begin
      symbol_1 <= 5'sd0;
      symbol_2 <= 5'sd0;
      symbol_3 <= 5'sd0;
    end else begin
      symbol_1 <= symbol_now;
      symbol_2 <= symbol_1;
      symbol_3 <= symbol_2;
    end
  end

  always @(posedge clk) begin
    target_soft <= symbol_now + 2 * symbol_1 + 2 * symbol_2 + symbol_3;
    fe_prior <= fe_prior_pop ? pb_prior : 5'd0;
  end

  // Mueller-Muller products with priors
  // The error passes one more register, so that both passes share the loop filter stage.
  reg  signed [7:0]  z_1;
  reg  signed [6:0]  target_1;
  reg  signed [13:0] product_now;
  reg  signed [13:0] product_before;
  reg  signed [15:0] error_soft;

  wire signed [7:0] z_now = z;

  always @(posedge clk) begin
    product_now <= z_now * target_1;
    product_before <= z_1 * target_soft;
    error_soft <= bit_stage[7] ? product_now - product_before : 16'sd0;
  end

  always @(posedge clk) begin
    if (pass_start | ~bit_stage[6]) begin
      z_1 <= 8'sd0;
      target_1 <= 7'sd0;
    end else begin
      z_1 <= z_now;
      target_1 <= target_soft;
    end
  end

  // search without priors
  wire [15:0] error_search;

  itd_ted_search u_search (
    .clk(clk),
    .step_valid(bit_stage[7]),
    .readout_valid(bit_stage[8]),
    .z(z),
    .error(error_search)
  );

  // loop filter
  // The rounding bit of the proportional shift is kept apart and enters the phase stage as a
  // carry, so this stage holds the error select and the proportional shifter. The integral
  // error is registered as it is and shifted in the frequency stage. Both errors are zero in
  // a cycle without a bit in stage 8, so the filter registers need no clear of their own.
  wire signed [15:0] error = pass_priors ? error_soft : error_search;
  wire signed [19:0] error_scaled = {error, 4'd0};
  wire signed [19:0] proportional_next = error_scaled >>> cfg_kp;
  wire proportional_round_next = (cfg_kp != 4'd0) & error_scaled[cfg_kp - 4'd1];

  reg signed [18:0] proportional;
  reg               proportional_round;
  reg signed [15:0] integral_error;

  always @(posedge clk) begin
    proportional <= proportional_next[18:0];
    proportional_round <= proportional_round_next;
    integral_error <= error;
  end

  // phase accumulator
  // Both ends of the step clamp are decided from the signs of two sums beside the fraction adder,
  // so the fraction loop holds one adder and a select.
  reg signed [15:0] freq;

  wire signed [1:0]  proportional_carry = {1'b0, proportional_round};
  wire signed [20:0] below_zero = 21'sd65536 + freq + proportional + proportional_carry;
  wire signed [20:0] above_two = freq + proportional + proportional_carry - 21'sd65537;
  wire               step_low = below_zero[20];
  wire               step_high = ~above_two[20];
  wire [17:0]        fraction_sum = {2'b01, fraction} + {{2{freq[15]}}, freq} + proportional[17:0] + {17'd0, proportional_round};

  reg [1:0] carry_next;
  reg [15:0] fraction_next;

  always @(*) begin
    if (step_low) begin
      carry_next = 2'd0;
      fraction_next = fraction;
    end else if (step_high) begin
      carry_next = 2'd2;
      fraction_next = fraction;
    end else begin
      carry_next = fraction_sum[17:16];
      fraction_next = fraction_sum[15:0];
    end
  end

  wire [14:0] pointer_1 = pointer + 15'd1;
  wire [14:0] pointer_2 = pointer + 15'd2;

  // Step -1 starts one sample before PHASE_INIT with freq at zero, and its error terms are
  // zero, so it moves the pointer by exactly one sample onto PHASE_INIT.
  always @(posedge clk) begin
    if (pass_start) begin
      pointer <= {7'd0, cfg_phase_init[23:16]} - 15'd1;
      fraction <= cfg_phase_init[15:0];
      carry <= 2'd0;
    end else if (step_advance) begin
      if (carry_next[1]) begin
        pointer <= pointer_2;
      end else if (carry_next[0]) begin
        pointer <= pointer_1;
      end
      fraction <= fraction_next;
      carry <= carry_next;
    end
  end

  // frequency
  // The integral term is exact, the error moved up by 15 - KI into the 15 fraction bits of the
  // accumulator, which saturates at 31 bits. freq is its top 16 bits rounded half up, in a
  // register of its own, so the fraction loop sees no rounding.
  reg signed [30:0] accumulator;

  wire signed [30:0] error_wide = {{15{integral_error[15]}}, integral_error};
  wire signed [30:0] integral = error_wide <<< (~cfg_ki);
  wire signed [31:0] accumulator_sum = accumulator + integral;
  wire               accumulator_over = accumulator_sum[31] ^ accumulator_sum[30];
  wire signed [30:0] accumulator_next = accumulator_over ? {accumulator_sum[31], {30{~accumulator_sum[31]}}} : accumulator_sum[30:0];
  wire               freq_top = accumulator_next[30:15] == 16'h7fff;
  wire        [15:0] freq_next = freq_top ? 16'h7fff : accumulator_next[30:15] + {15'd0, accumulator_next[14]};

  always @(posedge clk) begin
    if (pass_start) begin
      accumulator <= {cfg_freq_init, 15'd0};
      freq <= 16'sd0;
    end else if (step_advance) begin
      accumulator <= accumulator_next;
      freq <= freq_next;
    end
  end

  assign fe_freq_last = freq;

endmodule
