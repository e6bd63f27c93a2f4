# Synthesis's own timing of the timing loop's registers on a netlist, under the plain constraints:
# gatesyn tools/loop_report.tcl NETLIST SDC OUT

lassign $argv netlist sdc out

# Libraries, as synthesis reads them
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  read_liberty [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_64x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x256.lef

read_verilog $netlist
link_design -as_written cygnus_demod
read_sdc -read_dir /opt/signoff $sdc

# Integrator, filter output and NCO phase
set loop_registers [get_cells {u_timing_loop.integ[* u_timing_loop.filter_out[* u_timing_loop.eta[*}]
if {[llength $loop_registers] != 68} {
  error "loop report: [llength $loop_registers] registers of the timing loop found, not 68"
}
set report [open $out w]
puts $report "period_ps $env(CORE_PERIOD_PS)"
puts $report "design_worst_slack_ps [worst_slack]"
close $report
report_checks -path_count 68 -format end -to $loop_registers >> $out
report_checks -path_count 3 -to $loop_registers >> $out
