# fbist floorplan: outline, fuse keep-out, macros and pins

source [file join [file dirname [info script]] setup.tcl]
read_verilog $::env(NETLIST)
link_design fbist

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# cell and macro area
# Flops are counted at the area of their scan version, because the scan swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set scan [$db findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
  if {$scan ne "NULL" && [$scan getWidth] > [$master getWidth]} {
    set master $scan
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# outline
# Die, keep-out, macro places and pins come from the outline's own file (flow/outline/).
source $::env(OUTLINE_TCL)

set site NULL
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getClass] eq "CORE"} { set site $candidate }
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]

foreach {span pitch what} [list [expr {$core_right - $core_left}] $site_width width \
                                [expr {$core_top - $core_bottom}] $row_height height] {
  if {abs($span / $pitch - round($span / $pitch)) > 1e-6} {
    error "floorplan: core $what $span um is not a whole number of $pitch um"
  }
}

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Signals stay on Metal2 to Metal5, since TopMetal1 carries the grid and TopMetal2 is the chip's.
set_routing_layers -signal Metal2-Metal5

# fuse keep-out
outline_keepout
set keepout [list $keepout_left 0 $die_width $keepout_top]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] >= $keepout_top + $keepout_rows_above * $row_height || [um [$box xMax]] <= $keepout_left} { continue }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  # The rows stop a site short of the keep-out, since a cell's well and implant reach 0.24 um past its
  # edge.
  set sites_left [expr {round(($keepout_left - [um [lindex $origin 0]]) / $site_width) - 1}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL \
    $sites_left [dbu $site_width]
}

create_blockage -region $keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} { continue }
  odb::dbObstruction_create $block $layer [dbu $keepout_left] 0 [dbu $die_width] [dbu $keepout_top]
}

# macros by name
proc find_macro {pattern} {
  set found {}
  foreach inst $::macros {
    if {[regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}
proc width {inst} { return [um [[$inst getMaster] getWidth]] }
proc height {inst} { return [um [[$inst getMaster] getHeight]] }

if {[llength $macros] != 13} {
  error "floorplan: expected 13 macros, found [llength $macros]"
}
foreach bank {0 1 2 3} {
  set log_macro($bank) [find_macro "g_bank\\D*${bank}\\D.*u_log"]
  set count_macro($bank) [find_macro "g_bank\\D*${bank}\\D.*u_colcnt"]
}
set image_lo [find_macro u_image_lo]
set image_hi [find_macro u_image_hi]
set prog_even [find_macro u_prog_even]
set prog_odd [find_macro u_prog_odd]
set code [find_macro u_code]

proc snap_down {value pitch} { return [expr {floor($value / $pitch + 1e-6) * $pitch}] }
proc snap_up {value pitch} { return [expr {ceil($value / $pitch - 1e-6) * $pitch}] }
proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Logger columns hang from the north edge, at top. Each bank is u_log at R0 over u_colcnt at MX,
# pins facing the channel between them. The outer lanes (0, 3) get the upper pairs.
proc logger_columns {} {
  uplevel #0 {
    foreach {upper lower} {0 1 3 2} {
      set y [snap_down [expr {$top - [height $log_macro($upper)]}] $row_height]
      set column_y($upper,log) $y
      set y [snap_down [expr {$y - $channel - [height $count_macro($upper)]}] $row_height]
      set column_y($upper,count) $y
      set y [snap_down [expr {$y - $back_gap - [height $log_macro($lower)]}] $row_height]
      set column_y($lower,log) $y
      set y [snap_down [expr {$y - $channel - [height $count_macro($lower)]}] $row_height]
      set column_y($lower,count) $y
    }
    foreach bank {0 1} {
      put $log_macro($bank) $core_left $column_y($bank,log) R0
      put $count_macro($bank) $core_left $column_y($bank,count) MX
    }
    foreach bank {2 3} {
      put $log_macro($bank) [snap_down [expr {$core_right - [width $log_macro($bank)]}] $site_width] $column_y($bank,log) R0
      put $count_macro($bank) [snap_down [expr {$core_right - [width $count_macro($bank)]}] $site_width] $column_y($bank,count) MX
    }
    set west_column_right [expr {$core_left + max([width $log_macro(0)], [width $log_macro(1)])}]
    set east_column_left [expr {$core_right - max([width $log_macro(2)], [width $log_macro(3)])}]
    set column_bottom [expr {min($column_y(1,count), $column_y(2,count))}]
  }
}

outline_macros

# halos
foreach inst $macros {
  set box [$inst getBBox]
  set region [list [expr {max(0.0, [um [$box xMin]] - $halo)}] [expr {max(0.0, [um [$box yMin]] - $halo)}] \
                   [expr {min($die_width, [um [$box xMax]] + $halo)}] [expr {min($die_height, [um [$box yMax]] + $halo)}]]
  create_blockage -region $region -inst [$inst getName]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins
suppress_message PPL 70
proc bits {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] { lappend names [get_full_name $port] }
  if {$names eq {}} { error "floorplan: no port matches $pattern" }
  return [lsort -dictionary $names]
}
# Flash ports in bank order, program data between banks 1 and 2
proc south_pins {} {
  set south {}
  foreach bank {0 1 2 3} {
    if {$bank == 2} { set south [concat $south [bits flash_wdata*]] }
    foreach field {rdata addr cmd margin} {
      set south [concat $south [bits flash${bank}_${field}*]]
    }
  }
  return $south
}

proc pin_row {names layer edge first pitch} {
  set position $first
  foreach name $names {
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position [um [[[ord::get_db_block] getDieArea] yMax]]] }
      west  { set location [list 0 $position] }
      east  { set location [list [um [[[ord::get_db_block] getDieArea] xMax]] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# The flash pins at the span's average pitch rounded down to whole sites, centred in the span
# west of the keep-out (the main outline's pins)
proc south_pins_on_sites {} {
  uplevel #0 {
    set south [south_pins]
    set span_left [expr {$core_left + $halo}]
    set span_right [expr {$keepout_left - $halo}]
    set pitch [snap_down [expr {($span_right - $span_left) / ([llength $south] - 1)}] $site_width]
    set first [expr {($span_left + $span_right - $pitch * ([llength $south] - 1)) / 2.0}]
    pin_row $south Metal2 south $first $pitch
  }
}

outline_pins

# report
set usable [expr {($core_right - $core_left) * ($core_top - $core_bottom) \
                  - ($core_right - $keepout_left) * ($keepout_top - $core_bottom)}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, keep-out x >= %.2f, y <= %.2f" \
  $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $keepout_left $keepout_top]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.2f%% of the core less the keep-out, %.2f%% of the core" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $usable}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set box [$inst getBBox]
  puts [format "floorplan: %-30s %-4s %8.2f %8.2f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
