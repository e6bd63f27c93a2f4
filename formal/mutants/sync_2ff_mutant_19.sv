// MUTANT 19 of the sign-off mutation check, for the formal miter only. A copy of
// the synchronizer with the change marked where it is made.
// Two-flop synchronizer for levels and Gray-coded buses
module sync_2ff_mutant_19 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= '1;  // mutant 19: reset value inverted
      sync <= '0;
    end else begin
      meta <= ~d;  // mutant 19: the inversion also reaches the data, as in the mutated netlist
      sync <= meta;
    end
  end

  assign q = sync;

endmodule
