// Ring and core reset testbench

`timescale 1ns/1ps

module dsm_ring_reset_tb #(
  parameter int CHANNELS = 16
);

  localparam int TAIL = CHANNELS + 1;
  localparam int R_CORE = 56;
  localparam int R_RING = 12;
  localparam int R_RING_ACCEPT = 8;
  localparam int E_HEAD_OPEN = 3;

  localparam int OPCODE_WRITE = 1;
  localparam int OPCODE_READ = 2;
  localparam int OPCODE_WRITE_DONE = 3;
  localparam int OPCODE_READ_DONE = 4;
  localparam int OPCODE_DROPPED = 5;

  localparam int ADDRESS_CONTROL = 0;
  localparam int ADDRESS_FRAME_LENGTH = 1;
  localparam int ADDRESS_COMMIT = 2;
  localparam int ADDRESS_STATUS = 3;
  localparam int ADDRESS_STATUS_CLEAR = 5;
  localparam int ADDRESS_WEIGHT_I = 0;
  localparam int ADDRESS_WEIGHT_Q = 1;
  localparam int ADDRESS_MUTE = 2;
  localparam logic [15:0] ARM = 16'h0001;
  localparam logic [15:0] CANCEL = 16'h0002;

  localparam int STATE_ARMED = 1;
  localparam int STATE_TAGGED = 2;

  // Pin changes fall this far into a clk cycle, as a fraction of the period
  localparam real FALL_POINT = 0.4;
  localparam real RISE_POINT = 0.4;

  logic                   clk = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   stream_valid = 1'b0;
  logic                   stream_ready;
  logic [31:0]            stream_data = '0;
  logic                   frame_sync = 1'b0;
  logic [20*CHANNELS-1:0] drive_data;
  logic                   status_run;
  logic                   status_underrun;
  logic                   status_overload;
  logic                   status_commit;
  logic                   ring_in_valid = 1'b0;
  logic [15:0]            ring_in_data = '0;
  logic                   ring_out_valid;
  logic [15:0]            ring_out_data;
  logic [12:0]            scan_out;

  dsm_top #(
    .CHANNELS (CHANNELS)
  ) dut (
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
    .scan_en         (1'b0),
    .scan_in         (13'd0),
    .scan_out        (scan_out)
  );

  real   period_ns;
  real   ring_period_ns;
  real   ring_phase_ns;
  string run_name;

  // Case results
  int    cases_run = 0;
  int    cases_failed = 0;
  string failed_cases [$];
  string notes [$];
  bit    case_ok;
  bit    broken;
  string problems;

  // Stream and ring state
  int          stream_mode = 0;
  int          samples_left = 0;
  bit          sync_request = 1'b0;
  realtime     take_time = 0;
  longint      ring_edge = 0;
  realtime     ring_edge_time = 0;
  bit          head_payload = 1'b0;

  typedef struct packed {
    logic        valid;
    logic [15:0] data;
  } ring_word_t;

  ring_word_t  ring_queue [$];
  logic [15:0] returned [$];
  longint      header_edges [$];

  // Commit and reset events
  int      commit_rises = 0;
  int      commit_cycles = 0;
  realtime commit_rise_time = 0;
  int      reset_delay_cycles = -1;
  int      core_resets_done = 0;
  longint  idle_edge_base = 0;
  real     idle_event_margin = 0.0;
  int      state_hit = 0;

  // Start the clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("FAIL cannot run: no +period_ns");
      $fatal(1, "no clk period");
    end
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns) || ring_period_ns <= 0.0) begin
      $display("FAIL cannot run: no +ring_period_ns");
      $fatal(1, "no ring_clk period");
    end
    if (!$value$plusargs("ring_phase_ns=%f", ring_phase_ns)) begin
      ring_phase_ns = 0.53;
    end
    run_name = $sformatf("C%0d phase %.2f", CHANNELS, ring_phase_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever begin
          ring_clk = ~ring_clk;
          #(ring_period_ns / 2.0);
        end
      end
    join_none
  end

  // Drive the stream and frame_sync between clk edges
  always @(negedge clk) begin
    stream_valid <= stream_mode == 1 || (stream_mode == 2 && samples_left > 0);
    frame_sync <= sync_request;
    sync_request = 1'b0;
  end

  always @(posedge clk) begin
    if (stream_valid && stream_ready) begin
      take_time = $realtime;
      if (samples_left > 0) begin
        samples_left--;
      end
      stream_data <= $urandom;
    end
    if (status_commit) begin
      commit_cycles++;
    end
  end

  // Drive the ring and note the edge at which the head takes each header
  always @(posedge ring_clk) begin
    ring_edge++;
    ring_edge_time = $realtime;
    if (ring_in_valid) begin
      if (!head_payload) begin
        header_edges.push_back(ring_edge);
      end
      head_payload = !head_payload;
    end
    if (ring_out_valid) begin
      returned.push_back(ring_out_data);
    end
    if (ring_queue.size() > 0) begin
      ring_word_t word;
      word = ring_queue.pop_front();
      ring_in_valid <= word.valid;
      ring_in_data <= word.data;
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  // Pulse the core reset a set number of cycles after status_commit rises
  always @(posedge status_commit) begin
    commit_rises++;
    commit_rise_time = $realtime;
    if (reset_delay_cycles >= 0) begin
      automatic real delay = (reset_delay_cycles + FALL_POINT) * period_ns;
      reset_delay_cycles = -1;
      fork
        core_reset_pulse(delay, R_CORE);
      join_none
    end
  end

  // Note the fifth clk edge after rst_n falls, where the core returns to idle
  always @(negedge rst_n) begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    state_hit = dut.u_commit.state_q;
    @(posedge clk);
    idle_edge_base = ring_edge;
    idle_event_margin = $realtime - ring_edge_time;
    if (ring_edge_time + ring_period_ns - $realtime < idle_event_margin) begin
      idle_event_margin = ring_edge_time + ring_period_ns - $realtime;
    end
  end

  // Stop a bench that hangs
  initial begin
    #20ms;
    $display("FAIL %s: the bench did not finish in 20 ms", run_name);
    $fatal(1, "timeout");
  end

  function automatic logic [15:0] header(int opcode, int hop, int address);
    return {3'(opcode), 5'(hop), 8'(address)};
  endfunction

  function automatic int channel_hop(int channel);
    return (channel < CHANNELS / 2) ? channel + 1 : 3 * (CHANNELS / 2) - channel;
  endfunction

  function automatic int count_of(logic [15:0] commit_status);
    return int'(commit_status[15:8]);
  endfunction

  function automatic int count_step(logic [15:0] prior, logic [15:0] later);
    return (count_of(later) - count_of(prior) + 256) % 256;
  endfunction

  function automatic string outcome(logic [15:0] commit_status);
    string text;
    text = $sformatf("0x%04h", commit_status);
    if (commit_status[0]) text = {text, " busy"};
    if (commit_status[1]) text = {text, " committed"};
    if (commit_status[4]) text = {text, " cancelled"};
    if (commit_status[2]) text = {text, " cancel_late"};
    if (commit_status[3]) text = {text, " arm_refused"};
    return $sformatf("%s count %0d", text, count_of(commit_status));
  endfunction

  // Open, check and close a case
  task automatic begin_case();
    case_ok = 1'b1;
    problems = "";
  endtask

  task automatic check(bit condition, string what);
    if (!condition) begin
      case_ok = 1'b0;
      problems = (problems == "") ? what : {problems, "; ", what};
    end
  endtask

  task automatic end_case(string name, string values);
    cases_run++;
    if (case_ok && !broken) begin
      $display("PASS %s: %s", name, values);
    end else begin
      cases_failed++;
      failed_cases.push_back(name);
      $display("FAIL %s: %s: %s", name, values, problems);
    end
  endtask

  // Wait until a number of words have left the ring
  task automatic wait_returned(int words);
    for (int guard = 0; returned.size() < words && guard < words + 4 * (CHANNELS + 6); guard++) begin
      @(posedge ring_clk);
    end
    if (returned.size() < words) begin
      check(0, "cannot run: words did not return");
      broken = 1'b1;
    end
  endtask

  // Send one packet and wait for it to return
  task automatic access(input logic [15:0] head, input logic [15:0] payload, output logic [15:0] answer_head,
                        output logic [15:0] answer);
    returned.delete();
    ring_queue.push_back({1'b1, head});
    ring_queue.push_back({1'b1, payload});
    wait_returned(2);
    if (returned.size() < 2) begin
      answer_head = 16'hxxxx;
      answer = 16'hxxxx;
      return;
    end
    answer_head = returned[0];
    answer = returned[1];
  endtask

  task automatic write_register(int hop, int address, logic [15:0] value);
    logic [15:0] answer_head;
    logic [15:0] answer;
    access(header(OPCODE_WRITE, hop, address), value, answer_head, answer);
    check(answer_head === header(OPCODE_WRITE_DONE, 0, address),
          $sformatf("write of 0x%04h to hop %0d address %0d came back 0x%04h", value, hop, address, answer_head));
  endtask

  task automatic read_register(int hop, int address, output logic [15:0] value);
    logic [15:0] answer_head;
    access(header(OPCODE_READ, hop, address), 16'h0000, answer_head, value);
    check(answer_head === header(OPCODE_READ_DONE, 0, address),
          $sformatf("read of hop %0d address %0d came back 0x%04h", hop, address, answer_head));
  endtask

  task automatic tile_write(int channel, int address, logic [15:0] value, output logic [15:0] answer_head);
    logic [15:0] answer;
    access(header(OPCODE_WRITE, channel_hop(channel), address), value, answer_head, answer);
  endtask

  task automatic read_commit_status(output logic [15:0] value);
    read_register(TAIL, ADDRESS_COMMIT, value);
  endtask

  // Read COMMIT_STATUS until busy is 0
  task automatic wait_idle(output logic [15:0] value);
    for (int i = 0; i < 200; i++) begin
      read_commit_status(value);
      if (broken || value[0] === 1'b0) begin
        return;
      end
    end
    check(0, "busy still 1 after 200 reads of COMMIT_STATUS");
    broken = 1'b1;
  endtask

  // Wait for the core out of reset and its length transfer, then start a frame
  // Two reads in a row must show both idle, because the tail starts the length transfer one edge
  // after it sees the core leave reset.
  task automatic settle();
    logic [15:0] value;
    int          quiet = 0;
    for (int i = 0; i < 100 && quiet < 2 && !broken; i++) begin
      read_register(TAIL, ADDRESS_STATUS, value);
      quiet = (value[3] === 1'b0 && value[1] === 1'b0) ? quiet + 1 : 0;
    end
    if (quiet < 2) begin
      check(0, "core still in reset or length transfer busy");
      broken = 1'b1;
    end
    sync_request = 1'b1;
    repeat (12) @(posedge clk);
  endtask

  // Pulse rst_n low after a delay, for a number of clk edges
  task automatic core_reset_pulse(real delay_ns, int cycles);
    #(delay_ns) rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(RISE_POINT * period_ns) rst_n = 1'b1;
    core_resets_done++;
  endtask

  // Pulse ring_rst_n low for a number of ring_clk edges, between edges
  task automatic ring_reset_pulse(int edges);
    @(posedge ring_clk);
    #(0.31 * ring_period_ns) ring_rst_n = 1'b0;
    repeat (edges) @(posedge ring_clk);
    #(0.31 * ring_period_ns) ring_rst_n = 1'b1;
  endtask

  task automatic ring_accept();
    repeat (R_RING_ACCEPT + 1) @(posedge ring_clk);
    head_payload = 1'b0;
  endtask

  // Write the registers that a ring reset clears, and start the stream
  task automatic restore_ring();
    logic [15:0] value;
    write_register(TAIL, ADDRESS_FRAME_LENGTH, 16'h0000);
    for (int i = 0; i < 50; i++) begin
      read_register(TAIL, ADDRESS_STATUS, value);
      if (broken || value[1] === 1'b0) break;
    end
    write_register(TAIL, ADDRESS_CONTROL, 16'h0001);
    stream_mode = 1;
  endtask

  // Power up with both resets and load every tile
  task automatic power_up();
    stream_mode = 0;
    ring_queue.delete();
    @(posedge ring_clk);
    #(0.21 * ring_period_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (R_RING + 2) @(posedge ring_clk);
        #(0.21 * ring_period_ns) ring_rst_n = 1'b1;
      end
      begin
        repeat (R_CORE + 4) @(posedge clk);
        #(RISE_POINT * period_ns) rst_n = 1'b1;
      end
    join
    ring_accept();
    returned.delete();
    broken = 1'b0;

    // Load weights and mutes in one train
    for (int c = 0; c < CHANNELS; c++) begin
      ring_queue.push_back({1'b1, header(OPCODE_WRITE, channel_hop(c), ADDRESS_WEIGHT_I)});
      ring_queue.push_back({1'b1, 16'(3000 + 517 * c)});
      ring_queue.push_back({1'b1, header(OPCODE_WRITE, channel_hop(c), ADDRESS_WEIGHT_Q)});
      ring_queue.push_back({1'b1, 16'(-1200 + 211 * c)});
      ring_queue.push_back({1'b1, header(OPCODE_WRITE, channel_hop(c), ADDRESS_MUTE)});
      ring_queue.push_back({1'b1, 16'(c == 1)});
    end
    wait_returned(6 * CHANNELS);
    for (int i = 0; i < 6 * CHANNELS; i += 2) begin
      if (i >= returned.size() || returned[i] !== header(OPCODE_WRITE_DONE, 0, (i / 2) % 3)) begin
        check(0, $sformatf("weight or mute write %0d not taken after power-up", i / 2));
        break;
      end
    end
    restore_ring();
  endtask

  // Commit once with the stream running
  task automatic commit_once(string what);
    logic [15:0] prior;
    logic [15:0] later;
    int          rises;
    int          cycles;
    read_commit_status(prior);
    check(prior[0] === 1'b0, $sformatf("%s: busy before the arm", what));
    rises = commit_rises;
    cycles = commit_cycles;
    write_register(TAIL, ADDRESS_COMMIT, ARM);
    wait_idle(later);
    check(later[1] === 1'b1 && later[4] === 1'b0, $sformatf("%s: %s, not committed", what, outcome(later)));
    check(count_step(prior, later) == 1, $sformatf("%s: count %0d to %0d", what, count_of(prior), count_of(later)));
    check(commit_rises == rises + 1 && commit_cycles == cycles + 1,
          $sformatf("%s: %0d status_commit rises over %0d cycles", what, commit_rises - rises, commit_cycles - cycles));
  endtask

  // Arm and cancel once with the stream stopped
  task automatic cancel_once(string what);
    logic [15:0] later;
    stream_mode = 0;
    settle();
    write_register(TAIL, ADDRESS_COMMIT, ARM);
    write_register(TAIL, ADDRESS_COMMIT, CANCEL);
    wait_idle(later);
    check(later[4] === 1'b1 && later[1] === 1'b0, $sformatf("%s: %s, not cancelled", what, outcome(later)));
    stream_mode = 1;
    settle();
  endtask

  task automatic follow_up(int commits);
    for (int i = 1; i <= commits && !broken; i++) begin
      commit_once($sformatf("commit %0d after", i));
    end
  endtask

  // Start afresh after a case that broke
  task automatic recover();
    if (broken) begin
      $display("   restarting with both resets after a broken case");
      power_up();
      settle();
      broken = 1'b0;
    end
  endtask

  // Check outcomes in ordinary operation
  task automatic ordinary_cases();
    logic [15:0] prior;
    logic [15:0] later;
    logic [15:0] value;
    int          rises;
    longint      target;
    int          state_seen;

    $display("== ordinary operation: commit, cancel, cancel after the tag, cancel_late, arm_refused");

    begin_case();
    settle();
    read_commit_status(prior);
    commit_once("commit");
    read_commit_status(later);
    end_case("ordinary commit", $sformatf("before %s, after %s", outcome(prior), outcome(later)));
    recover();

    // Cancel an arm that the stopped stream keeps untagged
    begin_case();
    stream_mode = 0;
    settle();
    read_commit_status(prior);
    rises = commit_rises;
    write_register(TAIL, ADDRESS_COMMIT, ARM);
    read_commit_status(value);
    check(value[0] === 1'b1, $sformatf("busy not 1 with the arm pending (%s)", outcome(value)));
    write_register(TAIL, ADDRESS_COMMIT, CANCEL);
    wait_idle(later);
    check(later[4] === 1'b1 && later[1] === 1'b0, "not cancelled");
    check(count_step(prior, later) == 0, "count moved");
    check(later[3:2] === 2'b00, "cancel_late or arm_refused set");
    check(commit_rises == rises, "status_commit pulsed");
    stream_mode = 1;
    settle();
    follow_up(2);
    end_case("ordinary cancel before the tag", $sformatf("before %s, after %s", outcome(prior), outcome(later)));
    recover();

    // Cancel after the tag
    // The sample is offered 2 clk cycles before the tail takes the cancel, so that the core tags it
    // before the cancel has crossed.
    begin_case();
    stream_mode = 0;
    settle();
    read_commit_status(prior);
    rises = commit_rises;
    write_register(TAIL, ADDRESS_COMMIT, ARM);
    header_edges.delete();
    returned.delete();
    ring_queue.push_back({1'b1, header(OPCODE_WRITE, TAIL, ADDRESS_COMMIT)});
    ring_queue.push_back({1'b1, CANCEL});
    wait (header_edges.size() > 0);
    target = header_edges[0] + CHANNELS + 1;
    wait (ring_edge == target);
    #(ring_period_ns - 2.0 * period_ns);
    samples_left = 1;
    stream_mode = 2;
    for (int guard = 0; dut.u_commit.cancel !== 1'b1 && guard < 100; guard++) begin
      @(posedge clk);
    end
    @(negedge clk);
    state_seen = dut.u_commit.state_q;
    check(state_seen == STATE_TAGGED, $sformatf("cannot run: the cancel reached the core in state %0d", state_seen));
    wait_returned(2);
    wait_idle(later);
    check(later[1] === 1'b1 && later[4] === 1'b0, "not committed");
    check(count_step(prior, later) == 1, "count did not advance by 1");
    check(later[3:2] === 2'b00, "cancel_late or arm_refused set");
    check(commit_rises == rises + 1, "status_commit did not pulse once");
    stream_mode = 1;
    settle();
    follow_up(1);
    end_case("ordinary cancel after the tag", $sformatf("before %s, after %s", outcome(prior), outcome(later)));
    recover();

    // Cancel with nothing pending, then clear
    begin_case();
    read_commit_status(prior);
    write_register(TAIL, ADDRESS_COMMIT, CANCEL);
    read_commit_status(later);
    check(later[2] === 1'b1, "cancel_late not set");
    check(later[1] === prior[1] && later[4] === prior[4] && count_step(prior, later) == 0, "outcome or count changed");
    write_register(TAIL, ADDRESS_STATUS_CLEAR, 16'h0000);
    read_commit_status(value);
    check(value[3:2] === 2'b00, "STATUS_CLEAR left a sticky bit");
    follow_up(1);
    end_case("ordinary cancel_late", $sformatf("before %s, after %s, cleared %s", outcome(prior), outcome(later),
                                               outcome(value)));
    recover();

    // Arm while busy, then cancel the first arm
    begin_case();
    stream_mode = 0;
    settle();
    read_commit_status(prior);
    write_register(TAIL, ADDRESS_COMMIT, ARM);
    write_register(TAIL, ADDRESS_COMMIT, ARM);
    read_commit_status(value);
    check(value[0] === 1'b1 && value[3] === 1'b1, $sformatf("second arm: %s", outcome(value)));
    write_register(TAIL, ADDRESS_COMMIT, CANCEL);
    wait_idle(later);
    check(later[4] === 1'b1 && later[1] === 1'b0 && later[3] === 1'b1, "not cancelled with arm_refused");
    check(count_step(prior, later) == 0, "count moved");
    write_register(TAIL, ADDRESS_STATUS_CLEAR, 16'h0000);
    stream_mode = 1;
    settle();
    follow_up(1);
    end_case("ordinary arm_refused", $sformatf("before %s, after %s", outcome(prior), outcome(later)));
    recover();

    // Arm while the core is in reset
    begin_case();
    settle();
    read_commit_status(prior);
    rises = commit_rises;
    header_edges.delete();
    returned.delete();
    ring_queue.push_back({1'b1, header(OPCODE_WRITE, TAIL, ADDRESS_COMMIT)});
    ring_queue.push_back({1'b1, ARM});
    wait (header_edges.size() > 0);
    core_reset_pulse(FALL_POINT * period_ns, 4 * R_CORE);
    wait_returned(2);
    wait_idle(later);
    check(later[3] === 1'b1, "arm_refused not set");
    check(later[1] === prior[1] && later[4] === prior[4] && count_step(prior, later) == 0, "outcome or count changed");
    check(commit_rises == rises, "status_commit pulsed");
    write_register(TAIL, ADDRESS_STATUS_CLEAR, 16'h0000);
    settle();
    follow_up(1);
    end_case("ordinary arm in core reset", $sformatf("before %s, after %s", outcome(prior), outcome(later)));
    recover();
  endtask

  // Reset the core d cycles after status_commit rises
  task automatic count_case(int delay);
    logic [15:0] prior;
    logic [15:0] later;
    int          rises;
    int          resets;

    begin_case();
    stream_mode = 1;
    settle();
    read_commit_status(prior);
    check(prior[0] === 1'b0, "busy before the arm");
    rises = commit_rises;
    resets = core_resets_done;
    reset_delay_cycles = delay;
    write_register(TAIL, ADDRESS_COMMIT, ARM);
    for (int guard = 0; core_resets_done == resets && guard < 5000; guard++) begin
      @(posedge clk);
    end
    if (core_resets_done == resets) begin
      reset_delay_cycles = -1;
      check(0, "cannot run: status_commit did not pulse");
      broken = 1'b1;
    end
    wait_idle(later);
    check(commit_rises == rises + 1, $sformatf("%0d status_commit rises", commit_rises - rises));
    check(later[1] === 1'b1, "committed clear");
    check(later[4] === 1'b0, "cancelled set");
    check(count_step(prior, later) == 1, $sformatf("count +%0d", count_step(prior, later)));
    check(later[1] === (count_step(prior, later) == 1), "committed disagrees with the count");
    check(later[3:2] === 2'b00, "cancel_late or arm_refused set");
    end_case($sformatf("count d %0d", delay), $sformatf("before %s, after %s, count +%0d", outcome(prior),
                                                         outcome(later), count_step(prior, later)));
    recover();
  endtask

  task automatic count_cases();
    $display("== core reset d cycles after status_commit, d 0 to 58, stream at full rate, FRAME_LENGTH 0");
    for (int delay = 0; delay <= 58; delay += 2) begin
      count_case(delay);
    end
  endtask

  // Reset the core shortly before status_commit
  // One sample is offered to a pending arm, and rst_n falls a set time after it is taken. A pulse of
  // status_commit decides the outcome: with a pulse the arm ends committed and counted, without one
  // it ends cancelled. Every pulse is noted.
  task automatic early_cases();
    logic [15:0] prior;
    logic [15:0] later;
    int          rises;
    real         latency;
    real         lead;
    realtime     fall_time;
    bit          pulsed;

    $display("== core reset shortly before status_commit, d -6 to -1");
    begin_case();
    stream_mode = 0;
    settle();
    read_commit_status(prior);
    write_register(TAIL, ADDRESS_COMMIT, ARM);
    rises = commit_rises;
    samples_left = 1;
    stream_mode = 2;
    for (int guard = 0; commit_rises == rises && guard < 200; guard++) begin
      @(posedge clk);
    end
    check(commit_rises == rises + 1, "cannot run: status_commit did not pulse");
    latency = (commit_rise_time - take_time) / period_ns;
    wait_idle(later);
    check(later[1] === 1'b1 && count_step(prior, later) == 1, "not committed");
    end_case("early latency", $sformatf("status_commit %.2f cycles after the sample is taken, after %s", latency,
                                        outcome(later)));
    recover();

    for (int delay = -6; delay < 0; delay++) begin
      begin_case();
      stream_mode = 0;
      settle();
      read_commit_status(prior);
      write_register(TAIL, ADDRESS_COMMIT, ARM);
      rises = commit_rises;
      samples_left = 1;
      stream_mode = 2;
      for (int guard = 0; samples_left > 0 && guard < 200; guard++) begin
        @(posedge clk);
      end
      fall_time = take_time + (latency + delay + FALL_POINT) * period_ns;
      check(samples_left == 0 && fall_time > $realtime, "cannot run: the sample was not taken in time");
      core_reset_pulse((fall_time > $realtime) ? fall_time - $realtime : 0.0, R_CORE);
      wait_idle(later);
      pulsed = commit_rises > rises;
      lead = commit_rise_time - fall_time;
      check(commit_rises - rises <= 1, "status_commit rose more than once");
      check(later[1] !== later[4], "not exactly one outcome");
      check(later[1] === (count_step(prior, later) == 1) && count_step(prior, later) <= 1,
            "committed disagrees with the count");
      check(pulsed || later[4] === 1'b1, "cancelled clear without a status_commit pulse");
      check(!pulsed || (later[1] === 1'b1 && count_step(prior, later) == 1),
            "not committed and counted after a status_commit pulse");
      check(pulsed || count_step(prior, later) == 0, "counted without a status_commit pulse");
      if (pulsed) begin
        notes.push_back($sformatf("early d %0d: status_commit rose %.2f ns after rst_n fell, %s, count +%0d", delay,
                                  lead, outcome(later), count_step(prior, later)));
      end
      stream_mode = 1;
      settle();
      follow_up(1);
      end_case($sformatf("early d %0d", delay),
               pulsed ? $sformatf("status_commit rose %.2f ns after rst_n fell, after %s, count +%0d", lead,
                                  outcome(later), count_step(prior, later))
                      : $sformatf("no status_commit, after %s, count +%0d", outcome(later),
                                  count_step(prior, later)));
      recover();
    end
  endtask

  // Send tile writes across idle edge E_HEAD_OPEN after a core reset
  int head_at_edge [int];

  task automatic head_case(bit with_tag, real offset_ns, int shift);
    localparam int PACKETS = 7;
    logic [15:0] prior;
    logic [15:0] later;
    logic [15:0] value;
    logic [15:0] last_taken;
    int          rises;
    int          idle;
    bit          window;
    string       seen;
    string       name;
    string       where;

    where = with_tag ? "tagged" : "untagged";
    name = $sformatf("head %s offset %.2f shift %0d", where, offset_ns, shift);
    begin_case();
    stream_mode = 0;
    settle();
    read_commit_status(prior);
    check(prior[0] === 1'b0, "busy before the arm");
    write_register(TAIL, ADDRESS_COMMIT, ARM);
    read_commit_status(value);
    check(value[0] === 1'b1, $sformatf("busy not 1 with the arm pending (%s)", outcome(value)));
    rises = commit_rises;

    // Queue the writes between ring_clk edges, then drop rst_n at the offset
    @(negedge ring_clk);
    header_edges.delete();
    returned.delete();
    for (int i = 0; i < shift; i++) begin
      ring_queue.push_back({1'b0, 16'h0000});
    end
    for (int i = 0; i < PACKETS; i++) begin
      ring_queue.push_back({1'b1, header(OPCODE_WRITE, channel_hop(0), ADDRESS_WEIGHT_I)});
      ring_queue.push_back({1'b1, 16'h5a00 + 16'(i)});
    end
    @(posedge ring_clk);
    if (with_tag) begin
      // Offer one sample so that it is taken one to two clk cycles before rst_n falls
      #(ring_period_ns + offset_ns - 3.0 * period_ns);
      samples_left = 1;
      stream_mode = 2;
      #(3.0 * period_ns);
    end else begin
      #(ring_period_ns + offset_ns);
    end
    core_reset_pulse(0.0, R_CORE);
    wait_returned(2 * PACKETS);
    check(header_edges.size() == PACKETS, "cannot run: writes did not return");
    check(state_hit == (with_tag ? STATE_TAGGED : STATE_ARMED),
          $sformatf("cannot run: the core reset hit commit state %0d", state_hit));

    // Judge each write by its idle edge
    window = idle_event_margin < 1.0;
    seen = "";
    last_taken = 16'hxxxx;
    for (int i = 0; i < PACKETS && 2 * i < returned.size() && i < header_edges.size(); i++) begin
      logic [15:0] answer;
      bit          taken;
      bit          dropped;
      answer = returned[2 * i];
      idle = int'(header_edges[i] - idle_edge_base);
      taken = answer === header(OPCODE_WRITE_DONE, 0, ADDRESS_WEIGHT_I);
      dropped = answer === header(OPCODE_DROPPED, channel_hop(0), ADDRESS_WEIGHT_I);
      seen = {seen, $sformatf(" %0d%s", idle, taken ? "W" : dropped ? "D" : "?")};
      if (taken) begin
        last_taken = 16'h5a00 + 16'(i);
      end
      if (!window) begin
        head_at_edge[idle] = head_at_edge.exists(idle) ? head_at_edge[idle] + 1 : 1;
      end
      if (idle < E_HEAD_OPEN) begin
        check(dropped, $sformatf("write at idle edge %0d came back 0x%04h, not DROPPED", idle, answer));
      end else if (idle > E_HEAD_OPEN || !window) begin
        check(taken, $sformatf("write at idle edge %0d came back 0x%04h, not WRITE_DONE", idle, answer));
      end else begin
        check(taken || dropped, $sformatf("write at idle edge %0d came back 0x%04h", idle, answer));
      end
    end

    // Check that the arm ends cancelled and the last write taken is the pending weight
    wait_idle(later);
    check(later[4] === 1'b1 && later[1] === 1'b0, "not cancelled");
    check(count_step(prior, later) == 0, $sformatf("count +%0d", count_step(prior, later)));
    check(commit_rises == rises, "status_commit pulsed");
    read_register(channel_hop(0), ADDRESS_WEIGHT_I, value);
    check(value === last_taken, $sformatf("WEIGHT_I of channel 0 reads 0x%04h, last write taken 0x%04h", value,
                                          last_taken));
    stream_mode = 1;
    settle();
    follow_up(1);
    where = window ? "inside the window" : "away from ring_clk";
    end_case(name, $sformatf("idle event %.2f ns from a ring_clk edge (%s), idle edges%s, after %s",
                             idle_event_margin, where, seen, outcome(later)));
    recover();
  endtask

  task automatic head_cases();
    string counts;
    $display("== tile writes after a core reset, taken (W) or dropped (D) at each idle edge");
    head_at_edge.delete();
    for (int with_tag = 0; with_tag < 2; with_tag++) begin
      for (int step = 0; step < 10; step++) begin
        for (int shift = 0; shift < 2; shift++) begin
          head_case(with_tag, 0.25 + step * ring_period_ns / 10.0, shift);
        end
      end
    end
    begin_case();
    counts = "";
    for (int idle = 1; idle <= 5; idle++) begin
      check(head_at_edge.exists(idle), $sformatf("no write at idle edge %0d", idle));
      counts = {counts, $sformatf(" %0d", head_at_edge.exists(idle) ? head_at_edge[idle] : 0)};
    end
    end_case("head coverage", $sformatf("writes at idle edges 1 to 5 away from the window:%s", counts));
  endtask

  // Arm with the stream stopped and hold the commit tagged with a ring reset
  // The sample is offered one clk cycle before the fifth ring_clk edge after ring_rst_n falls, where
  // CONTROL is cleared, so that it is tagged and then frozen by the falling transmit enable.
  task automatic tag_into_ring_reset(output bit held);
    stream_mode = 0;
    settle();
    write_register(TAIL, ADDRESS_COMMIT, ARM);
    @(posedge ring_clk);
    #(0.31 * ring_period_ns) ring_rst_n = 1'b0;
    fork
      begin
        repeat (R_RING + 2) @(posedge ring_clk);
        #(0.31 * ring_period_ns) ring_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        #(ring_period_ns - 1.0 * period_ns);
        samples_left = 1;
        stream_mode = 2;
      end
    join
    repeat (20) @(posedge clk);
    held = dut.u_commit.state_q == STATE_TAGGED;
    ring_accept();
  endtask

  // Reset the ring after and before the tag
  task automatic ring_cases();
    logic [15:0] value;
    logic [15:0] answer_head;
    logic [15:0] later;
    logic [15:0] held_status;
    int          rises;
    bit          held;

    $display("== ring resets after and before the tag");

    // Complete the held commit once CONTROL is written and the stream runs
    begin_case();
    rises = commit_rises;
    tag_into_ring_reset(held);
    check(held, "cannot run: the commit was not held tagged");
    read_commit_status(held_status);
    check(held_status === 16'h0001, $sformatf("held commit reads %s, not busy alone", outcome(held_status)));
    tile_write(0, ADDRESS_WEIGHT_I, 16'h1111, answer_head);
    check(answer_head === header(OPCODE_DROPPED, channel_hop(0), ADDRESS_WEIGHT_I),
          $sformatf("tile write while held came back 0x%04h", answer_head));
    read_register(TAIL, ADDRESS_CONTROL, value);
    check(value === 16'h0000, "CONTROL not cleared");
    check(commit_rises == rises, "status_commit pulsed before CONTROL");
    restore_ring();
    wait_idle(later);
    check(later === 16'h0102, $sformatf("after the held commit %s, not committed count 1", outcome(later)));
    check(commit_rises == rises + 1, "status_commit did not pulse once");
    tile_write(0, ADDRESS_WEIGHT_I, 16'h2222, answer_head);
    check(answer_head === header(OPCODE_WRITE_DONE, 0, ADDRESS_WEIGHT_I), "tile write after the commit not taken");
    settle();
    follow_up(2);
    end_case("ring reset after the tag", $sformatf("held %s, after %s", outcome(held_status), outcome(later)));
    recover();

    // End the held commit with a core reset
    begin_case();
    rises = commit_rises;
    tag_into_ring_reset(held);
    check(held, "cannot run: the commit was not held tagged");
    read_commit_status(held_status);
    core_reset_pulse(FALL_POINT * period_ns, R_CORE);
    wait_idle(later);
    check(later === 16'h0000, $sformatf("%s, not count 0 with neither outcome", outcome(later)));
    check(commit_rises == rises, "status_commit pulsed");
    restore_ring();
    settle();
    follow_up(2);
    end_case("ring reset after the tag, then core reset", $sformatf("held %s, after %s", outcome(held_status),
                                                                    outcome(later)));
    recover();

    // Reset the ring before the tag
    begin_case();
    rises = commit_rises;
    stream_mode = 0;
    settle();
    write_register(TAIL, ADDRESS_COMMIT, ARM);
    ring_reset_pulse(R_RING + 2);
    ring_accept();
    wait_idle(later);
    check(later === 16'h0010, $sformatf("%s, not cancelled count 0", outcome(later)));
    check(commit_rises == rises, "status_commit pulsed");
    tile_write(0, ADDRESS_WEIGHT_I, 16'h3333, answer_head);
    check(answer_head === header(OPCODE_WRITE_DONE, 0, ADDRESS_WEIGHT_I), "tile write after the cancel not taken");
    restore_ring();
    settle();
    follow_up(2);
    end_case("ring reset before the tag", $sformatf("after %s", outcome(later)));
    recover();
  endtask

  // Check that COMMIT_STATUS starts afresh and stays so
  task automatic check_fresh(output logic [15:0] later);
    logic [15:0] value;
    wait_idle(later);
    check(later === 16'h0000, $sformatf("%s, not count 0 with neither outcome", outcome(later)));
    for (int i = 0; i < 6; i++) begin
      repeat (10) @(posedge ring_clk);
      read_commit_status(value);
      check(value === later, $sformatf("COMMIT_STATUS moved to %s", outcome(value)));
    end
  endtask

  // Set both outcome levels of the core to 1, so that a clear changes them
  task automatic prepare_levels(output string levels);
    commit_once("commit before");
    if (dut.u_commit.commit_toggle_q !== 1'b1) begin
      commit_once("second commit before");
    end
    if (dut.u_commit.cancel_toggle_q !== 1'b1) begin
      cancel_once("cancel before");
    end
    levels = $sformatf("levels %0d%0d", dut.u_commit.commit_toggle_q, dut.u_commit.cancel_toggle_q);
  endtask

  // Overlap both resets
  // The ring reset is held for R_RING + 2 ring_clk cycles. With ring_before_core_end 0, rst_n falls
  // core_after_ring_ns after ring_rst_n. Otherwise ring_rst_n falls that many clk cycles before rst_n
  // rises.
  task automatic overlap_case(string name, real core_after_ring_ns, int ring_before_core_end);
    logic [15:0] prior;
    logic [15:0] later;
    string       levels;
    real         ring_low_ns;

    begin_case();
    settle();
    prepare_levels(levels);
    read_commit_status(prior);
    ring_low_ns = (R_RING + 2) * ring_period_ns;
    @(posedge ring_clk);
    #(0.31 * ring_period_ns);
    if (ring_before_core_end > 0) begin
      fork
        core_reset_pulse(0.0, R_CORE);
        begin
          repeat (R_CORE - ring_before_core_end) @(posedge clk);
          #(0.3 * period_ns) ring_rst_n = 1'b0;
          #(ring_low_ns) ring_rst_n = 1'b1;
        end
      join
    end else begin
      fork
        begin
          ring_rst_n = 1'b0;
          #(ring_low_ns) ring_rst_n = 1'b1;
        end
        core_reset_pulse(core_after_ring_ns, R_CORE);
      join
    end
    ring_accept();
    check_fresh(later);
    restore_ring();
    settle();
    follow_up(2);
    end_case(name, $sformatf("before %s (%s), after %s", outcome(prior), levels, outcome(later)));
    recover();
  endtask

  // Apply both resets
  task automatic both_cases();
    logic [15:0] later;
    logic [15:0] prior;
    int          rises;
    string       levels;
    real         ring_low_ns;
    real         lead;

    $display("== both resets: together, a commit inside the ring reset, overlaps at either end");

    // Assert both together as at power-up
    begin_case();
    settle();
    prepare_levels(levels);
    read_commit_status(prior);
    power_up();
    check_fresh(later);
    settle();
    follow_up(2);
    end_case("both together", $sformatf("before %s (%s), after %s", outcome(prior), levels, outcome(later)));
    recover();

    // Let the core commit inside the ring reset, before the core reset
    begin_case();
    stream_mode = 0;
    settle();
    read_commit_status(prior);
    write_register(TAIL, ADDRESS_COMMIT, ARM);
    rises = commit_rises;
    @(posedge ring_clk);
    #(0.31 * ring_period_ns) ring_rst_n = 1'b0;
    fork
      begin
        repeat (R_RING + 2) @(posedge ring_clk);
        #(0.31 * ring_period_ns) ring_rst_n = 1'b1;
      end
      begin
        @(posedge ring_clk);
        samples_left = 1;
        stream_mode = 2;
        for (int guard = 0; commit_rises == rises && guard < 40; guard++) begin
          @(posedge clk);
        end
        check(commit_rises == rises + 1, "cannot run: no commit inside the ring reset");
        repeat (4) @(posedge ring_clk);
        check(ring_rst_n === 1'b0, "cannot run: the ring reset ended before the core reset");
        core_reset_pulse(FALL_POINT * period_ns, R_CORE);
      end
    join
    ring_accept();
    check_fresh(later);
    restore_ring();
    settle();
    follow_up(2);
    end_case("both with a commit inside the ring reset", $sformatf("before %s, after %s", outcome(prior),
                                                                   outcome(later)));
    recover();

    // Let rst_n fall in the last ring_clk cycles of the ring reset, or up to 60 ns after it ends
    ring_low_ns = (R_RING + 2) * ring_period_ns;
    for (int step = 0; step < 50; step++) begin
      lead = 45.0 - 2.1 * step;
      overlap_case(lead >= 0.0 ? $sformatf("both, rst_n falls %.1f ns before ring_rst_n rises", lead)
                               : $sformatf("both, rst_n falls %.1f ns after ring_rst_n rises", -lead),
                   ring_low_ns - lead, 0);
    end

    // Let ring_rst_n fall in the last clk cycles of the core reset, or earlier in it
    for (int cycles = 1; cycles < R_CORE; cycles += 2) begin
      overlap_case($sformatf("both, ring_rst_n falls %0d clk cycles before rst_n rises", cycles), 0.0, cycles);
    end
  endtask

  // Scenario
  initial begin
    logic [15:0] later;
    int          commit_level;
    int          cancel_level;

    #0;
    $display("== %s: power-up with both resets from random register values", run_name);
    commit_level = dut.u_commit.commit_toggle_q;
    cancel_level = dut.u_commit.cancel_toggle_q;
    broken = 1'b0;
    begin_case();
    power_up();
    check_fresh(later);
    settle();
    follow_up(2);
    end_case("power-up", $sformatf("levels %0d%0d before, after %s", commit_level, cancel_level, outcome(later)));
    recover();

    ordinary_cases();
    count_cases();
    early_cases();
    head_cases();
    ring_cases();
    both_cases();

    $display("SUMMARY %s: %0d cases, %0d PASS, %0d FAIL", run_name, cases_run, cases_run - cases_failed,
             cases_failed);
    foreach (failed_cases[i]) begin
      $display("FAILED %s: %s", run_name, failed_cases[i]);
    end
    foreach (notes[i]) begin
      $display("NOTE %s: %s", run_name, notes[i]);
    end
    if (cases_failed > 0) begin
      $fatal(1, "failures");
    end
    $finish;
  end

endmodule
