// Fourth halfband interpolator

module dsm_hb4 (
  input  logic               core_clk,
  input  logic signed [15:0] i_odd,
  input  logic signed [15:0] i_previous_even,
  input  logic signed [15:0] q_even,
  input  logic signed [15:0] q_odd,
  input  logic signed [15:0] q_previous_even,
  output logic signed [15:0] lane0_i,
  output logic signed [15:0] lane1_q,
  output logic signed [15:0] lane2_i,
  output logic signed [15:0] lane3_q
);

  localparam logic signed [4:0] COEFF0 = -5'sd1;
  localparam logic signed [4:0] COEFF1 = 5'sd9;

  logic signed [15:0] last_i_odd;
  logic signed [15:0] last_q_odd;
  logic signed [15:0] older_q_odd;
  logic signed [15:0] stage_i_even;
  logic signed [15:0] stage_i_odd;
  logic signed [20:0] sum1;
  logic signed [20:0] sum3;
  logic signed [15:0] rounded1;
  logic signed [15:0] rounded3;

  // Keep the odd samples of the previous two pairs
  always_ff @(posedge core_clk) begin
    last_i_odd <= i_odd;
    last_q_odd <= q_odd;
    older_q_odd <= last_q_odd;
  end

  // Compute the two odd output phases of the Q rail
  always_ff @(posedge core_clk) begin
    sum1 <= COEFF0 * (q_even + older_q_odd) + COEFF1 * (last_q_odd + q_previous_even);
    sum3 <= COEFF0 * (q_odd + q_previous_even) + COEFF1 * (q_even + last_q_odd);
  end

  // Take the even output phases of the I rail from the previous pair
  always_ff @(posedge core_clk) begin
    stage_i_even <= i_previous_even;
    stage_i_odd <= last_i_odd;
  end

  dsm_tile_round #(
    .WIDTH (21),
    .SHIFT (4)
  ) u_round1 (
    .value  (sum1),
    .result (rounded1)
  );

  dsm_tile_round #(
    .WIDTH (21),
    .SHIFT (4)
  ) u_round3 (
    .value  (sum3),
    .result (rounded3)
  );

  always_ff @(posedge core_clk) begin
    lane0_i <= stage_i_even;
    lane1_q <= rounded1;
    lane2_i <= stage_i_odd;
    lane3_q <= rounded3;
  end

endmodule
