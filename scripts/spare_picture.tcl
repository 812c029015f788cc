# PNG of a placed or routed layout with its spare clusters ringed and named

source [file join [file dirname [info script]] picture_def.tcl]

# clusters by name, with the mean place of their cells
set places {}
set cells {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  dict lappend places $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  lappend cells [$inst getName]
}
if {![dict size $places]} { error "no spare cell in $::env(DEF)" }
puts "spare_picture: [dict size $places] clusters, [llength $cells] cells"

set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
set die [$block getDieArea]

# drawing
# Highlights exist only while the GUI runs. Signal wires and the grid are hidden, so that the
# rings and names stand out against the cells and macros.
file delete $::env(PICTURE)
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Rows/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  foreach name $cells { gui::highlight_inst $name 1 }
  dict for {cluster points} $places {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $points]}]
    set y [expr {$sum_y / [llength $points]}]
    add_label -position [list $x $y] -color yellow -size 40 "\u25cb"
    add_label -position [list $x [expr {$y + 30}]] -anchor "bottom center" -color white -size 20 $cluster
  }
  save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width $width $::env(PICTURE)
} false

if {![file exists $::env(PICTURE)]} { error "no picture written to $::env(PICTURE)" }
