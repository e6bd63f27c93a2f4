# Writes every standard cell of a final database (name, master, centre in um), for each spare the
# net and its driver on each input pin and the net and its loads on each output pin, and the pins of
# every leaf net of the ungated core_clk tree, for scripts/spare_check.py. Read-only.
#   SPARE_DB: the database
#   SPARE_OUT: the folder for cells.tsv, spare_inputs.tsv, spare_outputs.tsv and clock_leaves.tsv

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(SPARE_OUT)
file mkdir $out
set cells [open $out/cells.tsv w]
set inputs [open $out/spare_inputs.tsv w]
set outputs [open $out/spare_outputs.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  set b [$inst getBBox]
  puts $cells [format "%s\t%s\t%.4f\t%.4f\t%s" [$inst getName] [$master getName] \
    [expr {([$b xMin] + [$b xMax]) / 2.0 / $dbu}] [expr {([$b yMin] + [$b yMax]) / 2.0 / $dbu}] \
    [$inst getPlacementStatus]]
  if {[string match spare_* [$inst getName]]} {
    set island [regsub {_[^_]+$} [$inst getName] ""]
    foreach it [$inst getITerms] {
      set mterm [$it getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set net [$it getNet]
      set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]

      # Inputs with their driver
      if {[$mterm getIoType] eq "INPUT"} {
        set driver -
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
              set driver [[$other getInst] getName]/[[$other getMTerm] getName]
            }
          }
        }
        puts $inputs [format "%s\t%s\t%s\t%s" [$inst getName] [$mterm getName] $driver $net_name]
        continue
      }

      # Outputs with their loads, and those outside the spare's own island
      set loads 0
      set outside 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[[$other getMTerm] getIoType] eq "OUTPUT"} continue
          incr loads
          if {![string match ${island}_* [[$other getInst] getName]]} {
            incr outside
          }
        }
        set ports [llength [$net getBTerms]]
        incr loads $ports
        incr outside $ports
      }
      puts $outputs [format "%s\t%s\t%s\t%d\t%d" [$inst getName] [$mterm getName] $net_name $loads $outside]
    }
  }
}
close $cells
close $inputs
close $outputs

# Leaf nets of the ungated core_clk tree: walk from the port through every cell that passes the
# clock on (buffers, inverters, the scan clock mux) and stop at clock gates (ICG*), registers and
# memories. A net that reaches a register's clock pin on that walk is a leaf; each of its pins with a
# place (driver and loads) is written with its centre in um.
proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set b [[$iterm getInst] getBBox]
    set x [expr {([$b xMin] + [$b xMax]) / 2}]
    set y [expr {([$b yMin] + [$b yMax]) / 2}]
  }
  return [list $x $y]
}
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "spare_dump: no core_clk port net"
}
set leaves [open $out/clock_leaves.tsv w]
set frontier [list [$port getNet]]
set seen [dict create]
set leaf_count 0
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    foreach it [$net getITerms] {
      if {[[$it getMTerm] getIoType] ne "INPUT"} continue
      set inst [$it getInst]
      set cell [[$inst getMaster] getName]
      if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
      if {[regexp {^(S?DFF|SDF|DHL|DLL|ASYNC)} $cell]} {
        incr registers
        continue
      }
      foreach out_it [$inst getITerms] {
        if {[[$out_it getMTerm] getIoType] eq "OUTPUT" && [$out_it getNet] ne "NULL"} {
          lappend next [$out_it getNet]
        }
      }
    }
    if {$registers > 0} {
      incr leaf_count
      foreach it [$net getITerms] {
        lassign [pin_centre $it] x y
        puts $leaves [format "%s\t%d\t%s/%s\t%.4f\t%.4f" [$net getName] $registers \
          [[$it getInst] getName] [[$it getMTerm] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
  }
  set frontier $next
}
close $leaves
if {$leaf_count == 0} {
  error "spare_dump: no ungated core_clk leaf net"
}
puts "spare_dump: $leaf_count ungated core_clk leaf nets"
puts "spare_dump: written $out"
