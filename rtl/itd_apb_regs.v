module itd_apb_regs #(
  parameter EQ_TAPS = 4
) (
  input  wire                 pclk,
  input  wire                 apb_rst,
  input  wire                 core_rst_pclk,
  input  wire                 scan_en,

  // apb4 slave
  input  wire                 apb_psel,
  input  wire                 apb_penable,
  input  wire                 apb_pwrite,
  input  wire [11:0]          apb_paddr,
  input  wire [31:0]          apb_pwdata,
  input  wire [3:0]           apb_pstrb,
  output reg  [31:0]          apb_prdata,
  output wire                 apb_pready,
  output reg                  apb_pslverr,
  output reg                  apb_irq,

  // command crossing
  output wire                 issue,
  output wire [1:0]           issue_code,
  input  wire                 busy,
  input  wire                 result_done,
  input  wire                 result_pass,
  input  wire                 result_aborted,
  input  wire                 core_busy_pclk,

  // results of the last pass, held in clk while the result crosses
  input  wire [15:0]          core_freq_last,
  input  wire [15:0]          core_pass_cycles,

  // configuration
  output wire [11:0]          reg_load_beats,
  output wire [7:0]           reg_windows,
  output wire [23:0]          reg_phase_init,
  output wire [15:0]          reg_freq_init,
  output wire [3:0]           reg_kp,
  output wire [3:0]           reg_ki,
  output wire [8*EQ_TAPS-1:0] reg_eq_a,
  output wire [8*EQ_TAPS-1:0] reg_eq_b
);

  localparam [31:0] BLOCK_ID = 32'h49544401;
  localparam [7:0]  MAX_WINDOWS = 8'd144;
  localparam [11:0] MAX_BEATS = 12'd2560;
  localparam [3:0]  TAPS = EQ_TAPS;

  assign apb_pready = 1'b1;

  // address decode
  wire [9:0] word = apb_paddr[11:2];
  wire aligned = (apb_paddr[1:0] == 2'd0);

  wire sel_id = aligned & (word == 10'h000);
  wire sel_hwcfg = aligned & (word == 10'h001);
  wire sel_cmd = aligned & (word == 10'h002);
  wire sel_status = aligned & (word == 10'h003);
  wire sel_irq_status = aligned & (word == 10'h004);
  wire sel_irq_enable = aligned & (word == 10'h005);
  wire sel_load_beats = aligned & (word == 10'h006);
  wire sel_windows = aligned & (word == 10'h007);
  wire sel_phase_init = aligned & (word == 10'h008);
  wire sel_freq_init = aligned & (word == 10'h009);
  wire sel_loop_gain = aligned & (word == 10'h00a);
  wire sel_freq_last = aligned & (word == 10'h00b);
  wire sel_pass_cycles = aligned & (word == 10'h00c);
  wire [3:0] tap = word[3:0];
  wire sel_eq_a = aligned & (word[9:4] == 6'h04) & (tap < TAPS);
  wire sel_eq_b = aligned & (word[9:4] == 6'h05) & (tap < TAPS);

  wire sel_config = sel_load_beats | sel_windows | sel_phase_init | sel_freq_init | sel_loop_gain | sel_eq_a | sel_eq_b;
  wire sel_other = sel_id | sel_hwcfg | sel_cmd | sel_status | sel_irq_status | sel_irq_enable | sel_freq_last | sel_pass_cycles;
  wire mapped = sel_config | sel_other;

  // state
  reg [1:0]  result;
  reg        irq_done;
  reg        irq_aborted;
  wire [1:0] irq_enable;
  reg [15:0] freq_last;
  reg [15:0] pass_cycles;

  // read data
  reg [31:0] read_value;
  reg [7:0]  tap_value;
  integer j;

  always @(*) begin
    tap_value = 8'd0;
    for (j = 0; j < EQ_TAPS; j = j + 1) begin
      if (tap == j)
        tap_value = word[4] ? reg_eq_b[8*j +: 8] : reg_eq_a[8*j +: 8];
    end
  end

  always @(*) begin
    read_value = 32'd0;
    case (1'b1)
      sel_id: read_value = BLOCK_ID;
      sel_hwcfg: read_value = {16'd0, MAX_WINDOWS, 4'd0, TAPS};
      sel_status: read_value = {26'd0, result, 1'b0, core_rst_pclk, core_busy_pclk, busy};
      sel_irq_status: read_value = {30'd0, irq_aborted, irq_done};
      sel_irq_enable: read_value = {30'd0, irq_enable};
      sel_load_beats: read_value = {20'd0, reg_load_beats};
      sel_windows: read_value = {24'd0, reg_windows};
      sel_phase_init: read_value = {8'd0, reg_phase_init};
      sel_freq_init: read_value = {16'd0, reg_freq_init};
      sel_loop_gain: read_value = {20'd0, reg_ki, 4'd0, reg_kp};
      sel_freq_last: read_value = {16'd0, freq_last};
      sel_pass_cycles: read_value = {16'd0, pass_cycles};
      sel_eq_a: read_value = {24'd0, tap_value};
      sel_eq_b: read_value = {24'd0, tap_value};
      default: read_value = 32'd0;
    endcase
  end

  // access checks
  wire [1:0] code = apb_pwdata[1:0];
  wire beats_bad = (reg_load_beats == 12'd0) | (reg_load_beats > MAX_BEATS);
  wire windows_bad = (reg_windows == 8'd0) | (reg_windows > MAX_WINDOWS);
  wire cmd_reject = busy | core_busy_pclk | core_rst_pclk | (code == 2'd0) | ((code == 2'd1) & beats_bad) | (code[1] & windows_bad);
  wire config_reject = busy | core_busy_pclk;

  wire access_error = ~mapped
                    | (apb_pwrite & sel_config & config_reject)
                    | (apb_pwrite & sel_cmd & apb_pstrb[0] & cmd_reject);

  // The response is taken in the setup phase, so that prdata and pslverr come
  // from flops. The write itself happens at the end of the access phase.
  // A command is decided and its code captured from the same setup-phase sample, so that
  // a master that changes apb_pwdata before the access phase cannot issue an unchecked code.
  wire setup = apb_psel & ~apb_penable;
  reg  write_allowed;
  reg  issue_allowed;
  reg  [1:0] setup_code;

  always @(posedge pclk) begin
    if (setup) begin
      apb_prdata <= (mapped & ~apb_pwrite) ? read_value : 32'd0;
      apb_pslverr <= access_error;
      write_allowed <= apb_pwrite & ~access_error;
      issue_allowed <= apb_pwrite & sel_cmd & apb_pstrb[0] & ~access_error;
      setup_code <= code;
    end else begin
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
      write_allowed <= 1'b0;
      issue_allowed <= 1'b0;
    end
  end

  wire write = apb_psel & apb_penable & write_allowed;

  assign issue = apb_psel & apb_penable & issue_allowed;
  assign issue_code = setup_code;

  // configuration registers, one gated byte each
  itd_apb_byte #(.WIDTH(8), .RESET_VALUE(0)) u_load_beats_0 (
    .pclk(pclk), .reset(apb_rst), .scan_en(scan_en),
    .write(write & sel_load_beats & apb_pstrb[0]), .wdata(apb_pwdata[7:0]), .q(reg_load_beats[7:0])
  );

  itd_apb_byte #(.WIDTH(4), .RESET_VALUE(0)) u_load_beats_1 (
    .pclk(pclk), .reset(apb_rst), .scan_en(scan_en),
    .write(write & sel_load_beats & apb_pstrb[1]), .wdata(apb_pwdata[11:8]), .q(reg_load_beats[11:8])
  );

  itd_apb_byte #(.WIDTH(8), .RESET_VALUE(144)) u_windows (
    .pclk(pclk), .reset(apb_rst), .scan_en(scan_en),
    .write(write & sel_windows & apb_pstrb[0]), .wdata(apb_pwdata[7:0]), .q(reg_windows)
  );

  genvar lane;
  generate
    for (lane = 0; lane < 3; lane = lane + 1) begin : g_phase_init
      itd_apb_byte #(.WIDTH(8), .RESET_VALUE(0)) u_byte (
        .pclk(pclk), .reset(apb_rst), .scan_en(scan_en),
        .write(write & sel_phase_init & apb_pstrb[lane]), .wdata(apb_pwdata[8*lane +: 8]), .q(reg_phase_init[8*lane +: 8])
      );
    end

    for (lane = 0; lane < 2; lane = lane + 1) begin : g_freq_init
      itd_apb_byte #(.WIDTH(8), .RESET_VALUE(0)) u_byte (
        .pclk(pclk), .reset(apb_rst), .scan_en(scan_en),
        .write(write & sel_freq_init & apb_pstrb[lane]), .wdata(apb_pwdata[8*lane +: 8]), .q(reg_freq_init[8*lane +: 8])
      );
    end
  endgenerate

  itd_apb_byte #(.WIDTH(4), .RESET_VALUE(4)) u_kp (
    .pclk(pclk), .reset(apb_rst), .scan_en(scan_en),
    .write(write & sel_loop_gain & apb_pstrb[0]), .wdata(apb_pwdata[3:0]), .q(reg_kp)
  );

  itd_apb_byte #(.WIDTH(4), .RESET_VALUE(11)) u_ki (
    .pclk(pclk), .reset(apb_rst), .scan_en(scan_en),
    .write(write & sel_loop_gain & apb_pstrb[1]), .wdata(apb_pwdata[11:8]), .q(reg_ki)
  );

  itd_apb_byte #(.WIDTH(2), .RESET_VALUE(0)) u_irq_enable (
    .pclk(pclk), .reset(apb_rst), .scan_en(scan_en),
    .write(write & sel_irq_enable & apb_pstrb[0]), .wdata(apb_pwdata[1:0]), .q(irq_enable)
  );

  genvar k;
  generate
    for (k = 0; k < EQ_TAPS; k = k + 1) begin : g_eq
      itd_apb_byte #(.WIDTH(8), .RESET_VALUE(0)) u_tap_a (
        .pclk(pclk), .reset(apb_rst), .scan_en(scan_en),
        .write(write & sel_eq_a & (tap == k) & apb_pstrb[0]), .wdata(apb_pwdata[7:0]), .q(reg_eq_a[8*k +: 8])
      );

      itd_apb_byte #(.WIDTH(8), .RESET_VALUE(0)) u_tap_b (
        .pclk(pclk), .reset(apb_rst), .scan_en(scan_en),
        .write(write & sel_eq_b & (tap == k) & apb_pstrb[0]), .wdata(apb_pwdata[7:0]), .q(reg_eq_b[8*k +: 8])
      );
    end
  endgenerate

  // command result and interrupts
  // An event in the same cycle as a write of one to its bit keeps the bit set.
  wire clear_done = write & sel_irq_status & apb_pstrb[0] & apb_pwdata[0];
  wire clear_aborted = write & sel_irq_status & apb_pstrb[0] & apb_pwdata[1];

  always @(posedge pclk) begin
    if (apb_rst) begin
      result <= 2'd0;
      irq_done <= 1'b0;
      irq_aborted <= 1'b0;
      apb_irq <= 1'b0;
    end else begin
      if (result_done) begin
        result <= 2'd1;
      end
      if (result_aborted) begin
        result <= 2'd2;
      end
      irq_done <= result_done | (irq_done & ~clear_done);
      irq_aborted <= result_aborted | (irq_aborted & ~clear_aborted);
      apb_irq <= |({irq_aborted, irq_done} & irq_enable);
    end
  end

  // pass results, copied when the result of a pass arrives
  wire result_clk;

  itd_cgate u_result_gate (
    .clk(pclk),
    .enable(result_done & result_pass),
    .reset(apb_rst),
    .scan_en(scan_en),
    .gclk(result_clk)
  );

  always @(posedge result_clk) begin
    if (apb_rst) begin
      freq_last <= 16'd0;
      pass_cycles <= 16'd0;
    end else begin
      freq_last <= core_freq_last;
      pass_cycles <= core_pass_cycles;
    end
  end

endmodule
