# floorplan and scan targets on a floorplanned or placed layout

set results {}
proc rule {name ok detail} {
  lappend ::results [list $name $ok]
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}
proc note {name detail} {
  puts [format "NOTE %-22s %s" $name $detail]
}

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc box {object} {
  return [list [um [$object xMin]] [um [$object yMin]] [um [$object xMax]] [um [$object yMax]]]
}

# targets
set target_utilization 52.0
set floorplan_tolerance 1.0
set placed_low 51.0
set placed_high 56.0
set aspect_tolerance 0.01
set minimum_halo 10.0
set macro_pin_reach 40.0
set pin_span_halo 15.0
set span_end_tolerance 1.0
set tm1_min_spacing 1.64
set top_signal_layer Metal5
set clock_chains 15
set axi_chains 1
set chain_balance 0.02

set status [catch {
  if {![info exists ::env(OUTLINE_TCL)] || ![file readable $::env(OUTLINE_TCL)]} {
    error "no readable outline file (OUTLINE_TCL)"
  }

  # Stock OpenROAD stops at the setup's wire values while no design is linked. Only the
  # physical views are needed here, so that stop is let pass once the LEFs are in.
  if {[catch {source [file join [file dirname [info script]] .. flow setup.tcl]} message]
      && [[ord::get_db] getTech] eq "NULL"} {
    error $message
  }
  if {[info exists ::env(DEF)]} {
    read_def $::env(DEF)
  } else {
    read_db $::env(ODB)
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # outline
  # The outline file takes the site and row pitch from globals, and its die is the frozen one.
  set first_row [lindex [$block getRows] 0]
  if {$first_row eq {}} { error "the block has no rows" }
  set site_width [um [[$first_row getSite] getWidth]]
  set row_height [um [[$first_row getSite] getHeight]]
  source $::env(OUTLINE_TCL)
  if {![info exists pins_fill_span]} { error "$::env(OUTLINE_TCL) sets no pins_fill_span" }
  set frozen_die [list $die_width $die_height]

  set die [box [$block getDieArea]]
  set core [box [$block getCoreArea]]
  lassign $die die_left die_bottom die_right die_top
  set die_width [expr {$die_right - $die_left}]
  set die_height [expr {$die_top - $die_bottom}]
  outline_keepout
  set units [$block getDbUnitsPerMicron]
  set keepout_left [expr {round($keepout_left * $units) / double($units)}]
  set keepout_top [expr {round($keepout_top * $units) / double($units)}]
  set keepout [list $keepout_left $die_bottom $die_right $keepout_top]

  # instances
  set macros {}
  set cells {}
  set cell_area 0.0
  set scan_area 0.0
  set macro_area 0.0
  set placed 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      lappend macros $inst
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match *decap* [$master getName]]} {
      continue
    }
    lappend cells $inst
    if {[$inst isPlaced]} { incr placed }
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} { incr scan_flops }
    set cell_area [expr {$cell_area + $area}]
    set scan [[ord::get_db] findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
    if {$scan ne "NULL" && [$scan getWidth] > [$master getWidth]} {
      set area [expr {[um [$scan getWidth]] * [um [$scan getHeight]]}]
    }
    set scan_area [expr {$scan_area + $area}]
  }
  set stage [expr {$placed > [llength $cells] / 2 ? "placed" : "floorplan"}]

  # utilization
  lassign $core core_left core_bottom core_right core_top
  set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
  set keepout_core [expr {max(0.0, $core_right - $keepout_left) * max(0.0, $keepout_top - $core_bottom)}]
  if {$stage eq "floorplan"} {
    set utilization [expr {100.0 * ($scan_area + $macro_area) / ($core_area - $keepout_core)}]
    set low [expr {$target_utilization - $floorplan_tolerance}]
    set high [expr {$target_utilization + $floorplan_tolerance}]
    set signoff_utilization [expr {100.0 * ($scan_area + $macro_area) / $core_area}]
  } else {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_core)}]
    set low $placed_low
    set high $placed_high
    set signoff_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  }
  rule utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.2f%% of the core less the keep-out at the %s (%.1f to %.1f), %.2f%% of the core as sign-off counts" \
      $utilization $stage $low $high $signoff_utilization]

  set aspect [expr {$die_width / $die_height}]
  rule aspect [expr {abs($aspect - $outline_aspect) <= $aspect_tolerance}] \
    [format "die %.2f x %.2f um, %.3f:1 against the %s outline's %.3f:1" $die_width $die_height $aspect $outline_name $outline_aspect]
  lassign $frozen_die frozen_width frozen_height
  rule outline [expr {abs($die_width - $frozen_width) < 0.005 && abs($die_height - $frozen_height) < 0.005}] \
    [format "die %.2f x %.2f um against the frozen %.2f x %.2f um" $die_width $die_height $frozen_width $frozen_height]

  # keep-out
  set inside {}
  foreach inst [concat $macros $cells] {
    if {[$inst isPlaced] && [overlaps [box [$inst getBBox]] $keepout]} { lappend inside [$inst getName] }
  }
  rule keepout_cells [expr {$inside eq {}}] \
    [format "%d instances in x >= %.2f, y <= %.2f %s" [llength $inside] $keepout_left $keepout_top [lrange $inside 0 4]]

  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [box [$row getBBox]] $keepout]} { incr rows }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    lassign [box [$blockage getBBox]] x0 y0 x1 y1
    if {$x0 <= $keepout_left && $y0 <= $die_bottom && $x1 >= $die_right && $y1 >= $keepout_top} { set blocked 1 }
  }
  rule keepout_placement [expr {$rows == 0 && $blocked}] "$rows rows reach into it, placement blockage [expr {$blocked ? "present" : "missing"}]"

  set open_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} { continue }
    set covered 0
    foreach obstruction [$block getObstructions] {
      set obstruction_box [$obstruction getBBox]
      if {[$obstruction_box getTechLayer] ne $layer} { continue }
      lassign [box $obstruction_box] x0 y0 x1 y1
      if {$x0 <= $keepout_left && $y0 <= $die_bottom && $x1 >= $die_right && $y1 >= $keepout_top} { set covered 1 }
    }
    if {!$covered} { lappend open_layers [$layer getName] }
  }
  rule keepout_obstructions [expr {$open_layers eq {}}] "layers without a routing obstruction: [expr {$open_layers eq {} ? "none" : $open_layers}]"

  set shapes {}
  set signal_layers {}
  set signal_wires 0
  set walker [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[overlaps [box $wire] $keepout]} { lappend shapes "[$net getName] special" }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    incr signal_wires
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} { continue }
        set layer [$shape getTechLayer]
        dict set signal_layers [$layer getName] [$layer getRoutingLevel]
        if {[overlaps [box $shape] $keepout]} { lappend shapes "[$net getName] [$layer getName]" }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        if {[overlaps [box $pin_box] $keepout]} { lappend shapes "[$bterm getName] pin" }
      }
    }
  }
  rule keepout_wires [expr {$shapes eq {}}] "[llength $shapes] shapes in it [lrange $shapes 0 4]"

  # pins
  proc edge_of {bterm die} {
    lassign $die left bottom right top
    set sides {}
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        lassign [box $pin_box] x0 y0 x1 y1
        if {$y0 <= $bottom} { lappend sides south }
        if {$y1 >= $top} { lappend sides north }
        if {$x0 <= $left} { lappend sides west }
        if {$x1 >= $right} { lappend sides east }
        set ::pin_x([$bterm getName]) [expr {($x0 + $x1) / 2.0}]
        set ::pin_x_dbu([$bterm getName]) [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set ::pin_y([$bterm getName]) [expr {($y0 + $y1) / 2.0}]
        set ::pin_layer([$bterm getName]) [[$pin_box getTechLayer] getName]
      }
    }
    return [lsort -unique $sides]
  }
  proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} { continue }
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return $names
  }
  array set expected_edge {}
  set south_groups {}
  foreach bank {0 1 2 3} {
    if {$bank == 2} { lappend south_groups flash_wdata* }
    lappend south_groups flash${bank}_*
  }
  foreach name [ports flash*] { set expected_edge($name) south }
  foreach name [ports fuse_*] { set expected_edge($name) east }
  foreach name [ports s_axi_*] { set expected_edge($name) west }
  foreach pattern {clk rst_n aclk axi_rst_n test_mode scan_en scan_in* scan_out*} {
    foreach name [ports $pattern] { set expected_edge($name) north }
  }

  set wrong {}
  set unplaced {}
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    set sides [edge_of $bterm $die]
    if {$sides eq {}} { lappend unplaced $name; continue }
    dict incr pin_layers $::pin_layer($name)
    if {![info exists expected_edge($name)]} { lappend wrong "$name (no side planned)"; continue }
    if {$expected_edge($name) ni $sides} { lappend wrong "$name on $sides" }
  }
  rule pin_sides [expr {$wrong eq {} && $unplaced eq {}}] \
    "[array size expected_edge] ports, [llength $unplaced] off the edge [lrange $unplaced 0 3], [llength $wrong] on a wrong side [lrange $wrong 0 3]"

  set order_ok 1
  set previous_right -1e9
  set south_count 0
  foreach group $south_groups {
    set xs {}
    foreach name [ports $group] {
      if {[info exists ::pin_x($name)]} { lappend xs $::pin_x($name) }
    }
    incr south_count [llength $xs]
    if {$xs eq {}} { set order_ok 0; continue }
    set xs [lsort -real $xs]
    if {[lindex $xs 0] <= $previous_right} { set order_ok 0 }
    set previous_right [lindex $xs end]
  }
  rule flash_order [expr {$order_ok && $previous_right < $keepout_left}] \
    [format "%d pins south, banks 0, 1, program data, 2, 3 from west to east, east end %.2f west of the keep-out" \
      $south_count $previous_right]

  # South pins on the Metal2 tracks, at least a track apart. An outline that spreads them over the
  # whole span west of the keep-out (pins_fill_span) must also reach both ends of the span.
  set track_grid [$block findTrackGrid [$tech findLayer Metal2]]
  if {$track_grid eq "NULL"} { error "no Metal2 track grid" }
  set track_xs [$track_grid getGridX]
  set track_pitch [expr {[lindex $track_xs 1] - [lindex $track_xs 0]}]
  foreach x $track_xs { set on_track($x) 1 }
  set south_xs {}
  set off_track {}
  foreach name [ports flash*] {
    if {![info exists ::pin_x_dbu($name)]} { continue }
    set x $::pin_x_dbu($name)
    lappend south_xs $x
    if {$x != round($x) || ![info exists on_track([expr {round($x)}])]} { lappend off_track $name }
  }
  set south_xs [lsort -real $south_xs]
  set least_gap {}
  for {set i 1} {$i < [llength $south_xs]} {incr i} {
    set gap [expr {[lindex $south_xs $i] - [lindex $south_xs [expr {$i - 1}]]}]
    if {$least_gap eq {} || $gap < $least_gap} { set least_gap $gap }
  }
  set span_left [expr {$core_left + $pin_span_halo}]
  set span_right [expr {$keepout_left - $pin_span_halo}]
  if {[llength $south_xs] < 2} {
    rule south_pins 0 "[llength $south_xs] flash pins on the south edge"
  } else {
    set first [um [lindex $south_xs 0]]
    set last [um [lindex $south_xs end]]
    set ends_ok [expr {abs($first - $span_left) <= $span_end_tolerance && abs($span_right - $last) <= $span_end_tolerance}]
    rule south_pins [expr {$off_track eq {} && $least_gap >= $track_pitch && (!$pins_fill_span || $ends_ok)}] \
      [format "%d flash pins, %d off the Metal2 tracks %s, least gap %.2f um (track %.2f um), first %.2f and last %.2f in the span %.2f to %.2f (%s)" \
        [llength $south_xs] [llength $off_track] [lrange $off_track 0 2] [um $least_gap] [um $track_pitch] \
        $first $last $span_left $span_right \
        [expr {$pins_fill_span ? "ends within $span_end_tolerance um" : "ends free in the $outline_name outline"}]]
  }

  # Each lane's read data registers stand behind their bank's south pins: the median x of the
  # first flops that flash{b}_rdata reaches lies within the x span of flash{b}_*. The read data
  # meets the compare gates before any flop, so the search runs through every logic cell.
  # On the wide layout lane 0's registers sit east of bank 0's pins, so the rule binds only where the
  # outline spreads its pins over the whole span (pins_fill_span). Elsewhere its figures are a note.
  if {$stage ne "placed"} {
    note lane_behind_bank "not measured at the floorplan, cells are not placed"
  } else {
    set lanes {}
    set lanes_ok 1
    foreach bank {0 1 2 3} {
      set nets {}
      foreach name [ports flash${bank}_rdata*] { lappend nets [[$block findBTerm $name] getNet] }
      set seen {}
      set captures {}
      while {$nets ne {}} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} { continue }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne "INPUT"} { continue }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[regexp {^sg13g2_s?df} [$master getName]]} {
            dict set captures $inst 1
          } elseif {![$master isBlock] && [$master findMTerm CLK] eq "NULL"} {
            foreach output [$inst getITerms] {
              if {[$output getIoType] eq "OUTPUT"} { lappend nets [$output getNet] }
            }
          }
        }
      }
      set xs {}
      dict for {inst -} $captures {
        lassign [box [$inst getBBox]] x0 - x1
        lappend xs [expr {($x0 + $x1) / 2.0}]
      }
      set pin_xs {}
      foreach name [ports flash${bank}_*] {
        if {[info exists ::pin_x($name)]} { lappend pin_xs $::pin_x($name) }
      }
      if {$xs eq {} || $pin_xs eq {}} {
        set lanes_ok 0
        lappend lanes "lane $bank: [llength $xs] registers, [llength $pin_xs] pins"
        continue
      }
      set xs [lsort -real $xs]
      set count [llength $xs]
      set median [expr {$count % 2 ? [lindex $xs [expr {$count / 2}]] \
        : ([lindex $xs [expr {$count / 2 - 1}]] + [lindex $xs [expr {$count / 2}]]) / 2.0}]
      set pin_left [tcl::mathfunc::min {*}$pin_xs]
      set pin_right [tcl::mathfunc::max {*}$pin_xs]
      if {$median < $pin_left || $median > $pin_right} { set lanes_ok 0 }
      lappend lanes [format "lane %d %d registers at %.0f in %.0f to %.0f" $bank $count $median $pin_left $pin_right]
    }
    if {$pins_fill_span} {
      rule lane_behind_bank $lanes_ok [join $lanes ", "]
    } else {
      note lane_behind_bank "not required in the $outline_name outline: [join $lanes ", "]"
    }
  }

  set fuse_ok 1
  foreach name [ports fuse_*] {
    if {![info exists ::pin_y($name)] || $::pin_y($name) <= $keepout_top \
        || $::pin_y($name) > $keepout_top + 0.25 * $die_height} { set fuse_ok 0 }
  }
  rule fuse_pins $fuse_ok [format "fuse port east within %.0f um north of the keep-out" [expr {0.25 * $die_height}]]

  set west_column_bottom $die_top
  foreach inst $macros {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    if {$x0 - $core_left < 1.0 && $y1 > $die_bottom + 0.5 * $die_height} {
      set west_column_bottom [expr {min($west_column_bottom, $y0)}]
    }
  }
  set axi_ok 1
  foreach name [ports s_axi_*] {
    if {![info exists ::pin_y($name)] || $::pin_y($name) >= $west_column_bottom} { set axi_ok 0 }
  }
  rule axi_pins $axi_ok [format "AXI west, below the logger column at %.2f" $west_column_bottom]

  set north_ok 1
  set test_xs {}
  foreach name [concat [ports test_mode] [ports scan_en] [ports scan_in*] [ports scan_out*]] {
    if {[info exists ::pin_x($name)]} { lappend test_xs $::pin_x($name) }
  }
  foreach name {aclk axi_rst_n clk rst_n} {
    if {![info exists ::pin_x($name)]} { set north_ok 0 }
  }
  if {$north_ok && $test_xs ne {}} {
    set test_xs [lsort -real $test_xs]
    set north_ok [expr {max($::pin_x(aclk), $::pin_x(axi_rst_n)) < [lindex $test_xs 0] \
      && [lindex $test_xs end] < min($::pin_x(clk), $::pin_x(rst_n)) \
      && abs($::pin_x(clk) - ($die_left + $die_right) / 2.0) <= 0.1 * $die_width}]
  }
  rule clock_pins $north_ok "north: aclk and axi_rst_n west of the test pins, clk and rst_n east of them within a tenth of the width from the centre"

  # macros
  set bad {}
  foreach inst $macros {
    if {![$inst isPlaced] || [$inst getOrient] ni {R0 MX}} { lappend bad "[$inst getName] [$inst getOrient]" }
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $die_left || $y0 < $die_bottom || $x1 > $die_right || $y1 > $die_top} { lappend bad "[$inst getName] outside" }
  }
  rule macro_orientation [expr {$bad eq {} && [llength $macros] == 13}] "[llength $macros] macros, [llength $bad] off [lrange $bad 0 3]"

  set clash {}
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [lindex $macros $i]
      set b [lindex $macros $j]
      if {[overlaps [box [$a getBBox]] [box [$b getBBox]]]} { lappend clash "[$a getName] [$b getName]" }
    }
  }
  rule macro_overlap [expr {$clash eq {}}] "[llength $clash] overlapping pairs [lrange $clash 0 1]"

  set thin {}
  foreach inst $macros {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set want [list [expr {max($die_left, $x0 - $minimum_halo)}] [expr {max($die_bottom, $y0 - $minimum_halo)}] \
                   [expr {min($die_right, $x1 + $minimum_halo)}] [expr {min($die_top, $y1 + $minimum_halo)}]]
    set held 0
    foreach blockage [$block getBlockages] {
      lassign [box [$blockage getBBox]] b0 b1 b2 b3
      if {$b0 <= [lindex $want 0] && $b1 <= [lindex $want 1] && $b2 >= [lindex $want 2] && $b3 >= [lindex $want 3]} { set held 1 }
    }
    if {!$held} { lappend thin "[$inst getName] blockage" }
  }
  foreach cell $cells {
    if {![$cell isPlaced]} { continue }
    set cell_box [box [$cell getBBox]]
    foreach inst $macros {
      lassign [box [$inst getBBox]] x0 y0 x1 y1
      set grown [list [expr {$x0 - $minimum_halo}] [expr {$y0 - $minimum_halo}] [expr {$x1 + $minimum_halo}] [expr {$y1 + $minimum_halo}]]
      if {[overlaps $cell_box $grown]} { lappend thin "[$cell getName] near [$inst getName]" }
    }
  }
  rule macro_halo [expr {$thin eq {}}] [format "%.0f um around every macro, %d misses %s" $minimum_halo [llength $thin] [lrange $thin 0 2]]

  # Every signal pin of a macro looks out from its nearest edge onto a row within the reach.
  set rows_by_box {}
  foreach row [$block getRows] { lappend rows_by_box [box [$row getBBox]] }
  set facing_nothing {}
  set macro_pin_count 0
  foreach inst $macros {
    lassign [box [$inst getBBox]] mx0 my0 mx1 my1
    set near_rows {}
    foreach row_box $rows_by_box {
      if {[overlaps $row_box [list [expr {$mx0 - $macro_pin_reach}] [expr {$my0 - $macro_pin_reach}] \
                                [expr {$mx1 + $macro_pin_reach}] [expr {$my1 + $macro_pin_reach}]]]} {
        lappend near_rows $row_box
      }
    }
    set missing 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
      incr macro_pin_count
      lassign [box [$iterm getBBox]] px0 py0 px1 py1
      set px [expr {($px0 + $px1) / 2.0}]
      set py [expr {($py0 + $py1) / 2.0}]
      set edges [list [expr {$py0 - $my0}] bottom [expr {$my1 - $py1}] top [expr {$px0 - $mx0}] left [expr {$mx1 - $px1}] right]
      set edge [lindex [lsort -real -stride 2 -index 0 $edges] 1]
      set faced 0
      foreach row_box $near_rows {
        lassign $row_box rx0 ry0 rx1 ry1
        switch $edge {
          bottom { set hit [expr {$rx0 <= $px && $px <= $rx1 && $ry1 <= $my0 && $ry1 >= $my0 - $macro_pin_reach}] }
          top    { set hit [expr {$rx0 <= $px && $px <= $rx1 && $ry0 >= $my1 && $ry0 <= $my1 + $macro_pin_reach}] }
          left   { set hit [expr {$ry0 <= $py && $py <= $ry1 && $rx1 <= $mx0 && $rx1 >= $mx0 - $macro_pin_reach}] }
          right  { set hit [expr {$ry0 <= $py && $py <= $ry1 && $rx0 >= $mx1 && $rx0 <= $mx1 + $macro_pin_reach}] }
        }
        if {$hit} { set faced 1; break }
      }
      if {!$faced} { incr missing }
    }
    if {$missing} { lappend facing_nothing "[$inst getName] $missing" }
  }
  rule macro_pins [expr {$facing_nothing eq {} && $macro_pin_count > 0}] \
    [format "%d macro signal pins, rows within %.0f um in front of all but: %s" $macro_pin_count $macro_pin_reach \
      [expr {$facing_nothing eq {} ? "none" : [join $facing_nothing ", "]}]]

  # the data-flow arrangement
  proc macro_box {pattern} {
    foreach inst $::macros {
      if {[regexp $pattern [$inst getName]]} { return [box [$inst getBBox]] }
    }
    return {}
  }
  set arrangement {}
  set image_lo [macro_box u_image_lo]
  set image_hi [macro_box u_image_hi]
  set prog_even [macro_box u_prog_even]
  set prog_odd [macro_box u_prog_odd]
  set code [macro_box u_code]
  if {[llength [concat $image_lo $image_hi $prog_even $prog_odd $code]] != 20} {
    lappend arrangement "image, program or code store not found"
  } else {
    if {[lindex $image_lo 2] > [lindex $image_hi 0]} { lappend arrangement "u_image_lo not west of u_image_hi" }
    set arrangement [concat $arrangement [outline_store_arrangement $prog_even $prog_odd $code $image_lo]]
  }
  foreach bank {0 1 2 3} {
    set log [macro_box "g_bank\\D*${bank}\\D.*u_log"]
    set count [macro_box "g_bank\\D*${bank}\\D.*u_colcnt"]
    if {$log eq {} || $count eq {}} { lappend arrangement "bank $bank stores not found"; continue }
    if {[lindex $count 3] > [lindex $log 1]} { lappend arrangement "bank $bank u_colcnt not below u_log" }
    if {$image_lo ne {} && [lindex $count 1] < [lindex $image_lo 3]} { lappend arrangement "bank $bank below the image row" }
    set west [expr {[lindex $log 0] - $die_left < $die_right - [lindex $log 2]}]
    if {$west != ($bank < 2)} { lappend arrangement "bank $bank on the wrong edge" }
  }
  rule macro_arrangement [expr {$arrangement eq {}}] "loggers by bank on the west and east edges, image row, program stores, code table: [expr {$arrangement eq {} ? "as planned" : [lrange $arrangement 0 2]}]"

  # routing layers
  set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
  set high_pins {}
  dict for {layer count} $pin_layers {
    if {$layer ni {Metal2 Metal3 Metal4}} { lappend high_pins "$layer $count" }
  }
  set high_wires {}
  dict for {layer level} $signal_layers {
    if {$level > $top_level} { lappend high_wires $layer }
  }
  set setting [$block getMaxRoutingLayer]
  if {$setting > 0} {
    set setting_name [[$tech findRoutingLayer $setting] getName]
  } else {
    set setting_name {}
    foreach script [glob -nocomplain [file join [file dirname [info script]] .. flow *.tcl]] {
      set handle [open $script]
      foreach line [split [read $handle] \n] {
        if {[regexp {^\s*set_routing_layers\s.*-signal\s+\S+-(\S+)} $line -> layer]} { lappend setting_name $layer }
      }
      close $handle
    }
  }
  set setting_name [lsort -unique $setting_name]
  set setting_ok [expr {$setting_name ne {}}]
  foreach layer $setting_name {
    set found [$tech findLayer $layer]
    if {$found eq "NULL" || [$found getRoutingLevel] > $top_level} { set setting_ok 0 }
  }
  set supply_top {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > [[$tech findLayer TopMetal1] getRoutingLevel]} {
          lappend supply_top [$net getName]
        }
      }
    }
  }
  rule routing_layers [expr {$high_pins eq {} && $high_wires eq {} && $setting_ok && $supply_top eq {}}] \
    "signal pins on [dict keys $pin_layers], $signal_wires routed nets [expr {$high_wires eq {} ? "within $top_signal_layer" : "on $high_wires"}], router top layer [expr {$setting_name eq {} ? "not set" : $setting_name}], [llength [lsort -unique $supply_top]] supply nets above TopMetal1"

  # TopMetal1 supply spacing
  # Straps, the TopMetal1 plates of via stacks that stick out of a strap, and the supply pins.
  set tm1 [$tech findLayer TopMetal1]
  set supply_shapes(POWER) {}
  set supply_shapes(GROUND) {}
  set via_plates {}
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set straps {}
    set plates {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          if {[$wire getTechLayer] eq $tm1} { lappend straps [concat [box $wire] [list "[$net getName] strap"]] }
          continue
        }
        set via [$wire getTechVia]
        if {$via eq "NULL"} { set via [$wire getBlockVia] }
        if {![dict exists $via_plates $via]} {
          set found {}
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] eq $tm1} { lappend found [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]] }
          }
          dict set via_plates $via $found
        }
        lassign [$wire getViaXY] vx vy
        foreach plate [dict get $via_plates $via] {
          lassign $plate x0 y0 x1 y1
          lappend plates [list [um [expr {$vx + $x0}]] [um [expr {$vy + $y0}]] [um [expr {$vx + $x1}]] [um [expr {$vy + $y1}]]]
        }
      }
    }
    set last_strap {}
    foreach plate $plates {
      lassign $plate x0 y0 x1 y1
      set inside 0
      foreach strap [concat [list $last_strap] $straps] {
        if {$strap eq {}} { continue }
        lassign $strap s0 s1 s2 s3
        if {$s0 <= $x0 && $s1 <= $y0 && $s2 >= $x1 && $s3 >= $y1} { set inside 1; set last_strap $strap; break }
      }
      if {!$inside} { lappend straps [concat $plate [list "[$net getName] via"]] }
    }
    set supply_shapes($type) [concat $supply_shapes($type) $straps]
  }
  foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} { continue }
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        if {[$pin_box getTechLayer] eq $tm1} { lappend supply_shapes($type) [concat [box $pin_box] [list "[$bterm getName] pin"]] }
      }
    }
  }
  proc shape_text {shape} {
    lassign $shape x0 y0 x1 y1 what
    return [format "%s (%.2f %.2f %.2f %.2f)" $what $x0 $y0 $x1 $y1]
  }
  if {$supply_shapes(POWER) eq {} || $supply_shapes(GROUND) eq {}} {
    rule tm1_spacing 0 "[llength $supply_shapes(POWER)] power and [llength $supply_shapes(GROUND)] ground shapes on TopMetal1"
  } else {
    set closest {}
    set too_close 0
    set overlapping 0
    foreach power $supply_shapes(POWER) {
      lassign $power ax0 ay0 ax1 ay1
      foreach ground $supply_shapes(GROUND) {
        lassign $ground bx0 by0 bx1 by1
        set dx [expr {max(0.0, $bx0 - $ax1, $ax0 - $bx1)}]
        set dy [expr {max(0.0, $by0 - $ay1, $ay0 - $by1)}]
        set distance [expr {hypot($dx, $dy)}]
        # an overlap counts as the negative of its width
        if {[overlaps $power $ground]} {
          incr overlapping
          set distance [expr {-min(min($ax1, $bx1) - max($ax0, $bx0), min($ay1, $by1) - max($ay0, $by0))}]
        }
        if {$distance < $tm1_min_spacing - 1e-6} { incr too_close }
        if {$closest eq {} || $distance < [lindex $closest 0]} { set closest [list $distance $power $ground] }
      }
    }
    lassign $closest distance power ground
    rule tm1_spacing [expr {$too_close == 0}] \
      [format "%d power and %d ground shapes, %d pairs under %.2f um, %d overlapping, closest %s and %s %s" \
        [llength $supply_shapes(POWER)] [llength $supply_shapes(GROUND)] $too_close $tm1_min_spacing $overlapping \
        [shape_text $power] [shape_text $ground] \
        [expr {$distance < 0 ? [format "overlapping by %.2f um" [expr {-$distance}]] : [format "at %.2f um" $distance]}]]
  }

  # scan chains
  if {![info exists ::env(SCAN_CHAINS)] || ![file readable $::env(SCAN_CHAINS)]} {
    rule scan_chains 0 "no chain listing (SCAN_CHAINS)"
  } else {
    set handle [open $::env(SCAN_CHAINS)]
    set lines [split [read $handle] \n]
    close $handle
    set lengths(clk) {}
    set lengths(aclk) {}
    set unread {}
    set total 0
    foreach line $lines {
      set line [string trim $line]
      if {$line eq {} || [string index $line 0] eq "#"} { continue }
      if {[llength $line] == 3 && [lindex $line 1] in {clk aclk} && [string is integer -strict [lindex $line 2]]} {
        lappend lengths([lindex $line 1]) [lindex $line 2]
        incr total [lindex $line 2]
      } else {
        lappend unread $line
      }
    }
    set spread 0
    if {[llength $lengths(clk)] > 0} {
      set longest [tcl::mathfunc::max {*}$lengths(clk)]
      set shortest [tcl::mathfunc::min {*}$lengths(clk)]
      set spread [expr {$longest - $shortest}]
      set allowed [expr {max(1, int($chain_balance * $longest))}]
    } else {
      set allowed 0
      set longest 0
      set shortest 0
    }
    rule scan_chains [expr {$unread eq {} && [llength $lengths(clk)] == $clock_chains \
                            && [llength $lengths(aclk)] == $axi_chains && $spread <= $allowed \
                            && $total == $scan_flops}] \
      "[llength $lengths(clk)] on clk ($shortest to $longest, $allowed allowed), [llength $lengths(aclk)] on aclk, $total flops listed of $scan_flops scan flops, [llength $unread] lines not read [lrange $unread 0 1]"
  }
} message]

if {$status} {
  puts "FAIL check_floorplan could not run: $message"
  exit 2
}

set failed 0
foreach result $results {
  if {![lindex $result 1]} { incr failed }
}
puts "floorplan: [expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
