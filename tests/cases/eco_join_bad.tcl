# A held route with one Metal4 shape added to a joined net's new wire, for the join to refuse
source $::env(ECO_WORK)/routed.tcl
set net [lindex [dict keys $eco_routed] 0]
set shapes [dict get $eco_routed $net]
foreach shape $shapes {
  if {[lindex $shape 0] eq "rect"} { lassign $shape - - x1 y1 x2 y2; break }
}
dict lappend eco_routed $net [list rect Metal4 $x1 $y1 [expr {$x1 + 200}] [expr {$y1 + 200}]]
set file [open $::env(ECO_WORK)/routed.tcl w]
puts $file "set eco_routed [list $eco_routed]"
puts $file "set eco_connections [list $eco_connections]"
close $file
puts "eco_join_bad: a Metal4 shape added to $net"
