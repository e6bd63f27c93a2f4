# Forwarded-clock and pin-to-flop arrivals at each lane's capture flops, at one corner

source scripts/timing_session.tcl
set output [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks/lane_spread_$corner.tsv"}]

# Pin-to-pin delay of the paths from a port to a data pin: the longest of the late paths and the
# shortest of the early ones, so that both data edges and both launching clock edges count
proc data_delays {port pin} {
  set delays {}
  foreach min_max {max min} {
    set found {}
    foreach path_end [find_timing_paths -from $port -to $pin -path_delay $min_max -group_path_count 4 -endpoint_path_count 4] {
      set points [get_property $path_end points]
      lappend found [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    }
    if {$found eq {}} {
      error "lane spread: no $min_max path from [get_full_name $port] to [get_full_name $pin]"
    }
    lappend delays [expr {$min_max eq "max" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
  }
  return [list [lindex $delays 1] [lindex $delays 0]]
}

set report [open_record $output]

foreach lane {i q} {
  set clock fwd_clk_$lane
  set arrivals [clock_pin_arrivals $clock]
  set falling [lmap pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {get_full_name $pin}]
  foreach port [get_ports "lane_${lane}_data* lane_${lane}_valid"] {
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
      set flop [get_full_name $cell]
      set clock_pin [get_pins -quiet $flop/CLK]
      if {$clock_pin eq "" || ![dict exists $arrivals [get_full_name $clock_pin]]} {
        continue
      }
      lassign [dict get $arrivals [get_full_name $clock_pin]] clock_early clock_late
      lassign [data_delays $port [get_pins $flop/D]] data_early data_late
      set edge [expr {[get_full_name $clock_pin] in $falling ? "fall" : "rise"}]
      puts $report [join [list flop $lane [get_full_name $port] $flop $edge \
        [format %.2f $clock_early] [format %.2f $clock_late] [format %.2f $data_early] [format %.2f $data_late]] \t]
    }
  }
}
puts $report "end"
close $report
puts "lane spread: $output"
