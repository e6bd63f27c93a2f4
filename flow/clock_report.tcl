# Clock tree figures: latency, skew, port registers against the mean, lane capture spread
#
# A latency is that of a register's active edge at its clock pin, midway between the early and the
# late arrival, as the port budgets count it.

proc clock_latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) (\^|v)\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock edge early late]} {
      set offset [expr {$edge eq "v" ? [get_property [get_clocks $clock] period] / 2.0 : 0.0}]
      return [expr {($early + $late) / 2.0 - $offset}]
    }
  }
  error "clock report: no rising arrival at [get_full_name $pin] at the $corner corner"
}

proc latency_range {pins corner} {
  set values [lmap pin $pins {clock_latency $pin $corner}]
  if {[llength $values] == 0} {
    error "clock report: no clock pins to measure"
  }
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

proc registers_of {objects} {
  set block [ord::get_db_block]
  set pins {}
  foreach object $objects {
    set inst [$block findInst [get_full_name $object]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend pins [get_pins [$inst getName]/clk]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

# Clock pins of the registers on core clock port paths
proc port_register_pins {} {
  set cells [concat \
    [get_fanout -from [get_ports {sym_ready return_in* beam_switch}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {sym_data* sym_valid return_out*}] -startpoints_only -only_cells]]
  set pins [dict create]
  foreach pin [registers_of $cells] {
    dict set pins [get_full_name $pin] $pin
  }
  return [dict values $pins]
}

proc report_clock_figures {file} {
  set report [open $file w]
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
    }
  }
  set srams [registers_of [get_cells $macros]]

  # Trees
  foreach clock {core_clk fwd_clk_i fwd_clk_q reg_clk} {
    set pins [registers_of [get_cells -of_objects [all_registers -edge_triggered -clock [get_clocks $clock] -clock_pins]]]
    if {$clock eq "core_clk"} {
      lappend pins {*}$srams
    }
    foreach corner {slow fast} {
      lassign [latency_range $pins $corner] low high mean
      puts $report [format "%-9s %-4s %5d registers  latency %6.1f to %6.1f ps  mean %6.1f  skew %5.1f" \
        $clock $corner [llength $pins] $low $high $mean [expr {$high - $low}]]
    }
  }

  # Port registers and SRAMs against the mean arrival of the core clock
  set port_registers [port_register_pins]
  foreach corner {slow fast} {
    set mean [mean_clock_arrival core_clk $corner]
    foreach group {port_registers srams} {
      lassign [latency_range [set $group] $corner] low high
      puts $report [format "%-14s %-4s %4d  from %+6.1f to %+6.1f ps of the mean arrival, %.1f ps" \
        $group $corner [llength [set $group]] [expr {$low - $mean}] [expr {$high - $mean}] $mean]
    }
  }

  # Lane capture flops
  foreach lane {i q} {
    set pins [registers_of [get_fanout -from [get_ports "lane_${lane}_data* lane_${lane}_valid"] -endpoints_only -only_cells]]
    foreach corner {slow fast} {
      lassign [latency_range $pins $corner] low high
      puts $report [format "lane_%s capture %-4s %2d flops  latency %6.1f to %6.1f ps  spread %5.1f" \
        $lane $corner [llength $pins] $low $high [expr {$high - $low}]]
    }
  }
  close $report
}
