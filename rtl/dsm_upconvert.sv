// Quarter-rate upconverter

module dsm_upconvert (
  input  logic signed [15:0] lane0_i,
  input  logic signed [15:0] lane1_q,
  input  logic signed [15:0] lane2_i,
  input  logic signed [15:0] lane3_q,
  output logic signed [15:0] lane0,
  output logic signed [15:0] lane1,
  output logic signed [15:0] lane2,
  output logic signed [15:0] lane3
);

  localparam logic signed [15:0] LARGEST = 16'sh7fff;
  localparam logic signed [15:0] SMALLEST = 16'sh8000;

  // Negate lanes 1 and 2, clipping -32768 to 32767
  assign lane0 = lane0_i;
  assign lane1 = (lane1_q == SMALLEST) ? LARGEST : -lane1_q;
  assign lane2 = (lane2_i == SMALLEST) ? LARGEST : -lane2_i;
  assign lane3 = lane3_q;

endmodule
