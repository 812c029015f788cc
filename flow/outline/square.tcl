# Release 1.7's derivative: the same block in a square slot beside the chip's flash array, with the
# same four banks, the fuse bank at the south-east corner and the chip's TopMetal2 straps at the same
# fractions of the width as in the main outline (flow/outline/wide.tcl says what a file here holds).
# doc/floorplan.rst, section Square outline, derives the numbers.

set outline_name square

# The main outline's usable area on the site and row grid: 3975 sites by 505 rows.
set die_width 1908.00
set die_height 1908.90
set outline_aspect 1.0
set pins_fill_span 1

# The fuse bank's own footprint, as in the main layout: 482.88 x 378.00 um at the south-east corner,
# 1006 sites by 100 rows.
proc outline_keepout {} {
  uplevel #0 {
    set keepout_left [expr {$die_width - 1006 * $site_width}]
    set keepout_top [expr {100 * $row_height}]
    # The grid stops short of the keep-out, and the Metal1 rail on its edge with it, so the first row
    # above it has no supply there: a cell placed on it was cut off from VDD.
    set keepout_rows_above 1
  }
}

# macros
# Data flow south to north as in the main layout: the lane band along the south edge west of the
# keep-out, the source strip above it, running on under the whole image row above the keep-out, the
# image row facing the strip, the logger columns hanging from the north edge on the west (banks 0,
# 1) and east (banks 3, 2) edges, the program stores under the columns' inner corners and the code
# table between the columns, below the north pin span. Decoder, scheduler, registers and MBIST fill
# the band between the image row and the program stores and the corridor between the columns.
proc outline_macros {} {
  uplevel #0 {
    set halo 15.0
    set channel 100.0
    set back_gap 20.0
    # The lane band is a quarter narrower than the main layout's 200 um band, so it is taller.
    set lane_band 260.0
    set source_strip 100.0
    # Every macro pin edge faces placeable rows: above the keep-out the source strip keeps this
    # much height under u_image_hi, whose read data enters registers at its pins.
    set source_over_keepout 80.0
    # room under the north pin span for the clock port buffers and the test pins' logic
    set north_band 40.0

    set top $core_top
    logger_columns

    # Program stores and code table. The columns leave a corridor of 482 um between them, and every
    # wire from the columns' channels and the north pins to the rest of the block runs down it: with
    # the program stores and the code table stacked there (about 550 nets over 219 tracks beside them
    # at the first global route), the corridor overflowed. So the program stores hang under the
    # columns' inner corners, backs to the columns and pins facing south into the decoder's band, and
    # the code table alone sits at the corridor's head, under the north pin span.
    set prog_y [snap_down [expr {$column_bottom - 2.0 * $halo - [height $prog_even]}] $row_height]
    put $prog_even [snap_down [expr {$west_column_right - [width $prog_even]}] $site_width] $prog_y R0
    put $prog_odd [snap_up $east_column_left $site_width] $prog_y R0
    set prog_x [snap_down [expr {($west_column_right + $east_column_left - [width $code]) / 2.0}] $site_width]
    set code_y [snap_down [expr {$top - $north_band - [height $code]}] $row_height]
    put $code $prog_x $code_y R0
    set code_gap [expr {min($prog_x - $west_column_right, $east_column_left - $prog_x - [width $code])}]

    # Image row over the whole width, facing the source strip: side gaps of two halos and a channel,
    # the middle gap the rest. u_image_hi then spans the keep-out's width, so the row stands high
    # enough for the strip to run on under it above the keep-out.
    set image_y [snap_up [expr {max($core_bottom + $lane_band + $source_strip, $keepout_top + $source_over_keepout)}] $row_height]
    set side_gap [expr {2.0 * $halo + 30.0}]
    set image_gap [expr {$core_right - $core_left - [width $image_lo] - [width $image_hi] - 2.0 * $side_gap}]
    put $image_lo [snap_down [expr {$core_left + $side_gap}] $site_width] $image_y R0
    put $image_hi [snap_down [expr {$core_right - $side_gap - [width $image_hi]}] $site_width] $image_y R0
    set image_top [expr {$image_y + max([height $image_lo], [height $image_hi])}]

    # fit
    set fit_rules [list \
      "middle image gap wider than the side gaps" [expr {$image_gap >= $side_gap}] \
      "source strip under u_image_hi above the keep-out" [expr {$image_y - $keepout_top >= $source_over_keepout}] \
      "lane band and source strip under the image row" [expr {$image_y - $core_bottom >= $lane_band + $source_strip}] \
      "decoder rows between image row and program stores" [expr {$prog_y - $image_top >= 2.0 * $halo + 2.0 * $channel}] \
      "code table clear of the columns by two halos" [expr {$code_gap >= 2.0 * $halo}] \
      "corridor between the columns" [expr {$east_column_left - $west_column_right >= 400.0}]]
    foreach {rule ok} $fit_rules {
      if {!$ok} { error "floorplan: macros do not fit: $rule" }
    }
  }
}

# pins
proc outline_pins {} {
  uplevel #0 {
    # Flash ports south in bank order, program data between banks 1 and 2, over the whole span west
    # of the keep-out. The pins stand on the Metal2 track grid at the nearest track to an even
    # spread, so that gaps of three and four tracks mix to the span's average (about 1.8 um); a
    # pitch rounded down to whole sites would pack them into 1,106 um.
    set south [south_pins]
    set track [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer Metal2]] getGridX]
    set track_pitch [um [expr {[lindex $track 1] - [lindex $track 0]}]]
    set track_origin [um [lindex $track 0]]
    set first_track [expr {int(ceil(($core_left + $halo - $track_origin) / $track_pitch - 1e-6))}]
    set last_track [expr {int(floor(($keepout_left - $halo - $track_origin) / $track_pitch + 1e-6))}]
    set spread [expr {double($last_track - $first_track) / ([llength $south] - 1)}]
    set index 0
    foreach name $south {
      set x [expr {$track_origin + ($first_track + round($index * $spread)) * $track_pitch}]
      place_pin -pin_name $name -layer Metal2 -location [list $x 0] -force_to_die_boundary
      incr index
    }

    set fuse [concat [bits fuse_valid] [bits fuse_data*] [bits fuse_ready]]
    pin_row $fuse Metal3 east [expr {$keepout_top + $halo}] 4.2

    set axi {}
    foreach channel_name {aw w b ar r} {
      set axi [concat $axi [bits s_axi_${channel_name}*]]
    }
    set axi_low [expr {$core_bottom + $lane_band}]
    set axi_high [expr {$prog_y - $halo}]
    set pitch [expr {min(4.2, [snap_down [expr {($axi_high - $axi_low) / [llength $axi]}] 0.42])}]
    pin_row $axi Metal3 west [expr {($axi_low + $axi_high - $pitch * ([llength $axi] - 1)) / 2.0}] $pitch

    # North pins sit in the span between the columns: aclk, axi_rst_n and the test pins in its west
    # half, clk and rst_n at the middle of the edge. The aclk port buffer, centred under its pin, must
    # clear the west column's halo: at 20 um from the column it was pushed 1 um east, and the port
    # net's narrow stretch at the pin grew past 5 um.
    set north_left [expr {$west_column_right + 40.0}]
    pin_row [list aclk axi_rst_n] Metal2 north $north_left 9.6
    set test [concat [bits test_mode] [bits scan_en] [bits scan_in*] [bits scan_out*]]
    pin_row $test Metal2 north [expr {$north_left + 30.0}] 4.8
    set clock_x [snap_down [expr {$die_width / 2.0}] $site_width]
    pin_row [list clk rst_n] Metal2 north $clock_x 9.6
  }
}

# Where the program stores and the code table stand, for the floorplan check: boxes {x0 y0 x1 y1}.
# The program stores sit side by side above the image row, u_prog_even west, and the code table
# above both, between them in x.
proc outline_store_arrangement {prog_even prog_odd code image_row} {
  set problems {}
  if {[lindex $prog_even 2] > [lindex $prog_odd 0]} { lappend problems "u_prog_even not west of u_prog_odd" }
  if {[lindex $prog_even 1] < [lindex $image_row 3] || [lindex $prog_odd 1] < [lindex $image_row 3]} {
    lappend problems "a program store below the image row's top"
  }
  if {[lindex $code 1] < max([lindex $prog_even 3], [lindex $prog_odd 3])} { lappend problems "u_code not above the program stores" }
  if {[lindex $code 0] < [lindex $prog_even 2] || [lindex $code 2] > [lindex $prog_odd 0]} {
    lappend problems "u_code not between the program stores"
  }
  return $problems
}

# clock tree
# The clk trunk ends at the die centre, as in the main layout. The lanes' registers lie 1,800 um from
# the clock pin here against 1,400 um there, and the tree stage estimated clk insertion at 2.673 ns at
# slow against 2.325 ns. Ends further south at 660, 780 and 860 um and at the registers' centroid
# (857, 783) gave 2.797, 2.582, 2.676 and 2.858 ns. The best, 780 um, left the flash capture
# registers 36 ps (slow) and 42 ps (fast) ahead of the clk mean, over the 30 ps limit, and the cell
# area 920 um2 under its goal, so the centre stays.
proc outline_clock_trunk_end {} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
}

# flash read capture: how early the lanes' capture registers are clocked (flow/cts.tcl). The tree builder
# delivers the lead unevenly between the lanes, so the ECO round (flow/eco.tcl) delays the earliest lanes'
# clock gates until the class's mean at the slow corner on sign-off's parasitics reaches capture_floor.
# A gate's buffer moves the class by up to 12 ps.
set flash_capture_lead 0.057
set capture_floor 0.000

# clock leaves: no leaf's registers on two sides of a macro (flow/clock_tree.tcl). The image stores lie
# across the south band with registers on both sides, and a leaf that reached across u_image_lo came
# out with 1,300 um of net round it.
set leaf_clear_of_macros 1

# route stage: setup repair only where an end fails (flow/route.tcl)
set setup_repair_failing_only 1

# placement
# Left to itself, the placer pulls lane 0's read compare about 90 um east of its bank's pins, towards
# the logic that the lanes share. Each lane's compare (the cells from its flash read data pins up to
# and with the first registers) is moved behind its own bank's pins after the global placement and
# held there while the rest is placed again around it. Placement regions for the same cells held
# them too, but the placer then placed each region on its own, and the first global route came to
# 5.0 m of wire against 4.4 m, four times the overflow and 1.0 ns less setup slack.
proc outline_after_global_placement {} {
  uplevel #0 {
    set region_block [ord::get_db_block]
    set region_dbu [$region_block getDbUnitsPerMicron]
    set held {}
    foreach bank {0 1 2 3} {
      set xs {}
      set queue {}
      foreach bterm [$region_block getBTerms] {
        if {![string match "flash${bank}_*" [$bterm getName]]} continue
        foreach pin [$bterm getBPins] {
          set box [$pin getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {[string match "flash${bank}_rdata*" [$bterm getName]] && [$bterm getNet] ne "NULL"} {
          lappend queue [$bterm getNet]
        }
      }
      set xs [lsort -integer $xs]
      set low [lindex $xs 0]
      set high [lindex $xs end]
      set seen {}
      set moved 0
      while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[dict exists $seen [$inst getName]]} continue
          dict set seen [$inst getName] 1
          if {[[$inst getMaster] isBlock]} continue
          lassign [$inst getLocation] x y
          set width [[$inst getMaster] getWidth]
          set clamped [expr {min(max($x, $low), $high - $width)}]
          if {$clamped != $x} { $inst setLocation $clamped $y; incr moved }
          $inst setPlacementStatus FIRM
          lappend held $inst
          if {[[$inst getMaster] findMTerm CLK] ne "NULL"} continue
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
          }
        }
      }
      puts "place: lane $bank read compare, $moved cells moved behind the bank's pins"
    }
    global_placement -incremental -timing_driven -density 0.62 -pad_left 1 -pad_right 1
    foreach inst $held { $inst setPlacementStatus PLACED }
  }
}

# power grid
# The main outline's pattern (pairs at W/60 with 20 um tap pairs on the same pitch) does not fit this
# width: at 31.8 um the tap pairs, 40 um apart, overlap the pairs beside them, a VDD to VSS short at
# every tap column. The pattern is drawn again from the spacing rules. Pairs of 8 um (VDD west, VSS
# east, 8 um apart) stand at multiples of W/60, so that the taps, at 1/6, 1/2 and 5/6 of the width
# north and 1/5 and 3/5 south, fall on the same pitch. A tap column holds the 20 um tap pair 40 um
# apart and a 3 um pair in the 20 um gap between them (VSS west, VDD east). The pairs on either side
# of a tap give way, and each space they leave (21.6 um) holds a pair of 5.4 um straps whose nets
# keep the order of the pattern. No Metal1 rail then runs more than 32 um from a via stack of its net
# to the next (37.6 um between the two taps that stand two pitches apart), as in the main layout's
# lane band, so the taller lane band needs no straps of its own. TopMetal1 carries no signals.
proc outline_grid_pattern {} {
  uplevel #0 {
    set strap_count 60
    set strap_pitch [expr {$die_width / $strap_count}]
    set pair_width 8.0
    set tap_width 20.0
    set tap_length 20.0
    set gap_width 3.0
    set gap_spacing 6.8
    set filler_width 5.4
    set filler_spacing 3.6
    # Least space between TopMetal1 straps of different nets. The rule asks 1.64 um, but the grid
    # generator drops a strap that comes within about 3.5 um of one drawn before it (seen at 2.0 to
    # 3.0 um, kept at 3.6 um).
    set tm1_clearance 3.6
    set taps {10 north 30 north 50 north 12 south 36 south}

    # pairs {first net, first strap's centre, width, spacing}, each one call of the grid generator
    set tm1_pairs {}
    for {set k 1} {$k < $strap_count} {incr k} {
      set centre [expr {$k * $strap_pitch}]
      if {[dict exists $taps $k]} {
        lappend tm1_pairs [list VDD [expr {$centre - $tap_width}] $tap_width $tap_width] \
          [list VSS [expr {$centre - 0.5 * ($gap_width + $gap_spacing)}] $gap_width $gap_spacing]
        # the space between the tap pair and the next pair out, unless another tap stands there
        foreach side {-1 1} {
          if {[dict exists $taps [expr {$k + 2 * $side}]]} continue
          set inner [expr {$centre + $side * 1.5 * $tap_width + $side * $tm1_clearance}]
          set span [expr {2.0 * $filler_width + $filler_spacing}]
          set first [expr {$side < 0 ? $inner - $span + 0.5 * $filler_width : $inner + 0.5 * $filler_width}]
          lappend tm1_pairs [list VDD $first $filler_width $filler_spacing]
        }
      } elseif {![dict exists $taps [expr {$k - 1}]] && ![dict exists $taps [expr {$k + 1}]]} {
        lappend tm1_pairs [list VDD [expr {$centre - $pair_width}] $pair_width $pair_width]
      }
    }

    # shapes {net centre width}, west to east
    set tm1_shapes {}
    foreach pair $tm1_pairs {
      lassign $pair net first width spacing
      set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
      lappend tm1_shapes [list $net $first $width] [list $other [expr {$first + $width + $spacing}] $width]
    }
    set tm1_shapes [lsort -real -index 1 $tm1_shapes]

    # The pattern stops here unless neighbours alternate in net and keep the clearance, and no strap
    # is under the minimum width.
    set previous {}
    foreach shape $tm1_shapes {
      lassign $shape net centre width
      if {$width < 1.64} { error "pdn: a $width um TopMetal1 strap at $centre is under the minimum width" }
      if {$previous ne {}} {
        lassign $previous previous_net previous_centre previous_width
        set space [expr {($centre - 0.5 * $width) - ($previous_centre + 0.5 * $previous_width)}]
        if {$net eq $previous_net || $space < $tm1_clearance - 1e-6} {
          error [format "pdn: TopMetal1 %s at %.2f and %s at %.2f are %.2f um apart" \
            $previous_net $previous_centre $net $centre $space]
        }
      }
      set previous $shape
    }

    set tm1_spans {}
    foreach shape $tm1_shapes {
      lassign $shape net centre width
      lappend tm1_spans [list $net [expr {$centre - 0.5 * $width}] [expr {$centre + 0.5 * $width}]]
    }
    set tap_points {}
    foreach {k edge} $taps {
      lappend tap_points [list $edge [expr {$k * $strap_pitch}]]
    }
  }
}

proc outline_tm1_stripes {} {
  uplevel #0 {
    foreach pair $tm1_pairs {
      lassign $pair net first width spacing
      add_pdn_stripe -grid core -layer TopMetal1 -width $width -spacing $spacing \
        -offset [expr {$first - $core_left}] -pitch $die_width -number_of_straps 2 \
        -starts_with [expr {$net eq "VDD" ? "POWER" : "GROUND"}] -extend_to_boundary
    }
    puts [format "pdn: %d TopMetal1 straps in %d pairs" [llength $tm1_shapes] [llength $tm1_pairs]]
  }
}

# no straps of the lane band's own, so no fence beyond the keep-out's
proc outline_grid_fence {} {}

# Sign-off's power sources: the taps at 1/6, 1/2 and 5/6 of the width north and 0.2 and 0.6 south,
# VDD 20 um west and VSS 20 um east of each point (signoff/fbist_square.toml and the other square
# configurations list the same points; the power grid stage checks its taps against them).
set power_sources {
  VDD {{298.00 1898.90} {934.00 1898.90} {1570.00 1898.90} {361.60 10.00} {1124.80 10.00}}
  VSS {{338.00 1898.90} {974.00 1898.90} {1610.00 1898.90} {401.60 10.00} {1164.80 10.00}}
}

# spare cells
# Places written by scripts/spare_places.py from this outline's placement (make spare_places): the
# fuse port, AXI slave, source strip and each lane's stop and compare registers keep a cluster at
# their middle, three of the register file's clusters stand at its registers' centroid and 130 um
# either side, the rest cover the control registers at the smallest reach that the count allows, and
# every cluster but the register file's three then moves towards the middle of the registers it is
# nearest to.
# 23 clusters, cover reach 334 um, worst register 255.5 um (logger0), on release 1.8's placement.
# Release 1.10's netlist left logger 2 323 um from a cluster, and make spare_moves on that placement
# (held as in the main outline) moved five clusters: every control register is then within 248 um.
set spare_clusters {
  fuse     1880  701 port
  axi       400  761 axi
  source    690  401 port
  lane0     340  261 port
  lane1     500  331 port
  lane2    1020  501 port
  lane3    1140  251 port
  regs0     680  691 core
  regs1     550  691 core
  regs2     810  691 core
  log0a     490 1570 standard
  log3a    1340 1640 standard
  log0b     930 1540 standard
  log1a     870 1380 standard
  log1b     570 1261 standard
  log2a    1370 1251 standard
  deca      810 1001 standard
  log3b    1570  791 standard
  log3c    1430  751 standard
  regs3    1060  850 core
  scheda    430   31 standard
  schedb   1240   31 standard
  log2b    1100 1141 standard
}
