module itd_sample_fetch (
  input  wire         clk,
  input  wire         pipe_clk,
  input  wire         core_rst,
  input  wire         scan_en,
  input  wire         pass_start,
  input  wire         advance,
  input  wire [7:0]   pointer_init,
  input  wire [11:0]  loaded_beats,

  // phase of the step in the phase register
  input  wire         step_valid,
  input  wire [14:0]  pointer,
  input  wire [1:0]   carry,
  input  wire [4:0]   phase,
  output wire         fetch_ready,

  // sample macros
  output reg          mem_read,
  output reg  [7:0]   mem_addr,
  input  wire [239:0] rdata_a,
  input  wire [239:0] rdata_b,

  // window x[P-1] .. x[P+2] of each reader
  output reg          window_valid,
  output reg  [4:0]   window_phase,
  output reg  [23:0]  window_a,
  output reg  [23:0]  window_b
);

  localparam IDLE = 3'd0;
  localparam DIVIDE = 3'd1;
  localparam SECOND = 3'd2;
  localparam FILL = 3'd3;
  localparam LAST = 3'd4;
  localparam RUN = 3'd5;

  reg [2:0] state;

  // Row holds sample P-1 of the last fetched step at offset in the current row.
  // Step -1 has P = P0 - 1, so at the start offset = P0 + 38 and row = -1, and 40 is taken off
  // until offset is below 40.
  reg [8:0] offset;
  reg [7:0] row;
  reg       read_pending;

  wire [6:0] offset_sum = {1'b0, offset[5:0]} + {5'd0, carry};
  wire       row_wrap = offset_sum >= 7'd40;
  wire       step_advance = advance & step_valid;
  wire       shift = (state == LAST) | (step_advance & row_wrap);

  assign fetch_ready = (state == RUN);

  always @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
      mem_read <= 1'b0;
    end else if (pass_start) begin
      state <= DIVIDE;
      mem_read <= 1'b0;
      offset <= {1'b0, pointer_init} + 9'd38;
      row <= 8'hff;
    end else begin
      mem_read <= 1'b0;
      case (state)
        DIVIDE: begin
          if (offset >= 9'd40) begin
            offset <= offset - 9'd40;
            row <= row + 8'd1;
          end else begin
            state <= SECOND;
            mem_read <= 1'b1;
            mem_addr <= row;
          end
        end
        SECOND: begin
          state <= FILL;
          mem_read <= 1'b1;
          mem_addr <= row + 8'd1;
        end
        FILL: begin
          state <= LAST;
        end
        LAST: begin
          state <= RUN;
        end
        RUN: begin
          if (step_advance) begin
            if (row_wrap) begin
              offset <= {2'd0, offset_sum} - 9'd40;
              row <= row + 8'd1;
              mem_read <= 1'b1;
              mem_addr <= row + 8'd2;
            end else begin
              offset <= {2'd0, offset_sum};
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read data is taken in the cycle after the read, whatever advance does, because the macro
  // drives X in a cycle without a read.
  always @(posedge clk) begin
    if (core_rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= mem_read;
    end
  end

  // row buffers
  wire capture_clk;
  wire shift_clk;

  itd_cgate u_capture_gate (
    .clk(clk),
    .enable(read_pending),
    .reset(core_rst),
    .scan_en(scan_en),
    .gclk(capture_clk)
  );

  itd_cgate u_shift_gate (
    .clk(clk),
    .enable(shift),
    .reset(core_rst),
    .scan_en(scan_en),
    .gclk(shift_clk)
  );

  reg [239:0] next_a;
  reg [239:0] next_b;
  reg [239:0] current_a;
  reg [239:0] current_b;

  always @(posedge capture_clk) begin
    next_a <= rdata_a;
    next_b <= rdata_b;
  end

  always @(posedge shift_clk) begin
    current_a <= next_a;
    current_b <= next_b;
  end

  // window select
  // Both readers move together, so the select works on sample pairs, reader B above reader A.
  // A log shifter on the offset picks six pairs, and the carry of this step picks four of them.
  wire [959:0] pairs;
  wire [443:0] by_32;
  wire [251:0] by_16;
  wire [155:0] by_8;
  wire [107:0] by_4;
  wire [83:0]  by_2;
  wire [71:0]  by_1;

  genvar i;
  generate
    for (i = 0; i < 40; i = i + 1) begin : pair
      assign pairs[12*i +: 12] = {current_b[6*i +: 6], current_a[6*i +: 6]};
      assign pairs[12*(i+40) +: 12] = {next_b[6*i +: 6], next_a[6*i +: 6]};
    end
    for (i = 0; i < 37; i = i + 1) begin : shift_32
      assign by_32[12*i +: 12] = offset[5] ? pairs[12*(i+32) +: 12] : pairs[12*i +: 12];
    end
    for (i = 0; i < 21; i = i + 1) begin : shift_16
      assign by_16[12*i +: 12] = offset[4] ? by_32[12*(i+16) +: 12] : by_32[12*i +: 12];
    end
    for (i = 0; i < 13; i = i + 1) begin : shift_8
      assign by_8[12*i +: 12] = offset[3] ? by_16[12*(i+8) +: 12] : by_16[12*i +: 12];
    end
    for (i = 0; i < 9; i = i + 1) begin : shift_4
      assign by_4[12*i +: 12] = offset[2] ? by_8[12*(i+4) +: 12] : by_8[12*i +: 12];
    end
    for (i = 0; i < 7; i = i + 1) begin : shift_2
      assign by_2[12*i +: 12] = offset[1] ? by_4[12*(i+2) +: 12] : by_4[12*i +: 12];
    end
    for (i = 0; i < 6; i = i + 1) begin : shift_1
      assign by_1[12*i +: 12] = offset[0] ? by_2[12*(i+1) +: 12] : by_2[12*i +: 12];
    end
  endgenerate

  // Sample P-1+j is outside the load when P-1+j >= 4B. With P = 4q + r and t = r + j,
  // that is q > B for t = 0, q >= B for t = 1 .. 4 and q >= B-1 for t = 5, 6.
  // Step -1 with P0 = 0 has P = -1, all ones here, where x[-2] and x[-1] read zero.
  reg [11:0] limit_low;

  always @(posedge clk) begin
    if (pass_start) begin
      limit_low <= (loaded_beats == 12'd0) ? 12'd0 : loaded_beats - 12'd1;
    end
  end

  wire [12:0] quad = pointer[14:2];
  wire        beyond_high = quad > {1'b0, loaded_beats};
  wire        beyond = quad >= {1'b0, loaded_beats};
  wire        beyond_low = quad >= {1'b0, limit_low};

  reg [23:0] select_a;
  reg [23:0] select_b;
  reg [3:0]  zero;

  integer j;

  always @(*) begin
    for (j = 0; j < 4; j = j + 1) begin
      case (carry)
        2'd0: {select_b[6*j +: 6], select_a[6*j +: 6]} = by_1[12*j +: 12];
        2'd1: {select_b[6*j +: 6], select_a[6*j +: 6]} = by_1[12*(j+1) +: 12];
        default: {select_b[6*j +: 6], select_a[6*j +: 6]} = by_1[12*(j+2) +: 12];
      endcase
    end
  end

  wire before_start = pointer == 15'h7fff;
  wire no_load = loaded_beats == 12'd0;

  always @(*) begin
    if (before_start) begin
      zero = {no_load, no_load, 2'b11};
    end else begin
      case (pointer[1:0])
        2'd0: zero = {beyond, beyond, beyond, beyond_high | (pointer == 15'd0)};
        2'd1: zero = {beyond, beyond, beyond, beyond};
        2'd2: zero = {beyond_low, beyond, beyond, beyond};
        default: zero = {beyond_low, beyond_low, beyond, beyond};
      endcase
    end
  end

  always @(posedge pipe_clk) begin
    if (core_rst | pass_start) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= step_valid;
    end
  end

  always @(posedge pipe_clk) begin
    window_phase <= phase;
    for (j = 0; j < 4; j = j + 1) begin
      window_a[6*j +: 6] <= zero[j] ? 6'd0 : select_a[6*j +: 6];
      window_b[6*j +: 6] <= zero[j] ? 6'd0 : select_b[6*j +: 6];
    end
  end

endmodule
