`timescale 1ns/1ps

module itd_xcheck_tb;

  reg          clk;
  reg          rst_n;
  reg          pclk;
  reg          presetn;
  reg          apb_psel;
  reg          apb_penable;
  reg          apb_pwrite;
  reg  [11:0]  apb_paddr;
  reg  [31:0]  apb_pwdata;
  reg  [3:0]   apb_pstrb;
  reg  [2:0]   apb_pprot;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;
  reg          smp_valid;
  wire         smp_ready;
  reg  [47:0]  smp_data;
  reg          pri_valid;
  wire         pri_ready;
  reg  [39:0]  pri_data;
  wire         ext_valid;
  reg          ext_ready;
  wire [11:0]  ext_data;
  reg          wdb_in_valid;
  reg  [255:0] wdb_in_data;
  wire         wdb_out_valid;
  wire [255:0] wdb_out_data;
  reg          test_mode;
  reg          scan_en;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;

  itd dut (.*);

  integer errors;
  reg checking;
  reg stall;
  integer seed;

  always #0.588 clk = ~clk;

  initial begin
    pclk = 0;
    #3.3;
    forever #5 pclk = ~pclk;
  end

  // control outputs, on every edge of either clock
  task check_controls;
    input [8*8-1:0] edge_name;
    begin
      if (checking && ^{apb_pready, apb_pslverr, apb_irq, smp_ready, pri_ready, ext_valid, wdb_out_valid,
                        scan_out} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("XCHECK FAIL at %0.1f ns (%0s): pready %b pslverr %b irq %b smp_ready %b pri_ready %b ext_valid %b wdb_out_valid %b scan_out %b",
                   $realtime, edge_name, apb_pready, apb_pslverr, apb_irq, smp_ready, pri_ready, ext_valid,
                   wdb_out_valid, scan_out);
      end
    end
  endtask

  always @(posedge clk) check_controls("clk");
  always @(posedge pclk) check_controls("pclk");

  // streams
  always @(posedge clk) begin
    if (!smp_valid || smp_ready) begin
      smp_valid <= 1'b1;
      smp_data <= {$random(seed), $random(seed)};
    end
    if (!pri_valid || pri_ready) begin
      pri_valid <= 1'b1;
      pri_data <= {$random(seed), $random(seed)};
    end
    ext_ready <= !stall && ($random(seed) & 3) != 0;
    wdb_in_valid <= $random(seed);
    wdb_in_data <= {8{$random(seed)}};
  end

  task apb_write;
    input [11:0] address;
    input [31:0] data;
    begin
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b1;
      apb_paddr <= address;
      apb_pwdata <= data;
      apb_pstrb <= 4'hF;
      @(posedge pclk);
      apb_penable <= 1'b1;
      @(posedge pclk);
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  task pulse;
    input core;
    input apb;
    begin
      #2.7;
      if (core)
        rst_n = 1'b0;
      if (apb)
        presetn = 1'b0;
      #30.1;
      rst_n = 1'b1;
      presetn = 1'b1;
      @(posedge pclk);
    end
  endtask

  task wait_pclk;
    input integer count;
    begin
      repeat (count) @(posedge pclk);
    end
  endtask

  task wait_irq;
    input integer limit;
    integer waited;
    begin
      waited = 0;
      while (apb_irq !== 1'b1 && waited < limit) begin
        @(posedge pclk);
        waited = waited + 1;
      end
      if (apb_irq !== 1'b1) begin
        errors = errors + 1;
        $display("XCHECK FAIL at %0.1f ns: no result within %0d pclk cycles", $realtime, limit);
      end
      apb_write(12'h010, 3);
    end
  endtask

  task reset_values_used;
    begin
      apb_write(12'h008, 1);
      apb_write(12'h018, 40);
      apb_write(12'h008, 1);
      wait_pclk(80);
    end
  endtask

  initial begin
    clk = 0;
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
    checking = 0;
    stall = 0;
    seed = 11;

    // both resets from power-up, with no apb traffic
    #52.9;
    rst_n = 1;
    #13.1;
    presetn = 1;
    wait_pclk(6);
    checking = 1;
    wait_pclk(20);

    // the first commands rely on reset values alone: LOAD_BEATS 0 rejects
    // the first, and IRQ_ENABLE masks the result of the second
    reset_values_used;

    // a pass with priors
    apb_write(12'h014, 3);
    apb_write(12'h010, 3);
    apb_write(12'h01C, 2);
    apb_write(12'h108, 32'h40);
    apb_write(12'h148, 32'h40);
    apb_write(12'h008, 3);
    wait_irq(2000);

    // rst_n alone while ext_ready is held low in mid-pass
    apb_write(12'h008, 3);
    wait_pclk(30);
    stall = 1;
    wait_pclk(40);
    pulse(1, 0);
    wait_pclk(10);
    stall = 0;
    wait_irq(400);

    // presetn alone, with no apb traffic, during a load
    apb_write(12'h018, 40);
    apb_write(12'h008, 1);
    wait_pclk(3);
    pulse(0, 1);
    wait_pclk(60);
    reset_values_used;

    // both resets during a pass, then a pass on zero samples
    apb_write(12'h014, 3);
    apb_write(12'h010, 3);
    apb_write(12'h01C, 1);
    apb_write(12'h008, 2);
    wait_pclk(15);
    pulse(1, 1);
    wait_pclk(30);
    reset_values_used;
    apb_write(12'h014, 3);
    apb_write(12'h010, 3);
    apb_write(12'h01C, 1);
    apb_write(12'h008, 2);
    wait_irq(2000);
    wait_pclk(10);

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
