// Top unit testbench

`timescale 1ns/1ps

module dsm_top_unit_tb;

  localparam int CHANNELS = 16;
  localparam int COLUMNS = CHANNELS / 2;
  localparam int TAIL = CHANNELS + 1;
  localparam int CORE_RESET_CYCLES = 60;
  localparam int RING_RESET_CYCLES = 3;
  localparam int RING_ACCEPT_CYCLES = 7;
  localparam int FRAME_LENGTH = 9;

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
  logic                   scan_en = 1'b0;
  logic [12:0]            scan_in = '0;
  logic [12:0]            scan_out;

  // Run the clocks apart, with no common edge
  // The clk period comes from +period_ns, which run.sh takes from the design description.
  real half_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", half_period_ns) || half_period_ns <= 0.0) begin
      $display("FAIL no +period_ns");
      $finish;
    end
    half_period_ns = half_period_ns / 2.0;
    forever #(half_period_ns) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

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
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int          log_file;
  int          errors = 0;
  int          commit_pulses = 0;
  longint      cycle = 0;
  longint      ring_cycle = 0;
  int          offer_chance = 40;
  int          sync_chance = 0;
  logic        transfer = 1'b0;
  logic        running = 1'b1;
  logic [15:0] ring_queue [$];
  logic [15:0] returned [$];

  function automatic logic [15:0] header(int opcode, int hop, int address);
    return {3'(opcode), 5'(hop), 8'(address)};
  endfunction

  function automatic int channel_hop(int channel);
    return (channel < COLUMNS) ? channel + 1 : 3 * COLUMNS - channel;
  endfunction

  function automatic logic [15:0] weight_of(int round, int channel, int rail);
    if (channel == 3) begin
      return (rail == 0) ? 16'h7fff : 16'h0000;
    end
    return 16'((round * 7919 + channel * 2741 + rail * 977) * 13 % 40000 - 20000);
  endfunction

  // Count cycles and log every cycle's outputs
  always @(negedge clk) begin
    cycle <= cycle + 1;
    $fwrite(log_file, "D %0d %0d %0d %0d %0d %0d %0d", cycle, rst_n, status_run, status_underrun,
            status_commit, status_overload, dut.u_ingress.enable);
    for (int c = 0; c < CHANNELS; c++) begin
      $fwrite(log_file, " %0d", drive_data[20*c +: 20]);
    end
    $fwrite(log_file, "\n");
  end

  // Check that every column bank carries the same word and every tile the same enable
  always @(negedge clk) begin
    for (int column = 1; column < COLUMNS; column++) begin
      if (dut.column_data[column] != dut.column_data[0] || dut.column_strobe[column] != dut.column_strobe[0]
          || dut.column_commit[column] != dut.column_commit[0]) begin
        $display("ERROR cycle %0d: column %0d differs from column 0", cycle, column);
        errors++;
      end
    end
    if (dut.tile_run != {CHANNELS{dut.tile_run[0]}} || dut.tile_rst != {CHANNELS{dut.tile_rst[0]}}) begin
      $display("ERROR cycle %0d: tile enables or resets differ", cycle);
      errors++;
    end
  end

  // Count status_commit pulses
  always @(negedge clk) begin
    if (status_commit) begin
      commit_pulses <= commit_pulses + 1;
    end
  end

  // Log the tiles' overload flags
  always @(negedge clk) begin
    if (dut.tile_overload != '0) begin
      $fwrite(log_file, "O %0d %0d\n", cycle, dut.tile_overload);
    end
  end

  // Log each broadcast sample as tile 0 takes it
  always @(negedge clk) begin
    if (dut.tile_run[0] && !dut.tile_rst[0] && dut.column_strobe[0]) begin
      $fwrite(log_file, "B %0d %0d %0d %0d\n", cycle, $signed(dut.column_data[0][31:16]),
              $signed(dut.column_data[0][15:0]), dut.column_commit[0]);
    end
  end

  // Log consumed samples with the frame decision
  always @(negedge clk) begin
    if (dut.consume) begin
      $fwrite(log_file, "F %0d %0d\n", cycle, dut.frame_start);
    end
  end

  // Offer stream samples, holding each until taken
  always @(negedge clk) begin
    if (transfer) begin
      $fwrite(log_file, "X %0d %0d %0d\n", cycle, $signed(stream_data[31:16]), $signed(stream_data[15:0]));
      stream_data <= 32'($urandom);
      if ($urandom_range(0, 9) == 0) begin
        stream_data <= {16'h8000, 16'h7fff};
      end
    end
    if (!stream_valid || transfer) begin
      stream_valid = running && $urandom_range(0, 99) < offer_chance;
    end
    transfer = stream_valid && stream_ready;
    frame_sync = $urandom_range(0, 999) < sync_chance;
    if (frame_sync) begin
      $fwrite(log_file, "S %0d\n", cycle);
    end
  end

  // Drive the ring from the queue, one word a cycle
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_queue.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_queue.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  // Collect the words that leave the ring
  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      returned.push_back(ring_out_data);
      $fwrite(log_file, "R %0d %0d\n", ring_cycle, ring_out_data);
    end
  end

  // Send one packet and wait for it to come back
  task automatic access(input logic [15:0] head, input logic [15:0] payload, output logic [15:0] answer_head,
                        output logic [15:0] answer);
    returned.delete();
    ring_queue.push_back(head);
    ring_queue.push_back(payload);
    while (returned.size() < 2) begin
      @(posedge ring_clk);
    end
    answer_head = returned[0];
    answer = returned[1];
  endtask

  task automatic expect_word(string what, logic [15:0] seen, logic [15:0] wanted);
    if (seen !== wanted) begin
      $display("ERROR %s: 0x%04h, expected 0x%04h", what, seen, wanted);
      errors++;
    end
  endtask

  task automatic write_register(int hop, int address, logic [15:0] value);
    logic [15:0] answer_head;
    logic [15:0] answer;
    access(header(1, hop, address), value, answer_head, answer);
    expect_word($sformatf("write done, hop %0d address %0d", hop, address), answer_head, header(3, 0, address));
  endtask

  task automatic read_register(int hop, int address, output logic [15:0] value);
    logic [15:0] answer_head;
    access(header(2, hop, address), 16'hdead, answer_head, value);
    expect_word($sformatf("read done, hop %0d address %0d", hop, address), answer_head, header(4, 0, address));
  endtask

  task automatic write_weights(int round);
    for (int c = 0; c < CHANNELS; c++) begin
      write_register(channel_hop(c), 0, weight_of(round, c, 0));
      write_register(channel_hop(c), 1, weight_of(round, c, 1));
      $fwrite(log_file, "W %0d %0d %0d %0d\n", round, c, $signed(weight_of(round, c, 0)),
              $signed(weight_of(round, c, 1)));
    end
  endtask

  // Wait until the commit is finished and return COMMIT_STATUS
  task automatic wait_commit(output logic [15:0] commit_status);
    do begin
      read_register(TAIL, 2, commit_status);
    end while (commit_status[0]);
  endtask

  // Stop a run that hangs
  initial begin
    #200us;
    $display("FAIL timeout in the scenario");
    $finish;
  end

  // Scenario
  initial begin
    logic [15:0] value;
    logic [15:0] answer_head;
    logic [15:0] answer;
    int          pulses;

    log_file = $fopen("top_unit.log", "w");

    // Reset both domains
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #0.7 ring_rst_n = 1'b1;
    repeat (RING_ACCEPT_CYCLES) @(posedge ring_clk);

    // Read INFO at the head
    read_register(0, 0, value);
    expect_word("INFO", value, 16'h0210);

    // Load the first weights and arm before transmission starts
    write_weights(1);
    read_register(channel_hop(5), 0, value);
    expect_word("WEIGHT_I of channel 5", value, weight_of(1, 5, 0));
    read_register(channel_hop(12), 1, value);
    expect_word("WEIGHT_Q of channel 12", value, weight_of(1, 12, 1));
    write_register(TAIL, 1, 16'(FRAME_LENGTH));
    write_register(TAIL, 2, 16'h0001);
    $fwrite(log_file, "A 1\n");
    write_register(TAIL, 0, 16'h0001);
    wait_commit(value);
    expect_word("COMMIT_STATUS after the first commit", value, 16'h0102);

    // Change the weights mid-stream, and check that a write during the commit is dropped
    offer_chance = 30;
    sync_chance = 10;
    write_weights(2);
    write_register(TAIL, 2, 16'h0001);
    $fwrite(log_file, "A 2\n");
    access(header(1, channel_hop(0), 0), 16'h1234, answer_head, answer);
    expect_word("write during the commit", answer_head, header(5, channel_hop(0), 0));
    wait_commit(value);
    expect_word("COMMIT_STATUS after the second commit", value, 16'h0202);

    // Stop and restart transmission
    write_register(TAIL, 0, 16'h0000);
    repeat (10) @(posedge ring_clk);
    write_register(TAIL, 0, 16'h0001);

    // Arm and cancel at once, then refuse an arm while busy
    write_weights(3);
    ring_queue.push_back(header(1, TAIL, 2));
    ring_queue.push_back(16'h0001);
    ring_queue.push_back(header(1, TAIL, 2));
    ring_queue.push_back(16'h0002);
    ring_queue.push_back(header(1, TAIL, 2));
    ring_queue.push_back(16'h0001);
    $fwrite(log_file, "A 3\n");
    repeat (30) @(posedge ring_clk);
    wait_commit(value);
    $fwrite(log_file, "Q %0d\n", value);
    if (value[3] !== 1'b1) begin
      $display("ERROR arm while busy did not set arm_refused: 0x%04h", value);
      errors++;
    end

    // Cancel with nothing pending
    write_register(TAIL, 2, 16'h0002);
    read_register(TAIL, 2, value);
    if (value[2] !== 1'b1) begin
      $display("ERROR late cancel did not set cancel_late: 0x%04h", value);
      errors++;
    end
    write_register(TAIL, 5, 16'h0000);
    $fwrite(log_file, "C %0d\n", cycle);
    read_register(TAIL, 2, value);
    if (value[3:2] !== 2'b00) begin
      $display("ERROR STATUS_CLEAR left 0x%04h", value);
      errors++;
    end

    // Let the stream run out
    repeat (20) @(posedge ring_clk);
    running = 1'b0;
    repeat (20) @(posedge ring_clk);
    read_register(TAIL, 3, value);
    $fwrite(log_file, "U %0d\n", value);
    read_register(TAIL, 4, value);
    $fwrite(log_file, "V %0d\n", value);

    // Reset the core alone while an arm waits for a frame
    $fwrite(log_file, "P\n");
    write_register(TAIL, 1, 16'hfff0);
    write_register(TAIL, 2, 16'h0001);
    repeat (5) @(posedge ring_clk);
    @(posedge clk);
    #0.2 rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    read_register(TAIL, 3, value);
    if (value[3] !== 1'b1) begin
      $display("ERROR STATUS does not show the core reset: 0x%04h", value);
      errors++;
    end
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.2 rst_n = 1'b1;
    wait_commit(value);
    if (value[1] !== 1'b0) begin
      $display("ERROR core reset did not cancel the arm: 0x%04h", value);
      errors++;
    end
    write_register(channel_hop(7), 0, 16'h0777);
    read_register(TAIL, 1, value);
    expect_word("FRAME_LENGTH after the core reset", value, 16'hfff0);
    if (dut.u_timebase.length_next_q !== 16'hfff0 || dut.u_timebase.length_update_q !== 1'b1) begin
      $display("ERROR the core did not take FRAME_LENGTH again after its reset");
      errors++;
    end

    // Reset the ring alone while a commit is tagged
    running = 1'b1;
    write_register(TAIL, 1, 16'h0003);
    write_register(TAIL, 0, 16'h0001);
    repeat (10) @(posedge ring_clk);
    ring_queue.push_back(header(1, TAIL, 2));
    ring_queue.push_back(16'h0001);
    while (dut.u_commit.state_q != 3'd2) begin
      @(posedge clk);
    end
    pulses = commit_pulses;
    #0.3 ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #0.3 ring_rst_n = 1'b1;
    repeat (RING_ACCEPT_CYCLES) @(posedge ring_clk);
    wait_commit(value);
    if (dut.u_commit.state_q != 3'd0 || dut.u_commit.committed_q !== 1'b0) begin
      $display("ERROR the tagged commit did not complete after the ring reset");
      errors++;
    end
    if (commit_pulses != pulses + 1) begin
      $display("ERROR %0d status_commit pulses for the tagged commit", commit_pulses - pulses);
      errors++;
    end
    access(header(1, channel_hop(9), 1), 16'h0999, answer_head, answer);
    expect_word("weight write after the ring reset", answer_head, header(3, 0, 1));
    read_register(TAIL, 0, value);
    expect_word("CONTROL after the ring reset", value, 16'h0000);
    read_register(TAIL, 1, value);
    expect_word("FRAME_LENGTH after the ring reset", value, 16'h0fff);
    read_register(TAIL, 2, value);
    // The tagged commit completed after the ring reset and counts as the first since it
    expect_word("COMMIT_STATUS after the ring reset", value, 16'h0102);
    read_register(channel_hop(9), 1, value);
    expect_word("WEIGHT_Q of channel 9", value, 16'h0999);

    $fclose(log_file);
    if (errors == 0) begin
      $display("PASS bench, checks in the log follow");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
