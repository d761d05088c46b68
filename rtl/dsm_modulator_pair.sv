// Error-feedback loop for two lanes

module dsm_modulator_pair (
  input  logic               core_clk,
  input  logic               tile_rst,
  input  logic signed [15:0] first,
  input  logic signed [15:0] second,
  output logic        [4:0]  code_first,
  output logic        [4:0]  code_second,
  output logic               overload_first,
  output logic               overload_second
);

  logic [10:0] last_first;
  logic [10:0] last_second;
  logic [10:0] base_first;
  logic [10:0] base_second;
  logic [10:0] minus_second;
  logic [10:0] minus_first;
  logic [10:0] double_second;
  logic [10:0] double_first;
  logic [9:0]  majority_first;
  logic [9:0]  partial_majority;
  logic [9:0]  majority_second;
  logic [10:0] sum_first;
  logic [10:0] carry_first;
  logic [10:0] partial_sum;
  logic [10:0] partial_carry;
  logic [10:0] sum_second;
  logic [10:0] carry_second;
  logic [10:0] next_first;
  logic [10:0] next_second;
  logic [16:0] biased_first;
  logic [16:0] biased_second;
  logic [12:0] feedback_first;
  logic [12:0] feedback_second;
  logic [17:0] difference_first;
  logic [17:0] difference_second;

  // Fold the loop-free terms ahead of the loop
  // The second lane has the first lane's update substituted, so that both
  // close in parallel: next_second = second - 2 first + 3 last_second +
  // 2 last_first, modulo 2^11. The first lane subtracts by inverting its
  // operands, and base_first carries the two ones that this leaves out.
  assign base_first = first[10:0] + 11'd2;
  assign base_second = second[10:0] - {first[9:0], 1'b0};

  // Reduce three operands with one carry-save row
  // Carry-save rows as in "Efficient Hamming Weight Comparators for Binary
  // Vectors Based on Accumulative and Up/Down Parallel Counters", section III.
  assign minus_second = {~last_second[9:0], 1'b1};
  assign minus_first = ~last_first;
  assign sum_first = base_first ^ minus_second ^ minus_first;
  assign majority_first = (base_first[9:0] & minus_second[9:0]) | (base_first[9:0] & minus_first[9:0]) |
                          (minus_second[9:0] & minus_first[9:0]);
  assign carry_first = {majority_first, 1'b0};

  // Reduce four operands with two carry-save rows
  assign double_second = {last_second[9:0], 1'b0};
  assign double_first = {last_first[9:0], 1'b0};
  assign partial_sum = base_second ^ double_second ^ last_second;
  assign partial_majority = (base_second[9:0] & double_second[9:0]) | (base_second[9:0] & last_second[9:0]) |
                            (double_second[9:0] & last_second[9:0]);
  assign partial_carry = {partial_majority, 1'b0};
  assign sum_second = partial_sum ^ partial_carry ^ double_first;
  assign majority_second = (partial_sum[9:0] & partial_carry[9:0]) | (partial_sum[9:0] & double_first[9:0]) |
                           (partial_carry[9:0] & double_first[9:0]);
  assign carry_second = {majority_second, 1'b0};

  // Close each sum with a short adder
  assign next_first = sum_first + carry_first;
  assign next_second = sum_second + carry_second;

  always_ff @(posedge core_clk) begin
    if (tile_rst) begin
      last_first <= '0;
      last_second <= '0;
    end else begin
      last_first <= next_first;
      last_second <= next_second;
    end
  end

  // Quantize outside the loop
  // The input is offset by 2^15, so y + 2^15 is a difference of two unsigned
  // words. Its final borrow alone flags the clip below -16, as in section IV
  // of the same paper, and bits 15 to 11 give the code offset by 16. The code
  // never exceeds 15, so there is no upper clip.
  assign biased_first = {1'b0, ~first[15], first[14:0]};
  assign biased_second = {1'b0, ~second[15], second[14:0]};
  assign feedback_first = {1'b0, last_second, 1'b0} + {2'b00, last_first};
  assign feedback_second = {1'b0, next_first, 1'b0} + {2'b00, last_second};
  assign difference_first = {1'b0, biased_first} - {5'b00000, feedback_first};
  assign difference_second = {1'b0, biased_second} - {5'b00000, feedback_second};

  assign overload_first = difference_first[17];
  assign overload_second = difference_second[17];
  assign code_first = overload_first ? 5'b10000 : {~difference_first[15], difference_first[14:11]};
  assign code_second = overload_second ? 5'b10000 : {~difference_second[15], difference_second[14:11]};

endmodule
