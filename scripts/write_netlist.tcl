# Verilog netlist of a layout database, for the netlist simulations

set database $::env(CHECK_DB)
source scripts/read_layout.tcl

# Named apart from the flow settings' own netlist, which is the synthesized one
set layout_netlist $::env(CHECK_NETLIST)
file mkdir [file dirname $layout_netlist]
write_verilog $layout_netlist
