# Power grid of cygnus_demod

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, whose M7 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -offset $offset
lassign $m6_strap width pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset $offset
lassign $m7_strap width pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The generated V6 arrays break the V6 spacing rule, which only sign-off sees, so the cuts are
# spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# SRAMs: the M5 straps of the core grid land on their M4 supply stripes
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
