module itd_cmd_cdc (
  // pclk half
  input  wire       pclk,
  input  wire       apb_rst_pclk,
  input  wire       core_rst_pclk,
  input  wire       issue,
  input  wire [1:0] issue_code,
  output reg        busy,
  output wire       result_done,
  output wire       result_pass,
  output wire       result_aborted,
  output wire       core_busy_pclk,

  // clk half
  input  wire       clk,
  input  wire       core_rst,
  input  wire       apb_rst_clk,
  output reg        cmd_valid,
  output reg  [1:0] cmd_code,
  input  wire       cmd_accept,
  input  wire       cmd_done,
  input  wire       core_busy
);

  reg       request;
  reg [1:0] request_code;
  reg       armed;
  reg       running;
  reg       ack;

  wire ack_pclk;
  wire request_clk;

  // Neither synchronizer is cleared. Each carries the other half's state,
  // which is cleared in its own domain, and the core busy level must survive presetn.
  itd_sync u_ack_sync (
    .clk(pclk),
    .reset(1'b0),
    .d(ack),
    .q(ack_pclk)
  );

  itd_sync u_core_busy_sync (
    .clk(pclk),
    .reset(1'b0),
    .d(core_busy),
    .q(core_busy_pclk)
  );

  itd_sync u_request_sync (
    .clk(clk),
    .reset(1'b0),
    .d(request),
    .q(request_clk)
  );

  // pclk half
  wire returned = request & ack_pclk;

  assign result_done = returned & ~core_rst_pclk & ~apb_rst_pclk;
  assign result_pass = request_code[1];
  assign result_aborted = core_rst_pclk & ~apb_rst_pclk & (busy | issue);

  // An issue in the last cycles of the apb reset is kept, because the register
  // file serves the first access after presetn while its reset is still releasing.
  always @(posedge pclk) begin
    if (core_rst_pclk) begin
      busy <= 1'b0;
      request <= 1'b0;
    end else if (apb_rst_pclk & ~issue) begin
      busy <= 1'b0;
      request <= 1'b0;
    end else begin
      if (issue) begin
        busy <= 1'b1;
        request_code <= issue_code;
      end
      if (busy & ~request & ~ack_pclk) begin
        request <= 1'b1;
      end
      if (returned) begin
        busy <= 1'b0;
        request <= 1'b0;
      end
    end
  end

  // clk half
  // After a clear the request is taken only once it has been seen low, so that a
  // request left over from before the reset never starts a command.
  wire clk_clear = core_rst | apb_rst_clk;

  always @(posedge clk) begin
    if (clk_clear) begin
      armed <= 1'b0;
      cmd_valid <= 1'b0;
      running <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (~request_clk) begin
        armed <= 1'b1;
      end
      if (armed & request_clk & ~cmd_valid & ~running & ~ack) begin
        cmd_valid <= 1'b1;
      end
      if (cmd_valid & cmd_accept) begin
        cmd_valid <= 1'b0;
        running <= 1'b1;
      end
      if (running & cmd_done) begin
        running <= 1'b0;
        ack <= 1'b1;
      end
      if (ack & ~request_clk) begin
        ack <= 1'b0;
      end
    end
  end

  // the code is held in pclk for as long as the request is high
  always @(posedge clk) begin
    if (armed & request_clk & ~cmd_valid & ~running & ~ack) begin
      cmd_code <= request_code;
    end
  end

endmodule
