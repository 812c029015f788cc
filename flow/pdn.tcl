# fbist power grid: Metal1 rails, TopMetal1 straps, Metal5 straps and the ten supply taps

if {[ord::get_db_block] eq "NULL"} {
  source [file join [file dirname [info script]] setup.tcl]
  read_db $::env(IN_DB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rail width from the cells' own supply pins
set rail_width 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "POWER"} { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getDX] == [$master getWidth]} { set rail_width [um [$box getDY]] }
      }
    }
  }
  if {$rail_width > 0} { break }
}

set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom_um [um [$core yMin]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

set metal5_width 2.6
set metal5_pitch [expr {10 * $row_height}]

# TopMetal1 pattern and taps of the outline (flow/outline/)
set drawn_die [list $die_width $die_height]
source $::env(OUTLINE_TCL)
if {abs([lindex $drawn_die 0] - $die_width) > 0.005 || abs([lindex $drawn_die 1] - $die_height) > 0.005} {
  error "pdn: the die is [join $drawn_die { x }] um, the outline $outline_name's $die_width x $die_height um"
}
outline_grid_pattern

# A row piece that holds no whole strap of each net would have floating rails, so it goes.
set slivers 0
foreach row [$block getRows] {
  set left [um [[$row getBBox] xMin]]
  set right [um [[$row getBBox] xMax]]
  set reached {}
  foreach span $tm1_spans {
    lassign $span net_name span_left span_right
    if {$span_left >= $left && $span_right <= $right} { lappend reached $net_name }
  }
  if {"VDD" ni $reached || "VSS" ni $reached} {
    odb::dbRow_destroy $row
    incr slivers
  }
}
puts "pdn: removed $slivers row pieces that no strap pair crosses"

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
outline_tm1_stripes

# Metal5 straps sit between two rails, since a strap over a rail stops the via stacks there.
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset [expr {$row_height / 2.0}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM supply pins run north to south on Metal4 in two bands (periphery and array), the
# shorter one 38.8 um; a 30 um pitch puts a whole strap of each net across every band.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 5.0 -pitch 30.0 -offset 4.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The keep-out's own obstructions only keep the grid at the minimum spacing of each layer,
# which TopMetal1 does not honour at strap ends. A wider fence holds the grid back while it is built.
set clearance 2.0
set fence {}
foreach obstruction [$block getObstructions] {
  set keepout [$obstruction getBBox]
  if {[$keepout xMax] != [$die xMax] || [$keepout yMin] != [$die yMin]} { continue }
  foreach layer_name {Metal5 TopMetal1} {
    lappend fence [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [expr {[$keepout xMin] - [dbu $clearance]}] [$keepout yMin] \
      [$keepout xMax] [expr {[$keepout yMax] + [dbu $clearance]}]]
  }
  break
}
if {$fence eq {}} { error "pdn: no keep-out obstruction at the south-east corner" }
outline_grid_fence

pdngen

foreach obstruction $fence { odb::dbObstruction_destroy $obstruction }

# Taps: the chip's TopMetal2 feeds each rail at five points, VDD west of VSS, one strap width
# apart. These TopMetal1 pins are the block's only supply pins.
set layer [$tech findLayer TopMetal1]
foreach net_name {VDD VSS} side {-1 1} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
  foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach point $tap_points {
    lassign $point edge centre
    set x [expr {$centre + $side * $tap_width}]
    if {$edge eq "north"} {
      set y_low [expr {$die_height - $tap_length}]
      set y_high $die_height
    } else {
      set y_low 0
      set y_high $tap_length
    }
    set pin [odb::dbBPin_create $bterm]
    $pin setPlacementStatus FIRM
    odb::dbBox_create $pin $layer [dbu [expr {$x - $tap_width / 2.0}]] [dbu $y_low] \
      [dbu [expr {$x + $tap_width / 2.0}]] [dbu $y_high]
    puts [format "pdn: tap %s %s TopMetal1 %.2f %.2f" $net_name $edge $x [expr {($y_low + $y_high) / 2.0}]]
    lappend drawn($net_name) [list $x [expr {($y_low + $y_high) / 2.0}]]
  }
}

# The outline's file lists sign-off's power sources; they must be the taps drawn here.
foreach net_name {VDD VSS} {
  set listed [dict get $power_sources $net_name]
  if {[llength $listed] != [llength $drawn($net_name)]} {
    error "pdn: $net_name has [llength $drawn($net_name)] taps, the outline lists [llength $listed] power sources"
  }
  foreach point $drawn($net_name) source $listed {
    lassign $point x y
    lassign $source source_x source_y
    if {abs($x - $source_x) > 0.005 || abs($y - $source_y) > 0.005} {
      error [format "pdn: %s tap at (%.2f, %.2f), the outline's power source at (%.2f, %.2f)" $net_name $x $y $source_x $source_y]
    }
  }
}

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
