`timescale 1ns/1ps

module itd_tb;

  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] HWCFG       = 12'h004;
  localparam logic [11:0] CMD         = 12'h008;
  localparam logic [11:0] STATUS      = 12'h00C;
  localparam logic [11:0] IRQ_STATUS  = 12'h010;
  localparam logic [11:0] IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] LOAD_BEATS  = 12'h018;
  localparam logic [11:0] CW_WINDOWS  = 12'h01C;
  localparam logic [11:0] PHASE_INIT  = 12'h020;
  localparam logic [11:0] FREQ_INIT   = 12'h024;
  localparam logic [11:0] LOOP_GAIN   = 12'h028;
  localparam logic [11:0] FREQ_LAST   = 12'h02C;
  localparam logic [11:0] PASS_CYCLES = 12'h030;
  localparam logic [11:0] EQ_A        = 12'h100;
  localparam logic [11:0] EQ_B        = 12'h140;

  localparam int CMD_LOAD = 1;
  localparam int CMD_PASS = 2;
  localparam int CMD_PASS_PRIORS = 3;

  localparam int KIND_NONE = 0;
  localparam int KIND_RO = 1;
  localparam int KIND_RW = 2;
  localparam int KIND_W1C = 3;
  localparam int KIND_CMD = 4;

  localparam real PCLK_HALF = 5.0;
  localparam real RESET_NS = 30.0;

  // The core enters reset on the fourth clk edge after rst_n falls, behind its
  // three synchronizer stages. The readies must be low at that edge, and ext_valid
  // from the next one.
  localparam int READY_REACH = 4;
  localparam int VALID_REACH = 5;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic smp_valid;
  logic smp_ready;
  logic [47:0] smp_data;
  logic pri_valid;
  logic pri_ready;
  logic [39:0] pri_data;
  logic ext_valid;
  logic ext_ready;
  logic [11:0] ext_data;
  logic wdb_in_valid;
  logic [255:0] wdb_in_data;
  logic wdb_out_valid;
  logic [255:0] wdb_out_data;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // scan ports exist only in the netlist, so ports are bound by name
  itd dut (.*);

  string test_name;
  int seed;
  real period_ns;
  real pclk_offset;
  int errors;
  int mismatches;
  bit checks_on;
  bit wdb_checks_on;
  longint clk_count;

  logic [31:0] rng_main;
  logic [31:0] rng_wdb;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int unsigned random(input int unsigned range);
    rng_main = xorshift(rng_main);
    return rng_main % range;
  endfunction

  function automatic void finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns (%s): %s", $realtime, test_name, message);
    if (errors >= 25)
      finish_bench();
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endfunction

  // test cases
  string case_name;
  logic [43:0] case_regs [0:255];
  logic [31:0] case_meta [0:15];
  logic [47:0] case_samples [0:2559];
  logic [39:0] case_priors [0:1151];
  logic [11:0] case_ext1 [0:4607];
  logic [11:0] case_ext2 [0:4607];
  int case_taps;
  int case_beats;
  int case_windows;
  int case_passes;
  bit case_pass2_priors;
  int taps;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit case_exists(input string name);
    return file_exists({"tests/cases/", name, "/meta.hex"});
  endfunction

  task automatic load_case(input string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 256; i++)
      case_regs[i] = '1;
    for (int i = 0; i < 16; i++)
      case_meta[i] = 0;
    for (int i = 0; i < 2560; i++)
      case_samples[i] = {16'(random(65536)), random(32'hFFFFFFFF)};
    for (int i = 0; i < 1152; i++)
      case_priors[i] = {8'(random(256)), random(32'hFFFFFFFF)};
    for (int i = 0; i < 4608; i++) begin
      case_ext1[i] = 0;
      case_ext2[i] = 0;
    end
    if (!case_exists(name)) begin
      fail($sformatf("test case %s is missing", name));
      finish_bench();
    end
    $readmemh({dir, "meta.hex"}, case_meta);
    $readmemh({dir, "regs.hex"}, case_regs);
    $readmemh({dir, "samples.hex"}, case_samples);
    $readmemh({dir, "ext1.hex"}, case_ext1);
    case_taps = case_meta[0];
    case_beats = case_meta[1];
    case_windows = case_meta[2];
    case_passes = case_meta[3];
    case_pass2_priors = case_meta[4] != 0;
    if (case_passes == 2)
      $readmemh({dir, "ext2.hex"}, case_ext2);
    if (case_passes == 2 && case_pass2_priors)
      $readmemh({dir, "priors2.hex"}, case_priors);
    check(case_taps >= 4 && case_taps <= 10 && case_beats >= 1 && case_beats <= 2560
          && case_windows >= 1 && case_windows <= 144 && (case_passes == 1 || case_passes == 2),
          $sformatf("case %s has a bad meta.hex", name));
    if (taps == 0)
      taps = case_taps;
    check(case_taps == taps, $sformatf("case %s has EQ_TAPS %0d, HWCFG says %0d", name, case_taps, taps));
    $display("case %s: %0d beats, %0d windows, %0d passes", name, case_beats, case_windows, case_passes);
  endtask

  // stream control, shared by the test thread and the clk monitors
  int smp_gap_pct;
  int smp_burst_permille;
  int smp_burst_max;
  int pri_gap_pct;
  int pri_burst_permille;
  int pri_burst_max;
  int ext_gap_pct;
  int ext_burst_permille;
  int ext_burst_max;
  bit smp_hold;
  bit ext_hold;

  // Stall state lives in arrays that stall() updates in place. Verilator 5.046 with split
  // functions can make a scalar that is passed as an inout argument a local of the generated
  // function, which restarts it from zero at every edge and stalls its stream for good.
  localparam int SMP = 0;
  localparam int PRI = 1;
  localparam int EXT = 2;
  logic [31:0] stream_rng [0:2];
  int stream_burst [0:2];
  int smp_epoch;
  int smp_epoch_seen;
  int pri_epoch;
  int pri_epoch_seen;

  bit load_open;
  int load_beats;
  int smp_taken;
  bit pass_open;
  bit pass_priors;
  int pass_windows;
  int pri_taken;
  int ext_count;
  int ext_sel;
  longint ext_last_cycle;
  bit core_dead;
  int rst_low_edges;
  bit ext_hold_pending;
  logic [11:0] ext_hold_data;

  function automatic bit stall(input int stream, input int gap_pct, input int burst_permille,
                               input int burst_max);
    logic [31:0] state;
    state = xorshift(stream_rng[stream]);
    stream_rng[stream] = state;
    if (stream_burst[stream] > 0) begin
      stream_burst[stream]--;
      return 1;
    end
    if (burst_max > 0 && state[31:22] < burst_permille) begin
      stream_burst[stream] = int'(state[21:8]) % burst_max;
      return 1;
    end
    return int'(state[15:0] % 100) < gap_pct;
  endfunction

  function automatic logic [11:0] expected_beat(input int index);
    case (ext_sel)
      1: return case_ext1[index];
      2: return case_ext2[index];
      default: return 12'h000;
    endcase
  endfunction

  // stream drivers and monitors, in one block so that their order within an edge is fixed
  always @(posedge clk) begin
    bit smp_take;
    bit pri_take;
    bit ready_dead;
    bit valid_dead;

    clk_count++;
    if (!rst_n) begin
      rst_low_edges++;
      if (rst_low_edges >= VALID_REACH)
        core_dead = 1;
    end else begin
      rst_low_edges = 0;
    end
    ready_dead = core_dead || rst_low_edges >= READY_REACH;
    valid_dead = core_dead;

    // samples
    smp_take = smp_valid && smp_ready;
    if (smp_take) begin
      if (checks_on) begin
        if (!load_open || ready_dead)
          fail("sample beat taken with no LOAD running");
        else if (smp_taken >= load_beats)
          fail($sformatf("sample beat %0d taken past LOAD_BEATS %0d", smp_taken, load_beats));
      end
      smp_taken++;
    end
    if (checks_on && ready_dead && smp_ready === 1'b1)
      fail("smp_ready high while the core is in reset");
    if (checks_on && smp_ready !== 1'b0 && smp_ready !== 1'b1)
      fail("smp_ready unknown");
    if (smp_epoch != smp_epoch_seen) begin
      smp_epoch_seen = smp_epoch;
      smp_valid <= 0;
    end else if (!smp_valid || smp_take) begin
      if (smp_hold || stall(SMP, smp_gap_pct, smp_burst_permille, smp_burst_max)) begin
        smp_valid <= 0;
      end else begin
        smp_valid <= 1;
        smp_data <= smp_taken < 2560 ? case_samples[smp_taken] : {stream_rng[SMP], stream_rng[SMP][15:0]};
      end
    end

    // priors
    pri_take = pri_valid && pri_ready;
    if (pri_take) begin
      if (checks_on) begin
        if (!pass_open || !pass_priors || ready_dead)
          fail("prior beat taken with no pass with priors running");
        else if (pri_taken >= 8 * pass_windows)
          fail($sformatf("prior beat %0d taken past 8N", pri_taken));
      end
      pri_taken++;
    end
    if (checks_on && ready_dead && pri_ready === 1'b1)
      fail("pri_ready high while the core is in reset");
    if (checks_on && pri_ready !== 1'b0 && pri_ready !== 1'b1)
      fail("pri_ready unknown");
    if (pri_epoch != pri_epoch_seen) begin
      pri_epoch_seen = pri_epoch;
      pri_valid <= 0;
    end else if (!pri_valid || pri_take) begin
      if (stall(PRI, pri_gap_pct, pri_burst_permille, pri_burst_max)) begin
        pri_valid <= 0;
      end else begin
        pri_valid <= 1;
        pri_data <= pri_taken < 1152 ? case_priors[pri_taken] : {stream_rng[PRI][7:0], stream_rng[PRI]};
      end
    end

    // extrinsics
    if (ext_valid && ext_ready) begin
      if (checks_on) begin
        if (!pass_open || valid_dead) begin
          fail("extrinsic beat with no pass running");
        end else if (ext_count >= 32 * pass_windows) begin
          fail($sformatf("extrinsic beat %0d past 32N", ext_count));
        end else if (ext_sel != 0 && ext_data !== expected_beat(ext_count)) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("extrinsic beat %0d is %03h, expected %03h", ext_count, ext_data,
                           expected_beat(ext_count)));
        end
      end
      ext_count++;
      ext_last_cycle = clk_count;
    end
    if (checks_on && ext_hold_pending && rst_n && !core_dead
        && (ext_valid !== 1'b1 || ext_data !== ext_hold_data))
      fail("extrinsic beat changed or withdrawn while ext_ready was low");
    ext_hold_pending = ext_valid === 1'b1 && !ext_ready;
    ext_hold_data = ext_data;
    if (checks_on && valid_dead && ext_valid === 1'b1)
      fail("ext_valid high while the core is in reset");
    if (checks_on && ext_valid !== 1'b0 && ext_valid !== 1'b1)
      fail("ext_valid unknown");
    ext_ready <= !(ext_hold || stall(EXT, ext_gap_pct, ext_burst_permille, ext_burst_max));
  end

  // pass-through bus, modelled as its two stages
  logic stage1_valid;
  logic stage2_valid;
  logic [255:0] stage1_data;
  logic [255:0] stage2_data;
  bit stage1_known;
  bit stage2_known;
  int wdb_edges;
  int wdb_beats;

  always @(posedge clk) begin
    wdb_edges++;
    if (wdb_checks_on && wdb_edges > 3) begin
      if (wdb_out_valid !== stage2_valid)
        fail($sformatf("wdb_out_valid is %b, expected %b", wdb_out_valid, stage2_valid));
      if (stage2_known && wdb_out_data !== stage2_data)
        fail("wdb_out_data differs from wdb_in_data two cycles earlier");
      if (wdb_out_valid === 1'b1)
        wdb_beats++;
    end
    if (stage1_valid) begin
      stage2_data = stage1_data;
      stage2_known = stage1_known;
    end
    stage2_valid = stage1_valid;
    if (wdb_in_valid) begin
      stage1_data = wdb_in_data;
      stage1_known = 1;
    end
    stage1_valid = wdb_in_valid;
    rng_wdb = xorshift(rng_wdb);
    wdb_in_valid <= rng_wdb[31:30] != 0;
    for (int i = 0; i < 8; i++) begin
      rng_wdb = xorshift(rng_wdb);
      wdb_in_data[32*i +: 32] <= rng_wdb;
    end
  end

  // apb side
  logic [31:0] shadow [0:1023];
  int irq_enable_age;
  longint irq_rise_cycle;
  logic irq_last;
  longint access_cycle;
  realtime access_time;

  // apb response as the bus samples it at the edge
  logic [31:0] apb_prdata_seen;
  logic apb_pready_seen;
  logic apb_pslverr_seen;

  always @(posedge pclk) begin
    apb_prdata_seen <= apb_prdata;
    apb_pready_seen <= apb_pready;
    apb_pslverr_seen <= apb_pslverr;
  end

  always @(posedge pclk) begin
    irq_enable_age++;
    if (checks_on) begin
      if (apb_pready !== 1'b1)
        fail("apb_pready is not high");
      if (apb_irq !== 1'b0 && apb_irq !== 1'b1)
        fail("apb_irq unknown");
      if (irq_enable_age > 2 && shadow[IRQ_ENABLE[11:2]] == 0 && apb_irq === 1'b1)
        fail("apb_irq high with IRQ_ENABLE zero");
    end
    if (apb_irq === 1'b1 && irq_last !== 1'b1)
      irq_rise_cycle = clk_count;
    irq_last = apb_irq;
  end

  function automatic int reg_kind(input logic [11:0] address);
    if (address[1:0] != 0)
      return KIND_NONE;
    case (address)
      ID, HWCFG, STATUS, FREQ_LAST, PASS_CYCLES: return KIND_RO;
      CMD: return KIND_CMD;
      IRQ_STATUS: return KIND_W1C;
      IRQ_ENABLE, LOAD_BEATS, CW_WINDOWS, PHASE_INIT, FREQ_INIT, LOOP_GAIN: return KIND_RW;
      default: begin
        if (address >= EQ_A && address < EQ_A + 12'(4 * taps))
          return KIND_RW;
        if (address >= EQ_B && address < EQ_B + 12'(4 * taps))
          return KIND_RW;
        return KIND_NONE;
      end
    endcase
  endfunction

  function automatic logic [31:0] rw_mask(input logic [11:0] address);
    case (address)
      IRQ_ENABLE: return 32'h0000_0003;
      LOAD_BEATS: return 32'h0000_0FFF;
      CW_WINDOWS: return 32'h0000_00FF;
      PHASE_INIT: return 32'h00FF_FFFF;
      FREQ_INIT: return 32'h0000_FFFF;
      LOOP_GAIN: return 32'h0000_0F0F;
      default: return 32'h0000_00FF;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (address)
      ID: return 32'h4954_4401;
      HWCFG: return {16'h0, 8'd144, 4'h0, 4'(taps)};
      CW_WINDOWS: return 32'd144;
      LOOP_GAIN: return 32'h0000_0B04;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  task automatic reset_shadow();
    for (int i = 0; i < 1024; i++)
      shadow[i] = reset_value(12'(4 * i));
    irq_enable_age = 0;
  endtask

  // apb requests, served one at a time by the bus process
  bit bus_pending;
  bit bus_write;
  logic [11:0] bus_address;
  logic [31:0] bus_data;
  logic [3:0] bus_strobe;
  int bus_expect;
  bit bus_compare;
  logic [31:0] bus_read_data;
  bit bus_error;
  bit bus_changed;
  logic [31:0] bus_access_data;
  logic [3:0] bus_access_strobe;

  // expect: 0 no error, 1 error, 2 either; reads expect an error exactly at unmapped addresses
  task automatic bus(input bit write, input logic [11:0] address, input logic [31:0] data,
                     input logic [3:0] strobe, input int expect_error, input bit compare);
    bus_write = write;
    bus_address = address;
    bus_data = data;
    bus_strobe = strobe;
    bus_expect = expect_error;
    bus_compare = compare;
    bus_pending = 1;
    wait (!bus_pending);
  endtask

  function automatic void bus_finish();
    logic [11:0] a;
    logic [31:0] d;
    logic [31:0] mask;
    a = bus_address;
    d = bus_read_data;
    if (bus_write) begin
      if (bus_expect == 0)
        check(!bus_error, $sformatf("write of %08h to %03h returned PSLVERR", bus_data, a));
      if (bus_expect == 1)
        check(bus_error, $sformatf("write of %08h to %03h returned no PSLVERR", bus_data, a));
      if (!bus_error && reg_kind(a) == KIND_RW) begin
        mask = strobe_mask(bus_changed ? bus_access_strobe : bus_strobe) & rw_mask(a);
        shadow[a[11:2]] = (shadow[a[11:2]] & ~mask) | ((bus_changed ? bus_access_data : bus_data) & mask);
        if (a == IRQ_ENABLE)
          irq_enable_age = 0;
      end
      return;
    end
    if (reg_kind(a) == KIND_NONE) begin
      check(bus_error, $sformatf("read of unmapped %03h returned no PSLVERR", a));
      check(d === 0, $sformatf("read of unmapped %03h returned %08h", a, d));
      return;
    end
    check(!bus_error, $sformatf("read of %03h returned PSLVERR", a));
    if (a == STATUS)
      check((d & ~32'h37) == 0, $sformatf("STATUS reserved bits set: %08h", d));
    if (!bus_compare)
      return;
    if (reg_kind(a) == KIND_RW)
      check(d === shadow[a[11:2]], $sformatf("register %03h reads %08h, expected %08h", a, d, shadow[a[11:2]]));
    if (a == CMD || a == ID || a == HWCFG)
      check(d === reset_value(a), $sformatf("register %03h reads %08h, expected %08h", a, d, reset_value(a)));
  endfunction

  // a write whose data and strobes change between the setup and access phases
  task automatic write_split(input logic [11:0] address, input logic [31:0] setup_data,
                             input logic [3:0] setup_strobe, input logic [31:0] access_data,
                             input logic [3:0] access_strobe, input int expect_error, output bit error);
    bus_access_data = access_data;
    bus_access_strobe = access_strobe;
    bus_changed = 1;
    bus(1, address, setup_data, setup_strobe, expect_error, 0);
    bus_changed = 0;
    error = bus_error;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output bit error);
    bus(write, address, data, strobe, 2, 0);
    read_data = bus_read_data;
    error = bus_error;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    bus(1, address, data, 4'hF, 0, 0);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int expect_error, output bit error);
    bus(1, address, data, strobe, expect_error, 0);
    error = bus_error;
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bus(0, address, 0, 0, 0, 0);
    data = bus_read_data;
  endtask

  // reads a register whose value the bench knows
  task automatic check_reg(input logic [11:0] address);
    bus(0, address, 0, 0, 0, 1);
  endtask

  task automatic check_all_regs();
    logic [11:0] list [0:8];
    list = '{ID, HWCFG, CMD, IRQ_ENABLE, LOAD_BEATS, CW_WINDOWS, PHASE_INIT, FREQ_INIT, LOOP_GAIN};
    for (int i = 0; i < 9 + 2 * taps; i++)
      check_reg(i < 9 ? list[i] : (i % 2 == 1 ? EQ_A : EQ_B) + 12'(4 * ((i - 9) / 2)));
  endtask

  typedef struct packed {
    logic busy;
    logic core_busy;
    logic core_reset;
    logic [1:0] result;
  } status_t;

  task automatic read_status(output status_t status);
    logic [31:0] data;
    read_reg(STATUS, data);
    status.busy = data[0];
    status.core_busy = data[1];
    status.core_reset = data[2];
    status.result = data[5:4];
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // commands
  longint command_cycle;

  task automatic arm_streams(input int code);
    if (code == CMD_LOAD) begin
      smp_epoch++;
      smp_taken = 0;
      load_beats = shadow[LOAD_BEATS[11:2]];
    end else begin
      pri_epoch++;
      pri_taken = 0;
      ext_count = 0;
      mismatches = 0;
      pass_windows = shadow[CW_WINDOWS[11:2]];
      pass_priors = code == CMD_PASS_PRIORS;
    end
  endtask

  // issues a command; streams are re-armed only when the bench has none open
  task automatic issue(input int code, output bit accepted);
    logic [31:0] unused;
    bit error;
    bit idle;
    idle = !load_open && !pass_open;
    if (idle && (code == CMD_LOAD || code == CMD_PASS || code == CMD_PASS_PRIORS))
      arm_streams(code);
    apb_transfer(1, CMD, 32'(code), 4'hF, unused, error);
    accepted = !error;
    if (accepted) begin
      check(idle, "command accepted while another was running");
      command_cycle = access_cycle;
      core_dead = 0;
      if (code == CMD_LOAD)
        load_open = 1;
      else
        pass_open = 1;
    end
  endtask

  task automatic issue_expect(input int code);
    bit accepted;
    issue(code, accepted);
    check(accepted, $sformatf("command %0d rejected", code));
  endtask

  task automatic close_streams();
    load_open = 0;
    pass_open = 0;
  endtask

  // waits for the open command's result through the interrupt, then clears it
  task automatic wait_result(input int expect_result, input int timeout_pclk, input bit full_check);
    status_t status;
    logic [31:0] irq_status;
    int waited;
    waited = 0;
    while (apb_irq !== 1'b1 && waited < timeout_pclk) begin
      @(posedge pclk);
      waited++;
    end
    check(apb_irq === 1'b1, $sformatf("no interrupt within %0d pclk cycles", timeout_pclk));
    read_status(status);
    check(!status.busy && status.result == 2'(expect_result),
          $sformatf("STATUS shows busy %b result %0d, expected result %0d", status.busy, status.result,
                    expect_result));
    if (full_check) begin
      read_reg(IRQ_STATUS, irq_status);
      check(irq_status == (expect_result == 1 ? 1 : 2), $sformatf("IRQ_STATUS is %08h", irq_status));
    end
    write_reg(IRQ_STATUS, 3);
    close_streams();
  endtask

  task automatic configure_case();
    for (int i = 0; i < 256 && case_regs[i] !== '1; i++)
      write_reg(case_regs[i][43:32], case_regs[i][31:0]);
    write_reg(LOAD_BEATS, case_beats);
    write_reg(CW_WINDOWS, case_windows);
    write_reg(IRQ_ENABLE, 3);
  endtask

  task automatic check_pass_results(input logic [15:0] freq, input logic [15:0] cycles, input string when);
    logic [31:0] data;
    read_reg(FREQ_LAST, data);
    check(data === {16'h0, freq}, $sformatf("FREQ_LAST %s is %08h, expected %04h", when, data, freq));
    read_reg(PASS_CYCLES, data);
    check(data === {16'h0, cycles}, $sformatf("PASS_CYCLES %s is %08h, expected %04h", when, data, cycles));
  endtask

  longint load_cycles;
  longint pass_cycles [1:2];
  longint pass_last_beat [1:2];

  task automatic run_load(input bit full_check);
    longint start;
    issue_expect(CMD_LOAD);
    start = command_cycle;
    wait_result(1, 6000 + 40 * case_beats, full_check);
    load_cycles = irq_rise_cycle - start;
    check(smp_taken == case_beats, $sformatf("LOAD took %0d beats, expected %0d", smp_taken, case_beats));
  endtask

  // pass 1 has no priors; pass 2 has them when the case says so
  task automatic run_pass(input int number, input bit full_check);
    logic [31:0] data;
    bit priors;
    int code;
    priors = number == 2 && case_pass2_priors;
    code = priors ? CMD_PASS_PRIORS : CMD_PASS;
    ext_sel = number;
    issue_expect(code);
    wait_result(1, 4000 + 800 * case_windows, full_check);
    pass_last_beat[number] = ext_last_cycle;
    pass_cycles[number] = ext_last_cycle - command_cycle;
    check(ext_count == 32 * case_windows,
          $sformatf("pass %0d sent %0d beats, expected %0d", number, ext_count, 32 * case_windows));
    check(pri_taken == (priors ? 8 * case_windows : 0),
          $sformatf("pass %0d took %0d prior beats", number, pri_taken));
    read_reg(FREQ_LAST, data);
    check(data === {16'h0, case_meta[4 + number][15:0]},
          $sformatf("FREQ_LAST after pass %0d is %08h, expected %04h", number, data, case_meta[4 + number][15:0]));
    if (full_check) begin
      read_reg(PASS_CYCLES, data);
      check(data[31:16] == 0 && data[15:0] != 0 && data[15:0] <= 16'(pass_cycles[number] + 4)
            && data[15:0] + 200 >= 16'(pass_cycles[number]),
            $sformatf("PASS_CYCLES is %0d, the bench counted %0d", data, pass_cycles[number]));
    end
  endtask

  task automatic run_case(input string name);
    load_case(name);
    configure_case();
    run_load(1);
    run_pass(1, 1);
    if (case_passes == 2)
      run_pass(2, 1);
    $display("case %s: load %0d, pass %0d cycles", name, load_cycles, pass_cycles[1]);
  endtask

  // resets
  realtime reset_start;
  realtime reset_end;
  bit reset_over;

  function automatic bit near_edge(input realtime t);
    real clk_phase;
    real pclk_phase;
    clk_phase = t - period_ns / 2.0 * $floor(t / (period_ns / 2.0));
    pclk_phase = (t - pclk_offset) - PCLK_HALF * $floor((t - pclk_offset) / PCLK_HALF);
    return clk_phase < 0.03 || period_ns / 2.0 - clk_phase < 0.03 || pclk_phase < 0.03
           || PCLK_HALF - pclk_phase < 0.03;
  endfunction

  // plans a pulse of minimum length at delay ns from now, off every clock edge
  task automatic plan_reset(input real delay);
    reset_start = $realtime + delay;
    while (near_edge(reset_start))
      reset_start += 0.041;
    reset_end = reset_start + RESET_NS;
    while (near_edge(reset_end))
      reset_end += 0.037;
  endtask

  task automatic pulse_reset(input bit core, input bit apb);
    reset_over = 0;
    #(reset_start - $realtime);
    if (core)
      rst_n = 0;
    if (apb) begin
      presetn = 0;
      reset_shadow();
      irq_enable_age = -8;
    end
    #(reset_end - $realtime);
    rst_n = 1;
    presetn = 1;
    reset_over = 1;
  endtask

  task automatic start_reset(input bit core, input bit apb, input real delay);
    plan_reset(delay);
    fork
      pulse_reset(core, apb);
    join_none
  endtask

  task automatic wait_reset_over();
    while (!reset_over)
      @(posedge pclk);
  endtask

  task automatic wait_core_idle(input int timeout_pclk, output status_t status);
    int tries;
    tries = 0;
    do begin
      read_status(status);
      tries++;
    end while ((status.busy || status.core_busy || status.core_reset) && tries < timeout_pclk / 2);
    check(!status.busy && !status.core_busy && !status.core_reset,
          $sformatf("core not idle after %0d pclk cycles", timeout_pclk));
  endtask

  // a pass with nothing loaded since a core reset reads zero samples; the
  // target and trellis are symmetric in the bit sign, so every LLR is zero
  task automatic zero_pass_check();
    ext_sel = 3;
    write_reg(CW_WINDOWS, 1);
    issue_expect(CMD_PASS);
    wait_result(1, 4000, 0);
    check(ext_count == 32, $sformatf("pass after core reset sent %0d beats", ext_count));
    write_reg(CW_WINDOWS, case_windows);
  endtask

  // the core works normally afterwards
  task automatic recovery_check();
    write_reg(LOAD_BEATS, case_beats);
    write_reg(CW_WINDOWS, case_windows);
    run_load(0);
    run_pass(case_passes, 0);
  endtask

  task automatic streams_default();
    smp_gap_pct = 0;
    smp_burst_permille = 0;
    smp_burst_max = 0;
    pri_gap_pct = 0;
    pri_burst_permille = 0;
    pri_burst_max = 0;
    ext_gap_pct = 0;
    ext_burst_permille = 0;
    ext_burst_max = 0;
  endtask

  task automatic streams_random(input int level);
    smp_gap_pct = 10 * level;
    smp_burst_permille = 4 * level;
    smp_burst_max = 40;
    pri_gap_pct = 15 * level;
    pri_burst_permille = 4 * level;
    pri_burst_max = 200;
    ext_gap_pct = 12 * level;
    ext_burst_permille = 3 * level;
    ext_burst_max = 300;
  endtask

  // workload
  longint load_start;

  task automatic test_workload();
    longint codeword;
    logic [31:0] data;
    load_case("workload");
    check_reg(HWCFG);
    configure_case();
    run_load(0);
    load_start = command_cycle;
    run_pass(1, 0);
    run_pass(2, 0);
    codeword = pass_last_beat[2] - load_start;
    read_reg(PASS_CYCLES, data);
    check(data[31:16] == 0 && data[15:0] <= 16'(pass_cycles[2] + 4) && data[15:0] + 200 >= 16'(pass_cycles[2]),
          $sformatf("PASS_CYCLES is %0d, the bench counted %0d", data, pass_cycles[2]));
    $display("PASS_CYCLES register %0d, pass 1 %0d, pass 2 %0d", data, pass_cycles[1], pass_cycles[2]);
    $display("FIGURE load_cycles %0d", load_cycles);
    $display("FIGURE pass_cycles %0d", pass_cycles[1] > pass_cycles[2] ? pass_cycles[1] : pass_cycles[2]);
    $display("FIGURE codeword_cycles %0d", codeword);
    $display("FIGURE model_pass1_bit_errors %0d", case_meta[7]);
    $display("FIGURE model_pass2_bit_errors %0d", case_meta[8]);

    // a second codeword over the first, so that stale rows would show
    run_case("second");
  endtask

  // random stalls on every stream
  task automatic test_stalls();
    string name;
    name = "workload";
    void'($value$plusargs("case=%s", name));
    streams_random(1 + seed % 3);
    run_case(name);
    streams_default();
  endtask

  // in the order of the test cases' description, with one call site to keep the bench small
  task automatic test_short();
    string names [0:7];
    names = '{"short1", "short2", "partial", "noloop", "short143", "fullload", "clean", "precursor"};
    foreach (names[i]) begin
      run_case(names[i]);
      if (names[i] == "partial")
        check(case_beats % 10 != 0, "case partial loads a whole number of rows");
    end
  endtask

  task automatic test_fullscale();
    run_case("fullscale");
    streams_random(2);
    run_pass(case_passes, 1);
    streams_default();
  endtask

  // apb registers, errors and the interrupt
  task automatic check_irq_after(input logic expected, input string message);
    pclk_cycles(2);
    check(apb_irq === expected, message);
  endtask

  task automatic test_apb();
    logic [11:0] rw_list [0:5];
    logic [11:0] ro_list [0:4];
    logic [11:0] bad_list [0:8];
    logic [31:0] patterns [0:3];
    int values [0:2];
    int codes [0:3];
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] unused;
    status_t status;
    bit error;
    bit accepted;
    int accepted_count;
    int tries;

    load_case("short1");

    // reset values
    check_all_regs();
    read_status(status);
    check(status == 0, $sformatf("STATUS after reset is %b", status));
    read_reg(IRQ_STATUS, data);
    check(data === 0, $sformatf("IRQ_STATUS after reset is %08h", data));
    read_reg(FREQ_LAST, data);
    check(data === 0, $sformatf("FREQ_LAST after reset is %08h", data));
    read_reg(PASS_CYCLES, data);
    check(data === 0, $sformatf("PASS_CYCLES after reset is %08h", data));
    check(apb_irq === 1'b0, "apb_irq high after reset");

    // read and write
    rw_list = '{IRQ_ENABLE, LOAD_BEATS, CW_WINDOWS, PHASE_INIT, FREQ_INIT, LOOP_GAIN};
    ro_list = '{ID, HWCFG, STATUS, FREQ_LAST, PASS_CYCLES};
    bad_list = '{12'h034, 12'h0FC, 12'h13C, 12'h17C, 12'h180, 12'hFFC, 12'h001, 12'h01A, 12'h103};
    patterns = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    foreach (rw_list[i]) begin
      foreach (patterns[k]) begin
        write_reg(rw_list[i], patterns[k]);
        check_reg(rw_list[i]);
      end
    end
    for (int j = 0; j < taps; j++) begin
      write_reg(EQ_A + 12'(4 * j), 32'hFFFF_FF00 | 32'(17 * j + 3));
      write_reg(EQ_B + 12'(4 * j), 32'h0000_0080 | 32'(13 * j + 1));
    end
    check_all_regs();
    for (int j = 0; j < taps; j++) begin
      write_reg(EQ_A + 12'(4 * j), 32'hFF);
      check_reg(EQ_A + 12'(4 * j));
      write_reg(EQ_B + 12'(4 * j), 32'h55);
      check_reg(EQ_B + 12'(4 * j));
    end

    // byte strobes
    for (int k = 0; k < 48; k++) begin
      address = k < 32 ? rw_list[k % 6] : EQ_A + 12'(4 * (k % taps));
      write_expect(address, random(32'hFFFFFFFF), 4'(k), 0, error);
      check_reg(address);
    end

    // read-only registers ignore writes
    foreach (ro_list[i])
      write_expect(ro_list[i], 32'hFFFF_FFFF, 4'hF, 0, error);
    check_reg(ID);
    check_reg(HWCFG);
    read_status(status);
    check(status == 0, "STATUS changed by a write");
    read_reg(FREQ_LAST, data);
    check(data === 0, "FREQ_LAST changed by a write");
    read_reg(PASS_CYCLES, data);
    check(data === 0, "PASS_CYCLES changed by a write");

    // unmapped addresses, taps beyond EQ_TAPS and unaligned addresses
    for (int w = 0; w < 1024; w++) begin
      if (reg_kind(12'(4 * w)) == KIND_NONE)
        read_reg(12'(4 * w), data);
    end
    foreach (bad_list[i]) begin
      read_reg(bad_list[i], data);
      write_expect(bad_list[i], 32'hFFFF_FFFF, 4'hF, 1, error);
    end
    for (int j = taps; j < 16; j++) begin
      write_expect(EQ_A + 12'(4 * j), 32'h7F, 4'hF, 1, error);
      write_expect(EQ_B + 12'(4 * j), 32'h7F, 4'hF, 1, error);
    end
    for (int k = 0; k < 40; k++) begin
      address = 12'(4 * random(1024));
      if (reg_kind(address) == KIND_NONE)
        write_expect(address, random(32'hFFFFFFFF), 4'hF, 1, error);
    end
    check_all_regs();

    // commands with bad codes and lengths
    configure_case();
    write_expect(CMD, 0, 4'hF, 1, error);
    values = '{0, 2561, 4095};
    foreach (values[i]) begin
      write_reg(LOAD_BEATS, values[i]);
      write_expect(CMD, CMD_LOAD, 4'hF, 1, error);
    end
    write_reg(LOAD_BEATS, case_beats);
    values = '{0, 145, 255};
    foreach (values[i]) begin
      write_reg(CW_WINDOWS, values[i]);
      write_expect(CMD, CMD_PASS, 4'hF, 1, error);
      write_expect(CMD, CMD_PASS_PRIORS, 4'hF, 1, error);
    end
    write_reg(CW_WINDOWS, case_windows);
    apb_transfer(1, CMD, CMD_LOAD, 4'b1110, unused, error);
    pclk_cycles(12);
    read_status(status);
    check(status == 0, "a command was issued or a rejected one left a trace");
    check(smp_taken == 0, "a rejected command took sample beats");

    // the longest load, held busy by its stream
    write_reg(LOAD_BEATS, 2560);
    smp_hold = 1;
    issue_expect(CMD_LOAD);
    pclk_cycles(10);
    read_status(status);
    check(status.busy && status.core_busy && !status.core_reset, $sformatf("STATUS during a LOAD is %b", status));
    codes = '{CMD_LOAD, CMD_PASS, CMD_PASS_PRIORS, 0};
    foreach (codes[i]) begin
      issue(codes[i], accepted);
      check(!accepted, "command accepted during a LOAD");
    end
    foreach (rw_list[i]) begin
      if (rw_list[i] != IRQ_ENABLE)
        write_expect(rw_list[i], random(32'hFFFFFFFF), 4'hF, 1, error);
    end
    write_expect(EQ_B, 32'h11, 4'hF, 1, error);
    write_expect(IRQ_ENABLE, 0, 4'hF, 0, error);
    write_expect(IRQ_STATUS, 3, 4'hF, 0, error);
    check_all_regs();
    smp_hold = 0;
    write_reg(IRQ_ENABLE, 3);
    wait_result(1, 4000, 1);
    check(smp_taken == 2560, $sformatf("LOAD of 2560 beats took %0d", smp_taken));

    // a command write in each cycle around the return of a result
    write_reg(LOAD_BEATS, 1);
    write_reg(IRQ_ENABLE, 0);
    smp_epoch++;
    smp_taken = 0;
    load_beats = 1000;
    load_open = 1;
    accepted_count = 0;
    tries = 0;
    while (accepted_count < 16 && tries < 400) begin
      apb_transfer(1, CMD, CMD_LOAD, 4'hF, unused, error);
      tries++;
      if (!error) begin
        accepted_count++;
        read_status(status);
        check(status.busy, "STATUS.BUSY clear right after an accepted command");
      end
      pclk_cycles(random(2));
    end
    pclk_cycles(40);
    read_status(status);
    check(!status.busy && status.result == 1, "hammered LOADs did not all complete");
    check(accepted_count == 16, $sformatf("only %0d hammered LOADs were accepted", accepted_count));
    check(smp_taken == accepted_count,
          $sformatf("%0d LOADs of one beat were accepted, %0d beats taken", accepted_count, smp_taken));
    load_open = 0;

    // configuration writes during a pass, and the done interrupt
    write_reg(IRQ_STATUS, 3);
    write_reg(LOAD_BEATS, case_beats);
    write_reg(IRQ_ENABLE, 3);
    run_load(1);
    write_reg(IRQ_ENABLE, 0);
    ext_hold = 1;
    ext_sel = 1;
    issue_expect(CMD_PASS);
    pclk_cycles(60);
    read_status(status);
    check(status.busy && status.core_busy, $sformatf("STATUS during a pass is %b", status));
    issue(CMD_PASS, accepted);
    check(!accepted, "command accepted during a pass");
    foreach (rw_list[i]) begin
      if (rw_list[i] != IRQ_ENABLE)
        write_expect(rw_list[i], random(32'hFFFFFFFF), 4'hF, 1, error);
    end
    write_expect(EQ_A + 12'(4 * (taps - 1)), 32'h22, 4'hF, 1, error);
    check_all_regs();

    // held past the top of PASS_CYCLES, which must stop there
    while (clk_count < command_cycle + 66000)
      @(posedge clk);
    ext_hold = 0;
    tries = 0;
    do begin
      read_status(status);
      tries++;
    end while (status.busy && tries < 2000);
    check(!status.busy && status.result == 1, "pass did not complete");
    check(ext_count == 32 * case_windows, $sformatf("pass sent %0d beats", ext_count));
    check_pass_results(case_meta[5][15:0], 16'hFFFF, "after a held pass");
    check(apb_irq === 1'b0, "apb_irq high with IRQ_ENABLE zero");
    read_reg(IRQ_STATUS, data);
    check(data === 1, $sformatf("IRQ_STATUS after a pass is %08h", data));
    write_reg(IRQ_ENABLE, 2);
    check_irq_after(0, "apb_irq high for a masked DONE");
    write_reg(IRQ_ENABLE, 1);
    check_irq_after(1, "apb_irq low one cycle after IRQ_ENABLE.DONE was set");
    write_reg(IRQ_STATUS, 2);
    check_irq_after(1, "W1C of ABORTED cleared DONE");
    write_reg(IRQ_STATUS, 1);
    check_irq_after(0, "apb_irq high one cycle after DONE was cleared");
    read_reg(IRQ_STATUS, data);
    check(data === 0, $sformatf("IRQ_STATUS after W1C is %08h", data));
    close_streams();

    // an aborted LOAD under a long core reset
    write_reg(IRQ_ENABLE, 2);
    write_reg(LOAD_BEATS, 50);
    smp_hold = 1;
    issue_expect(CMD_LOAD);
    pclk_cycles(6);
    #(2.1);
    rst_n = 0;
    pclk_cycles(6);
    read_status(status);
    check(status.core_reset, "STATUS.CORE_RESET clear during rst_n");
    issue(CMD_PASS, accepted);
    check(!accepted, "command accepted during rst_n");
    pclk_cycles(3);
    #(2.1);
    rst_n = 1;
    smp_hold = 0;
    @(posedge pclk);
    wait_result(2, 200, 1);
    check(smp_taken == 0, "a LOAD held by its stream took beats");
    check_pass_results(case_meta[5][15:0], 16'hFFFF, "after rst_n");

    // every register back at its reset value after presetn
    write_reg(IRQ_ENABLE, 3);
    write_reg(PHASE_INIT, 32'h0012_3456);
    write_reg(LOOP_GAIN, 32'h0000_0A05);
    for (int j = 0; j < taps; j++)
      write_reg(EQ_A + 12'(4 * j), 32'(j + 1));
    write_reg(LOAD_BEATS, case_beats);
    run_load(1);
    check_pass_results(case_meta[5][15:0], 16'hFFFF, "after rst_n and a LOAD");
    plan_reset(3.0 + 0.001 * real'(random(9000)));
    pulse_reset(0, 1);
    @(posedge pclk);
    check_all_regs();
    read_status(status);
    check(status == 0, $sformatf("STATUS after presetn is %b", status));
    read_reg(IRQ_STATUS, data);
    check(data === 0, $sformatf("IRQ_STATUS after presetn is %08h", data));
    check_pass_results(0, 0, "after presetn");

    // no pass has completed since presetn, so a LOAD leaves the pass results at zero
    write_reg(LOAD_BEATS, case_beats);
    write_reg(IRQ_ENABLE, 3);
    run_load(1);
    check_pass_results(0, 0, "after presetn and a LOAD");
  endtask

  // CMD writes whose code or strobes change between the setup and access phases
  int split_issued;
  int split_refused;

  task automatic split_command(input int setup_code, input logic [3:0] setup_strobe, input int access_code,
                               input logic [3:0] access_strobe);
    string label;
    status_t status;
    logic [31:0] data;
    bit command;
    bit legal;
    bit error;
    int number;

    label = $sformatf("CMD %0d strobe %b in the setup phase, %0d strobe %b in the access phase", setup_code,
                      setup_strobe, access_code, access_strobe);
    command = setup_strobe[0];
    if (setup_code == CMD_LOAD)
      legal = shadow[LOAD_BEATS[11:2]] >= 1 && shadow[LOAD_BEATS[11:2]] <= 2560;
    else if (setup_code == CMD_PASS || setup_code == CMD_PASS_PRIORS)
      legal = shadow[CW_WINDOWS[11:2]] >= 1 && shadow[CW_WINDOWS[11:2]] <= 144;
    else
      legal = 0;
    number = setup_code == CMD_PASS_PRIORS ? 2 : 1;
    ext_sel = number;
    if (command && legal)
      arm_streams(setup_code);

    write_split(CMD, setup_code, setup_strobe, access_code, access_strobe, command ? !legal : 2, error);
    if (command && legal && !error) begin
      split_issued++;
      command_cycle = access_cycle;
      core_dead = 0;
      if (setup_code == CMD_LOAD)
        load_open = 1;
      else
        pass_open = 1;
      wait_result(1, setup_code == CMD_LOAD ? 6000 + 40 * load_beats : 4000 + 800 * pass_windows, 1);
      if (setup_code == CMD_LOAD) begin
        check(smp_taken == load_beats, $sformatf("%s: LOAD took %0d of %0d beats", label, smp_taken, load_beats));
      end else begin
        check(ext_count == 32 * pass_windows, $sformatf("%s: pass sent %0d beats", label, ext_count));
        check(pri_taken == (setup_code == CMD_PASS_PRIORS ? 8 * pass_windows : 0),
              $sformatf("%s: pass took %0d prior beats", label, pri_taken));
        read_reg(FREQ_LAST, data);
        check(data === {16'h0, case_meta[4 + number][15:0]},
              $sformatf("%s: FREQ_LAST %08h, expected %04h", label, data, case_meta[4 + number][15:0]));
      end
    end else begin
      split_refused++;
      check(!command || !legal, $sformatf("%s: rejected", label));
      pclk_cycles(12);
      read_status(status);
      check(!status.busy && !status.core_busy, $sformatf("%s: STATUS %b with no command issued", label, status));
      read_reg(IRQ_STATUS, data);
      check(data === 0, $sformatf("%s: IRQ_STATUS %08h with no command issued", label, data));
    end
  endtask

  // Each row is setup code, setup strobe, access code, access strobe and the length registers
  // (0 the case's, 1 LOAD_BEATS 0, 2 CW_WINDOWS 0, 3 CW_WINDOWS 145). The rows go through one
  // call site, because Verilator copies a timed task into every caller.
  task automatic test_cmd_phases();
    int plan [0:14][0:4];
    int writes [0:2][0:4];

    split_issued = 0;
    split_refused = 0;
    plan = '{
      // the setup phase's code is checked, answered and issued
      '{CMD_LOAD, 'hF, 0, 'hF, 0},
      '{0, 'hF, CMD_LOAD, 'hF, 0},
      '{CMD_LOAD, 'hF, CMD_PASS, 'hF, 0},
      '{CMD_PASS, 'hF, CMD_LOAD, 'hF, 0},
      '{CMD_PASS, 'hF, 0, 'hF, 0},
      '{0, 'hF, CMD_PASS_PRIORS, 'hF, 0},
      '{CMD_PASS_PRIORS, 'hF, CMD_PASS, 'hF, 0},
      '{CMD_PASS, 'hF, CMD_PASS_PRIORS, 'hF, 0},
      // the setup phase's strobe decides
      '{CMD_LOAD, 'hF, CMD_LOAD, 'h0, 0},
      '{CMD_PASS, 'h1, CMD_LOAD, 'hE, 0},
      '{CMD_LOAD, 'hE, CMD_LOAD, 'hF, 0},
      '{CMD_PASS, 'h0, CMD_PASS, 'h1, 0},
      // the setup phase's command is checked against its own length register
      '{CMD_LOAD, 'hF, CMD_PASS, 'hF, 1},
      '{CMD_PASS, 'hF, CMD_LOAD, 'hF, 2},
      '{CMD_PASS_PRIORS, 'hF, CMD_LOAD, 'hF, 3}
    };
    load_case("short1");
    configure_case();
    foreach (plan[i]) begin
      write_reg(LOAD_BEATS, plan[i][4] == 1 ? 0 : case_beats);
      write_reg(CW_WINDOWS, plan[i][4] == 2 ? 0 : (plan[i][4] == 3 ? 145 : case_windows));
      split_command(plan[i][0], 4'(plan[i][1]), plan[i][2], 4'(plan[i][3]));
    end
    $display("split CMD writes: %0d issued, %0d refused or ignored", split_issued, split_refused);

    // other registers take the access phase's data and strobes; each row is address, setup data,
    // setup strobe, access data and access strobe
    writes = '{
      '{LOAD_BEATS, 'h0000_0123, 'hF, 'h0000_0456, 'hF},
      '{PHASE_INIT, 'h00FF_FFFF, 'h1, 'h0012_3456, 'h6},
      '{FREQ_INIT, 'h0000_1234, 'h0, 'h0000_ABCD, 'h3}
    };
    foreach (writes[i]) begin
      bit error;
      write_split(12'(writes[i][0]), writes[i][1], 4'(writes[i][2]), writes[i][3], 4'(writes[i][4]), 0, error);
      check_reg(12'(writes[i][0]));
    end
    check_all_regs();

    // legal commands afterwards run as usual
    run_case("short1");
  endtask

  // resets in mid-traffic and in every cycle of a command crossing
  task automatic first_access(input int choice);
    logic [31:0] data;
    bit error;
    case (choice % 3)
      0: check_reg(ID);
      1: begin
        write_reg(IRQ_ENABLE, 3);
        check_reg(IRQ_ENABLE);
      end
      default: begin
        write_expect(CMD, CMD_LOAD, 4'hF, 2, error);
        check(error || shadow[LOAD_BEATS[11:2]] != 0, "LOAD with LOAD_BEATS zero accepted");
        if (!error) begin
          load_open = 1;
          core_dead = 0;
        end
      end
    endcase
  endtask

  task automatic settle_after_reset(input bit apb_reset);
    status_t status;
    logic [31:0] data;
    wait_core_idle(4000, status);
    read_reg(IRQ_STATUS, data);
    if (apb_reset) begin
      check(status.result == 0, $sformatf("STATUS.RESULT %0d reported after presetn", status.result));
      check(data === 0, $sformatf("IRQ_STATUS %08h after presetn", data));
    end
    write_reg(IRQ_STATUS, 3);
    close_streams();
    if (apb_reset)
      configure_case();
  endtask

  task automatic start_pass_async(input int code);
    ext_sel = code == CMD_PASS_PRIORS ? 2 : 1;
    issue_expect(code);
  endtask

  function automatic int pass_code();
    return case_pass2_priors ? CMD_PASS_PRIORS : CMD_PASS;
  endfunction

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
    @(posedge pclk);
  endtask

  task automatic mid_traffic();
    status_t status;
    logic [31:0] data;

    // rst_n during a LOAD
    write_reg(LOAD_BEATS, 600);
    issue_expect(CMD_LOAD);
    while (smp_taken < 5 + int'(random(500)))
      @(posedge clk);
    start_reset(1, 0, 0.3 + 0.001 * real'(random(9000)));
    wait_reset_over();
    read_status(status);
    wait_result(2, 400, 1);
    wait_core_idle(400, status);
    zero_pass_check();
    recovery_check();

    // rst_n during a pass
    start_pass_async(pass_code());
    wait_clk(40 + random(150));
    start_reset(1, 0, 0.001 * real'(random(10000)));
    wait_reset_over();
    read_status(status);
    wait_result(2, 400, 1);
    wait_core_idle(400, status);
    zero_pass_check();
    recovery_check();

    // rst_n while ext_ready is held low
    start_pass_async(pass_code());
    while (ext_count < int'(random(20)))
      @(posedge clk);
    ext_hold = 1;
    while (ext_valid !== 1'b1)
      @(posedge clk);
    wait_clk(150 + random(100));
    start_reset(1, 0, 0.001 * real'(random(10000)));
    wait_reset_over();
    write_reg(IRQ_ENABLE, 3);
    wait_result(2, 400, 1);
    pclk_cycles(random(20));
    ext_hold = 0;
    wait_core_idle(400, status);
    zero_pass_check();
    recovery_check();

    // presetn during a LOAD, which runs on unreported
    write_reg(LOAD_BEATS, 600);
    issue_expect(CMD_LOAD);
    while (smp_taken < 5 + int'(random(500)))
      @(posedge clk);
    start_reset(0, 1, 0.001 * real'(random(10000)));
    wait_reset_over();
    first_access(0);
    check_all_regs();
    settle_after_reset(1);
    check(smp_taken == 600, $sformatf("LOAD under presetn took %0d of 600 beats", smp_taken));
    check_pass_results(0, 0, "after presetn");
    write_reg(LOAD_BEATS, case_beats);
    run_load(1);
    check_pass_results(0, 0, "after presetn and a LOAD");
    recovery_check();

    // presetn during a pass, which runs on unreported
    start_pass_async(pass_code());
    wait_clk(40 + random(150));
    start_reset(0, 1, 0.001 * real'(random(10000)));
    wait_reset_over();
    first_access(1);
    settle_after_reset(1);
    check(ext_count == 32 * case_windows, $sformatf("pass under presetn sent %0d beats", ext_count));
    check_pass_results(0, 0, "after a pass that presetn left unreported");
    recovery_check();

    // both resets during a pass
    start_pass_async(pass_code());
    wait_clk(40 + random(150));
    start_reset(1, 1, 0.001 * real'(random(10000)));
    wait_reset_over();
    first_access(2);
    settle_after_reset(1);
    check(ext_count < 32 * case_windows, "pass ran on through both resets");
    zero_pass_check();
    recovery_check();
  endtask

  // kind 0 rst_n, 1 presetn, 2 both; offset is the reset's start less the command's write, in ns
  int outcomes [0:2][0:3];

  task automatic crossing(input int kind, input real offset, input int code, input int choice);
    status_t status;
    logic [31:0] data;
    bit accepted;
    bit retry_accepted;
    bit after;
    bit overlap;
    bit aborted_expected;
    int pre;
    realtime written;

    if (code == CMD_LOAD)
      write_reg(LOAD_BEATS, 400);
    pre = 0;
    while (20.0 + 10.0 * pre + offset < 2.0)
      pre++;
    start_reset(kind != 1, kind != 0, 20.0 + 10.0 * pre + offset);
    // the register file may decide in the setup phase, so a write whose setup
    // phase is in the reset can be accepted and aborted
    after = $realtime + 10.0 * pre + 10.0 > reset_end;
    overlap = !after && $realtime + 10.0 * pre + 20.0 > reset_end;
    ext_sel = after || overlap ? 3 : (code == CMD_PASS_PRIORS ? 2 : 1);
    pclk_cycles(pre);
    issue(code, accepted);
    written = access_time;
    if (kind != 0)
      check(accepted, "command rejected before presetn");
    if (!accepted && !(reset_start < written && written < reset_end + 150.0)) begin
      read_status(status);
      fail($sformatf("command %0d rejected %0.1f ns after the reset started, STATUS then %b", code,
                     written - reset_start, status));
    end

    if (kind == 0 && !after && !overlap) begin
      wait_reset_over();

      // a command in the first cycle after the reset
      close_streams();
      ext_sel = 3;
      issue(CMD_PASS, retry_accepted);
      wait_core_idle(4000, status);
      read_reg(IRQ_STATUS, data);
      aborted_expected = accepted;
      check(data[1] == aborted_expected, $sformatf("IRQ_STATUS %08h, a command was %s before rst_n", data,
                                                   accepted ? "accepted" : "rejected"));
      check(data[0] == retry_accepted, $sformatf("IRQ_STATUS %08h after the first command", data));
      outcomes[0][accepted ? 0 : 1]++;
      if (retry_accepted)
        outcomes[0][3]++;
      if (retry_accepted) begin
        check(status.result == 1, "first command after rst_n did not complete");
        check(ext_count == 32 * case_windows, $sformatf("first pass after rst_n sent %0d beats", ext_count));
      end else if (accepted) begin
        check(status.result == 2, "command cut by rst_n was not reported as aborted");
      end
      write_reg(IRQ_STATUS, 3);
      close_streams();
    end else if (kind == 0) begin
      wait_core_idle(4000, status);
      read_reg(IRQ_STATUS, data);
      outcomes[0][accepted ? (after ? 2 : 0) : 1]++;
      if (accepted && !after && status.result == 2) begin
        check(data == 2, $sformatf("IRQ_STATUS %08h after an aborted command", data));
      end else if (accepted) begin
        check(status.result == 1 && data == 1,
              $sformatf("command accepted after rst_n ended gave IRQ_STATUS %08h, RESULT %0d", data, status.result));
        if (code == CMD_LOAD)
          check(smp_taken == 400, $sformatf("LOAD after rst_n took %0d beats", smp_taken));
        else
          check(ext_count == 32 * case_windows, $sformatf("pass after rst_n sent %0d beats", ext_count));
      end else begin
        check(data == 0, $sformatf("IRQ_STATUS %08h with no command", data));
      end
      write_reg(IRQ_STATUS, 3);
      close_streams();
    end else begin
      wait_reset_over();
      first_access(choice);
      settle_after_reset(1);
      outcomes[kind][(code == CMD_LOAD ? smp_taken : ext_count + pri_taken) > 0 ? 0 : 1]++;
      if (kind == 1 && code == CMD_LOAD)
        check(smp_taken == 0 || smp_taken == 400, $sformatf("LOAD under presetn took %0d beats", smp_taken));
      if (kind == 1 && code != CMD_LOAD)
        check(ext_count == 0 || ext_count == 32 * case_windows,
              $sformatf("pass under presetn sent %0d beats", ext_count));
    end

    if (kind != 1 && !(accepted && (after || overlap) && code == CMD_LOAD && status.result == 1))
      zero_pass_check();
    recovery_check();
  endtask

  task automatic test_resets();
    int count;
    int code;
    load_case("short1");
    configure_case();
    run_load(1);
    run_pass(1, 1);
    mid_traffic();
    count = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int i = 0; i < 4; i++)
        outcomes[kind][i] = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = kind == 0 ? -16 : 0; step < 26; step++) begin
        code = count % 3 == 0 ? CMD_LOAD : (count % 3 == 1 ? CMD_PASS : pass_code());
        crossing(kind, 5.0 * step + 0.4 + 0.001 * real'(random(4200)), code, count);
        count++;
      end
    end
    $display("rst_n crossings: %0d aborted, %0d rejected, %0d accepted after the reset, first command accepted %0d times",
             outcomes[0][0], outcomes[0][1], outcomes[0][2], outcomes[0][3]);
    $display("presetn crossings: %0d ran on unreported, %0d dropped", outcomes[1][0], outcomes[1][1]);
    $display("both-reset crossings: %0d started and cut, %0d dropped", outcomes[2][0], outcomes[2][1]);
    check(outcomes[0][0] > 0 && outcomes[0][1] > 0 && outcomes[1][0] > 0 && outcomes[1][1] > 0
          && outcomes[2][0] > 0 && outcomes[2][1] > 0, "the crossings missed an outcome");
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "stalls": test_stalls();
      "short": test_short();
      "fullscale": test_fullscale();
      "apb": test_apb();
      "cmd_phases": test_cmd_phases();
      "resets": test_resets();
      default: fail({"unknown test ", name});
    endcase
  endtask

  function automatic real watchdog_ns(input string name);
    case (name)
      "workload": return 150_000.0;
      "stalls": return 250_000.0;
      "resets": return 600_000.0;
      "apb": return 250_000.0;
      default: return 150_000.0;
    endcase
  endfunction

  initial begin
    clk = 0;
    pclk = 0;
    rst_n = 0;
    presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    apb_pstrb = 0;
    apb_pprot = 0;
    smp_valid = 0;
    smp_data = 0;
    pri_valid = 0;
    pri_data = 0;
    ext_ready = 0;
    wdb_in_valid = 0;
    wdb_in_data = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    errors = 0;
    mismatches = 0;
    checks_on = 0;
    wdb_checks_on = 0;
    clk_count = 0;
    smp_hold = 0;
    ext_hold = 0;
    for (int i = 0; i < 3; i++)
      stream_burst[i] = 0;
    smp_epoch = 0;
    smp_epoch_seen = 0;
    pri_epoch = 0;
    pri_epoch_seen = 0;
    load_open = 0;
    pass_open = 0;
    pass_priors = 0;
    pass_windows = 0;
    load_beats = 0;
    smp_taken = 0;
    pri_taken = 0;
    ext_count = 0;
    ext_sel = 0;
    ext_last_cycle = 0;
    core_dead = 0;
    rst_low_edges = 0;
    ext_hold_pending = 0;
    ext_hold_data = 0;
    stage1_valid = 0;
    stage2_valid = 0;
    stage1_data = 0;
    stage2_data = 0;
    stage1_known = 0;
    stage2_known = 0;
    wdb_edges = 0;
    wdb_beats = 0;
    irq_rise_cycle = 0;
    irq_last = 0;
    irq_enable_age = 0;
    reset_over = 1;
    bus_pending = 0;
    bus_changed = 0;
    taps = 0;
    streams_default();

    test_name = "workload";
    seed = 1;
    period_ns = 1.176;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_main = 32'h9E37_79B9 ^ 32'(seed * 7919);
    rng_main = xorshift(xorshift(rng_main));
    for (int i = 0; i < 3; i++)
      stream_rng[i] = random(32'hFFFFFFFF) | 1;
    rng_wdb = random(32'hFFFFFFFF) | 1;
    pclk_offset = 0.1 + 0.001 * real'(random(9800));

    // The delays are read through local copies, because Verilator 5.046 stops with an internal
    // error under --trace when a forked delay reads a module variable.
    fork
      begin
        realtime half;
        half = period_ns / 2.0;
        forever #(half) clk = ~clk;
      end
      begin
        realtime start;
        start = pclk_offset;
        #(start);
        forever #(PCLK_HALF) pclk = ~pclk;
      end
      forever begin
        // drives land 0.1 ns after an edge, because a bench write at the edge itself
        // can reach the RTL before its own registers sample in Verilator
        wait (bus_pending);
        #(0.1);
        apb_psel <= 1;
        apb_penable <= 0;
        apb_pwrite <= bus_write;
        apb_paddr <= bus_address;
        apb_pwdata <= bus_write ? bus_data : random(32'hFFFFFFFF);
        apb_pstrb <= bus_write ? bus_strobe : 4'h0;
        apb_pprot <= 3'(random(8));
        @(posedge pclk);
        #(0.1);
        apb_penable <= 1;
        if (bus_changed) begin
          apb_pwdata <= bus_access_data;
          apb_pstrb <= bus_access_strobe;
        end
        @(posedge pclk);
        #(0.1);
        for (int waits = 0; apb_pready_seen !== 1'b1 && waits < 8; waits++) begin
          @(posedge pclk);
          #(0.1);
        end
        bus_read_data = apb_prdata_seen;
        bus_error = apb_pslverr_seen === 1'b1;
        if (apb_pslverr_seen !== 1'b0 && apb_pslverr_seen !== 1'b1)
          fail($sformatf("apb_pslverr unknown at %03h", bus_address));
        access_cycle = clk_count;
        access_time = $realtime;
        apb_psel <= 0;
        apb_penable <= 0;
        bus_finish();
        bus_pending = 0;
      end
      begin
        #(watchdog_ns(test_name));
        fail("watchdog expired");
        finish_bench();
      end
    join_none

    // both resets from power-up, released apart and off the clock edges
    wdb_checks_on = 1;
    #(50.0 + 0.001 * real'(random(20000)));
    @(negedge clk);
    #(0.1);
    rst_n = 1;
    #(0.001 * real'(random(20000)));
    @(negedge pclk);
    presetn = 1;
    @(posedge pclk);
    core_dead = 1;
    reset_shadow();
    pclk_cycles(4);

    // beats counted before the reset acted came from a random start
    smp_taken = 0;
    pri_taken = 0;
    ext_count = 0;
    checks_on = 1;

    run_test(test_name);
    pclk_cycles(4);
    check(wdb_beats > 0, "no pass-through beats were checked");
    finish_bench();
  end

endmodule
