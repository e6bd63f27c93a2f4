# Release 1.1: the loop filter's new clamp, put into release 1.0's routed layout
#
# The patch (cells, pins and register inputs) comes from patch_cone.py in $out/patch.tcl. New cells
# and repair buffers are the only cells that are placed: every cell of release 1.0 stays where it
# is, and the old gates that no longer drive anything are removed.

source flow/settings.tcl
set ::clock_tree_built 1
set stage_from eco
set stage_to loop_range_eco
source flow/stage.tcl
source flow/timing_report.tcl

# Timing before, on extracted wires
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_timing_summary $out/timing_before.rpt

set loop_registers [get_cells -filter "ref_name =~ SDF*" {u_timing_loop.integ\[* u_timing_loop.filter_out\[*}]
if {[llength $loop_registers] != 44} {
  error "eco: [llength $loop_registers] loop filter registers, 44 expected"
}

proc report_loop_paths {file} {
  set report [open $file w]
  foreach corner {slow fast} {
    foreach side {max min} {
      with_output_to_variable text {
        report_checks -path_delay $side -scenes $corner -to [get_pins -of_objects $::loop_registers -filter "name == D"] -format end -group_path_count 5
      }
      puts $report "$corner $side\n$text"
    }
  }
  close $report
}
report_loop_paths $out/loop_paths_before.rpt

# Start state
#
# Every old cell is locked until the end, because repair moved six of the kept cone's cells in a
# first run where they were locked only around legalization.
set clock_tree_layers M5-M6
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
remove_fillers
set old_masters [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
global_route -start_incremental

# Patch
#
# Instances and nets of the patch take a prefix, since synthesis names them afresh and its names
# can equal those of release 1.0.
source $out/patch.tcl
set db [ord::get_db]
set changed_nets [dict create]

proc patch_net {reference} {
  lassign $reference kind name
  switch $kind {
    old {
      set net [$::block findNet $name]
    }
    new {
      set net [$::block findNet "loop_range_net$name"]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "loop_range_net$name"]
      }
    }
    pin {
      regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
      set net [[[$::block findInst $inst_name] findITerm $pin_name] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $reference"
  }
  dict set ::changed_nets [$net getName] 1
  return $net
}

foreach cell $patch_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  odb::dbInst_create $block $master "loop_range$name"
}
foreach pin $patch_pins {
  lassign $pin name pin_name reference
  set inst [$block findInst "loop_range$name"]
  [$inst findITerm $pin_name] connect [patch_net $reference]
}

# The registers take their new inputs, and the old D nets lose a load
foreach root $patch_roots {
  lassign $root register reference
  set d [[$block findInst $register] findITerm D]
  dict set changed_nets [[$d getNet] getName] 1
  $d disconnect
  $d connect [patch_net $reference]
}

# Sweep of the old cone's gates that drive nothing now, until none is left
set removed {}
set swept 1
while {$swept} {
  set swept 0
  foreach name $patch_old_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      incr loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other getIoType] ne "OUTPUT"} {
          incr loads
        }
      }
    }
    if {$outputs == 0 || $loads > 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set changed_nets [$net getName] 1
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
    odb::dbInst_destroy $inst
    set swept 1
  }
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset changed_nets $name
  }
}
puts "eco: [llength $patch_cells] cells put in, [llength $removed] removed"

# Placement of the new cells
#
# Each new cell starts at the mean place of the placed cells that it connects to, taken again after
# each pass so that cells between new cells follow, and is then legalized with every old cell
# locked.
set new_insts [lmap cell $patch_cells {$block findInst "loop_range[lindex $cell 0]"}]
set removed_x 0
set removed_y 0
foreach item $removed {
  lassign [lindex $item 2] x y
  incr removed_x $x
  incr removed_y $y
}
set start [list [expr {$removed_x / max(1, [llength $removed])}] [expr {$removed_y / max(1, [llength $removed])}]]
set placed [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[string match loop_range* [$neighbour getName]] && ![dict exists $placed [$neighbour getName]]} {
          continue
        }
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    lassign $start x y
    if {$count > 0} {
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}

detailed_placement

# Routes of the changed nets
#
# Their old wires no longer reach every pin, so they are taken out and the nets routed again.
proc destroy_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set changed_nets [[$iterm getNet] getName] 1
    }
  }
}
destroy_wires [dict keys $changed_nets]
global_route -end_incremental -congestion_report_file $out/congestion_patch.rpt

# Repair of the new cells
#
# Synthesis saw no wires, so the new cells get the repairs that release 1.0's cone had. Every old
# cell, and every net that no new cell touches, is kept from the repairs: otherwise hold repair
# pads old paths that the estimate reads a few ps short of the margin, 1,279 buffers in a first run.
# Setup aims 30 ps past zero, twice the routing stage's margin: with the old cells fixed, the
# cone's paths lost 10 ps from global routes to extraction, and came out at 5.7 ps from an aim of 15.
estimate_parasitics -global_routing
report_loop_paths $out/loop_paths_patched.rpt
set patch_nets [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set patch_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $old_masters [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $patch_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 5
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
detailed_placement
foreach inst [$block getInsts] {
  if {![dict exists $old_masters [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set changed_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
destroy_wires [dict keys $changed_nets]
global_route -end_incremental -congestion_report_file $out/congestion.rpt
check_placement

# Detailed route of the changed nets, and antennas
#
# A rerouted long net can break an antenna rule again, so repair and routing repeat up to three times.
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas -report_file $out/antenna.rpt] == 0} {
    break
  }
  repair_antennas
  detailed_placement
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

# Fill and save
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
save_stage 1_loop_range
file copy -force $out/1_loop_range.odb $out/$design.odb
file copy -force $out/1_loop_range.def $out/$design.def

# Counts
#
# Fill is left out: it is removed and put back around the new cells.
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILL* $master]} {
    continue
  }
  if {![dict exists $old_masters $name]} {
    lappend added "$name $master"
  } elseif {[dict get $old_masters $name] ne $master} {
    lappend resized "$name [dict get $old_masters $name] $master"
  }
}
set summary [open $out/patch_summary.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "cells_removed [llength $removed]"
puts $summary "cells_resized [llength $resized]"
foreach item $added {
  puts $summary "added $item"
}
foreach item $removed {
  puts $summary "removed [lindex $item 0] [lindex $item 1]"
}
foreach item $resized {
  puts $summary "resized $item"
}
close $summary
puts "eco: [llength $added] cells added (repair buffers included), [llength $removed] removed, [llength $resized] resized"

# Timing after, on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_timing_summary $out/timing.rpt
report_loop_paths $out/loop_paths.rpt
source flow/clock_report.tcl
report_clock_figures $out/clocks.rpt
report_design_area
