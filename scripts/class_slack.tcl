# Setup slack of every core_clk endpoint at SS, with the flow's derates, for the report by class

set database $::env(CHECK_DB)
source scripts/read_layout.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
foreach sram $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}

# Ideal clocks before the tree, propagated after it
set block [ord::get_db_block]
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $sdc_file
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Parasitics: extracted once the signal nets are routed, estimated from placement before
set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
}
source $platform_dir/setRC.tcl
if {$routed > 0.9 * $signal_nets} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

set report [open $::env(CHECK_OUT) w]
puts $report "database $database"
puts $report "parasitics $parasitics"
puts $report "clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
close $report
report_checks -path_delay max -group_path_count 60000 -format end -to [all_registers -edge_triggered -clock core_clk] >> $::env(CHECK_OUT)
