# Layout settings of cygnus_demod, by stage

# Design and kit
set design cygnus_demod
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/cygnus_demod.v"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count 8
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set sram_masters {fakeram_256x64 fakeram7_64x256}

# Floorplan
#
# Regions are x ranges in a core 198 um wide, scaled to the core that synthesis gives.
set start_utilization 0.52
set die_aspect 1.4
set core_margin 1.08
set region_core_width 198.0
set buffer_sram fakeram_256x64
set buffer_region {125.0 175.0}
set buffer_channel 16.0
set sequence_sram fakeram7_64x256
set sequence_region {10.0 92.0}
set sequence_channel 15.0
set macro_halo 2.16
set channel_max_density 45
set return_channel {95.0 125.0}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set lane_pin_pitch 0.54
set lane_offset_from_middle 7.0
set symbol_pin_span 70.0
set corner_keepout 3.0

# Routing layers: M1 carries the rails only, nothing goes above M7
set signal_layers M2-M7
set clock_layers M2-M7
set top_routing_layer M7

# Core clock: its period in ps, which the constraints read from CORE_PERIOD_PS
set core_period_ps 941

# Power grid: straps as width, pitch and offset in um
set rail_width 0.018
set m5_strap {0.12 5.4 0.3}
set m6_strap {0.288 5.4 0.5}
set m7_strap {0.544 10.8 2.0}
set v6_cut_pitch {0.34 0.08}
set tap_distance 25

# Scan
set scan_chain_count 16
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set lockup_latch DLLx1_ASAP7_75t_R
set reset_sync_pattern {u_*rst*_sync.*}
set sync_first_stage_pattern {*.meta*}

# Placement
#
# Repair takes no SLVT cell, so their share stays that of synthesis, under the 32% that the
# specification allows.
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_SL}
set lane_capture_units {u_lane_capture_i u_lane_capture_q}
set return_band_height 8.64
set setup_margin 0

# Derivatives
#
# A derivative's own settings file overrides the values above for every stage.
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}

# The constraints read the core period from the environment. A check that times a derivative's
# layout gives the derivative's settings file, so a period already in the environment must agree.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  set ::env(CORE_PERIOD_PS) $core_period_ps
} elseif {$::env(CORE_PERIOD_PS) != $core_period_ps} {
  error "settings: CORE_PERIOD_PS is $::env(CORE_PERIOD_PS) in the environment and $core_period_ps in the settings"
}
