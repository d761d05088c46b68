// Four-state reset testbench

`timescale 1ns/1ps

module dsm_reset_tb;

  localparam real RING_PERIOD_NS = 10.0;
  localparam int IDLE_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;
  localparam int CHANNELS = 16;

  localparam int DRIVE_ZERO_EDGE = 5;

  // Long enough for the ring to clear every node before the core leaves reset
  localparam int LONG_CORE = 240;
  localparam int LONG_RING = 24;

  // Traffic around the reset pulse, in clk cycles
  localparam int BEFORE_PULSE_CYCLES = 300;
  localparam int AFTER_PULSE_CYCLES = 1200;
  localparam int POLL_LIMIT = 20;
  localparam int ANSWER_EDGES = 60;
  localparam int FRAME_LENGTH = 31;
  localparam real REOPEN_LIMIT_NS = 2000.0;

  // Ring edges from the ARM payload to the pulse
  // The tail takes the payload at the eighteenth edge, so the ring reset finds the ARM between the
  // tiles, and the core reset finds it pending in the core.
  localparam int ARM_TO_RING_PULSE = 6;
  localparam int ARM_TO_CORE_PULSE = 20;

  // Port indices in the order of the report
  localparam int PORTS = 9;
  localparam int STREAM_READY = 0;
  localparam int DRIVE_DATA = 1;
  localparam int STATUS_RUN = 2;
  localparam int STATUS_COMMIT = 5;
  localparam int RING_OUT_VALID = 6;
  localparam int RING_OUT_DATA = 7;
  localparam int SCAN_OUT = 8;

  // Windows of the checks: after power-up, and after the reset pulse
  localparam int WINDOWS = 2;

  // Stages of a traffic run: before the pulse, in its gap, after every window has reopened
  localparam int BEFORE = 0;
  localparam int AFTER = 2;

  // Ring words
  localparam logic [2:0] OPCODE_NOP = 3'd0;
  localparam logic [2:0] OPCODE_WRITE = 3'd1;
  localparam logic [2:0] OPCODE_READ = 3'd2;
  localparam logic [2:0] OPCODE_READ_DONE = 3'd4;
  localparam logic [2:0] OPCODE_DROPPED = 3'd5;
  localparam int TAIL = CHANNELS + 1;
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] FRAME_LENGTH_REGISTER = 8'h01;
  localparam logic [7:0] COMMIT = 8'h02;
  localparam logic [7:0] STATUS_CLEAR = 8'h05;
  localparam logic [15:0] ARM = 16'h0001;

  // Tile registers, with MUTE from release 1.1 on
  localparam logic [7:0] MUTE = 8'h02;

  // Inputs start unknown, as at power-up
  logic          clk;
  logic          ring_clk;
  logic          rst_n;
  logic          ring_rst_n;
  logic          stream_valid;
  logic [31:0]   stream_data;
  logic          frame_sync;
  logic          ring_in_valid;
  logic [15:0]   ring_in_data;
  logic          scan_en;
  logic [12:0]   scan_in;

  wire           stream_ready;
  wire  [319:0]  drive_data;
  wire           status_run;
  wire           status_underrun;
  wire           status_overload;
  wire           status_commit;
  wire           ring_out_valid;
  wire  [15:0]   ring_out_data;
  wire  [12:0]   scan_out;

  string         port_name [PORTS] = '{"stream_ready", "drive_data", "status_run", "status_underrun",
                                       "status_overload", "status_commit", "ring_out_valid",
                                       "ring_out_data", "scan_out"};
  int            port_width [PORTS] = '{1, 320, 1, 1, 1, 1, 1, 16, 13};
  int            port_window [PORTS];
  string         port_last_unknown [PORTS];
  int            gap_unknowns [PORTS];
  bit            window_open [WINDOWS][PORTS];
  realtime       window_from [WINDOWS][PORTS];
  realtime       window_to [WINDOWS][PORTS];
  int            window_samples [WINDOWS][PORTS];
  int            window_faults [WINDOWS][PORTS];
  string         window_first_fault [WINDOWS][PORTS];
  string         window_name [WINDOWS];

  // Values that the resets must hold, counted by window
  int            ready_low_checks [WINDOWS];
  int            ready_low_faults [WINDOWS];
  int            drive_zero_checks [WINDOWS];
  int            drive_zero_faults [WINDOWS];

  string         reset_mode;
  string         fault_mode;
  bit            traffic;
  bit            pulse_core;
  bit            mute_writes;
  int            r_core;
  int            r_ring;
  int            r_core_ready;
  int            r_ring_accept;
  bit            core_asserted;
  bit            ring_asserted;
  int            core_length;
  int            ring_length;
  int            pulse_length;
  bit            in_core_reset;
  bit            core_released;
  bit            ring_released;
  int            clk_edges;
  int            ring_edges;
  int            core_reset_edges;
  int            core_release_edges;
  int            ring_release_edges;
  int            samples;
  int            bad_samples;
  int            reports;
  realtime       ring_phase;
  real           clk_period_ns;

  // Traffic
  typedef struct {
    logic [15:0] header;
    logic [15:0] payload;
  } packet_t;

  packet_t       foreground [$];
  int            stage;
  bit            stream_on;
  bit            ring_paused;
  int            packets_sent;
  int            foreground_queued;
  int            foreground_sent;
  int            arm_edge;
  int            samples_taken [3];
  int            run_cycles [3];
  int            underrun_cycles [3];
  int            commit_pulses [3];
  int            drive_cycles [3];
  int            ring_words_out [3];
  int            dropped_writes [3];
  bit            out_payload_next;
  logic [15:0]   out_header;
  int            commit_answers;
  logic [15:0]   dropped_headers [$];
  logic [15:0]   commit_answer;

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

  // Run both clocks, ring_clk at a phase drawn from the seed unless one is given
  // The clk period comes from the design description, through a plusarg.
  initial begin
    if (!$value$plusargs("clk_period_ns=%f", clk_period_ns) || clk_period_ns <= 0.0) begin
      $fatal(1, "missing +clk_period_ns");
    end
    ring_phase = $urandom_range(9999, 1) / 1000.0;
    void'($value$plusargs("ring_phase_ns=%f", ring_phase));
    clk = 1'b0;
    ring_clk = 1'b0;
    fork
      forever #(clk_period_ns / 2.0) clk = !clk;
      begin
        #(ring_phase);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;
      end
    join
  end

  function automatic logic [319:0] port_value(input int port);
    case (port)
      0: return 320'(stream_ready);
      1: return drive_data;
      2: return 320'(status_run);
      3: return 320'(status_underrun);
      4: return 320'(status_overload);
      5: return 320'(status_commit);
      6: return 320'(ring_out_valid);
      7: return 320'(ring_out_data);
      default: return 320'(scan_out);
    endcase
  endfunction

  // Find the first unknown bit of a port, -1 if none
  function automatic int first_unknown_bit(input int port);
    logic [319:0] value;

    value = port_value(port);
    if (!$isunknown(value)) begin
      return -1;
    end
    for (int bit_index = 0; bit_index < port_width[port]; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        return bit_index;
      end
    end
    return -1;
  endfunction

  function automatic string describe(input int port, input int bit_index);
    logic [319:0] value;

    value = port_value(port);
    if (port_width[port] == 1) begin
      return $sformatf("%s = %b", port_name[port], value[0]);
    end
    return $sformatf("%s[%0d] = %b", port_name[port], bit_index, value[bit_index]);
  endfunction

  function automatic string pad(input string text, input int width);
    string padded;

    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  function automatic bit in_core_domain(input int port);
    return port <= STATUS_COMMIT || port == SCAN_OUT;
  endfunction

  function automatic bit in_ring_domain(input int port);
    return port >= RING_OUT_VALID;
  endfunction

  // Open the check of a port in its current window
  task automatic start_check(input int port);
    int window;

    window = port_window[port];
    if (!window_open[window][port]) begin
      window_open[window][port] = 1'b1;
      window_from[window][port] = $realtime;
    end
  endtask

  // Close the power-up windows and reopen each port after the pulse
  // A port of the other clock domain is checked without a gap.
  task automatic close_windows(input bit core_domain);
    for (int port = 0; port < PORTS; port++) begin
      window_to[0][port] = $realtime;
      port_window[port] = 1;
      if (core_domain ? !in_core_domain(port) : !in_ring_domain(port)) begin
        start_check(port);
      end
    end
  endtask

  function automatic bit all_open(input int window);
    for (int port = 0; port < PORTS; port++) begin
      if (!window_open[window][port]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic report(input string message, input bit force_print);
    if (reports < REPORT_LIMIT || force_print) begin
      $display("ERROR: %s", message);
    end else if (reports == REPORT_LIMIT) begin
      $display("ERROR: further faults are counted, and printed only for a window's first fault");
    end
    reports++;
  endtask

  // Check every open port at one sample point
  task automatic sample(input string clock_name, input int edge_count);
    string faults;
    string place;
    int    bit_index;
    int    window;
    bit    any_checked;
    bit    new_port;

    faults = "";
    place = $sformatf("%0.3f ns, %s %0d", $realtime, clock_name, edge_count);
    any_checked = 1'b0;
    new_port = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      bit_index = first_unknown_bit(port);
      window = port_window[port];
      if (bit_index >= 0) begin
        port_last_unknown[port] = place;
        if (window > 0 && !window_open[window][port]) begin
          gap_unknowns[port]++;
        end
      end
      if (!window_open[window][port]) begin
        continue;
      end
      any_checked = 1'b1;
      window_samples[window][port]++;
      if (bit_index >= 0) begin
        if (window_faults[window][port] == 0) begin
          window_first_fault[window][port] = place;
          new_port = 1'b1;
        end
        window_faults[window][port]++;
        faults = {faults, (faults == "") ? "" : ", ", describe(port, bit_index)};
      end
    end
    if (any_checked) begin
      samples++;
    end
    if (faults != "") begin
      bad_samples++;
      report($sformatf("unknown output at %s edge %0d (%0.3f ns): %s", clock_name, edge_count, $realtime,
                       faults), new_port);
    end
  endtask

  // Check the values that the core reset must hold
  task automatic check_core_reset_values();
    int window;

    window = port_window[STREAM_READY];
    if (!in_core_reset || !core_asserted) begin
      return;
    end
    ready_low_checks[window]++;
    if (stream_ready !== 1'b0) begin
      ready_low_faults[window]++;
      bad_samples++;
      report($sformatf("stream_ready = %b at clk edge %0d of the core reset", stream_ready,
                       core_reset_edges), 1'b0);
    end
    if (core_reset_edges < DRIVE_ZERO_EDGE) begin
      return;
    end
    drive_zero_checks[window]++;
    if (drive_data !== '0) begin
      drive_zero_faults[window]++;
      bad_samples++;
      report($sformatf("drive_data = %h at clk edge %0d of the core reset", drive_data,
                       core_reset_edges), 1'b0);
    end
  endtask

  // Sample a quarter period after each rising edge
  // The lockup latches at scan_out are open while their clock is low, so a sample near the falling
  // edge could race them.
  always @(posedge clk) begin
    clk_edges++;
    if (in_core_reset) begin
      core_reset_edges++;
    end
    if (core_released) begin
      core_release_edges++;
    end
    #(clk_period_ns / 4.0);
    // Open drive_data at the latest with the status ports, for a reset shorter than five edges
    if (core_reset_edges == DRIVE_ZERO_EDGE) begin
      start_check(DRIVE_DATA);
    end
    if (core_release_edges == r_core_ready) begin
      start_check(DRIVE_DATA);
      for (int port = STATUS_RUN; port <= STATUS_COMMIT; port++) begin
        start_check(port);
      end
    end
    if (core_release_edges >= r_core_ready && ring_release_edges >= r_ring_accept) begin
      start_check(SCAN_OUT);
    end
    check_core_reset_values();
    sample("clk", clk_edges);
    run_cycles[stage] += (status_run === 1'b1);
    underrun_cycles[stage] += (status_underrun === 1'b1);
    commit_pulses[stage] += (status_commit === 1'b1);
    drive_cycles[stage] += (drive_data !== '0);
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_released) begin
      ring_release_edges++;
    end
    #(RING_PERIOD_NS / 4.0);
    if (ring_release_edges == r_ring_accept) begin
      start_check(RING_OUT_VALID);
      start_check(RING_OUT_DATA);
    end
    if (ring_paused && ring_released && ring_release_edges >= r_ring_accept) begin
      ring_paused = 1'b0;
    end
    sample("ring_clk", ring_edges);
    watch_ring_out();
  end

  // Hold the core reset for core_length rising edges of clk
  // Without a core reset the same schedule still opens the checks.
  task automatic core_reset();
    in_core_reset = 1'b1;
    #(clk_period_ns / 20.0);
    start_check(STREAM_READY);
    if (core_asserted && stream_ready !== 1'b0) begin
      bad_samples++;
      ready_low_faults[port_window[STREAM_READY]]++;
      report($sformatf("stream_ready = %b just after rst_n fell", stream_ready), 1'b1);
    end
    repeat (core_length) @(posedge clk);
    @(negedge clk);
    in_core_reset = 1'b0;
    rst_n = 1'b1;
    core_released = 1'b1;
    $display("core reset: rst_n %s for %0d clk edges until %0.3f ns",
             core_asserted ? "low" : "held high", core_length, $realtime);
  endtask

  // Hold the ring reset for ring_length rising edges of ring_clk
  task automatic ring_reset();
    repeat (ring_length) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    out_payload_next = 1'b0;
    $display("ring reset: ring_rst_n %s for %0d ring_clk edges until %0.3f ns",
             ring_asserted ? "low" : "held high", ring_length, $realtime);
  endtask

  // Offer stream samples, with a gap now and then for underruns
  // A sample is held until it is taken, and the decision is made a quarter period before the edge.
  task automatic stream_source();
    bit taken;
    int gap;

    taken = 1'b1;
    gap = 0;
    forever begin
      @(negedge clk);
      if (taken) begin
        stream_data = $urandom;
        gap = ($urandom_range(15, 0) == 0) ? $urandom_range(8, 1) : 0;
      end else if (gap > 0) begin
        gap--;
      end
      stream_valid = stream_on && gap == 0;
      #(clk_period_ns / 4.0);
      taken = stream_valid === 1'b1 && stream_ready === 1'b1;
      samples_taken[stage] += taken;
    end
  endtask

  // Pulse frame_sync every 64 to 160 cycles, so that an arm is tagged soon
  task automatic frame_source();
    forever begin
      repeat ($urandom_range(160, 64)) @(negedge clk);
      frame_sync = stream_on;
      @(negedge clk);
      frame_sync = 1'b0;
    end
  endtask

  function automatic logic [15:0] ring_header(input logic [2:0] opcode, input int hop, input logic [7:0] address);
    return {opcode, 5'(hop), address};
  endfunction

  // Draw a packet of the background traffic
  // Reads of COMMIT_STATUS are left to the polls, so that every answer belongs to a poll.
  function automatic packet_t background_packet();
    packet_t packet;
    int node;
    int last_tile_register;

    last_tile_register = mute_writes ? int'(MUTE) : 1;
    node = $urandom_range(CHANNELS, 1);
    packet.payload = 16'($urandom);
    case ($urandom_range(9, 0))
      0, 1: packet.header = ring_header(OPCODE_WRITE, node, 8'($urandom_range(last_tile_register, 0)));
      2: packet.header = ring_header(OPCODE_READ, node, 8'($urandom_range(last_tile_register, 0)));
      3: packet.header = ring_header(OPCODE_READ, 0, 8'h00);
      4: packet.header = ring_header(OPCODE_READ, TAIL, 8'h03);
      5: packet.header = ring_header(OPCODE_READ, TAIL, 8'h04);
      6: packet.header = ring_header(OPCODE_READ, TAIL, 8'($urandom_range(1, 0)));
      7: packet.header = ring_header(OPCODE_WRITE, TAIL, STATUS_CLEAR);
      8: packet.header = ring_header(OPCODE_NOP, $urandom_range(31, 0), 8'($urandom));
      default: packet.header = ring_header(3'($urandom_range(7, 6)), $urandom_range(31, 0), 8'($urandom));
    endcase
    return packet;
  endfunction

  // Send queued packets first, then background packets, with idle cycles between them
  // Nothing is offered from a ring reset until R_RING_ACCEPT cycles after it ends.
  task automatic ring_source();
    packet_t packet;
    bit      from_queue;

    forever begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 16'($urandom);
      if (ring_paused) begin
        continue;
      end
      from_queue = foreground.size() > 0;
      if (from_queue) begin
        packet = foreground.pop_front();
      end else begin
        packet = background_packet();
      end
      ring_in_valid = 1'b1;
      ring_in_data = packet.header;
      @(negedge ring_clk);
      ring_in_data = packet.payload;
      if (packet.header == ring_header(OPCODE_WRITE, TAIL, COMMIT) && packet.payload === ARM) begin
        arm_edge = ring_edges;
      end
      packets_sent++;
      foreground_sent += from_queue;
      repeat ($urandom_range(2, 0)) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 16'($urandom);
      end
    end
  endtask

  // Follow the packets that leave the ring
  task automatic watch_ring_out();
    if (ring_out_valid !== 1'b1) begin
      return;
    end
    ring_words_out[stage]++;
    if (!out_payload_next) begin
      out_header = ring_out_data;
      if (ring_out_data[15:13] === OPCODE_DROPPED) begin
        dropped_writes[stage]++;
        dropped_headers.push_back(ring_out_data);
      end
    end else if (out_header === ring_header(OPCODE_READ_DONE, 0, COMMIT)) begin
      commit_answer = ring_out_data;
      commit_answers++;
    end
    out_payload_next = !out_payload_next;
  endtask

  task automatic send(input logic [15:0] header_word, input logic [15:0] payload);
    packet_t packet;

    packet.header = header_word;
    packet.payload = payload;
    foreground.push_back(packet);
    foreground_queued++;
  endtask

  task automatic wait_sent();
    wait (foreground_sent == foreground_queued);
  endtask

  // Read COMMIT_STATUS until busy is 0
  // A poll that stays busy is reported and the run goes on, because only unknown outputs are judged.
  task automatic poll_commit(input string label);
    int answers;
    int reads;
    bit answered;

    reads = 0;
    repeat (POLL_LIMIT) begin
      answers = commit_answers;
      send(ring_header(OPCODE_READ, TAIL, COMMIT), 16'h0000);
      reads++;
      answered = 1'b0;
      repeat (ANSWER_EDGES) begin
        @(posedge ring_clk);
        #(RING_PERIOD_NS / 2.0);
        if (commit_answers > answers) begin
          answered = 1'b1;
          break;
        end
      end
      if (answered && commit_answer[0] === 1'b0) begin
        $display("%s: COMMIT_STATUS = %h after %0d reads, %0.3f ns", label, commit_answer, reads, $realtime);
        return;
      end
    end
    $display("%s: COMMIT_STATUS = %h, still not idle after %0d reads, %0.3f ns", label, commit_answer, reads,
             $realtime);
  endtask

  // Write the tail's CONTROL, or an unknown enable for the negative test
  task automatic write_control();
    if (fault_mode == "x-control" && stage == AFTER) begin
      $display("fault: CONTROL written with an unknown transmit enable");
      send(ring_header(OPCODE_WRITE, TAIL, CONTROL), 16'h000x);
    end else begin
      send(ring_header(OPCODE_WRITE, TAIL, CONTROL), 16'h0001);
    end
  endtask

  // Pulse one reset in traffic
  task automatic pulse();
    logic asserted;

    asserted = (fault_mode == "x-reset") ? 1'bx : 1'b0;
    stage = 1;
    if (pulse_core) begin
      @(negedge clk);
      core_released = 1'b0;
      core_release_edges = 0;
      core_reset_edges = 0;
      core_length = pulse_length;
      close_windows(1'b1);
      rst_n = asserted;
      $display("pulse: rst_n %s at %0.3f ns, %0d ring_clk edges after the ARM payload", asserted === 1'bx ?
               "unknown" : "low", $realtime, ring_edges - arm_edge);
      core_reset();
    end else begin
      @(negedge ring_clk);
      ring_released = 1'b0;
      ring_release_edges = 0;
      ring_paused = 1'b1;
      ring_length = pulse_length;
      close_windows(1'b0);
      ring_rst_n = asserted;
      $display("pulse: ring_rst_n %s at %0.3f ns, %0d ring_clk edges after the ARM payload, %0d packets queued",
               asserted === 1'bx ? "unknown" : "low", $realtime, ring_edges - arm_edge, foreground.size());
      ring_reset();
    end
    // Wrap the guard in its own process, so that disable fork leaves the sources running
    fork
      begin
        fork
          wait (all_open(1));
          begin
            #(REOPEN_LIMIT_NS);
            $fatal(1, "a check did not reopen within %0.1f ns of the pulse", REOPEN_LIMIT_NS);
          end
        join_any
        disable fork;
      end
    join
    stage = AFTER;
    $display("pulse: every output is checked again from %0.3f ns", $realtime);
  endtask

  // Configure, stream, pulse one reset and stream again
  task automatic run_traffic();
    logic [15:0] header_word;

    stream_on = fault_mode != "no-stream";
    fork
      stream_source();
      frame_source();
      ring_source();
    join_none

    // Write every pending weight, again where the head has dropped the write
    for (int node = 1; node <= CHANNELS; node++) begin
      send(ring_header(OPCODE_WRITE, node, 8'h00), 16'($urandom));
      send(ring_header(OPCODE_WRITE, node, 8'h01), 16'($urandom));
      if (mute_writes) begin
        send(ring_header(OPCODE_WRITE, node, MUTE), 16'($urandom));
      end
    end
    for (int round = 0; round < 4; round++) begin
      wait_sent();
      repeat (TAIL + 2) @(posedge ring_clk);
      if (dropped_headers.size() == 0) begin
        break;
      end
      while (dropped_headers.size() > 0) begin
        header_word = dropped_headers.pop_front();
        $display("traffic: head dropped the %s write %h at %0.3f ns, sent again", mute_writes ? "tile" : "weight",
                 header_word, $realtime);
        send(ring_header(OPCODE_WRITE, int'(header_word[12:8]), header_word[7:0]), 16'($urandom));
      end
    end

    // Set the frame length and the enable, then commit
    send(ring_header(OPCODE_WRITE, TAIL, FRAME_LENGTH_REGISTER), 16'(FRAME_LENGTH));
    write_control();
    send(ring_header(OPCODE_WRITE, TAIL, COMMIT), ARM);
    wait_sent();
    $display("traffic: weights, frame length, enable and ARM sent by %0.3f ns", $realtime);
    poll_commit("first commit");
    repeat (BEFORE_PULSE_CYCLES) @(posedge clk);

    // Send an ARM that is still in flight when the reset comes
    send(ring_header(OPCODE_WRITE, TAIL, COMMIT), ARM);
    wait_sent();
    while (ring_edges - arm_edge < (pulse_core ? ARM_TO_CORE_PULSE : ARM_TO_RING_PULSE)) begin
      @(posedge ring_clk);
    end
    pulse();

    // Enable again after a ring reset, commit once more and keep streaming
    if (!pulse_core) begin
      send(ring_header(OPCODE_WRITE, TAIL, FRAME_LENGTH_REGISTER), 16'(FRAME_LENGTH));
    end
    write_control();
    send(ring_header(OPCODE_WRITE, TAIL, COMMIT), ARM);
    wait_sent();
    poll_commit("commit after the pulse");
    repeat (AFTER_PULSE_CYCLES) @(posedge clk);
  endtask

  // Print one line of the check table
  task automatic print_window(input int window, input int port);
    string span;

    if (!window_open[window][port]) begin
      span = "never opened";
    end else if (window == 0 && traffic) begin
      span = $sformatf("%0.3f to %0.3f ns", window_from[window][port], window_to[window][port]);
    end else begin
      span = $sformatf("%0.3f ns to the end", window_from[window][port]);
    end
    $display("%s %s %s %s %s %s", pad(window_name[window], 18), pad(port_name[port], 16), pad(span, 28),
             pad($sformatf("%0d", window_samples[window][port]), 8),
             pad($sformatf("%0d", window_faults[window][port]), 7),
             (window_faults[window][port] == 0) ? "-" : window_first_fault[window][port]);
  endtask

  // Drive the inputs, reset, run and judge
  // The reset lengths and latencies come from the interface specification, through plusargs.
  initial begin
    if (!$value$plusargs("reset=%s", reset_mode)) begin
      reset_mode = "both";
    end
    if (!$value$plusargs("fault=%s", fault_mode)) begin
      fault_mode = "none";
    end
    mute_writes = $test$plusargs("mute");
    if (!$value$plusargs("r_core=%d", r_core) || !$value$plusargs("r_ring=%d", r_ring)
        || !$value$plusargs("r_core_ready=%d", r_core_ready)
        || !$value$plusargs("r_ring_accept=%d", r_ring_accept)) begin
      $fatal(1, "missing +r_core, +r_ring, +r_core_ready or +r_ring_accept");
    end
    core_length = r_core;
    ring_length = r_ring;
    core_asserted = 1'b1;
    ring_asserted = 1'b1;
    case (reset_mode)
      "both": ;
      "long": begin
        core_length = LONG_CORE;
        ring_length = LONG_RING;
      end
      "core": ring_asserted = 1'b0;
      "none": begin
        core_asserted = 1'b0;
        ring_asserted = 1'b0;
      end
      "core-traffic": begin
        traffic = 1'b1;
        pulse_core = 1'b1;
      end
      "ring-traffic": traffic = 1'b1;
      default: begin
        $fatal(1, "unknown +reset=%s, expected both, long, core, none, core-traffic or ring-traffic",
               reset_mode);
      end
    endcase
    if (!(fault_mode inside {"none", "x-control", "x-reset", "no-stream"})) begin
      $fatal(1, "unknown +fault=%s, expected none, x-control, x-reset or no-stream", fault_mode);
    end
    void'($value$plusargs("core_edges=%d", core_length));
    void'($value$plusargs("ring_edges=%d", ring_length));
    pulse_length = pulse_core ? r_core : r_ring;
    void'($value$plusargs("pulse_edges=%d", pulse_length));
    window_name[0] = "after power-up";
    window_name[1] = pulse_core ? "after rst_n pulse" : "after ring pulse";
    wait (clk_period_ns > 0.0);
    $display("reset mode %s, clk period %0.3f ns, ring_clk phase %0.3f ns", reset_mode, clk_period_ns, ring_phase);
    $display("R_CORE %0d, R_RING %0d, R_CORE_READY %0d, R_RING_ACCEPT %0d", r_core, r_ring, r_core_ready,
             r_ring_accept);
    if (fault_mode != "none") begin
      $display("fault injected: %s", fault_mode);
    end
    if (mute_writes) begin
      $display("MUTE of every tile written with its weights, and read and written in the background traffic");
    end

    #(clk_period_ns / 5.0);
    stream_valid = 1'b0;
    stream_data = '0;
    frame_sync = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = !core_asserted;
    ring_rst_n = !ring_asserted;
    fork
      core_reset();
      ring_reset();
    join

    // Idle, or run traffic, until the later check has run long enough
    wait (all_open(0));
    $display("every output is checked from %0.3f ns", $realtime);
    if (traffic) begin
      run_traffic();
    end else begin
      repeat (IDLE_CYCLES) @(posedge clk);
    end
    #(clk_period_ns / 2.0);

    // Summarize by check
    $display("%s %s %s %s %s %s", pad("window", 18), pad("port", 16), pad("checked", 28), pad("samples", 8),
             pad("faults", 7), "first fault");
    for (int window = 0; window < (traffic ? WINDOWS : 1); window++) begin
      for (int port = 0; port < PORTS; port++) begin
        print_window(window, port);
      end
    end
    for (int window = 0; window < (traffic && pulse_core ? WINDOWS : 1); window++) begin
      $display("%s stream_ready low in reset: %0d samples, %0d faults; drive_data zero in reset: %0d samples, %0d faults",
               pad(window_name[window], 18), ready_low_checks[window], ready_low_faults[window],
               drive_zero_checks[window], drive_zero_faults[window]);
    end
    for (int port = 0; port < PORTS; port++) begin
      if (gap_unknowns[port] > 0) begin
        $display("note: %s unknown at %0d samples in the gap after the pulse, last at %s", port_name[port],
                 gap_unknowns[port], port_last_unknown[port]);
      end
    end
    if (traffic) begin
      $display("traffic before and after the pulse: samples taken %0d, %0d; run cycles %0d, %0d; underrun cycles %0d, %0d",
               samples_taken[BEFORE], samples_taken[AFTER], run_cycles[BEFORE], run_cycles[AFTER],
               underrun_cycles[BEFORE], underrun_cycles[AFTER]);
      $display("traffic before and after the pulse: cycles with a code other than 0 at drive_data %0d, %0d",
               drive_cycles[BEFORE], drive_cycles[AFTER]);
      $display("traffic before and after the pulse: commit pulses %0d, %0d; ring words out %0d, %0d; dropped writes %0d, %0d",
               commit_pulses[BEFORE], commit_pulses[AFTER], ring_words_out[BEFORE], ring_words_out[AFTER],
               dropped_writes[BEFORE], dropped_writes[AFTER]);
      $display("traffic: %0d ring packets sent", packets_sent);
    end
    $display("sample points checked: %0d, with a fault: %0d", samples, bad_samples);

    // Judge, and refuse a traffic run in which nothing moved
    if (samples == 0) begin
      $display("RESET SIM FAIL: no sample point was checked");
      $error("no sample point was checked");
    end else if (bad_samples > 0) begin
      $display("RESET SIM FAIL");
      $error("unknown or wrong outputs after reset");
    end else if (traffic && (samples_taken[BEFORE] == 0 || samples_taken[AFTER] == 0 || run_cycles[BEFORE] == 0
                             || run_cycles[AFTER] == 0 || ring_words_out[BEFORE] == 0
                             || ring_words_out[AFTER] == 0 || drive_cycles[BEFORE] == 0
                             || drive_cycles[AFTER] == 0)) begin
      $display("RESET SIM NO TRAFFIC: the stream or the ring did not move before and after the pulse");
      $fatal(1, "no traffic around the pulse");
    end else begin
      $display("RESET SIM PASS");
    end
    $finish;
  end

endmodule
