module itd_sample_load (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         core_rst_early,
  input  wire         scan_en,
  input  wire         load_start,
  input  wire [11:0]  load_beats,

  input  wire         smp_valid,
  input  wire [47:0]  smp_data,
  output reg          smp_ready,

  output reg          load_done,
  output reg  [11:0]  loaded_beats,

  // row writes to both sample macros
  output reg          mem_write,
  output reg  [7:0]   mem_addr,
  output wire [239:0] row_a,
  output wire [239:0] row_b
);

  // port
  reg  [11:0] remaining;

  wire        take = smp_valid & smp_ready;
  wire [11:0] remaining_next = load_start ? load_beats : remaining - {11'd0, take};

  always @(posedge clk) begin
    if (core_rst) begin
      remaining <= 12'd0;
      smp_ready <= 1'b0;
    end else begin
      remaining <= remaining_next;
      smp_ready <= (remaining_next != 12'd0) & ~core_rst_early;
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      loaded_beats <= 12'd0;
    end else if (load_start) begin
      loaded_beats <= load_beats;
    end
  end

  // Every beat taken is packed in the next cycle, so the input stage never holds more than one beat.
  reg        beat_valid;
  reg        beat_last;
  reg [47:0] beat;

  always @(posedge clk) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      beat <= smp_data;
      beat_last <= (remaining == 12'd1);
    end
  end

  // packer, ten beats a row
  reg [3:0] slot;
  reg       last_write;

  wire row_full = beat_valid & ((slot == 4'd9) | beat_last);

  always @(posedge clk) begin
    if (load_start) begin
      slot <= 4'd0;
      mem_addr <= 8'hff;
    end else if (beat_valid) begin
      if (row_full) begin
        slot <= 4'd0;
      end else begin
        slot <= slot + 4'd1;
      end
      if (slot == 4'd0) begin
        mem_addr <= mem_addr + 8'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      mem_write <= 1'b0;
      last_write <= 1'b0;
      load_done <= 1'b0;
    end else begin
      mem_write <= row_full;
      last_write <= row_full & beat_last;
      load_done <= mem_write & last_write;
    end
  end

  // one clock gate for each slot of the row
  genvar i;
  generate
    for (i = 0; i < 10; i = i + 1) begin : slot_regs
      wire slot_clk;
      reg [23:0] part_a;
      reg [23:0] part_b;

      itd_cgate u_gate (
        .clk(clk),
        .enable(beat_valid & (slot == i)),
        .reset(core_rst),
        .scan_en(scan_en),
        .gclk(slot_clk)
      );

      always @(posedge slot_clk) begin
        part_a <= beat[23:0];
        part_b <= beat[47:24];
      end

      assign row_a[24*i +: 24] = part_a;
      assign row_b[24*i +: 24] = part_b;
    end
  endgenerate

endmodule
