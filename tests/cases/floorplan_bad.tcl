# placed layout with a turned macro, a cell and a wire in the fuse keep-out, and a narrower die; scripts/check_floorplan.tcl must fail on it

# Stock OpenROAD stops at the setup's wire values while no design is linked, after the LEFs.
if {[catch {source [file join [file dirname [info script]] .. .. flow setup.tcl]} message]
    && [[ord::get_db] getTech] eq "NULL"} {
  error $message
}

read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_code* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [expr {[$die xMax] - 50000}] [expr {[$die yMin] + 50000}]
    $inst setPlacementStatus PLACED
    break
  }
}

set net [lindex [$block getNets] 0]
foreach candidate [$block getNets] {
  if {[$candidate getSigType] eq "SIGNAL" && [$candidate getWire] eq "NULL"} {
    set net $candidate
    break
  }
}
set encoder [odb::new_dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer Metal3] ROUTED
$encoder addPoint [expr {[$die xMax] - 80000}] [expr {[$die yMin] + 60000}]
$encoder addPoint [expr {[$die xMax] - 20000}] [expr {[$die yMin] + 60000}]
$encoder end

$block setDieArea [odb::Rect rect [$die xMin] [$die yMin] [expr {[$die xMax] - 4800}] [$die yMax]]

write_def $::env(BAD_DEF)
