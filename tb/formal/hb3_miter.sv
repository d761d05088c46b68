// HB3 against its form before the pair registers

module hb3_miter (
  input logic               clk,
  input logic signed [15:0] sample
);

  logic [95:0]        delay_before, delay_after;
  logic [24:0]        sum_before, sum_after;
  logic [33:0]        pairs_before, pairs_after;
  logic signed [15:0] even_before, even_after;
  logic signed [15:0] odd_before, odd_after;
  logic signed [15:0] previous_before, previous_after;
  logic               first;
  logic [1:0]         step;

  hb3_before u_before (
    .core_clk (clk), .sample, .result_even (even_before), .result_odd (odd_before),
    .previous_even (previous_before), .state_delay (delay_before), .state_sum (sum_before),
    .state_pairs (pairs_before)
  );

  hb3_after u_after (
    .core_clk (clk), .sample, .result_even (even_after), .result_odd (odd_after),
    .previous_even (previous_after), .state_delay (delay_after), .state_sum (sum_after),
    .state_pairs (pairs_after)
  );

  // Count the first three edges
  initial first = 1'b1;
  initial step = '0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (step != 3) begin
      step <= step + 1'b1;
    end
  end

  function automatic logic signed [16:0] tap(input logic [95:0] line, input int k);
    return 17'($signed(line[16*(k-1) +: 16]));
  endfunction

  // Start from equal shared registers, with the pair registers free
  always_comb begin
    if (first) begin
      assume (delay_before == delay_after);
      assume (sum_before == sum_after);
      assume (odd_before == odd_after);
    end
  end

  // Check the pair sums, then the sum, then the odd output
  always_comb begin
    assert (delay_before == delay_after);
    assert (even_before == even_after);
    assert (previous_before == previous_after);
    if (step != 0) begin
      assert (pairs_after[16:0] == tap(delay_after, 1) + tap(delay_after, 4));
      assert (pairs_after[33:17] == tap(delay_after, 2) + tap(delay_after, 3));
    end
    if (step >= 2) begin
      assert (sum_before == sum_after);
    end
    if (step == 3) begin
      assert (odd_before == odd_after);
    end
  end

endmodule
