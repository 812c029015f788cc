# The square's placed layout with lane 0's read capture registers 150 um east, past bank 0's pins,
# on which scripts/check_floorplan.tcl must fail lane_behind_bank.

read_db $::env(IN_DB)
set block [ord::get_db_block]
set shift [expr {round(150.0 * [$block getDbUnitsPerMicron])}]

set moved 0
foreach inst [$block getInsts] {
  if {![string match {g_lane\[0\].u_lane.difference_d3*} [string map {\\ ""} [$inst getName]]]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $shift}] $y
  incr moved
}
if {$moved == 0} { error "no capture register of lane 0" }
puts "lane_off_bank: $moved registers of lane 0 moved 150 um east"

write_db $::env(OUT_DB)
