// Weight commit control

module dsm_commit (
  input  logic clk,
  input  logic reset,
  input  logic arm_request,
  input  logic cancel_request,
  input  logic consume,
  input  logic frame_start,
  input  logic run,
  input  logic [1:0] slot,
  input  logic commit_reached,
  input  logic outcome_clear,
  output logic tag,
  output logic busy,
  output logic committed,
  output logic cancelled,
  output logic commit_toggle,
  output logic cancel_toggle
);

  typedef enum logic [2:0] {
    IDLE,
    ARMED,
    TAGGED,
    COMMITTED,
    CANCELLED
  } state_t;

  logic   arm;
  logic   cancel;
  logic   clear;
  state_t state_q;
  state_t state_next;
  logic   tag_pending_q;
  logic   busy_q;
  logic   committed_q;
  logic   cancelled_q;
  logic   commit_toggle_q;
  logic   cancel_toggle_q;

  // Bring in the ring's requests
  // These synchronizers have no reset, so that they still follow the ring
  // while the core is in reset.
  dsm_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   ({arm_request, cancel_request}),
    .q   ({arm, cancel})
  );

  // Bring in the ring's request to clear the outcome levels
  dsm_sync u_clear_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (outcome_clear),
    .q   (clear)
  );

  // Step the commit
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (arm) begin
          state_next = ARMED;
        end
      end
      ARMED: begin
        if (cancel || !arm) begin
          state_next = CANCELLED;
        end else if (consume && frame_start) begin
          state_next = TAGGED;
        end
      end
      TAGGED: begin
        if (commit_reached) begin
          state_next = COMMITTED;
        end
      end
      default: begin
        if (!arm && !cancel) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // Leave reset as if an arm had been cancelled
  // The ring then completes an arm that the reset interrupted through the
  // usual acknowledge. Busy stays low so that the head does not close.
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= CANCELLED;
      busy_q <= 1'b0;
      committed_q <= 1'b0;
      cancelled_q <= 1'b1;
    end else begin
      state_q <= state_next;
      busy_q <= state_next == ARMED || (busy_q && state_next != IDLE);
      committed_q <= state_next == COMMITTED;
      cancelled_q <= state_next == CANCELLED;
    end
  end

  // Flip a level at each outcome
  // The ring reads the outcome from these levels, so that an outcome still
  // reaches it after a ring reset has dropped the arm request. A core reset
  // keeps them, so that an outcome reached just before it is still counted,
  // and a commit sample that reaches the tiles in the cycle in which the
  // reset takes effect still flips the commit level, as status_commit has
  // shown it. They return to zero only in a core reset that meets the ring's
  // clear request, which the ring raises while both resets are asserted, as
  // at power-up, and while it takes no change of the levels as an outcome.
  always_ff @(posedge clk) begin
    if (reset && clear) begin
      commit_toggle_q <= 1'b0;
      cancel_toggle_q <= 1'b0;
    end else begin
      if (state_q == TAGGED && commit_reached) begin
        commit_toggle_q <= !commit_toggle_q;
      end
      if (!reset && state_q == ARMED && state_next == CANCELLED) begin
        cancel_toggle_q <= !cancel_toggle_q;
      end
    end
  end

  // Tag the even broadcast sample of the frame's first input sample
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_pending_q <= 1'b0;
    end else if (state_q == ARMED && state_next == TAGGED) begin
      tag_pending_q <= 1'b1;
    end else if (run && slot == 2'd3) begin
      tag_pending_q <= 1'b0;
    end
  end

  assign tag = tag_pending_q && slot == 2'd3;
  assign busy = busy_q;
  assign committed = committed_q;
  assign cancelled = cancelled_q;
  assign commit_toggle = commit_toggle_q;
  assign cancel_toggle = cancel_toggle_q;

endmodule
