// Power-up state of lane I's write side in release 3.2, deposited before any forwarded edge
module start_state_3_2;
  bit fault = 1'b0;

  initial begin
    void'($value$plusargs("start_fault=%d", fault));
    #0.1;

    // Reset stage released and the report of a reset pending, with pointer 2
    force dut.u_lane_fifo_i.wr_rst_q = 1'b1;
    force dut.u_lane_fifo_i.wr_in_reset = 1'b1;
    force dut.u_lane_fifo_i.wr_ptr = 4'b0010;
    force dut.u_lane_fifo_i.wr_gray = 4'b0011;
    force dut.u_lane_fifo_i.wr_fault_flag = fault;
    force dut.u_lane_fifo_i.wr_alive = 1'b1;
    force dut.u_lane_fifo_i.u_rd_gray_sync.meta = 4'b0000;
    force dut.u_lane_fifo_i.u_rd_gray_sync.sync = 4'b0000;

    // Capture out of reset, idle and not armed
    force dut.u_lane_capture_i.rst_q = 1'b1;
    force dut.u_lane_capture_i.rise_valid = 1'b0;
    force dut.u_lane_capture_i.fall_valid = 1'b0;
    force dut.u_lane_capture_i.seen_low = 1'b0;
    force dut.u_lane_capture_i.armed = 1'b0;
    force dut.u_lane_capture_i.write_word = 1'b0;
    force dut.u_lane_capture_i.valid_lost = 1'b0;
    #0.01;

    release dut.u_lane_fifo_i.wr_rst_q;
    release dut.u_lane_fifo_i.wr_in_reset;
    release dut.u_lane_fifo_i.wr_ptr;
    release dut.u_lane_fifo_i.wr_gray;
    release dut.u_lane_fifo_i.wr_fault_flag;
    release dut.u_lane_fifo_i.wr_alive;
    release dut.u_lane_fifo_i.u_rd_gray_sync.meta;
    release dut.u_lane_fifo_i.u_rd_gray_sync.sync;
    release dut.u_lane_capture_i.rst_q;
    release dut.u_lane_capture_i.rise_valid;
    release dut.u_lane_capture_i.fall_valid;
    release dut.u_lane_capture_i.seen_low;
    release dut.u_lane_capture_i.armed;
    release dut.u_lane_capture_i.write_word;
    release dut.u_lane_capture_i.valid_lost;
    $display("START lane I write side: pointer 2, reset pending, fault flag %0d", fault);
  end
endmodule

bind cygnus_demod_tb start_state_3_2 u_start_state ();
