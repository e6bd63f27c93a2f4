# Fan-in cones of registers, from a database or a netlist

source flow/settings.tcl
set_thread_count 4
source flow/libraries.tcl

# CONE_ROOTS matches names without their escapes, so creg_rdata?0?$* is bit 0
if {[info exists ::env(CONE_DB)]} {
  read_db $::env(CONE_DB)
} else {
  read_verilog $::env(CONE_NETLIST)
  link_design $design
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

set registers {}
foreach inst [$block getInsts] {
  foreach pattern $::env(CONE_ROOTS) {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string match $pattern $plain] && [ends_cone $inst] && [$inst findITerm D] ne "NULL"} {
      lappend registers $inst
      break
    }
  }
}
set registers [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]
if {[llength $registers] == 0} {
  error "cone: no register matches $::env(CONE_ROOTS)"
}

set out [open $::env(CONE_OUT) w]
set visited [dict create]
set seen_nets [dict create]
set queue {}

# Lines as release 1.1's cone script writes them, and the cell's centre in um from a database
proc place_line {out inst} {
  if {[info exists ::env(CONE_DB)]} {
    set box [$inst getBBox]
    puts $out [format "place %s %.3f %.3f" [$inst getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
}

foreach register $registers {
  set net [[$register findITerm D] getNet]
  puts $out "root [$register getName] [$net getName]"
  place_line $out $register
  lappend queue $net
}

while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen_nets [$net getName]]} {
    continue
  }
  dict set seen_nets [$net getName] 1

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
    place_line $out $inst
    continue
  }
  if {[dict exists $visited [$inst getName]]} {
    continue
  }
  dict set visited [$inst getName] 1
  puts $out "cell [$inst getName] [[$inst getMaster] getName]"
  place_line $out $inst
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} {
      continue
    }
    set direction [expr {[$iterm getIoType] eq "OUTPUT" ? "out" : "in"}]
    puts $out "pin [$inst getName] [[$iterm getMTerm] getName] $direction [$pin_net getName]"
    if {$direction eq "in"} {
      lappend queue $pin_net
    }
  }
}
close $out
puts "cone: [dict size $visited] cells behind [llength $registers] registers"
