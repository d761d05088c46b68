// Channel tile

module dsm_tile (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic [15:0] bcast_i,
  input  logic [15:0] bcast_q,
  input  logic        bcast_strobe,
  input  logic        bcast_commit,
  input  logic        tile_run,
  input  logic        tile_rst,
  input  logic        tile_ring_rst,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic [19:0] drive_data,
  output logic        overload,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // Enabled cycles from the commit sample's load to the first drive group that it reaches
  localparam int MUTE_STAGES = 11;

  logic        core_enable;
  logic        core_clk;
  logic        phase;
  logic        commit_enable;
  logic        odd_enable;
  logic        even_enable;
  logic        commit_clk;
  logic        odd_clk;
  logic        even_clk;
  logic [15:0] pending_i;
  logic [15:0] pending_q;
  logic [15:0] product_i;
  logic [15:0] product_q;
  logic [15:0] hb2_i;
  logic [15:0] hb2_q;
  logic [15:0] hb3_i_odd;
  logic [15:0] hb3_i_previous;
  logic [15:0] hb3_q_even;
  logic [15:0] hb3_q_odd;
  logic [15:0] hb3_q_previous;
  logic [15:0] hb4_lane0;
  logic [15:0] hb4_lane1;
  logic [15:0] hb4_lane2;
  logic [15:0] hb4_lane3;
  logic [15:0] lane0;
  logic [15:0] lane1;
  logic [15:0] lane2;
  logic [15:0] lane3;
  logic [19:0] codes;
  logic        code_overload;
  logic        pending_mute;
  logic        active_mute;
  logic [MUTE_STAGES-1:0] mute_stages;
  logic        show;

  // Gate the whole data path on the enable, open during reset
  assign core_enable = tile_run | tile_rst;

  dsm_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // Count enabled cycles modulo 2, phase 1 in the cycle after a strobe
  always_ff @(posedge core_clk) begin
    if (tile_rst) begin
      phase <= 1'b0;
    end else begin
      phase <= bcast_strobe;
    end
  end

  // Gate the registers that load once a sample
  assign commit_enable = (bcast_strobe & bcast_commit) | tile_rst;
  assign odd_enable = phase | tile_rst;
  assign even_enable = ~phase | tile_rst;

  dsm_clock_gate u_commit_gate (
    .clk         (core_clk),
    .enable      (commit_enable),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  dsm_clock_gate u_odd_gate (
    .clk         (core_clk),
    .enable      (odd_enable),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  dsm_clock_gate u_even_gate (
    .clk         (core_clk),
    .enable      (even_enable),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  // Ring node with the pending weight
  dsm_tile_ring u_ring (
    .ring_clk       (ring_clk),
    .tile_ring_rst  (tile_ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .weight_i       (pending_i),
    .weight_q       (pending_q),
    .mute           (pending_mute)
  );

  // Take the pending mute with the weights, on the same commit sample
  // This load crosses from ring_clk like the weights, under the same hold of
  // the pending registers from the arm until the acknowledge.
  always_ff @(posedge commit_clk) begin
    if (tile_rst) begin
      active_mute <= 1'b0;
    end else begin
      active_mute <= pending_mute;
    end
  end

  // Carry the mute beside the data, so that it switches on the first group of the commit sample
  always_ff @(posedge core_clk) begin
    if (tile_rst) begin
      mute_stages <= '0;
    end else begin
      mute_stages <= {mute_stages[MUTE_STAGES-2:0], active_mute};
    end
  end

  // Data path
  dsm_weight u_weight (
    .core_clk     (core_clk),
    .commit_clk   (commit_clk),
    .odd_clk      (odd_clk),
    .even_clk     (even_clk),
    .tile_rst     (tile_rst),
    .phase        (phase),
    .bcast_strobe (bcast_strobe),
    .bcast_i      (bcast_i),
    .bcast_q      (bcast_q),
    .pending_i    (pending_i),
    .pending_q    (pending_q),
    .product_i    (product_i),
    .product_q    (product_q)
  );

  dsm_hb2 u_hb2_i (
    .core_clk (core_clk),
    .odd_clk  (odd_clk),
    .even_clk (even_clk),
    .phase    (phase),
    .sample   (product_i),
    .result   (hb2_i)
  );

  dsm_hb2 u_hb2_q (
    .core_clk (core_clk),
    .odd_clk  (odd_clk),
    .even_clk (even_clk),
    .phase    (phase),
    .sample   (product_q),
    .result   (hb2_q)
  );

  dsm_hb3 u_hb3_i (
    .core_clk      (core_clk),
    .sample        (hb2_i),
    .result_even   (),
    .result_odd    (hb3_i_odd),
    .previous_even (hb3_i_previous)
  );

  dsm_hb3 u_hb3_q (
    .core_clk      (core_clk),
    .sample        (hb2_q),
    .result_even   (hb3_q_even),
    .result_odd    (hb3_q_odd),
    .previous_even (hb3_q_previous)
  );

  dsm_hb4 u_hb4 (
    .core_clk        (core_clk),
    .i_odd           (hb3_i_odd),
    .i_previous_even (hb3_i_previous),
    .q_even          (hb3_q_even),
    .q_odd           (hb3_q_odd),
    .q_previous_even (hb3_q_previous),
    .lane0_i         (hb4_lane0),
    .lane1_q         (hb4_lane1),
    .lane2_i         (hb4_lane2),
    .lane3_q         (hb4_lane3)
  );

  dsm_upconvert u_upconvert (
    .lane0_i (hb4_lane0),
    .lane1_q (hb4_lane1),
    .lane2_i (hb4_lane2),
    .lane3_q (hb4_lane3),
    .lane0   (lane0),
    .lane1   (lane1),
    .lane2   (lane2),
    .lane3   (lane3)
  );

  dsm_modulator u_modulator (
    .core_clk (core_clk),
    .tile_rst (tile_rst),
    .lane0    (lane0),
    .lane1    (lane1),
    .lane2    (lane2),
    .lane3    (lane3),
    .codes    (codes),
    .overload (code_overload)
  );

  // Drive register on the free-running clock
  // Frozen and reset cycles show code 0, because a held group would repeat
  // every cycle and put a line at the carrier on the element.
  assign show = tile_run & ~tile_rst & ~mute_stages[MUTE_STAGES-1];

  always_ff @(posedge clk) begin
    if (show) begin
      drive_data <= codes;
      overload <= code_overload;
    end else begin
      drive_data <= '0;
      overload <= 1'b0;
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
