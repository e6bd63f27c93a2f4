# Floorplan of cygnus_demod

source flow/settings.tcl
set_thread_count $thread_count
source flow/libraries.tcl
read_verilog $netlist
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/floorplan

# Scan flops
#
# Swap before sizing the die, so that the starting utilization counts the scan flops.
source flow/scan.tcl
swap_scan_flops

# Outline
#
# Cell and macro area over the core is the starting utilization, and the die is 1.4 times as wide
# as it is tall, which with the core margin gives a quadratic in the die height. Row and site
# counts are rounded, which moves both figures by well under a percent.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[info exists core_sites]} {
  # A derivative's fixed outline
  set core_width [expr {$core_sites * $site_width}]
  set core_height [expr {$core_rows * $row_height}]
  set die_width [expr {$core_width + 2*$core_margin}]
  set die_height [expr {$core_height + 2*$core_margin}]
  set margin $core_margin
} else {
  set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
  set aspect $die_aspect
  set margin $core_margin
  set die_height [expr {(2*$margin*($aspect + 1) + sqrt(4*$margin**2*($aspect + 1)**2 - 4*$aspect*(4*$margin**2 - $core_area))) / (2*$aspect)}]
  set rows [expr {round(($die_height - 2*$margin) / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  set sites [expr {round($core_area / $core_height / $site_width)}]
  set core_width [expr {$sites * $site_width}]
  set die_width [expr {$core_width + 2*$margin}]
  set die_height [expr {$core_height + 2*$margin}]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAMs
#
# Regions are x ranges in a core 198 um wide and scale with the real one. Positions are snapped
# to sites and rows, which also puts them on the manufacturing grid. place_macro then moves each
# SRAM onto the routing tracks as well: placed exactly, its M4 pins sit off the tracks and the
# router cannot reach them.
set core_x $margin
set core_y $margin
set scale [expr {$core_width / $region_core_width}]

proc place_sram {inst x y orientation} {
  set x [expr {$::core_x + round(($x - $::core_x) / $::site_width) * $::site_width}]
  set y [expr {$::core_y + round(($y - $::core_y) / $::row_height) * $::row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc srams_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Symbol buffer: two columns of three, pin edges facing the controller channel. The kit's pins are
# on the west edge, so the west column is mirrored.
set buffer_srams [srams_of $block $buffer_sram]
if {[llength $buffer_srams] != 6} {
  error "floorplan: expected 6 $buffer_sram, found [llength $buffer_srams]"
}
set sram_master [[lindex $buffer_srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set centre [expr {$core_x + $scale * ([lindex $buffer_region 0] + [lindex $buffer_region 1]) / 2}]
set west_x [expr {$centre - $buffer_channel / 2 - $sram_width - $site_width}]
set east_x [expr {$centre + $buffer_channel / 2 + $site_width}]
# The lowest bank of a column sits at the lowest point at or above y (in dbu) at which the banks' M4
# pins, taken from the LEF, lie on the M4 tracks. A pitch of a whole number of track pitches then keeps
# every bank of the column on them.
proc bank_foot {block sram_master pitch lowest} {
  set tech_m4 [[ord::get_db_tech] findLayer M4]
  lassign [[$block findTrackGrid $tech_m4] getGridPatternY 0] track_origin - track_step
  set pin_y ""
  foreach mterm [$sram_master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$pin_y eq "" && [[$box getTechLayer] getName] eq "M4" && [$mterm getSigType] eq "SIGNAL"} {
          set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  if {$pitch % $track_step != 0} {
    error "floorplan: bank pitch [expr {double($pitch) / [$block getDbUnitsPerMicron]}] um is not a whole number of M4 track pitches"
  }
  return [expr {$lowest + (($track_origin - $lowest - $pin_y) % $track_step + $track_step) % $track_step}]
}

# The buffer controller's channel lies between these two banks' pin edges
set channel_banks [list [lindex $buffer_srams 2] [lindex $buffer_srams 3]]
if {[info exists buffer_column_count] && $buffer_column_count == 3} {
  # Fallback of the compact outline: three columns of two, centred in the core's height, with the
  # derotator above and below them. The west column faces the middle one across the channel, and the
  # middle column stands back to back with the east one, whose pins face the east edge.
  set pitch [expr {round($buffer_bank_pitch * $dbu)}]
  set lowest [expr {round(($core_y + ($core_height - $buffer_bank_pitch - $sram_height) / 2) * $dbu)}]
  set foot [bank_foot $block $sram_master $pitch $lowest]
  set top [expr {$foot + $pitch + round($sram_height * $dbu)}]
  if {$top > round(($core_y + $core_height) * $dbu)} {
    error "floorplan: two banks at $buffer_bank_pitch um do not fit the core height"
  }
  set west_x [expr {$core_x + $scale * [lindex $buffer_region 0] + $macro_halo}]
  set west_x [expr {round(($core_x + round(($west_x - $core_x) / $site_width) * $site_width) * $dbu)}]
  set middle_x [expr {double($west_x) / $dbu + $sram_width + $buffer_channel}]
  set middle_x [expr {round(($core_x + round(($middle_x - $core_x) / $site_width) * $site_width) * $dbu)}]
  set east_x [expr {$middle_x + round($sram_width * $dbu)}]
  if {$east_x + round(($sram_width + $macro_halo) * $dbu) > round(($core_x + $core_width) * $dbu)} {
    error "floorplan: three columns of two do not fit east of x = [lindex $buffer_region 0] um"
  }
  foreach index {0 1 2 3 4 5} x [list $west_x $west_x $middle_x $middle_x $east_x $east_x] \
    orientation {MY MY R0 R0 MY MY} {
    set inst [lindex $buffer_srams $index]
    $inst setOrient $orientation
    $inst setLocation $x [expr {$foot + (1 - $index % 2) * $pitch}]
    $inst setPlacementStatus FIRM
  }
  set channel_banks [list [lindex $buffer_srams 1] [lindex $buffer_srams 2]]
  # The symbol pins leave the east edge above the columns, beside the derotator's north half
  set symbol_pin_range [list [expr {double($top) / $dbu + $macro_halo}] [expr {$die_height - $corner_keepout}]]
} elseif {[info exists buffer_bank_pitch]} {
  # Each column's banks stand at a fixed pitch, closer than the halo. The column's foot is the
  # lowest point in the core at which the banks' M4 pins sit on the M4 tracks.
  set pitch [expr {round($buffer_bank_pitch * $dbu)}]
  set foot [bank_foot $block $sram_master $pitch [expr {round($core_y * $dbu)}]]
  if {$foot + 3 * $pitch > round(($core_y + $core_height) * $dbu)} {
    error "floorplan: three banks at $buffer_bank_pitch um do not fit the core height"
  }
  for {set index 0} {$index < 6} {incr index} {
    set level [expr {2 - $index % 3}]
    set inst [lindex $buffer_srams $index]
    set x [expr {$index < 3 ? $west_x : $east_x}]
    set x [expr {round(($core_x + round(($x - $core_x) / $site_width) * $site_width) * $dbu)}]
    $inst setOrient [expr {$index < 3 ? "MY" : "R0"}]
    $inst setLocation $x [expr {$foot + $level * $pitch}]
    $inst setPlacementStatus FIRM
  }
} else {
  set gap [expr {($core_height - 3 * $sram_height) / 4}]
  for {set index 0} {$index < 6} {incr index} {
    set level [expr {2 - $index % 3}]
    set y [expr {$core_y + $gap + $level * ($sram_height + $gap)}]
    if {$index < 3} {
      place_sram [lindex $buffer_srams $index] $west_x $y MY
    } else {
      place_sram [lindex $buffer_srams $index] $east_x $y R0
    }
  }
}

# Sequence store: on the south edge, mirrored pair around the staging channel
set sequence_srams [srams_of $block $sequence_sram]
if {[llength $sequence_srams] != 2} {
  error "floorplan: expected 2 $sequence_sram, found [llength $sequence_srams]"
}
set sram_master [[lindex $sequence_srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set centre [expr {$core_x + $scale * ([lindex $sequence_region 0] + [lindex $sequence_region 1]) / 2}]
place_sram [lindex $sequence_srams 0] [expr {$centre - $sequence_channel / 2 - $sram_width - $site_width}] $core_y MY
place_sram [lindex $sequence_srams 1] [expr {$centre + $sequence_channel / 2 + $site_width}] $core_y R0

# Keep-outs
#
# Rows stop a halo short of every SRAM (tapcell cuts them). The two pin channels hold their own
# controllers, but are capped in density because every SRAM pin is routed out through them.
proc sram_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc cap_channel {west_sram east_sram} {
  lassign [sram_box $west_sram] - low channel_west -
  lassign [sram_box $east_sram] channel_east - - high
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  create_blockage -max_density $::channel_max_density -region [list \
    [expr {double($channel_west) / $dbu + $::macro_halo}] [expr {double($low) / $dbu}] \
    [expr {double($channel_east) / $dbu - $::macro_halo}] [expr {double($high) / $dbu}]]
}
cap_channel {*}$channel_banks
cap_channel [lindex $sequence_srams 0] [lindex $sequence_srams 1]

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
#
# A physical drop-in takes every pin's layer and rectangle from the earlier release's abstract, by
# name, and the pin placer places none.
if {[info exists pin_place_lef]} {
  set lef [open $pin_place_lef]
  set pin_shapes [dict create]
  set name ""
  foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
      continue
    }
    if {[regexp {^\s*USE (POWER|GROUND)} $line]} {
      set name ""
    }
    if {$name ne "" && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
      continue
    }
    if {$name ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      dict set pin_shapes $name [list $layer $x0 $y0 $x1 $y1]
      set name ""
    }
  }
  close $lef
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $pin_shapes $name]} {
      error "floorplan: $name has no pin in $pin_place_lef"
    }
    lassign [dict get $pin_shapes $name] layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    dict unset pin_shapes $name
  }
  if {[dict size $pin_shapes]} {
    error "floorplan: [dict size $pin_shapes] pins of $pin_place_lef are not ports: [dict keys $pin_shapes]"
  }
} else {
  #
  # Each lane's 13 data pins sit two rows apart on the west edge, with the forwarded clock in the
  # middle, so that each bit can have its capture flops in the row beside its pin. Lane I is above
  # the middle of the edge and lane Q below it. Pins are snapped to the nearest M4 track.
  set middle_row [expr {round($core_height / 2 / $row_height)}]
  set rows_apart [expr {round($lane_pin_pitch / $row_height)}]
  foreach lane {i q} side {1 -1} {
    set pins {}
    for {set bit 0} {$bit < 6} {incr bit} {
      lappend pins "lane_${lane}_data\[$bit\]"
    }
    lappend pins fwd_clk_$lane
    for {set bit 6} {$bit < 12} {incr bit} {
      lappend pins "lane_${lane}_data\[$bit\]"
    }
    lappend pins lane_${lane}_valid
    set first_row [expr {$middle_row + $side * round($lane_offset_from_middle / $row_height) - 7 * $rows_apart}]
    foreach pin $pins {
      set y [expr {$core_y + ($first_row + 0.5) * $row_height}]
      place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
      incr first_row $rows_apart
    }
  }

  # Core clock and reset in the middle of the south edge, where the clock tree starts
  set middle_x [expr {$die_width / 2}]
  place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $middle_x 0] -force_to_die_boundary
  place_pin -pin_name core_rst_n -layer $pin_layer_vertical -location [list [expr {$middle_x + 0.48}] 0] -force_to_die_boundary

  proc port_names {args} {
    set names {}
    foreach pattern $args {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
    }
    return $names
  }

  # A derivative keeps each group's order from the earlier release's abstract
  if {[info exists pin_order_lef]} {
    set lef [open $pin_order_lef]
    set pin_x [dict create]
    set name ""
    foreach line [split [read $lef] "\n"] {
      if {[regexp {^\s*PIN (\S+)} $line -> name]} {
        continue
      }
      if {$name ne "" && [regexp {^\s*RECT\s+(\S+)} $line -> x]} {
        dict set pin_x $name $x
        set name ""
      }
    }
    close $lef
    proc in_lef_order {pin_x names} {
      return [lsort -command [list apply {{pin_x a b} {
        expr {[dict get $pin_x $a] < [dict get $pin_x $b] ? -1 : 1}
      }} $pin_x] $names]
    }
  }

  # The return bus crosses north to south in its own channel
  set bus_from [expr {$core_x + $scale * [lindex $return_channel 0]}]
  set bus_to [expr {$core_x + $scale * [lindex $return_channel 1]}]
  if {[info exists return_pin_tracks]} {
    # A narrow band: each side's 256 pins are placed by hand, centred and one M5 track apart, so that
    # they clear the core clock and reset at the band's west end on the south edge.
    set tech_m5 [[ord::get_db_tech] findLayer M5]
    lassign [[$block findTrackGrid $tech_m5] getGridPatternX 0] track_origin - track_step
    foreach {pattern y} [list return_in* $die_height return_out* 0] {
      set names [in_lef_order $pin_x [port_names $pattern]]
      set first [expr {round((($bus_from + $bus_to) / 2 * $dbu - ([llength $names] - 1) * $return_pin_tracks * $track_step / 2.0 \
        - $track_origin) / $track_step) * $track_step + $track_origin}]
      foreach name $names {
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list [expr {double($first) / $dbu}] $y] \
          -force_to_die_boundary
        incr first [expr {$return_pin_tracks * $track_step}]
      }
    }
  } else {
    set_io_pin_constraint -region top:$bus_from-$bus_to -pin_names [port_names return_in*] -group -order
    set_io_pin_constraint -region bottom:$bus_from-$bus_to -pin_names [port_names return_out*] -group -order
  }

  # Symbols leave from the middle of the east edge, next to the derotator
  if {[info exists symbol_pin_range]} {
    lassign $symbol_pin_range low high
  } else {
    set low [expr {$die_height / 2 - $symbol_pin_span / 2}]
    set high [expr {$die_height / 2 + $symbol_pin_span / 2}]
  }
  set_io_pin_constraint -region right:$low-$high -pin_names [port_names sym_data* sym_valid sym_ready] -group -order

  # Register port and beam switch on the south edge at the sequence store channel, scan ports east of
  # the return bus
  lassign [sram_box [lindex $sequence_srams 0]] - - west_edge -
  lassign [sram_box [lindex $sequence_srams 1]] east_edge - - -
  if {[info exists pin_order_lef]} {
    set reg_pins [in_lef_order $pin_x [port_names reg_* beam_switch]]
    set scan_pins [in_lef_order $pin_x [port_names scan_*]]
    set_io_pin_constraint -region bottom:[expr {double($west_edge) / $dbu}]-[expr {double($east_edge) / $dbu}] \
      -pin_names $reg_pins -group -order
    set_io_pin_constraint -region bottom:[expr {$bus_to + 2}]-[expr {$die_width - $corner_keepout}] \
      -pin_names $scan_pins -group -order
  } else {
    set_io_pin_constraint -region bottom:[expr {double($west_edge) / $dbu}]-[expr {double($east_edge) / $dbu}] \
      -pin_names [port_names reg_* beam_switch]
    set_io_pin_constraint -region bottom:[expr {$bus_to + 2}]-[expr {$die_width - $corner_keepout}] \
      -pin_names [port_names scan_*]
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $corner_keepout
}

# Power grid
source flow/pdn.tcl

# Results
write_db $build_dir/floorplan/$design.odb
write_def $build_dir/floorplan/$design.def
report_design_area
