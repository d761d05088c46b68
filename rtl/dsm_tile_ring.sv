// Tile node of the configuration ring

module dsm_tile_ring (
  input  logic        ring_clk,
  input  logic        tile_ring_rst,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic [15:0] weight_i,
  output logic [15:0] weight_q,
  output logic        mute
);

  localparam logic [2:0] OPCODE_WRITE = 3'd1;
  localparam logic [2:0] OPCODE_READ = 3'd2;
  localparam logic [2:0] OPCODE_WRITE_DONE = 3'd3;
  localparam logic [2:0] OPCODE_READ_DONE = 3'd4;
  localparam logic [7:0] ADDRESS_WEIGHT_I = 8'h00;
  localparam logic [7:0] ADDRESS_WEIGHT_Q = 8'h01;
  localparam logic [7:0] ADDRESS_MUTE = 8'h02;

  logic [2:0]  opcode;
  logic [4:0]  hop;
  logic [7:0]  address;
  logic        expect_payload;
  logic        header;
  logic        payload;
  logic        access;
  logic        here;
  logic        write_here;
  logic        read_here;
  logic        select_i;
  logic        select_q;
  logic        select_mute;
  logic [15:0] read_data;
  logic [15:0] next_data;

  // Split the header
  assign opcode = ring_in_data[15:13];
  assign hop = ring_in_data[12:8];
  assign address = ring_in_data[7:0];

  // Tell headers from payloads by counting valid words
  assign header = ring_in_valid & ~expect_payload;
  assign payload = ring_in_valid & expect_payload;
  assign access = (opcode == OPCODE_WRITE) | (opcode == OPCODE_READ);
  assign here = access & (hop == 5'd0);

  always_ff @(posedge ring_clk) begin
    if (tile_ring_rst) begin
      expect_payload <= 1'b0;
      write_here <= 1'b0;
      read_here <= 1'b0;
    end else begin
      if (ring_in_valid) begin
        expect_payload <= ~expect_payload;
      end
      if (header) begin
        write_here <= here & (opcode == OPCODE_WRITE);
        read_here <= here & (opcode == OPCODE_READ);
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header) begin
      select_i <= address == ADDRESS_WEIGHT_I;
      select_q <= address == ADDRESS_WEIGHT_Q;
      select_mute <= address == ADDRESS_MUTE;
    end
  end

  // Write the pending weight and mute
  always_ff @(posedge ring_clk) begin
    if (!tile_ring_rst && payload && write_here && select_i) begin
      weight_i <= ring_in_data;
    end
    if (!tile_ring_rst && payload && write_here && select_q) begin
      weight_q <= ring_in_data;
    end
    if (!tile_ring_rst && payload && write_here && select_mute) begin
      mute <= ring_in_data[0];
    end
  end

  // Answer a read, zero for an unknown address
  always_comb begin
    if (select_i) begin
      read_data = weight_i;
    end else if (select_q) begin
      read_data = weight_q;
    end else if (select_mute) begin
      read_data = {15'h0000, mute};
    end else begin
      read_data = 16'h0000;
    end
  end

  // Mark, forward or pass the word
  always_comb begin
    if (header && here && opcode == OPCODE_WRITE) begin
      next_data = {OPCODE_WRITE_DONE, hop, address};
    end else if (header && here) begin
      next_data = {OPCODE_READ_DONE, hop, address};
    end else if (header && access) begin
      next_data = {opcode, hop - 5'd1, address};
    end else if (payload && read_here) begin
      next_data = read_data;
    end else begin
      next_data = ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (tile_ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
    ring_out_data <= next_data;
  end

endmodule
