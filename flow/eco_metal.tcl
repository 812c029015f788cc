# Metal-only ECO: a change written in spare cells, connected and routed on the released database
#
# Every cell keeps its master, place and orientation, and the fill stays as it is. Used spares
# leave their ties, and only the nets whose pins change are routed again.

read_db $::env(LAYOUT_IN)
source flow/setup.tcl
source flow/modes.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
set base [file rootname $::env(LAYOUT_OUT)]
set stage [file tail $base]
file mkdir $reports

source $::env(ECO_CHANGE)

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
foreach {inst_name pin net_name} $cuts {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "no cell $inst_name to cut" }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
    error "$inst_name/$pin does not drive $net_name"
  }
  touch [$iterm getNet]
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
      set held [$old_net isDoNotTouch]
      $old_net setDoNotTouch 0
      $iterm disconnect
      $old_net setDoNotTouch $held
    }
    set target [signal_net $signal]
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

# route
# The lengths before the route give what each net gains.
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set start_length {}
foreach signal_net [dict values $touched] {
  dict set start_length [$signal_net getName] [wire_length $signal_net]
}

# Only the nets whose pins changed lose their wires. The router may move a neighbour's wire
# where it must, which changes metal and via masks only.
global_route -start_incremental
foreach signal_net [dict values $touched] {
  set wire [$signal_net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/${stage}_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
global_connect

# Antenna repair would add diodes, so a violation here stops the stage, for a layer change in
# the change's own script.
set antennas [check_antennas -report_file $reports/${stage}_antenna.rpt]
if {$antennas} { error "$antennas antenna violations after the ECO route, see $reports/${stage}_antenna.rpt" }

# what changed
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
set removed [expr {[dict size $start_cells] - ([dict size $present] - $added)}]

set longest ""
foreach signal_net [dict values $touched] {
  set gain [expr {[wire_length $signal_net] - [dict get $start_length [$signal_net getName]]}]
  if {$longest eq "" || $gain > [lindex $longest 1]} { set longest [list [$signal_net getName] $gain] }
}

set left {}
dict for {master insts} $free {
  dict set left $master 0
  foreach inst $insts {
    if {![dict exists $used $inst]} { dict incr left $master }
  }
}
set file [open $reports/${stage}_changes.txt w]
puts $file "cells added $added"
puts $file "cells removed $removed"
puts $file "cells resized $resized"
puts $file "cells moved $moved"
puts $file "nets routed again [dict size $touched]"
puts $file [format "longest new wire %s, %.1f um more than before" {*}$longest]
puts $file "spares used [dict size $used]"
foreach inst [dict keys $used] { puts $file "  [$inst getName] [[$inst getMaster] getName]" }
puts $file "free spares left"
dict for {master count} $left { puts $file "  $master $count" }
puts $file "nets routed again, length before and after (um)"
foreach signal_net [dict values $touched] {
  puts $file [format "  %s %.1f %.1f" [$signal_net getName] [dict get $start_length [$signal_net getName]] [wire_length $signal_net]]
}
close $file
if {$added || $removed || $resized || $moved} {
  error "the ECO changed cells: $added added, $removed removed, $resized resized, $moved moved"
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
foreach inst [dict keys $used] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend patch_pins [$inst getName]/[[$iterm getMTerm] getName] }
  }
}
foreach kind {max min} {
  report_checks -path_delay $kind -through [get_pins $patch_pins] -group_path_count 5 -digits 3 \
    -fields {slew cap} > $reports/${stage}_patch_$kind.txt
}
