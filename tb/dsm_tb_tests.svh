// Bench runs

  // Each run is a list of steps that one executor carries out, so that every
  // timed step is elaborated once however often a run uses it.

  localparam int DO_PHASE = 0;
  localparam int DO_POWER_UP = 1;
  localparam int DO_STREAM = 2;
  localparam int DO_SUPPLY = 3;
  localparam int DO_WAIT_CONSUMED = 4;
  localparam int DO_WAIT_FROZEN = 5;
  localparam int DO_WAIT_CYCLES = 6;
  localparam int DO_WAIT_RING = 7;
  localparam int DO_SEND = 8;
  localparam int DO_WEIGHTS = 9;
  localparam int DO_HELD = 10;
  localparam int DO_ARM = 11;
  localparam int DO_WAIT_SENT = 12;
  localparam int DO_WAIT_ARMED = 13;
  localparam int DO_WAIT_RETURNED = 14;
  localparam int DO_WAIT_BATCH = 15;
  localparam int DO_POLL_COMMIT = 16;
  localparam int DO_POLL_LENGTH = 17;
  localparam int DO_CORE_RESET = 18;
  localparam int DO_WAIT_CORE_RESET = 19;
  localparam int DO_RING_RESET = 20;
  localparam int DO_SYNC = 21;
  localparam int DO_TOGGLE = 22;
  localparam int DO_REFUSED = 23;
  localparam int DO_AFTER_RING = 24;
  localparam int DO_AFTER_CORE = 25;
  localparam int DO_MEASURE = 26;
  localparam int DO_COVERAGE = 27;
  localparam int DO_EXPECT_OVERLOAD = 28;
  localparam int DO_RANDOM_PACKETS = 29;
  localparam int DO_REWRITE_WEIGHT = 30;
  localparam int DO_RANDOM_WEIGHTS = 31;
  localparam int DO_CALIBRATE = 32;
  localparam int DO_TAG_FREEZE = 33;
  localparam int DO_CHECK_TAG_HELD = 34;
  localparam int DO_CUT = 35;
  localparam int DO_EXPECT_COMMIT = 36;
  localparam int DO_CLEAR_UNDERRUN = 37;
  localparam int DO_FLIP_MUTE = 38;
  localparam int DO_MUTE_FREEZE = 39;
  localparam int DO_MUTE_COVERAGE = 40;
  localparam int DO_HEAD_TRAIN = 41;
  localparam int DO_HEAD_COVERAGE = 42;
  localparam int DO_NESTED_RESET = 43;
  localparam int DO_WAIT_MORE = 44;

  localparam int WHOLE = -1;

  int step_code [$];
  int step_first [$];
  int step_second [$];
  int step_third [$];
  int step_fourth [$];
  int step_fifth [$];
  int step_sixth [$];
  string phase_names [$];

  // Vector sets

  function automatic string case_of(string name);
    case (name)
      "workload", "accept": return "traffic";
      "commit": return "commit";
      "overload": return "overload";
      "reset_core": return "reset_core";
      "reset_ring": return "reset_ring";
      "reset_both": return "reset_both";
      "reset_arm", "reset_length": return "reset_transfer";
      "mute": return "mute";
      "reset_held": return "reset_held";
      default: return "";
    endcase
  endfunction

  task automatic load_case(string test_name);
    string name = case_of(test_name);
    for (int k = 0; k < VECTOR_WORDS; k++)
      vectors[k] = '0;
    if (name == "")
      return;
    $readmemh({`CASES_DIR, name, ".hex"}, vectors);
    if (vectors[0] !== 32'h44534D02 || vectors[1] !== CHANNELS) begin
      fail($sformatf("%s%s.hex is not a vector set for %0d channels with mutes", `CASES_DIR, name, CHANNELS));
      return;
    end
    note($sformatf("vectors %s%s.hex, %0d segments", `CASES_DIR, name, vectors[2]));
  endtask

  // Building a run

  function automatic void step(int code, int first = 0, int second = 0, int third = 0,
                               int fourth = 0, int fifth = 0, int sixth = 0);
    step_code.push_back(code);
    step_first.push_back(first);
    step_second.push_back(second);
    step_third.push_back(third);
    step_fourth.push_back(fourth);
    step_fifth.push_back(fifth);
    step_sixth.push_back(sixth);
  endfunction

  function automatic void phase(string name);
    phase_names.push_back(name);
    step(DO_PHASE, phase_names.size() - 1);
  endfunction

  function automatic void send(logic [2:0] opcode, int hop, int address, int payload, int header_gap = 0, int payload_gap = 0);
    step(DO_SEND, int'(opcode), hop, address, payload, header_gap, payload_gap);
  endfunction

  function automatic void write(int hop, int address, int value);
    send(OP_WRITE, hop, address, value);
  endfunction

  function automatic void read(int hop, int address);
    send(OP_READ, hop, address, 0);
  endfunction

  function automatic void read_back(int hop, int address);
    read(hop, address);
    step(DO_WAIT_RETURNED);
  endfunction

  function automatic void mute_reads();
    for (int node = 1; node <= CHANNELS; node++)
      read(node, REG_MUTE);
  endfunction

  function automatic void quiet_reads();
    mute_reads();
    read(TAIL, REG_STATUS);
    read(TAIL, REG_OVERLOAD);
    read(TAIL, REG_COMMIT);
    read(TAIL, REG_CONTROL);
    read(TAIL, REG_FRAME_LENGTH);
    step(DO_WAIT_RETURNED);
  endfunction

  function automatic void hold_at(int samples);
    step(DO_SUPPLY, samples);
    step(DO_WAIT_CONSUMED, samples);
    step(DO_WAIT_FROZEN);
  endfunction

  function automatic void drain(int segment);
    hold_at(field_of(segment, HEADER_SAMPLES));
  endfunction

  // A core reset sends the length again, so wait for that transfer first.
  function automatic void set_frame_length(int value);
    step(DO_POLL_LENGTH);
    write(TAIL, REG_FRAME_LENGTH, value);
    step(DO_POLL_LENGTH);
  endfunction

  // First commit of a segment, armed before any sample is consumed
  function automatic void initial_commit(int segment, bit enable, int release_to = WHOLE);
    step(DO_SUPPLY, commit_of(segment, 0, 1));
    step(DO_WEIGHTS, segment, 0, 0);
    set_frame_length(field_of(segment, HEADER_FRAME_LENGTH));
    step(DO_WAIT_BATCH);
    step(DO_WAIT_FROZEN);
    step(DO_ARM, commit_of(segment, 0, 0));
    step(DO_WAIT_ARMED);
    if (enable)
      write(TAIL, REG_CONTROL, 1);
    step(DO_SUPPLY, release_to);
  endfunction

  // Arm once the stream is held at the arm point.
  function automatic void arm_frozen(int segment, int commit, int release_to = WHOLE);
    hold_at(commit_of(segment, commit, 1));
    step(DO_WEIGHTS, segment, commit, 0);
    step(DO_ARM, commit_of(segment, commit, 0));
    step(DO_WAIT_ARMED);
    step(DO_WAIT_BATCH);
    step(DO_SUPPLY, release_to);
  endfunction

  // Arm early in a frame with the stream running. The last tile that changes
  // is written back to back just before the arm.
  function automatic void arm_flowing(int segment, int commit, int release_to = WHOLE);
    int arm_at = commit_of(segment, commit, 1);
    step(DO_WEIGHTS, segment, commit, 1);
    step(DO_SUPPLY, arm_at + HOLD);
    step(DO_WAIT_CONSUMED, arm_at);
    step(DO_HELD, segment, commit);
    step(DO_ARM, commit_of(segment, commit, 0));
    step(DO_WAIT_SENT);
    step(DO_SUPPLY, release_to);
    step(DO_WAIT_BATCH);
  endfunction

  function automatic void settle_commit(int segment, int commit);
    step(DO_WAIT_CONSUMED, commit_of(segment, commit, 0) + 4);
    step(DO_POLL_COMMIT);
  endfunction

  // Runs

  function automatic void plan_workload();
    step(DO_STREAM, STREAM_FULL);
    phase("program");
    initial_commit(0, 1'b1, 150);
    phase("measure");
    step(DO_WAIT_CONSUMED, 16);
    step(DO_MEASURE, 0);
    step(DO_WAIT_CONSUMED, 134);
    step(DO_MEASURE, 1);
    phase("drain");
    hold_at(150);
    step(DO_POLL_COMMIT);
    quiet_reads();
  endfunction

  function automatic void plan_accept();
    int arm_at = commit_of(0, 1, 1);
    step(DO_STREAM, STREAM_FULL);
    phase("program");
    initial_commit(0, 1'b1, arm_at + HOLD);
    phase("transmit enable off and on in every slot");
    step(DO_CALIBRATE);
    step(DO_TOGGLE, arm_at - 16);
    step(DO_STREAM, STREAM_RANDOM);
    phase("weights for the next commit");
    step(DO_POLL_COMMIT);
    step(DO_WEIGHTS, 0, 1, 1);
    step(DO_WAIT_BATCH);
    phase("commit in traffic");
    arm_flowing(0, 1);
    // Two rounds of the five stall lengths at least, because the samples that
    // the commit before consumes depend on the clock ratio
    phase("stalls of every length");
    step(DO_STREAM, STREAM_STALLS);
    step(DO_WAIT_MORE, 10);
    step(DO_WAIT_CONSUMED, arm_at + 60);
    step(DO_STREAM, STREAM_RANDOM);
    phase("drain");
    drain(0);
    step(DO_POLL_COMMIT);
    quiet_reads();
    step(DO_COVERAGE);
  endfunction

  function automatic void plan_commit();
    int tag_at = commit_of(0, 1, 0);
    step(DO_STREAM, STREAM_FULL);
    phase("program");
    initial_commit(0, 1'b1, 60);
    step(DO_CALIBRATE);
    step(DO_STREAM, STREAM_RANDOM);
    phase("writes right after the acknowledge");
    step(DO_POLL_COMMIT);
    step(DO_WEIGHTS, 0, 1, 1);
    step(DO_WAIT_BATCH);

    phase("arm then cancel while frozen");
    hold_at(60);
    step(DO_ARM, -1);
    step(DO_WAIT_ARMED);
    write(TAIL, REG_COMMIT, COMMIT_CANCEL);
    step(DO_POLL_COMMIT);

    phase("cancel with no arm pending");
    write(TAIL, REG_COMMIT, COMMIT_CANCEL);
    read_back(TAIL, REG_COMMIT);
    write(TAIL, REG_STATUS_CLEAR, 1);
    read_back(TAIL, REG_COMMIT);

    phase("arm while frozen on a frame start, second arm refused");
    hold_at(tag_at);
    step(DO_HELD, 0, 1);
    step(DO_ARM, tag_at);
    step(DO_ARM, -1);
    step(DO_WAIT_ARMED);
    step(DO_WAIT_BATCH);
    read_back(TAIL, REG_COMMIT);
    write(TAIL, REG_STATUS_CLEAR, 1);
    read_back(TAIL, REG_COMMIT);

    phase("tag frozen in flight, cancel and writes dropped");
    step(DO_TAG_FREEZE);
    write(node_of_channel(0), 1, 16'h5A5A);
    write(TAIL, REG_COMMIT, COMMIT_CANCEL);
    write(node_of_channel(CHANNELS - 1), 0, 16'hA5A5);
    read_back(TAIL, REG_COMMIT);
    step(DO_WAIT_RING, 20);
    read_back(TAIL, REG_COMMIT);
    step(DO_STREAM, STREAM_RANDOM);
    step(DO_SUPPLY, commit_of(0, 2, 1) + HOLD);
    write(TAIL, REG_CONTROL, 1);
    settle_commit(0, 1);
    step(DO_CHECK_TAG_HELD);

    phase("commit with no frame_sync");
    arm_flowing(0, 2, commit_of(0, 3, 1));
    settle_commit(0, 2);

    phase("frame_sync while frozen");
    hold_at(commit_of(0, 3, 1));
    step(DO_WEIGHTS, 0, 3, 0);
    step(DO_ARM, commit_of(0, 3, 0));
    step(DO_WAIT_ARMED);
    step(DO_WAIT_BATCH);
    step(DO_SYNC);
    step(DO_WAIT_CYCLES, 10);
    step(DO_SUPPLY, length_field_of(0, 0, 0) + HOLD);
    settle_commit(0, 3);

    phase("frame length change in traffic");
    step(DO_WAIT_CONSUMED, length_field_of(0, 0, 0));
    write(TAIL, REG_FRAME_LENGTH, length_field_of(0, 0, 1));
    step(DO_WAIT_SENT);
    step(DO_SUPPLY, commit_of(0, 4, 1));
    step(DO_POLL_LENGTH);
    arm_frozen(0, 4);
    settle_commit(0, 4);

    phase("drain");
    drain(0);
    quiet_reads();

    phase("length write while a transfer is busy");
    write(TAIL, REG_FRAME_LENGTH, 100);
    write(TAIL, REG_FRAME_LENGTH, 200);
    step(DO_POLL_LENGTH);
    step(DO_REFUSED, 100, 200);
  endfunction

  function automatic void plan_overload();
    step(DO_STREAM, STREAM_FULL);
    phase("program");
    initial_commit(0, 1'b1);
    phase("full scale at full rate");
    hold_at(100);
    step(DO_WAIT_CYCLES, 200);
    step(DO_EXPECT_OVERLOAD);
    read_back(TAIL, REG_STATUS);
    phase("unmute a clipping channel at frame start 128");
    step(DO_POLL_COMMIT);
    step(DO_WEIGHTS, 0, 1, 0);
    step(DO_WAIT_BATCH);
    step(DO_ARM, commit_of(0, 1, 0));
    step(DO_WAIT_ARMED);
    phase("clear");
    write(TAIL, REG_STATUS_CLEAR, 0);
    step(DO_WAIT_RING, 2 * MARGIN);
    read_back(TAIL, REG_OVERLOAD);
    read_back(TAIL, REG_STATUS);
    phase("clear with transmission off");
    write(TAIL, REG_CONTROL, 0);
    step(DO_WAIT_RING, 2 * MARGIN);
    write(TAIL, REG_STATUS_CLEAR, 0);
    step(DO_WAIT_RING, 2 * MARGIN);
    read_back(TAIL, REG_STATUS);
    read_back(TAIL, REG_OVERLOAD);
    write(TAIL, REG_CONTROL, 1);
    step(DO_WAIT_RETURNED);
    step(DO_WAIT_RING, 2 * MARGIN);
    phase("clear while the stream underruns");
    step(DO_CLEAR_UNDERRUN);
    phase("full scale at random rate");
    step(DO_STREAM, STREAM_RANDOM);
    drain(0);
    step(DO_WAIT_CYCLES, 200);
    step(DO_POLL_COMMIT);
    quiet_reads();

    // Held levels put -32768 and -32768 + 2^k on lanes 1 and 2 of every tile.
    phase("negation corners after a core reset");
    step(DO_STREAM, STREAM_FULL);
    step(DO_CORE_RESET, R_CORE, 1, 0);
    step(DO_WAIT_CORE_RESET);
    initial_commit(1, 1'b1);
    drain(1);
    step(DO_POLL_COMMIT);
    quiet_reads();
  endfunction

  function automatic void plan_ring();
    phase("weights of every tile");
    step(DO_RANDOM_WEIGHTS);
    step(DO_WAIT_BATCH);
    for (int node = 1; node <= CHANNELS; node++) begin
      read(node, 0);
      read(node, 1);
      read(node, REG_MUTE);
      read(node, 3 + plan_below(253));
    end
    step(DO_WAIT_RETURNED);

    // Only bit 0 of MUTE is kept
    phase("MUTE with every upper bit set");
    for (int node = 1; node <= CHANNELS; node++) begin
      write(node, REG_MUTE, (node % 2) ? 16'hFFFF : 16'hFFFE);
      read(node, REG_MUTE);
    end
    for (int node = 1; node <= CHANNELS; node++) begin
      write(node, REG_MUTE, (node % 2) ? 16'h0002 : 16'h8001);
      read(node, REG_MUTE);
    end
    step(DO_WAIT_RETURNED);
    phase("random packets");
    step(DO_RANDOM_PACKETS, 240);
    step(DO_WAIT_RETURNED);
    phase("payload gaps at every tile");
    for (int node = 1; node <= CHANNELS; node++)
      for (int part = 0; part <= REG_MUTE; part++) begin
        send(OP_WRITE, node, part, plan_below(65536), 0, 2 + plan_below(3));
        send(OP_READ, node, part, 0, 0, 2 + plan_below(3));
      end
    step(DO_WAIT_RETURNED);

    phase("frame length");
    for (int k = 0; k < 3; k++) begin
      set_frame_length(1000 * k + 77);
      read_back(TAIL, REG_FRAME_LENGTH);
    end
    write(TAIL, REG_FRAME_LENGTH, 300);
    write(TAIL, REG_FRAME_LENGTH, 400);
    step(DO_POLL_LENGTH);
    step(DO_REFUSED, 300, 400);
    write(TAIL, REG_STATUS_CLEAR, 0);
    read_back(TAIL, REG_STATUS);
    phase("ring reset between a header and its payload");
    send(OP_READ, 0, 0, 0, 0, 40);
    step(DO_WAIT_RING, 4);
    step(DO_RING_RESET, R_RING);
    read(0, 0);
    step(DO_RANDOM_PACKETS, 40);
    step(DO_WAIT_RETURNED);

    phase("weight payload in the first cycle of a ring reset");
    step(DO_CUT, 1, 0, 1);
    read_back(1, 0);
    for (int node = 1; node <= CHANNELS; node++)
      for (int part = 0; part <= REG_MUTE; part++) begin
        step(DO_CUT, node, part, 0);
        read_back(node, part);
      end
    for (int node = 1; node <= CHANNELS; node++)
      read(node, node % 3);
    quiet_reads();
  endfunction

  function automatic void plan_reset_core();
    step(DO_STREAM, STREAM_FULL);
    phase("program");
    initial_commit(0, 1'b1);

    phase("core reset in traffic, stream offered throughout");
    step(DO_WAIT_CONSUMED, 40);
    step(DO_CORE_RESET, R_CORE, 1, 20);
    step(DO_WAIT_CORE_RESET);
    step(DO_POLL_COMMIT);

    phase("core reset while armed");
    hold_at(20);
    step(DO_ARM, -1);
    step(DO_WAIT_ARMED);
    step(DO_CORE_RESET, R_CORE, 2, 0);
    step(DO_WAIT_CORE_RESET);
    step(DO_POLL_COMMIT);

    // The register still holds this segment's length, which the tail sends
    // to the core again after the reset. Nothing rewrites it here.
    phase("length sent again after the reset, commit in the second frame");
    step(DO_POLL_LENGTH);
    read_back(TAIL, REG_FRAME_LENGTH);
    mute_reads();
    step(DO_WEIGHTS, 2, 0, 0);
    step(DO_WAIT_BATCH);
    arm_frozen(2, 0);
    settle_commit(2, 0);
    drain(2);

    // Hold the core reset for about 1 us, which the ring traffic and the
    // refused ARM need whatever the clk period
    phase("long core reset with ring traffic, arm refused");
    step(DO_CORE_RESET, int'(1000.0 / period_ns), 3, 0);
    step(DO_WAIT_RING, 12);
    read(TAIL, REG_STATUS);
    read(TAIL, REG_OVERLOAD);
    step(DO_WEIGHTS, 3, 0, 0);
    read(1, 0);
    step(DO_ARM, -1);
    read(TAIL, REG_COMMIT);
    step(DO_WAIT_BATCH);
    step(DO_WAIT_RETURNED);
    step(DO_WAIT_CORE_RESET);
    read_back(TAIL, REG_STATUS);
    step(DO_POLL_COMMIT);

    phase("commit after the long reset");
    set_frame_length(field_of(3, HEADER_FRAME_LENGTH));
    arm_frozen(3, 0);
    drain(3);
    step(DO_POLL_COMMIT);
    quiet_reads();
  endfunction

  function automatic void plan_reset_ring();
    int tag_at = commit_of(0, 2, 0);
    step(DO_STREAM, STREAM_FULL);
    phase("program");
    initial_commit(0, 1'b1, commit_of(0, 1, 1) + HOLD);
    step(DO_CALIBRATE);
    step(DO_STREAM, STREAM_RANDOM);
    step(DO_POLL_COMMIT);
    step(DO_EXPECT_COMMIT, OUTCOME_COMMITTED, 1);

    phase("ring reset in traffic, first word at the first certain cycle");
    step(DO_WAIT_CONSUMED, 40);
    read(0, 0);
    read(1, 0);
    read(CHANNELS, 1);
    read(node_of_channel(0), REG_MUTE);
    read(TAIL, REG_FRAME_LENGTH);
    read(TAIL, REG_CONTROL);
    read(TAIL, REG_COMMIT);
    step(DO_RING_RESET, R_RING);
    step(DO_WAIT_RETURNED);
    step(DO_EXPECT_COMMIT, OUTCOME_NONE, 0);
    mute_reads();
    step(DO_WAIT_CYCLES, 100);
    write(TAIL, REG_CONTROL, 1);

    phase("core keeps its frame length");
    arm_flowing(0, 1, commit_of(0, 2, 1));
    settle_commit(0, 1);

    phase("ring reset with the tag in flight");
    hold_at(commit_of(0, 2, 1));
    step(DO_WEIGHTS, 0, 2, 0);
    step(DO_ARM, tag_at);
    step(DO_WAIT_ARMED);
    step(DO_WAIT_BATCH);
    step(DO_TAG_FREEZE);
    write(node_of_channel(0), 0, 16'h5A5A);
    step(DO_FLIP_MUTE, node_of_channel(15));
    step(DO_RING_RESET, R_RING);
    step(DO_WAIT_RETURNED);
    read_back(TAIL, REG_COMMIT);
    write(TAIL, REG_CONTROL, 1);
    write(node_of_channel(0), 1, 16'hA5A5);
    step(DO_FLIP_MUTE, node_of_channel(0));
    step(DO_FLIP_MUTE, node_of_channel(4));
    step(DO_WAIT_RETURNED);
    mute_reads();
    step(DO_WAIT_RING, 10);
    read_back(TAIL, REG_COMMIT);
    step(DO_STREAM, STREAM_RANDOM);
    step(DO_SUPPLY, commit_of(0, 3, 1));
    settle_commit(0, 2);
    step(DO_CHECK_TAG_HELD);
    step(DO_EXPECT_COMMIT, OUTCOME_COMMITTED, 1);

    phase("ring reset while armed, before the tag");
    hold_at(commit_of(0, 3, 1));
    step(DO_ARM, -1);
    step(DO_WAIT_ARMED);
    step(DO_RING_RESET, R_RING);
    step(DO_POLL_COMMIT);
    step(DO_EXPECT_COMMIT, OUTCOME_CANCELLED, 0);
    check_head_open();
    step(DO_WAIT_BATCH);

    phase("ring reset with no arm");
    step(DO_RING_RESET, R_RING);
    step(DO_EXPECT_COMMIT, OUTCOME_NONE, 0);
    write(TAIL, REG_CONTROL, 1);

    phase("writes after the head opened");
    arm_frozen(0, 3);
    drain(0);
    step(DO_POLL_COMMIT);
    quiet_reads();
  endfunction

  function automatic void plan_reset_both();
    step(DO_STREAM, STREAM_FULL);
    phase("program");
    initial_commit(0, 1'b1);
    step(DO_POLL_COMMIT);

    phase("both resets at minimum length");
    step(DO_WAIT_CONSUMED, 40);
    step(DO_CORE_RESET, R_CORE, 1, 0);
    step(DO_RING_RESET, R_RING);
    step(DO_WAIT_CORE_RESET);
    initial_commit(1, 1'b1);
    step(DO_WAIT_CONSUMED, 50);
    step(DO_POLL_COMMIT);

    phase("both resets, ring reset inside the core reset");
    step(DO_STREAM, STREAM_RANDOM);
    step(DO_CORE_RESET, R_CORE + 20, 2, 0);
    step(DO_WAIT_CYCLES, 4);
    step(DO_RING_RESET, R_RING);
    step(DO_WAIT_CORE_RESET);

    // The first words after the ring reset are not tile writes, which
    // test=reset_accept checks on its own.
    read_back(0, 0);
    initial_commit(2, 1'b1);
    drain(2);
    step(DO_POLL_COMMIT);
    quiet_reads();
  endfunction

  function automatic void prepare_transfer_run();
    step(DO_STREAM, STREAM_FULL);
    phase("program");
    initial_commit(0, 1'b1, 40);
    step(DO_POLL_COMMIT);
    hold_at(40);

    // Write weights that only the final commit may use
    step(DO_WEIGHTS, 2, 0, 0);
    step(DO_WAIT_BATCH);
  endfunction

  function automatic void finish_transfer_run();
    phase("final segment");
    write(TAIL, REG_CONTROL, 1);
    set_frame_length(field_of(2, HEADER_FRAME_LENGTH));
    arm_frozen(2, 0);
    drain(2);
    step(DO_POLL_COMMIT);
    quiet_reads();
  endfunction

  // The head must be open again: rewrite a pending weight with its own value.
  function automatic void check_head_open();
    step(DO_REWRITE_WEIGHT, 1 + plan_below(CHANNELS));
  endfunction

  // Sweep the core reset over the 53 ns after the tail takes the write, which
  // hold the request's way into the core and the acknowledge's way back
  function automatic int sweep_cycles();
    return int'($ceil(53.0 / period_ns));
  endfunction

  function automatic void plan_reset_arm();
    int step_size = 1;
    int sweep_end = sweep_cycles();
    prepare_transfer_run();

    phase("ring resets across the arm handshake");
    for (int offset = -1; offset <= 6; offset++) begin
      step(DO_ARM, -1);
      step(DO_WAIT_SENT);
      step(DO_AFTER_RING, offset);
      step(DO_RING_RESET, R_RING);
      step(DO_POLL_COMMIT);
      check_head_open();
    end

    phase("no stale commit after the ring resets");
    write(TAIL, REG_CONTROL, 1);
    drain(0);

    phase("core resets across the arm handshake");
    for (int offset = 0; offset < sweep_end; offset += step_size) begin
      if (offset >= 12)
        step_size = 4;
      step(DO_ARM, -1);
      step(DO_WAIT_SENT);
      step(DO_AFTER_CORE, offset - 2);
      step(DO_CORE_RESET, R_CORE, (offset + step_size >= sweep_end) ? 2 : 1, 0);
      step(DO_WAIT_CORE_RESET);
      step(DO_POLL_COMMIT);
      check_head_open();
    end
    finish_transfer_run();
  endfunction

  function automatic void plan_reset_length();
    int step_size = 1;
    int sweep_end = sweep_cycles();
    prepare_transfer_run();

    phase("ring resets across the length handshake");
    for (int offset = -1; offset <= 6; offset++) begin
      write(TAIL, REG_FRAME_LENGTH, 20 + offset);
      step(DO_WAIT_SENT);
      step(DO_AFTER_RING, offset);
      step(DO_RING_RESET, R_RING);
      step(DO_POLL_LENGTH);
      read_back(TAIL, REG_FRAME_LENGTH);
      set_frame_length(field_of(0, HEADER_FRAME_LENGTH));
      read_back(TAIL, REG_STATUS);
      read_back(TAIL, REG_FRAME_LENGTH);
    end

    phase("core resets across the length handshake");
    for (int offset = 0; offset < sweep_end; offset += step_size) begin
      if (offset >= 12)
        step_size = 4;
      write(TAIL, REG_FRAME_LENGTH, 30 + offset);
      step(DO_WAIT_SENT);
      step(DO_AFTER_CORE, offset - 2);
      step(DO_CORE_RESET, R_CORE, (offset + step_size >= sweep_end) ? 2 : 1, 0);
      step(DO_WAIT_CORE_RESET);
      step(DO_POLL_LENGTH);
    end
    finish_transfer_run();
  endfunction

  function automatic void plan_mute();
    int sweep_first = 7;
    int sample;
    step(DO_STREAM, STREAM_FULL);
    phase("program, two tiles muted from the first commit");
    initial_commit(0, 1'b1, commit_of(0, 1, 1) + HOLD);
    step(DO_CALIBRATE);
    step(DO_STREAM, STREAM_RANDOM);
    step(DO_POLL_COMMIT);
    mute_reads();

    phase("mute and unmute in traffic");
    arm_flowing(0, 1, commit_of(0, 2, 1) + HOLD);
    settle_commit(0, 1);
    phase("mute and unmute in stalls of every length");
    step(DO_STREAM, STREAM_STALLS);
    arm_flowing(0, 2, commit_of(0, 3, 1));
    settle_commit(0, 2);

    phase("armed with transmission off in mid-frame");
    step(DO_STREAM, STREAM_RANDOM);
    hold_at(commit_of(0, 3, 1));
    write(TAIL, REG_CONTROL, 0);
    step(DO_WEIGHTS, 0, 3, 0);
    step(DO_WAIT_BATCH);
    step(DO_ARM, commit_of(0, 3, 0));
    step(DO_WAIT_ARMED);
    step(DO_WAIT_CYCLES, 300);
    write(TAIL, REG_CONTROL, 1);
    step(DO_SUPPLY, commit_of(0, 4, 1));
    settle_commit(0, 3);

    phase("armed with transmission off, then frame_sync");
    hold_at(commit_of(0, 4, 1));
    write(TAIL, REG_CONTROL, 0);
    step(DO_WEIGHTS, 0, 4, 0);
    step(DO_WAIT_BATCH);
    step(DO_ARM, commit_of(0, 4, 0));
    step(DO_WAIT_ARMED);
    step(DO_SYNC);
    step(DO_WAIT_CYCLES, 200);
    write(TAIL, REG_CONTROL, 1);
    step(DO_SUPPLY, commit_of(0, 4, 0) + 10);
    settle_commit(0, 4);

    // Frame start 396 follows with no commit.
    phase("cancelled arm");
    hold_at(commit_of(0, 4, 0) + 10);
    step(DO_WEIGHTS, 0, 5, 1);
    step(DO_WAIT_BATCH);
    step(DO_ARM, -1);
    step(DO_WAIT_ARMED);
    write(TAIL, REG_COMMIT, COMMIT_CANCEL);
    step(DO_POLL_COMMIT);
    mute_reads();
    step(DO_STREAM, STREAM_RANDOM);

    // The last tile's mute is written right before the arm and must be taken.
    phase("mute writes from the arm to the acknowledge");
    hold_at(commit_of(0, 5, 1));
    step(DO_WEIGHTS, 0, 5, 1);
    step(DO_HELD, 0, 5);
    step(DO_ARM, commit_of(0, 5, 0));
    step(DO_FLIP_MUTE, node_of_channel(1));
    step(DO_WAIT_ARMED);
    step(DO_WAIT_BATCH);
    step(DO_FLIP_MUTE, node_of_channel(2));

    // Tile addresses above MUTE are not dropped
    write(node_of_channel(5), REG_MUTE + 1, 16'h0001);
    write(node_of_channel(6), 8'hFF, 16'h0001);
    step(DO_SYNC);
    step(DO_FLIP_MUTE, node_of_channel(3));
    step(DO_TAG_FREEZE);
    step(DO_FLIP_MUTE, node_of_channel(4));
    mute_reads();
    step(DO_WAIT_RETURNED);
    write(TAIL, REG_CONTROL, 1);
    step(DO_SUPPLY, commit_of(0, 6, 1));
    settle_commit(0, 5);
    step(DO_CHECK_TAG_HELD);
    mute_reads();

    // The pending mutes then pass frame start 556 with no commit.
    phase("refused arm");
    hold_at(commit_of(0, 6, 1));
    step(DO_WEIGHTS, 0, 6, 0);
    step(DO_WAIT_BATCH);
    step(DO_ARM, commit_of(0, 6, 0));
    step(DO_ARM, -1);
    step(DO_WAIT_ARMED);
    step(DO_SYNC);
    step(DO_SUPPLY, commit_of(0, 6, 0) + 10);
    settle_commit(0, 6);
    read_back(TAIL, REG_COMMIT);
    write(TAIL, REG_STATUS_CLEAR, 1);
    step(DO_WEIGHTS, 0, sweep_first, 0);
    step(DO_WAIT_BATCH);
    mute_reads();

    phase("freeze in each cycle from the commit sample to the drive pins");
    for (int k = 0; k < MUTE_WINDOW; k++) begin
      sample = commit_of(0, sweep_first + k, 0);
      hold_at(sample);
      step(DO_WEIGHTS, 0, sweep_first + k, 0);
      step(DO_WAIT_BATCH);
      step(DO_ARM, sample);
      step(DO_WAIT_ARMED);
      step(DO_SYNC);
      step(DO_MUTE_FREEZE, k);
      step(DO_SUPPLY, sample + 8);
      settle_commit(0, sweep_first + k);
    end

    phase("drain");
    drain(0);
    step(DO_POLL_COMMIT);
    quiet_reads();
    step(DO_MUTE_COVERAGE);
  endfunction

  // Tile writes as the first words that the ring certainly takes after a
  // ring reset, with no arm anywhere
  function automatic void plan_reset_accept();
    phase("weights and mutes of every tile");
    step(DO_RANDOM_WEIGHTS);
    step(DO_WAIT_BATCH);
    step(DO_POLL_COMMIT);
    phase("MUTE write first after a ring reset");
    step(DO_RING_RESET, R_RING);
    step(DO_FLIP_MUTE, 1);
    step(DO_WAIT_RETURNED);
    read_back(1, REG_MUTE);
    phase("weight write first after a ring reset");
    step(DO_RING_RESET, R_RING);
    write(CHANNELS, 0, 16'h1234);
    step(DO_WAIT_RETURNED);
    read_back(CHANNELS, 0);
  endfunction

  // Ring resets on commits that the core holds, and core resets inside ring
  // resets. Tile writes start at the first edge that the ring takes, and the
  // model's rule judges each one.
  function automatic void plan_reset_held();
    // hold points of the cancelled arms, between frame starts 256 and 288 of the vectors
    int cancelled_at [2] = '{270, 275};
    int next_hold;
    step(DO_STREAM, STREAM_FULL);
    phase("program");
    initial_commit(0, 1'b1, commit_of(0, 1, 1));
    step(DO_CALIBRATE);
    step(DO_POLL_COMMIT);

    // The lead puts CONTROL at different edges of the train, and leads 0 and 1
    // offer the writes around the opening on opposite edges.
    for (int commit = 1; commit <= 4; commit++) begin
      next_hold = (commit < 4) ? commit_of(0, commit + 1, 1) : cancelled_at[0];
      phase($sformatf("ring reset on tagged commit %0d, writes from edge %0d, lead %0d",
                      commit, E_RING_ACCEPT, commit - 1));
      hold_at(commit_of(0, commit, 1));
      step(DO_WEIGHTS, 0, commit, 0);
      step(DO_ARM, commit_of(0, commit, 0));
      step(DO_WAIT_ARMED);
      step(DO_WAIT_BATCH);
      step(DO_TAG_FREEZE);
      step(DO_SUPPLY, next_hold);
      step(DO_RING_RESET, R_RING);
      step(DO_HEAD_TRAIN, commit - 1);
      step(DO_WAIT_RETURNED);
      settle_commit(0, commit);
      step(DO_CHECK_TAG_HELD);
      step(DO_EXPECT_COMMIT, OUTCOME_COMMITTED, 1);
    end
    step(DO_HEAD_COVERAGE);

    // The pending weights are those of the last commit, which neither
    // cancelled arm may take.
    step(DO_WEIGHTS, 0, 5, 0);
    step(DO_WAIT_BATCH);
    for (int offset = 0; offset < 2; offset++) begin
      phase($sformatf("ring reset on an arm before its tag, tile write at edge %0d", E_RING_ACCEPT + offset));
      hold_at(cancelled_at[offset]);
      step(DO_ARM, -1);
      step(DO_WAIT_ARMED);
      step(DO_RING_RESET, R_RING);
      step(DO_FLIP_MUTE, node_of_channel(3 + offset), offset);
      step(DO_WAIT_RETURNED);
      step(DO_POLL_COMMIT);
      step(DO_EXPECT_COMMIT, OUTCOME_CANCELLED, 0);
      write(TAIL, REG_CONTROL, 1);
    end

    phase("commit after the cancelled arms");
    arm_frozen(0, 5);
    settle_commit(0, 5);
    drain(0);
    step(DO_POLL_COMMIT);
    quiet_reads();

    phase($sformatf("core reset inside a ring reset, tile write at edge %0d", E_RING_ACCEPT));
    step(DO_NESTED_RESET, 1, 0, 5);
    step(DO_FLIP_MUTE, node_of_channel(6), 0);
    step(DO_WAIT_RETURNED);
    read_back(node_of_channel(6), REG_MUTE);
    step(DO_EXPECT_COMMIT, OUTCOME_NONE, 0);
    initial_commit(1, 1'b1, commit_of(1, 1, 1));
    step(DO_POLL_COMMIT);

    phase($sformatf("core reset inside a ring reset on a tagged commit, tile write at edge %0d", E_RING_ACCEPT));
    hold_at(commit_of(1, 1, 1));
    step(DO_WEIGHTS, 1, 1, 0);
    step(DO_ARM, commit_of(1, 1, 0));
    step(DO_WAIT_ARMED);
    step(DO_WAIT_BATCH);
    step(DO_TAG_FREEZE);
    step(DO_NESTED_RESET, 2, 0, 5);
    step(DO_FLIP_MUTE, node_of_channel(9), 0);
    step(DO_WAIT_RETURNED);
    step(DO_POLL_COMMIT);
    step(DO_EXPECT_COMMIT, OUTCOME_NONE, 0);
    initial_commit(2, 1'b1);
    drain(2);
    step(DO_POLL_COMMIT);
    quiet_reads();
  endfunction

  task automatic build_test(string name);
    step(DO_POWER_UP);
    read_back(0, 0);
    case (name)
      "workload": plan_workload();
      "accept": plan_accept();
      "commit": plan_commit();
      "overload": plan_overload();
      "ring": plan_ring();
      "reset_core": plan_reset_core();
      "reset_ring": plan_reset_ring();
      "reset_both": plan_reset_both();
      "reset_arm": plan_reset_arm();
      "reset_length": plan_reset_length();
      "mute": plan_mute();
      "reset_accept": plan_reset_accept();
      "reset_held": plan_reset_held();
      default: fail($sformatf("unknown test %s", name));
    endcase
    step(DO_WAIT_RETURNED);
    step(DO_WAIT_CYCLES, D_DRIVE + D_OVERLOAD + 8);
  endtask

  // Carrying out a run

  real toggle_from_ns [0:7];
  real toggle_to_ns [0:7];
  int toggle_aim [0:7];
  int toggles_in_flight = 0;

  longint measure_cycle;
  int measure_drive;
  int measure_consumed;
  real measure_ns;

  task automatic guard_tick(inout int guard, input string what);
    guard++;
    if (guard > 50000) begin
      fail($sformatf("timeout waiting for %s", what));
      stop_requested = 1'b1;
      guard = 0;
    end
  endtask

  function automatic int limit_of(int value);
    return (value == WHOLE) ? sample_count() : value;
  endfunction

  task automatic wait_returned();
    int guard = 0;
    for (int id = 0; id < packets_sent; id++)
      while (!packet_returned[id] && !packet_lost[id] && !finished) begin
        @(ring_tick);
        guard_tick(guard, $sformatf("packet %0d", id));
      end
  endtask

  task automatic wait_sent(int id);
    int guard = 0;
    while (!packet_payload_sent[id] && !packet_lost[id] && !finished) begin
      @(ring_tick);
      guard_tick(guard, "a packet to leave");
    end
  endtask

  task automatic read_register_now(int hop, int address, output logic [15:0] value);
    int id;
    send_packet(OP_READ, hop, address, 16'h0000, 0, 0, id);
    wait_returned();
    value = packet_payload_out[id];
    if (packet_lost[id])
      fail($sformatf("read of node %0d address %0d lost", hop, address));
  endtask

  task automatic poll(int address, int bit_index);
    logic [15:0] value;
    for (int k = 0; k < 60; k++) begin
      read_register_now(TAIL, address, value);
      if (value[bit_index] === 1'b0)
        return;
    end
    fail($sformatf("tail register %0d bit %0d stays set (%04h)", address, bit_index, value));
  endtask

  // Slot of the cycle that starts at a given time, with the stream running
  // at full rate except in the freezes that are already on their way.
  // The spans are whole cycles, and a cast to int rounds to the nearest.
  function automatic int predicted_slot(real at_ns);
    int cycles = int'((at_ns - core_edge_ns) / period_ns);
    real from_ns;
    real to_ns;
    for (int k = 0; k < toggles_in_flight; k++) begin
      from_ns = (toggle_from_ns[k] > core_edge_ns) ? toggle_from_ns[k] : core_edge_ns;
      to_ns = (toggle_to_ns[k] < at_ns) ? toggle_to_ns[k] : at_ns;
      if (to_ns > from_ns)
        cycles -= int'((to_ns - from_ns) / period_ns);
    end
    return (slot + cycles) % 4;
  endfunction

  // Start of the first frozen cycle for a CONTROL write whose payload the
  // head takes at a given time
  function automatic real freeze_time(real head_ns);
    return clk_edge_after(head_ns + TAIL * RING_PERIOD_NS) + control_latency_edges * period_ns;
  endfunction

  // A requested stall has ended once the stream is full again
  function automatic bit stall_settled();
    return stall_request == 0 && stream_skip == 0 && (slot != 0 || full);
  endfunction

  // Drop the freezes that have ended, which no prediction counts any more
  task automatic forget_past_toggles();
    int kept = 0;
    for (int k = 0; k < toggles_in_flight; k++)
      if (toggle_to_ns[k] >= core_edge_ns) begin
        toggle_from_ns[kept] = toggle_from_ns[k];
        toggle_to_ns[kept] = toggle_to_ns[k];
        toggle_aim[kept] = toggle_aim[k];
        kept++;
      end
    toggles_in_flight = kept;
  endtask

  // A slot that no freeze has shown yet and no freeze on its way aims at
  function automatic bit slot_wanted(int target);
    if (freeze_slot_seen[target])
      return 1'b0;
    for (int k = 0; k < toggles_in_flight; k++)
      if (toggle_aim[k] == target && toggle_from_ns[k] + period_ns > core_edge_ns + 0.001)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_slots_frozen();
    return freeze_slot_seen[0] && freeze_slot_seen[1] && freeze_slot_seen[2] && freeze_slot_seen[3];
  endfunction

  // Freeze the running stream with the transmit enable, aiming the first
  // frozen cycle at each slot from the measured latency.
  task automatic toggle_transmit(int stop_at);
    int attempts = 0;
    int shift;
    int target;
    int off_id;
    int on_id;
    bit aimed;
    real off_ns;
    real start_ns;
    real last_resume_ns = 0.0;
    real send_offset_ns = 3 * RING_PERIOD_NS;

    if (control_latency_ns < 0.0) begin
      fail("bench: transmit enable latency not measured");
      return;
    end
    toggles_in_flight = 0;
    while (attempts < 16 && consumed < stop_at && !all_slots_frozen()) begin

      // Wait for a ring edge that puts the freeze in a wanted slot. A clk
      // period that divides the ring_clk period reaches only every other slot
      // from one phase. Where neither of the next two edges reaches one and
      // no freeze is on its way, stall the stream by the missing cycles and
      // aim at the edge after next.
      aimed = 1'b0;
      for (int tries = 0; tries < 12 && !aimed && !all_slots_frozen(); tries++) begin
        @(ring_tick);
        forget_past_toggles();
        start_ns = $realtime;
        off_ns = freeze_time(start_ns + send_offset_ns);
        target = predicted_slot(off_ns);
        if (!stall_settled() || off_ns <= last_resume_ns + 3 * RING_PERIOD_NS) begin
          aimed = 1'b0;
        end else if (slot_wanted(target)) begin
          aimed = 1'b1;
        end else if (toggles_in_flight == 0 && !slot_wanted(predicted_slot(off_ns + RING_PERIOD_NS))) begin
          target = 0;
          while (target < 3 && !slot_wanted(target))
            target++;
          shift = (predicted_slot(freeze_time(start_ns + send_offset_ns + 2 * RING_PERIOD_NS)) + 4 - target) % 4;
          if (shift != 0) begin
            stall_request = shift;
            stalls_aimed++;
            @(ring_tick);
            tries++;
          end
        end
      end
      stall_request = 0;

      // Switch the enable off and on again, and record the freeze on its way
      if (aimed) begin
        send_packet(OP_WRITE, TAIL, REG_CONTROL, 16'h0000, 0, 0, off_id);
        send_packet(OP_WRITE, TAIL, REG_CONTROL, 16'h0001, 2, 0, on_id);
        wait_sent(off_id);
        send_offset_ns = $realtime - start_ns;
        off_ns = freeze_time($realtime);
        wait_sent(on_id);
        last_resume_ns = freeze_time($realtime);
        forget_past_toggles();
        if (toggles_in_flight < 8) begin
          toggle_from_ns[toggles_in_flight] = off_ns;
          toggle_to_ns[toggles_in_flight] = last_resume_ns;
          toggle_aim[toggles_in_flight] = target;
          toggles_in_flight++;
        end
        attempts++;
      end
    end
    wait_returned();
    repeat (MARGIN) @(ring_tick);
    toggles_in_flight = 0;
    note($sformatf("transmit enable switched off %0d times, freezes seen in slots 3..0: %b%b%b%b, %0d stalls aimed",
                   attempts, freeze_slot_seen[3], freeze_slot_seen[2], freeze_slot_seen[1], freeze_slot_seen[0],
                   stalls_aimed));
  endtask

  // Ring reset edge less the last ring edge before ring_rst_n falls
  int cut_delay = 0;

  // Time a ring reset so that the payload of a weight write reaches its node
  // in the node's first reset cycle, where it must be lost. The reset edge is
  // taken from the last word on ring_out. This holds only while every node
  // enters reset in the same cycle, as every node leaves it in the same cycle.
  task automatic cut_weight_write(int node, int part, bit calibrate);
    localparam int FILLERS = CHANNELS / 2 + 1;
    int guard = 0;
    int id;
    longint target;
    longint fall_ring;
    longint reset_ring;
    longint reach;
    logic [15:0] old_value;
    logic [15:0] new_value;
    bit written;

    // Start from an idle ring and a known weight
    wait_returned();
    if (!weight_known[node][part] || send_queue.size() > 0) begin
      fail($sformatf("bench: weight %0d of node %0d not known before the cut", part, node));
      return;
    end
    old_value = weight_value[node][part];
    new_value = 16'(ring_below(65536));
    if (register_value(part, new_value) == old_value)
      new_value = ~new_value;

    // Queue fillers that keep ring_out busy, then the write
    cut_active = 1'b1;
    cut_start_pop = -1;
    cut_payload_pop = -1;
    for (int k = 0; k < FILLERS; k++) begin
      send_packet(OP_NOP, ring_below(32), ring_below(256), 16'(ring_below(65536)), 0, 0, id);
      if (k == 0)
        cut_first = id;
    end
    send_packet(OP_WRITE, node, part, new_value, 0, 0, cut_write);
    while (cut_start_pop < 0 && !finished) begin
      @(ring_tick);
      guard_tick(guard, "the first filler to leave");
    end

    // Drop ring_rst_n after the edge that puts the node's reset on the payload
    target = cut_start_pop + 2 * FILLERS + 2 + node - (calibrate ? 0 : cut_delay);
    if (ring_cycle >= target)
      fail($sformatf("bench: ring reset for node %0d cannot be placed", node));
    while (ring_cycle < target && !finished)
      @(ring_tick);
    #(RING_PERIOD_NS * (0.2 + 0.6 * plan_below(100) / 100.0));
    fall_ring = ring_cycle;
    ring_rst_n = 1'b0;
    repeat (R_RING) @(ring_tick);
    #(RING_PERIOD_NS * (0.2 + 0.6 * plan_below(100) / 100.0));
    ring_rst_n = 1'b1;

    // Stop the train before the first cycle that the ring certainly takes
    while (ring_high + 1 < R_RING_ACCEPT && !finished)
      @(ring_tick);
    cut_active = 1'b0;
    send_queue.delete();

    // Read the reset edge from ring_out, with fillers on both sides of it
    reset_ring = last_out_ring;
    reach = cut_payload_pop + 1 + node;
    if (cut_payload_pop < 0 || reset_ring <= fall_ring || reset_ring - RING_DELAY <= cut_start_pop
        || reset_ring - RING_DELAY > cut_payload_pop) begin
      fail($sformatf("bench: ring_out shows no reset edge for node %0d (edge %0d, ring_rst_n fell after %0d)",
                     node, reset_ring, fall_ring));
      return;
    end
    written = (reach < reset_ring);
    if (calibrate) begin
      cut_delay = int'(reset_ring - fall_ring);
      note($sformatf("ring_out stops %0d ring edges after ring_rst_n falls", cut_delay));
    end else if (reach != reset_ring) begin
      fail($sformatf("coverage: the payload for node %0d reached it %0d cycles from its reset", node, reach - reset_ring));
    end

    // Expect the old value unless the payload arrived before the reset
    weight_value[node][part] = written ? register_value(part, new_value) : old_value;
    weight_known[node][part] = 1'b1;
    weight_sent[node][part] = weight_value[node][part];
    weight_sent_known[node][part] = 1'b1;
    if (written)
      note($sformatf("write %04h to node %0d weight %0d taken %0d cycles before a ring reset",
                     new_value, node, part, reset_ring - reach));
    else
      note($sformatf("write %04h to node %0d weight %0d lost in the first cycle of a ring reset",
                     new_value, node, part));
  endtask

  task automatic random_packet();
    int id;
    int hop;
    int address;
    int choice;
    logic [2:0] opcode;
    logic [15:0] payload = 16'(ring_below(65536));
    int header_gap = (ring_below(4) == 0) ? ring_below(4) : 0;
    int payload_gap = (ring_below(4) == 0) ? ring_below(5) : 0;

    choice = ring_below(10);
    opcode = ring_below(2) ? OP_WRITE : OP_READ;
    hop = TAIL;
    address = ring_below(256);
    if (choice < 3) begin
      // packets that no node acts on
      opcode = 3'(ring_below(8));
      if (opcode == OP_WRITE || opcode == OP_READ)
        opcode = OP_NOP + 3'(ring_below(2)) * OP_DROPPED;
      hop = ring_below(32);
    end else if (choice < 5) begin
      // hop counts past the tail
      hop = RING_DELAY + ring_below(32 - RING_DELAY);
    end else if (choice < 7) begin
      // tile registers
      hop = 1 + ring_below(CHANNELS);
      if (ring_below(3) != 0)
        address = ring_below(3);
      if (opcode == OP_WRITE && address <= REG_MUTE) begin
        weight_sent[hop][address] = register_value(address, payload);
        weight_sent_known[hop][address] = 1'b1;
      end
    end else if (choice < 8) begin
      // head
      hop = 0;
      if (ring_below(2) != 0)
        address = 0;
    end else begin
      // tail, without arming, enabling or a length transfer
      address = ring_below(8);
      if (opcode == OP_WRITE && (address == REG_CONTROL || address == REG_FRAME_LENGTH))
        address = 6 + ring_below(250);
      if (opcode == OP_WRITE && address == REG_COMMIT && (payload == COMMIT_ARM || payload == COMMIT_CANCEL))
        payload = 16'h0004;
    end
    send_packet(opcode, hop, address, payload, header_gap, payload_gap, id);
  endtask

  task automatic check_refused_length(int first, int second);
    logic [15:0] status;
    logic [15:0] length;
    read_register_now(TAIL, REG_STATUS, status);
    read_register_now(TAIL, REG_FRAME_LENGTH, length);
    note($sformatf("back-to-back length writes: length_refused %b, FRAME_LENGTH %0d", status[2], length));
    if (status[2] === 1'b1 && length != first)
      fail($sformatf("second length write refused, but FRAME_LENGTH reads %0d", length));
    if (status[2] === 1'b0 && length != second)
      fail($sformatf("second length write taken, but FRAME_LENGTH reads %0d", length));
    frame_length_value = length;
    frame_length_known = 1'b1;
    length_refused_expected = int'(status[2]);
  endtask

  // Write STATUS_CLEAR while the stream underruns, and end the underruns in the
  // middle of the ring cycle that carries the clear to the core. The clear acts
  // once, behind the two-flop synchronizer and its edge detector, at the third
  // clk edge after the tail takes it, so the underruns that follow it must
  // stay set.
  task automatic clear_in_underrun();
    int id;
    real clear_ns;
    real after_ns;
    real earliest_ns;
    real latest_ns;
    logic [15:0] value;

    if (!transmit_value || transmit_pending > 0 || run_low_cycles < 16) begin
      fail("bench: no steady underrun before the clear");
      return;
    end
    send_packet(OP_WRITE, TAIL, REG_STATUS_CLEAR, 16'h0000, 0, 0, id);
    wait_sent(id);
    clear_ns = $realtime + TAIL * RING_PERIOD_NS;

    // Resume the stream at full rate from the fifth clk edge after the clear
    // reaches the tail, so that the last underrun ends at the sixth
    stream_mode = STREAM_FULL;
    release_to = WHOLE;
    release_ns = clk_edge_after(clear_ns) + 4 * period_ns;
    wait_returned();
    repeat (2 * MARGIN) @(ring_tick);

    // Judge only an end after the fourth edge, one past the clear, and a cycle
    // before the clear pulse ends
    after_ns = last_underrun_ns - clear_ns;
    earliest_ns = clk_edge_after(clear_ns) + 3 * period_ns - clear_ns;
    latest_ns = RING_PERIOD_NS - period_ns;
    note($sformatf("last underrun %0.1f ns after the clear reached the tail, window %0.1f to %0.1f ns",
                   after_ns, earliest_ns, latest_ns));
    if (after_ns < earliest_ns - 0.001 || after_ns > latest_ns)
      fail($sformatf("bench: the underruns ended %0.1f ns after the clear, outside %0.1f to %0.1f ns",
                     after_ns, earliest_ns, latest_ns));
    read_register_now(TAIL, REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS %04h: underrun not kept after the clear", value));
  endtask

  // Read COMMIT_STATUS and compare busy, outcome and count exactly
  task automatic expect_commit_status(int outcome, int count);
    logic [15:0] value;
    read_register_now(TAIL, REG_COMMIT, value);
    note($sformatf("COMMIT_STATUS %04h: busy %b, committed %b, cancelled %b, count %0d",
                   value, value[0], value[1], value[4], value[15:8]));
    if (value[0] !== 1'b0 || outcome_of(value) != outcome || value[15:8] !== 8'(count))
      fail($sformatf("COMMIT_STATUS %04h, expected busy 0, %s and count %0d", value, outcome_names(outcome), count));
  endtask

  // Write the opposite of a tile's pending mute
  task automatic flip_mute(int node, int gap = 0);
    int id;
    bit mute = weight_sent[node][REG_MUTE][0];
    send_packet(OP_WRITE, node, REG_MUTE, {15'(ring_below(32768)), !mute}, gap, 0, id);
    note($sformatf("MUTE %0d to node %0d queued as packet %0d, pending mute %0d", !mute, node, id, mute));
  endtask

  // Freeze the stream with the transmit enable a given number of enabled
  // cycles after the commit sample, which is released at the matching edge.
  // The samples that follow it run at full rate up to the freeze.
  task automatic mute_freeze(int offset);
    int guard = 0;
    int id;
    real freeze_ns;
    if (control_latency_ns < 0.0 || commit_state != ARMED || consumed != supply_limit) begin
      fail("bench: no transmit enable latency, no arm or no held stream for the mute freeze");
      return;
    end
    stream_mode = STREAM_FULL;
    send_packet(OP_WRITE, TAIL, REG_CONTROL, 16'h0000, 0, 0, id);
    wait_sent(id);
    freeze_tail_ns = $realtime + TAIL * RING_PERIOD_NS;
    freeze_ns = clk_edge_after(freeze_tail_ns) + control_latency_edges * period_ns;
    release_to = consumed + offset / 4 + 2;
    release_ns = freeze_ns - (offset + 2) * period_ns;
    freeze_target = offset;
    freeze_watch = 1;
    while (freeze_watch != 0 && !finished) begin
      @(core_tick);
      guard_tick(guard, "the freeze after the commit sample");
    end
    send_packet(OP_WRITE, TAIL, REG_CONTROL, 16'h0001, 0, 0, id);
  endtask

  // One tile write of a train: a weight part or the opposite of the pending
  // mute, so that a write taken under the held commit would change it
  task automatic train_write(int count, int gap);
    int id;
    int node = 1 + (5 * count) % CHANNELS;
    int part = count % 3;
    logic [15:0] value = 16'(ring_below(65536));
    if (part == REG_MUTE)
      value[0] = !weight_sent[node][REG_MUTE][0];
    else if (weight_sent_known[node][part] && value == weight_sent[node][part])
      value = ~value;
    send_packet(OP_WRITE, node, part, value, gap, 0, id);
    packet_train[id] = 1'b1;
  endtask

  // Offer tile writes back to back from the first edge that the ring takes
  // after a ring reset on a held commit, with the CONTROL write that lets the
  // commit end. Lead 0 writes CONTROL first, lead 1 leaves an edge behind it,
  // and leads 2 and 3 put a tile write at the first and second edge ahead of
  // it. The train stops two edges past the first edge that the rule opens.
  task automatic head_train(int lead);
    int guard = 0;
    int count = 0;
    int gap = 0;
    int first = -1;
    int id;
    if (!core_holding || send_queue.size() > 0) begin
      fail("bench: no held commit or a busy ring for the train");
      return;
    end
    train_last_edge = -1;
    if (lead >= 2) begin
      train_write(count, lead - 2);
      count++;
    end
    send_packet(OP_WRITE, TAIL, REG_CONTROL, 16'h0001, 0, 0, id);
    gap = (lead == 1) ? 1 : 0;
    while (!finished) begin
      if (!core_holding && first < 0)
        head_first_edge(first);
      if (first >= 0 && train_last_edge >= first + 2)
        break;
      if (send_queue.size() < 2) begin
        train_write(count, gap);
        count++;
        gap = 0;
      end
      @(ring_tick);
      guard_tick(guard, "the held commit to end");
    end
    note($sformatf("train of %0d tile writes, first edge that takes one %0d, last offered at %0d",
                   count, first, train_last_edge));
  endtask

  task automatic check_head_coverage();
    string seen = "";
    for (int edge_number = E_RING_ACCEPT; edge_number <= head_first_latest && edge_number < 64; edge_number++) begin
      seen = {seen, head_edge_seen[edge_number] ? "1" : "0"};
      if (!head_edge_seen[edge_number])
        fail($sformatf("coverage: no tile write at ring edge %0d after a ring reset on a held commit", edge_number));
    end
    note($sformatf("tile writes at ring edges %0d to %0d after the ring resets: %s", E_RING_ACCEPT, head_first_latest, seen));
    if (head_first_latest == 0)
      fail("coverage: no held commit ended in a train");
    if (!head_before_seen || !head_first_seen)
      fail($sformatf("coverage: writes at the last dropping edge %0d, at the first taking edge %0d",
                     head_before_seen, head_first_seen));
  endtask

  // Reset the core inside a ring reset, both at their minimum length. The core
  // reset falls a given number of ring edges after the ring reset, fewer where
  // R_CORE cycles of clk would outlast the ring reset.
  task automatic nested_reset(int delay);
    int latest = R_RING - int'($ceil((R_CORE + 2) * period_ns / RING_PERIOD_NS));
    if (latest < 1) begin
      fail("bench: a core reset of R_CORE cycles does not fit inside a ring reset of R_RING cycles");
      return;
    end
    if (delay > latest) begin
      note($sformatf("core reset %0d ring edges into the ring reset, not %0d", latest, delay));
      delay = latest;
    end
    fork
      ring_reset(R_RING);
      begin
        @(posedge ring_clk);
        repeat (delay) @(posedge ring_clk);
        core_reset(R_CORE);
      end
    join
  endtask

  task automatic check_mute_coverage();
    string seen = "";
    for (int k = 0; k < MUTE_WINDOW; k++) begin
      seen = {seen, mute_freeze_seen[k] ? "1" : "0"};
      if (!mute_freeze_seen[k])
        fail($sformatf("coverage: no freeze %0d enabled cycles after a commit sample", k));
    end
    note($sformatf("freezes after 0 to %0d enabled cycles of a commit sample: %s", MUTE_WINDOW - 1, seen));
  endtask

  task automatic check_coverage();
    note($sformatf("stalls of 1, 2, 3, 4, 5+ cycles: %0d %0d %0d %0d %0d, back to back %0d, long %0d",
                   stalls_by_length[1], stalls_by_length[2], stalls_by_length[3], stalls_by_length[4],
                   stalls_by_length[5], back_to_back_stalls, long_stalls));
    for (int k = 1; k < 5; k++)
      if (stalls_by_length[k] == 0)
        fail($sformatf("coverage: no stall of %0d cycles", k));
    if (stalls_by_length[5] == 0)
      fail("coverage: no stall of 5 cycles or more");
    if (back_to_back_stalls == 0 || long_stalls == 0)
      fail("coverage: no back-to-back or no long stall");
    for (int k = 0; k < 4; k++)
      if (!freeze_slot_seen[k])
        fail($sformatf("coverage: transmit enable never froze the stream in slot %0d", k));
  endtask

  task automatic measure(bit last);
    real cycles_per_sample;
    real drive_rate;
    if (!last) begin
      measure_cycle = core_cycle;
      measure_drive = drive_count;
      measure_consumed = consumed;
      measure_ns = $realtime;
      return;
    end
    cycles_per_sample = real'(core_cycle - measure_cycle) / (consumed - measure_consumed);
    drive_rate = 4.0 * CHANNELS * (drive_count - measure_drive) / real'(core_cycle - measure_cycle);
    $display("FIGURE input_cycles_per_sample %0.3f", cycles_per_sample);
    $display("FIGURE drive_samples_per_cycle %0.3f", drive_rate);
    $display("FIGURE workload_from_ns %0.1f", measure_ns);
    $display("FIGURE workload_to_ns %0.1f", $realtime);
    if (cycles_per_sample > 4.0 || drive_rate < 4.0 * CHANNELS)
      fail($sformatf("throughput %0.3f cycles a sample, %0.3f drive samples a cycle", cycles_per_sample, drive_rate));
  endtask

  task automatic execute();
    int guard;
    int first;
    int second;
    int third;
    int id;
    logic [15:0] value;
    logic [31:0] weights;

    for (int k = 0; k < step_code.size() && !finished; k++) begin
      first = step_first[k];
      second = step_second[k];
      third = step_third[k];
      guard = 0;
      case (step_code[k])
        DO_PHASE: note($sformatf("phase %s (segment %0d, %0d samples consumed)", phase_names[first], segment_index, consumed));
        DO_POWER_UP: power_up();
        DO_STREAM: stream_mode = first;
        DO_SUPPLY: begin
          if (consumed > limit_of(first))
            fail($sformatf("bench: %0d samples consumed before the hold at %0d", consumed, limit_of(first)));
          supply_limit = limit_of(first);
        end
        DO_WAIT_CONSUMED:
          while (consumed < first && !finished) begin
            @(core_tick);
            guard_tick(guard, $sformatf("sample %0d (%0d consumed)", first, consumed));
          end
        DO_WAIT_MORE: begin
          first += consumed;
          while (consumed < first && !finished) begin
            @(core_tick);
            guard_tick(guard, $sformatf("sample %0d (%0d consumed)", first, consumed));
          end
        end
        DO_WAIT_FROZEN:
          while ((consumed < supply_limit && consumed < sample_count()) || run_low_cycles < 16) begin
            @(core_tick);
            guard_tick(guard, "the stream to freeze");
            if (finished)
              break;
          end
        DO_WAIT_CYCLES: repeat (first) @(core_tick);
        DO_WAIT_RING: repeat (first) @(ring_tick);
        DO_SEND: send_packet(3'(first), second, third, 16'(step_fourth[k]), step_fifth[k], step_sixth[k], id);
        DO_WEIGHTS: write_weights_of(first, second, third[0]);
        // The held tile's mute goes last, right before the arm
        DO_HELD:
          if (held_node > 0) begin
            weights = 32'(commit_of(first, second, 3 + channel_of_node(held_node)));
            write_weight(held_node, 0, weights[31:16]);
            write_weight(held_node, 1, weights[15:0]);
            if (mute_differs(held_node, mute_of(first, second, channel_of_node(held_node))))
              write_mute(held_node, mute_of(first, second, channel_of_node(held_node)));
            held_node = -1;
          end
        DO_ARM: begin
          send_packet(OP_WRITE, TAIL, REG_COMMIT, COMMIT_ARM, 0, 0, id);
          packet_plan[id] = first;
        end
        DO_WAIT_SENT: begin
          wait_sent(packets_sent - 1);
          reference_ns = $realtime + TAIL * RING_PERIOD_NS;
        end
        DO_WAIT_ARMED: begin
          wait_sent(packets_sent - 1);
          if (!arm_accepted_flag)
            fail("bench: arm not taken");
          arm_accepted_flag = 1'b0;
          while ($realtime < arm_certain_ns + period_ns && !finished)
            @(core_tick);
        end
        DO_WAIT_RETURNED: wait_returned();
        DO_WAIT_BATCH: begin
          wait_returned();
          while (batch.size() > 0) begin
            id = batch.pop_front();
            if (packet_lost[id] || packet_dropped[id])
              fail($sformatf("weight write %04h (packet %0d) not taken", packet_header[id], id));
          end
        end
        DO_POLL_COMMIT: poll(REG_COMMIT, 0);
        DO_POLL_LENGTH: poll(REG_STATUS, 1);
        DO_CORE_RESET: begin
          next_segment = second;
          supply_after_reset = limit_of(third);
          core_reset_busy = 1'b1;

          // Take the length into the new process before the loop moves on.
          fork
            automatic int cycles = first;
            core_reset(cycles);
          join_none
        end
        DO_WAIT_CORE_RESET:
          while (core_reset_busy && !finished)
            @(core_tick);
        DO_RING_RESET: ring_reset(first);
        DO_SYNC: begin
          sync_request = 1'b1;
          while (sync_request && !finished)
            @(core_tick);
        end
        DO_TOGGLE: toggle_transmit(first);
        DO_REFUSED: check_refused_length(first, second);
        DO_AFTER_RING:
          while ($realtime < reference_ns + (first - 1) * RING_PERIOD_NS - 0.5 && !finished)
            @(ring_tick);
        DO_AFTER_CORE:
          while ($realtime < reference_ns + first * period_ns && !finished)
            @(core_tick);
        DO_MEASURE: measure(first[0]);
        DO_COVERAGE: check_coverage();
        DO_EXPECT_OVERLOAD: begin
          read_register_now(TAIL, REG_OVERLOAD, value);
          note($sformatf("OVERLOAD %04h", value));
          if (value === 16'h0000)
            fail("OVERLOAD empty after clipping");
        end
        DO_RANDOM_PACKETS:
          for (int n = 0; n < first; n++)
            random_packet();
        DO_REWRITE_WEIGHT: write_weight(first, 0, weight_sent[first][0]);
        DO_CALIBRATE: begin
          send_packet(OP_WRITE, TAIL, REG_CONTROL, 16'h0000, 0, 0, id);
          wait_sent(id);
          calibration_tail_ns = $realtime + TAIL * RING_PERIOD_NS;
          calibrating = 1'b1;
          send_packet(OP_WRITE, TAIL, REG_CONTROL, 16'h0001, 3, 0, id);
          wait_returned();
          repeat (4) @(ring_tick);
          if (calibrating)
            fail("bench: the transmit enable froze no running stream");
          calibrating = 1'b0;
        end
        DO_TAG_FREEZE: begin
          // Time the transmit enable off so that the commit sample is
          // consumed two cycles before the freeze, with its tag in flight.
          if (control_latency_ns < 0.0 || commit_state != ARMED) begin
            fail("bench: no transmit enable latency or no arm for the tag freeze");
          end else begin
            stream_mode = STREAM_FULL;
            send_packet(OP_WRITE, TAIL, REG_CONTROL, 16'h0000, 0, 0, id);
            wait_sent(id);
            release_ns = freeze_time($realtime) - 3 * period_ns;
            tag_watch = 1'b1;
            while (tag_watch && !finished) begin
              @(core_tick);
              guard_tick(guard, "the freeze after the commit sample");
            end
          end
        end
        DO_CHECK_TAG_HELD: begin
          if (!tag_held)
            fail("coverage: the freeze missed the tag in flight");
          else if (pulse_cycle - tag_cycle < 40)
            fail($sformatf("status_commit %0d cycles after its commit sample, through a freeze", pulse_cycle - tag_cycle));
          tag_held = 1'b0;
        end
        DO_CUT: cut_weight_write(first, second, third[0]);
        DO_EXPECT_COMMIT: expect_commit_status(first, second);
        DO_CLEAR_UNDERRUN: clear_in_underrun();
        DO_RANDOM_WEIGHTS:
          for (int node = 1; node <= CHANNELS; node++) begin
            write_weight(node, 0, 16'(ring_below(65536)));
            write_weight(node, 1, 16'(ring_below(65536)));
            write_weight(node, REG_MUTE, 16'(ring_below(65536)));
          end
        DO_FLIP_MUTE: flip_mute(first, second);
        DO_MUTE_FREEZE: mute_freeze(first);
        DO_MUTE_COVERAGE: check_mute_coverage();
        DO_HEAD_TRAIN: head_train(first);
        DO_HEAD_COVERAGE: check_head_coverage();
        DO_NESTED_RESET: begin
          next_segment = first;
          supply_after_reset = limit_of(second);
          nested_reset(third);
        end
        default: fail($sformatf("bench: unknown step %0d", step_code[k]));
      endcase
    end
  endtask
