# The released outline of 1.6:1 (release 1.0 to 1.6), the default of OUTLINE.
#
# Everything that belongs to one outline lives in one file of this folder, read by the floorplan,
# the power grid, the spare stage and the floorplan check: die, keep-out, macro places, pin spans and
# pitches, the TopMetal1 pattern, the taps and sign-off's power sources, the spare sites. The
# arrangement and pin procedures run at the global level of the floorplan script, whose variables
# they read and set. doc/floorplan.rst derives the numbers.

set outline_name wide

# The outline is frozen at 2412.96 x 1508.22 um, since the chip lands its TopMetal2 straps on
# the taps along the north and south edges. doc/floorplan.rst derives it from the plan's 52%.
set die_width 2412.96
set die_height 1508.22
set outline_aspect 1.6
set pins_fill_span 0

# The fuse bank's footprint at the south-east corner: a fifth of the width on the site grid and a
# quarter of the height on the row grid, 482.88 x 378.00 um.
proc outline_keepout {} {
  uplevel #0 {
    set keepout_width 0.2
    set keepout_height 0.25
    set keepout_left [expr {floor((1.0 - $keepout_width) * $die_width / $site_width) * $site_width}]
    set keepout_top [expr {ceil($keepout_height * $die_height / $row_height) * $row_height}]
    # The first row above the keep-out is cut over its width, since that row's Metal1 rail and its
    # cells' diffusion straddle the keep-out's top edge.
    set keepout_rows_above 1
  }
}

# macros
proc outline_macros {} {
  uplevel #0 {
    set halo 15.0
    set channel 100.0
    set back_gap 20.0
    set column_gap 40.0
    set lane_band 200.0
    set source_strip 100.0

    set top $core_top
    logger_columns

    # Program stores face each other across the decoder refill, against the east column.
    set prog_x [snap_down [expr {$east_column_left - $column_gap - [width $prog_even]}] $site_width]
    set y [snap_down [expr {$top - [height $prog_even]}] $row_height]
    put $prog_even $prog_x $y R0
    set y [snap_down [expr {$y - $channel - [height $prog_odd]}] $row_height]
    put $prog_odd $prog_x $y MX
    set y [snap_down [expr {$y - $back_gap - [height $code]}] $row_height]
    put $code $prog_x $y R0
    set code_bottom $y

    # Image stores over the source strip, on the lane span west of the keep-out.
    # Nearly every wire between the centre and the lanes crosses the image row in the middle gap,
    # while the outer gaps carry little, so the middle gap takes all but a side channel at each end.
    set image_y [snap_up [expr {$core_bottom + $lane_band + $source_strip}] $row_height]
    set lane_span [expr {$keepout_left - $core_left}]
    set side_gap [expr {2.0 * $halo + 30.0}]
    set image_gap [expr {$lane_span - [width $image_lo] - [width $image_hi] - 2.0 * $side_gap}]
    put $image_lo [snap_down [expr {$core_left + $side_gap}] $site_width] $image_y R0
    put $image_hi [snap_down [expr {$keepout_left - $side_gap - [width $image_hi]}] $site_width] $image_y R0
    set image_top [expr {$image_y + max([height $image_lo], [height $image_hi])}]

    # fit
    set fit_rules [list \
      "middle image gap wider than the side gaps" [expr {$image_gap >= $side_gap}] \
      "logic rows between image row and logger columns" [expr {$column_bottom - $image_top >= 2.0 * $halo + $channel}] \
      "decoder room between image row and code table" [expr {$code_bottom - $image_top >= 2.0 * $halo + 2.0 * $channel}] \
      "north span for clock and test pins" [expr {$prog_x - $west_column_right >= 2.0 * $column_gap + 200.0}] \
      "east column above the keep-out" [expr {$column_bottom - $keepout_top >= 2.0 * $halo + $channel}]]
    foreach {rule ok} $fit_rules {
      if {!$ok} { error "floorplan: macros do not fit: $rule" }
    }

  }
}

# pins
proc outline_pins {} {
  uplevel #0 {
    # Flash ports south in bank order, program data between banks 1 and 2, spread evenly
    # over the edge west of the keep-out.
    south_pins_on_sites

    set fuse [concat [bits fuse_valid] [bits fuse_data*] [bits fuse_ready]]
    pin_row $fuse Metal3 east [expr {$keepout_top + $halo}] 4.2

    set axi {}
    foreach channel_name {aw w b ar r} {
      set axi [concat $axi [bits s_axi_${channel_name}*]]
    }
    set axi_low [expr {$core_bottom + $lane_band}]
    set axi_high [expr {$column_bottom - $halo}]
    set pitch [expr {min(4.2, [snap_down [expr {($axi_high - $axi_low) / [llength $axi]}] 0.42])}]
    pin_row $axi Metal3 west [expr {($axi_low + $axi_high - $pitch * ([llength $axi] - 1)) / 2.0}] $pitch

    # North pins sit in the span between the west column and the program stores.
    set north_left [expr {$west_column_right + $column_gap}]
    set north_right [expr {$prog_x - $column_gap}]
    pin_row [list aclk axi_rst_n] Metal2 north $north_left 9.6
    set test [concat [bits test_mode] [bits scan_en] [bits scan_in*] [bits scan_out*]]
    pin_row $test Metal2 north [expr {$north_left + 40.0}] 4.8
    set clock_x [expr {min($die_width / 2.0, $north_right - 20.0)}]
    pin_row [list clk rst_n] Metal2 north $clock_x 9.6

  }
}

# Where the program stores and the code table stand, for the floorplan check: boxes {x0 y0 x1 y1}
proc outline_store_arrangement {prog_even prog_odd code image_row} {
  set problems {}
  if {[lindex $prog_odd 3] > [lindex $prog_even 1]} { lappend problems "u_prog_odd not below u_prog_even" }
  if {[lindex $code 3] > [lindex $prog_odd 1]} { lappend problems "u_code not below the program stores" }
  return $problems
}

# clock tree: the clk trunk ends at the die centre
proc outline_clock_trunk_end {} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
}

# flash read capture: how early the lanes' capture registers are clocked (flow/cts.tcl). Release
# 1.9's layout, with the clock gates' drive buffers of flow/clock_tree.tcl, reads the class 1 ps (slow)
# and 5 ps (fast) ahead of the clk mean at 45 ps on sign-off's parasitics. Without those buffers the
# class moved with every change of the tree: 45 ps put the trees of release 1.9's spare places 2 ps
# and 44 ps ahead, 22 ps 31 ps behind and 9 ps ahead, and 29 ps 62 ps and 3 ps behind.
set flash_capture_lead 0.045

# placement: nothing held after the global placement
proc outline_after_global_placement {} {}

# power grid
proc outline_grid_pattern {} {
  uplevel #0 {
    # The TopMetal1 pairs stand at multiples of a sixtieth of the width, so the five tap columns
    # (1/6, 1/2, 5/6 north and 1/5, 3/5 south) fall on the same pitch as the narrow straps.
    set strap_count 60
    set strap_pitch [expr {$die_width / $strap_count}]
    set narrow_width 4.0
    set tap_width 20.0
    set taps {10 north 30 north 50 north 12 south 36 south}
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

    # TopMetal1 shapes of the whole height, {net left right} in um, for the row check
    set tm1_spans {}
    foreach k [lsort -integer [array names strap_centre]] {
      foreach net_name {VDD VSS} side {-1 1} {
        set x [expr {$strap_centre($k) + $side * $strap_width($k)}]
        lappend tm1_spans [list $net_name [expr {$x - $strap_width($k) / 2.0}] [expr {$x + $strap_width($k) / 2.0}]]
      }
    }
    # taps, {edge centre}: VDD one tap width west of the centre, VSS one east
    set tap_points {}
    foreach {k edge} $taps {
      lappend tap_points [list $edge $strap_centre($k)]
    }
  }
}

proc outline_tm1_stripes {} {
  uplevel #0 {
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

  }
}

proc outline_grid_fence {} {
  uplevel #0 {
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

  }
}

# Sign-off's power sources: the taps, where the chip's TopMetal2 straps land (signoff/fbist.toml and
# the other main configurations list the same points; the power grid stage checks its taps against them).
set power_sources {
  VDD {{382.24 1498.22} {1186.72 1498.22} {1990.72 1498.22} {462.40 10.00} {1427.68 10.00}}
  VSS {{422.24 1498.22} {1226.72 1498.22} {2030.72 1498.22} {502.40 10.00} {1467.68 10.00}}
}

# spare cells
# Cluster places in um, and the kind of each (doc/floorplan.rst, Spare cells). The places began as a
# cover of every control register within 270 um on release 1.3's placement, kept out of the bins where
# the read buses fill Metal3 to Metal5 to half their tracks or more. The keep-out's shorter rows moved
# logger 3 and the fuse port 350 um from their clusters, so scripts/spare_moves.py moved eight clusters
# on release 1.8's placement (make spare_moves), each to a place where no bin under it holds half the
# tracks of any of Metal3 to Metal5 in release 1.8's routed layout; regs0 to regs2, the AXI slave's and
# the port clusters stay. Release 1.10's netlist, with one more inverter on clk, gave a new placement
# that left logger 3 375 um from a cluster; make spare_moves on it moved eleven clusters in fourteen
# steps, off the bins that the first routed layout of that netlist fills, and every control register
# of that placement is then within 267 um.
set spare_clusters {
  regs0     840  730 core
  regs1     640  710 core
  regs2     940  580 core
  regs3     800  280 core
  sched0   1040 1040 standard
  sched1   1030  250 standard
  dec0     1030 1200 standard
  dec1     1240  770 standard
  dec2      820 1060 standard
  log0a     500 1210 standard
  log1a     490  890 standard
  log0b    1540  640 standard
  log1b    1850  820 standard
  log3a    1720 1130 standard
  log3b    1870 1330 standard
  log2a    1870  600 standard
  fuse     2230  480 port
  axi       330  600 axi
  lane0     470  210 port
  lane1     560   40 port
  source    920   50 port
  lane2    1430  180 port
  lane3    1700   20 port
}

