// Four-state reset testbench

`timescale 1ns/1ps

module dsm_reset_tb;

  localparam real CLK_PERIOD_NS = 1.111;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int IDLE_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  localparam int DRIVE_ZERO_EDGE = 5;

  // Long enough for the ring to clear every node before the core leaves reset
  localparam int LONG_CORE = 240;
  localparam int LONG_RING = 24;

  // Port indices in the order of the report
  localparam int PORTS = 9;
  localparam int STREAM_READY = 0;
  localparam int DRIVE_DATA = 1;
  localparam int STATUS_RUN = 2;
  localparam int STATUS_COMMIT = 5;
  localparam int RING_OUT_VALID = 6;
  localparam int RING_OUT_DATA = 7;
  localparam int SCAN_OUT = 8;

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
  bit            port_checked [PORTS];
  realtime       checked_from [PORTS];
  int            port_faults [PORTS];
  string         port_first_fault [PORTS];
  string         port_last_fault [PORTS];
  string         port_last_unknown [PORTS];

  string         reset_mode;
  int            r_core;
  int            r_ring;
  int            r_core_ready;
  int            r_ring_accept;
  bit            core_asserted;
  bit            ring_asserted;
  int            core_length;
  int            ring_length;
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

  // Run both clocks, ring_clk at a phase drawn from the seed
  initial begin
    ring_phase = $urandom_range(9999, 1) / 1000.0;
    clk = 1'b0;
    ring_clk = 1'b0;
    fork
      forever #(CLK_PERIOD_NS / 2.0) clk = !clk;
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

  // Open the check of a port
  task automatic start_check(input int port);
    if (!port_checked[port]) begin
      port_checked[port] = 1'b1;
      checked_from[port] = $realtime;
    end
  endtask

  task automatic report(input string message, input bit force_print);
    if (reports < REPORT_LIMIT || force_print) begin
      $display("ERROR: %s", message);
    end else if (reports == REPORT_LIMIT) begin
      $display("ERROR: further faults are counted, and printed only for a port's first fault");
    end
    reports++;
  endtask

  // Check every open port at one sample point
  task automatic sample(input string clock_name, input int edge_count);
    string faults;
    string place;
    int    bit_index;
    bit    any_checked;
    bit    new_port;

    faults = "";
    place = $sformatf("%0.3f ns, %s %0d", $realtime, clock_name, edge_count);
    any_checked = 1'b0;
    new_port = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      bit_index = first_unknown_bit(port);
      if (bit_index >= 0) begin
        port_last_unknown[port] = place;
      end
      if (!port_checked[port]) begin
        continue;
      end
      any_checked = 1'b1;
      if (bit_index >= 0) begin
        if (port_faults[port] == 0) begin
          port_first_fault[port] = place;
          new_port = 1'b1;
        end
        port_faults[port]++;
        port_last_fault[port] = place;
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
    #(CLK_PERIOD_NS / 4.0);
    if (core_reset_edges == DRIVE_ZERO_EDGE) begin
      start_check(DRIVE_DATA);
    end
    if (core_release_edges == r_core_ready) begin
      for (int port = STATUS_RUN; port <= STATUS_COMMIT; port++) begin
        start_check(port);
      end
    end
    if (core_release_edges >= r_core_ready && ring_release_edges >= r_ring_accept) begin
      start_check(SCAN_OUT);
    end
    if (in_core_reset && core_asserted && stream_ready !== 1'b0) begin
      bad_samples++;
      report($sformatf("stream_ready = %b at clk edge %0d of the core reset", stream_ready,
                       core_reset_edges), 1'b0);
    end
    if (in_core_reset && core_asserted && core_reset_edges >= DRIVE_ZERO_EDGE && drive_data !== '0) begin
      bad_samples++;
      report($sformatf("drive_data = %h at clk edge %0d of the core reset", drive_data,
                       core_reset_edges), 1'b0);
    end
    sample("clk", clk_edges);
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
    sample("ring_clk", ring_edges);
  end

  // Hold the core reset for core_length rising edges of clk
  // Without a core reset the same schedule still opens the checks.
  task automatic core_reset();
    in_core_reset = 1'b1;
    #(CLK_PERIOD_NS / 20.0);
    start_check(STREAM_READY);
    if (core_asserted && stream_ready !== 1'b0) begin
      bad_samples++;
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
    $display("ring reset: ring_rst_n %s for %0d ring_clk edges until %0.3f ns",
             ring_asserted ? "low" : "held high", ring_length, $realtime);
  endtask

  // Drive the inputs, reset, idle and judge
  // The reset lengths and latencies come from the interface specification, through plusargs.
  initial begin
    if (!$value$plusargs("reset=%s", reset_mode)) begin
      reset_mode = "both";
    end
    if (!$value$plusargs("r_core=%d", r_core) || !$value$plusargs("r_ring=%d", r_ring)
        || !$value$plusargs("r_core_ready=%d", r_core_ready)
        || !$value$plusargs("r_ring_accept=%d", r_ring_accept)) begin
      $fatal(1, "missing +r_core, +r_ring, +r_core_ready or +r_ring_accept");
    end
    core_length = r_core;
    ring_length = r_ring;
    case (reset_mode)
      "both": begin
        core_asserted = 1'b1;
        ring_asserted = 1'b1;
      end
      "long": begin
        core_asserted = 1'b1;
        ring_asserted = 1'b1;
        core_length = LONG_CORE;
        ring_length = LONG_RING;
      end
      "core": begin
        core_asserted = 1'b1;
        ring_asserted = 1'b0;
      end
      "none": begin
        core_asserted = 1'b0;
        ring_asserted = 1'b0;
      end
      default: begin
        $fatal(1, "unknown +reset=%s, expected both, long, core or none", reset_mode);
      end
    endcase
    void'($value$plusargs("core_edges=%d", core_length));
    void'($value$plusargs("ring_edges=%d", ring_length));
    $display("reset mode %s, ring_clk phase %0.3f ns", reset_mode, ring_phase);
    $display("R_CORE %0d, R_RING %0d, R_CORE_READY %0d, R_RING_ACCEPT %0d", r_core, r_ring, r_core_ready,
             r_ring_accept);

    #(CLK_PERIOD_NS / 5.0);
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

    // Idle until the later check has run long enough
    wait (port_checked[SCAN_OUT]);
    $display("every output is checked from %0.3f ns, for %0d clk cycles", $realtime, IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS / 2.0);

    // Summarize by port
    $display("%s %s %s %s %s %s", pad("port", 16), pad("checked from", 12), pad("last unknown", 26),
             pad("faults", 7), pad("first fault", 26), "last fault");
    for (int port = 0; port < PORTS; port++) begin
      $display("%s %s %s %s %s %s", pad(port_name[port], 16),
               pad($sformatf("%0.3f ns", checked_from[port]), 12),
               pad(port_last_unknown[port] == "" ? "never" : port_last_unknown[port], 26),
               pad($sformatf("%0d", port_faults[port]), 7),
               pad(port_faults[port] == 0 ? "-" : port_first_fault[port], 26),
               port_faults[port] == 0 ? "-" : port_last_fault[port]);
    end
    $display("sample points checked: %0d, with a fault: %0d", samples, bad_samples);
    if (samples == 0) begin
      $display("RESET SIM FAIL: no sample point was checked");
      $error("no sample point was checked");
    end else if (bad_samples > 0) begin
      $display("RESET SIM FAIL");
      $error("unknown or wrong outputs after reset");
    end else begin
      $display("RESET SIM PASS");
    end
    $finish;
  end

endmodule
