# Metal-only ECO, first step: the change written in spare cells, connected on the released database
#
# Every cell keeps its master, place and orientation, and the fill stays as it is. Used spares
# leave their ties, and a pin that leaves a net takes with it the wire that lands on it, back to
# where the net's other pins still need it. Every other wire stays. The new connections are routed
# by flow/eco_held_route.tcl and joined to their nets by flow/eco_join.tcl.

read_db $::env(LAYOUT_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports

source $::env(ECO_CHANGE)
source flow/eco_wires.tcl
set work $::env(ECO_WORK)
file mkdir $work

# layers that the change may draw on, and the masks that stay
set changeable {Metal1 Via1 Metal2 Via2 Metal3}
if {[info exists ::env(ECO_LAYERS)]} { set changeable $::env(ECO_LAYERS) }
set held_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  if {[$layer getName] ni $changeable && [$layer getName] ne "Cont"} { lappend held_layers [$layer getName] }
}

# start state
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# lookups
# Registers keep their RTL names in the netlist, with the cell name after a '$'.
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    if {[string first "$name\$" $inst_name] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "register $name: [llength $found] matches" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set touched {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# free spares by master
# A spare is free while its output is open and every input sits on a spare tie net.
proc tie_net {net} {
  if {$net eq "NULL" || ![string match spare_*_tie* [$net getName]]} { return 0 }
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match spare_*_tie* $name]} continue
  set open 1
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && $pin ne "Q" && $pin_net ne "NULL"} {
      foreach load [$pin_net getITerms] {
        if {[$load isInputSignal]} { set open 0 }
      }
    }
    if {[$iterm isInputSignal] && $pin ni {CLK SCD SCE RESET_B} && ![tie_net $pin_net]} { set open 0 }
  }
  if {$open} { dict lappend free [[$inst getMaster] getName] $inst }
}

# existing signals
set net {}
foreach {signal where} $existing {
  lassign $where kind name pin
  if {$kind eq "register"} {
    dict set net $signal [pin_net [register $name] $pin]
  } else {
    set found [$block findNet $name]
    if {$found eq "NULL"} { error "no net $name for $signal" }
    dict set net $signal $found
  }
}

# cuts
set leaving {}
set joins {}
foreach {inst_name pin net_name} $cuts {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "no cell $inst_name to cut" }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
    error "$inst_name/$pin does not drive $net_name"
  }
  touch [$iterm getNet]
  dict lappend leaving $net_name {*}[pin_boxes $iterm]
  $iterm disconnect
  puts "cut: $inst_name/$pin from $net_name"
}

proc signal_net {signal} {
  global net block
  if {![dict exists $net $signal]} { dict set net $signal [odb::dbNet_create $block eco_$signal] }
  return [dict get $net $signal]
}

# spares
# Each cell takes the free spare of its type nearest the mean place of the drivers of its signals
# that exist already, or of the spares chosen for them.
set used {}
set spare_of {}
foreach {type pins} $cells {
  set master sg13g2_${type}_1
  if {$type eq "buf"} { set master sg13g2_buf_4 }
  if {$type eq "delay"} { set master sg13g2_dlygate4sd3_1 }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach {pin signal} $pins {
    if {[dict exists $spare_of $signal]} {
      lassign [center [dict get $spare_of $signal]] x y
    } elseif {[dict exists $net $signal] && [[dict get $net $signal] getFirstOutput] ne "NULL"} {
      lassign [center [[[dict get $net $signal] getFirstOutput] getInst]] x y
    } else {
      continue
    }
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} { error "$type cell with [dict values $pins]: no signal to place it by" }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set best ""
  foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
    if {[dict exists $used $inst]} continue
    lassign [center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
  }
  if {$best eq ""} { error "no free $master left" }
  set inst [lindex $best 0]
  dict set used $inst 1

  # Spare gates and their tie nets are dont_touch, which the edit lifts while it works on them.
  $inst setDoNotTouch 0
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$master has no pin $pin" }
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
      touch $old_net
      if {[$old_net getWire] ne "NULL"} { dict lappend leaving [$old_net getName] {*}[pin_boxes $iterm] }
      set held [$old_net isDoNotTouch]
      $old_net setDoNotTouch 0
      $iterm disconnect
      $old_net setDoNotTouch $held
    }
    set target [signal_net $signal]
    if {[$target getWire] ne "NULL"} { lappend joins [list [$target getName] [$inst getName] $pin] }
    $iterm connect $target
    touch $target
    if {[$iterm isOutputSignal]} { dict set spare_of $signal $inst }
  }
  $inst setDoNotTouch 1
  puts [format "spare %s (%s) for %s, %.0f um from its signals" [$inst getName] $master [lindex $pins end] \
    [expr {[lindex $best 1] / double($dbu)}]]
}

# Every signal must end with one driver, and a new one with loads.
dict for {signal signal_net} $net {
  set drivers 0
  set loads 0
  foreach iterm [$signal_net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers }
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$drivers != 1} { error "signal $signal ([$signal_net getName]) has $drivers drivers" }
  if {!$loads && ![llength [$signal_net getBTerms]]} { error "signal $signal ([$signal_net getName]) has no load" }
}

# the wire that lands on a leaving pin
# A spare tie's net that lies wholly on the changeable layers loses its wire and is routed again
# whole, since what stays of it can cross the pin that left it and hold the pin's only access.
set removed {}
set whole {}
foreach {net_name boxes} $leaving {
  set signal_net [$block findNet $net_name]
  set shapes [wire_shapes $signal_net]
  set on_changeable 1
  foreach shape $shapes {
    foreach layer [shape_layers $shape] { if {$layer ni $changeable && $layer ne "Cont"} { set on_changeable 0 } }
  }
  if {$on_changeable && [tie_net $signal_net]} {
    odb::dbWire_destroy [$signal_net getWire]
    dict set removed $net_name $shapes
    lappend whole $net_name
    puts "$net_name: wire removed, routed again whole"
    continue
  }
  lassign [prune_net $signal_net $boxes $changeable] pieces held
  dict set removed $net_name $pieces
  set length 0
  foreach piece $pieces { incr length [shape_length $piece] }
  puts [format "removed from %s: %d pieces, %.1f um" $net_name [llength $pieces] [expr {$length / double($dbu)}]]
  if {[llength $held]} { puts "$net_name: [llength $held] pieces left on held layers beside the removed wire: $held" }
}

# what the next steps need
set new_nets $whole
set joins [lmap join $joins {expr {[lindex $join 0] in $whole ? [continue] : $join}}]
foreach signal_net [dict values $touched] {
  if {[$signal_net getWire] eq "NULL" && [string match eco_* [$signal_net getName]]} { lappend new_nets [$signal_net getName] }
}
set held_start {}
foreach signal_net [dict values $touched] {
  dict set held_start [$signal_net getName] [held_shapes $signal_net $held_layers]
}
set file [open $work/job.tcl w]
puts $file "set eco_changeable [list $changeable]"
puts $file "set eco_held_layers [list $held_layers]"
puts $file "set eco_joins [list $joins]"
puts $file "set eco_new_nets [list $new_nets]"
puts $file "set eco_touched [list [dict keys $touched]]"
puts $file "set eco_removed [list $removed]"
puts $file "set eco_held_start [list $held_start]"
puts $file "set eco_used [list [lmap inst [dict keys $used] {$inst getName}]]"
set left {}
dict for {master insts} $free {
  dict set left $master 0
  foreach inst $insts {
    if {![dict exists $used $inst]} { dict incr left $master }
  }
}
puts $file "set eco_free_left [list $left]"
close $file
set file [open $work/start_cells.txt w]
dict for {name cell} $start_cells { puts $file [list $name {*}$cell] }
close $file

write_db $work/edit.odb
write_def $work/edit.def
