# Release 3.2's connections on release 3.1's spare cells

source flow/settings.tcl
set ::clock_tree_built 1
set stage_from spare
set stage_to metal_patch
source flow/stage.tcl
source $out/patch.tcl

# Nets that gain or lose a pin, and the island's tie nets
set changed [dict create]
proc island_of {inst} {
  return [regsub {_[a-z]+[0-9]*$} [$inst getName] {}]
}

proc target_net {target inst} {
  lassign $target kind name
  if {$kind eq "tie"} {
    set name "[island_of $inst]_$name"
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "metal: no tie net $name"
    }
    return $net
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      error "metal: no net $name in release 3.1"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    puts "metal: new net $name"
  }
  return $net
}

# Lift the do-not-touch marks of the used spares and of their tie nets
set used_spares {}
foreach connection $patch_connections {
  set inst [$block findInst [lindex $connection 0]]
  if {$inst eq "NULL"} {
    error "metal: no instance [lindex $connection 0]"
  }
  if {[string match spare_* [$inst getName]] && [lsearch -exact $used_spares $inst] < 0} {
    lappend used_spares $inst
  }
}
set tie_nets {}
foreach inst $used_spares {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch] && [lsearch -exact $tie_nets $net] < 0} {
      lappend tie_nets $net
      $net setDoNotTouch 0
    }
  }
}
puts "metal: do-not-touch lifted on [llength $used_spares] spares and [llength $tie_nets] tie nets"

# Connections
set moved 0
foreach connection $patch_connections {
  lassign $connection name pin target
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: no pin $name/$pin"
  }
  set net [target_net $target $inst]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getId] == [$net getId]} {
    continue
  }
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed [$net getName] 1
  incr moved
  puts "metal: $name/$pin [expr {$old ne "NULL" ? [$old getName] : "open"}] -> [$net getName]"
}

foreach inst $used_spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "metal: $moved pins moved, [dict size $changed] nets changed; do-not-touch set again"

# The changed nets lose their wiring; the router draws them afresh
set list [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $list $name
}
close $list

write_db $out/$design.odb
write_def $out/$design.def
