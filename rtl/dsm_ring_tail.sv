// Ring tail node

module dsm_ring_tail #(
  parameter int CHANNELS = 16
) (
  input  logic                ring_clk,
  input  logic                reset,
  input  logic                busy_reset,
  input  logic                in_valid,
  input  logic [15:0]         in_data,
  output logic                out_valid,
  output logic [15:0]         out_data,
  output logic                arm_arrived,
  output logic                arm_pending,
  output logic                core_busy_seen,
  output logic                transmit_enable,
  output logic                arm_request,
  output logic                cancel_request,
  output logic                length_request,
  output logic [15:0]         length_word,
  output logic                clear_request,
  output logic                outcome_clear,
  input  logic                core_busy,
  input  logic                core_committed,
  input  logic                core_cancelled,
  input  logic                core_commit_toggle,
  input  logic                core_cancel_toggle,
  input  logic                core_length_ack,
  input  logic                core_in_reset,
  input  logic [CHANNELS-1:0] core_sticky_overload,
  input  logic                core_sticky_underrun
);

  localparam logic [2:0] OPCODE_WRITE = 3'd1;
  localparam logic [2:0] OPCODE_READ = 3'd2;
  localparam logic [2:0] OPCODE_WRITE_DONE = 3'd3;
  localparam logic [2:0] OPCODE_READ_DONE = 3'd4;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_FRAME_LENGTH = 8'h01;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_OVERLOAD = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS_CLEAR = 8'h05;
  localparam logic [15:0] ARM = 16'h0001;
  localparam logic [15:0] CANCEL = 16'h0002;
  localparam logic [15:0] DEFAULT_LENGTH = 16'h0FFF;
  localparam int CLEAR_HOLD = 6;

  logic [2:0]          opcode;
  logic [4:0]          hop;
  logic [7:0]          address;
  logic                header;
  logic                payload;
  logic                access;
  logic                here;
  logic                expect_payload_q;
  logic                write_here_q;
  logic                read_here_q;
  logic [7:0]          address_q;
  logic                write;
  logic                committed_seen;
  logic                cancelled_seen;
  logic                length_ack_seen;
  logic                core_reset_seen;
  logic                core_reset_live;
  logic                commit_toggle_seen;
  logic                cancel_toggle_seen;
  logic                commit_toggle_late_q;
  logic                cancel_toggle_late_q;
  logic                commit_toggle_q;
  logic                cancel_toggle_q;
  logic                outcome_clear_q;
  logic [CLEAR_HOLD-1:0] clear_window_q;
  logic                absorb;
  logic                commit_event;
  logic                cancel_event;
  logic                outcome_pending;
  logic [CHANNELS-1:0] sticky_overload_seen;
  logic                sticky_underrun_seen;
  logic                control_q;
  logic [15:0]         length_q;
  logic [15:0]         length_hold_q;
  logic                length_request_q;
  logic                length_busy;
  logic                length_refused_q;
  logic                length_resend_q;
  logic                resend;
  logic                acknowledged;
  logic                arm_idle;
  logic                arm_request_q;
  logic                cancel_request_q;
  logic                committed_q;
  logic                cancelled_q;
  logic                cancel_late_q;
  logic                arm_refused_q;
  logic [7:0]          commit_count_q;
  logic                commit_busy;
  logic                clear_pulse_q;
  logic                clear_mask_q;
  logic [CHANNELS-1:0] overload_view;
  logic                underrun_view;
  logic [15:0]         commit_status;
  logic [15:0]         status;
  logic [15:0]         read_data;
  logic [15:0]         out_next;
  logic                out_valid_q;
  logic [15:0]         out_data_q;

  // Split the header
  assign opcode = in_data[15:13];
  assign hop = in_data[12:8];
  assign address = in_data[7:0];

  // Tell headers from payloads by counting valid words
  assign header = in_valid && !expect_payload_q;
  assign payload = in_valid && expect_payload_q;
  assign access = opcode == OPCODE_WRITE || opcode == OPCODE_READ;
  assign here = access && hop == 5'd0;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      expect_payload_q <= 1'b0;
      write_here_q <= 1'b0;
      read_here_q <= 1'b0;
      address_q <= '0;
    end else begin
      if (in_valid) begin
        expect_payload_q <= !expect_payload_q;
      end
      if (header) begin
        write_here_q <= here && opcode == OPCODE_WRITE;
        read_here_q <= here && opcode == OPCODE_READ;
        address_q <= address;
      end
    end
  end

  assign write = payload && write_here_q;

  // Bring in the core's levels
  // Busy starts high, so the head stays closed after a ring reset until the
  // core is seen idle. Its reset is the ring reset synchronizer's output,
  // which leaves reset ahead of the ring nodes by the depth of the ring
  // reset tree, so the head sees the core's own busy level by the first edge
  // that accepts a word, and never idle while the core holds a commit.
  dsm_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk (ring_clk),
    .rst (busy_reset),
    .d   (core_busy),
    .q   (core_busy_seen)
  );

  dsm_sync #(
    .WIDTH (4)
  ) u_handshake_sync (
    .clk (ring_clk),
    .rst (reset),
    .d   ({core_committed, core_cancelled, core_length_ack, core_in_reset}),
    .q   ({committed_seen, cancelled_seen, length_ack_seen, core_reset_seen})
  );

  dsm_sync #(
    .WIDTH (CHANNELS + 1)
  ) u_sticky_sync (
    .clk (ring_clk),
    .rst (reset),
    .d   ({core_sticky_overload, core_sticky_underrun}),
    .q   ({sticky_overload_seen, sticky_underrun_seen})
  );

  // Bring in the outcome levels
  // These have no ring reset, so that an outcome that the core reaches
  // during or after a ring reset is still counted.
  dsm_sync #(
    .WIDTH (3)
  ) u_outcome_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   ({core_commit_toggle, core_cancel_toggle, core_in_reset}),
    .q   ({commit_toggle_seen, cancel_toggle_seen, core_reset_live})
  );

  // Hold each outcome one more cycle before taking it
  // A change of a level is taken one edge after the synchronizer shows it,
  // so that the clear window below has begun by then.
  always_ff @(posedge ring_clk) begin
    commit_toggle_late_q <= commit_toggle_seen;
    cancel_toggle_late_q <= cancel_toggle_seen;
  end

  // Ask the core to return the outcome levels to zero when both resets meet
  // The core keeps its outcome levels through a core reset of its own, so
  // that an outcome it reaches just before the reset is still counted. The
  // levels still need a known value after power-up, so the core returns them
  // to zero while it is in reset and this request is high. The tail raises
  // the request while the ring is in reset and it sees the core in reset, as
  // at power-up, and takes every change of the levels as no outcome while it
  // asks and for CLEAR_HOLD edges after. Those edges cover the request's two
  // clk flops into the core and the levels' three ring_clk stages back (four
  // edges, one more for a late synchronizer and one to spare). No outcome can
  // arise in that window: the core leaves reset with no arm, and no arm
  // reaches it before the ring is out of reset and an ARM packet has passed
  // every node. An outcome that the core reached in the same ring reset is
  // taken as no outcome too: both resets together start the commit state
  // afresh, as at power-up.
  always_ff @(posedge ring_clk) begin
    outcome_clear_q <= reset && core_reset_live;
    clear_window_q <= {clear_window_q[CLEAR_HOLD-2:0], outcome_clear_q};
  end

  assign absorb = outcome_clear_q || clear_window_q != '0;

  // Take each change of a level as one outcome
  // Outside a ring reset the level taken follows the synchronized one, and
  // each change is an outcome. A ring reset holds the level taken, so that an
  // outcome that the core reaches during it is counted after it.
  always_ff @(posedge ring_clk) begin
    if (!reset || absorb) begin
      commit_toggle_q <= commit_toggle_late_q;
      cancel_toggle_q <= cancel_toggle_late_q;
    end
  end

  assign commit_event = !reset && !absorb && commit_toggle_late_q != commit_toggle_q;
  assign cancel_event = !reset && !absorb && cancel_toggle_late_q != cancel_toggle_q;
  assign outcome_pending = commit_toggle_seen != commit_toggle_q || commit_toggle_late_q != commit_toggle_q
    || cancel_toggle_seen != cancel_toggle_q || cancel_toggle_late_q != cancel_toggle_q;

  // Write CONTROL
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      control_q <= 1'b0;
    end else if (write && address_q == ADDRESS_CONTROL) begin
      control_q <= in_data[0];
    end
  end

  // Write FRAME_LENGTH and pass it to the core
  // The held word has no reset, so that a ring reset cannot change it while
  // the core may be sampling it. After a core reset the current length is
  // sent again, because the core has returned to its default.
  assign length_busy = length_request_q || length_ack_seen;
  assign resend = length_resend_q && !length_busy && !core_reset_seen;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      length_q <= DEFAULT_LENGTH;
      length_request_q <= 1'b0;
      length_refused_q <= 1'b0;
      length_resend_q <= 1'b0;
    end else begin
      if (length_request_q && length_ack_seen) begin
        length_request_q <= 1'b0;
      end
      if (resend) begin
        length_request_q <= 1'b1;
        length_resend_q <= 1'b0;
      end
      if (core_reset_seen) begin
        length_resend_q <= 1'b1;
      end
      if (write && address_q == ADDRESS_FRAME_LENGTH && length_busy) begin
        length_refused_q <= 1'b1;
      end
      if (write && address_q == ADDRESS_FRAME_LENGTH && !length_busy) begin
        length_q <= in_data;
        length_request_q <= 1'b1;
      end
      if (write && address_q == ADDRESS_STATUS_CLEAR) begin
        length_refused_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write && address_q == ADDRESS_FRAME_LENGTH && !length_busy) begin
      length_hold_q <= in_data;
    end else if (!reset && resend) begin
      length_hold_q <= length_q;
    end
  end

  // Arm, cancel and complete a commit
  assign acknowledged = committed_seen || cancelled_seen;
  assign commit_busy = arm_request_q || core_busy_seen || acknowledged || outcome_pending;
  assign arm_idle = !commit_busy && !core_reset_seen;
  assign arm_arrived = write && address_q == ADDRESS_COMMIT && in_data == ARM;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      arm_request_q <= 1'b0;
      cancel_request_q <= 1'b0;
      committed_q <= 1'b0;
      cancelled_q <= 1'b0;
      cancel_late_q <= 1'b0;
      arm_refused_q <= 1'b0;
      commit_count_q <= '0;
    end else begin
      if (arm_arrived && arm_idle) begin
        arm_request_q <= 1'b1;
      end
      if (arm_arrived && !arm_idle) begin
        arm_refused_q <= 1'b1;
      end
      if (write && address_q == ADDRESS_COMMIT && in_data == CANCEL && arm_request_q) begin
        cancel_request_q <= 1'b1;
      end
      if (write && address_q == ADDRESS_COMMIT && in_data == CANCEL && !arm_request_q) begin
        cancel_late_q <= 1'b1;
      end
      if (write && address_q == ADDRESS_STATUS_CLEAR) begin
        cancel_late_q <= 1'b0;
        arm_refused_q <= 1'b0;
      end
      if (arm_request_q && acknowledged) begin
        arm_request_q <= 1'b0;
        cancel_request_q <= 1'b0;
        committed_q <= committed_seen;
        cancelled_q <= !committed_seen;
      end else if (arm_request_q && core_reset_seen) begin
        arm_request_q <= 1'b0;
        cancel_request_q <= 1'b0;
        committed_q <= 1'b0;
        cancelled_q <= 1'b1;
      end

      // Count commits by their outcome level, also an arm's that a ring reset interrupted
      if (commit_event) begin
        committed_q <= 1'b1;
        cancelled_q <= 1'b0;
        commit_count_q <= commit_count_q + 8'd1;
      end else if (cancel_event) begin
        committed_q <= 1'b0;
        cancelled_q <= 1'b1;
      end
    end
  end

  // Send a clear pulse to the core
  // The core's sticky bits read as zero for two cycles after the pulse, until
  // the cleared values have come back through the synchronizer.
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      clear_pulse_q <= 1'b0;
      clear_mask_q <= 1'b0;
    end else begin
      clear_pulse_q <= write && address_q == ADDRESS_STATUS_CLEAR;
      clear_mask_q <= clear_pulse_q;
    end
  end

  assign overload_view = (clear_pulse_q || clear_mask_q) ? '0 : sticky_overload_seen;
  assign underrun_view = sticky_underrun_seen && !clear_pulse_q && !clear_mask_q;

  // Read a register, zero for an unknown address
  assign commit_status = {commit_count_q, 3'd0, cancelled_q, arm_refused_q, cancel_late_q, committed_q, commit_busy};
  assign status = {12'd0, core_reset_seen, length_refused_q, length_busy, underrun_view};

  always_comb begin
    case (address_q)
      ADDRESS_CONTROL: read_data = {15'd0, control_q};
      ADDRESS_FRAME_LENGTH: read_data = length_q;
      ADDRESS_COMMIT: read_data = commit_status;
      ADDRESS_STATUS: read_data = status;
      ADDRESS_OVERLOAD: read_data = 16'(overload_view);
      default: read_data = '0;
    endcase
  end

  // Mark, forward or pass the word
  always_comb begin
    if (header && here && opcode == OPCODE_WRITE) begin
      out_next = {OPCODE_WRITE_DONE, hop, address};
    end else if (header && here) begin
      out_next = {OPCODE_READ_DONE, hop, address};
    end else if (header && access) begin
      out_next = {opcode, hop - 5'd1, address};
    end else if (payload && read_here_q) begin
      out_next = read_data;
    end else begin
      out_next = in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end else begin
      out_valid_q <= in_valid;
      out_data_q <= out_next;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  // The head closes on an arm that the tail holds, but not once the tail
  // sees the core in reset: that reset has ended the arm, and the tail drops
  // it at the next edge.
  assign arm_pending = arm_request_q && !core_reset_seen;
  assign transmit_enable = control_q;
  assign arm_request = arm_request_q;
  assign cancel_request = cancel_request_q;
  assign length_request = length_request_q;
  assign length_word = length_hold_q;
  assign clear_request = clear_pulse_q;
  assign outcome_clear = outcome_clear_q;

endmodule
