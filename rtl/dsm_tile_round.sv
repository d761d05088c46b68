// Round and saturate to 16 bits

module dsm_tile_round #(
  parameter int WIDTH = 33,
  parameter int SHIFT = 15
) (
  input  logic signed [WIDTH-1:0] value,
  output logic signed [15:0]      result
);

  localparam logic signed [15:0] LARGEST = 16'sh7fff;
  localparam logic signed [15:0] SMALLEST = 16'sh8000;

  logic signed [WIDTH-SHIFT-1:0] truncated;
  logic                          round_up;
  logic signed [WIDTH-SHIFT:0]   rounded;

  // Round half away from zero
  assign truncated = value[WIDTH-1:SHIFT];
  assign round_up = value[SHIFT-1] & (~value[WIDTH-1] | (|value[SHIFT-2:0]));
  assign rounded = truncated + $signed({1'b0, round_up});

  // Clip to the 16-bit range
  always_comb begin
    if (rounded > LARGEST) begin
      result = LARGEST;
    end else if (rounded < SMALLEST) begin
      result = SMALLEST;
    end else begin
      result = rounded[15:0];
    end
  end

endmodule
