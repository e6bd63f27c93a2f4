# Timer on one layout database at one corner, for the checks of our own

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {![file exists $database]} {
  error "timing session: no layout database ($database)"
}

# Corner
#
# One corner a session, because a generated clock's latency mixes the corners when several are
# loaded. The kit has two issues of SIMPLE RVT at FF, and the first one is taken, like the others.
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
if {$corner ni {SS FF}} {
  error "timing session: corner $corner is neither SS nor FF"
}

source scripts/read_layout.tcl

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
foreach sram $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}

# Constraints with propagated clocks
#
# The derates come off again, because these limits are on nominal delays. The lane window already
# counts on-chip variation.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_timing_derate

# Parasitics: extracted where the signal nets are routed, estimated from placement otherwise
set block [ord::get_db_block]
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
  set parasitics "estimated from placement"
}
puts "timing session: $database at $corner, parasitics $parasitics ($routed of $signal_nets signal nets routed)"

# Clock tree present
#
# Before the tree, one net drives thousands of clock pins and every latency is meaningless.
proc largest_clock_fanout {} {
  set sinks [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict incr sinks [get_full_name $net]
    }
  }
  set largest {0 ""}
  dict for {net count} $sinks {
    if {$count > [lindex $largest 0]} {
      set largest [list $count $net]
    }
  }
  return $largest
}

proc kit_master {cell} {
  return [get_property $cell ref_name]
}

# Early and late arrival of each register's active clock edge at its clock pin, in ps. A register
# that the clock's falling edge triggers counts from that edge.
proc clock_pin_arrivals {clock} {
  set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set edge_time [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set edge_time [get_full_name $pin] 0.0
  }
  foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
    dict set edge_time [get_full_name $pin] $half_period
  }
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set transition [expr {[regexp {^S?DFFL} [kit_master [get_cells -of_objects $pin]]] ? "fall" : "rise"}]
    set early [get_property $pin arrival_min_$transition]
    set late [get_property $pin arrival_max_$transition]
    if {![string is double -strict $early] || ![string is double -strict $late] || ![dict exists $edge_time $name]} {
      error "timing session: $name has no $transition arrival of $clock"
    }
    set offset [dict get $edge_time $name]
    dict set arrivals $name [list [expr {$early - $offset}] [expr {$late - $offset}]]
  }
  return $arrivals
}

# Record of one corner for the checks' judges, opened with its header
proc open_record {path} {
  file mkdir [file dirname $path]
  lassign [largest_clock_fanout] fanout fanout_net
  set record [open $path w]
  puts $record "database\t$::database"
  puts $record "corner\t$::corner"
  puts $record "parasitics\t$::parasitics"
  puts $record "largest_clock_fanout\t$fanout\t$fanout_net"
  return $record
}
