# Routing of release 3.2's changed nets on M2 to M4, every other wire held

source flow/settings.tcl
set_thread_count $thread_count
source flow/libraries.tcl
set in $build_dir/metal_patch
set out $build_dir/metal_route
file mkdir $out
read_def $in/$design.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed [dict create]
set list [open $in/changed_nets.txt]
foreach name [split [string trim [read $list]] "\n"] {
  dict set changed $name 1
}
close $list

# A routed wire is moved by the router whenever a neighbour is routed, so in this session every
# held net becomes special, with its shapes as special wires, and only the changed nets stay routable.
set held 0
set boxes 0
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {$via ne "NULL"} {
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal_route: $held nets held as special wiring ($boxes shapes), [dict size $changed] nets to route"

set_routing_layers -signal M2-M4 -clock M2-M4
global_route -congestion_report_file $out/congestion.rpt -verbose
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
write_def $out/routed.def
