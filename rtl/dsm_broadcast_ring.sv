// Ring reset tree

module dsm_broadcast_ring #(
  parameter int CHANNELS = 16
) (
  input  logic                ring_clk,
  input  logic                reset_root,
  output logic [CHANNELS-1:0] tile_ring_rst,
  output logic                ring_reset
);

  localparam int COLUMNS = CHANNELS / 2;

  logic                reset_west_q;
  logic                reset_centre_q;
  logic [COLUMNS-1:0]  reset_column_q;
  logic [CHANNELS-1:0] tile_ring_rst_q;
  logic                ring_reset_q;

  // Carry the ring reset at the same depth as the core reset
  // The head and tail take the copy at the tiles' depth, so the head takes
  // no word before every node is out of reset.
  always_ff @(posedge ring_clk) begin
    reset_west_q <= reset_root;
    reset_centre_q <= reset_west_q;
    reset_column_q <= {COLUMNS{reset_centre_q}};
    ring_reset_q <= reset_column_q[0];
    for (int c = 0; c < CHANNELS; c++) begin
      tile_ring_rst_q[c] <= reset_column_q[c % COLUMNS];
    end
  end

  assign tile_ring_rst = tile_ring_rst_q;
  assign ring_reset = ring_reset_q;

endmodule
