# Cygnus-DEMOD functional mode (ps, fF)

# Clocks
# The core clock's period in ps, from CORE_PERIOD_PS: each sign-off configuration sets it for its modes,
# and the layout's settings and the synthesis command for their runs. Every bound below that is one
# core period reads it.
set core_period $::env(CORE_PERIOD_PS)
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fwd_clk_i -period 2000 [get_ports fwd_clk_i]
create_clock -name fwd_clk_q -period 2000 [get_ports fwd_clk_q]
set_clock_uncertainty -setup 50 [get_clocks {fwd_clk_i fwd_clk_q}]
set_clock_uncertainty -hold 8 [get_clocks {fwd_clk_i fwd_clk_q}]

create_clock -name reg_clk -period 8000 [get_ports reg_clk]
set_clock_uncertainty -setup 200 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode off
# Functional mode: the clock muxes pass the functional clocks, the reset synchronizers work and the clock gates obey their enables.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: no flop shifts.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The block's timing views leave the driver out, since the integrating level drives the ports
# with its own cells and would count it twice.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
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

# Core clock ports
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 425 [get_ports sym_ready]
set_input_delay {*}$core_outside -min 0 [get_ports sym_ready]
set_output_delay {*}$core_outside -max 425 [get_ports {sym_data* sym_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {sym_data* sym_valid}]

set_input_delay {*}$core_outside -max 470 [get_ports return_in*]
set_input_delay {*}$core_outside -min 0 [get_ports return_in*]
set_output_delay {*}$core_outside -max 470 [get_ports return_out*]
set_output_delay {*}$core_outside -min 0 [get_ports return_out*]

set_input_delay {*}$core_outside -max 375 [get_ports beam_switch]
set_input_delay {*}$core_outside -min 0 [get_ports beam_switch]

# Lanes
# Each bit is centred on both edges of its forwarded clock and is timed at the pin, so the delays count from the ideal edge.
set lane_i [get_ports {lane_i_data* lane_i_valid}]
set_input_delay -clock fwd_clk_i -max 800 $lane_i
set_input_delay -clock fwd_clk_i -min 200 $lane_i
set_input_delay -clock fwd_clk_i -clock_fall -max 800 -add_delay $lane_i
set_input_delay -clock fwd_clk_i -clock_fall -min 200 -add_delay $lane_i

set lane_q [get_ports {lane_q_data* lane_q_valid}]
set_input_delay -clock fwd_clk_q -max 800 $lane_q
set_input_delay -clock fwd_clk_q -min 200 $lane_q
set_input_delay -clock fwd_clk_q -clock_fall -max 800 -add_delay $lane_q
set_input_delay -clock fwd_clk_q -clock_fall -min 200 -add_delay $lane_q

# Register port
set reg_outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -max 3200 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 3200 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# Test ports
# scan_clk is held low in functional mode, where the clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_clk]
# The scan inputs are held low in functional mode, and scan_en keeps them from every flop.
set_case_analysis 0 [get_ports scan_in*]
# Once the chains are stitched, the last flop of each drives its scan output, which is given a delay only so that the false path below has an endpoint.
set_output_delay {*}$core_outside 0 [get_ports scan_out*]
# The chains carry no data in functional mode.
set_false_path -to [get_ports scan_out*]

# Scan data inputs exist once the layout has swapped in the scan flops.
set scan_data [get_pins -quiet -hierarchical */SI]
if {[llength $scan_data]} {
  # scan_en is 0, so every scan flop loads D and ignores SI. Case analysis can't cut these paths because the library's SI checks are unconditional, and where a chain passes between clock domains they are bounded like a crossing.
  set_max_delay $core_period -ignore_clock_latency -to $scan_data
  # With SE at 0 the flop's next state in the library, (!D * !SE) + (!D * !SI) + (SE * !SI), reduces to !D, so SI has no hold requirement in this mode.
  set_false_path -hold -to $scan_data
}

# Asynchronous resets
# The reset ports reach only the reset synchronizers, which assert at once and release on their own clock. Each path is bounded by one core period.
set reset_ports [get_ports {core_rst_n reg_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# Removal is judged against the synchronizer's clock, which the ports do not share.
set_false_path -hold -from $reset_ports

# Lane I crossings
# Gray write pointer, lane reset release, clock-alive toggle and fault flag into the core, each into the first stage of a synchronizer.
set lane_i_to_core [get_cells {u_lane_fifo_i.u_wr_gray_sync.meta* u_lane_fifo_i.u_release_sync.meta* u_lane_fifo_i.u_alive_sync.meta* u_lane_fifo_i.u_fault_sync.meta*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fwd_clk_i] -to $lane_i_to_core
# Synchronizer input, no hold requirement.
set_false_path -hold -from [get_clocks fwd_clk_i] -to $lane_i_to_core

# FIFO words are read only after their write pointer has crossed, two core cycles or more after the write.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_lane_fifo_i.g_word*.word*] -to [get_cells u_lane_fifo_i.rd_word*]
# Held word, no hold requirement.
set_false_path -hold -from [get_cells u_lane_fifo_i.g_word*.word*] -to [get_cells u_lane_fifo_i.rd_word*]

# Gray read pointer back to the write side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_lane_fifo_i.u_rd_gray_sync.meta*]
# Synchronizer input, no hold requirement.
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_lane_fifo_i.u_rd_gray_sync.meta*]

# The core holds the write side in reset through its reset synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_lane_fifo_i.lane_hold*] -to [get_cells u_lane_i_rst_sync.stage*]
# Reset synchronizer input, no removal requirement.
set_false_path -hold -from [get_cells u_lane_fifo_i.lane_hold*] -to [get_cells u_lane_i_rst_sync.stage*]

# Lane Q crossings
# Gray write pointer, lane reset release, clock-alive toggle and fault flag into the core, as for lane I.
set lane_q_to_core [get_cells {u_lane_fifo_q.u_wr_gray_sync.meta* u_lane_fifo_q.u_release_sync.meta* u_lane_fifo_q.u_alive_sync.meta* u_lane_fifo_q.u_fault_sync.meta*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fwd_clk_q] -to $lane_q_to_core
# Synchronizer input, no hold requirement.
set_false_path -hold -from [get_clocks fwd_clk_q] -to $lane_q_to_core

# FIFO words are read only after their write pointer has crossed.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_lane_fifo_q.g_word*.word*] -to [get_cells u_lane_fifo_q.rd_word*]
# Held word, no hold requirement.
set_false_path -hold -from [get_cells u_lane_fifo_q.g_word*.word*] -to [get_cells u_lane_fifo_q.rd_word*]

# Gray read pointer back to the write side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_lane_fifo_q.u_rd_gray_sync.meta*]
# Synchronizer input, no hold requirement.
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_lane_fifo_q.u_rd_gray_sync.meta*]

# The core holds the write side in reset through its reset synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_lane_fifo_q.lane_hold*] -to [get_cells u_lane_q_rst_sync.stage*]
# Reset synchronizer input, no removal requirement.
set_false_path -hold -from [get_cells u_lane_fifo_q.lane_hold*] -to [get_cells u_lane_q_rst_sync.stage*]

# Register port crossings
# Request level into the core's synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_cells u_register_port.u_request_sync.meta*]
# Synchronizer input, no hold requirement.
set_false_path -hold -from [get_clocks reg_clk] -to [get_cells u_register_port.u_request_sync.meta*]

# Address, write flag and data are held from before the request rises until the acknowledge has crossed back.
set register_hold [get_cells {u_register_port.creg_write* u_register_port.creg_addr* u_register_port.creg_wdata*}]
set_max_delay $core_period -ignore_clock_latency -from $register_hold -to [get_clocks core_clk]
# Held data, no hold requirement.
set_false_path -hold -from $register_hold -to [get_clocks core_clk]

# Acknowledge level into the register side's synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_register_port.u_acknowledge_sync.meta*]
# Synchronizer input, no hold requirement.
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_register_port.u_acknowledge_sync.meta*]

# Read data is held in the core from before the acknowledge rises until the request falls.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_register_port.reg_rdata*]
# Held data, no hold requirement.
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_register_port.reg_rdata*]
