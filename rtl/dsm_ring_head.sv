// Ring head node

module dsm_ring_head #(
  parameter int CHANNELS = 16
) (
  input  logic        ring_clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        arm_arrived,
  input  logic        arm_pending,
  input  logic        core_busy
);

  localparam logic [2:0] OPCODE_WRITE = 3'd1;
  localparam logic [2:0] OPCODE_READ = 3'd2;
  localparam logic [2:0] OPCODE_WRITE_DONE = 3'd3;
  localparam logic [2:0] OPCODE_READ_DONE = 3'd4;
  localparam logic [2:0] OPCODE_DROPPED = 3'd5;
  localparam logic [4:0] TAIL_HOP = 5'(CHANNELS + 1);
  localparam logic [7:0] ADDRESS_INFO = 8'h00;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h02;
  localparam logic [15:0] ARM = 16'h0001;
  localparam logic [15:0] INFO = {8'd2, 8'(CHANNELS)};
  localparam logic [7:0] ADDRESS_LAST_TILE = 8'h02;

  logic [2:0]  opcode;
  logic [4:0]  hop;
  logic [7:0]  address;
  logic        header;
  logic        payload;
  logic        access;
  logic        here;
  logic        tile_write;
  logic        drop;
  logic        arm_passing;
  logic        closed;
  logic        expect_payload_q;
  logic        read_here_q;
  logic        select_info_q;
  logic        arm_header_q;
  logic [4:0]  arms_in_flight_q;
  logic [15:0] out_next;
  logic        out_valid_q;
  logic [15:0] out_data_q;

  // Split the header
  assign opcode = in_data[15:13];
  assign hop = in_data[12:8];
  assign address = in_data[7:0];

  // Tell headers from payloads by counting valid words
  assign header = in_valid && !expect_payload_q;
  assign payload = in_valid && expect_payload_q;
  assign access = opcode == OPCODE_WRITE || opcode == OPCODE_READ;
  assign here = access && hop == 5'd0;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      expect_payload_q <= 1'b0;
      read_here_q <= 1'b0;
      select_info_q <= 1'b0;
      arm_header_q <= 1'b0;
    end else begin
      if (in_valid) begin
        expect_payload_q <= !expect_payload_q;
      end
      if (header) begin
        read_here_q <= here && opcode == OPCODE_READ;
        select_info_q <= address == ADDRESS_INFO;
        arm_header_q <= opcode == OPCODE_WRITE && hop == TAIL_HOP && address == ADDRESS_COMMIT;
      end
    end
  end

  // Count arms between the head and the tail
  assign arm_passing = payload && arm_header_q && in_data == ARM;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      arms_in_flight_q <= '0;
    end else if (arm_passing && !arm_arrived) begin
      arms_in_flight_q <= arms_in_flight_q + 5'd1;
    end else if (arm_arrived && !arm_passing) begin
      arms_in_flight_q <= arms_in_flight_q - 5'd1;
    end
  end

  // Close while an arm is on its way, pending, or not yet finished by the core
  assign closed = arms_in_flight_q != '0 || arm_pending || core_busy;
  assign tile_write = header && opcode == OPCODE_WRITE && hop != 5'd0 && hop <= 5'(CHANNELS)
                      && address <= ADDRESS_LAST_TILE;
  assign drop = tile_write && closed;

  // Mark, forward or pass the word
  // A dropped write keeps the hop count it arrived with.
  always_comb begin
    if (drop) begin
      out_next = {OPCODE_DROPPED, hop, address};
    end else if (header && here && opcode == OPCODE_WRITE) begin
      out_next = {OPCODE_WRITE_DONE, hop, address};
    end else if (header && here) begin
      out_next = {OPCODE_READ_DONE, hop, address};
    end else if (header && access) begin
      out_next = {opcode, hop - 5'd1, address};
    end else if (payload && read_here_q && select_info_q) begin
      out_next = INFO;
    end else if (payload && read_here_q) begin
      out_next = '0;
    end else begin
      out_next = in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end else begin
      out_valid_q <= in_valid;
      out_data_q <= out_next;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
