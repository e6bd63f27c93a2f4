// Power-up runs from drawn start states: a reset synchronizer whose asynchronous clear is already
// asserted when the bench asserts its resets holds 0, as the cell does. The simulator applies the
// clear only on its falling edge, so without this a drawn 1 would stay in a synchronizer whose clear
// never changed, which no silicon can do.
module power_up_reset;
  initial begin
    #0.3;
    if (dut.u_core_rst_sync.rst_async_n === 1'b0)     dut.u_core_rst_sync.stage = 2'b00;
    if (dut.u_reg_rst_sync.rst_async_n === 1'b0)      dut.u_reg_rst_sync.stage = 2'b00;
    if (dut.u_core_rst_reg_sync.rst_async_n === 1'b0) dut.u_core_rst_reg_sync.stage = 2'b00;
    if (dut.u_reg_rst_core_sync.rst_async_n === 1'b0) dut.u_reg_rst_core_sync.stage = 2'b00;
    if (dut.u_lane_i_rst_sync.rst_async_n === 1'b0)   dut.u_lane_i_rst_sync.stage = 2'b00;
    if (dut.u_lane_q_rst_sync.rst_async_n === 1'b0)   dut.u_lane_q_rst_sync.stage = 2'b00;
  end
endmodule

bind cygnus_demod_tb power_up_reset u_power_up_reset ();
