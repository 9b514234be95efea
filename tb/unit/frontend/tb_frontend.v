`timescale 1ns / 1ps

module tb_frontend;

  parameter EQ_TAPS = 4;

  localparam MAX_BITS = 64 * 144;
  localparam MAX_STEPS = MAX_BITS + 4;
  localparam MAX_BEATS = 2560;
  localparam MAX_PRIOR_BEATS = 8 * 144;

  reg clk = 1'b0;

  always #1 clk = ~clk;

  // test settings
  integer seed;
  integer sample_busy;
  integer prior_busy;
  integer prior_delay;
  integer full_busy;
  integer abort_at;
  reg [1023:0] prefix;

  reg [31:0] config_words [0:31];
  reg [47:0] samples [0:MAX_BEATS-1];
  reg [39:0] priors [0:MAX_PRIOR_BEATS-1];
  reg [12:0] bits_1 [0:MAX_BITS-1];
  reg [12:0] bits_2 [0:MAX_BITS-1];
  reg [46:0] steps_1 [0:MAX_STEPS-1];
  reg [46:0] steps_2 [0:MAX_STEPS-1];

  integer beats;
  integer windows;
  integer bit_count;
  integer prior_beats;

  // design under test
  reg                  core_rst;
  reg                  core_rst_early;
  reg                  load_start;
  reg                  pass_start;
  reg                  pass_priors;
  reg                  pass_running;
  reg  [7:0]           pass_windows;
  reg  [23:0]          cfg_phase_init;
  reg  [15:0]          cfg_freq_init;
  reg  [3:0]           cfg_kp;
  reg  [3:0]           cfg_ki;
  reg  [8*EQ_TAPS-1:0] cfg_eq_a;
  reg  [8*EQ_TAPS-1:0] cfg_eq_b;
  reg  [11:0]          load_beats;
  reg                  smp_valid;
  reg  [47:0]          smp_data;
  reg                  pri_valid;
  reg  [39:0]          pri_data;
  reg                  det_full;
  wire                 smp_ready;
  wire                 load_done;
  wire                 pri_ready;
  wire                 fe_need_prior;
  wire                 fe_prior_pop;
  wire [4:0]           pb_prior;
  wire                 pb_avail;
  wire                 fe_valid;
  wire [7:0]           fe_z;
  wire [4:0]           fe_prior;
  wire [15:0]          fe_freq_last;

  wire advance = pass_running & ~det_full & ~(fe_need_prior & ~pb_avail);

  itd_frontend #(
    .EQ_TAPS(EQ_TAPS)
  ) dut (
    .clk(clk),
    .core_rst(core_rst),
    .core_rst_early(core_rst_early),
    .scan_en(1'b0),
    .advance(advance),
    .load_start(load_start),
    .load_beats(load_beats),
    .pass_start(pass_start),
    .pass_priors(pass_priors),
    .pass_windows(pass_windows),
    .cfg_phase_init(cfg_phase_init),
    .cfg_freq_init(cfg_freq_init),
    .cfg_kp(cfg_kp),
    .cfg_ki(cfg_ki),
    .cfg_eq_a(cfg_eq_a),
    .cfg_eq_b(cfg_eq_b),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_ready(smp_ready),
    .load_done(load_done),
    .fe_need_prior(fe_need_prior),
    .fe_prior_pop(fe_prior_pop),
    .pb_prior(pb_prior),
    .fe_valid(fe_valid),
    .fe_z(fe_z),
    .fe_prior(fe_prior),
    .fe_freq_last(fe_freq_last)
  );

  itd_prior_buf buffer (
    .clk(clk),
    .core_rst(core_rst),
    .core_rst_early(core_rst_early),
    .scan_en(1'b0),
    .advance(advance),
    .pass_start(pass_start),
    .pass_priors(pass_priors),
    .pass_windows(pass_windows),
    .pri_valid(pri_valid),
    .pri_data(pri_data),
    .pri_ready(pri_ready),
    .pb_pop(fe_prior_pop),
    .pb_prior(pb_prior),
    .pb_avail(pb_avail)
  );

  // test state
  integer errors = 0;
  integer loading = 0;
  integer pass_number = 0;
  integer sample_index = 0;
  integer prior_index = 0;
  integer prior_wait = 0;
  integer bit_index = 0;
  integer step_index = 0;
  integer pass_cycles = 0;
  integer load_done_count = 0;

  // events worth seeing in every run
  integer jump_wraps = 0;
  integer read_stalls = 0;
  integer prior_stalls = 0;
  integer prior_read_stalls = 0;
  integer row_races = 0;
  integer bank_waits = 0;
  integer full_cycles = 0;

  function integer chance;
    input integer percent;
    begin
      chance = ($urandom % 100) < percent;
    end
  endfunction

  // sample source, offering three beats past the load to see that they are not taken
  always @(posedge clk) begin
    if (core_rst) begin
      smp_valid <= 1'b0;
      sample_index <= 0;
    end else begin
      if (smp_valid & smp_ready) begin
        sample_index <= sample_index + 1;
      end
      if (~smp_valid | smp_ready) begin
        if (loading != 0 && sample_index + (smp_valid & smp_ready) < beats + 3 && !chance(sample_busy)) begin
          smp_valid <= 1'b1;
          smp_data <= samples[(sample_index + (smp_valid & smp_ready)) % beats];
        end else begin
          smp_valid <= 1'b0;
        end
      end
    end
  end

  // prior source, also offering beats in a pass without priors and past the last one
  always @(posedge clk) begin
    if (core_rst | pass_start) begin
      pri_valid <= 1'b0;
      prior_index <= 0;
      prior_wait <= prior_delay;
    end else begin
      if (prior_wait > 0) begin
        prior_wait <= prior_wait - 1;
      end
      if (pri_valid & pri_ready) begin
        prior_index <= prior_index + 1;
      end
      if (~pri_valid | pri_ready) begin
        if (pass_running && prior_wait == 0 && prior_index + (pri_valid & pri_ready) < prior_beats + 2
            && !chance(prior_busy)) begin
          pri_valid <= 1'b1;
          pri_data <= priors[(prior_index + (pri_valid & pri_ready)) % prior_beats];
        end else begin
          pri_valid <= 1'b0;
        end
      end
    end
  end

  // decoder back pressure
  always @(posedge clk) begin
    det_full <= chance(full_busy);
  end

  // checks of every bit and every step
  reg [12:0] expected_bit;
  reg [46:0] expected_step;

  always @(posedge clk) begin
    if (pass_start) begin
      bit_index <= 0;
      step_index <= 0;
    end else if (pass_number != 0 && !core_rst) begin
      if (advance & fe_valid) begin
        expected_bit = (pass_number == 1) ? bits_1[bit_index] : bits_2[bit_index];
        if (bit_index >= bit_count) begin
          errors = errors + 1;
          $display("error: bit %0d past the end of the pass", bit_index);
        end else if ({fe_prior, fe_z} !== expected_bit) begin
          errors = errors + 1;
          if (errors < 10) begin
            $display("error: pass %0d bit %0d z %0d prior %0d, expected z %0d prior %0d", pass_number,
                     bit_index, $signed(fe_z), $signed(fe_prior), $signed(expected_bit[7:0]),
                     $signed(expected_bit[12:8]));
          end
        end
        bit_index <= bit_index + 1;
      end
      if (advance & dut.step_valid) begin
        expected_step = (pass_number == 1) ? steps_1[step_index] : steps_2[step_index];
        if (step_index >= bit_count + 4) begin
          errors = errors + 1;
          $display("error: step %0d past the end of the pass", step_index - 1);
        end else if ({fe_freq_last, dut.pointer, dut.fraction} !== expected_step) begin
          errors = errors + 1;
          if (errors < 10) begin
            $display("error: pass %0d step %0d phase %0d + %0d/65536 f %0d, expected %0d + %0d/65536 f %0d",
                     pass_number, step_index - 1, dut.pointer, dut.fraction, $signed(fe_freq_last),
                     expected_step[30:16], expected_step[15:0], $signed(expected_step[46:31]));
          end
        end
        step_index <= step_index + 1;
      end
    end
  end

  // port rules
  always @(posedge clk) begin
    if (smp_ready & (loading == 0)) begin
      errors = errors + 1;
      $display("error: smp_ready high outside a load");
    end
    if (pri_ready & ~pass_priors) begin
      errors = errors + 1;
      $display("error: pri_ready high in a pass without priors");
    end
    if ((smp_ready | pri_ready) & (core_rst | core_rst_early)) begin
      errors = errors + 1;
      $display("error: ready high in reset");
    end
    if (load_start) begin
      load_done_count <= 0;
    end else if (load_done) begin
      load_done_count <= load_done_count + 1;
    end
  end

  // hazard counters
  always @(posedge clk) begin
    if (pass_start) begin
      pass_cycles <= 0;
    end else if (pass_running) begin
      pass_cycles <= pass_cycles + 1;
      full_cycles <= full_cycles + det_full;
      if (dut.u_fetch.shift & (dut.u_fetch.state == 3'd5) & (dut.carry == 2'd2)) begin
        jump_wraps <= jump_wraps + 1;
      end
      if (dut.u_fetch.read_pending & ~advance) begin
        read_stalls <= read_stalls + 1;
      end
      if (fe_need_prior & ~pb_avail) begin
        prior_stalls <= prior_stalls + 1;
      end
      if (buffer.read_data & ~advance) begin
        prior_read_stalls <= prior_read_stalls + 1;
      end
      if (buffer.row_full & pass_priors & ~buffer.next_full & ~buffer.read_sent & ~buffer.read_data
          & (buffer.read_row == buffer.written)) begin
        row_races <= row_races + 1;
      end
      if (buffer.row_full & pass_priors & ~buffer.next_full & ~buffer.read_sent & ~buffer.read_data
          & (buffer.read_row < buffer.written) & (buffer.write_row[0] == buffer.read_row[0])) begin
        bank_waits <= bank_waits + 1;
      end
    end
  end

  // The tasks drive the design on falling edges, away from the rising edges that it samples.
  task reset_core;
    begin
      core_rst_early = 1'b1;
      @(negedge clk);
      core_rst = 1'b1;
      loading = 0;
      pass_running = 1'b0;
      pass_number = 0;
      repeat (6) @(negedge clk);
      core_rst_early = 1'b0;
      @(negedge clk);
      core_rst = 1'b0;
      @(negedge clk);
    end
  endtask

  task load;
    integer cycles;
    begin
      load_beats = beats[11:0];
      load_start = 1'b1;
      loading = 1;
      @(negedge clk);
      load_start = 1'b0;
      cycles = 0;
      while (load_done_count == 0 && cycles < 4 * beats + 100) begin
        @(negedge clk);
        cycles = cycles + 1;
      end
      repeat (10) @(negedge clk);
      if (load_done_count != 1) begin
        errors = errors + 1;
        $display("error: %0d load_done pulses", load_done_count);
      end
      if (sample_index != beats) begin
        errors = errors + 1;
        $display("error: %0d sample beats taken, expected %0d", sample_index, beats);
      end
      loading = 0;
      $display("figure load_cycles %0d", cycles);
      @(negedge clk);
    end
  endtask

  // one pass; returns 0 when a core reset cut it short
  task run_pass;
    input integer number;
    input integer abort_cycle;
    output integer completed;
    integer limit;
    begin
      completed = 1;
      pass_priors = (number == 2);
      pass_start = 1'b1;
      @(negedge clk);
      pass_start = 1'b0;
      pass_number = number;
      pass_running = 1'b1;
      limit = 40 * bit_count + 4000;
      while (bit_index < bit_count && pass_cycles < limit && completed != 0) begin
        @(negedge clk);
        if (abort_cycle > 0 && pass_cycles == abort_cycle) begin
          reset_core;
          completed = 0;
        end
      end
      if (completed != 0) begin
        repeat (20) @(negedge clk);
        pass_running = 1'b0;
        if (bit_index != bit_count) begin
          errors = errors + 1;
          $display("error: pass %0d gave %0d bits of %0d in %0d cycles", number, bit_index, bit_count,
                   pass_cycles);
        end
        if (step_index != bit_count + 4) begin
          errors = errors + 1;
          $display("error: pass %0d ran %0d steps, expected %0d from step -1", number, step_index,
                   bit_count + 4);
        end
        if (fe_freq_last !== config_words[5 + number][15:0]) begin
          errors = errors + 1;
          $display("error: pass %0d f after the last step %0d, expected %0d", number,
                   $signed(fe_freq_last), $signed(config_words[5 + number][15:0]));
        end
        if (prior_index != ((number == 2) ? prior_beats : 0)) begin
          errors = errors + 1;
          $display("error: pass %0d took %0d prior beats", number, prior_index);
        end
        $display("figure pass%0d_cycles %0d stall_cycles %0d", number, pass_cycles,
                 pass_cycles - bit_count);
        @(negedge clk);
        pass_number = 0;
        @(negedge clk);
      end
    end
  endtask

  integer attempt;
  integer completed;
  integer j;

  initial begin
    if (!$value$plusargs("prefix=%s", prefix)) begin
      $display("error: no +prefix");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("sample_busy=%d", sample_busy)) sample_busy = 0;
    if (!$value$plusargs("prior_busy=%d", prior_busy)) prior_busy = 0;
    if (!$value$plusargs("prior_delay=%d", prior_delay)) prior_delay = 0;
    if (!$value$plusargs("full_busy=%d", full_busy)) full_busy = 0;
    if (!$value$plusargs("abort_at=%d", abort_at)) abort_at = 0;
    j = $urandom(seed);

    $readmemh($sformatf("%0s.config.hex", prefix), config_words);
    beats = config_words[0];
    windows = config_words[1];
    bit_count = 64 * windows;
    prior_beats = 8 * windows;
    $readmemh($sformatf("%0s.samples.hex", prefix), samples, 0, beats - 1);
    $readmemh($sformatf("%0s.priors.hex", prefix), priors, 0, prior_beats - 1);
    $readmemh($sformatf("%0s.bits1.hex", prefix), bits_1, 0, bit_count - 1);
    $readmemh($sformatf("%0s.bits2.hex", prefix), bits_2, 0, bit_count - 1);
    $readmemh($sformatf("%0s.steps1.hex", prefix), steps_1, 0, bit_count + 3);
    $readmemh($sformatf("%0s.steps2.hex", prefix), steps_2, 0, bit_count + 3);

    core_rst = 1'b1;
    core_rst_early = 1'b1;
    load_start = 1'b0;
    pass_start = 1'b0;
    pass_priors = 1'b0;
    pass_running = 1'b0;
    pass_windows = windows[7:0];
    cfg_phase_init = config_words[2][23:0];
    cfg_freq_init = config_words[3][15:0];
    cfg_kp = config_words[4][3:0];
    cfg_ki = config_words[5][3:0];
    for (j = 0; j < EQ_TAPS; j = j + 1) begin
      cfg_eq_a[8*j +: 8] = config_words[8 + j][7:0];
      cfg_eq_b[8*j +: 8] = config_words[8 + EQ_TAPS + j][7:0];
    end

    for (attempt = 0; attempt < 2; attempt = attempt + 1) begin
      reset_core;
      load;
      run_pass(1, attempt == 0 ? abort_at : 0, completed);
      if (completed != 0) begin
        run_pass(2, 0, completed);
        attempt = 2;
      end
    end

    $display("figure jump_wraps %0d read_stalls %0d prior_stalls %0d prior_read_stalls %0d row_races %0d bank_waits %0d full_cycles %0d",
             jump_wraps, read_stalls, prior_stalls, prior_read_stalls, row_races, bank_waits, full_cycles);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
