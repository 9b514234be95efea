module itd_detector (
  input  wire        clk,
  input  wire        core_rst,
  input  wire        scan_en,
  input  wire        advance,
  input  wire        pass_start,
  input  wire [7:0]  pass_windows,
  input  wire        fe_valid,
  input  wire [7:0]  fe_z,
  input  wire [4:0]  fe_prior,
  output wire        det_full,
  output wire        det_done,
  output wire        ext_valid,
  output wire [11:0] ext_data,
  input  wire        ext_ready
);

  // The detector takes one step per advance once a bit is offered, and runs on by itself
  // after the last bit of the pass until its last LLR has been written.
  wire clear = core_rst | pass_start;
  wire write_open;
  reg  input_done;
  wire step = advance & write_open & (fe_valid | input_done);

  // step datapath clock
  wire step_clk;

  itd_cgate u_cgate (
    .clk(clk),
    .enable(step),
    .reset(core_rst),
    .scan_en(scan_en),
    .gclk(step_clk)
  );

  // slot and position of the window buffers
  reg  [5:0] position;
  reg  [7:0] slot;
  reg        slot_even;

  wire [7:0] windows_before = slot - 8'd2;
  wire [7:0] windows_behind = slot - 8'd3;
  wire       forward_slot = (slot >= 8'd2) & (windows_before < pass_windows);
  wire       backward_slot = (slot >= 8'd3) & (windows_behind < pass_windows);
  wire       last_acquisition = (slot == pass_windows + 8'd1);

  always @(posedge clk) begin
    if (clear) begin
      position <= 6'd0;
      slot <= 8'd0;
      slot_even <= 1'b1;
    end else if (step) begin
      position <= position + 6'd1;
      if (position == 6'd63) begin
        slot <= slot + 8'd1;
        slot_even <= ~slot_even;
      end
    end
  end

  always @(posedge clk) begin
    if (clear)
      input_done <= 1'b0;
    else if (step & (position == 6'd63) & (slot == pass_windows - 8'd1))
      input_done <= 1'b1;
  end

  // The branch metric units take two steps, so the recursions see the buffer schedule
  // two steps late and the slot controls are delayed to match.
  reg [9:0] control_1;
  reg [9:0] control_2;

  always @(posedge clk) begin
    if (clear) begin
      control_1 <= 10'd0;
      control_2 <= 10'd0;
    end else if (step) begin
      control_1 <= {last_acquisition, backward_slot, forward_slot, slot[0], position};
      control_2 <= control_1;
    end
  end

  wire [5:0] acs_position = control_2[5:0];
  wire       acs_bank = control_2[6];
  wire       acs_forward = control_2[7];
  wire       acs_backward = control_2[8];
  wire       acs_last_window = control_2[9];
  wire       acs_slot_end = (acs_position == 6'd63);

  // window buffers and branch metrics
  wire [12:0] acq_tap;
  wire [12:0] fwd_tap;
  wire [12:0] bwd_tap;

  itd_gamma_buf u_gamma_buf (
    .clk(step_clk),
    .slot(slot[1:0]),
    .slot_even(slot_even),
    .in_z(fe_z),
    .in_prior(fe_prior),
    .acq_tap(acq_tap),
    .fwd_tap(fwd_tap),
    .bwd_tap(bwd_tap)
  );

  wire [59:0] acq_gamma;
  wire [59:0] fwd_gamma;
  wire [59:0] bwd_gamma;

  itd_bmu u_bmu_acq (
    .clk(step_clk),
    .z(acq_tap[7:0]),
    .prior(acq_tap[12:8]),
    .gamma(acq_gamma)
  );

  itd_bmu u_bmu_fwd (
    .clk(step_clk),
    .z(fwd_tap[7:0]),
    .prior(fwd_tap[12:8]),
    .gamma(fwd_gamma)
  );

  itd_bmu u_bmu_bwd (
    .clk(step_clk),
    .z(bwd_tap[7:0]),
    .prior(bwd_tap[12:8]),
    .gamma(bwd_gamma)
  );

  reg [4:0] bwd_prior_1;
  reg [4:0] bwd_prior_2;

  always @(posedge step_clk) begin
    bwd_prior_1 <= bwd_tap[12:8];
    bwd_prior_2 <= bwd_prior_1;
  end

  // recursions
  reg  [63:0] acq_metric;
  reg  [63:0] fwd_metric;
  reg  [63:0] bwd_metric;
  wire [63:0] acq_next;
  wire [63:0] fwd_next;
  wire [63:0] bwd_next;

  itd_acs #(.BACKWARD(1)) u_acs_acq (
    .metric(acq_metric),
    .gamma(acq_gamma),
    .metric_next(acq_next)
  );

  itd_acs #(.BACKWARD(0)) u_acs_fwd (
    .metric(fwd_metric),
    .gamma(fwd_gamma),
    .metric_next(fwd_next)
  );

  itd_acs #(.BACKWARD(1)) u_acs_bwd (
    .metric(bwd_metric),
    .gamma(bwd_gamma),
    .metric_next(bwd_next)
  );

  // Starts are applied on the last step of the slot before, so the only gate in each loop
  // is one mux level after the select. The backward recursion takes the acquisition result
  // as it leaves the acquisition unit.
  always @(posedge step_clk) begin
    acq_metric <= acs_slot_end ? 64'd0 : acq_next;
    fwd_metric <= acs_forward ? fwd_next : 64'd0;
    bwd_metric <= acs_slot_end ? (acs_last_window ? 64'd0 : acq_next) : bwd_next;
  end

  // forward metrics, bank = window parity, row = bit within the window
  wire        sm_write = step & acs_forward;
  wire        sm_read = step & acs_backward;
  wire [63:0] sm_rdata;
  reg         sm_read_pending;
  reg  [63:0] sm_held;

  itd_rf_metric u_sm_mem (
    .clk(clk),
    .wen(sm_write),
    .waddr({acs_bank, acs_position}),
    .wdata(fwd_metric),
    .ren(sm_read),
    .raddr({~acs_bank, ~acs_position}),
    .rdata(sm_rdata)
  );

  // Read data is captured in the cycle after the read whether or not the pipeline moves,
  // and the next step takes it from the macro directly or from the capture register.
  always @(posedge clk) begin
    if (core_rst)
      sm_read_pending <= 1'b0;
    else
      sm_read_pending <= sm_read;
  end

  always @(posedge clk) begin
    if (sm_read_pending)
      sm_held <= sm_rdata;
  end

  wire [63:0] alpha = sm_read_pending ? sm_rdata : sm_held;

  // LLR and extrinsic, five steps behind the backward recursion
  wire [5:0] extrinsic;
  reg  [4:0] llr_valid;

  itd_llr u_llr (
    .clk(step_clk),
    .beta(bwd_metric),
    .gamma(bwd_gamma),
    .prior(bwd_prior_2),
    .alpha(alpha),
    .extrinsic(extrinsic)
  );

  always @(posedge clk) begin
    if (clear)
      llr_valid <= 5'd0;
    else if (step)
      llr_valid <= {llr_valid[3:0], acs_backward};
  end

  itd_ext_out u_ext_out (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .pass_start(pass_start),
    .pass_windows(pass_windows),
    .step(step),
    .llr_valid(llr_valid[4]),
    .llr_value(extrinsic),
    .write_open(write_open),
    .det_full(det_full),
    .det_done(det_done),
    .ext_valid(ext_valid),
    .ext_data(ext_data),
    .ext_ready(ext_ready)
  );

endmodule
