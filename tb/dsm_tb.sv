// Macro testbench

`timescale 1ns/1ps

`ifndef CASES_DIR
`define CASES_DIR "tests/cases/"
`endif

module dsm_tb;

  `include "dsm_tb_params.svh"

  localparam int TAIL = CHANNELS + 1;
  localparam int RING_DELAY = CHANNELS + 2;
  localparam int HISTORY = 256;
  localparam int RING_SLOTS = 64;
  localparam int RING_HISTORY = 8192;
  localparam int VECTOR_WORDS = 131072;
  localparam int PACKETS = 4096;
  localparam int ERROR_LIMIT = 8;
  localparam real RING_PERIOD_NS = 10.0;

  // Ring cycles allowed for a crossing to settle, on top of the ring latency
  localparam int MARGIN = 6;

  // Samples the stream may run ahead of an arm point until the arm has left
  localparam int HOLD = 8;

  // The vectors place every commit and length write for at most SPREAD = 64
  // samples consumed between the hold and the core (tb/gen_cases.py). That
  // bounds the clk period from below, because the ring's 23 cycles take a
  // fixed time.
  localparam real PERIOD_MIN_NS = 0.9;

  // opcodes
  localparam logic [2:0] OP_NOP = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam logic [2:0] OP_WRITE_DONE = 3'd3;
  localparam logic [2:0] OP_READ_DONE = 3'd4;
  localparam logic [2:0] OP_DROPPED = 3'd5;

  // tail registers
  localparam int REG_CONTROL = 0;
  localparam int REG_FRAME_LENGTH = 1;
  localparam int REG_COMMIT = 2;
  localparam int REG_STATUS = 3;
  localparam int REG_OVERLOAD = 4;
  localparam int REG_STATUS_CLEAR = 5;
  localparam int REG_MUTE = 2;
  localparam logic [15:0] COMMIT_ARM = 16'h0001;
  localparam logic [15:0] COMMIT_CANCEL = 16'h0002;

  // commit states
  localparam int IDLE = 0;
  localparam int ARMED = 1;
  localparam int TAGGED = 2;
  localparam int ENDING = 3;

  // outcomes of the last arm in COMMIT_STATUS, as a set of allowed ones
  localparam int OUTCOME_NONE = 1;
  localparam int OUTCOME_COMMITTED = 2;
  localparam int OUTCOME_CANCELLED = 4;

  // stream modes
  localparam int STREAM_FULL = 0;
  localparam int STREAM_RANDOM = 1;
  localparam int STREAM_STALLS = 2;

  // ring word expectations
  localparam int WORD_EXACT = 0;
  localparam int WORD_WEIGHT_HEADER = 1;
  localparam int WORD_READ_PAYLOAD = 2;
  localparam int WORD_WRITE_PAYLOAD = 3;
  localparam int ALLOW_DONE = 1;
  localparam int ALLOW_DROPPED = 2;

  typedef struct packed {
    int id;
    bit payload;
    int gap;
  } ring_word_t;

  // Ports

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic stream_valid = 1'b0;
  logic [31:0] stream_data = '0;
  logic frame_sync = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic scan_en = 1'b0;
  logic [12:0] scan_in = '0;
  wire stream_ready;
  wire [20*CHANNELS-1:0] drive_data;
  wire status_run;
  wire status_underrun;
  wire status_overload;
  wire status_commit;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [12:0] scan_out;

  dsm_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .stream_valid    (stream_valid),
    .stream_ready    (stream_ready),
    .stream_data     (stream_data),
    .frame_sync      (frame_sync),
    .drive_data      (drive_data),
    .status_run      (status_run),
    .status_underrun (status_underrun),
    .status_overload (status_overload),
    .status_commit   (status_commit),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run settings

  string test = "accept";
  int seed = 1;
  real period_ns = 0.0;
  real clock_high_ns = 0.0;
  real ring_phase_ns = 2.0;
  int errors = 0;
  bit finished = 1'b0;
  bit stop_requested = 1'b0;
  event core_tick;
  event ring_tick;

  // Reports

  function automatic string stamp();
    return $sformatf("[%9.1f ns]", $realtime);
  endfunction

  task automatic note(string message);
    $display("%s %s", stamp(), message);
  endtask

  task automatic fail(string message);
    errors++;
    $display("%s ERROR %s", stamp(), message);
    if (errors >= ERROR_LIMIT)
      stop_requested = 1'b1;
  endtask

  // Random numbers

  // Draw from own generators, so that a simulator that reseeds $urandom
  // still sees the same stimulus. The core and ring sides use separate ones.
  int unsigned core_random = 32'h1234_5678;
  int unsigned ring_random = 32'h8765_4321;
  int unsigned plan_random = 32'h0bad_f00d;

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int core_below(int limit);
    core_random = xorshift(core_random);
    return int'(core_random % limit);
  endfunction

  function automatic int ring_below(int limit);
    ring_random = xorshift(ring_random);
    return int'(ring_random % limit);
  endfunction

  function automatic int plan_below(int limit);
    plan_random = xorshift(plan_random);
    return int'(plan_random % limit);
  endfunction

  // Vectors

  // segment header
  localparam int HEADER_SAMPLES = 0;
  localparam int HEADER_FRAME_LENGTH = 1;
  localparam int HEADER_GROUPS = 3;
  localparam int HEADER_STARTS = 5;
  localparam int HEADER_SYNCS = 6;
  localparam int TABLE_SAMPLES = 8;
  localparam int TABLE_STREAMS = 9;
  localparam int TABLE_EXPECTED = 10;
  localparam int TABLE_COMMITS = 11;
  localparam int TABLE_STARTS = 12;
  localparam int TABLE_SYNCS = 13;
  localparam int TABLE_LENGTHS = 14;

  logic [31:0] vectors [0:VECTOR_WORDS-1];
  int segment_base = 0;
  int segment_index = 0;
  int next_segment = 0;
  int supply_after_reset = 0;

  // The head's rule after a ring reset, from the model: the first edge that
  // takes a tile write, by the ring_clk edge at which the core is seen idle
  localparam int HEAD_WORDS = 1024;
  localparam int HEAD_TABLE = 7;
  logic [31:0] head_rule [0:HEAD_WORDS-1];
  int head_idle_after_commit = 0;
  int head_idle_after_core_reset = 0;
  int head_arm_drop_edge = 0;
  int head_idle_after_arm_drop = 0;
  int head_edges = 0;

  function automatic int word_at(int index);
    return int'(vectors[index]);
  endfunction

  function automatic int segment_offset(int segment);
    return word_at(3 + segment);
  endfunction

  function automatic int field_of(int segment, int item);
    return word_at(segment_offset(segment) + item);
  endfunction

  function automatic int field(int item);
    return word_at(segment_base + item);
  endfunction

  function automatic int sample_count();
    return field(HEADER_SAMPLES);
  endfunction

  function automatic int group_count();
    return field(HEADER_GROUPS);
  endfunction

  function automatic logic [31:0] sample_word(int index);
    return vectors[field(TABLE_SAMPLES) + index];
  endfunction

  function automatic int stream_of(int channel);
    return word_at(field(TABLE_STREAMS) + channel);
  endfunction

  function automatic logic [31:0] expected_group(int stream, int group);
    return vectors[field(TABLE_EXPECTED) + stream * group_count() + group];
  endfunction

  // A commit record holds its sample, its arm point, its method, a weight a
  // channel and the mutes as one bit a channel.
  function automatic int commit_of(int segment, int commit, int item);
    return word_at(field_of(segment, TABLE_COMMITS) + commit * (4 + CHANNELS) + item);
  endfunction

  function automatic bit mute_of(int segment, int commit, int channel);
    int mutes = commit_of(segment, commit, 3 + CHANNELS);
    return mutes[channel];
  endfunction

  function automatic int length_field_of(int segment, int change, int item);
    return word_at(field_of(segment, TABLE_LENGTHS) + 2 * change + item);
  endfunction

  function automatic bit is_frame_start(int sample);
    for (int k = 0; k < field(HEADER_STARTS); k++)
      if (word_at(field(TABLE_STARTS) + k) == sample)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit is_planned_sync(int sample);
    for (int k = 0; k < field(HEADER_SYNCS); k++)
      if (word_at(field(TABLE_SYNCS) + k) == sample)
        return 1'b1;
    return 1'b0;
  endfunction

  // Ring node of a channel

  function automatic int node_of_channel(int channel);
    if (channel < CHANNELS / 2)
      return channel + 1;
    return (3 * CHANNELS) / 2 - channel;
  endfunction

  function automatic int channel_of_node(int node);
    if (node <= CHANNELS / 2)
      return node - 1;
    return (3 * CHANNELS) / 2 - node;
  endfunction

  // Clocks

  task automatic run_clocks();
    fork
      forever begin
        #(period_ns - clock_high_ns) clk = 1'b1;
        #(clock_high_ns) clk = 1'b0;
      end
      begin
        #(ring_phase_ns) ring_clk = 1'b1;
        forever begin
          #(RING_PERIOD_NS / 2) ring_clk = 1'b0;
          #(RING_PERIOD_NS / 2) ring_clk = 1'b1;
        end
      end
    join_none
  endtask

  // Core-side state

  longint core_cycle = 0;
  real core_edge_ns = 0.0;
  bit core_judged = 1'b0;
  int core_high = 0;
  bit core_out = 1'b0;
  bit full = 1'b0;
  int slot = 0;
  int consumed = 0;
  int offered = 0;
  int supply_limit = 0;
  int stream_mode = STREAM_FULL;
  int stream_density = 256;
  int stream_gap = 0;
  int stall_target = 1;
  int stream_skip = 0;
  int stall_request = 0;
  int stalls_aimed = 0;
  int drive_count = 0;
  int run_low_cycles = 0;
  bit run_history [0:HISTORY-1];
  bit run_known [0:HISTORY-1];
  bit overload_history [0:HISTORY-1];
  bit overload_known [0:HISTORY-1];
  int underrun_total = 0;
  int overload_total [0:CHANNELS-1];
  longint groups_checked = 0;
  longint frozen_checked = 0;
  longint samples_total = 0;
  bit sync_request = 1'b0;
  int sync_pulses = 0;
  bit reset_drive_watch = 1'b0;

  // coverage of stalls
  int stall_length = 0;
  int stalls_by_length [0:5];
  int consumes_since_stall = 0;
  int back_to_back_stalls = 0;
  int long_stalls = 0;
  bit freeze_slot_seen [0:3];
  bit run_before = 1'b0;

  // freezes on the mute's way from the commit sample to the drive pins
  localparam int MUTE_WINDOW = L_GROUP + 1 + D_DRIVE;
  int freeze_watch = 0;
  int freeze_target = 0;
  int freeze_count = 0;
  real freeze_tail_ns = 0.0;
  bit mute_freeze_seen [0:MUTE_WINDOW];

  // transmit enable windows
  bit transmit_value = 1'b0;
  int transmit_pending = 0;
  real transmit_start [0:15];
  real transmit_end [0:15];
  bit transmit_next [0:15];
  bit transmit_possibly_on = 1'b0;
  bit transmit_possibly_off = 1'b1;

  // Commit state

  int commit_state = IDLE;
  int commit_epoch = 0;
  int arm_epoch = 0;
  int arm_plan = -1;
  real arm_tail_ns = 0.0;
  real arm_certain_ns = 0.0;
  bit arm_accepted_flag = 1'b0;
  bit cancel_sent = 1'b0;
  real cancel_tail_ns = 0.0;
  real cancel_certain_ns = 0.0;
  int tag_sample = -1;
  longint tag_cycle = 0;
  longint pulse_cycle = 0;
  bit tag_watch = 1'b0;
  bit tag_held = 1'b0;
  bit calibrating = 1'b0;
  real calibration_tail_ns = 0.0;
  real control_latency_ns = -1.0;
  int control_latency_edges = -1;
  real release_ns = -1.0;
  // supply limit at the release, or -2 for one more sample
  int release_to = -2;
  real last_underrun_ns = -1.0;
  bit tagged_across_ring_reset = 1'b0;
  bit ending_commit = 1'b0;
  int expected_result = OUTCOME_NONE;
  int expected_count = 0;
  int cancel_late_expected = 0;
  int arm_refused_expected = 0;
  int commits_seen = 0;

  // Ring-side state

  longint ring_cycle = 0;
  bit ring_judged = 1'b0;
  int ring_high = 0;
  bit ring_is_payload = 1'b0;
  logic [15:0] header_word = '0;
  bit slot_valid [0:RING_SLOTS-1];
  logic [15:0] slot_word [0:RING_SLOTS-1];
  int slot_kind [0:RING_SLOTS-1];
  int slot_packet [0:RING_SLOTS-1];
  int slot_allowed [0:RING_SLOTS-1];
  bit slot_header [0:RING_SLOTS-1];
  bit idle_due [0:RING_SLOTS-1];
  logic [15:0] idle_word [0:RING_SLOTS-1];
  ring_word_t send_queue [$];
  bit driven_valid = 1'b0;
  int driven_packet = -1;
  bit driven_payload = 1'b0;
  logic [15:0] driven_word = '0;
  longint last_out_ring = -1;

  // tile writes after a ring reset
  bit head_exact = 1'b0;
  bit core_holding = 1'b0;
  longint core_idle_ring = -1;
  longint rise_ring = -1;
  real ring_edge_ns = 0.0;
  longint slot_offer_ring [0:RING_SLOTS-1];
  bit slot_exact [0:RING_SLOTS-1];
  int train_last_edge = -1;
  bit head_edge_seen [0:63];
  bit head_before_seen = 1'b0;
  bit head_first_seen = 1'b0;
  int head_first_latest = 0;

  // a weight write cut by a ring reset
  bit cut_active = 1'b0;
  int cut_first = -1;
  int cut_write = -1;
  longint cut_start_pop = -1;
  longint cut_payload_pop = -1;

  // packets
  int packets_sent = 0;
  logic [15:0] packet_header [0:PACKETS-1];
  logic [15:0] packet_payload [0:PACKETS-1];
  logic [15:0] packet_payload_out [0:PACKETS-1];
  bit packet_returned [0:PACKETS-1];
  bit packet_lost [0:PACKETS-1];
  bit packet_dropped [0:PACKETS-1];
  bit packet_payload_sent [0:PACKETS-1];
  bit packet_tracked [0:PACKETS-1];
  bit packet_train [0:PACKETS-1];
  int packet_state [0:PACKETS-1];
  int packet_epoch [0:PACKETS-1];
  longint packet_tail_ring [0:PACKETS-1];
  int packet_cancel_late [0:PACKETS-1];
  int packet_arm_refused [0:PACKETS-1];
  int packet_length_refused [0:PACKETS-1];
  int packet_length_writes [0:PACKETS-1];
  int packet_plan [0:PACKETS-1];
  int batch [$];
  int held_node = -1;
  bit core_reset_busy = 1'b0;
  real core_reset_from_ns = 0.0;
  real core_reset_until_ns = 0.0;
  real reference_ns = 0.0;

  // register models
  logic [15:0] control_value = '0;
  logic [15:0] frame_length_value = 16'h0FFF;
  bit frame_length_known = 1'b1;
  bit length_idle = 1'b0;
  int length_writes = 0;
  int length_refused_expected = 0;
  longint length_start_ring = -1;
  // tile registers by address: WEIGHT_I, WEIGHT_Q and MUTE
  logic [15:0] weight_value [0:TAIL][0:2];
  bit weight_known [0:TAIL][0:2];
  logic [15:0] weight_sent [0:TAIL][0:2];
  bit weight_sent_known [0:TAIL][0:2];

  // histories of the core-domain sticky bits, one entry a ring cycle
  int underrun_history [0:RING_HISTORY-1];
  int overload_ring_history [0:RING_HISTORY-1][0:CHANNELS-1];
  bit core_reset_history [0:RING_HISTORY-1];
  longint clear_ring [0:7];
  int clear_count = 0;

  // Start state

  task automatic clear_state();
    for (int k = 0; k < HISTORY; k++) begin
      run_history[k] = 1'b0;
      run_known[k] = 1'b0;
      overload_history[k] = 1'b0;
      overload_known[k] = 1'b0;
    end
    for (int c = 0; c < CHANNELS; c++)
      overload_total[c] = 0;
    for (int k = 0; k < 6; k++)
      stalls_by_length[k] = 0;
    for (int k = 0; k < 4; k++)
      freeze_slot_seen[k] = 1'b0;
    for (int k = 0; k <= MUTE_WINDOW; k++)
      mute_freeze_seen[k] = 1'b0;
    for (int k = 0; k < 16; k++) begin
      transmit_start[k] = 0.0;
      transmit_end[k] = 0.0;
      transmit_next[k] = 1'b0;
    end
    for (int k = 0; k < RING_SLOTS; k++) begin
      slot_valid[k] = 1'b0;
      slot_word[k] = '0;
      slot_kind[k] = WORD_EXACT;
      slot_packet[k] = -1;
      slot_allowed[k] = 0;
      slot_header[k] = 1'b0;
      idle_due[k] = 1'b0;
      idle_word[k] = '0;
      slot_offer_ring[k] = -1;
      slot_exact[k] = 1'b0;
    end
    for (int k = 0; k < 64; k++)
      head_edge_seen[k] = 1'b0;
    for (int k = 0; k < PACKETS; k++) begin
      packet_returned[k] = 1'b0;
      packet_lost[k] = 1'b0;
      packet_dropped[k] = 1'b0;
      packet_payload_sent[k] = 1'b0;
      packet_tracked[k] = 1'b0;
      packet_train[k] = 1'b0;
    end
    for (int node = 0; node <= TAIL; node++)
      for (int k = 0; k < 3; k++) begin
        weight_value[node][k] = '0;
        weight_known[node][k] = 1'b0;
        weight_sent[node][k] = '0;
        weight_sent_known[node][k] = 1'b0;
      end
    for (int k = 0; k < RING_HISTORY; k++) begin
      underrun_history[k] = 0;
      core_reset_history[k] = 1'b0;
      for (int c = 0; c < CHANNELS; c++)
        overload_ring_history[k][c] = 0;
    end
    for (int k = 0; k < 8; k++)
      clear_ring[k] = 0;
  endtask

  // Transmit enable

  task automatic add_transmit_change(bit value, real start_ns, real end_ns);
    if (transmit_pending == 16) begin
      fail("bench: too many transmit enable changes in flight");
      return;
    end
    transmit_start[transmit_pending] = start_ns;
    transmit_end[transmit_pending] = end_ns;
    transmit_next[transmit_pending] = value;
    transmit_pending++;
  endtask

  task automatic update_transmit();
    while (transmit_pending > 0 && $realtime >= transmit_end[0]) begin
      transmit_value = transmit_next[0];
      for (int k = 1; k < transmit_pending; k++) begin
        transmit_start[k-1] = transmit_start[k];
        transmit_end[k-1] = transmit_end[k];
        transmit_next[k-1] = transmit_next[k];
      end
      transmit_pending--;
    end
    transmit_possibly_on = transmit_value;
    transmit_possibly_off = !transmit_value;
    for (int k = 0; k < transmit_pending; k++)
      if ($realtime >= transmit_start[k]) begin
        if (transmit_next[k])
          transmit_possibly_on = 1'b1;
        else
          transmit_possibly_off = 1'b1;
      end
  endtask

  // The core's return to idle, seen from the ring

  // Number of the first ring edge after a time. An edge at the same time
  // still samples the old level.
  function automatic longint ring_index_after(real at_ns);
    return ring_cycle + longint'($floor((at_ns - ring_edge_ns) / RING_PERIOD_NS + 0.0001)) + 1;
  endfunction

  function automatic real ring_time_after(real at_ns);
    return ring_edge_ns + ($floor((at_ns - ring_edge_ns) / RING_PERIOD_NS + 0.0001) + 1.0) * RING_PERIOD_NS;
  endfunction

  task automatic core_idle_at(real at_ns, string cause);
    if (core_holding && ring_rst_n !== 1'b1)
      note($sformatf("core idle at %0.3f ns after %s, inside the ring reset", at_ns, cause));
    else if (core_holding)
      note($sformatf("core idle at %0.3f ns after %s, seen from ring edge %0d after the ring reset",
                     at_ns, cause, ring_index_after(at_ns) - rise_ring));
    core_holding = 1'b0;
    core_idle_ring = ring_index_after(at_ns);
  endtask

  // First edge after the ring reset that takes a tile write, by the model's table
  task automatic head_first_edge(output int first);
    longint idle_edge = core_idle_ring - rise_ring;
    first = -1;
    if (idle_edge < 0)
      idle_edge = 0;
    if (idle_edge >= head_edges)
      fail($sformatf("bench: core idle at ring edge %0d after the ring reset, past the head's table", idle_edge));
    else
      first = int'(head_rule[HEAD_TABLE + int'(idle_edge)]);
  endtask

  // Commit state changes

  task automatic enter_commit_state(int state);
    if ((state == IDLE) || (state == ENDING) || (commit_state == IDLE))
      commit_epoch++;
    commit_state = state;
  endtask

  task automatic arm_accepted(real tail_ns, int plan);
    // The tail refuses an arm while the core is in reset.
    if (rst_n !== 1'b1 || core_reset_busy) begin
      if (commit_state == IDLE && tail_ns > core_reset_from_ns + MARGIN * RING_PERIOD_NS
          && tail_ns + MARGIN * RING_PERIOD_NS < core_reset_until_ns) begin
        arm_refused_expected = 1;
        enter_commit_state(ENDING);
      end else begin
        fail("bench: ARM sent close to a core reset");
      end
      return;
    end
    case (commit_state)
      IDLE: begin
        enter_commit_state(ARMED);
        arm_epoch = commit_epoch;
        arm_plan = plan;
        arm_tail_ns = tail_ns;
        arm_certain_ns = tail_ns + MARGIN * RING_PERIOD_NS;
        cancel_sent = 1'b0;
        tagged_across_ring_reset = 1'b0;
        arm_accepted_flag = 1'b1;
      end
      ARMED, TAGGED: arm_refused_expected = 1;
      default: fail("bench: ARM sent while the tail may still be busy");
    endcase
  endtask

  task automatic cancel_accepted(real tail_ns);
    case (commit_state)
      IDLE: cancel_late_expected = 1;
      ARMED: begin
        cancel_sent = 1'b1;
        cancel_tail_ns = tail_ns;
        cancel_certain_ns = tail_ns + MARGIN * RING_PERIOD_NS;
        enter_commit_state(ENDING);
        expected_result = OUTCOME_CANCELLED;
        ending_commit = 1'b0;
      end
      TAGGED: ;
      default: cancel_late_expected = -1;
    endcase
  endtask

  task automatic frame_started(int sample);
    if (commit_state == ENDING && cancel_sent && $realtime < cancel_certain_ns)
      fail($sformatf("bench: frame start %0d while a cancel may be reaching the core", sample));
    if (commit_state != ARMED)
      return;
    if ($realtime >= arm_certain_ns) begin
      enter_commit_state(TAGGED);
      tag_sample = sample;
      tag_cycle = core_cycle;
      note($sformatf("commit sample %0d consumed", sample));
      if (arm_plan < 0)
        fail($sformatf("bench: unplanned commit at frame start %0d", sample));
      else if (sample != arm_plan)
        fail($sformatf("bench: commit lands on sample %0d, planned %0d", sample, arm_plan));
    end else if ($realtime >= arm_tail_ns) begin
      fail($sformatf("bench: frame start %0d while an arm may be reaching the core", sample));
    end
  endtask

  task automatic commit_pulse();
    if (commit_state != TAGGED) begin
      fail("status_commit pulses with no tagged commit");
      return;
    end
    if (consumed > tag_sample + 8)
      fail($sformatf("status_commit late: %0d samples consumed after commit sample %0d", consumed, tag_sample));
    commits_seen++;
    pulse_cycle = core_cycle;
    if (core_holding)
      core_idle_at(core_edge_ns + (head_idle_after_commit - 1) * period_ns, "status_commit");
    note($sformatf("status_commit for commit sample %0d, %0d cycles after it", tag_sample, core_cycle - tag_cycle));
    if (tagged_across_ring_reset)
      note("the commit tagged before the ring reset completes, and counts as the first since it");
    enter_commit_state(ENDING);
    expected_result = OUTCOME_COMMITTED;
    ending_commit = 1'b1;
    if (expected_count >= 0)
      expected_count = (expected_count + 1) % 256;
  endtask

  // Core reset and ring reset at the pins

  task automatic core_reset_asserted();
    core_judged = 1'b1;
    segment_index = next_segment;
    segment_base = segment_offset(next_segment);
    full = 1'b0;
    slot = 0;
    consumed = 0;
    offered = 0;
    supply_limit = supply_after_reset;
    drive_count = 0;
    core_high = 0;
    stall_length = 0;
    run_before = 1'b0;
    for (int k = 0; k < HISTORY; k++) begin
      run_known[k] = 1'b0;
      overload_known[k] = 1'b0;
    end
    length_idle = 1'b0;
    length_start_ring = -1;
    add_core_clear(ring_cycle);
    if (core_holding)
      core_idle_at(clk_edge_after($realtime) + (head_idle_after_core_reset - 1) * period_ns, "a core reset");
    case (commit_state)
      ARMED: begin
        enter_commit_state(ENDING);
        expected_result = OUTCOME_CANCELLED;
        ending_commit = 1'b0;
      end

      // A commit held across a ring reset has no arm at the tail, so its
      // cancel is not recorded.
      TAGGED: begin
        enter_commit_state(ENDING);
        if (tagged_across_ring_reset) begin
          expected_result = OUTCOME_NONE;
          expected_count = 0;
        end else begin
          expected_result = OUTCOME_COMMITTED | OUTCOME_CANCELLED;
          expected_count = -1;
        end
        ending_commit = 1'b1;
      end
      default: ;
    endcase
  endtask

  task automatic ring_reset_asserted();
    real window_ns;
    ring_judged = 1'b1;
    for (int k = 0; k < RING_SLOTS; k++) begin
      slot_valid[k] = 1'b0;
      idle_due[k] = 1'b0;
    end
    length_start_ring = -1;
    for (int k = 0; k < packets_sent; k++)
      if (!packet_returned[k])
        packet_lost[k] = 1'b1;
    if (!cut_active)
      send_queue.delete();
    ring_is_payload = 1'b0;

    // Reset the ring registers
    window_ns = (R_RING + 2) * RING_PERIOD_NS + 12 * period_ns;
    control_value = '0;
    add_transmit_change(1'b0, $realtime, $realtime + window_ns);
    frame_length_value = 16'h0FFF;
    frame_length_known = 1'b1;
    length_idle = 1'b0;
    length_refused_expected = 0;
    cancel_late_expected = 0;
    arm_refused_expected = 0;

    // Judge tile writes exactly until the next arm passes the head. A tagged
    // commit stays in the core until its sample reaches the tiles. Any other
    // arm ends once the tail's reset has dropped it.
    head_exact = 1'b1;
    core_holding = (commit_state == TAGGED);
    if (!core_holding)
      core_idle_at(clk_edge_after(ring_time_after($realtime) + (head_arm_drop_edge - 1) * RING_PERIOD_NS)
                   + (head_idle_after_arm_drop - 1) * period_ns, "the ring reset");

    // The core still ends an arm that it holds. An untagged arm is cancelled,
    // a tagged one commits later and counts as the first commit since the
    // reset. An outcome still crossing to the ring may be recorded on either
    // side of the reset.
    case (commit_state)
      IDLE: begin
        expected_result = OUTCOME_NONE;
        expected_count = 0;
      end
      ARMED: begin
        enter_commit_state(ENDING);
        if ($realtime >= arm_certain_ns)
          expected_result = OUTCOME_CANCELLED;
        else
          expected_result = OUTCOME_NONE | OUTCOME_CANCELLED;
        expected_count = 0;
        ending_commit = 1'b0;
      end
      TAGGED: begin
        tagged_across_ring_reset = 1'b1;
        expected_result = OUTCOME_NONE;
        expected_count = 0;
      end
      default: begin
        expected_result |= OUTCOME_NONE;
        expected_count = ending_commit ? -1 : 0;
      end
    endcase
  endtask

  always @(negedge rst_n)
    core_reset_asserted();

  always @(negedge ring_rst_n)
    ring_reset_asserted();

  // Core side, every clk edge

  function automatic string register_state();
    if (full)
      return "full";
    return "empty";
  endfunction

  // Code 0 wherever status_run was low D_DRIVE cycles earlier
  task automatic check_quiet_drive();
    int earlier = int'((core_cycle - D_DRIVE) % HISTORY);
    if (!run_known[earlier] || run_history[earlier])
      return;
    if (drive_data !== '0) begin
      if (rst_n === 1'b1)
        fail($sformatf("drive not code 0 %0d cycles after rst_n rose", core_high));
      else
        fail("drive not code 0 in a core reset, with status_run low");
    end
    frozen_checked++;
  endtask

  task automatic check_drive();
    int index;
    int group;
    bit run_then;
    bit overload_now;
    logic [20*CHANNELS-1:0] drive;
    logic [31:0] expected;
    int misses;

    drive = drive_data;
    index = int'(core_cycle % HISTORY);
    overload_known[index] = 1'b0;

    // Judge only code 0 in cycles whose run lies in the reset
    if (core_high <= D_DRIVE) begin
      check_quiet_drive();
      return;
    end
    if (!run_known[int'((core_cycle - D_DRIVE) % HISTORY)])
      return;

    run_then = run_history[int'((core_cycle - D_DRIVE) % HISTORY)];
    overload_now = 1'b0;
    misses = 0;

    // Compare each channel with its next group, or with code 0 when frozen
    if (run_then) begin
      group = drive_count - L_GROUP;
      drive_count++;
      if (group >= group_count()) begin
        fail($sformatf("bench: group %0d is past the vectors", group));
        return;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        expected = (group < 0) ? '0 : expected_group(stream_of(c), group);
        if (drive[20*c +: 20] !== expected[19:0]) begin
          misses++;
          if (misses <= 2)
            fail($sformatf("drive channel %0d group %0d: got %05h, expected %05h",
                           c, group, drive[20*c +: 20], expected[19:0]));
        end
        if (expected[20]) begin
          overload_now = 1'b1;
          overload_total[c]++;
        end
      end
      groups_checked++;
    end else begin
      if (drive !== '0)
        fail($sformatf("drive not code 0 in a frozen cycle (group count %0d)", drive_count));
      frozen_checked++;
    end
    overload_history[index] = overload_now;
    overload_known[index] = 1'b1;
  endtask

  task automatic check_overload(logic overload);
    int index;
    if (core_high <= D_DRIVE + D_OVERLOAD)
      return;
    index = int'((core_cycle - D_OVERLOAD) % HISTORY);
    if (!overload_known[index])
      return;
    if (overload !== overload_history[index])
      fail($sformatf("status_overload %b, expected %b", overload, overload_history[index]));
  endtask

  task automatic drive_stream(bit transfer);
    bit available;
    bit next_valid;
    logic [31:0] junk;

    // Release one sample at a planned edge
    if (release_ns > 0.0 && $realtime >= release_ns - period_ns / 2) begin
      supply_limit = (release_to == -2) ? offered + 1 : limit_of(release_to);
      release_ns = -1.0;
      release_to = -2;
    end

    available = (offered < sample_count()) && (offered < supply_limit);
    next_valid = 1'b0;
    if (transfer && stream_mode == STREAM_STALLS)
      stall_target = (stall_target >= 5) ? 1 : stall_target + 1;

    // Choose the offer of the next cycle
    case (stream_mode)
      STREAM_FULL: begin
        // Start a requested stall in the cycle that consumes a sample. The
        // offer then returns exactly three cycles plus the stall later.
        if (stall_request > 0 && slot == 0 && full) begin
          stream_skip = stall_request + 3;
          stall_request = 0;
        end
        next_valid = available && stream_skip == 0;
        if (stream_skip > 0)
          stream_skip--;
      end

      // Offer each sample only once its slot has stalled for the target
      // length, going through 1 to 4 cycles and a long stall.
      STREAM_STALLS:
        next_valid = available && slot == 0 && !full
                     && (stall_length + 1 >= ((stall_target == 5) ? 24 : stall_target));

      default: begin
        if (core_below(64) == 0)
          stream_density = 32 + core_below(225);
        if (stream_gap > 0) begin
          stream_gap--;
        end else if (!available) begin
          next_valid = 1'b0;
        end else if (stream_valid && !transfer) begin
          next_valid = (core_below(32) != 0);
        end else if (core_below(96) == 0) begin
          stream_gap = 8 + core_below(40);
        end else begin
          next_valid = (core_below(256) < stream_density);
        end
      end
    endcase

    junk = {16'(core_below(65536)), 16'(core_below(65536))};
    stream_valid <= next_valid;
    stream_data <= next_valid ? sample_word(offered) : junk;
  endtask

  task automatic drive_frame_sync();
    frame_sync <= 1'b0;
    if (!sync_request)
      return;

    // Pulse only where no sample is consumed in the same cycle, so that the
    // next consumed sample is known.
    if ((slot != 0) || !full) begin
      if (!is_planned_sync(consumed))
        fail($sformatf("bench: frame_sync before sample %0d is not in the plan", consumed));
      note($sformatf("frame_sync before sample %0d", consumed));
      frame_sync <= 1'b1;
      sync_request = 1'b0;
      sync_pulses++;
    end
  endtask

  task automatic track_stalls(logic run, logic underrun, bit consume);
    if (underrun === 1'b1) begin
      if (stall_length == 0 && consumes_since_stall == 1)
        back_to_back_stalls++;
      stall_length++;
    end else if (stall_length > 0) begin
      stalls_by_length[(stall_length > 5) ? 5 : stall_length]++;
      if (stall_length >= 16)
        long_stalls++;
      stall_length = 0;
      consumes_since_stall = 0;
    end
    if (consume)
      consumes_since_stall++;

    // Note freezes that the transmit enable starts
    if (run_before && (run === 1'b0) && ((slot != 0) || full)) begin
      freeze_slot_seen[slot] = 1'b1;
      if (calibrating && $realtime - period_ns > calibration_tail_ns - 1.0) begin
        control_latency_ns = $realtime - period_ns - calibration_tail_ns;
        control_latency_edges = edges_after(calibration_tail_ns, $realtime - period_ns);
        calibrating = 1'b0;
        note($sformatf("transmit enable takes %0.1f ns from the tail to the first frozen cycle", control_latency_ns));
      end
      if (tag_watch) begin
        tag_watch = 1'b0;
        tag_held = (commit_state == TAGGED) && (consumed == tag_sample + 1) && (slot != 0);
        note($sformatf("freeze in slot %0d, %0d cycles after commit sample %0d", slot, core_cycle - tag_cycle, tag_sample));
      end
    end
    run_before = (run === 1'b1);
  endtask

  // The transmit enable crosses into clk through a synchronizer, so its
  // latency is a fixed number of clk edges counted from the first edge after
  // the tail takes it. Counted in ns it drifts with the phase of the clocks.
  // Edges are whole picoseconds, and an edge at the same time as the tail's
  // still samples the old value.
  function automatic real clk_edge_after(real at_ns);
    return core_edge_ns + ($floor((at_ns - core_edge_ns) / period_ns + 0.0001) + 1.0) * period_ns;
  endfunction

  function automatic int edges_after(real tail_ns, real edge_ns);
    return int'((edge_ns - clk_edge_after(tail_ns)) / period_ns);
  endfunction

  // Count the enabled cycles from a commit sample to the first frozen cycle
  task automatic watch_mute_freeze(logic run, bit consume);
    case (freeze_watch)
      1: if (consume && commit_state == TAGGED && tag_sample == consumed - 1) begin
        freeze_watch = 2;
        freeze_count = 0;
      end
      2: if (run === 1'b1) begin
        freeze_count++;
      end else begin
        freeze_watch = 0;
        mute_freeze_seen[(freeze_count < MUTE_WINDOW) ? freeze_count : MUTE_WINDOW] = 1'b1;
        note($sformatf("freeze %0d enabled cycles after commit sample %0d, aimed at %0d",
                       freeze_count, tag_sample, freeze_target));
        if (edges_after(freeze_tail_ns, core_edge_ns - period_ns) != control_latency_edges)
          note($sformatf("transmit enable took %0d clk edges after the tail, %0d expected",
                         edges_after(freeze_tail_ns, core_edge_ns - period_ns), control_latency_edges));
      end
      default: ;
    endcase
  endtask

  task automatic core_edge();
    logic ready;
    logic run;
    logic underrun;
    logic commit;
    logic overload;
    bit transfer;
    bit consume;
    bit settled;
    int index;

    ready = stream_ready;
    run = status_run;
    underrun = status_underrun;
    commit = status_commit;
    overload = status_overload;
    core_cycle++;
    core_edge_ns = $realtime;
    update_transmit();
    index = int'(core_cycle % HISTORY);
    run_known[index] = 1'b0;

    if (rst_n !== 1'b1) begin
      core_high = 0;
      core_out = 1'b0;
      if (core_judged && ready !== 1'b0)
        fail("stream_ready is high while rst_n is low");

      // Judge the drive outputs through a core reset in a run. The data path
      // is flushed behind a low status_run, and none of it may reach drive_data.
      if (reset_drive_watch) begin
        run_history[index] = (run === 1'b1);
        run_known[index] = (run === 1'b0 || run === 1'b1);
        check_quiet_drive();
      end
      drive_stream(1'b0);
      frame_sync <= 1'b0;
      return;
    end
    core_high++;
    if (!core_judged) begin
      drive_stream(1'b0);
      return;
    end

    // Expect ready to rise exactly at edge E_CORE_READY after rst_n rose.
    // Every release in the bench lies mid-cycle, so the edge is known.
    consume = (run === 1'b1) && (slot == 0);
    if (core_high > E_CORE_READY)
      core_out = 1'b1;
    if (core_out && ready !== (!full || consume))
      fail($sformatf("stream_ready %b with the input register %s, %0d cycles after rst_n rose",
                     ready, register_state(), core_high));
    if (!core_out && ready !== 1'b0)
      fail($sformatf("stream_ready %b at edge %0d after rst_n rose, expected 0 until it rises at edge %0d",
                     ready, core_high, E_CORE_READY));

    // Check the run rule from the cycle that starts at edge E_CORE_RUN, where
    // a transmit enable that stayed on through the reset first acts
    settled = core_high > E_CORE_RUN;
    if (core_high <= E_CORE_RUN && (run !== 1'b0 || underrun !== 1'b0))
      fail($sformatf("status_run %b, status_underrun %b at edge %0d after rst_n rose, expected 0 until edge %0d",
                     run, underrun, core_high, E_CORE_RUN));
    if (run !== 1'b0 && run !== 1'b1)
      fail("status_run unknown");
    if (slot == 0 && !full && run !== 1'b0)
      fail("status_run high in a slot cycle with no sample");
    if (settled && !transmit_possibly_off && (slot != 0 || full) && run !== 1'b1)
      fail($sformatf("status_run low with transmission on (slot %0d)", slot));
    if (!transmit_possibly_on && run !== 1'b0)
      fail("status_run high with transmission off");
    if (core_out) begin
      if (underrun !== 1'b0 && underrun !== 1'b1)
        fail("status_underrun unknown");
      if (underrun === 1'b1 && !(slot == 0 && !full))
        fail($sformatf("status_underrun high in slot %0d with the register %s", slot, register_state()));
      if (underrun === 1'b1 && !transmit_possibly_on)
        fail("status_underrun high with transmission off");
      if (settled && !transmit_possibly_off && slot == 0 && !full && underrun !== 1'b1)
        fail("status_underrun low in an underrun");
    end
    if (underrun === 1'b1) begin
      underrun_total++;
      last_underrun_ns = core_edge_ns;
    end
    track_stalls(run, underrun, consume);

    // Follow transfers and consumption
    transfer = (stream_valid === 1'b1) && (ready === 1'b1);
    if (consume) begin
      if (is_frame_start(consumed))
        frame_started(consumed);
      consumed++;
      samples_total++;
    end
    watch_mute_freeze(run, consume);
    full = (full && !consume) || transfer;
    if (transfer)
      offered++;
    if (run === 1'b1) begin
      slot = (slot + 1) % 4;
      run_low_cycles = 0;
    end else begin
      run_low_cycles++;
    end

    // Check the outputs
    run_history[index] = (run === 1'b1);
    run_known[index] = 1'b1;
    check_drive();
    check_overload(overload);
    if (commit !== 1'b0) begin
      if (commit !== 1'b1)
        fail("status_commit unknown");
      else
        commit_pulse();
    end

    drive_stream(transfer);
    drive_frame_sync();
  endtask

  always @(posedge clk) begin
    if (!finished) begin
      core_edge();
      -> core_tick;
    end
  end

  // Ring side: histories for the sticky status bits

  task automatic add_core_clear(longint at_ring);
    for (int k = 7; k > 0; k--)
      clear_ring[k] = clear_ring[k-1];
    clear_ring[0] = at_ring;
    if (clear_count < 8)
      clear_count++;
  endtask

  function automatic longint last_clear_before(longint at_ring);
    longint latest = -1;
    for (int k = 0; k < clear_count; k++)
      if (clear_ring[k] <= at_ring && clear_ring[k] > latest)
        latest = clear_ring[k];
    return latest;
  endfunction

  function automatic bit in_history(longint at_ring);
    return (at_ring >= 0) && (at_ring <= ring_cycle) && (ring_cycle - at_ring < RING_HISTORY - 1);
  endfunction

  function automatic int events_at(int channel, longint at_ring);
    int index = int'(at_ring % RING_HISTORY);
    if (channel < 0)
      return underrun_history[index];
    return overload_ring_history[index][channel];
  endfunction

  // Expected sticky bit at a tail read: 1, 0, or -1 where a crossing is in flight
  function automatic int sticky_expected(int channel, longint read_ring);
    longint cleared = last_clear_before(read_ring);
    if (cleared < 0 || read_ring - cleared < MARGIN)
      return -1;
    if (!in_history(cleared - MARGIN) || !in_history(read_ring))
      return -1;
    if (events_at(channel, read_ring - MARGIN) > events_at(channel, cleared + MARGIN))
      return 1;
    if (events_at(channel, read_ring) == events_at(channel, cleared - MARGIN))
      return 0;
    return -1;
  endfunction

  function automatic int core_reset_expected(longint read_ring);
    int low = 0;
    if (!in_history(read_ring - MARGIN))
      return -1;
    for (longint at = read_ring - MARGIN; at <= read_ring; at++)
      if (core_reset_history[int'(at % RING_HISTORY)])
        low++;
    if (low == MARGIN + 1)
      return 1;
    if (low == 0)
      return 0;
    return -1;
  endfunction

  task automatic record_ring_history();
    int index = int'(ring_cycle % RING_HISTORY);
    underrun_history[index] = underrun_total;
    for (int c = 0; c < CHANNELS; c++)
      overload_ring_history[index][c] = overload_total[c];
    core_reset_history[index] = (rst_n !== 1'b1);
  endtask

  // Ring side: words in

  function automatic int head_expectation();
    case (commit_state)
      IDLE: return ALLOW_DONE;
      ARMED, TAGGED: return ALLOW_DROPPED;
      default: return ALLOW_DONE | ALLOW_DROPPED;
    endcase
  endfunction

  task automatic tail_write(int address, logic [15:0] value);
    real tail_ns;
    tail_ns = $realtime + TAIL * RING_PERIOD_NS;
    case (address)
      REG_CONTROL: begin
        control_value = value;
        add_transmit_change(value[0], tail_ns - 1.0, tail_ns + 2 * RING_PERIOD_NS + 12 * period_ns);
      end
      REG_FRAME_LENGTH: begin
        if (length_idle) begin
          frame_length_value = value;
          frame_length_known = 1'b1;
          length_start_ring = ring_cycle + TAIL;
        end else begin
          frame_length_known = 1'b0;
          length_refused_expected = -1;
        end
        length_idle = 1'b0;
        length_writes++;
      end
      REG_COMMIT: begin
        if (value == COMMIT_ARM) begin
          head_exact = 1'b0;
          arm_accepted(tail_ns, (driven_packet >= 0) ? packet_plan[driven_packet] : -1);
        end else if (value == COMMIT_CANCEL)
          cancel_accepted(tail_ns);
      end
      REG_STATUS_CLEAR: begin
        if (cancel_late_expected > 0)
          cancel_late_expected = 0;
        if (arm_refused_expected > 0)
          arm_refused_expected = 0;
        length_refused_expected = 0;
        add_core_clear(ring_cycle + TAIL);
      end
      default: ;
    endcase
  endtask

  task automatic accept_ring_word();
    int index;
    logic [2:0] opcode;
    int hop;
    int address;

    index = int'((ring_cycle + RING_DELAY) % RING_SLOTS);
    slot_valid[index] = 1'b1;
    slot_word[index] = driven_word;
    slot_kind[index] = WORD_EXACT;
    slot_packet[index] = driven_packet;
    slot_allowed[index] = 0;
    slot_header[index] = !ring_is_payload;

    if (!ring_is_payload) begin
      if (driven_payload)
        fail("bench: payload sent where the ring expects a header");
      header_word = driven_word;
      opcode = driven_word[15:13];
      hop = int'(driven_word[12:8]);
      address = int'(driven_word[7:0]);
      if (opcode == OP_WRITE || opcode == OP_READ) begin
        if (hop <= TAIL) begin
          slot_word[index] = {(opcode == OP_WRITE) ? OP_WRITE_DONE : OP_READ_DONE, 5'd0, driven_word[7:0]};
          if (opcode == OP_WRITE && hop >= 1 && hop <= CHANNELS && address <= REG_MUTE) begin
            slot_kind[index] = WORD_WEIGHT_HEADER;
            slot_allowed[index] = head_expectation();
            slot_offer_ring[index] = ring_cycle;
            slot_exact[index] = head_exact;
            if (driven_packet >= 0 && packet_train[driven_packet])
              train_last_edge = ring_high;
          end
        end else begin
          slot_word[index] = {opcode, 5'(hop - RING_DELAY), driven_word[7:0]};
        end
      end
      ring_is_payload = 1'b1;
      return;
    end

    if (!driven_payload)
      fail("bench: header sent where the ring expects a payload");
    if (driven_packet >= 0)
      packet_payload_sent[driven_packet] = 1'b1;
    opcode = header_word[15:13];
    hop = int'(header_word[12:8]);
    address = int'(header_word[7:0]);
    if (opcode == OP_WRITE && hop <= TAIL) begin
      slot_kind[index] = WORD_WRITE_PAYLOAD;
      if (hop == TAIL)
        tail_write(address, driven_word);
    end else if (opcode == OP_READ && hop <= TAIL) begin
      slot_kind[index] = WORD_READ_PAYLOAD;
      if (driven_packet >= 0) begin
        packet_state[driven_packet] = commit_state;
        packet_epoch[driven_packet] = commit_epoch;
        packet_tail_ring[driven_packet] = ring_cycle + TAIL;
        packet_cancel_late[driven_packet] = cancel_late_expected;
        packet_arm_refused[driven_packet] = arm_refused_expected;
        packet_length_refused[driven_packet] = length_refused_expected;
        packet_length_writes[driven_packet] = length_writes;
      end
    end
    ring_is_payload = 1'b0;
  endtask

  // Ring side: words out

  task automatic check_field(string what, int packet, logic [15:0] got, logic [15:0] expected, logic [15:0] mask);
    if (((got ^ expected) & mask) !== 16'h0000)
      fail($sformatf("%s (packet %0d): read %04h, expected %04h under mask %04h", what, packet, got, expected, mask));
  endtask

  function automatic int outcome_of(logic [15:0] status);
    case ({status[4], status[1]})
      2'b00: return OUTCOME_NONE;
      2'b01: return OUTCOME_COMMITTED;
      2'b10: return OUTCOME_CANCELLED;
      default: return 0;
    endcase
  endfunction

  function automatic string outcome_names(int outcomes);
    string names = "";
    if ((outcomes & OUTCOME_NONE) != 0)
      names = "none";
    if ((outcomes & OUTCOME_COMMITTED) != 0)
      names = {names, (names == "") ? "" : " or ", "committed"};
    if ((outcomes & OUTCOME_CANCELLED) != 0)
      names = {names, (names == "") ? "" : " or ", "cancelled"};
    return names;
  endfunction

  task automatic check_commit_status(int packet, logic [15:0] got);
    logic [15:0] expected = '0;
    logic [15:0] mask = '0;
    bit same = (packet_epoch[packet] == commit_epoch);
    bit after_arm = (packet_state[packet] != IDLE) && (packet_epoch[packet] >= arm_epoch);
    bit now_idle = (after_arm && got[0] === 1'b0 && commit_state == ENDING);

    // Check busy where no crossing is in flight
    if (same && (packet_state[packet] == ARMED || packet_state[packet] == TAGGED)) begin
      expected[0] = 1'b1;
      mask[0] = 1'b1;
    end
    if (same && packet_state[packet] == IDLE)
      mask[0] = 1'b1;

    if (got[0] === 1'b0 && got[1] === 1'b1 && got[4] === 1'b1)
      fail($sformatf("COMMIT_STATUS (packet %0d): read %04h, committed and cancelled both set", packet, got));

    // Check outcome and count once idle
    if ((same && packet_state[packet] == IDLE) || now_idle) begin
      if ((outcome_of(got) & expected_result) == 0)
        fail($sformatf("COMMIT_STATUS (packet %0d): read %04h, committed %b and cancelled %b, expected %s",
                       packet, got, got[1], got[4], outcome_names(expected_result)));
      if (expected_count >= 0) begin
        expected[15:8] = 8'(expected_count);
        mask[15:8] = 8'hFF;
      end
    end
    if (packet_cancel_late[packet] >= 0) begin
      expected[2] = packet_cancel_late[packet][0];
      mask[2] = 1'b1;
    end
    if (packet_arm_refused[packet] >= 0) begin
      expected[3] = packet_arm_refused[packet][0];
      mask[3] = 1'b1;
    end
    check_field("COMMIT_STATUS", packet, got, expected, mask);

    if (now_idle) begin
      note($sformatf("tail idle again, COMMIT_STATUS %04h", got));
      enter_commit_state(IDLE);
    end
  endtask

  task automatic check_status(int packet, logic [15:0] got);
    logic [15:0] expected = '0;
    logic [15:0] mask = '0;
    int value;

    value = sticky_expected(-1, packet_tail_ring[packet]);
    if (value >= 0) begin
      expected[0] = value[0];
      mask[0] = 1'b1;
    end
    if (packet_length_refused[packet] >= 0) begin
      expected[2] = packet_length_refused[packet][0];
      mask[2] = 1'b1;
    end
    value = core_reset_expected(packet_tail_ring[packet]);
    if (value >= 0) begin
      expected[3] = value[0];
      mask[3] = 1'b1;
    end

    // A taken length write keeps length_busy set for at least the round trip
    // through both synchronizers, so a read right behind it sees it busy.
    if (length_start_ring >= 0 && packet_tail_ring[packet] > length_start_ring
        && packet_tail_ring[packet] <= length_start_ring + 4) begin
      expected[1] = 1'b1;
      mask[1] = 1'b1;
    end
    check_field("STATUS", packet, got, expected, mask);

    // Mark the length transfer done once a later read shows it idle
    if (got[1] === 1'b0 && packet_length_writes[packet] == length_writes)
      length_idle = 1'b1;
  endtask

  task automatic check_overload_register(int packet, logic [15:0] got);
    logic [15:0] expected = '0;
    logic [15:0] mask = '0;
    int value;
    for (int c = 0; c < 16; c++) begin
      if (c >= CHANNELS) begin
        mask[c] = 1'b1;
      end else begin
        value = sticky_expected(c, packet_tail_ring[packet]);
        if (value >= 0) begin
          expected[c] = value[0];
          mask[c] = 1'b1;
        end
      end
    end
    check_field("OVERLOAD", packet, got, expected, mask);
  endtask

  task automatic check_read(int packet, logic [15:0] got);
    int hop = int'(packet_header[packet][12:8]);
    int address = int'(packet_header[packet][7:0]);
    logic [15:0] info;

    if (hop == 0) begin
      info = {8'd2, 8'(CHANNELS)};
      check_field("INFO", packet, got, (address == 0) ? info : 16'h0000, 16'hFFFF);
    end else if (hop <= CHANNELS) begin
      if (address > REG_MUTE)
        check_field("tile register", packet, got, 16'h0000, 16'hFFFF);
      else if (address == REG_MUTE)
        check_field($sformatf("MUTE of node %0d", hop), packet, got, weight_value[hop][address],
                    weight_known[hop][address] ? 16'hFFFF : 16'hFFFE);
      else if (weight_known[hop][address])
        check_field($sformatf("weight of node %0d", hop), packet, got, weight_value[hop][address], 16'hFFFF);
    end else begin
      case (address)
        REG_CONTROL: check_field("CONTROL", packet, got, control_value, 16'hFFFF);
        REG_FRAME_LENGTH: if (frame_length_known) check_field("FRAME_LENGTH", packet, got, frame_length_value, 16'hFFFF);
        REG_COMMIT: check_commit_status(packet, got);
        REG_STATUS: check_status(packet, got);
        REG_OVERLOAD: check_overload_register(packet, got);
        REG_STATUS_CLEAR: ;
        default: check_field("tail register", packet, got, 16'h0000, 16'hFFFF);
      endcase
    end
  endtask

  // Apply the model's rule to a write offered after a ring reset, once the
  // core's return to idle is known
  task automatic judge_exact(int index, int packet);
    longint offer_edge = slot_offer_ring[index] - rise_ring;
    int first;
    bit train = (packet >= 0) && packet_train[packet];
    if (train && offer_edge < 64)
      head_edge_seen[int'(offer_edge)] = 1'b1;
    if (core_holding) begin
      slot_allowed[index] = ALLOW_DROPPED;
      return;
    end
    head_first_edge(first);
    if (first < 0)
      return;
    slot_allowed[index] = (offer_edge >= first) ? ALLOW_DONE : ALLOW_DROPPED;
    if (train) begin
      if (offer_edge == first - 1)
        head_before_seen = 1'b1;
      if (offer_edge == first)
        head_first_seen = 1'b1;
      if (first > head_first_latest)
        head_first_latest = first;
    end
  endtask

  task automatic check_weight_header(int index, int packet, logic [15:0] got);
    logic [15:0] sent = packet_header[packet];
    logic [2:0] opcode = got[15:13];
    bit done = (got === {OP_WRITE_DONE, 5'd0, sent[7:0]});
    bit dropped = (got === {OP_DROPPED, sent[12:0]});
    string allowed;
    string offered = "";

    if (slot_exact[index]) begin
      judge_exact(index, packet);
      offered = $sformatf(" at ring edge %0d after the ring reset", slot_offer_ring[index] - rise_ring);
    end
    if (done && (slot_allowed[index] & ALLOW_DONE) != 0) begin
      packet_dropped[packet] = 1'b0;
    end else if (dropped && (slot_allowed[index] & ALLOW_DROPPED) != 0) begin
      packet_dropped[packet] = 1'b1;
    end else begin
      if (slot_allowed[index] == ALLOW_DONE)
        allowed = "WRITE_DONE";
      else if (slot_allowed[index] == ALLOW_DROPPED)
        allowed = "DROPPED";
      else
        allowed = "WRITE_DONE or DROPPED";
      fail($sformatf("weight write %04h (packet %0d) offered%s came back as %04h, expected %s",
                     sent, packet, offered, got, allowed));
      packet_dropped[packet] = dropped;
    end
  endtask

  task automatic check_ring_output();
    int index = int'(ring_cycle % RING_SLOTS);
    int packet;
    int hop;
    int address;
    logic valid = ring_out_valid;
    logic [15:0] word = ring_out_data;

    if (!slot_valid[index]) begin
      if (valid !== 1'b0)
        fail($sformatf("ring_out word %04h where none is due", word));
      else if (idle_due[index] && word !== idle_word[index])
        fail($sformatf("ring_out data %04h in an idle cycle, expected %04h from ring_in", word, idle_word[index]));
      idle_due[index] = 1'b0;
      return;
    end
    slot_valid[index] = 1'b0;
    packet = slot_packet[index];
    if (valid !== 1'b1) begin
      fail($sformatf("ring_out missing a word (packet %0d)", packet));
      if (packet >= 0)
        packet_lost[packet] = 1'b1;
      return;
    end

    case (slot_kind[index])
      WORD_WEIGHT_HEADER: begin
        check_weight_header(index, packet, word);
      end
      WORD_READ_PAYLOAD: begin
        check_read(packet, word);
        packet_payload_out[packet] = word;
        packet_returned[packet] = 1'b1;
      end
      WORD_WRITE_PAYLOAD: begin
        if (word !== slot_word[index])
          fail($sformatf("ring_out payload %04h, expected %04h (packet %0d)", word, slot_word[index], packet));
        hop = int'(packet_header[packet][12:8]);
        address = int'(packet_header[packet][7:0]);
        if (hop >= 1 && hop <= CHANNELS && address <= REG_MUTE && !packet_dropped[packet]) begin
          weight_value[hop][address] = register_value(address, packet_payload[packet]);
          weight_known[hop][address] = 1'b1;

          // A raw write that was taken is the pending value of the next commit
          if (!packet_tracked[packet]) begin
            weight_sent[hop][address] = weight_value[hop][address];
            weight_sent_known[hop][address] = 1'b1;
          end
        end
        packet_payload_out[packet] = word;
        packet_returned[packet] = 1'b1;
      end
      default: begin
        if (word !== slot_word[index])
          fail($sformatf("ring_out word %04h, expected %04h (packet %0d)", word, slot_word[index], packet));
        if (packet >= 0 && !slot_header[index]) begin
          packet_payload_out[packet] = word;
          packet_returned[packet] = 1'b1;
        end
      end
    endcase
  endtask

  // Ring side: driver

  task automatic drive_ring();
    ring_word_t entry;
    bit discard;
    driven_valid = 1'b0;
    driven_packet = -1;
    driven_payload = 1'b0;

    // Send the first word at edge E_RING_ACCEPT after the rise, where the ring
    // takes words exactly. A cut write keeps its words coming through the
    // start of a ring reset.
    if ((cut_active || (ring_rst_n === 1'b1 && ring_high + 1 >= E_RING_ACCEPT)) && send_queue.size() > 0) begin
      entry = send_queue[0];
      if (entry.gap > 0) begin
        send_queue[0].gap = entry.gap - 1;
      end else begin
        void'(send_queue.pop_front());
        driven_valid = 1'b1;
        driven_packet = entry.id;
        driven_payload = entry.payload;
        driven_word = entry.payload ? packet_payload[entry.id] : packet_header[entry.id];
        if (cut_active && entry.id == cut_first && !entry.payload)
          cut_start_pop = ring_cycle;
        if (cut_active && entry.id == cut_write && entry.payload)
          cut_payload_pop = ring_cycle;
      end
    end

    // Offer a word one edge before that, which the ring must discard
    discard = !driven_valid && ring_rst_n === 1'b1 && ring_high + 1 == E_RING_ACCEPT - 1;

    ring_in_valid <= driven_valid || discard;
    ring_in_data <= driven_valid ? driven_word : 16'(ring_below(65536));
  endtask

  task automatic ring_edge();
    ring_cycle++;
    ring_edge_ns = $realtime;
    record_ring_history();
    if (ring_out_valid === 1'b1)
      last_out_ring = ring_cycle;

    if (ring_rst_n !== 1'b1) begin
      ring_high = 0;
      if (driven_valid && driven_packet >= 0)
        packet_lost[driven_packet] = 1'b1;
      drive_ring();
      return;
    end
    ring_high++;
    if (ring_high == 1)
      rise_ring = ring_cycle - 1;

    // Judge ring_out once every node has left reset, R_RING_ACCEPT cycles
    // after the rise at the latest.
    if (ring_judged && ring_high >= R_RING_ACCEPT)
      check_ring_output();

    // Expect the data of an idle cycle to pass every node unchanged
    idle_due[int'((ring_cycle + RING_DELAY) % RING_SLOTS)] = ring_judged && !driven_valid && ring_high >= R_RING_ACCEPT;
    idle_word[int'((ring_cycle + RING_DELAY) % RING_SLOTS)] = ring_in_data;
    if (driven_valid) begin
      if (ring_high >= E_RING_ACCEPT)
        accept_ring_word();
      else if (driven_packet >= 0)
        packet_lost[driven_packet] = 1'b1;
    end
    drive_ring();
  endtask

  always @(posedge ring_clk) begin
    if (!finished) begin
      ring_edge();
      -> ring_tick;
    end
  end

  // Ring packets and weight writes

  task automatic send_packet(logic [2:0] opcode, int hop, int address, logic [15:0] payload,
                             int header_gap, int payload_gap, output int id);
    ring_word_t entry;
    id = -1;
    if (packets_sent == PACKETS) begin
      fail("bench: out of packet records");
      return;
    end
    id = packets_sent;
    packets_sent++;
    packet_header[id] = {opcode, 5'(hop), 8'(address)};
    packet_payload[id] = payload;
    packet_returned[id] = 1'b0;
    packet_lost[id] = 1'b0;
    packet_dropped[id] = 1'b0;
    packet_payload_sent[id] = 1'b0;
    packet_tracked[id] = 1'b0;
    packet_train[id] = 1'b0;
    packet_plan[id] = -1;
    entry.id = id;
    entry.payload = 1'b0;
    entry.gap = header_gap;
    send_queue.push_back(entry);
    entry.payload = 1'b1;
    entry.gap = payload_gap;
    send_queue.push_back(entry);
  endtask

  // MUTE holds bit 0 only and reads the other bits as 0
  function automatic logic [15:0] register_value(int address, logic [15:0] value);
    return (address == REG_MUTE) ? {15'h0000, value[0]} : value;
  endfunction

  task automatic write_weight(int node, int part, logic [15:0] value);
    int id;
    send_packet(OP_WRITE, node, part, value, 0, 0, id);
    packet_tracked[id] = 1'b1;
    weight_sent[node][part] = register_value(part, value);
    weight_sent_known[node][part] = 1'b1;
    batch.push_back(id);
  endtask

  // Write a mute with random upper bits, which the tile must ignore
  task automatic write_mute(int node, bit mute);
    write_weight(node, REG_MUTE, {15'(ring_below(32768)), mute});
  endtask

  function automatic bit weight_differs(int node, logic [31:0] weights);
    return !weight_sent_known[node][0] || weight_sent[node][0] !== weights[31:16]
           || !weight_sent_known[node][1] || weight_sent[node][1] !== weights[15:0];
  endfunction

  function automatic bit mute_differs(int node, bit mute);
    return !weight_sent_known[node][REG_MUTE] || weight_sent[node][REG_MUTE][0] !== mute;
  endfunction

  function automatic bit tile_differs(int segment, int commit, int node);
    int channel = channel_of_node(node);
    return weight_differs(node, 32'(commit_of(segment, commit, 3 + channel)))
           || mute_differs(node, mute_of(segment, commit, channel));
  endfunction

  // Queue writes of every tile whose pending weight or mute differs from a
  // commit's, keeping back the last tile that changes when asked.
  task automatic write_weights_of(int segment, int commit, bit hold_last);
    int last = -1;
    logic [31:0] weights;
    bit mute;
    held_node = -1;
    for (int node = 1; node <= CHANNELS; node++)
      if (tile_differs(segment, commit, node))
        last = node;
    for (int node = 1; node <= CHANNELS; node++) begin
      weights = 32'(commit_of(segment, commit, 3 + channel_of_node(node)));
      mute = mute_of(segment, commit, channel_of_node(node));
      if (hold_last && node == last) begin
        held_node = node;
      end else begin
        if (weight_differs(node, weights)) begin
          write_weight(node, 0, weights[31:16]);
          write_weight(node, 1, weights[15:0]);
        end
        if (mute_differs(node, mute))
          write_mute(node, mute);
      end
    end
  endtask

  // Resets at the pins

  task automatic core_reset(int cycles);
    core_reset_busy = 1'b1;
    @(posedge clk);
    #(period_ns * (0.2 + 0.6 * plan_below(100) / 100.0));
    rst_n = 1'b0;
    core_reset_from_ns = $realtime;
    core_reset_until_ns = $realtime + cycles * period_ns;
    note($sformatf("rst_n low for %0d cycles, next segment %0d", cycles, next_segment));
    repeat (cycles) @(posedge clk);
    #(period_ns * (0.2 + 0.6 * plan_below(100) / 100.0));
    rst_n = 1'b1;
    core_reset_busy = 1'b0;
  endtask

  task automatic ring_reset(int cycles);
    @(posedge ring_clk);
    #(RING_PERIOD_NS * (0.2 + 0.6 * plan_below(100) / 100.0));
    ring_rst_n = 1'b0;
    note($sformatf("ring_rst_n low for %0d cycles", cycles));
    repeat (cycles) @(posedge ring_clk);
    #(RING_PERIOD_NS * (0.2 + 0.6 * plan_below(100) / 100.0));
    ring_rst_n = 1'b1;
  endtask

  // Both resets at their minimum length, from whatever state the run starts in.
  task automatic power_up();
    #(period_ns * 0.2);
    rst_n = 1'b0;
    #(period_ns * 0.1);
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (R_CORE) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
      end
      begin
        repeat (R_RING) @(posedge ring_clk);
        #(RING_PERIOD_NS * 0.4);
        ring_rst_n = 1'b1;
      end
    join
    note($sformatf("both resets released after %0d and %0d cycles", R_CORE, R_RING));
    reset_drive_watch = 1'b1;
  endtask

  // Summary

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("%s SUMMARY test=%s seed=%0d samples=%0d groups=%0d frozen=%0d packets=%0d commits=%0d errors=%0d",
             stamp(), test, seed, samples_total, groups_checked, frozen_checked, packets_sent, commits_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  `include "dsm_tb_tests.svh"

  // Main

  // A run carries out the tests named in +test, separated by commas, each
  // from its own power-up.
  string tests [$];

  task automatic split_tests();
    int start = 0;
    for (int k = 0; k <= test.len(); k++)
      if (k == test.len() || test.getc(k) == ",") begin
        if (k > start)
          tests.push_back(test.substr(start, k - 1));
        start = k + 1;
      end
    if (tests.size() == 0)
      fail("no test named");
  endtask

  task automatic load_head_rule();
    for (int k = 0; k < HEAD_WORDS; k++)
      head_rule[k] = '0;
    $readmemh({`CASES_DIR, "head.hex"}, head_rule);
    if (head_rule[0] !== 32'h44534D48 || head_rule[6] > HEAD_WORDS - HEAD_TABLE) begin
      fail($sformatf("%shead.hex is not the head's rule", `CASES_DIR));
      return;
    end
    if (head_rule[1] != E_RING_ACCEPT || head_rule[HEAD_TABLE] != E_RING_ACCEPT)
      fail($sformatf("the model opens the ring at edge %0d and its table at %0d, the bench at %0d",
                     head_rule[1], head_rule[HEAD_TABLE], E_RING_ACCEPT));
    head_idle_after_commit = int'(head_rule[2]);
    head_idle_after_core_reset = int'(head_rule[3]);
    head_arm_drop_edge = int'(head_rule[4]);
    head_idle_after_arm_drop = int'(head_rule[5]);
    head_edges = int'(head_rule[6]);
  endtask

  // Stop judging the core until the next power-up, because the new vectors
  // do not describe the segment that is running.
  task automatic next_test(string name);
    core_judged = 1'b0;
    next_segment = 0;
    supply_after_reset = 0;
    stream_mode = STREAM_FULL;
    step_code.delete();
    step_first.delete();
    step_second.delete();
    step_third.delete();
    step_fourth.delete();
    step_fifth.delete();
    step_sixth.delete();
    phase_names.delete();
    load_case(name);
  endtask

  initial begin
    real limit_ns;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns < PERIOD_MIN_NS) begin
      fail($sformatf("bench: clk period %0.3f ns, expected +period_ns of %0.1f ns or more", period_ns, PERIOD_MIN_NS));
      period_ns = PERIOD_MIN_NS;
      finish_bench();
    end
    clock_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    ring_phase_ns = 1.0 + 0.0371 * (seed % 211);
    ring_edge_ns = ring_phase_ns - RING_PERIOD_NS;
    core_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    ring_random = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    plan_random = 32'h0BAD_F00D ^ (seed * 32'hC2B2_AE35);
    clear_state();
    split_tests();
    load_head_rule();
    $display("%s test %s, seed %0d, clk %0.3f ns, ring_clk phase %0.3f ns", stamp(), test, seed, period_ns, ring_phase_ns);

    // Start the watchdog, 100 us a test
    limit_ns = 100000.0 * ((tests.size() > 0) ? tests.size() : 1);
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run still going after %0.0f ns", limit_ns));
        finish_bench();
      end
    join_none

    run_clocks();
    foreach (tests[k]) begin
      if (finished)
        break;
      next_test(tests[k]);
      note($sformatf("start of test %s", tests[k]));
      build_test(tests[k]);
      execute();
      note($sformatf("end of test %s, %0d errors so far", tests[k], errors));
    end
    finish_bench();
  end

  // Stop early on too many errors
  initial begin
    wait (stop_requested);
    finish_bench();
  end

endmodule
