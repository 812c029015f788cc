# PNG close-up of a metal-only ECO: the used spares and the nets on their pins, on the routed layout

source [file join [file dirname [info script]] picture_def.tcl]

set spares {}
set nets {}
foreach name $::env(SPARES) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no cell $name in $::env(DEF)" }
  lappend spares $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}

# the spares, and on each of their nets the pin nearest to them
proc grow {box x1 y1 x2 y2} {
  if {![llength $box]} { return [list $x1 $y1 $x2 $y2] }
  lassign $box a b c d
  list [expr {min($a, $x1)}] [expr {min($b, $y1)}] [expr {max($c, $x2)}] [expr {max($d, $y2)}]
}
set area {}
foreach inst $spares {
  set box [$inst getBBox]
  set area [grow $area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign $area sx1 sy1 sx2 sy2
set cx [expr {($sx1 + $sx2) / 2}]
set cy [expr {($sy1 + $sy2) / 2}]
dict for {name net} $nets {
  set best {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $spares [$iterm getInst]] >= 0} continue
    set box [$iterm getBBox]
    set distance [expr {abs([$box xMin] - $cx) + abs([$box yMin] - $cy)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  if {[llength $best]} { set area [grow $area {*}[lrange $best 1 end]] }
}
set margin [expr {20 * $dbu}]
lassign $area x1 y1 x2 y2
set area [list [expr {($x1 - $margin) / double($dbu)}] [expr {($y1 - $margin) / double($dbu)}] \
  [expr {($x2 + $margin) / double($dbu)}] [expr {($y2 + $margin) / double($dbu)}]]
puts "eco_picture: [llength $spares] spares, [dict size $nets] nets, area $area um"

# Highlights exist only while the GUI runs. Every other wire is hidden: the changed nets are drawn in
# their highlight colour over the cells, the used spares in another.
file delete $::env(PICTURE)
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Rows/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  foreach inst $spares { gui::highlight_inst [$inst getName] 1 }
  foreach name [dict keys $nets] { gui::highlight_net $name 0 }
  save_image -area $area -width 1400 $::env(PICTURE)
} false

if {![file exists $::env(PICTURE)]} { error "no picture written to $::env(PICTURE)" }
