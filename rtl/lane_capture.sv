// DDR capture of one sample lane. Each edge of the forwarded clock samples 12
// data bits and valid, and a rising-edge sample is packed with the following
// falling-edge one into a FIFO word. Writing starts at the first rise of valid
// seen on a rising edge after reset, so that both lanes start on the same
// sample, and a later sample with valid low on either edge is reported as a fault.
module lane_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] data_in,
  input  logic        valid_in,
  output logic        wr_en,
  output logic [23:0] wr_word,
  output logic        fault
);

  // Reset
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Capture on both edges
  logic [11:0] rise_data;
  logic        rise_valid;
  logic [11:0] fall_data;
  logic        fall_valid;

  always_ff @(posedge clk) begin
    rise_data <= data_in;
    rise_valid <= valid_in;
  end

  always_ff @(negedge clk) begin
    fall_data <= data_in;
    fall_valid <= valid_in;
  end

  // Arming: a rising-edge sample with valid low, then one with valid high
  logic seen_low;
  logic armed;
  logic arm_now;

  assign arm_now = armed | (seen_low & rise_valid);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      seen_low <= 1'b0;
      armed <= 1'b0;
    end else begin
      seen_low <= seen_low | ~rise_valid;
      armed <= arm_now;
    end
  end

  // Word packing, rising-edge sample in the upper half
  logic write_word;
  logic valid_lost;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      write_word <= 1'b0;
      valid_lost <= 1'b0;
    end else begin
      write_word <= arm_now & rise_valid & fall_valid;
      valid_lost <= arm_now & ~(rise_valid & fall_valid);
    end
  end

  // The reset synchronizer output falls at once, an edge ahead of rst_q, so writes stop as soon as reset is asserted
  assign wr_en = write_word & rst_n;
  assign fault = valid_lost & rst_n;

  always_ff @(posedge clk) begin
    wr_word <= {rise_data, fall_data};
  end

endmodule
