// First halfband interpolator

module dsm_hb1 (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        run,
  input  logic [1:0]  slot,
  input  logic [31:0] sample,
  output logic        out_load,
  output logic [31:0] out_data
);

  localparam int TAPS = 14;
  localparam int PAIRS = 7;
  localparam logic signed [17:0] COEFFICIENT [PAIRS] = '{
    18'sd205,
    -18'sd867,
    18'sd2394,
    -18'sd5464,
    18'sd11343,
    -18'sd24273,
    18'sd82198
  };

  logic               consume;
  logic               even;
  logic               line_clk;
  logic               pair_clk;
  logic               part_clk;
  logic               sum_clk;
  logic               odd_clk;
  logic signed [15:0] line_i [TAPS];
  logic signed [15:0] line_q [TAPS];
  logic signed [16:0] pair_next [PAIRS];
  logic signed [16:0] pair_q [PAIRS];
  logic signed [27:0] group0_next;
  logic signed [29:0] group1_next;
  logic signed [32:0] group2_next;
  logic signed [33:0] group3_next;
  logic signed [27:0] group0_q;
  logic signed [29:0] group1_q;
  logic signed [32:0] group2_q;
  logic signed [33:0] group3_q;
  logic signed [33:0] sum_q;
  logic signed [33:0] bias;
  logic signed [33:0] biased;
  logic signed [16:0] quotient;
  logic signed [15:0] odd_next;
  logic signed [15:0] odd_i_q;
  logic               started_q;

  // Shift in a sample at every slot cycle, and zeros during reset
  assign consume = run && slot == 2'd0;

  dsm_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (consume || reset),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (reset) begin
      line_i[0] <= '0;
      line_q[0] <= '0;
    end else begin
      line_i[0] <= sample[31:16];
      line_q[0] <= sample[15:0];
    end
    for (int k = 1; k < TAPS; k++) begin
      line_i[k] <= line_i[k - 1];
      line_q[k] <= line_q[k - 1];
    end
  end

  // Add the symmetric taps, I rail in slot 1 and Q rail in slot 2
  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      if (slot == 2'd2) begin
        pair_next[k] = line_q[k] + line_q[TAPS - 1 - k];
      end else begin
        pair_next[k] = line_i[k] + line_i[TAPS - 1 - k];
      end
    end
  end

  dsm_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      ((run && (slot == 2'd1 || slot == 2'd2)) || reset),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_q <= pair_next;
  end

  // Multiply in four groups of similar depth, one slot after the pre-add
  assign group0_next = pair_q[0] * COEFFICIENT[0] + pair_q[1] * COEFFICIENT[1];
  assign group1_next = pair_q[2] * COEFFICIENT[2] + pair_q[3] * COEFFICIENT[3];
  assign group2_next = pair_q[4] * COEFFICIENT[4] + pair_q[5] * COEFFICIENT[5];
  assign group3_next = pair_q[6] * COEFFICIENT[6];

  dsm_clock_gate u_part_gate (
    .clk         (clk),
    .enable      ((run && (slot == 2'd2 || slot == 2'd3)) || reset),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    group0_q <= group0_next;
    group1_q <= group1_next;
    group2_q <= group2_next;
    group3_q <= group3_next;
  end

  // Join the groups
  dsm_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      ((run && (slot == 2'd3 || slot == 2'd0)) || reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= 34'(group0_q) + 34'(group1_q) + 34'(group2_q) + group3_q;
  end

  // Round half away from zero and saturate
  assign bias = sum_q[33] ? 34'sd65535 : 34'sd65536;
  assign biased = sum_q + bias;
  assign quotient = biased[33:17];
  assign odd_next = (quotient[16] != quotient[15]) ? {quotient[16], {15{quotient[15]}}} : quotient[15:0];

  // Hold the I result until the Q result follows
  dsm_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      ((run && slot == 2'd0) || reset),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_i_q <= odd_next;
  end

  // Skip the odd output of the first period, which has no input yet
  always_ff @(posedge clk) begin
    if (reset) begin
      started_q <= 1'b0;
    end else if (run && slot == 2'd3) begin
      started_q <= 1'b1;
    end
  end

  // Send delayed inputs as even outputs and filtered ones as odd
  assign even = slot == 2'd3;
  assign out_load = run && (even || (slot == 2'd1 && started_q));
  assign out_data = even ? {line_i[7], line_q[7]} : {odd_i_q, odd_next};

endmodule
