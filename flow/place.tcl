# Placement of cygnus_demod

source flow/settings.tcl
set_thread_count $thread_count
read_db $build_dir/floorplan/$design.odb
source flow/libraries.tcl
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
source flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $build_dir/place
file mkdir $out

proc save_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}

# Port buffers
buffer_ports -inputs -outputs

proc fanout_through_buffers {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend cells $inst {*}[fanout_through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend cells $inst
    }
  }
  return $cells
}

proc fanin_through_buffers {net} {
  set inst [net_driver $net]
  if {$inst ne "" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return [fanin_through_buffers [[$inst findITerm A] getNet]]
  }
  return $inst
}

# Return bus registers
#
# Stage 1 is held to the rows under the north pins and stage 2 to the rows above the south pins,
# both in the bus channel, so that the long hop across the die falls between the two stages.
proc return_bus_region {name flops x_low x_high y_low y_high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $flops {
    $group addInst $inst
  }
  puts "place: [llength $flops] flops held in $name"
}

set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_low [expr {double([$core yMin]) / $dbu}]
set core_high [expr {double([$core yMax]) / $dbu}]
set scale [expr {(double([$core xMax]) / $dbu - $core_x) / $region_core_width}]
set bus_from [expr {$core_x + $scale * [lindex $return_channel 0]}]
set bus_to [expr {$core_x + $scale * [lindex $return_channel 1]}]
set stage_1 {}
foreach port [get_ports return_in*] {
  foreach inst [fanout_through_buffers [[$block findBTerm [get_full_name $port]] getNet]] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend stage_1 $inst
    }
  }
}
set stage_2 {}
foreach port [get_ports return_out*] {
  set inst [fanin_through_buffers [[$block findBTerm [get_full_name $port]] getNet]]
  if {$inst ne "" && [string match SDF* [[$inst getMaster] getName]]} {
    lappend stage_2 $inst
  }
}
if {[llength $stage_1] != 256 || [llength $stage_2] != 256} {
  error "place: return bus stages have [llength $stage_1] and [llength $stage_2] flops at the pins, not 256"
}
return_bus_region return_stage_1 $stage_1 $bus_from $bus_to [expr {$core_high - $return_band_height}] $core_high
return_bus_region return_stage_2 $stage_2 $bus_from $bus_to $core_low [expr {$core_low + $return_band_height}]

# Global placement
global_placement -timing_driven -density $place_density
save_stage 1_global

# The density caps on the SRAM pin channels guide global placement only. Legalization would count
# the taps and end caps inside them as faults, so they go once the cells are spread.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Lane capture flops
#
# Each data and valid pin of a lane drives its port buffer and the two capture flops (rising and
# falling edge). These go into the row beside the pin, buffer first, and stay there, so that the
# 13 pin-to-flop paths of a lane are drawn alike.
proc row_at {y} {
  set block [ord::get_db_block]
  set west [[$block getCoreArea] xMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && [$box xMin] == $west} {
      return $row
    }
  }
  error "place: no row at the west edge for y $y"
}

proc free_x {row x width obstacles} {
  set box [$row getBBox]
  foreach other $obstacles {
    if {[$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} {
      continue
    }
    if {[$other xMin] < $x + $width && [$other xMax] > $x} {
      set x [$other xMax]
    }
  }
  return $x
}

set west_strip [expr {[[$block getCoreArea] xMin] + 20 * $dbu}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [[$inst getBBox] xMin] < $west_strip} {
    lappend obstacles [$inst getBBox]
  }
}
set fixed_count 0
foreach unit $lane_capture_units {
  set lane [string index $unit end]
  foreach port [get_ports "lane_${lane}_data* lane_${lane}_valid"] {
    set bterm [$block findBTerm [get_full_name $port]]
    lassign [$bterm getFirstPinLocation] - - pin_y
    set row [row_at $pin_y]
    set x [[$row getBBox] xMin]
    set cells {}
    set flops 0
    foreach inst [fanout_through_buffers [$bterm getNet]] {
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend cells $inst
      } elseif {[string match SDF* $master] && [string match $unit.* [$inst getName]]} {
        lappend cells $inst
        incr flops
      }
    }
    if {$flops != 2} {
      error "place: [get_full_name $port] reaches $flops flops in $unit, not 2"
    }
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      set x [free_x $row $x $width $obstacles]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lappend obstacles [$inst getBBox]
      incr x $width
      incr fixed_count
    }
  }
}
puts "place: $fixed_count lane capture cells fixed at their pins"

# Scan chains
stitch_scan_chains $out/scan_chains.txt
global_connect

# The constraints are read again, so that those on the new lockup latches apply
read_sdc $sdc_file

# Legalization
detailed_placement
save_stage 2_detailed

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# Supply pins of the cells that repair added
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: [$inst getName] [[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage 3_repaired
file copy -force $out/3_repaired.odb $out/$design.odb
file copy -force $out/3_repaired.def $out/$design.def
write_verilog $out/$design.v

# Constraints: every endpoint timed, every clock where it belongs. A name that matches nothing has
# already been printed as a warning by read_sdc, which the Makefile turns into a failure.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "place: the constraints leave endpoints, clocks or loops unchecked"
}

# Timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out/timing.rpt
report_tns -max -digits 1 >> $out/timing.rpt
report_worst_slack -min -digits 1 >> $out/timing.rpt
report_tns -min -digits 1 >> $out/timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $out/timing.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $out/timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $out/timing.rpt
report_checks -path_delay min -group_path_count 3 >> $out/timing.rpt

# Lane capture arrivals: each lane's 26 capture flops side by side
foreach lane {i q} {
  report_checks -path_delay max -from [get_ports "lane_${lane}_data* lane_${lane}_valid"] \
    -group_path_count 52 -format end >> $out/timing.rpt
}

# Cell use by threshold voltage
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set report [open $out/cells.rpt w]
dict for {vt count} $counts {
  puts $report [format "%-3s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $report
report_design_area
