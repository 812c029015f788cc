# Worst setup and hold paths through the ECO's cells, on sign-off's parasitics of the ECO layout

read_db $::env(ODB)
source flow/setup.tcl

# One SPEF per corner from sign-off's folder, named after the corner's Liberty
set scene_spef {}
dict for {corner suffix} $corner_suffix {
  set spef $::env(SPEF_DIR)/[lindex $suffix 0].spef
  if {![file readable $spef]} {
    error "no SPEF for corner $corner: $spef"
  }
  read_spef -name signoff_$corner $spef
  read_spef -corner $corner $spef
  dict set scene_spef $corner signoff_$corner
}
source flow/modes.tcl

# the ECO's cells: those whose names the release's DEF lacks, fill aside
set release {}
set file [open $::env(RELEASE_DEF)]
set in_components 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
  if {[string match "END COMPONENTS*" $line]} break
  if {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    dict set release [string map {\\ ""} $name] 1
  }
}
close $file
if {[dict size $release] == 0} {
  error "no components read from $::env(RELEASE_DEF)"
}
set outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {[string match sg13g2_fill_* $master] || [dict exists $release $name]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] }
  }
}
if {[llength $outputs] == 0} {
  error "no ECO cell found against $::env(RELEASE_DEF)"
}
set outputs [lsort -unique $outputs]
puts "[llength $outputs] output pins of ECO cells"

set out $::env(REPORT)
set file [open $out w]
puts $file "paths through the [llength $outputs] output pins of the ECO's cells, sign-off's parasitics"
close $file
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  if {![string match *_* $scene]} continue
  foreach kind {max min} {
    set file [open $out a]
    puts $file "\n$scene, [expr {$kind eq "max" ? "setup" : "hold"}]"
    close $file
    report_checks -scenes $scene -path_delay $kind -through $outputs -digits 3 >> $out
  }
}
