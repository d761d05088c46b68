// Second halfband interpolator

module dsm_hb2 (
  input  logic               core_clk,
  input  logic               odd_clk,
  input  logic               even_clk,
  input  logic               phase,
  input  logic signed [15:0] sample,
  output logic signed [15:0] result
);

  localparam logic signed [11:0] COEFF0 = -12'sd5;
  localparam logic signed [11:0] COEFF1 = 12'sd49;
  localparam logic signed [11:0] COEFF2 = -12'sd245;
  localparam logic signed [11:0] COEFF3 = 12'sd1225;

  logic signed [15:0] delay [1:7];
  logic signed [16:0] pair1;
  logic signed [16:0] pair2;
  logic signed [16:0] pair3;
  logic signed [27:0] outer;
  logic signed [25:0] inner;
  logic signed [27:0] sum;
  logic signed [15:0] rounded;

  // Shift the delay line once a sample
  always_ff @(posedge even_clk) begin
    delay[1] <= sample;
    for (int k = 2; k <= 7; k++) begin
      delay[k] <= delay[k-1];
    end
  end

  // Add the symmetric taps of the next sample beside the shift
  // Each pair register loads the sum of the two taps that it stands for once the line has shifted, so
  // the multiply starts from registers. The outermost pair takes the incoming sample and stays an adder.
  always_ff @(posedge even_clk) begin
    pair1 <= sample + delay[5];
    pair2 <= delay[1] + delay[4];
    pair3 <= delay[2] + delay[3];
  end

  // Form two partial sums in the first cycle of a sample
  always_ff @(posedge odd_clk) begin
    outer <= COEFF0 * (sample + delay[7]) + COEFF3 * pair3;
    inner <= 26'(COEFF1 * pair1 + COEFF2 * pair2);
  end

  assign sum = outer + inner;

  dsm_tile_round #(
    .WIDTH (28),
    .SHIFT (11)
  ) u_round (
    .value  (sum),
    .result (rounded)
  );

  // Emit the centre tap, then the filtered phase
  always_ff @(posedge core_clk) begin
    if (phase) begin
      result <= delay[4];
    end else begin
      result <= rounded;
    end
  end

endmodule
