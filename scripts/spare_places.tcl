# Registers, macros and keep-out of a placed layout, for scripts/spare_places.py

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]

set core [$block getCoreArea]
puts $out [format "core %.2f %.2f %.2f %.2f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# macros and the placement blockages (halos and the keep-out)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out [format "macro %.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out [format "blockage %.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# flops, by centre
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm RESET_B] eq "NULL" || [$master findMTerm CLK] eq "NULL"} continue
  lassign [$inst getLocation] x y
  puts $out [format "register %s %.2f %.2f" [string map {\\ ""} [$inst getName]] \
    [expr {($x + [$master getWidth] / 2.0) / $dbu}] [expr {($y + [$master getHeight] / 2.0) / $dbu}]]
}
close $out
