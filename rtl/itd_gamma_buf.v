module itd_gamma_buf (
  input  wire        clk,
  input  wire [1:0]  slot,
  input  wire        slot_even,
  input  wire [7:0]  in_z,
  input  wire [4:0]  in_prior,
  output wire [12:0] acq_tap,
  output wire [12:0] fwd_tap,
  output wire [12:0] bwd_tap
);

  localparam WIDTH = 13;
  localparam BITS = 64 * WIDTH;

  // Each window rotates in place, one entry a step, so every reader takes a fixed end of
  // a buffer and no 64:1 read tree is built. A window is written upward, read downward by the
  // acquisition, upward by the forward and downward by the backward recursion, so the
  // direction of a buffer flips every slot. The two directions come from separate flops
  // (slot[0] and slot_even) rather than one select and its inverse, so that each entry maps
  // to a single AND-OR cell.
  wire [4*WIDTH-1:0] low_end;
  wire [4*WIDTH-1:0] high_end;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_window
      reg  [BITS-1:0]  entries;
      wire             upward = b[0] ? slot[0] : slot_even;
      wire             downward = b[0] ? slot_even : slot[0];
      wire             loading = (slot == b);
      wire [WIDTH-1:0] top = entries[BITS-1 -: WIDTH];
      wire [WIDTH-1:0] shift_in = loading ? {in_prior, in_z} : top;

      wire [BITS-1:0]  shifted_up = {entries[BITS-WIDTH-1:0], shift_in};
      wire [BITS-1:0]  shifted_down = {entries[WIDTH-1:0], entries[BITS-1:WIDTH]};

      always @(posedge clk)
        entries <= ({BITS{upward}} & shifted_up) | ({BITS{downward}} & shifted_down);

      assign low_end[b*WIDTH +: WIDTH] = entries[WIDTH-1:0];
      assign high_end[b*WIDTH +: WIDTH] = top;
    end
  endgenerate

  // reader buffers: acquisition slot - 1, forward slot - 2, backward slot - 3
  wire [1:0] acq_window = slot - 2'd1;
  wire [1:0] fwd_window = slot - 2'd2;
  wire [1:0] bwd_window = slot + 2'd1;

  assign acq_tap = low_end[acq_window*WIDTH +: WIDTH];
  assign fwd_tap = high_end[fwd_window*WIDTH +: WIDTH];
  assign bwd_tap = low_end[bwd_window*WIDTH +: WIDTH];

endmodule
