`timescale 1ns/1ps

module wdb_pipe_tb;

  localparam real CLK_HALF = 0.588;

  logic clk = 0;
  always #(CLK_HALF) clk = ~clk;

  logic         scan_en = 0;
  logic         in_valid = 0;
  logic [255:0] in_data = 0;
  logic         out_valid;
  logic [255:0] out_data;

  itd_wdb_pipe u_pipe (
    .clk(clk),
    .scan_en(scan_en),
    .wdb_in_valid(in_valid),
    .wdb_in_data(in_data),
    .wdb_out_valid(out_valid),
    .wdb_out_data(out_data)
  );

  int unsigned seed = 7;

  function automatic int unsigned random(input int unsigned range);
    seed = seed * 1103515245 + 12345;
    return (seed >> 8) % range;
  endfunction

  // traffic in bursts and gaps, driven from a clocked process so that it changes after the edge
  int valid_pct = 70;
  longint cycle = 0;
  logic         valid_history [0:2];
  logic [255:0] data_history [0:2];
  logic [255:0] held;
  bit           held_known = 0;
  int checks = 0;
  int errors = 0;
  int beats = 0;
  bit checks_on = 0;

  always @(posedge clk) begin
    cycle++;
    in_valid <= random(100) < valid_pct;
    for (int i = 0; i < 8; i++)
      in_data[32*i +: 32] <= (random(65536) << 16) | random(65536);
  end

  // the output equals the input two cycles earlier, and holds the last valid beat
  always @(negedge clk) begin
    valid_history[2] = valid_history[1];
    data_history[2] = data_history[1];
    valid_history[1] = valid_history[0];
    data_history[1] = data_history[0];
    valid_history[0] = in_valid;
    data_history[0] = in_data;
    if (valid_history[2] === 1'b1) begin
      held = data_history[2];
      held_known = 1;
    end
    if (cycle > 3) begin
      checks++;
      if (out_valid !== valid_history[2] || (held_known && out_data !== held)) begin
        errors++;
        if (errors <= 10)
          $display("ERROR cycle %0d: out_valid %b expected %b", cycle, out_valid, valid_history[2]);
      end
      if (out_valid === 1'b1)
        beats++;
    end
  end

  initial begin
    repeat (2000) @(posedge clk);
    valid_pct = 100;
    repeat (200) @(posedge clk);
    valid_pct = 0;
    repeat (200) @(posedge clk);
    valid_pct = 5;
    repeat (2000) @(posedge clk);
    valid_pct = 95;
    repeat (2000) @(posedge clk);
    $display("wdb_pipe_tb: %0d beats, %0d checks, %0d errors", beats, checks, errors);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "unit bench failed");
    $finish;
  end

endmodule
