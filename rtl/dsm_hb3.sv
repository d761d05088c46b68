// Third halfband interpolator

module dsm_hb3 (
  input  logic               core_clk,
  input  logic signed [15:0] sample,
  output logic signed [15:0] result_even,
  output logic signed [15:0] result_odd,
  output logic signed [15:0] previous_even
);

  localparam logic signed [8:0] COEFF0 = 9'sd3;
  localparam logic signed [8:0] COEFF1 = -9'sd25;
  localparam logic signed [8:0] COEFF2 = 9'sd150;

  logic signed [15:0] delay [1:6];
  logic signed [16:0] pair1;
  logic signed [16:0] pair2;
  logic signed [24:0] sum;
  logic signed [15:0] rounded;

  // Shift the delay line every cycle
  always_ff @(posedge core_clk) begin
    delay[1] <= sample;
    for (int k = 2; k <= 6; k++) begin
      delay[k] <= delay[k-1];
    end
  end

  // Add the symmetric taps of the next sample beside the shift
  // Each pair register loads the sum of the two taps that it stands for once the line has shifted. The
  // outermost pair takes the incoming sample and stays an adder.
  always_ff @(posedge core_clk) begin
    pair1 <= sample + delay[3];
    pair2 <= delay[1] + delay[2];
  end

  always_ff @(posedge core_clk) begin
    sum <= COEFF0 * (sample + delay[5]) + COEFF1 * pair1 + COEFF2 * pair2;
  end

  dsm_tile_round #(
    .WIDTH (25),
    .SHIFT (8)
  ) u_round (
    .value  (sum),
    .result (rounded)
  );

  always_ff @(posedge core_clk) begin
    result_odd <= rounded;
  end

  // Take the even phase and the one before it from the delay line
  assign result_even = delay[5];
  assign previous_even = delay[6];

endmodule
