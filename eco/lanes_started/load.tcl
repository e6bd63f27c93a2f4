# Release 3.2's database: the patched database with the routing session's wiring

source flow/settings.tcl
set_thread_count $thread_count
source flow/libraries.tcl
read_db $build_dir/metal_patch/$design.odb
set out $build_dir/metal_route
source $out/wires.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set encoder [odb::dbWireEncoder]
set statements 0
foreach entry $routed_wires {
  lassign $entry name paths
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "metal_route: net $name is missing or already wired"
  }
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    lassign $path layer points via rect
    $encoder newPath [$tech findLayer $layer] ROUTED
    set x 0
    set y 0
    foreach point $points {
      lassign $point px py extension
      if {$px ne "*"} { set x $px }
      if {$py ne "*"} { set y $py }
      if {$extension eq ""} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $extension
      }
    }
    if {$via ne ""} {
      $encoder addTechVia [$tech findVia $via]
    }
    if {$rect ne ""} {
      $encoder addRect {*}$rect
    }
    incr statements
  }
  $encoder end
}
puts "metal_route: [llength $routed_wires] nets wired, $statements statements"
write_db $out/$design.odb
write_def $out/$design.def
