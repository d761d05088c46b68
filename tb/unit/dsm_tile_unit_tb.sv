// Tile unit testbench

`timescale 1ns/1ps

module dsm_tile_unit_tb;

  // Enabled cycles from the strobe of b[j] to the drive load of group 2j
  localparam int LATENCY = 11;
  localparam int SAMPLES = 160;
  localparam int SPARE = 8;
  localparam int TOTAL = SAMPLES + SPARE;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [15:0] bcast_i;
  logic [15:0] bcast_q;
  logic        bcast_strobe;
  logic        bcast_commit;
  logic        tile_run;
  logic        tile_rst;
  logic        tile_ring_rst;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [19:0] drive_data;
  logic        overload;
  logic        scan_en;
  logic [4:0]  scan_in;
  logic [4:0]  scan_out;

  // Take the clk period from +period_ns, which run.sh reads from the design description
  real half_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", half_period_ns) || half_period_ns <= 0.0) begin
      $display("UNIT FAIL: no +period_ns");
      $error("no +period_ns");
      $finish;
    end
    half_period_ns = half_period_ns / 2.0;
    forever #(half_period_ns) clk = ~clk;
  end

  always #5.0 ring_clk = ~ring_clk;

  dsm_tile dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .bcast_i        (bcast_i),
    .bcast_q        (bcast_q),
    .bcast_strobe   (bcast_strobe),
    .bcast_commit   (bcast_commit),
    .tile_run       (tile_run),
    .tile_rst       (tile_rst),
    .tile_ring_rst  (tile_ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .drive_data     (drive_data),
    .overload       (overload),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int errors = 0;
  int checked_groups = 0;
  int checked_words = 0;
  int overload_groups = 0;
  int reset_cycles = 40;

  // HB2 outputs of a segment that bit 2 of the sum alone decides
  int bit2_outputs [2];

  // Reference sequences of one segment
  longint b_i [TOTAL];
  longint b_q [TOTAL];
  longint w_i [TOTAL];
  longint w_q [TOTAL];
  longint p_i [TOTAL];
  longint p_q [TOTAL];
  longint y2_i [2*TOTAL];
  longint y2_q [2*TOTAL];
  longint y3_i [4*TOTAL];
  longint y3_q [4*TOTAL];
  longint h_i [8*TOTAL];
  longint h_q [8*TOTAL];
  longint x [8*TOTAL];
  longint d [8*TOTAL];
  logic [4:0] v [8*TOTAL];
  logic       ovl [8*TOTAL];

  // Ring reference state
  logic        model_expect_payload;
  logic        model_write_here;
  logic        model_read_here;
  logic [7:0]  model_address;
  logic [15:0] model_weight_i;
  logic [15:0] model_weight_q;
  logic        model_known_i;
  logic        model_known_q;
  logic        model_mute;
  logic        model_known_mute;

  // Vectors from the reference model, when given
  string       vector_prefix;
  logic        use_vectors;
  string       half_case;
  logic [31:0] vector [6 + TOTAL + 2 * SAMPLES];
  int          model_groups = 0;

  // Second weight of a segment, written by its own process
  logic        second_request = 1'b0;
  logic        ring_done;
  logic [15:0] second_i;
  logic [15:0] second_q;

  function automatic longint round_shift(longint value, int shift);
    longint offset;
    offset = (longint'(1) <<< (shift - 1)) - ((value < 0) ? 1 : 0);
    return (value + offset) >>> shift;
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic longint to_signed16(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint tap_y2(int rail, int index);
    if (index < 0) begin
      return 0;
    end
    return (rail == 0) ? y2_i[index] : y2_q[index];
  endfunction

  function automatic longint tap_p(int rail, int index);
    if (index < 0) begin
      return 0;
    end
    return (rail == 0) ? p_i[index] : p_q[index];
  endfunction

  function automatic longint tap_y3(int rail, int index);
    if (index < 0) begin
      return 0;
    end
    return (rail == 0) ? y3_i[index] : y3_q[index];
  endfunction

  // Compute the expected groups of one segment, sample index by sample index
  task automatic compute_reference();
    longint acc;
    longint u;
    longint y;
    longint code;
    longint d2;
    longint d4;
    longint c2 [4];
    longint c3 [3];
    longint c4 [2];
    c2 = '{-5, 49, -245, 1225};
    c3 = '{3, -25, 150};
    c4 = '{-1, 9};

    for (int j = 0; j < TOTAL; j++) begin
      p_i[j] = sat16(round_shift(w_i[j] * b_i[j] - w_q[j] * b_q[j], 15));
      p_q[j] = sat16(round_shift(w_i[j] * b_q[j] + w_q[j] * b_i[j], 15));
    end

    for (int rail = 0; rail < 2; rail++) begin
      bit2_outputs[rail] = 0;
      for (int s = 0; s < TOTAL; s++) begin
        acc = 0;
        for (int k = 0; k < 4; k++) begin
          acc += c2[k] * (tap_p(rail, s - k) + tap_p(rail, s - 7 + k));
        end

        // Count checked outputs that change with bit 2 cleared (a negative half plus 4)
        if (s < SAMPLES && sat16(round_shift(acc, 11)) != sat16(round_shift(acc & ~longint'(4), 11))) begin
          bit2_outputs[rail]++;
        end
        if (rail == 0) begin
          y2_i[2*s] = tap_p(rail, s - 4);
          y2_i[2*s+1] = sat16(round_shift(acc, 11));
        end else begin
          y2_q[2*s] = tap_p(rail, s - 4);
          y2_q[2*s+1] = sat16(round_shift(acc, 11));
        end
      end
      for (int s = 0; s < 2*TOTAL; s++) begin
        acc = 0;
        for (int k = 0; k < 3; k++) begin
          acc += c3[k] * (tap_y2(rail, s - k) + tap_y2(rail, s - 5 + k));
        end
        if (rail == 0) begin
          y3_i[2*s] = tap_y2(rail, s - 3);
          y3_i[2*s+1] = sat16(round_shift(acc, 8));
        end else begin
          y3_q[2*s] = tap_y2(rail, s - 3);
          y3_q[2*s+1] = sat16(round_shift(acc, 8));
        end
      end
      for (int s = 0; s < 4*TOTAL; s++) begin
        acc = 0;
        for (int k = 0; k < 2; k++) begin
          acc += c4[k] * (tap_y3(rail, s - k) + tap_y3(rail, s - 3 + k));
        end
        if (rail == 0) begin
          h_i[2*s] = tap_y3(rail, s - 2);
          h_i[2*s+1] = sat16(round_shift(acc, 4));
        end else begin
          h_q[2*s] = tap_y3(rail, s - 2);
          h_q[2*s+1] = sat16(round_shift(acc, 4));
        end
      end
    end

    for (int n = 0; n < 8*TOTAL; n++) begin
      case (n % 4)
        0: x[n] = h_i[n];
        1: x[n] = sat16(-h_q[n]);
        2: x[n] = sat16(-h_i[n]);
        default: x[n] = h_q[n];
      endcase
      u = x[n] - (x[n] >>> 3);
      d2 = (n >= 2) ? d[n-2] : 0;
      d4 = (n >= 4) ? d[n-4] : 0;
      y = u - 2 * d2 - d4;
      d[n] = y & 2047;
      code = y >>> 11;
      ovl[n] = (code < -16) || (code > 15);
      if (code < -16) begin
        code = -16;
      end
      if (code > 15) begin
        code = 15;
      end
      v[n] = code[4:0];
    end
  endtask

  function automatic logic [19:0] expected_group(int m);
    return {v[4*m+3], v[4*m+2], v[4*m+1], v[4*m]};
  endfunction

  function automatic logic expected_overload(int m);
    return ovl[4*m] | ovl[4*m+1] | ovl[4*m+2] | ovl[4*m+3];
  endfunction

  // Send one ring word and check the word that leaves the node
  task automatic ring_word(logic valid, logic [15:0] data, logic reset);
    logic        expect_valid;
    logic [15:0] expect_data;
    logic [2:0]  opcode;
    logic [4:0]  hop;
    logic        check_data;
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = data;
    tile_ring_rst = reset;
    opcode = data[15:13];
    hop = data[12:8];
    expect_valid = valid && !reset;
    expect_data = data;
    check_data = expect_valid;
    if (reset) begin
      model_expect_payload = 1'b0;
      model_write_here = 1'b0;
      model_read_here = 1'b0;
    end else if (valid && !model_expect_payload) begin
      model_write_here = 1'b0;
      model_read_here = 1'b0;
      model_address = data[7:0];
      if ((opcode == 3'd1 || opcode == 3'd2) && hop == 5'd0) begin
        expect_data = {opcode + 3'd2, hop, data[7:0]};
        model_write_here = opcode == 3'd1;
        model_read_here = opcode == 3'd2;
      end else if (opcode == 3'd1 || opcode == 3'd2) begin
        expect_data = {opcode, hop - 5'd1, data[7:0]};
      end
      model_expect_payload = 1'b1;
    end else if (valid) begin
      if (model_read_here) begin
        if (model_address == 8'h00) begin
          expect_data = model_weight_i;
        end else if (model_address == 8'h01) begin
          expect_data = model_weight_q;
        end else if (model_address == 8'h02) begin
          expect_data = {15'd0, model_mute};
        end else begin
          expect_data = 16'h0000;
        end
        check_data = (model_address == 8'h00) ? model_known_i : (model_address == 8'h01) ? model_known_q
                   : (model_address == 8'h02) ? model_known_mute : 1'b1;
      end
      if (model_write_here && model_address == 8'h00) begin
        model_weight_i = data;
        model_known_i = 1'b1;
      end
      if (model_write_here && model_address == 8'h01) begin
        model_weight_q = data;
        model_known_q = 1'b1;
      end

      // MUTE keeps bit 0 and reads the others as 0
      if (model_write_here && model_address == 8'h02) begin
        model_mute = data[0];
        model_known_mute = 1'b1;
      end
      model_expect_payload = 1'b0;
    end
    @(posedge ring_clk);
    #0.1;
    if (ring_out_valid !== expect_valid) begin
      errors++;
      $display("ERROR ring valid %b, expected %b, for word %h", ring_out_valid, expect_valid, data);
    end else if (check_data && ring_out_data !== expect_data) begin
      errors++;
      $display("ERROR ring word %h, expected %h, for word %h", ring_out_data, expect_data, data);
    end
    checked_words++;
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] value);
    ring_word(1'b1, {3'd1, 5'd0, address}, 1'b0);
    ring_word(1'b1, value, 1'b0);
  endtask

  task automatic ring_idle(int cycles);
    for (int k = 0; k < cycles; k++) begin
      ring_word(1'b0, 16'($urandom), 1'b0);
    end
  endtask

  // Random ring traffic with resets, a mix of opcodes, hops and addresses
  task automatic ring_traffic(int words);
    logic [2:0] opcode;
    logic [4:0] hop;
    logic [7:0] address;
    for (int k = 0; k < words; k++) begin
      if ($urandom_range(0, 99) < 3) begin
        ring_word(1'($urandom), 16'($urandom), 1'b1);
      end else if ($urandom_range(0, 99) < 20) begin
        ring_word(1'b0, 16'($urandom), 1'b0);
      end else begin
        opcode = 3'($urandom_range(0, 7));
        if ($urandom_range(0, 1) == 1) begin
          opcode = 3'($urandom_range(1, 2));
        end
        hop = ($urandom_range(0, 1) == 1) ? 5'd0 : 5'($urandom);
        address = ($urandom_range(0, 3) != 0) ? 8'($urandom_range(0, 2)) : 8'($urandom);
        ring_word(1'b1, {opcode, hop, address}, 1'b0);
      end
    end
  endtask

  // Load one vector file, failing on a missing or short file
  function automatic bit load_vectors(string file);
    int handle;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      errors++;
      $display("ERROR cannot open %s", file);
      return 1'b0;
    end
    $fclose(handle);
    vector[$size(vector) - 1] = '1;
    $readmemh(file, vector);
    if (vector[$size(vector) - 1] == '1) begin
      errors++;
      $display("ERROR %s is shorter than %0d words", file, $size(vector));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Run one segment: reset, then a stream of samples with two commits
  task automatic run_segment(string name, int index, int run_percent, int amplitude_mode, int reset_length,
                             string case_file = "");
    int          first_strobe;
    int          enabled;
    logic        requested;
    int          last_enabled;
    int          commit1;
    int          commit2;
    logic [15:0] weight1_i;
    logic [15:0] weight1_q;
    logic [15:0] weight2_i;
    logic [15:0] weight2_q;
    logic        was_enabled;
    int          group;
    int          sample;
    logic        run_now;
    logic        strobe_now;
    int          groups;
    bit          loaded = 1'b1;

    $display("segment %s: run %0d%%, reset %0d cycles", name, run_percent, reset_length);
    bit2_outputs = '{0, 0};
    first_strobe = $urandom_range(0, 3);
    commit1 = $urandom_range(0, 4);
    commit2 = $urandom_range(SAMPLES / 3, 2 * SAMPLES / 3);
    weight1_i = 16'($urandom);
    weight1_q = 16'($urandom);
    weight2_i = 16'($urandom);
    weight2_q = 16'($urandom);
    if (amplitude_mode == 1) begin
      weight1_i = 16'h7fff;
      weight1_q = 16'h0000;
      weight2_i = 16'h8000;
      weight2_q = 16'h8000;
    end

    for (int j = 0; j < TOTAL; j++) begin
      case (amplitude_mode)
        1: begin
          b_i[j] = ((j / 3) % 2 == 0) ? 32767 : -32768;
          b_q[j] = ((j / 5) % 2 == 0) ? -32768 : 32767;
        end
        2: begin
          b_i[j] = longint'($signed(16'($urandom))) >>> 4;
          b_q[j] = longint'($signed(16'($urandom))) >>> 4;
        end
        default: begin
          b_i[j] = longint'($signed(16'($urandom)));
          b_q[j] = longint'($signed(16'($urandom)));
        end
      endcase
      if (j >= commit2) begin
        w_i[j] = to_signed16(weight2_i);
        w_q[j] = to_signed16(weight2_q);
      end else if (j >= commit1) begin
        w_i[j] = to_signed16(weight1_i);
        w_q[j] = to_signed16(weight1_q);
      end else begin
        w_i[j] = 0;
        w_q[j] = 0;
      end
    end
    // Take stimulus and expected groups from the model's vector file
    if (case_file != "") begin
      loaded = load_vectors(case_file);
    end else if (use_vectors) begin
      loaded = load_vectors($sformatf("%s%0d.hex", vector_prefix, index));
    end
    if (!loaded) begin
      return;
    end
    if (case_file != "" || use_vectors) begin
      commit1 = int'(vector[0]);
      commit2 = int'(vector[1]);
      weight1_i = vector[2][15:0];
      weight1_q = vector[3][15:0];
      weight2_i = vector[4][15:0];
      weight2_q = vector[5][15:0];
      for (int j = 0; j < TOTAL; j++) begin
        b_i[j] = to_signed16(vector[6+j][31:16]);
        b_q[j] = to_signed16(vector[6+j][15:0]);
        w_i[j] = (j >= commit2) ? to_signed16(weight2_i) : (j >= commit1) ? to_signed16(weight1_i) : 0;
        w_q[j] = (j >= commit2) ? to_signed16(weight2_q) : (j >= commit1) ? to_signed16(weight1_q) : 0;
      end
    end

    compute_reference();

    $display("segment %s: %0d I and %0d Q outputs of HB2 decided by bit 2 of the sum", name,
             bit2_outputs[0], bit2_outputs[1]);

    // Compare the bench's own reference with the model
    if (case_file != "" || use_vectors) begin
      for (int m = 0; m < 2 * SAMPLES; m++) begin
        if (vector[6+TOTAL+m] !== {11'd0, expected_overload(m), expected_group(m)}) begin
          errors++;
          $display("ERROR %s: model group %0d is %h, bench reference %h", name, m,
                   vector[6+TOTAL+m], {expected_overload(m), expected_group(m)});
        end
        model_groups++;
      end
    end

    // Write the first weight while the core is in reset
    ring_write(8'h00, weight1_i);
    ring_write(8'h01, weight1_q);
    ring_idle(2);

    for (int k = 0; k < reset_length; k++) begin
      @(negedge clk);
      tile_rst = 1'b1;
      tile_run = 1'($urandom);
      bcast_strobe = 1'($urandom);
      bcast_commit = 1'($urandom);
      bcast_i = 16'($urandom);
      bcast_q = 16'($urandom);
      if (k > 0 && (drive_data !== 20'd0 || overload !== 1'b0)) begin
        errors++;
        $display("ERROR %s: reset cycle shows %h", name, drive_data);
      end
    end

    enabled = 0;
    was_enabled = 1'b0;
    last_enabled = 0;
    ring_done = 1'b0;
    groups = 2 * SAMPLES;
    requested = 1'b0;
    second_i = weight2_i;
    second_q = weight2_q;
    while (enabled < first_strobe + groups + LATENCY + 2) begin
      @(negedge clk);

      // Write the second weight once the first commit has passed
      if (!requested && enabled > first_strobe + 2 * commit1 + 2) begin
        second_request = 1'b1;
        requested = 1'b1;
      end

      // Check the group loaded at the last edge
      if (was_enabled) begin
        group = last_enabled - first_strobe - LATENCY;
        if (group < 0) begin
          if (drive_data !== 20'd0 || overload !== 1'b0) begin
            errors++;
            $display("ERROR %s: early group %0d shows %h", name, group, drive_data);
          end
        end else if (group < groups) begin
          if (drive_data !== expected_group(group) || overload !== expected_overload(group)) begin
            errors++;
            if (errors < 20) begin
              $display("ERROR %s: group %0d shows %h/%b, expected %h/%b", name, group,
                       drive_data, overload, expected_group(group), expected_overload(group));
            end
          end
          checked_groups++;
          if (expected_overload(group)) begin
            overload_groups++;
          end
        end
      end else if (drive_data !== 20'd0 || overload !== 1'b0) begin
        errors++;
        $display("ERROR %s: frozen cycle shows %h", name, drive_data);
      end

      // Drive the next cycle, freezing while the second weight is still on its way
      run_now = $urandom_range(0, 99) < run_percent;
      sample = (enabled - first_strobe) / 2;
      if (sample == commit2 && !ring_done) begin
        run_now = 1'b0;
      end
      tile_rst = 1'b0;
      tile_run = run_now;
      strobe_now = enabled >= first_strobe && (enabled - first_strobe) % 2 == 0 && sample < TOTAL;
      if (run_now) begin
        bcast_strobe = strobe_now;
        bcast_commit = strobe_now ? (sample == commit1 || sample == commit2) : 1'($urandom);
        bcast_i = strobe_now ? 16'(b_i[sample]) : 16'($urandom);
        bcast_q = strobe_now ? 16'(b_q[sample]) : 16'($urandom);
        last_enabled = enabled;
        enabled++;
      end else begin
        bcast_strobe = 1'($urandom);
        bcast_commit = 1'($urandom);
        bcast_i = 16'($urandom);
        bcast_q = 16'($urandom);
      end
      was_enabled = run_now;
    end
  endtask

  always begin
    wait (second_request);
    ring_write(8'h00, second_i);
    ring_write(8'h01, second_q);
    ring_idle(2);
    ring_done = 1'b1;
    second_request = 1'b0;
  end

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 40;
    end
    use_vectors = $value$plusargs("vectors=%s", vector_prefix);
    if (use_vectors) begin
      $display("stimulus and expected groups from %s*.hex", vector_prefix);
    end
    scan_en = 1'b0;
    scan_in = 5'd0;
    tile_rst = 1'b0;
    tile_run = 1'b0;
    tile_ring_rst = 1'b1;
    bcast_strobe = 1'b0;
    bcast_commit = 1'b0;
    bcast_i = 16'd0;
    bcast_q = 16'd0;
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
    model_known_i = 1'b0;
    model_known_q = 1'b0;
    model_known_mute = 1'b0;
    model_expect_payload = 1'b0;
    model_write_here = 1'b0;
    model_read_here = 1'b0;

    // Keep the core frozen, not in reset, so that its start state reaches the first segment
    $display("ring: reset and random traffic");
    ring_word(1'b0, 16'd0, 1'b1);
    ring_word(1'b1, 16'h2100, 1'b1);
    ring_traffic(600);
    ring_word(1'b0, 16'd0, 1'b1);
    ring_write(8'h00, 16'h1234);
    ring_write(8'h01, 16'hfedc);
    ring_traffic(1500);
    ring_word(1'b0, 16'd0, 1'b1);
    ring_idle(2);
    $display("ring: %0d words checked", checked_words);

    run_segment("random", 0, 70, 0, reset_cycles);
    run_segment("steady", 1, 100, 0, reset_cycles);
    run_segment("full scale", 2, 60, 1, reset_cycles);
    run_segment("sparse", 3, 25, 2, reset_cycles);
    run_segment("random again", 4, 85, 0, reset_cycles + 7);

    // Drive HB2 sums to a negative half plus 4 on both rails
    // In such a sum bit 2 alone makes the rounding go toward zero. Random samples reach it in about
    // one HB2 output of 4,000, which the macro's testbench misses in some tiles.
    if (!$value$plusargs("half_case=%s", half_case)) begin
      errors++;
      $display("ERROR no +half_case");
    end else begin
      run_segment("negative half", 5, 100, 0, reset_cycles, half_case);
      if (bit2_outputs[0] == 0 || bit2_outputs[1] == 0) begin
        errors++;
        $display("ERROR %s reaches no HB2 sum that bit 2 decides", half_case);
      end
    end

    $display("checked %0d groups (%0d with overload) and %0d ring words", checked_groups, overload_groups, checked_words);
    if (model_groups > 0) begin
      $display("compared %0d reference groups with the model", model_groups);
    end
    if (errors == 0 && overload_groups > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $error("unit bench failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("UNIT FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
