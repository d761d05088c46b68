// Broadcast tree

module dsm_broadcast #(
  parameter int CHANNELS = 16
) (
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            reset_root,
  input  logic                            run,
  input  logic                            west_load,
  input  logic [31:0]                     west_data_next,
  input  logic                            west_strobe_next,
  input  logic                            west_commit_next,
  output logic [CHANNELS/2-1:0][31:0]     column_data,
  output logic [CHANNELS/2-1:0]           column_strobe,
  output logic [CHANNELS/2-1:0]           column_commit,
  output logic [CHANNELS-1:0]             tile_run,
  output logic [CHANNELS-1:0]             tile_rst,
  output logic                            core_reset,
  output logic                            ready_reset,
  output logic                            commit_reached
);

  localparam int COLUMNS = CHANNELS / 2;

  logic                reset_west_q;
  logic                reset_centre_q;
  logic [COLUMNS-1:0]  reset_column_q;
  logic [CHANNELS-1:0] tile_rst_q;
  logic                core_reset_q;
  logic                ready_reset_q;
  logic                centre_run_q;
  logic [COLUMNS-1:0]  column_run_q;
  logic [CHANNELS-1:0] tile_run_q;
  logic                west_clk;
  logic                centre_clk;
  logic [31:0]         west_data_q;
  logic                west_strobe_q;
  logic                west_commit_q;
  logic [31:0]         centre_data_q;
  logic                centre_strobe_q;
  logic                centre_commit_q;
  logic                commit_reached_q;

  // Carry the reset one stage a register
  // The top's own logic takes the copy at the tiles' depth, so it leaves
  // reset in the same cycle as every tile. A second copy serves only
  // stream_ready, to keep the reset's fan-out off the port path.
  always_ff @(posedge clk) begin
    reset_west_q <= reset_root;
    reset_centre_q <= reset_west_q;
    reset_column_q <= {COLUMNS{reset_centre_q}};
    core_reset_q <= reset_column_q[0];
    ready_reset_q <= reset_column_q[0];
    for (int c = 0; c < CHANNELS; c++) begin
      tile_rst_q[c] <= reset_column_q[c % COLUMNS];
    end
  end

  // Carry run beside the data, forced high by the reset of the same stage
  always_ff @(posedge clk) begin
    centre_run_q <= run || reset_west_q;
    column_run_q <= {COLUMNS{centre_run_q || reset_centre_q}};
    for (int c = 0; c < CHANNELS; c++) begin
      tile_run_q[c] <= column_run_q[c % COLUMNS] || reset_column_q[c % COLUMNS];
    end
  end

  // Register the HB1 output in the west strip
  dsm_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (west_load || reset_west_q),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    if (reset_west_q) begin
      west_data_q <= '0;
    end else begin
      west_data_q <= west_data_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_west_q) begin
      west_strobe_q <= 1'b0;
      west_commit_q <= 1'b0;
    end else if (run) begin
      west_strobe_q <= west_strobe_next;
      west_commit_q <= west_commit_next;
    end
  end

  // Repeat it in one bank at the centre of the array
  dsm_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (centre_run_q),
    .test_enable (scan_en),
    .gated_clk   (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre_data_q <= west_data_q;
    centre_strobe_q <= west_strobe_q;
    centre_commit_q <= west_commit_q;
  end

  // Feed each column's north and south tile from one bank
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic        column_clk;
    logic [31:0] data_q;
    logic        strobe_q;
    logic        commit_q;

    dsm_clock_gate u_gate (
      .clk         (clk),
      .enable      (column_run_q[column]),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      data_q <= centre_data_q;
      strobe_q <= centre_strobe_q;
      commit_q <= centre_commit_q;
    end

    assign column_data[column] = data_q;
    assign column_strobe[column] = strobe_q;
    assign column_commit[column] = commit_q;
  end

  // See the tag arrive at the tiles' depth, beside tile 0
  always_ff @(posedge clk) begin
    commit_reached_q <= tile_run_q[0] && !tile_rst_q[0] && column_commit[0];
  end

  assign tile_run = tile_run_q;
  assign tile_rst = tile_rst_q;
  assign core_reset = core_reset_q;
  assign ready_reset = ready_reset_q;
  assign commit_reached = commit_reached_q;

endmodule
