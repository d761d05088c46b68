// HB2 against its form before the pair registers

module hb2_miter (
  input logic               clk,
  input logic               odd_enable,
  input logic               even_enable,
  input logic               phase,
  input logic signed [15:0] sample
);

  logic [111:0]       delay_before, delay_after;
  logic [27:0]        outer_before, outer_after;
  logic [25:0]        inner_before, inner_after;
  logic [50:0]        pairs_before, pairs_after;
  logic signed [15:0] result_before, result_after;
  logic               first;
  logic [1:0]         step;

  hb2_before u_before (
    .core_clk (clk), .odd_enable, .even_enable, .phase, .sample, .result (result_before),
    .state_delay (delay_before), .state_outer (outer_before), .state_inner (inner_before),
    .state_pairs (pairs_before)
  );

  hb2_after u_after (
    .core_clk (clk), .odd_enable, .even_enable, .phase, .sample, .result (result_after),
    .state_delay (delay_after), .state_outer (outer_after), .state_inner (inner_after),
    .state_pairs (pairs_after)
  );

  // Count an even edge, then an odd edge, then one more edge
  initial first = 1'b1;
  initial step = '0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (step == 0 && even_enable) begin
      step <= 1;
    end else if (step == 1 && odd_enable) begin
      step <= 2;
    end else if (step == 2) begin
      step <= 3;
    end
  end

  function automatic logic signed [16:0] tap(input logic [111:0] line, input int k);
    return 17'($signed(line[16*(k-1) +: 16]));
  endfunction

  // Start from equal shared registers, with the pair registers free
  always_comb begin
    if (first) begin
      assume (delay_before == delay_after);
      assume (outer_before == outer_after);
      assume (inner_before == inner_after);
      assume (result_before == result_after);
    end
  end

  // Check the pair sums, then the partial sums, then the output
  always_comb begin
    assert (delay_before == delay_after);
    if (step != 0) begin
      assert (pairs_after[16:0] == tap(delay_after, 1) + tap(delay_after, 6));
      assert (pairs_after[33:17] == tap(delay_after, 2) + tap(delay_after, 5));
      assert (pairs_after[50:34] == tap(delay_after, 3) + tap(delay_after, 4));
    end
    if (step >= 2) begin
      assert (outer_before == outer_after);
      assert (inner_before == inner_after);
    end
    if (step == 3) begin
      assert (result_before == result_after);
    end
  end

endmodule
