# Worst setup and hold slack of each port group under the block's constraints, one mode and corner

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {![file exists $database]} {
  error "port report: no layout database ($database)"
}
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
if {$corner ni {SS FF} || $mode ni {func shift}} {
  error "port report: corner $corner or mode $mode unknown"
}
set output $::env(CHECK_OUT)

source scripts/read_layout.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
foreach sram $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}

# The mode's own constraints, derates included, on the routed wires
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Port groups
set groups [dict get {
  func {
    lane_i {in {lane_i_data* lane_i_valid}}
    lane_q {in {lane_q_data* lane_q_valid}}
    return_in {in {return_in*}}
    return_out {out {return_out*}}
    sym_ready {in {sym_ready}}
    sym_out {out {sym_data* sym_valid}}
    beam_switch {in {beam_switch}}
    reg_in {in {reg_req reg_write reg_addr* reg_wdata*}}
    reg_out {out {reg_ack reg_rdata*}}
  }
  shift {
    scan_in {in {scan_in*}}
    scan_out {out {scan_out*}}
  }
} $mode]

proc worst_slack {direction ports delay} {
  set pins [get_ports $ports]
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
  }
  if {[llength $paths] == 0} {
    return [list none ""]
  }
  set path [lindex $paths 0]
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  return [list [format %.1f [get_property $path slack]] "$startpoint -> $endpoint"]
}

set report [open $output w]
puts $report "database\t$database"
puts $report "mode\t$mode"
puts $report "corner\t$corner"
dict for {name group} $groups {
  lassign $group direction ports
  lassign [worst_slack $direction $ports max] setup setup_path
  lassign [worst_slack $direction $ports min] hold hold_path
  puts $report "group\t$name\t$setup\t$hold\t$setup_path\t$hold_path"
}
puts $report "end"
close $report
puts "port report: $output"
