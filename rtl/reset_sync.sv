// Reset synchronizer: asynchronous assert, release after two clock edges
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic rst_async_n;
  logic [1:0] stage;

  // Held inactive in scan mode so that shifting never resets a chain
  assign rst_async_n = rst_in_n | scan_mode;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_out_n = stage[1] | scan_mode;

endmodule
