module itd_prior_buf (
  input  wire        clk,
  input  wire        core_rst,
  input  wire        core_rst_early,
  input  wire        scan_en,
  input  wire        advance,
  input  wire        pass_start,
  input  wire        pass_priors,
  input  wire [7:0]  pass_windows,

  input  wire        pri_valid,
  input  wire [39:0] pri_data,
  output reg         pri_ready,

  input  wire        pb_pop,
  output wire [4:0]  pb_prior,
  output reg         pb_avail
);

  // port, 8N beats a pass
  reg  [10:0] remaining;

  wire        take = pri_valid & pri_ready;
  wire [10:0] beats_needed = pass_priors ? {pass_windows, 3'd0} : 11'd0;
  wire [10:0] remaining_next = pass_start ? beats_needed : remaining - {10'd0, take};

  always @(posedge clk) begin
    if (core_rst) begin
      remaining <= 11'd0;
      pri_ready <= 1'b0;
    end else begin
      remaining <= remaining_next;
      pri_ready <= (remaining_next != 11'd0) & ~core_rst_early;
    end
  end

  // Every beat taken is packed in the next cycle, so the input stage never holds more than one beat.
  reg        beat_valid;
  reg        beat_last;
  reg [39:0] beat;

  always @(posedge clk) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      beat <= pri_data;
      beat_last <= (remaining == 11'd1);
    end
  end

  // packer, three beats a row
  reg [1:0] slot;
  reg [8:0] write_row;
  reg [8:0] written;

  wire row_full = beat_valid & ((slot == 2'd2) | beat_last);

  always @(posedge clk) begin
    if (pass_start) begin
      slot <= 2'd0;
      write_row <= 9'd0;
    end else if (beat_valid) begin
      if (row_full) begin
        slot <= 2'd0;
        write_row <= write_row + 9'd1;
      end else begin
        slot <= slot + 2'd1;
      end
    end
  end

  // A row counts as written from the cycle in which its write is presented to the macro,
  // so a read issued from then on reaches the macro after the write.
  always @(posedge clk) begin
    if (core_rst | pass_start) begin
      written <= 9'd0;
    end else if (row_full) begin
      written <= written + 9'd1;
    end
  end

  wire [119:0] packed_row;

  genvar i;
  generate
    for (i = 0; i < 3; i = i + 1) begin : slot_regs
      wire slot_clk;
      reg [39:0] part;

      itd_cgate u_gate (
        .clk(clk),
        .enable(beat_valid & (slot == i)),
        .reset(core_rst),
        .scan_en(scan_en),
        .gclk(slot_clk)
      );

      always @(posedge slot_clk) begin
        part <= beat;
      end

      assign packed_row[40*i +: 40] = part;
    end
  endgenerate

  // read side
  reg [8:0] read_row;
  reg       read_sent;
  reg       read_data;
  reg       read_bank;
  reg       next_full;
  reg [4:0] count;

  // The writer has the macro first, and a row is read only once it has been written in this pass.
  wire read_go = pass_priors & ~next_full & ~read_sent & ~read_data & (read_row < written)
               & ~(row_full & (write_row[0] == read_row[0]));

  always @(posedge clk) begin
    if (core_rst | pass_start) begin
      read_row <= 9'd0;
    end else if (read_go) begin
      read_row <= read_row + 9'd1;
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      read_sent <= 1'b0;
      read_data <= 1'b0;
    end else begin
      read_sent <= read_go;
      read_data <= read_sent;
    end
  end

  always @(posedge clk) begin
    if (read_go) begin
      read_bank <= read_row[0];
    end
  end

  // macro ports, one write or one read a cycle on each
  reg [1:0] mem_ce;
  reg [1:0] mem_we;
  reg [7:0] mem_addr_0;
  reg [7:0] mem_addr_1;

  wire write_0 = row_full & ~write_row[0];
  wire write_1 = row_full & write_row[0];
  wire read_0 = read_go & ~read_row[0];
  wire read_1 = read_go & read_row[0];

  always @(posedge clk) begin
    if (core_rst) begin
      mem_ce <= 2'd0;
      mem_we <= 2'd0;
    end else begin
      mem_ce <= {write_1 | read_1, write_0 | read_0};
      mem_we <= {write_1, write_0};
    end
  end

  always @(posedge clk) begin
    if (write_0 | read_0) begin
      mem_addr_0 <= write_0 ? write_row[8:1] : read_row[8:1];
    end
    if (write_1 | read_1) begin
      mem_addr_1 <= write_1 ? write_row[8:1] : read_row[8:1];
    end
  end

  wire [127:0] rdata_0;
  wire [127:0] rdata_1;

  itd_sram_prior u_pri_mem_0 (
    .clk(clk),
    .ce(mem_ce[0]),
    .we(mem_we[0]),
    .addr(mem_addr_0),
    .wdata({8'd0, packed_row}),
    .rdata(rdata_0)
  );

  itd_sram_prior u_pri_mem_1 (
    .clk(clk),
    .ce(mem_ce[1]),
    .we(mem_we[1]),
    .addr(mem_addr_1),
    .wdata({8'd0, packed_row}),
    .rdata(rdata_1)
  );

  // row buffers
  // The read data is taken in the cycle after the read whatever advance does, because the macro
  // drives X in a cycle without a read.
  wire capture_clk;
  wire current_clk;
  reg [119:0] next_row;
  reg [119:0] current_row;

  wire transfer = next_full & ((count == 5'd0) | (pb_pop & (count == 5'd1)));

  itd_cgate u_capture_gate (
    .clk(clk),
    .enable(read_data),
    .reset(core_rst),
    .scan_en(scan_en),
    .gclk(capture_clk)
  );

  itd_cgate u_current_gate (
    .clk(clk),
    .enable(transfer | pb_pop),
    .reset(core_rst),
    .scan_en(scan_en),
    .gclk(current_clk)
  );

  always @(posedge capture_clk) begin
    next_row <= read_bank ? rdata_1[119:0] : rdata_0[119:0];
  end

  always @(posedge current_clk) begin
    if (transfer) begin
      current_row <= next_row;
    end else begin
      current_row <= {5'd0, current_row[119:5]};
    end
  end

  assign pb_prior = current_row[4:0];

  reg [4:0] count_next;

  always @(*) begin
    if (transfer) begin
      count_next = 5'd24;
    end else if (pb_pop) begin
      count_next = count - 5'd1;
    end else begin
      count_next = count;
    end
  end

  always @(posedge clk) begin
    if (core_rst | pass_start) begin
      next_full <= 1'b0;
      count <= 5'd0;
      pb_avail <= 1'b0;
    end else begin
      if (transfer) begin
        next_full <= 1'b0;
      end else if (read_data) begin
        next_full <= 1'b1;
      end
      count <= count_next;
      pb_avail <= (count_next != 5'd0);
    end
  end

endmodule
