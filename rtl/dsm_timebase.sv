// Frame timebase

module dsm_timebase (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        consume,
  input  logic        frame_sync,
  input  logic        length_request,
  input  logic [15:0] length_word,
  output logic        length_ack,
  output logic        frame_start
);

  localparam logic [15:0] DEFAULT_LENGTH = 16'h0FFF;

  logic        sync_q;
  logic        sync_pending_q;
  logic        first_q;
  logic        index_clk;
  logic [15:0] index_q;
  logic [15:0] length_q;
  logic [15:0] length_next_q;
  logic        length_update_q;
  logic        request;
  logic        capture;
  logic        length_ack_q;

  // Register the pin, which is sampled in every cycle, frozen or not
  always_ff @(posedge clk) begin
    if (reset) begin
      sync_q <= 1'b0;
    end else begin
      sync_q <= frame_sync;
    end
  end

  // Hold a pulse until the next consumed sample
  always_ff @(posedge clk) begin
    if (reset) begin
      sync_pending_q <= 1'b0;
    end else if (consume) begin
      sync_pending_q <= 1'b0;
    end else if (sync_q) begin
      sync_pending_q <= 1'b1;
    end
  end

  // Start a frame after reset, after a pulse, or when the frame is full
  assign frame_start = first_q || sync_q || sync_pending_q || index_q == length_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_q <= 1'b1;
    end else if (consume) begin
      first_q <= 1'b0;
    end
  end

  // Count consumed samples within the frame
  dsm_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (consume || reset),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (reset || frame_start) begin
      index_q <= '0;
    end else begin
      index_q <= index_q + 16'd1;
    end
  end

  // Take a new length from the ring, four-phase
  // The word is sampled without a synchronizer because the ring holds it
  // from before the request rises until the acknowledge has been seen.
  dsm_sync u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (length_request),
    .q   (request)
  );

  assign capture = request && !length_ack_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      length_ack_q <= 1'b0;
    end else begin
      length_ack_q <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      length_next_q <= length_word;
    end
  end

  // Apply the new length at the next frame start
  always_ff @(posedge clk) begin
    if (reset) begin
      length_q <= DEFAULT_LENGTH;
      length_update_q <= 1'b0;
    end else begin
      if (consume && frame_start && length_update_q) begin
        length_q <= length_next_q;
        length_update_q <= 1'b0;
      end
      if (capture) begin
        length_update_q <= 1'b1;
      end
    end
  end

  assign length_ack = length_ack_q;

endmodule
