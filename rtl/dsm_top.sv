// Riebeckite-DSM macro

module dsm_top #(
  parameter int CHANNELS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     stream_valid,
  output logic                     stream_ready,
  input  logic [31:0]              stream_data,
  input  logic                     frame_sync,
  output logic [20*CHANNELS-1:0]   drive_data,
  output logic                     status_run,
  output logic                     status_underrun,
  output logic                     status_overload,
  output logic                     status_commit,
  input  logic                     ring_in_valid,
  input  logic [15:0]              ring_in_data,
  output logic                     ring_out_valid,
  output logic [15:0]              ring_out_data,
  input  logic                     scan_en,
  input  logic [12:0]              scan_in,
  output logic [12:0]              scan_out
);

  localparam int COLUMNS = CHANNELS / 2;

  logic                        core_reset_root;
  logic                        ring_reset_root;
  logic                        core_reset;
  logic                        ready_reset;
  logic                        ring_reset;
  logic                        run;
  logic [1:0]                  slot;
  logic                        consume;
  logic [31:0]                 sample;
  logic                        hb1_load;
  logic [31:0]                 hb1_data;
  logic                        frame_start;
  logic                        tag;
  logic                        commit_reached;
  logic                        core_busy;
  logic                        core_committed;
  logic                        core_cancelled;
  logic                        core_commit_toggle;
  logic                        core_cancel_toggle;
  logic                        outcome_clear;
  logic                        length_ack;
  logic [CHANNELS-1:0]         sticky_overload;
  logic                        sticky_underrun;
  logic [COLUMNS-1:0][31:0]    column_data;
  logic [COLUMNS-1:0]          column_strobe;
  logic [COLUMNS-1:0]          column_commit;
  logic [CHANNELS-1:0]         tile_run;
  logic [CHANNELS-1:0]         tile_rst;
  logic [CHANNELS-1:0]         tile_ring_rst;
  logic [CHANNELS-1:0]         tile_overload;
  logic                        transmit_enable;
  logic                        arm_request;
  logic                        cancel_request;
  logic                        length_request;
  logic [15:0]                 length_word;
  logic                        clear_request;
  logic                        arm_arrived;
  logic                        arm_pending;
  logic                        core_busy_seen;
  logic [CHANNELS:0]           link_valid;
  logic [CHANNELS:0][15:0]     link_data;

  // Synchronize the resets
  dsm_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_out  (core_reset_root)
  );

  dsm_reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst_out  (ring_reset_root)
  );

  // Take in the stream and interpolate by 2
  dsm_ingress u_ingress (
    .clk             (clk),
    .reset           (core_reset),
    .ready_reset     (ready_reset),
    .reset_root      (core_reset_root),
    .scan_en         (scan_en),
    .transmit_enable (transmit_enable),
    .stream_valid    (stream_valid),
    .stream_ready    (stream_ready),
    .stream_data     (stream_data),
    .run             (run),
    .slot            (slot),
    .consume         (consume),
    .sample          (sample),
    .status_run      (status_run),
    .status_underrun (status_underrun)
  );

  dsm_hb1 u_hb1 (
    .clk      (clk),
    .reset    (core_reset),
    .scan_en  (scan_en),
    .run      (run),
    .slot     (slot),
    .sample   (sample),
    .out_load (hb1_load),
    .out_data (hb1_data)
  );

  // Count frames and commit weights
  dsm_timebase u_timebase (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .consume        (consume),
    .frame_sync     (frame_sync),
    .length_request (length_request),
    .length_word    (length_word),
    .length_ack     (length_ack),
    .frame_start    (frame_start)
  );

  dsm_commit u_commit (
    .clk            (clk),
    .reset          (core_reset),
    .arm_request    (arm_request),
    .cancel_request (cancel_request),
    .consume        (consume),
    .frame_start    (frame_start),
    .run            (run),
    .slot           (slot),
    .commit_reached (commit_reached),
    .outcome_clear  (outcome_clear),
    .tag            (tag),
    .busy           (core_busy),
    .committed      (core_committed),
    .cancelled      (core_cancelled),
    .commit_toggle  (core_commit_toggle),
    .cancel_toggle  (core_cancel_toggle)
  );

  // Broadcast to the tiles
  dsm_broadcast #(
    .CHANNELS (CHANNELS)
  ) u_broadcast (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset_root       (core_reset_root),
    .run              (run),
    .west_load        (hb1_load),
    .west_data_next   (hb1_data),
    .west_strobe_next (hb1_load),
    .west_commit_next (tag),
    .column_data      (column_data),
    .column_strobe    (column_strobe),
    .column_commit    (column_commit),
    .tile_run         (tile_run),
    .tile_rst         (tile_rst),
    .core_reset       (core_reset),
    .ready_reset      (ready_reset),
    .commit_reached   (commit_reached)
  );

  dsm_broadcast_ring #(
    .CHANNELS (CHANNELS)
  ) u_broadcast_ring (
    .ring_clk      (ring_clk),
    .reset_root    (ring_reset_root),
    .tile_ring_rst (tile_ring_rst),
    .ring_reset    (ring_reset)
  );

  // Collect status
  dsm_status #(
    .CHANNELS (CHANNELS)
  ) u_status (
    .clk             (clk),
    .reset           (core_reset),
    .overload        (tile_overload),
    .underrun        (status_underrun),
    .clear_request   (clear_request),
    .status_overload (status_overload),
    .sticky_overload (sticky_overload),
    .sticky_underrun (sticky_underrun)
  );

  assign status_commit = commit_reached;

  // Enter the ring at the head, node 0
  dsm_ring_head #(
    .CHANNELS (CHANNELS)
  ) u_ring_head (
    .ring_clk    (ring_clk),
    .reset       (ring_reset),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .out_valid   (link_valid[0]),
    .out_data    (link_data[0]),
    .arm_arrived (arm_arrived),
    .arm_pending (arm_pending),
    .core_busy   (core_busy_seen)
  );

  // Chain the tiles as nodes 1 to CHANNELS
  // The ring runs west to east along the north row and back along the south row.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_tile
    localparam int NODE = (c < COLUMNS) ? c + 1 : 3 * COLUMNS - c;
    localparam int COLUMN = c % COLUMNS;

    dsm_tile u_tile (
      .clk            (clk),
      .ring_clk       (ring_clk),
      .bcast_i        (column_data[COLUMN][31:16]),
      .bcast_q        (column_data[COLUMN][15:0]),
      .bcast_strobe   (column_strobe[COLUMN]),
      .bcast_commit   (column_commit[COLUMN]),
      .tile_run       (tile_run[c]),
      .tile_rst       (tile_rst[c]),
      .tile_ring_rst  (tile_ring_rst[c]),
      .ring_in_valid  (link_valid[NODE - 1]),
      .ring_in_data   (link_data[NODE - 1]),
      .ring_out_valid (link_valid[NODE]),
      .ring_out_data  (link_data[NODE]),
      .drive_data     (drive_data[20 * c +: 20]),
      .overload       (tile_overload[c]),
      .scan_en        (scan_en),
      .scan_in        (5'd0),
      .scan_out       ()
    );
  end

  // Leave the ring at the tail, node CHANNELS + 1
  dsm_ring_tail #(
    .CHANNELS (CHANNELS)
  ) u_ring_tail (
    .ring_clk             (ring_clk),
    .reset                (ring_reset),
    .busy_reset           (ring_reset_root),
    .in_valid             (link_valid[CHANNELS]),
    .in_data              (link_data[CHANNELS]),
    .out_valid            (ring_out_valid),
    .out_data             (ring_out_data),
    .arm_arrived          (arm_arrived),
    .arm_pending          (arm_pending),
    .core_busy_seen       (core_busy_seen),
    .transmit_enable      (transmit_enable),
    .arm_request          (arm_request),
    .cancel_request       (cancel_request),
    .length_request       (length_request),
    .length_word          (length_word),
    .clear_request        (clear_request),
    .outcome_clear        (outcome_clear),
    .core_busy            (core_busy),
    .core_committed       (core_committed),
    .core_cancelled       (core_cancelled),
    .core_commit_toggle   (core_commit_toggle),
    .core_cancel_toggle   (core_cancel_toggle),
    .core_length_ack      (length_ack),
    .core_in_reset        (core_reset),
    .core_sticky_overload (sticky_overload),
    .core_sticky_underrun (sticky_underrun)
  );

  // Tie off scan until the chains are stitched
  assign scan_out = '0;

endmodule
