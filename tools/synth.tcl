# Synthesis of cygnus_demod at the slow corner: gatesyn tools/synth.tcl OUT_DIR SDC RTL...

lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
file mkdir $out_dir
file delete -force $out_dir/cygnus_demod.v
set_thread_count 4

# Libraries
# Standard cells come first, since the first library sets the units (ps, fF), and the SRAMs' own views last.
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  read_liberty [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_64x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x256.lef

# Cells
# The fractional strengths (xp, x1p) stay barred as in the kit's platform files.
# The layout swaps every flop for its scan twin (SDFH, SDFL) after the floorplan, so synthesis takes only flops that have one.
# DFFASRHQN stays free for the reset synchronizers, which assert asynchronously and are on no chain.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Design
# HEADER_LAGS in the environment overrides the RTL's value, for sizing runs.
set header_lags default
if {[info exists env(HEADER_LAGS)] && $env(HEADER_LAGS) ne ""} {
  set header_lags $env(HEADER_LAGS)
  read_rtl -parameter HEADER_LAGS=$header_lags
}
read_rtl -top cygnus_demod $sources

# Every register of the RTL keeps its own flop and polarity, so sign-off's register-by-register check can follow it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A choice whose select is still x after power-up is built to give what its arms agree on, as the RTL does in a
# four-state simulation, but only where a trial run of the cells shows the difference (the lane FIFO's read gate did).
set_design_rules -needed_arms

read_sdc -read_dir /opt/signoff $sdc

# A grade can give the timing loop's integrator, filter output and NCO phase a margin of their own
# (SYNTH_LOOP_MARGIN_PS), as a tighter bound that synthesis alone sees. Each steps on consecutive
# cycles, so no register can be added to them, and synthesis otherwise builds their adders as
# ripple chains.
if {[info exists env(SYNTH_LOOP_MARGIN_PS)] && $env(SYNTH_LOOP_MARGIN_PS) ne ""} {
  set loop_registers [get_cells {u_timing_loop.integ[* u_timing_loop.filter_out[* u_timing_loop.eta[*}]
  set setup_uncertainty 25
  set_max_delay [expr {$env(CORE_PERIOD_PS) - $setup_uncertainty - $env(SYNTH_LOOP_MARGIN_PS)}] -to $loop_registers
}

# The instantiated clock gates stay, also where an enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Build
# High effort takes about four times as long as the default and gives a smaller netlist that comes nearer the clock.
synthesize -effort high -stages $out_dir/stages

# Cell counts
set total 0
set count [dict create LVT 0 RVT 0 SLVT 0 flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 macros 0]
set unscannable {}
foreach cell [get_cells *] {
  set kind [get_property $cell ref_name]
  incr total
  switch -regexp -- $kind {
    {_SL$} { dict incr count SLVT }
    {_L$}  { dict incr count LVT }
    {_R$}  { dict incr count RVT }
  }
  if {[get_property $cell is_macro] || [string match fakeram* $kind]} {
    dict incr count macros
  } elseif {[string match ICG* $kind]} {
    dict incr count clock_gates
  } elseif {[regexp {^(DFF|SDF)} $kind]} {
    dict incr count flops
    set name [get_full_name $cell]
    if {![regexp {^DFF[HL]QNx[123]_} $kind] && !([string match DFFASRHQN* $kind] && [regexp {^u_\w+_rst_\w*sync\.} $name])} {
      lappend unscannable "$name $kind"
    }
  } elseif {[string match TIE* $kind]} {
    dict incr count ties
  } elseif {[get_property $cell is_buffer]} {
    dict incr count buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr count inverters
  }
}
set logic [expr {$total - [dict get $count buffers] - [dict get $count ties]}]
set gates [expr {$logic - [dict get $count flops] - [dict get $count clock_gates] - [dict get $count macros] - [dict get $count inverters]}]
set standard [expr {$total - [dict get $count macros]}]

set report [open $out_dir/cell_counts.txt w]
puts $report "header_lags $header_lags"
puts $report "cells $total"
puts $report "logic_cells $logic"
puts $report "flops [dict get $count flops]"
puts $report "clock_gates [dict get $count clock_gates]"
puts $report "macros [dict get $count macros]"
puts $report "buffers [dict get $count buffers]"
puts $report "inverters [dict get $count inverters]"
puts $report "ties [dict get $count ties]"
puts $report "combinational $gates"
foreach vt {LVT RVT SLVT} {
  puts $report [format "%s %d %.1f%%" $vt [dict get $count $vt] [expr {100.0 * [dict get $count $vt] / $standard}]]
}
puts $report "worst_slack_ps [worst_slack]"
close $report

if {[llength $unscannable]} {
  puts stderr "Flops without a scan twin outside the reset synchronizers, so no netlist is written:\n[join $unscannable \n]"
  exit 1
}

# Results
write_netlist $out_dir/cygnus_demod.v
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
