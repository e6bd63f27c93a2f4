# Scan insertion by database edits, since scan_replace fails on ASAP7

# Flop swap
#
# Every edge-triggered flop without an asynchronous pin becomes the scan flop of the same edge, size
# and threshold voltage. The kit's scan flops have only QN, so a flop with a true Q output gets an
# inverter on its D input, which keeps the functional polarity.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $::scan_enable_port] getNet]
  set swapped 0
  set inverted 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])(QN?)x([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge output size vt]} {
      continue
    }
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set out [[$inst findITerm $output] getNet]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_$vt] $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm SE] connect $scan_enable
    if {$out ne "NULL"} {
      [$scan findITerm QN] connect $out
    }
    if {$output eq "QN"} {
      [$scan findITerm D] connect $data
    } else {
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_$vt] ${name}_scan_inv]
      set data_n [odb::dbNet_create $block ${name}_scan_d]
      [$inverter findITerm A] connect $data
      [$inverter findITerm Y] connect $data_n
      [$scan findITerm D] connect $data_n
      incr inverted
    }
    incr swapped
  }

  # Only the reset synchronizers may keep a flop without a scan input
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match $::reset_sync_pattern [$inst getName]]} {
      error "scan: [$inst getName] ($master) has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped for scan flops, $inverted of them behind an inverter"
}

# Chain stitching
#
# Flops are grouped by functional clock and edge. Each group that launches on the falling edge
# starts a chain of its own, followed by the rising-edge flops of its clock, so that no chain passes
# from a rising to a falling edge. The largest group is cut in order of location into the rest of
# the length. A DLLx1 lockup latch separates groups. The first stage of a synchronizer is always
# followed by its own second stage, because a first stage may feed nothing else.
proc stitch_scan_chains {chain_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Groups by clock and edge
  set groups [dict create]
  set grouped [dict create]
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    foreach edge {rise fall} {
      foreach cell [all_registers -edge_triggered -${edge}_clock $clock] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match SDF* [[$inst getMaster] getName]]} {
          continue
        }
        if {[dict exists $grouped [$inst getName]]} {
          error "scan: [$inst getName] is clocked by more than one clock or edge"
        }
        dict set grouped [$inst getName] 1
        dict lappend groups [list $clock_name $edge] $inst
      }
    }
  }
  set total 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {![dict exists $grouped [$inst getName]]} {
        error "scan: [$inst getName] has no functional clock"
      }
      incr total
    }
  }

  # Largest group last, cut by location
  set keys [lsort -command [list compare_group_size $groups] [dict keys $groups]]
  set main_key [lindex $keys end]
  set length [expr {($total + $::scan_chain_count - 1) / $::scan_chain_count}]
  set chains {}
  foreach key [lrange $keys 0 end-1] {
    lassign $key clock edge
    if {$edge ne "fall"} {
      continue
    }
    set chain [list [list $key [order_by_location [dict get $groups $key] $dbu]]]
    set rise_key [list $clock rise]
    if {$rise_key ne $main_key && [dict exists $groups $rise_key]} {
      lappend chain [list $rise_key [order_by_location [dict get $groups $rise_key] $dbu]]
      dict unset groups $rise_key
    }
    lappend chains $chain
  }
  foreach key [lrange $keys 0 end-1] {
    lassign $key clock edge
    if {$edge ne "rise" || ![dict exists $groups $key]} {
      continue
    }
    set shortest [shortest_chain $chains]
    if {$shortest < 0 || [llength $chains] < $::scan_chain_count} {
      lappend chains [list [list $key [order_by_location [dict get $groups $key] $dbu]]]
    } else {
      set chain [lindex $chains $shortest]
      lappend chain [list $key [order_by_location [dict get $groups $key] $dbu]]
      lset chains $shortest $chain
    }
  }
  if {[lindex $main_key 1] ne "rise" || [llength $chains] > $::scan_chain_count} {
    error "scan: groups [dict keys $groups] do not fit $::scan_chain_count chains"
  }
  while {[llength $chains] < $::scan_chain_count} {
    lappend chains {}
  }
  set main [order_by_location [dict get $groups $main_key] $dbu]
  set start 0
  for {set index 0} {$index < $::scan_chain_count} {incr index} {
    set chain [lindex $chains $index]
    if {[info exists ::scan_chain_even] && $::scan_chain_even} {
      # Each chain aims at an even share of what is left, so that the flops that follow a
      # synchronizer's first stage into a chain do not all come off the last one
      set left [expr {[llength $main] - $start}]
      foreach later [lrange $chains $index end] {
        incr left [chain_length $later]
      }
      set length [expr {($left + $::scan_chain_count - $index - 1) / ($::scan_chain_count - $index)}]
    }
    set room [expr {$length - [chain_length $chain]}]
    if {$index == $::scan_chain_count - 1} {
      set room [expr {[llength $main] - $start}]
    }
    set cut [expr {$start + $room - 1}]
    if {$room > 0 && $cut < [llength $main] - 1 && [string match $::sync_first_stage_pattern [[lindex $main $cut] getName]]} {
      incr room
    }
    if {$room > 0} {
      lappend chain [list $main_key [lrange $main $start [expr {$start + $room - 1}]]]
      incr start $room
    }
    lset chains $index $chain
  }
  if {$start != [llength $main]} {
    error "scan: [expr {[llength $main] - $start}] flops left over"
  }

  # Wiring
  set report [open $chain_file w]
  puts $report "# generated by flow/scan.tcl: scan chains of $::design, scan_in side first"
  puts $report "# instance, cell, functional clock, edge or latch; every scan flop inverts (QN), lockup latches do not"
  set latch_master [$db findMaster $::lockup_latch]
  for {set index 0} {$index < $::scan_chain_count} {incr index} {
    set chain [lindex $chains $index]
    set scan_in [[$block findBTerm "${::scan_in_port}\[$index\]"] getNet]
    set previous $scan_in
    set previous_key ""
    set previous_inst ""
    set elements {}
    foreach segment $chain {
      lassign $segment key members
      if {$previous_inst ne ""} {
        # Between two clocks the latch opens half a cycle after the launching edge. Between the
        # falling and rising flops of one clock it follows the rising side, so that it is open from
        # launch to capture.
        if {[lindex $previous_key 0] ne [lindex $key 0]} {
          set latch_clock [[$previous_inst findITerm CLK] getNet]
        } elseif {[lindex $previous_key 1] eq "fall" && [lindex $key 1] eq "rise"} {
          set latch_clock [[[lindex $members 0] findITerm CLK] getNet]
        } else {
          error "scan: chain $index would pass from $previous_key to $key"
        }
        set latch [odb::dbInst_create $block $latch_master scan_lockup_${index}_[llength $elements]]
        set latch_out [odb::dbNet_create $block scan_lockup_${index}_[llength $elements]_q]
        [$latch findITerm CLK] connect $latch_clock
        [$latch findITerm D] connect $previous
        [$latch findITerm Q] connect $latch_out
        place_near $latch $previous_inst
        lappend elements [list [$latch getName] $::lockup_latch [lindex $previous_key 0] latch]
        set previous $latch_out
      }
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set out [[$inst findITerm QN] getNet]
        if {$out eq "NULL"} {
          set out [odb::dbNet_create $block [$inst getName]_scan_q]
          [$inst findITerm QN] connect $out
        }
        lappend elements [list [$inst getName] [[$inst getMaster] getName] {*}$key]
        set previous $out
        set previous_inst $inst
      }
      set previous_key $key
    }
    connect_scan_out $block $index $previous

    set flops [llength [lsearch -all -not -index 3 $elements latch]]
    puts $report "chain $index ${::scan_in_port}\[$index\] ${::scan_out_port}\[$index\] flops $flops latches [expr {[llength $elements] - $flops}]"
    foreach element $elements {
      puts $report "  [string map {\\ {}} [join $element { }]]"
    }
  }
  close $report
  puts "scan: $total flops in $::scan_chain_count chains of up to $length, order in $chain_file"
}

proc compare_group_size {groups a b} {
  expr {[llength [dict get $groups $a]] - [llength [dict get $groups $b]]}
}

proc chain_length {chain} {
  set length 0
  foreach segment $chain {
    incr length [llength [lindex $segment 1]]
  }
  return $length
}

proc shortest_chain {chains} {
  set best -1
  set best_length 0
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set length [chain_length [lindex $chains $index]]
    if {$best < 0 || $length < $best_length} {
      set best $index
      set best_length $length
    }
  }
  return $best
}

# Serpentine over horizontal bands of 20 rows, so that a cut of the order is a compact region
# Each synchronizer's first stage directly ahead of its second stage
proc pair_synchronizers {insts} {
  set by_name [dict create]
  foreach inst $insts {
    dict set by_name [$inst getName] $inst
  }
  set partners [dict create]
  foreach inst $insts {
    set name [$inst getName]
    if {[string match $::sync_first_stage_pattern $name]} {
      set partner [string map {.meta .sync} $name]
      if {![dict exists $by_name $partner]} {
        error "scan: $name has no second stage $partner in its clock group"
      }
      dict set partners $partner 1
    }
  }
  set paired {}
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $partners $name]} {
      continue
    }
    lappend paired $inst
    if {[string match $::sync_first_stage_pattern $name]} {
      lappend paired [dict get $by_name [string map {.meta .sync} $name]]
    }
  }
  if {[llength $paired] != [llength $insts]} {
    error "scan: pairing the synchronizers changed the group from [llength $insts] to [llength $paired] flops"
  }
  return $paired
}

proc order_by_location {insts dbu} {
  set band [expr {round(20 * $::row_height * $dbu)}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return [pair_synchronizers $ordered]
}

proc place_near {inst neighbour} {
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The scan outputs are tied low until stitched. The first cell behind the tie, a buffer or the port
# itself, takes the last flop of the chain instead, and a tie left without loads goes.
proc connect_scan_out {block index net} {
  set port [$block findBTerm "${::scan_out_port}\[$index\]"]
  set load ""
  set driver [net_driver [$port getNet]]
  while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set load $driver
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
    error "scan: [$port getName] is not tied low"
  }

  set tie_net [[$driver findITerm L] getNet]
  if {$load eq ""} {
    $port disconnect
    $port connect $net
  } else {
    [$load findITerm A] disconnect
    [$load findITerm A] connect $net
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
