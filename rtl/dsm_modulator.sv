// Bandpass delta-sigma modulator

module dsm_modulator (
  input  logic               core_clk,
  input  logic               tile_rst,
  input  logic signed [15:0] lane0,
  input  logic signed [15:0] lane1,
  input  logic signed [15:0] lane2,
  input  logic signed [15:0] lane3,
  output logic        [19:0] codes,
  output logic               overload
);

  logic signed [15:0] scaled0;
  logic signed [15:0] scaled1;
  logic signed [15:0] scaled2;
  logic signed [15:0] scaled3;
  logic        [3:0]  lane_overload;

  // Scale every lane by 7/8
  always_ff @(posedge core_clk) begin
    scaled0 <= lane0 - (lane0 >>> 3);
    scaled1 <= lane1 - (lane1 >>> 3);
    scaled2 <= lane2 - (lane2 >>> 3);
    scaled3 <= lane3 - (lane3 >>> 3);
  end

  // Lanes 0 and 2 form one loop, lanes 1 and 3 the other
  dsm_modulator_pair u_even_pair (
    .core_clk        (core_clk),
    .tile_rst        (tile_rst),
    .first           (scaled0),
    .second          (scaled2),
    .code_first      (codes[4:0]),
    .code_second     (codes[14:10]),
    .overload_first  (lane_overload[0]),
    .overload_second (lane_overload[2])
  );

  dsm_modulator_pair u_odd_pair (
    .core_clk        (core_clk),
    .tile_rst        (tile_rst),
    .first           (scaled1),
    .second          (scaled3),
    .code_first      (codes[9:5]),
    .code_second     (codes[19:15]),
    .overload_first  (lane_overload[1]),
    .overload_second (lane_overload[3])
  );

  assign overload = |lane_overload;

endmodule
