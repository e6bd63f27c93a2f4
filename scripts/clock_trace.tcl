# Core clock tree by level, at one corner: read-only trace of a final database
#
# Walks the core clock from its port. A level is one cell on the way: a buffer, an inverter, a
# clock gate or any other cell that passes the clock on. Each record gives, per level, the cells by
# master, the nets they drive with their routed wire length, and the mean late arrival at the cells'
# clock inputs and outputs; per register, its depth and how its late arrival splits into cell delay
# and wire delay along its path, the arrival at the first clock gate on it and that gate ("-" for
# none), its leaf net and place, and the masters on that path; per clock gate, its level, place and arrival. Nothing in the database is changed or written.

source scripts/timing_session.tcl
set output [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks/clock_trace_$corner.tsv"}]

# Late arrival of the clock's rising edge. The tree has no inverting cell (checked on the way), so
# the rising edge at every pin comes from the rising edge at the port.
proc late_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  if {![string is double -strict $rise]} {
    error "clock trace: [get_full_name $pin] has no rising arrival"
  }
  return $rise
}

# Routed wire length of a net; before routing, the half perimeter of its pins (the record says which)
proc wire_length_um {net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "clock trace: net $net_name is not in the database"
  }
  set um [expr {double([$::block getDbUnitsPerMicron])}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [expr {[$wire getLength] / $um}]
  }
  if {$::parasitics eq "extracted"} {
    error "clock trace: net $net_name has no routed wire"
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $um}]
}

# Registers and memories end a path; every other cell passes the clock on
proc is_sink {cell} {
  return [regexp {^(S?DFF|SDF|DHL|DLL|fakeram)} [get_property $cell ref_name]]
}

set report [open_record $output]
puts $report "wire_length\t[expr {$parasitics eq "extracted" ? "routed" : "half perimeter"}]"
# The buffer at the centre of the core that the tree starts from (the layout numbers its name)
set trunk_ends [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] core_trunk_end*]
if {[llength $trunk_ends] != 1} {
  error "clock trace: [llength $trunk_ends] core_trunk_end buffers, not one"
}
set trunk_end [$block findInst [lindex $trunk_ends 0]]
lassign [$trunk_end getLocation] x y
puts $report "trunk_end\t[format %.3f [expr {$x / double([$block getDbUnitsPerMicron])}]]\t[format %.3f [expr {$y / double([$block getDbUnitsPerMicron])}]]"
set root_port [get_ports core_clk]
set frontier [list [list [get_nets -of_objects $root_port] 0.0 0.0 [late_arrival $root_port] {} - -]]
set seen [dict create]
set level 0
set sinks 0
while {[llength $frontier] > 0} {
  incr level
  set next {}
  set masters [dict create]
  set length 0.0
  set nets 0
  set in_sum 0.0
  set out_sum 0.0
  set cells 0
  foreach entry $frontier {
    lassign $entry net cell_delay wire_delay driver_arrival path gate_arrival gate_name
    set length [expr {$length + [wire_length_um [get_full_name $net]]}]
    incr nets
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      # A cell with the clock on two inputs (the scan clock mux) is one cell of its level
      if {[dict exists $seen [get_full_name $cell]]} {
        continue
      }
      dict set seen [get_full_name $cell] 1
      set arrival [late_arrival $pin]
      set path_wire [expr {$wire_delay + $arrival - $driver_arrival}]
      if {[is_sink $cell]} {
        incr sinks
        lassign [[$::block findInst [get_full_name $cell]] getLocation] x y
        set um [$::block getDbUnitsPerMicron]
        puts $report "sink\t[get_full_name $pin]\t[get_property $cell ref_name]\t$level\t[format %.2f $arrival]\t[format %.2f $cell_delay]\t[format %.2f $path_wire]\t$gate_arrival\t$gate_name\t[get_full_name $net]\t[format %.3f [expr {$x / double($um)}]]\t[format %.3f [expr {$y / double($um)}]]\t[join $path { }]"
        continue
      }
      if {[regexp {^(INV|NAND|NOR|XNOR|AOI|OAI)} [get_property $cell ref_name]]} {
        error "clock trace: [get_full_name $cell] may invert the clock"
      }
      set outputs [get_pins -of_objects $cell -filter "direction==output"]
      if {[llength $outputs] != 1} {
        error "clock trace: [get_full_name $cell] passes the clock on with [llength $outputs] outputs"
      }
      set out_arrival [late_arrival $outputs]
      set master [get_property $cell ref_name]
      dict incr masters $master
      set through_gate $gate_arrival
      set through_name $gate_name
      if {[string match ICG* $master] && $gate_arrival eq "-"} {
        set through_gate [format %.2f $arrival]
        set through_name [get_full_name $cell]
        lassign [[$::block findInst $through_name] getLocation] x y
        set um [$::block getDbUnitsPerMicron]
        puts $report "gate\t$through_name\t$level\t[format %.3f [expr {$x / double($um)}]]\t[format %.3f [expr {$y / double($um)}]]\t$through_gate"
      }
      incr cells
      set in_sum [expr {$in_sum + $arrival}]
      set out_sum [expr {$out_sum + $out_arrival}]
      lappend next [list [get_nets -of_objects $outputs] [expr {$cell_delay + $out_arrival - $arrival}] $path_wire $out_arrival \
        [concat $path [list [regsub {_ASAP7_75t_.$} $master {}]]] $through_gate $through_name]
    }
  }
  set master_list {}
  foreach master [lsort [dict keys $masters]] {
    lappend master_list "$master:[dict get $masters $master]"
  }
  if {$cells > 0} {
    set means "[format %.2f [expr {$in_sum / $cells}]]\t[format %.2f [expr {$out_sum / $cells}]]"
  } else {
    set means "-\t-"
  }
  puts $report "level\t$level\t$nets\t[format %.1f $length]\t$cells\t$means\t[join $master_list ,]"
  set frontier $next
  if {$level > 40} {
    error "clock trace: more than 40 levels"
  }
}
puts $report "sinks\t$sinks"
puts $report "end"
close $report
puts "clock trace: $output"
