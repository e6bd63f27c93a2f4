# Cygnus-DEMOD scan shift mode (ps, fF)

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode on
# Shift mode: the four clock muxes pass scan_clk to every flop, and the reset synchronizers are held inactive.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are held low while shifting, so that the clock muxes see them as constants and not as data beside scan_clk.
set_case_analysis 0 [get_ports {core_clk fwd_clk_i fwd_clk_q reg_clk}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take twice the derate of the cells.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Ports
source /opt/signoff/sdc.tcl

set scan_outside [at_mean_arrival scan_clk]
set inputs [delete_from_list [all_inputs] [get_ports scan_clk]]
set_input_delay {*}$scan_outside -max 4000 $inputs
set_input_delay {*}$scan_outside -min 0 $inputs
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# Functional crossings while shifting
# Every flop takes SI while shifting, so its D pin carries nothing, yet the kit checks hold on D
# whatever SE is. The ends of the functional clock-domain crossings hang on other branches of the
# scan clock's tree than their sources, which shows as hold misses on those D pins alone. Their D
# hold checks are dropped; SI keeps its hold check everywhere.
set crossing_ends [get_pins {u_lane_fifo_i.u_*_sync.meta*/D u_lane_fifo_q.u_*_sync.meta*/D u_register_port.u_*_sync.meta*/D u_lane_fifo_i.rd_word*/D u_lane_fifo_q.rd_word*/D u_register_port.reg_rdata*/D}]
set_false_path -hold -to $crossing_ends

# The register port's held address, write flag and data, read by the core's D pins.
set register_hold [get_cells {u_register_port.creg_write* u_register_port.creg_addr* u_register_port.creg_wdata*}]
set_false_path -hold -from $register_hold -to [get_pins -of_objects [all_registers -edge_triggered] -filter "name == D"]
