# Core clock branches behind each clock gate, at one corner: where the gate stands, how far its
# registers spread, and their latest arrival against the tree's earliest and latest register.
# A report for the run records, not a check: it judges nothing and fails only when it cannot read.

source scripts/timing_session.tcl
set output [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks/clock_gates_$corner.tsv"}]

set arrivals [clock_pin_arrivals core_clk]
set latest [dict create]
dict for {pin arrival} $arrivals {
  dict set latest $pin [lindex $arrival 1]
}
set all_late [lsort -real [dict values $latest]]

# Registers below a net, through the tree's buffers and inverters
proc branch_sinks {net} {
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend frontier [$out getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set block [ord::get_db_block]
set report [open_record $output]
puts $report "tree\tearliest\t[format %.2f [lindex $all_late 0]]\tlatest\t[format %.2f [lindex $all_late end]]"
set gates 0
set gated [dict create]
set other_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
    error "clock gates: [$inst getName] has no gated clock net"
  }
  lassign [$inst getLocation] gate_x gate_y
  set xs {}
  set ys {}
  set lates {}
  set other {}
  foreach iterm [branch_sinks [$gclk getNet]] {
    set sink [$iterm getInst]
    set pin [string map {\\ ""} "[$sink getName]/[[$iterm getMTerm] getName]"]
    if {![dict exists $latest $pin]} {
      lappend other $pin
      continue
    }
    lappend lates [dict get $latest $pin]
    dict set gated $pin 1
    lassign [$sink getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  # A gate on another clock (the lane FIFOs' on the forwarded clocks) is counted and left out
  if {[llength $lates] == 0 && [llength $other] > 0} {
    incr other_gates
    continue
  }
  if {[llength $lates] == 0} {
    error "clock gates: [$inst getName] drives no register"
  }
  if {[llength $other] > 0} {
    error "clock gates: [lindex $other 0] below [$inst getName] has no core clock arrival"
  }
  incr gates
  puts $report [join [list gate [string map {\\ ""} [$inst getName]] \
    [format %.2f [expr {$gate_x / 1000.0}]] [format %.2f [expr {$gate_y / 1000.0}]] [llength $lates] \
    [format %.2f [expr {[tcl::mathfunc::min {*}$xs] / 1000.0}]] [format %.2f [expr {[tcl::mathfunc::max {*}$xs] / 1000.0}]] \
    [format %.2f [expr {[tcl::mathfunc::min {*}$ys] / 1000.0}]] [format %.2f [expr {[tcl::mathfunc::max {*}$ys] / 1000.0}]] \
    [format %.2f [tcl::mathfunc::min {*}$lates]] [format %.2f [tcl::mathfunc::max {*}$lates]]] "\t"]
}
if {$gates == 0} {
  error "clock gates: no clock gate found"
}
# Registers behind no gate
set free {}
dict for {pin late} $latest {
  if {![dict exists $gated $pin]} {
    lappend free $late
  }
}
set free [lsort -real $free]
puts $report "ungated\t[llength $free]\t[format %.2f [lindex $free 0]]\t[format %.2f [lindex $free end]]"
puts $report "other_clocks\t$other_gates"
puts $report "end"
close $report
puts "clock gates: $gates gates, $output"
