# Spare cells in release 3.0's routed layout

source flow/settings.tcl
set ::clock_tree_built 1
set stage_from eco
set stage_to spare
source flow/stage.tcl

# The island: 13 LVT cells, no fractional drive. Each entry is a kind (part of the instance name)
# and its master.
set island {
  inv0 INVx2_ASAP7_75t_L    inv1 INVx2_ASAP7_75t_L    buf BUFx4f_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L nand1 NAND2x1_ASAP7_75t_L
  nor0 NOR2x1_ASAP7_75t_L   nor1 NOR2x1_ASAP7_75t_L
  aoi AOI22x1_ASAP7_75t_L   oai OAI22x1_ASAP7_75t_L   xnor XNOR2x1_ASAP7_75t_L
  dff SDFHx1_ASAP7_75t_L    tiehi TIEHIx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L
}
# Inputs held high (through TIEHI); every other input is held low (through TIELO), the flip-flop's
# CLK, D, SE and SI among them
set tied_high {inv0 inv1 buf}
set tile_um 15.0
# Islands beside the control registers and the register port
set register_block_units {u_control_registers u_register_port}
set register_block_islands 4

set db [ord::get_db]
set site_dbu [expr {round($site_width * $dbu)}]
set core [$block getCoreArea]

proc um {v} { return [expr {double($v) / $::dbu}] }

# Keep-outs: every macro with its halo, and each lane's capture cells (fixed at their pins by the
# placement) with one row above and below
set keepouts {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set b [$inst getBBox]
    lappend keepouts [list [expr {[$b xMin] - $halo}] [expr {[$b yMin] - $halo}] \
      [expr {[$b xMax] + $halo}] [expr {[$b yMax] + $halo}]]
  }
}
set row_dbu [expr {round($row_height * $dbu)}]
foreach lane {i q} {
  set box {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set net_names {}
    foreach it [$inst getITerms] {
      if {[$it getNet] ne "NULL"} { lappend net_names [[$it getNet] getName] }
    }
    if {![string match "*lane_${lane}_*" [join [concat $name $net_names]]]} continue
    set b [$inst getBBox]
    if {$box eq {}} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] \
        [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
    }
  }
  if {$box eq {}} {
    error "spare: no fixed capture cells of lane $lane"
  }
  lassign $box x0 y0 x1 y1
  lappend keepouts [list $x0 [expr {$y0 - $row_dbu}] $x1 [expr {$y1 + $row_dbu}]]
  puts "spare: lane $lane capture region [um $x0] [um [expr {$y0 - $row_dbu}]] [um $x1] [um [expr {$y1 + $row_dbu}]] um"
}

proc in_keepout {x0 y0 x1 y1} {
  foreach k $::keepouts {
    lassign $k a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} { return 1 }
  }
  return 0
}

# Free sites, after fill is taken out: for each row, the occupied x ranges
remove_fillers
set rows {}
foreach row [$block getRows] {
  lappend rows $row
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set b [$inst getBBox]
  foreach row $rows {
    set rb [$row getBBox]
    if {[$b yMin] < [$rb yMax] && [$b yMax] > [$rb yMin]} {
      dict lappend occupied $row [list [$b xMin] [$b xMax]]
    }
  }
}

# The legal x nearest to cx in a row for a cell of the given width, inside [lo, hi), or {}
proc nearest_x {row width cx lo hi} {
  set rb [$row getBBox]
  set y0 [$rb yMin]
  set y1 [$rb yMax]
  set lo [expr {max($lo, [$rb xMin])}]
  set hi [expr {min($hi, [$rb xMax])}]
  set taken {}
  if {[dict exists $::occupied $row]} { set taken [dict get $::occupied $row] }
  set best {}
  set best_d {}
  # Gaps between occupied ranges
  set edges [lsort -integer -index 0 $taken]
  set x $lo
  foreach r [concat $edges [list [list $hi $hi]]] {
    lassign $r a b
    set gap_lo $x
    set gap_hi [expr {min($a, $hi)}]
    if {$gap_hi - $gap_lo >= $width} {
      # Snap to the site grid from the row's west end
      set x0 [expr {$cx - $width / 2}]
      set x0 [expr {max($gap_lo, min($x0, $gap_hi - $width))}]
      set west [$rb xMin]
      set x0 [expr {$west + (($x0 - $west + $::site_dbu - 1) / $::site_dbu) * $::site_dbu}]
      while {$x0 + $width > $gap_hi} { incr x0 -$::site_dbu }
      if {$x0 >= $gap_lo && ![in_keepout $x0 $y0 [expr {$x0 + $width}] $y1]} {
        set d [expr {abs($x0 + $width / 2 - $cx)}]
        if {$best_d eq {} || $d < $best_d} {
          set best $x0
          set best_d $d
        }
      }
    }
    set x [expr {max($x, $b)}]
    if {$x >= $hi} break
  }
  return $best
}

# Place one cell at the free sites nearest (cx, cy) inside the box; returns the instance or {}
proc place_spare {name master cx cy box} {
  lassign $box lo_x lo_y hi_x hi_y
  set width [$master getWidth]
  set best {}
  set best_d {}
  foreach row $::rows {
    set rb [$row getBBox]
    if {[$rb yMin] < $lo_y || [$rb yMax] > $hi_y} continue
    set x [nearest_x $row $width $cx $lo_x $hi_x]
    if {$x eq {}} continue
    set d [expr {abs($x + $width / 2 - $cx) + abs(([$rb yMin] + [$rb yMax]) / 2 - $cy)}]
    if {$best_d eq {} || $d < $best_d} {
      set best [list $row $x]
      set best_d $d
    }
  }
  if {$best eq {}} { return {} }
  lassign $best row x
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  dict lappend ::occupied $row [list $x [expr {$x + $width}]]
  return $inst
}

# One island: its cells nearest the centre, then its tie nets. Returns the cells placed.
proc place_island {prefix cx cy box} {
  set placed {}
  # Widest first, so that the flip-flop gets the sites nearest the centre
  set order {}
  foreach {kind master_name} $::island {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { error "spare: no master $master_name" }
    lappend order [list $kind $master [$master getWidth]]
  }
  foreach entry [lsort -integer -decreasing -index 2 $order] {
    lassign $entry kind master
    set inst [place_spare ${prefix}_$kind $master $cx $cy $box]
    if {$inst eq {}} {
      # No room in the tile: the nearest free sites within half a tile beyond its edges
      lassign $box x0 y0 x1 y1
      set m [expr {$::tile / 2}]
      set inst [place_spare ${prefix}_$kind $master $cx $cy \
        [list [expr {$x0 - $m}] [expr {$y0 - $m}] [expr {$x1 + $m}] [expr {$y1 + $m}]]]
      if {$inst eq {}} {
        error "spare: no free site for ${prefix}_$kind"
      }
      puts "spare: ${prefix}_$kind placed outside its tile"
    }
    dict set placed $kind $inst
  }
  set low [odb::dbNet_create $::block ${prefix}_low]
  set high [odb::dbNet_create $::block ${prefix}_high]
  [[dict get $placed tielo] findITerm L] connect $low
  [[dict get $placed tiehi] findITerm H] connect $high
  dict for {kind inst} $placed {
    if {$kind in {tielo tiehi}} continue
    set net [expr {$kind in $::tied_high ? $high : $low}]
    foreach it [$inst getITerms] {
      set mterm [$it getMTerm]
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        $it connect $net
      }
    }
  }
  # Marked so that no later step moves, resizes or removes them
  dict for {kind inst} $placed { $inst setDoNotTouch 1 }
  foreach net [list $low $high] { $net setDoNotTouch 1 }
  return $placed
}

# Tiles of 15 um from the core's south-west corner
set ::tile [expr {round($tile_um * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $tile))}]
set tile_rows [expr {int(ceil(double([$core dy]) / $tile))}]
set islands 0
set skipped {}
for {set ty 0} {$ty < $tile_rows} {incr ty} {
  for {set tx 0} {$tx < $columns} {incr tx} {
    set x0 [expr {[$core xMin] + $tx * $tile}]
    set y0 [expr {[$core yMin] + $ty * $tile}]
    set x1 [expr {min($x0 + $tile, [$core xMax])}]
    set y1 [expr {min($y0 + $tile, [$core yMax])}]
    # A tile with no row site outside the keep-outs gets no island
    set has_rows 0
    foreach row $rows {
      set rb [$row getBBox]
      if {[$rb yMin] >= $y0 && [$rb yMax] <= $y1 && [$rb xMin] < $x1 && [$rb xMax] > $x0} {
        set has_rows 1
        break
      }
    }
    set name [format "spare_x%02dy%02d" $tx $ty]
    if {!$has_rows} {
      lappend skipped $name
      continue
    }
    place_island $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [list $x0 $y0 $x1 $y1]
    incr islands
  }
}
puts "spare: $islands tile islands in $columns x $tile_rows tiles; tiles without rows: [llength $skipped] ([join $skipped { }])"

# Four islands beside the control registers and the register port: at the centre of their cells,
# one to each side
set sx 0
set sy 0
set count 0
foreach inst [$block getInsts] {
  foreach unit $register_block_units {
    if {[string match $unit.* [$inst getName]]} {
      set b [$inst getBBox]
      incr sx [expr {([$b xMin] + [$b xMax]) / 2}]
      incr sy [expr {([$b yMin] + [$b yMax]) / 2}]
      incr count
      break
    }
  }
}
if {$count == 0} { error "spare: no cells of $register_block_units" }
set rcx [expr {$sx / $count}]
set rcy [expr {$sy / $count}]
puts "spare: register block centre [um $rcx] [um $rcy] um over $count cells"
set offset [expr {round(4.0 * $dbu)}]
set k 0
foreach {dx dy} {-1 -1 1 -1 -1 1 1 1} {
  set cx [expr {$rcx + $dx * $offset}]
  set cy [expr {$rcy + $dy * $offset}]
  set box [list [expr {$cx - $tile}] [expr {$cy - $tile}] [expr {$cx + $tile}] [expr {$cy + $tile}]]
  place_island spare_reg$k $cx $cy $box
  incr k
  incr islands
}
puts "spare: $islands islands"

# The tie nets, routed incrementally
set_routing_layers -signal $signal_layers -clock M5-M6
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $out/antenna.rpt
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Timing after the ECO, on extracted wires
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
source flow/timing_report.tcl
report_timing_summary $out/timing.rpt

save_stage 1_spare
file copy -force $out/1_spare.odb $out/$design.odb
file copy -force $out/1_spare.def $out/$design.def
