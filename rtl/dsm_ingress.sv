// Stream ingress

module dsm_ingress (
  input  logic        clk,
  input  logic        reset,
  input  logic        ready_reset,
  input  logic        reset_root,
  input  logic        scan_en,
  input  logic        transmit_enable,
  input  logic        stream_valid,
  output logic        stream_ready,
  input  logic [31:0] stream_data,
  output logic        run,
  output logic [1:0]  slot,
  output logic        consume,
  output logic [31:0] sample,
  output logic        status_run,
  output logic        status_underrun
);

  logic       enable;
  logic       take;
  logic       will_hold;
  logic       full_q;
  logic       sample_clk;
  logic [1:0] slot_q;
  logic [1:0] slot_next;
  logic       underrun_next;
  logic       run_next;
  logic       run_q;
  logic       status_run_q;
  logic       status_underrun_q;

  // Bring in the transmit enable
  dsm_sync u_enable_sync (
    .clk (clk),
    .rst (reset),
    .d   (transmit_enable),
    .q   (enable)
  );

  // Consume the held sample in every slot cycle
  // Ready also drops with the synchronizer's output, which rises as soon as
  // rst_n falls, so that no sample is taken while the reset is on its way
  // down the tree.
  assign consume = run_q && slot_q == 2'd0;
  assign stream_ready = (!full_q || consume) && !ready_reset && !reset_root;
  assign take = stream_valid && stream_ready;
  assign will_hold = take || (full_q && !consume);

  always_ff @(posedge clk) begin
    if (reset) begin
      full_q <= 1'b0;
    end else begin
      full_q <= will_hold;
    end
  end

  // Hold one sample
  dsm_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= stream_data;
  end

  // Count enabled cycles modulo 4
  assign slot_next = run_q ? slot_q + 2'd1 : slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_q <= 2'd0;
    end else begin
      slot_q <= slot_next;
    end
  end

  // Decide the next cycle's enable
  assign underrun_next = enable && slot_next == 2'd0 && !will_hold;
  assign run_next = enable && !underrun_next;

  // Keep a separate copy of run for the status port
  always_ff @(posedge clk) begin
    if (reset) begin
      run_q <= 1'b0;
      status_run_q <= 1'b0;
      status_underrun_q <= 1'b0;
    end else begin
      run_q <= run_next;
      status_run_q <= run_next;
      status_underrun_q <= underrun_next;
    end
  end

  assign run = run_q;
  assign slot = slot_q;
  assign status_run = status_run_q;
  assign status_underrun = status_underrun_q;

endmodule
