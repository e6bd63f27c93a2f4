// Return-link bus: two register stages, data only
module return_bus_pipe (
  input  logic         clk,
  input  logic [255:0] bus_in,
  output logic [255:0] bus_out
);

  logic [255:0] stage1;

  always_ff @(posedge clk) begin
    stage1 <= bus_in;
    bus_out <= stage1;
  end

endmodule
