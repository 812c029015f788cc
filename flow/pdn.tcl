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

# The TopMetal1 pairs stand at multiples of a sixtieth of the width, so the five tap columns
# (1/6, 1/2, 5/6 north and 1/5, 3/5 south) fall on the same pitch as the narrow straps.
set strap_count 60
set strap_pitch [expr {$die_width / $strap_count}]
set narrow_width 4.0
set tap_width 20.0
set taps {10 north 30 north 50 north 12 south 36 south}
set metal5_width 2.6
set metal5_pitch [expr {10 * $row_height}]
set tap_length 20.0

# The straps carry the current north and south to the taps, and the drop along them makes the
# Metal1 rails shunt current from strap to strap through the via stacks: at 130 MHz that shunt set the
# rails' worst electromigration figure. Straps of 8 um halve the drop along them; those beside a tap
# strap keep 4 um, since the tap's 20 um pair leaves no room for more. TopMetal1 carries no signals.
set wide_width 8.0
for {set k 1} {$k < $strap_count} {incr k} {
  if {[dict exists $taps $k]} {
    set width $tap_width
  } elseif {[dict exists $taps [expr {$k - 1}]] || [dict exists $taps [expr {$k + 1}]]} {
    set width $narrow_width
  } else {
    set width $wide_width
  }
  set centre [expr {round($k * $strap_pitch / $site_width) * $site_width}]
  set strap_centre($k) $centre
  set strap_width($k) $width
}

# Lane band straps. The lanes and the source strip draw over half the block's power in its lowest
# fifth, and at 130 MHz the Metal1 rails there would carry more than the electromigration target
# allows between two via stacks. A narrow pair midway between every two pairs of the main grid, from
# the south edge to the top of the lane band, halves the rail length that feeds each stack there.
# Beside a tap strap, whose 20 um pair leaves no room midway, the rail ran 56 um from the tap
# stack to the next stack of its net; there a pair stands in the 20 um gap between the tap's VDD
# and VSS straps, VSS west and VDD east, which cuts that run to 32 um.
set band_top [expr {$core_bottom_um + 200.0}]
set band_width 3.0
set band_straps {}
for {set k 1} {$k < $strap_count - 1} {incr k} {
  set next [expr {$k + 1}]
  if {[dict exists $taps $k]} {
    lappend band_straps $strap_centre($k) GROUND
  }
  if {[dict exists $taps $k] || [dict exists $taps $next]} { continue }
  set centre [expr {round(($strap_centre($k) + $strap_centre($next)) / 2.0 / $site_width) * $site_width}]
  lappend band_straps $centre POWER
}

# A row piece that holds no whole strap of each net would have floating rails, so it goes.
set slivers 0
foreach row [$block getRows] {
  set left [um [[$row getBBox] xMin]]
  set right [um [[$row getBBox] xMax]]
  set reached {}
  foreach k [array names strap_centre] {
    foreach net_name {VDD VSS} side {-1 1} {
      set x [expr {$strap_centre($k) + $side * $strap_width($k)}]
      if {$x - $strap_width($k) / 2.0 >= $left && $x + $strap_width($k) / 2.0 <= $right} {
        lappend reached $net_name
      }
    }
  }
  if {"VDD" ni $reached || "VSS" ni $reached} {
    odb::dbRow_destroy $row
    incr slivers
  }
}
puts "pdn: removed $slivers row pieces that no strap pair crosses"

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach k [lsort -integer [array names strap_centre]] {
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width($k) -spacing $strap_width($k) \
    -offset [expr {$strap_centre($k) - $strap_width($k) - $core_left}] -pitch $die_width \
    -number_of_straps 2 -starts_with POWER -extend_to_boundary
}
foreach {centre first} $band_straps {
  add_pdn_stripe -grid core -layer TopMetal1 -width $band_width -spacing $band_width \
    -offset [expr {$centre - $band_width - $core_left}] -pitch $die_width \
    -number_of_straps 2 -starts_with $first -extend_to_boundary
}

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
# The band straps are drawn full height and cut back to the band by a TopMetal1 fence above it, 1 um
# wider than the pair on each side (a fence that hugs the pair removes the whole strap). pdngen leaves
# out a via stack whose TopMetal1 lies within the layer's spacing (1.64 um) of an obstruction, so the
# band pairs are 3 um wide: the fence then stands 2.6 um from the 8 um pairs on either side.
set band_half [expr {1.5 * $band_width + 1.0}]
foreach {centre first} $band_straps {
  lappend fence [odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
    [dbu [expr {$centre - $band_half}]] [dbu $band_top] \
    [dbu [expr {$centre + $band_half}]] [$die yMax]]
}
puts [format "pdn: %d lane band strap pairs up to y = %.2f um" [expr {[llength $band_straps] / 2}] $band_top]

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
  foreach {k edge} $taps {
    set x [expr {$strap_centre($k) + $side * $tap_width}]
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
  }
}

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
