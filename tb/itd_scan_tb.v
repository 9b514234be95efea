`timescale 1ns/1ps
module itd_scan_tb;

  localparam CHAINS = 8;
  localparam PERIOD = 10.0;

  reg clk = 0;
  reg pclk = 0;
  reg rst_n = 1;
  reg presetn = 1;
  reg test_mode = 1;
  reg scan_en = 1;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;

  // functional inputs stay quiet while the chains shift
  reg apb_psel = 0;
  reg apb_penable = 0;
  reg apb_pwrite = 0;
  reg [11:0] apb_paddr = 0;
  reg [31:0] apb_pwdata = 0;
  reg [3:0] apb_pstrb = 0;
  reg [2:0] apb_pprot = 0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  reg smp_valid = 0;
  wire smp_ready;
  reg [47:0] smp_data = 0;
  reg pri_valid = 0;
  wire pri_ready;
  reg [39:0] pri_data = 0;
  wire ext_valid;
  reg ext_ready = 0;
  wire [11:0] ext_data;
  reg wdb_in_valid = 0;
  reg [255:0] wdb_in_data = 0;
  wire wdb_out_valid;
  wire [255:0] wdb_out_data;

  itd dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb), .apb_pprot(apb_pprot), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr), .apb_irq(apb_irq),
    .smp_valid(smp_valid), .smp_ready(smp_ready), .smp_data(smp_data),
    .pri_valid(pri_valid), .pri_ready(pri_ready), .pri_data(pri_data),
    .ext_valid(ext_valid), .ext_ready(ext_ready), .ext_data(ext_data),
    .wdb_in_valid(wdb_in_valid), .wdb_in_data(wdb_in_data),
    .wdb_out_valid(wdb_out_valid), .wdb_out_data(wdb_out_data),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // chain lengths and output polarity, written by scripts/scan_shift_sim.sh
  reg [31:0] chain_info [0:2*CHAINS-1];
  reg [31:0] length [0:CHAINS-1];
  reg [31:0] polarity [0:CHAINS-1];
  reg [1023:0] chain_file;

  // shifted-in history, long enough for the longest chain
  localparam DEPTH = 4096;
  reg history [0:CHAINS-1][0:DEPTH-1];

  integer cycle;
  integer cycles;
  integer longest;
  integer chain;
  integer errors;
  integer checked;
  integer seed;
  reg expected;

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL: no +chains= file");
      $fatal(1);
    end
    $readmemh(chain_file, chain_info);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = chain_info[chain];
      polarity[chain] = chain_info[CHAINS + chain];
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] === 32'bx || length[chain] == 0 || length[chain] >= DEPTH) begin
        $display("SCAN FAIL: chain %0d has no usable length", chain);
        $fatal(1);
      end
      if (length[chain] > longest)
        longest = length[chain];
    end

    // flush the unknown start state, then check a random pattern on every chain
    cycles = 2 * longest + 64;
    errors = 0;
    checked = 0;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = history[chain][(cycle - length[chain]) % DEPTH] ^ polarity[chain][0];
          checked = checked + 1;
          if (scan_out[chain] !== expected) begin
            errors = errors + 1;
            if (errors <= 10)
              $display("chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        history[chain][cycle % DEPTH] = $random(seed);
        scan_in[chain] = history[chain][cycle % DEPTH];
      end
    end

    if (errors == 0 && checked > 0) begin
      $display("SCAN PASS: %0d chains, longest %0d flops, %0d bits checked", CHAINS, longest, checked);
      $finish;
    end
    $display("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
    $fatal(1);
  end

endmodule
