# Metal-only ECO, last step: the new routes joined to their nets on the edited database
#
# Each connection's shapes are added to the wire of the net that it joins, and each net routed
# whole gets its shapes as its wire. Then the stage checks what it promises: no cell added,
# removed, resized or moved, nothing drawn on a held layer, no antenna violation.

read_db $::env(ECO_WORK)/edit.odb
source flow/setup.tcl
source flow/modes.tcl
source flow/eco_wires.tcl
set work $::env(ECO_WORK)
source $work/job.tcl
source $work/routed.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
set base [file rootname $::env(LAYOUT_OUT)]
set stage [file tail $base]
file mkdir $reports

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# joins and whole nets
set new_length {}
dict for {net_name shapes} $eco_routed {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no net $net_name to join" }
  set append [expr {$net_name ni $eco_new_nets}]
  if {!$append && [$net getWire] ne "NULL"} { error "$net_name is routed whole but still has a wire" }
  set before [wire_shapes $net]
  encode_shapes $net $shapes $append
  if {[shapes_key [wire_shapes $net]] ne [shapes_key [concat $before $shapes]]} {
    error "$net_name: its wire after the join differs from its shapes"
  }
  set length 0
  foreach shape $shapes { incr length [shape_length $shape] }
  dict set new_length $net_name $length
}
foreach net_name $eco_new_nets {
  if {![dict exists $eco_routed $net_name]} { error "$net_name has no route" }
}
global_connect

# held layers of the changed nets, as at the start
set touched_held 0
dict for {net_name shapes} $eco_held_start {
  set net [$block findNet $net_name]
  if {[held_shapes $net $eco_held_layers] ne $shapes} { error "$net_name: its shapes on the held layers changed" }
  incr touched_held [llength $shapes]
}

# cells as at the start
set start_cells {}
set file [open $work/start_cells.txt]
while {[gets $file line] >= 0} { dict set start_cells [lindex $line 0] [lrange $line 1 end] }
close $file
set added 0
set moved 0
set resized 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] start_master x y orient
  if {$start_master ne [[$inst getMaster] getName]} { incr resized }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
}
set removed_cells [expr {[dict size $start_cells] - ([dict size $present] - $added)}]

# Antenna repair would add diodes, so a violation here stops the stage, for a layer change in
# the change's own script.
set antennas [check_antennas -report_file $reports/${stage}_antenna.rpt]
if {$antennas} { error "$antennas antenna violations after the ECO route, see $reports/${stage}_antenna.rpt" }

# what changed
set longest {}
dict for {net_name length} $new_length {
  if {![llength $longest] || $length > [lindex $longest 1]} { set longest [list $net_name $length] }
}
set file [open $reports/${stage}_changes.txt w]
puts $file "cells added $added"
puts $file "cells removed $removed_cells"
puts $file "cells resized $resized"
puts $file "cells moved $moved"
puts $file "changeable layers $eco_changeable"
puts $file "held layers $eco_held_layers"
puts $file "nets changed [llength $eco_touched]"
puts $file "connections routed to a net's wire [dict size $eco_connections]"
puts $file "nets routed whole [llength $eco_new_nets]: $eco_new_nets"
puts $file [format "longest new wire %s, %.1f um" [lindex $longest 0] [microns [lindex $longest 1]]]
puts $file "shapes of the changed nets on held layers, unchanged: $touched_held"
puts $file "spares used [llength $eco_used]"
foreach name $eco_used {
  set inst [$block findInst $name]
  set drives {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { lappend drives [[$load getInst] getName]/[[$load getMTerm] getName] }
    }
  }
  puts $file "  $name [[$inst getMaster] getName] drives $drives"
}
puts $file "free spares left"
dict for {master count} $eco_free_left { puts $file "  $master $count" }
puts $file "connections (net joined, pin, target layer and box in um, new wire in um)"
dict for {name connection} $eco_connections {
  lassign $connection net_name inst_name pin layer_name box
  puts $file [format "  %s %s %s/%s %s (%.2f %.2f %.2f %.2f)" $name $net_name $inst_name $pin $layer_name \
    {*}[lmap value $box {microns $value}]]
}
puts $file "new wire per net (um)"
dict for {net_name length} $new_length { puts $file [format "  %s %.1f" $net_name [microns $length]] }
puts $file "removed wire per net (pieces, um)"
dict for {net_name pieces} $eco_removed {
  set length 0
  foreach piece $pieces { incr length [shape_length $piece] }
  puts $file [format "  %s %d %.1f" $net_name [llength $pieces] [microns $length]]
}
close $file
if {$added || $removed_cells || $resized || $moved} {
  error "the ECO changed cells: $added added, $removed_cells removed, $resized resized, $moved moved"
}

write_db $::env(LAYOUT_OUT)
write_def $base.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $base.v

# result on the extracted wires
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $base.spef
read_spef $base.spef
report_worst_slack -max -digits 3 > $reports/${stage}_slack.txt
report_worst_slack -min -digits 3 >> $reports/${stage}_slack.txt
report_tns -max -digits 3 >> $reports/${stage}_slack.txt
report_scene_slack $reports/${stage}_slack.txt
set patch_pins {}
foreach name $eco_used {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend patch_pins $name/[[$iterm getMTerm] getName] }
  }
}
foreach kind {max min} {
  report_checks -path_delay $kind -through [get_pins $patch_pins] -group_path_count 5 -digits 3 \
    -fields {slew cap} > $reports/${stage}_patch_$kind.txt
}
