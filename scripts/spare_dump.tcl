# Writes every standard cell of a final database (name, master, centre in um) and, for each spare,
# the net on each of its input pins, for scripts/spare_check.py. Read-only.
#   SPARE_DB: the database; SPARE_OUT: the folder for cells.tsv and spare_inputs.tsv

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(SPARE_OUT)
file mkdir $out
set cells [open $out/cells.tsv w]
set inputs [open $out/spare_inputs.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  set b [$inst getBBox]
  puts $cells [format "%s\t%s\t%.4f\t%.4f\t%s" [$inst getName] [$master getName] \
    [expr {([$b xMin] + [$b xMax]) / 2.0 / $dbu}] [expr {([$b yMin] + [$b yMax]) / 2.0 / $dbu}] \
    [$inst getPlacementStatus]]
  if {[string match spare_* [$inst getName]]} {
    foreach it [$inst getITerms] {
      set mterm [$it getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      set net [$it getNet]
      set driver -
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
            set driver [[$other getInst] getName]/[[$other getMTerm] getName]
          }
        }
      }
      puts $inputs [format "%s\t%s\t%s" [$inst getName] [$mterm getName] $driver]
    }
  }
}
close $cells
close $inputs
puts "spare_dump: written $out"
