// Complex weight multiplier

module dsm_weight (
  input  logic               core_clk,
  input  logic               commit_clk,
  input  logic               odd_clk,
  input  logic               even_clk,
  input  logic               tile_rst,
  input  logic               phase,
  input  logic               bcast_strobe,
  input  logic signed [15:0] bcast_i,
  input  logic signed [15:0] bcast_q,
  input  logic signed [15:0] pending_i,
  input  logic signed [15:0] pending_q,
  output logic signed [15:0] product_i,
  output logic signed [15:0] product_q
);

  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [8:0]  low_a;
  logic signed [8:0]  low_b;
  logic signed [23:0] high_a;
  logic signed [23:0] low_product_a;
  logic signed [23:0] high_b;
  logic signed [23:0] low_product_b;
  logic signed [32:0] product_a;
  logic signed [32:0] invert;
  logic signed [32:0] addend_b;
  logic signed [32:0] sum;
  logic signed [15:0] rounded;
  logic signed [15:0] held_i;

  // Take the sample as (I, Q) at the strobe and swap it in the next cycle
  // The first cycle forms the real terms and the second the imaginary terms.
  always_ff @(posedge core_clk) begin
    if (tile_rst) begin
      operand_a <= '0;
      operand_b <= '0;
    end else if (bcast_strobe) begin
      operand_a <= bcast_i;
      operand_b <= bcast_q;
    end else begin
      operand_a <= operand_b;
      operand_b <= operand_a;
    end
  end

  // Take the pending weight on a commit sample
  // This load crosses from ring_clk. It is safe because the top holds the
  // pending registers stable from the arm until the acknowledge, and a
  // commit sample only reaches the tile inside that window.
  always_ff @(posedge commit_clk) begin
    if (tile_rst) begin
      weight_i <= '0;
      weight_q <= '0;
    end else begin
      weight_i <= pending_i;
      weight_q <= pending_q;
    end
  end

  // Multiply by operand byte to shorten the stage
  assign low_a = $signed({1'b0, operand_a[7:0]});
  assign low_b = $signed({1'b0, operand_b[7:0]});

  always_ff @(posedge core_clk) begin
    high_a <= weight_i * $signed(operand_a[15:8]);
    low_product_a <= weight_i * low_a;
    high_b <= weight_q * $signed(operand_b[15:8]);
    low_product_b <= weight_q * low_b;
  end

  // Join the halves, then subtract for the real part and add for the imaginary part
  // The subtraction inverts both halves of the second product and adds 2, so that the four halves and
  // the constant form one adder tree instead of a sum and a difference under a select.
  assign product_a = (33'(high_a) <<< 8) + 33'(low_product_a);
  assign invert = {33{~phase}};
  assign addend_b = ((33'(high_b) <<< 8) ^ invert) + (33'(low_product_b) ^ invert) + {31'd0, ~phase, 1'b0};

  always_ff @(posedge core_clk) begin
    sum <= product_a + addend_b;
  end

  dsm_tile_round #(
    .WIDTH (33),
    .SHIFT (15)
  ) u_round (
    .value  (sum),
    .result (rounded)
  );

  // Hold the real part until the imaginary part is ready
  always_ff @(posedge odd_clk) begin
    held_i <= rounded;
  end

  always_ff @(posedge even_clk) begin
    product_i <= held_i;
    product_q <= rounded;
  end

endmodule
