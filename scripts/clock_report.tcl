# Core clock arrival at every register clock pin, at one corner

source scripts/timing_session.tcl
set output [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks/clock_report_$corner.tsv"}]

# Registers on the core clock's port paths
set port_cells {}
foreach cell [concat \
    [get_fanin -to [get_ports {sym_data* sym_valid return_out*}] -startpoints_only -only_cells] \
    [get_fanout -from [get_ports {sym_ready beam_switch return_in*}] -endpoints_only -only_cells]] {
  set name [get_full_name $cell]
  if {$name ne ""} {
    dict set port_cells $name 1
  }
}

# Record
set report [open_record $output]
dict for {pin arrival} [clock_pin_arrivals core_clk] {
  set cell [get_cells -of_objects [get_pins $pin]]
  if {[kit_master $cell] in $sram_masters} {
    set kind sram
  } elseif {[dict exists $port_cells [get_full_name $cell]]} {
    set kind port
  } else {
    set kind flop
  }
  puts $report "register\t$pin\t$kind\t[format %.2f [lindex $arrival 0]]\t[format %.2f [lindex $arrival 1]]"
}
puts $report "end"
close $report
puts "clock report: $output"
