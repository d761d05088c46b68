// Core status

module dsm_status #(
  parameter int CHANNELS = 16
) (
  input  logic                clk,
  input  logic                reset,
  input  logic [CHANNELS-1:0] overload,
  input  logic                underrun,
  input  logic                clear_request,
  output logic                status_overload,
  output logic [CHANNELS-1:0] sticky_overload,
  output logic                sticky_underrun
);

  logic [CHANNELS-1:0] column_overload_q;
  logic [CHANNELS-1:0] centre_overload_q;
  logic                status_overload_q;
  logic                clear_level;
  logic                clear_seen_q;
  logic                clear;
  logic [CHANNELS-1:0] sticky_overload_q;
  logic                sticky_underrun_q;

  // Bring the overload flags back through the channels
  // Both stages are flushed while reset holds the tiles' outputs low.
  always_ff @(posedge clk) begin
    column_overload_q <= overload;
    centre_overload_q <= column_overload_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_overload_q <= 1'b0;
    end else begin
      status_overload_q <= |centre_overload_q;
    end
  end

  // Catch the start of a clear pulse from the ring
  dsm_sync u_clear_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (clear_request),
    .q   (clear_level)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_seen_q <= 1'b0;
    end else begin
      clear_seen_q <= clear_level;
    end
  end

  assign clear = clear_level && !clear_seen_q;

  // Keep the sticky bits, new events winning over a clear
  always_ff @(posedge clk) begin
    if (reset) begin
      sticky_overload_q <= '0;
      sticky_underrun_q <= 1'b0;
    end else if (clear) begin
      sticky_overload_q <= centre_overload_q;
      sticky_underrun_q <= underrun;
    end else begin
      sticky_overload_q <= sticky_overload_q | centre_overload_q;
      sticky_underrun_q <= sticky_underrun_q | underrun;
    end
  end

  assign status_overload = status_overload_q;
  assign sticky_overload = sticky_overload_q;
  assign sticky_underrun = sticky_underrun_q;

endmodule
