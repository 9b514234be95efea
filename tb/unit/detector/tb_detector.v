`timescale 1ns / 1ps

module tb_detector;

  localparam MAX_BITS = 64 * 144;
  localparam MAX_BEATS = 32 * 144;

  reg clk = 1'b0;

  always #1 clk = ~clk;

  // test settings
  integer windows;
  integer passes;
  integer seed;
  integer ready_busy;
  integer advance_busy;
  integer hold_at;
  integer hold_length;
  integer abort_at;
  integer abort_length;
  integer fill_max;
  integer timeout;
  integer seeded;
  reg [1023:0] stimulus_file;
  reg [1023:0] beats_file;

  reg [12:0] stimulus [0:MAX_BITS-1];
  reg [11:0] expected [0:MAX_BEATS-1];

  // design under test
  reg         core_rst;
  reg         pass_start;
  reg         pass_running;
  reg         advance_hold;
  reg         fe_valid;
  reg  [7:0]  fe_z;
  reg  [4:0]  fe_prior;
  reg         ext_ready;
  wire        det_full;
  wire        det_done;
  wire        ext_valid;
  wire [11:0] ext_data;
  wire        advance = pass_running & ~det_full & ~advance_hold;

  itd_detector dut (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(1'b0),
    .advance(advance),
    .pass_start(pass_start),
    .pass_windows(windows[7:0]),
    .fe_valid(fe_valid),
    .fe_z(fe_z),
    .fe_prior(fe_prior),
    .det_full(det_full),
    .det_done(det_done),
    .ext_valid(ext_valid),
    .ext_data(ext_data),
    .ext_ready(ext_ready)
  );

  // front end: a fill delay, then one bit per advance in bit order
  integer fe_index;
  integer fe_wait;

  always @(posedge clk) begin
    if (core_rst | pass_start) begin
      fe_index <= 0;
      fe_wait <= (fill_max > 0) ? $urandom % (fill_max + 1) : 0;
      fe_valid <= 1'b0;
    end else if (advance) begin
      if (fe_valid) begin
        fe_index <= fe_index + 1;
        fe_valid <= (fe_index + 1 < 64 * windows);
        fe_z <= stimulus[fe_index + 1][7:0];
        fe_prior <= stimulus[fe_index + 1][12:8];
      end else if (fe_wait > 0) begin
        fe_wait <= fe_wait - 1;
      end else if (fe_index == 0) begin
        fe_valid <= 1'b1;
        fe_z <= stimulus[0][7:0];
        fe_prior <= stimulus[0][12:8];
      end
    end
  end

  // The metric memory's output is scrambled in every cycle without a read, so that a design
  // that relies on the output holding between reads fails here.
  always @(posedge clk) begin
    if (!dut.u_sm_mem.ren)
      dut.u_sm_mem.u_macro.rdata_out <= {$urandom, $urandom};
  end

  // stalls of advance and of the extrinsic port
  integer cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    advance_hold <= ($urandom % 100) < advance_busy;
    if (cycle >= hold_at && cycle < hold_at + hold_length)
      ext_ready <= 1'b0;
    else
      ext_ready <= ($urandom % 100) >= ready_busy;
  end

  // checks on the extrinsic port
  integer beat_count;
  integer done_count;
  integer errors;
  integer full_cycles;
  reg     last_taken;
  reg     was_stalled;
  reg     reset_seen;
  reg [11:0] stalled_data;

  always @(posedge clk) begin
    if (pass_start) begin
      beat_count <= 0;
      done_count <= 0;
    end
    last_taken <= 1'b0;
    was_stalled <= ext_valid & ~ext_ready & ~core_rst;
    stalled_data <= ext_data;
    reset_seen <= core_rst;
    if (det_full)
      full_cycles <= full_cycles + 1;
    if (reset_seen && (^{det_full, det_done, ext_valid} === 1'bx)) begin
      $display("ERROR cycle %0d: control output unknown after core reset", cycle);
      errors <= errors + 1;
    end
    if (reset_seen && ext_valid) begin
      $display("ERROR cycle %0d: ext_valid high in core reset", cycle);
      errors <= errors + 1;
    end
    if (was_stalled && !core_rst && (!ext_valid || ext_data !== stalled_data)) begin
      $display("ERROR cycle %0d: beat changed while ext_ready was low", cycle);
      errors <= errors + 1;
    end
    if (!core_rst && ext_valid && ext_ready) begin
      if (beat_count >= 32 * windows) begin
        $display("ERROR cycle %0d: beat %0d beyond the pass", cycle, beat_count);
        errors <= errors + 1;
      end else if (ext_data !== expected[beat_count]) begin
        if (errors < 10)
          $display("ERROR cycle %0d: beat %0d is %03x, expected %03x", cycle, beat_count, ext_data, expected[beat_count]);
        errors <= errors + 1;
      end
      beat_count <= beat_count + 1;
      last_taken <= (beat_count == 32 * windows - 1);
    end
    if (det_done) begin
      done_count <= done_count + 1;
      if (!last_taken) begin
        $display("ERROR cycle %0d: det_done without the last beat in the cycle before", cycle);
        errors <= errors + 1;
      end
    end
  end

  // A row of the metric memory is never read and written in one cycle. The tight case is a
  // forward write to the first row of a bank right after the backward read of that row.
  integer bank_turns;
  reg [6:0] last_read_row;

  always @(posedge clk) begin
    if (pass_start)
      last_read_row <= 7'h7f;
    else if (dut.u_sm_mem.ren === 1'b1)
      last_read_row <= dut.u_sm_mem.raddr;
    if (dut.u_sm_mem.wen === 1'b1 && dut.u_sm_mem.ren === 1'b1 && dut.u_sm_mem.waddr == dut.u_sm_mem.raddr) begin
      $display("ERROR cycle %0d: metric row %0d read and written in one cycle", cycle, dut.u_sm_mem.waddr);
      errors <= errors + 1;
    end
    if (dut.u_sm_mem.wen === 1'b1 && dut.u_sm_mem.waddr[5:0] == 6'd0 && last_read_row == dut.u_sm_mem.waddr)
      bank_turns <= bank_turns + 1;
  end

  // sequence
  integer pass;
  integer wait_cycles;

  task start_pass;
    begin
      @(negedge clk);
      pass_start = 1'b1;
      @(negedge clk);
      pass_start = 1'b0;
      pass_running = 1'b1;
    end
  endtask

  initial begin
    if (!$value$plusargs("windows=%d", windows))
      windows = 1;
    if (!$value$plusargs("passes=%d", passes))
      passes = 2;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("ready_busy=%d", ready_busy))
      ready_busy = 0;
    if (!$value$plusargs("advance_busy=%d", advance_busy))
      advance_busy = 0;
    if (!$value$plusargs("hold_at=%d", hold_at))
      hold_at = -1;
    if (!$value$plusargs("hold_length=%d", hold_length))
      hold_length = 0;
    if (!$value$plusargs("abort_at=%d", abort_at))
      abort_at = 0;
    if (!$value$plusargs("abort_length=%d", abort_length))
      abort_length = 3;
    if (!$value$plusargs("fill=%d", fill_max))
      fill_max = 12;
    if (!$value$plusargs("stimulus=%s", stimulus_file))
      $fatal(1, "no +stimulus file");
    if (!$value$plusargs("beats=%s", beats_file))
      $fatal(1, "no +beats file");
    $readmemh(stimulus_file, stimulus, 0, 64 * windows - 1);
    $readmemh(beats_file, expected, 0, 32 * windows - 1);
    seeded = $urandom(seed);
    timeout = 64 * windows * (8 + advance_busy / 10 + ready_busy / 10) + hold_length + 4000;

    cycle = 0;
    errors = 0;
    full_cycles = 0;
    bank_turns = 0;
    beat_count = 0;
    done_count = 0;
    core_rst = 1'b1;
    pass_start = 1'b0;
    pass_running = 1'b0;
    advance_hold = 1'b0;
    ext_ready = 1'b0;
    fe_z = 8'd0;
    fe_prior = 5'd0;
    repeat (4) @(negedge clk);
    core_rst = 1'b0;
    repeat (2) @(negedge clk);

    // a pass cut short by a core reset, then full passes
    if (abort_at > 0) begin
      start_pass;
      repeat (abort_at) @(negedge clk);
      core_rst = 1'b1;
      pass_running = 1'b0;
      repeat (abort_length) @(negedge clk);
      core_rst = 1'b0;
      $display("abort: core reset at cycle %0d of the pass for %0d cycles after %0d beats", abort_at, abort_length, beat_count);
      repeat (3) @(negedge clk);
    end

    for (pass = 0; pass < passes; pass = pass + 1) begin
      start_pass;
      wait_cycles = 0;
      while (done_count == 0 && wait_cycles < timeout) begin
        @(negedge clk);
        wait_cycles = wait_cycles + 1;
      end
      pass_running = 1'b0;
      repeat (5) @(negedge clk);
      if (beat_count != 32 * windows || done_count != 1) begin
        $display("ERROR pass %0d: %0d beats, %0d det_done pulses", pass, beat_count, done_count);
        errors = errors + 1;
      end
      $display("pass %0d: N %0d, %0d beats, %0d cycles from pass_start to det_done", pass, windows, beat_count, wait_cycles + 1);
    end

    $display("det_full high in %0d cycles, %0d bank turns", full_cycles, bank_turns);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
