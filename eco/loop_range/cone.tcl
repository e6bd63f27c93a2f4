# Fan-in cones of the loop filter's registers, from a database or a netlist
#
# CONE_DB or CONE_NETLIST names the input and CONE_OUT the text file written. A cone runs back
# from each register's D pin through logic and stops at a register, a clock gate, an SRAM or a
# port. Each line of the file is one of
#   root REGISTER NET             the net on the register's D pin
#   cell INSTANCE MASTER          a cell of the cone
#   pin INSTANCE PIN in|out NET   one of its signal pins
#   leaf NET INSTANCE PIN         a net of the cone driven from outside it (INSTANCE "port" for a port)

source flow/settings.tcl
set_thread_count 4
source flow/libraries.tcl
if {[info exists ::env(CONE_DB)]} {
  read_db $::env(CONE_DB)
} else {
  read_verilog $::env(CONE_NETLIST)
  link_design $design
}
set block [ord::get_db_block]
set registers [concat \
  [lsort -dictionary [lmap inst [$block getInsts] {expr {[string match {u_timing_loop.integ\\\[*} [$inst getName]] ? $inst : [continue]}}]] \
  [lsort -dictionary [lmap inst [$block getInsts] {expr {[string match {u_timing_loop.filter_out\\\[*} [$inst getName]] ? $inst : [continue]}}]]]
if {[llength $registers] != 44} {
  error "cone: [llength $registers] loop filter registers found, 44 expected"
}

# Cells that end a cone: anything clocked, and the SRAMs
proc ends_cone {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

proc signal_iterms {inst} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" ? $iterm : [continue]}
  }
}

set out [open $::env(CONE_OUT) w]
set visited [dict create]
set seen_nets [dict create]
set queue {}

foreach register $registers {
  set d [$register findITerm D]
  set net [$d getNet]
  puts $out "root [$register getName] [$net getName]"
  lappend queue $net
}

while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen_nets [$net getName]]} {
    continue
  }
  dict set seen_nets [$net getName] 1

  # The net's driver
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    if {[llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
      puts $out "leaf [$net getName] port [[lindex $bterms 0] getName]"
      continue
    }
    error "cone: net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  if {[ends_cone $inst]} {
    puts $out "leaf [$net getName] [$inst getName] [[$driver getMTerm] getName]"
    continue
  }
  if {[dict exists $visited [$inst getName]]} {
    continue
  }
  dict set visited [$inst getName] 1
  puts $out "cell [$inst getName] [[$inst getMaster] getName]"
  foreach iterm [signal_iterms $inst] {
    set direction [expr {[$iterm getIoType] eq "OUTPUT" ? "out" : "in"}]
    puts $out "pin [$inst getName] [[$iterm getMTerm] getName] $direction [[$iterm getNet] getName]"
    if {$direction eq "in"} {
      lappend queue [$iterm getNet]
    }
  }
}
close $out
puts "cone: [dict size $visited] cells behind [llength $registers] registers"
