# Close-up PNG of the cells and nets that an ECO added to a routed layout

# The setup's timing part fails while no design is linked, which is let pass once the LEFs are in.
if {[catch {source [file join [file dirname [info script]] .. flow setup.tcl]} message]
    && [[ord::get_db] getTech] eq "NULL"} {
  error $message
}

# names in the layout before the ECO
set before_cells {}
set before_nets {}
set section ""
set release [open $::env(RELEASE_DEF)]
while {[gets $release line] >= 0} {
  if {[regexp {^(COMPONENTS|NETS) } $line -> section]} {
    continue
  }
  if {$line eq "END NETS"} {
    break
  }
  if {[string match "END *" $line]} {
    set section ""
  } elseif {$section eq "COMPONENTS" && [regexp {^\s*- (\S+)} $line -> name]} {
    dict set before_cells $name 1
  } elseif {$section eq "NETS" && [regexp {^\s*- (\S+)} $line -> name]} {
    dict set before_nets $name 1
  }
}
close $release

read_def $::env(DEF)
set block [ord::get_db_block]

# new cells
# The fill is inserted again around the new cells under new names, so filler cells do not count.
set cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  error "no cell of $::env(DEF) is missing from $::env(RELEASE_DEF)"
}

# new nets and the existing nets they tap
set new_nets {}
set tapped_nets {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[dict exists $before_nets [$net getName]]} {
      dict set tapped_nets [$net getName] $net
    } else {
      dict set new_nets [$net getName] $net
    }
  }
}
puts "eco_picture: [llength $cells] new cells, [dict size $new_nets] new nets,\
  [dict size $tapped_nets] existing nets tapped"

# area
# By default the picture holds every new cell with another new cell within 100 um. A gate placed
# alone beside a distant tap is left out so that the main group is drawn large. Its nets are
# still seen leaving the picture, and the legend gives its place.
set dbu [$block getDbUnitsPerMicron]
set centres {}
foreach inst $cells {
  set box [$inst getBBox]
  lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$inst getName]]
}
set grouped {}
foreach centre $centres {
  lassign $centre x y name
  foreach other $centres {
    lassign $other other_x other_y other_name
    if {$other_name ne $name && hypot($other_x - $x, $other_y - $y) < 100} {
      lappend grouped $centre
      break
    }
  }
}
if {[llength $grouped] == 0} {
  set grouped $centres
}

set margin 30
set xs [lsort -real [lmap centre $grouped {lindex $centre 0}]]
set ys [lsort -real [lmap centre $grouped {lindex $centre 1}]]
set area [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
  [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]]
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
}
lassign $area left bottom right top
puts "eco_picture: area [lmap value $area {format %.0f $value}] um"

set width 3000
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# legend text
set legend [list yellow "new cells, ringed" magenta "new nets" cyan "existing nets tapped"]
set outside {}
foreach centre $centres {
  lassign $centre x y name
  if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
    lappend outside [format "%s at (%.0f, %.0f) um, outside" $name $x $y]
  }
}
if {[llength $outside] > 3} {
  set outside [list "[llength $outside] new cells outside"]
}
foreach text $outside {
  puts "eco_picture: $text"
  lappend legend white $text
}
lappend legend white [format "x %.0f to %.0f um, y %.0f to %.0f um" $left $right $bottom $top]

# drawing
# Highlights exist only while the GUI runs, so the drawing is done inside it. The wires of other
# nets, the power grid and the row outlines are hidden, because at this scale they cover the
# new wires. The cells are drawn as outlines, which still show the rows.
file delete $::env(PICTURE)
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Rows/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  # A new cell is only a few pixels wide, so each one is also ringed.
  foreach centre $centres {
    lassign $centre x y name
    gui::highlight_inst $name 1
    add_label -position [list $x $y] -color yellow -size 40 "\u25cb"
  }
  foreach name [dict keys $new_nets] {
    gui::highlight_net $name 3
  }
  foreach name [dict keys $tapped_nets] {
    gui::highlight_net $name 2
  }

  # macro names
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] / double($dbu), $left)}]
    set x1 [expr {min([$box xMax] / double($dbu), $right)}]
    set y0 [expr {max([$box yMin] / double($dbu), $bottom)}]
    set y1 [expr {min([$box yMax] / double($dbu), $top)}]
    if {$x0 < $x1 && $y0 < $y1} {
      add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -color gray \
        -size 24 [string map {\\ ""} [$inst getName]]
    }
  }

  # legend
  set step [expr {45.0 * ($right - $left) / $width}]
  set line 1
  foreach {colour text} $legend {
    add_label -position [list [expr {$left + $step}] [expr {$top - $line * $step}]] \
      -anchor "top left" -color $colour -size 28 $text
    incr line
  }

  save_image -area $area -width $width $::env(PICTURE)
} false

# A picture that cannot be written is only a warning in the GUI.
if {![file exists $::env(PICTURE)]} {
  error "no picture written to $::env(PICTURE)"
}
