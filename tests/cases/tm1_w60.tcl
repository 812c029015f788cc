# The main layout's TopMetal1 pattern drawn at the square's width, on which
# scripts/check_floorplan.tcl must fail tm1_spacing.

read_db $::env(IN_DB)
set block [ord::get_db_block]
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# The square's own TopMetal1 straps and via plates go first, so that only the pattern's own
# spacing is left to find.
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} { set via [$wire getBlockVia] }
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $tm1} { odb::dbSBox_destroy $wire; break }
        }
      } elseif {[$wire getTechLayer] eq $tm1} {
        odb::dbSBox_destroy $wire
      }
    }
  }
}

# Drawn as special wires: the grid generator drops a strap that comes within about 3.5 um of an
# earlier one, which would hide the shorts.
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($units)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($units)}]
set strap_pitch [expr {$die_width / 60}]
set taps {10 30 50 12 36}
foreach net_name {VDD VSS} {
  set strap_wire($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
set straps 0
for {set k 1} {$k < 60} {incr k} {
  if {$k in $taps} {
    set width 20.0
  } elseif {($k - 1) in $taps || ($k + 1) in $taps} {
    set width 4.0
  } else {
    set width 8.0
  }
  set centre [expr {round($k * $strap_pitch / $site_width) * $site_width}]
  foreach net_name {VDD VSS} side {-1 1} {
    set x [expr {$centre + $side * $width}]
    set left [dbu [expr {$x - $width / 2.0}]]
    set right [dbu [expr {$x + $width / 2.0}]]
    # straps stop at the keep-out's TopMetal1 obstruction, as the grid generator stops them
    set bottom [$die yMin]
    foreach obstruction [$block getObstructions] {
      set blocked [$obstruction getBBox]
      if {[$blocked getTechLayer] eq $tm1 && $left < [$blocked xMax] && [$blocked xMin] < $right} {
        set bottom [expr {max($bottom, [$blocked yMax])}]
      }
    }
    odb::dbSBox_create $strap_wire($net_name) $tm1 $left $bottom $right [$die yMax] STRIPE
    incr straps
  }
}
puts "tm1_w60: $straps TopMetal1 straps at a pitch of [format %.2f $strap_pitch] um"

write_db $::env(OUT_DB)
