// Reset synchronizer

module dsm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic meta;

  // Assert at once, release on the second edge
  // These are the only flops of the macro with an asynchronous reset.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b1;
      rst_out <= 1'b1;
    end else begin
      meta <= 1'b0;
      rst_out <= meta;
    end
  end

endmodule
