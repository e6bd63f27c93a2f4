# Copy of a layout database with one timing fault, on which a timing check must fail
#
# CHECK_FAULT=reclock:CELL:PORT clocks CELL straight from the first net of the clock port PORT,
# ahead of its tree. CHECK_FAULT=slow_pin:PORT makes the buffer behind an input port a delay cell.

set database $::env(CHECK_DB)
set output $::env(CHECK_OUT)
set fault [split $::env(CHECK_FAULT) :]
read_db $database
set block [ord::get_db_block]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "timing fault: no port $name"
  }
  return [$bterm getNet]
}

proc single_load {net} {
  set loads [lsort -unique [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]]
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

switch [lindex $fault 0] {
  reclock {
    lassign $fault - cell_name port
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
      error "timing fault: no cell $cell_name"
    }
    set root [port_net $block $port]
    set mux [single_load $root]
    if {$mux ne ""} {
      foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} {
          set root [$iterm getNet]
        }
      }
    }
    puts "timing fault: the first cell behind $port is [expr {$mux eq "" ? "none" : [[$mux getMaster] getName]}]"
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $root
    puts "timing fault: $cell_name clocked from [$root getName]"
  }
  slow_pin {
    set port [lindex $fault 1]
    set buffer [single_load [port_net $block $port]]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "timing fault: $port does not drive one buffer"
    }
    set delay_cell HB4xp67_ASAP7_75t_R
    $buffer swapMaster [[ord::get_db] findMaster $delay_cell]
    puts "timing fault: [$buffer getName] behind $port is now $delay_cell"
  }
  default {
    error "timing fault: $::env(CHECK_FAULT) names no fault"
  }
}

file mkdir [file dirname $output]
write_db $output
