# Global route of a saved stage, written out for the congestion report
#
# The route stage saves its database right after global_route, so the gcell grid and the guides
# in it are the ones that the router made there. Routing again here would give another route.

source flow/settings.tcl

set database [expr {[info exists ::env(CONGESTION_DB)] ? $::env(CONGESTION_DB) : ""}]
set output [expr {[info exists ::env(CONGESTION_OUT)] ? $::env(CONGESTION_OUT) : ""}]
if {![file isfile $database]} {
  error "congestion: no layout database ($database)"
}
if {$output eq ""} {
  error "congestion: CONGESTION_OUT names no file"
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set routing_layers {M2 M3 M4 M5 M6 M7}

# Global route present
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2 || [llength [$grid getGridY]] < 2} {
  error "congestion: $database holds no global route (no gcell grid)"
}
set guided_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getGuides]] > 0} {
    incr guided_nets
  }
}
if {$guided_nets == 0} {
  error "congestion: $database holds no route guides"
}

set file [open $output.part w]
puts $file "database\t$database"
puts $file "dbu\t$dbu"
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $file "$name\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}

# Region settings, as the flow's settings file and its override give them
foreach name {region_core_width return_channel buffer_region sequence_region macro_halo signal_layers} {
  puts $file "setting\t$name\t[set ::$name]"
}

# Gcell grid with the router's capacity and usage by layer
#
# Capacity is the count of the layer's tracks in the gcell. Usage adds to the wires the tracks
# that the router took away for obstructions and for the layer adjustment.
puts $file "gcell_x\t[join [$grid getGridX] \t]"
puts $file "gcell_y\t[join [$grid getGridY] \t]"
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
foreach name $routing_layers {
  set layer [$tech findLayer $name]
  set tracks [$block findTrackGrid $layer]
  if {$tracks eq "NULL"} {
    error "congestion: no tracks on $name"
  }
  puts $file "layer\t$name\t[$layer getDirection]\t[$layer getWidth]\t[$layer getSpacing]\t[$layer getPitch]"
  if {[$layer getDirection] eq "HORIZONTAL"} {
    for {set index 0} {$index < [$tracks getNumGridPatternsY]} {incr index} {
      puts $file "track\t$name\t[join [$tracks getGridPatternY $index] \t]"
    }
  } else {
    for {set index 0} {$index < [$tracks getNumGridPatternsX]} {incr index} {
      puts $file "track\t$name\t[join [$tracks getGridPatternX $index] \t]"
    }
  }
  for {set row 0} {$row < $rows} {incr row} {
    set capacity {}
    set usage {}
    for {set column 0} {$column < $columns} {incr column} {
      lappend capacity [expr {int([$grid getCapacity $layer $column $row])}]
      lappend usage [expr {int([$grid getUsage $layer $column $row])}]
    }
    puts $file "capacity\t$name\t$row\t[join $capacity \t]"
    puts $file "usage\t$name\t$row\t[join $usage \t]"
  }
}

# Obstructions: supply wires and their vias, and the SRAMs' own
#
# Each goes with the spacing that a wire must keep from it, which is larger beside wide metal.
proc obstruction_line {file layer x0 y0 x1 y1 source} {
  set spacing [$layer getSpacing [expr {min($x1 - $x0, $y1 - $y0)}]]
  puts $file [join [list obstruction [$layer getName] $x0 $y0 $x1 $y1 $spacing $source] \t]
}
proc box_line {file layer box source} {
  obstruction_line $file $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $source
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach shape [$sbox getViaBoxes] {
          set layer [$shape getTechLayer]
          if {[$layer getName] in $routing_layers} {
            box_line $file $layer $shape [$net getName]
          }
        }
      } elseif {[[$sbox getTechLayer] getName] in $routing_layers} {
        box_line $file [$sbox getTechLayer] $sbox [$net getName]
      }
    }
  }
}

# Cell obstructions and signal pins, turned by the orientation of the instance
#
# The SRAMs cover M1 to M4 whole, and the flip-flops have obstructions and pins on M2.
set master_shapes [dict create]
foreach master [concat {*}[lmap library [[ord::get_db] getLibs] {$library getMasters}]] {
  set shapes {}
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $routing_layers} {
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $shapes] > 0} {
    dict set master_shapes [$master getName] $shapes
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || ![dict exists $master_shapes [$master getName]]} {
    continue
  }
  set place [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    error "congestion: [$inst getName] has orientation $orient"
  }
  foreach shape [dict get $master_shapes [$master getName]] {
    lassign $shape layer x0 y0 x1 y1
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    obstruction_line $file $layer [expr {[$place xMin] + $x0}] [expr {[$place yMin] + $y0}] \
      [expr {[$place xMin] + $x1}] [expr {[$place yMin] + $y1}] [$inst getName]
  }
}

# Placed instances
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set master [$inst getMaster]
  puts $file "cell\t[$inst getName]\t[$master getName]\t[$master getType]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}

# Wide-spaced rules, which take more than one track
foreach rule [$block getNonDefaultRules] {
  foreach layer_rule [$rule getLayerRules] {
    set layer [[$layer_rule getLayer] getName]
    if {$layer in $routing_layers} {
      puts $file "rule\t[$rule getName]\t$layer\t[$layer_rule getWidth]\t[$layer_rule getSpacing]"
    }
  }
}

# Guides by net, with the unit that most of its cells belong to and the SRAM that it reaches
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set units [dict create]
  set sram -
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(u_[^.]+)\.} [$inst getName] -> unit]} {
      dict incr units $unit
    }
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set sram [$inst getName]
    }
  }
  set unit -
  set most 0
  dict for {name count} $units {
    if {$count > $most} {
      set unit $name
      set most $count
    }
  }
  if {$unit eq "-" && [llength [$net getBTerms]] > 0} {
    set unit ports
  }
  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
  puts $file "net\t[$net getName]\t[$net getSigType]\t$rule\t$unit\t$sram"
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer in $routing_layers} {
      set box [$guide getBox]
      puts $file "guide\t$layer\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
  }
}

puts $file "end"
close $file
file rename -force $output.part $output
