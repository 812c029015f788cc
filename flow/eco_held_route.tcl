# Metal-only ECO, second step: each new connection routed on its own, every other wire held
#
# A scratch session read from the first step's DEF. Every net but the new connections becomes a
# special net whose shapes are special wires, so the router can neither move nor reuse them. A
# pin that joins a net with wiring gets a net of its own, from the pin to a target box on that
# net's nearest wire of the changeable layers; the wire is cut open around the box for this
# session alone, so the route ends on the box without touching the held wire. New nets are
# routed whole. Nothing of this session is kept but the shapes of the new routes.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) { read_lef $sram/lef/$macro.lef }
set work $::env(ECO_WORK)
read_def $work/edit.def
source flow/eco_wires.tcl
source $work/job.tcl

set block [ord::get_db_block]
set tech [eco_tech]
set dbu [$block getDbUnitsPerMicron]

# target box: as wide as the wire, 0.4 um along it, with the wire cut 0.35 um beyond each end
set box_half [expr {int(0.2 * $dbu)}]
set gap [expr {int(0.35 * $dbu)}]
set clear [expr {$box_half + $gap}]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest place on a segment of the net, on a changeable routing layer, where the cut stays clear
# of the net's other shapes on that layer.
proc find_target {shapes x y} {
  global clear tech eco_changeable
  set best {}
  set index 0
  foreach shape $shapes {
    incr index
    if {[lindex $shape 0] ne "rect"} continue
    lassign $shape - layer_name x1 y1 x2 y2
    if {$layer_name ni $eco_changeable || $layer_name eq "Metal1"} continue
    set width [[$tech findLayer $layer_name] getWidth]
    if {$y2 - $y1 == $width && $x2 - $x1 > $width} {
      set horizontal 1
      set low [expr {$x1 + $clear}]
      set high [expr {$x2 - $clear}]
      set along $x
      set across [expr {($y1 + $y2) / 2}]
    } elseif {$x2 - $x1 == $width && $y2 - $y1 > $width} {
      set horizontal 0
      set low [expr {$y1 + $clear}]
      set high [expr {$y2 - $clear}]
      set along $y
      set across [expr {($x1 + $x2) / 2}]
    } else {
      continue
    }
    if {$low > $high} continue
    # positions from the pin's projection outwards, every 0.1 um
    set start [expr {min(max($along, $low), $high)}]
    set step 100
    for {set k 0} {$k < 400} {incr k} {
      set offset [expr {($k + 1) / 2 * $step * ($k % 2 ? 1 : -1)}]
      set position [expr {$start + $offset}]
      if {$position < $low || $position > $high} continue
      if {$horizontal} {
        set cut [list $layer_name [expr {$position - $clear}] $y1 [expr {$position + $clear}] $y2]
        set point [list $position $across]
      } else {
        set cut [list $layer_name $x1 [expr {$position - $clear}] $x2 [expr {$position + $clear}]]
        set point [list $across $position]
      }
      set blocked 0
      set other 0
      foreach neighbour $shapes {
        incr other
        if {$other == $index} continue
        foreach box [shape_boxes $neighbour] {
          if {[boxes_touch $box $cut]} { set blocked 1; break }
        }
        if {$blocked} break
      }
      if {$blocked} continue
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [expr {$index - 1}] $layer_name $horizontal $point]
      }
      break
    }
  }
  if {$best eq ""} { error "no target on the net's wire" }
  return $best
}

# new connections
set connections {}
set cut_shapes {}
set index 0
foreach join $eco_joins {
  lassign $join net_name inst_name pin
  incr index
  set net [$block findNet $net_name]
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne $net} { error "$inst_name/$pin is not on $net_name" }
  set shapes [expr {[dict exists $cut_shapes $net_name] ? [dict get $cut_shapes $net_name] : [wire_shapes $net]}]
  lassign [pin_centre $iterm] x y
  lassign [find_target $shapes $x $y] distance at layer_name horizontal point
  lassign $point px py
  lassign [lindex $shapes $at] - - x1 y1 x2 y2
  # the wire cut open around the box
  if {$horizontal} {
    set pieces [list [list rect $layer_name $x1 $y1 [expr {$px - $clear}] $y2] [list rect $layer_name [expr {$px + $clear}] $y1 $x2 $y2]]
    set box [list [expr {$px - $box_half}] $y1 [expr {$px + $box_half}] $y2]
  } else {
    set pieces [list [list rect $layer_name $x1 $y1 $x2 [expr {$py - $clear}]] [list rect $layer_name $x1 [expr {$py + $clear}] $x2 $y2]]
    set box [list $x1 [expr {$py - $box_half}] $x2 [expr {$py + $box_half}]]
  }
  dict set cut_shapes $net_name [concat [lreplace $shapes $at $at] $pieces]
  set connection [odb::dbNet_create $block eco_join_$index]
  $iterm disconnect
  $iterm connect $connection
  set bterm [odb::dbBTerm_create $connection eco_target_$index]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] {*}$box
  $bpin setPlacementStatus FIRM
  dict set connections eco_join_$index [list $net_name $inst_name $pin $layer_name $box]
  puts [format "eco_join_%d: %s/%s to %s on %s at (%.2f, %.2f), %.1f um away" $index $inst_name $pin $net_name \
    $layer_name [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] [expr {$distance / double($dbu)}]]
}

# every other wire held as special wires
proc hold_net {net shapes} {
  set wire [$net getWire]
  if {[llength $shapes]} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - name x y
        odb::dbSBox_create $swire [eco_via $name] $x $y STRIPE
        continue
      }
      lassign $shape - layer_name x1 y1 x2 y2
      # The router takes a special wire's width from its even side; an odd side grows by one.
      if {($x2 - $x1) % 2} { incr x2 }
      if {($y2 - $y1) % 2} { incr y2 }
      set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
      odb::dbSBox_create $swire [[eco_tech] findLayer $layer_name] $x1 $y1 $x2 $y2 STRIPE $direction
    }
  }
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  $net setSpecial
}

set routed_nets [concat [dict keys $connections] $eco_new_nets]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $routed_nets} continue
  set name [$net getName]
  hold_net $net [expr {[dict exists $cut_shapes $name] ? [dict get $cut_shapes $name] : [wire_shapes $net]}]
  incr held
}
puts "held: $held nets as special wires; routed: [llength $routed_nets] nets"

# the route, on the changeable layers only
set layers [lmap layer $eco_changeable {expr {[[$tech findLayer $layer] getType] eq "ROUTING" ? $layer : [continue]}}]
set bottom [lindex $layers 0]
set top [lindex $layers end]
set_routing_layers -signal [expr {$bottom eq "Metal1" ? "Metal2" : $bottom}]-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(REPORTS)/eco_held_route_drc.rpt -verbose 1
# The held wires, as special wires, carry findings of their own (off-grid centre lines, patches
# taken alone), which the routes cannot cause: only a finding on a routed net counts. One between
# a connection and the net it joins is listed, since the join makes them one net.
set drc_file $::env(REPORTS)/eco_held_route_drc.rpt
set findings 0
set joined_findings 0
if {[file exists $drc_file]} {
  set f [open $drc_file]
  set lines [split [read $f] \n]
  close $f
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {![string match "violation type:*" $line]} continue
    set sources [lindex $lines [expr {$i + 1}]]
    set place [lindex $lines [expr {$i + 2}]]
    if {![string match "*srcs:*" $sources]} { error "unparsed finding in $drc_file: $sources" }
    set nets [regexp -all -inline {net:(\S+)} $sources]
    set names {}
    foreach {- name} $nets { lappend names [string map {\\ ""} $name] }
    set ours {}
    foreach name $names { if {$name in $routed_nets} { lappend ours $name } }
    if {![llength $ours]} continue
    set others [lmap name $names {expr {$name in $ours ? [continue] : $name}}]
    set own 0
    if {[llength $ours] == 1 && [dict exists $connections [lindex $ours 0]]} {
      set joined [string map {\\ ""} [lindex [dict get $connections [lindex $ours 0]] 0]]
      if {[llength $others] && [lsort -unique $others] eq [list $joined]} { set own 1 }
    }
    if {$own} {
      incr joined_findings
      puts "with the net it joins: $line $sources $place"
    } else {
      incr findings
      puts "finding: $line $sources $place"
    }
  }
}
puts "held route: $findings findings on routed nets, $joined_findings between a connection and its own net"
if {$findings} { error "the held route left $findings findings on routed nets, see $drc_file" }

# shapes of the new routes, checked and kept
set routed {}
foreach name $routed_nets {
  set net [$block findNet $name]
  set shapes [wire_shapes $net]
  if {![llength $shapes]} { error "$name was not routed" }
  foreach shape $shapes {
    foreach layer [shape_layers $shape] {
      if {$layer ni $eco_changeable && $layer ne "Cont"} { error "$name has a shape on $layer: $shape" }
    }
  }
  if {[dict exists $connections $name]} {
    lassign [dict get $connections $name] net_name inst_name pin layer_name box
    set target [list [list $layer_name {*}$box]]
    set reaches 0
    foreach shape $shapes { if {[shape_on_pin $shape $target]} { set reaches 1 } }
    if {!$reaches} { error "$name does not reach its target on $net_name" }
    dict lappend routed $net_name {*}$shapes
  } else {
    dict set routed $name $shapes
  }
}
set file [open $work/routed.tcl w]
puts $file "set eco_routed [list $routed]"
puts $file "set eco_connections [list $connections]"
close $file
write_def $work/held_route.def
