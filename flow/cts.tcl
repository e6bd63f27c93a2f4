# Clock trees of cygnus_demod

source flow/settings.tcl
set stage_from place
set stage_to cts
source flow/stage.tcl

proc micron {value} {
  return [expr {double($value) / $::dbu}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "cts: [$inst getName] has no output"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "cts: [$inst getName] has no input"
}

proc flops_behind {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend flops {*}[flops_behind [output_net $inst]]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc pin_names {iterms} {
  set names {}
  foreach iterm $iterms {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return $names
}

# Clock cells
#
# The tree is built from LVT buffers. Its wires are estimated on M5 and M6, the layers that its
# trunk and branches are routed on.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set trunk_buffer BUFx16f_ASAP7_75t_L
set capture_buffer BUFx6f_ASAP7_75t_L
set capture_inverter INVx4_ASAP7_75t_L
set scan_clock_buffer BUFx8_ASAP7_75t_L
set clock_tree_layers M5-M6
set_wire_rc -clock -layers {M6 M5}
set_routing_layers -signal $signal_layers -clock $clock_tree_layers

# Clock muxes at their ports
#
# Each functional clock port drives only its scan clock mux, which is moved next to the pin, so
# that the tree starts at the pin. A buffer between port and mux keeps the port off the mux's
# two inputs.
set core [$block getCoreArea]
set skip_nets {}
set clock_muxes [dict create]
set clock_port_buffer BUFx4_ASAP7_75t_L
foreach port {core_clk fwd_clk_i fwd_clk_q reg_clk} {
  set bterm [$block findBTerm $port]
  set loads [lsort -unique [lmap iterm [[$bterm getNet] getITerms] {[$iterm getInst] getName}]]
  if {[llength $loads] != 1} {
    error "cts: $port drives [llength $loads] cells, not its clock mux alone"
  }
  set mux [$block findInst [lindex $loads 0]]
  lassign [$bterm getFirstPinLocation] - pin_x pin_y
  set x [expr {max([$core xMin], min($pin_x, [$core xMax] - [[$mux getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($pin_y, [$core yMax] - [[$mux getMaster] getHeight]))}]
  $mux setLocation $x $y
  set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $clock_port_buffer \
    -location [list [micron $x] [micron $y]] -buffer_name ${port}_port -net_name ${port}_port]
  dict set clock_muxes $port $mux
  lappend skip_nets [$bterm getNet] [output_net $buffer]
}

# Scan inputs
#
# In functional mode the scan inputs are constant, so placement gave them no buffer. Each gets a
# buffer at its pin and a delay cell at the first flop of its chain: in shift mode the input delay
# of 0 counts from the mean clock arrival, and a first flop can be clocked 35 ps after the mean,
# which one HB1xp67 did not cover. A delay cell at the pin left the long wire with too slow an edge.
set scan_input_buffer BUFx4_ASAP7_75t_R
set scan_input_delay HB4xp67_ASAP7_75t_R
foreach port [get_ports scan_in*] {
  set bterm [$block findBTerm [get_full_name $port]]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [$bterm getFirstPinLocation] - pin_x pin_y
  set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $scan_input_buffer \
    -location [list [micron $pin_x] [micron [$core yMin]]] -buffer_name scan_input -net_name scan_input]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set delay [insert_buffer -load_pins [pin_names $loads] -buffer_cell $scan_input_delay \
    -location [list [micron $x] [micron $y]] -buffer_name scan_input_delay -net_name scan_input_delay]
  set_dont_touch [get_cells [list [$buffer getName] [$delay getName]]]
}

# SRAM clock pins
#
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers.
# Their clock pins are taken off the clock now and joined to the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# Core trunk
#
# Next to the mux at the south pin, one buffer drives the trunk to a second one at the centre of the
# core, which is the root of the balanced tree.
set core_mux [dict get $clock_muxes core_clk]
set core_root [output_net $core_mux]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
lassign [$core_mux getLocation] mux_x mux_y
set trunk_start [insert_buffer -net [$core_root getName] -buffer_cell $trunk_buffer \
  -location [list [micron $mux_x] [micron $mux_y]] -buffer_name core_trunk_start -net_name core_clock_mux]
set trunk_end [insert_buffer -net [[output_net $trunk_start] getName] -buffer_cell $trunk_buffer \
  -location [list $centre_x $centre_y] -buffer_name core_trunk_end -net_name core_trunk]
lappend skip_nets [output_net $core_mux] [output_net $trunk_start]

# Lane capture
#
# Each lane's 26 capture flops are clocked from one buffer in the row of the forwarded clock pin.
# The falling-edge flops sit behind the clock inverter that synthesis made, which is moved next to
# the buffer and sized up. Everything else on the forwarded clock hangs on a branch of its own.
foreach lane {i q} {
  set mux [dict get $clock_muxes fwd_clk_$lane]
  set lane_root [output_net $mux]
  set rising {}
  set falling {}
  set inverter ""
  set flops {}
  foreach port [get_ports "lane_${lane}_data* lane_${lane}_valid"] {
    lappend flops {*}[flops_behind [[$block findBTerm [get_full_name $port]] getNet]]
  }
  foreach inst $flops {
    set clock_pin [$inst findITerm CLK]
    set clock_net [$clock_pin getNet]
    if {$clock_net eq $lane_root} {
      lappend rising $clock_pin
    } else {
      set inverter [[$clock_net getFirstOutput] getInst]
      lappend falling $clock_pin
    }
  }
  if {[llength $rising] != 13 || [llength $falling] != 13} {
    error "cts: lane $lane has [llength $rising] rising and [llength $falling] falling capture flops, not 13 and 13"
  }
  if {[[input_iterm $inverter] getNet] ne $lane_root} {
    error "cts: the falling capture flops of lane $lane are not behind one inverter on the forwarded clock"
  }

  lassign [$mux getLocation] mux_x mux_y
  set capture [insert_buffer -load_pins [pin_names [concat $rising [list [input_iterm $inverter]]]] \
    -buffer_cell $capture_buffer -location [list [micron $mux_x] [micron $mux_y]] \
    -buffer_name lane_${lane}_capture_clock -net_name lane_${lane}_capture_clock]
  $inverter swapMaster [[ord::get_db] findMaster $capture_inverter]
  $inverter setLocation $mux_x [expr {$mux_y + round($row_height * $dbu)}]

  set write_side {}
  foreach iterm [$lane_root getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$capture getName]} {
      lappend write_side $iterm
    }
  }
  insert_buffer -load_pins [pin_names $write_side] -buffer_cell $capture_buffer \
    -location [list [micron $mux_x] [micron [expr {$mux_y - round($row_height * $dbu)}]]] \
    -buffer_name lane_${lane}_write_clock -net_name lane_${lane}_write_clock
  lappend skip_nets [output_net $mux] [output_net $capture] [output_net $inverter]
}

# Scan clock
#
# In shift mode scan_clk reaches every flop through the four muxes. It gets one buffer next to
# each mux, fed from a buffer at its pin.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_loads [dict create]
foreach iterm [$scan_net getITerms] {
  dict lappend scan_loads [$iterm getInst] $iterm
}
dict for {inst iterms} $scan_loads {
  lassign [$inst getLocation] x y
  insert_buffer -load_pins [pin_names $iterms] -buffer_cell $scan_clock_buffer \
    -location [list [micron $x] [micron $y]] -buffer_name scan_clock_[$inst getName] -net_name scan_clock
}
lassign [[$block findBTerm scan_clk] getFirstPinLocation] - pin_x pin_y
insert_buffer -net [$scan_net getName] -buffer_cell $scan_clock_buffer \
  -location [list [micron $pin_x] [micron [$core yMin]]] -buffer_name scan_clock_root -net_name scan_clock

# Clock gates
#
# Synthesis gives RVT clock gates. Every gate is a level of the tree, so it takes the LVT cell of
# the same size and footprint, which took about 30 ps off the insertion delay.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_R$} $master -> cell]} {
    $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
    incr swapped
  }
}
puts "cts: $swapped clock gates are now LVT"

# A derivative can move every clock gate to the median of the registers behind it before the trees
# are built
if {[info exists clock_gates_at_registers] && $clock_gates_at_registers} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach flop [flops_behind [output_net $inst]] {
      lassign [[$flop findITerm CLK] getAvgXY] - x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} {
      continue
    }
    set middle [expr {[llength $xs] / 2}]
    $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    incr moved
  }
  puts "cts: $moved clock gates moved to the median of their registers"
}

detailed_placement
save_stage 1_prepared

# Trees
#
# A skew limit of 25 or 30 ps made the tree builder choose deeper trees, 35 ps later at the slow
# corner, so the port registers are kept near the mean by the step after the tree instead.
set_cts_config -skip_nets [lmap net $skip_nets {$net getName}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $trunk_buffer -max_skew 40 -apply_ndr none -no_gate_clones
report_cts -out_file $out/cts.rpt

# SRAM clocks on the register tree
#
# Each SRAM clock pin gets a buffer of its own at the pin. The buffer is fed from the net that feeds
# the register leaf nearest to the pin under the same root (the mux output or a clock gate), so the
# SRAM is clocked about when those registers are. Each pin loads as much as forty flops.
proc tree_root {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set net [[input_iterm [$driver getInst]] getNet]
    set driver [$net getFirstOutput]
  }
  return $net
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

set leaves [dict create]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && [drives_registers $net]} {
    dict lappend leaves [tree_root $net] $net
  }
}
set sram_clock_buffer BUFx16f_ASAP7_75t_L
foreach {iterm net} $sram_clocks {
  set root [tree_root $net]
  if {![dict exists $leaves $root]} {
    error "cts: no register leaf hangs from [$root getName], the clock of [[$iterm getInst] getName]"
  }
  lassign [$iterm getAvgXY] - pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf [dict get $leaves $root] {
    lassign [[$leaf getFirstOutput] getAvgXY] - x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set parent [[input_iterm [[$nearest getFirstOutput] getInst]] getNet]
  $iterm connect $parent
  set sram [[$iterm getInst] getName]
  insert_buffer -load_pins [pin_names [list $iterm]] -buffer_cell $sram_clock_buffer \
    -location [list [micron $pin_x] [micron $pin_y]] -buffer_name sram_clock -net_name sram_clock
  puts "cts: $sram clock is fed from [$parent getName], beside the leaf [$nearest getName]"
}
detailed_placement

# Clock routing rule
#
# Every clock net above the register leaves gets double spacing. The leaves keep the default rule,
# since their thousands of pins are reached on the lower layers.
proc clock_nets_below {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isBlock]} {
      continue
    }
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      lappend nets {*}[clock_nets_below [output_net [$iterm getInst]]]
    }
  }
  return $nets
}

create_ndr -name clock_double_spacing -spacing *2 -width *1
set ruled 0
foreach port {core_clk fwd_clk_i fwd_clk_q reg_clk scan_clk} {
  foreach net [lsort -unique [clock_nets_below [[$block findBTerm $port] getNet]]] {
    if {![drives_registers $net] && [$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr clock_double_spacing -net [$net getName]
      incr ruled
    }
  }
}
puts "cts: $ruled clock nets above the leaves have double spacing"

# Port budgets count from the mean clock arrival from now on
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/scan_hold.tcl
estimate_parasitics -placement
source flow/clock_report.tcl

# Port registers near the mean
#
# A port register more than 20 ps from the mean arrival moves to the register leaf within 30 um,
# under the same root, whose registers are clocked nearest the mean. The limit is 30 ps.
set mean [mean_clock_arrival core_clk slow]
set reach [expr {round(30 * $dbu)}]
foreach pin [port_register_pins] {
  set offset [expr {[clock_latency $pin slow] - $mean}]
  if {abs($offset) <= 20} {
    continue
  }
  set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK]
  set root [tree_root [$iterm getNet]]
  if {![dict exists $leaves $root]} {
    continue
  }
  lassign [$iterm getAvgXY] - x y
  set best ""
  set best_offset $offset
  foreach leaf [dict get $leaves $root] {
    lassign [[$leaf getFirstOutput] getAvgXY] - leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} {
      continue
    }
    foreach load [$leaf getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        set leaf_offset [expr {[clock_latency [get_pins [[$load getInst] getName]/CLK] slow] - $mean}]
        if {abs($leaf_offset) < abs($best_offset)} {
          set best $leaf
          set best_offset $leaf_offset
        }
        break
      }
    }
  }
  if {$best ne ""} {
    $iterm disconnect
    $iterm connect $best
    puts [format "cts: %s moves from %+.1f ps to about %+.1f ps of the mean, on %s" \
      [get_full_name $pin] $offset $best_offset [$best getName]]
  }
}
estimate_parasitics -placement
save_stage 2_trees
report_clock_figures $out/clocks_built.rpt


# Repair
#
# Setup is repaired at the slow corner and hold at both, in one session with both corners loaded.
set hold_margin 5
estimate_parasitics -placement

# scan_mode is held constant in both modes, so repair would leave the nets behind it alone. Its
# inverted copy now runs to all four clock muxes at their ports, and it must still meet the slew
# limit, so the case analysis is lifted while the design rules are repaired.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
save_stage 3_repaired
file copy -force $out/3_repaired.odb $out/$design.odb
file copy -force $out/3_repaired.def $out/$design.def

# Timing and clock figures
estimate_parasitics -placement
source flow/timing_report.tcl
report_timing_summary $out/timing.rpt
report_clock_figures $out/clocks.rpt
report_design_area
