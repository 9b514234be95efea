module itd_ext_out (
  input  wire        clk,
  input  wire        core_rst,
  input  wire        scan_en,
  input  wire        pass_start,
  input  wire [7:0]  pass_windows,
  input  wire        step,
  input  wire        llr_valid,
  input  wire [5:0]  llr_value,
  output reg         write_open,
  output reg         det_full,
  output reg         det_done,
  output reg         ext_valid,
  output reg  [11:0] ext_data,
  input  wire        ext_ready
);

  wire clear = core_rst | pass_start;

  // writer, 64 LLRs of a window from bit 63 down to bit 0
  reg  [5:0] write_index;
  reg        write_half;
  reg  [7:0] window_count;

  wire write = step & llr_valid;
  wire write_last = write & (write_index == 6'd63);
  wire final_window = (window_count == pass_windows - 8'd1);
  wire write_half_next = write_last ? ~write_half : write_half;
  wire write_open_next = pass_start | (write_open & ~(write_last & final_window));

  always @(posedge clk) begin
    if (clear) begin
      write_index <= 6'd0;
      write_half <= 1'b0;
      window_count <= 8'd0;
    end else if (write) begin
      write_index <= write_index + 6'd1;
      write_half <= write_half_next;
      if (write_last)
        window_count <= window_count + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (core_rst)
      write_open <= 1'b0;
    else
      write_open <= write_open_next;
  end

  // Each half shifts its LLRs in from entry 0, so a full half holds bit i in entry i and
  // beat m is entries 2m + 1 and 2m side by side. A half is clocked only while it is written.
  wire [767:0] halves;

  genvar h;
  generate
    for (h = 0; h < 2; h = h + 1) begin : gen_half
      wire       half_clk;
      reg [383:0] entries;

      itd_cgate u_cgate (
        .clk(clk),
        .enable(write & (write_half == h)),
        .reset(core_rst),
        .scan_en(scan_en),
        .gclk(half_clk)
      );

      always @(posedge half_clk)
        entries <= {entries[377:0], llr_value};

      assign halves[384*h +: 384] = entries;
    end
  endgenerate

  // reader, one beat a cycle into the output buffer
  reg  [1:0]  filled;
  reg         read_half;
  reg  [4:0]  read_beat;
  reg         second_valid;
  reg  [11:0] second_data;

  wire [383:0] read_entries = read_half ? halves[767:384] : halves[383:0];
  wire [11:0]  beat_data = read_entries[12*read_beat +: 12];
  wire         pop = ext_valid & ext_ready;
  wire         push = filled[read_half] & (~second_valid | pop);
  wire         read_last = push & (read_beat == 5'd31);

  wire [1:0] filled_set = {write_last & write_half, write_last & ~write_half};
  wire [1:0] filled_clear = {read_last & read_half, read_last & ~read_half};
  wire [1:0] filled_next = (filled & ~filled_clear) | filled_set;

  always @(posedge clk) begin
    if (clear) begin
      filled <= 2'd0;
      read_half <= 1'b0;
      read_beat <= 5'd0;
    end else begin
      filled <= filled_next;
      if (push)
        read_beat <= read_beat + 5'd1;
      if (read_last)
        read_half <= ~read_half;
    end
  end

  // Advance must be low in any cycle in which the next LLR would land in a half that is still
  // being read, so det_full is the registered image of that condition for the coming cycle.
  always @(posedge clk) begin
    if (clear)
      det_full <= 1'b0;
    else
      det_full <= write_open_next & filled_next[write_half_next];
  end

  // two-entry output buffer, its head drives the port
  always @(posedge clk) begin
    if (clear) begin
      ext_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      ext_valid <= second_valid | push | (ext_valid & ~pop);
      second_valid <= second_valid ? (~pop | push) : (ext_valid & ~pop & push);
    end
  end

  always @(posedge clk) begin
    if (pop | ~ext_valid)
      ext_data <= second_valid ? second_data : beat_data;
    if (push)
      second_data <= beat_data;
  end

  // pass end, the cycle after the last beat is taken
  reg [12:0] beats_left;

  always @(posedge clk) begin
    if (core_rst)
      beats_left <= 13'd0;
    else if (pass_start)
      beats_left <= {pass_windows, 5'd0};
    else if (pop)
      beats_left <= beats_left - 13'd1;
  end

  always @(posedge clk) begin
    if (core_rst)
      det_done <= 1'b0;
    else
      det_done <= pop & (beats_left == 13'd1);
  end

endmodule
