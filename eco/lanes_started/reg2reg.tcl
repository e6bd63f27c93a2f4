# Worst register-to-register paths of a stage's database at both corners

source flow/settings.tcl
set ::clock_tree_built 1
set stage_from $::env(REG2REG_STAGE)
set stage_to $::env(REG2REG_OUT)
source flow/stage.tcl

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Flip-flops only, data and scan pins: the lockup latches borrow, which sets the sign-off's worst
# setup to zero, and the reset pins are timed as recovery
set starts [all_registers -edge_triggered -clock_pins]
set ends [all_registers -edge_triggered -data_pins]
set report [open $out/reg2reg.txt w]
foreach corner {slow fast} {
  foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner -from $starts -to $ends -sort_by_slack \
                    -group_path_count 20] {
      if {![regexp {/(RESETN|SETN)$} [get_full_name [get_property $path endpoint]]]} {
        set worst $path
        break
      }
    }
    if {$worst eq ""} {
      error "reg2reg: no register-to-register path at $corner $side"
    }
    puts $report [format "%s %s %.1f %s %s %s" $corner $side [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
      [get_full_name [get_property $worst endpoint_clock]]]
  }
}
close $report
