# Wire shapes of a routed net, for the metal-only ECO's held-mask routing
#
# A shape is {rect LAYER X1 Y1 X2 Y2} or {via NAME X Y}. Shapes come from the database's own
# iterator, so a segment carries its end extensions, and a net's shapes encoded again give the
# same rectangles and vias.

proc eco_tech {} { [ord::get_db] getTech }

proc eco_via {name} {
  set via [[eco_tech] findVia $name]
  if {$via eq "NULL"} { error "no technology via $name" }
  return $via
}

proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { error "[$net getName]: a block via, which the held route does not carry" }
      set box [$via getBBox]
      lappend shapes [list via [$via getName] [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
    } else {
      lappend shapes [list rect [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# {LAYER X1 Y1 X2 Y2} boxes of a shape, the cut too
array set ::eco_via_boxes {}
proc shape_boxes {shape} {
  if {[lindex $shape 0] eq "rect"} { return [list [lrange $shape 1 end]] }
  lassign $shape - name x y
  if {![info exists ::eco_via_boxes($name)]} {
    set boxes {}
    foreach box [[eco_via $name] getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set ::eco_via_boxes($name) $boxes
  }
  set placed {}
  foreach box $::eco_via_boxes($name) {
    lassign $box layer x1 y1 x2 y2
    lappend placed [list $layer [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]]
  }
  return $placed
}

proc shape_layers {shape} {
  set layers {}
  foreach box [shape_boxes $shape] { lappend layers [lindex $box 0] }
  return $layers
}

# boxes on one layer that overlap or touch
proc boxes_touch {a b} {
  lassign $a la ax1 ay1 ax2 ay2
  lassign $b lb bx1 by1 bx2 by2
  expr {$la eq $lb && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc shapes_touch {a b} {
  foreach box_a [shape_boxes $a] {
    foreach box_b [shape_boxes $b] {
      if {[boxes_touch $box_a $box_b]} { return 1 }
    }
  }
  return 0
}

# pin boxes of an instance pin, placed
proc pin_boxes {iterm} {
  set boxes {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} continue
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc shape_on_pin {shape pin_boxes} {
  foreach box [shape_boxes $shape] {
    foreach pin $pin_boxes {
      if {[boxes_touch $box $pin]} { return 1 }
    }
  }
  return 0
}

# Encode shapes into a net's wire, after what it holds or in place of it. A rectangle as wide as
# its layer's wire is a segment between its centre line's ends; any other is a patch.
proc encode_shapes {net shapes {append 0}} {
  set tech [eco_tech]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
    set append 0
  }
  set encoder [odb::dbWireEncoder]
  if {$append} { $encoder append $wire } else { $encoder begin $wire }
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - name x y
      set via [eco_via $name]
      $encoder newPath [$via getBottomLayer] ROUTED
      $encoder addPoint $x $y
      $encoder addTechVia $via
      continue
    }
    lassign $shape - layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    set width [$layer getWidth]
    set half [expr {$width / 2}]
    set dx [expr {$x2 - $x1}]
    set dy [expr {$y2 - $y1}]
    $encoder newPath $layer ROUTED
    if {$dy == $width && $dx > $width && $width % 2 == 0} {
      set y [expr {$y1 + $half}]
      $encoder addPoint [expr {$x1 + $half}] $y
      $encoder addPoint [expr {$x2 - $half}] $y
    } elseif {$dx == $width && $dy > $width && $width % 2 == 0} {
      set x [expr {$x1 + $half}]
      $encoder addPoint $x [expr {$y1 + $half}]
      $encoder addPoint $x [expr {$y2 - $half}]
    } else {
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
      $encoder addPoint $x $y
      $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
    }
  }
  $encoder end
}

proc shapes_key {shapes} { lsort $shapes }

# Pieces of a net that land on a pin leaving it: the shapes on the pin, then each shape next to a
# removed one that the remaining pins do not need to stay connected, on the layers that may change.
proc eco_root {i} {
  upvar 1 parent parent
  while {$parent($i) != $i} { set i $parent($i) }
  return $i
}

proc pins_connected {shapes keep pins} {
  # union-find over kept shapes and pins
  set n [llength $shapes]
  for {set i 0} {$i < $n + [llength $pins]} {incr i} { set parent($i) $i }
  set kept {}
  for {set i 0} {$i < $n} {incr i} { if {[dict exists $keep $i]} { lappend kept $i } }
  foreach i $kept {
    foreach j $kept {
      if {$j <= $i} continue
      if {[shapes_touch [lindex $shapes $i] [lindex $shapes $j]]} { set parent([eco_root $i]) [eco_root $j] }
    }
    set p $n
    foreach pin $pins {
      if {[shape_on_pin [lindex $shapes $i] $pin]} {
        set parent([eco_root $i]) [eco_root $p]
        set reached($p) 1
      }
      incr p
    }
  }
  set roots {}
  set p $n
  foreach pin $pins {
    # a pin that no kept shape touches
    if {![info exists reached($p)]} { return 0 }
    dict set roots [eco_root $p] 1
    incr p
  }
  expr {[dict size $roots] <= 1}
}

proc prune_net {net leaving_boxes changeable} {
  set shapes [wire_shapes $net]
  # the pins that the wire reaches today; a pin that joins the net in this change has none yet
  set pins {}
  foreach iterm [$net getITerms] {
    set boxes [pin_boxes $iterm]
    foreach shape $shapes {
      if {[shape_on_pin $shape $boxes]} { lappend pins $boxes; break }
    }
  }
  set keep {}
  set removed {}
  set queue {}
  set i 0
  foreach shape $shapes {
    if {[shape_on_pin $shape $leaving_boxes]} {
      dict set removed $i 1
      lappend queue $i
    } else {
      dict set keep $i 1
    }
    incr i
  }
  if {![dict size $removed]} { error "[$net getName]: no wire lands on the pin that leaves it" }
  set held {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    for {set j 0} {$j < [llength $shapes]} {incr j} {
      if {![dict exists $keep $j]} continue
      if {![shapes_touch [lindex $shapes $current] [lindex $shapes $j]]} continue
      set shape [lindex $shapes $j]
      set free 1
      foreach layer [shape_layers $shape] { if {$layer ni $changeable} { set free 0 } }
      set trial [dict remove $keep $j]
      if {!$free} {
        # a piece that the pins no longer need, but on a held layer: it stays, and is listed
        if {[pins_connected $shapes $trial $pins]} { dict set held $j 1 }
        continue
      }
      if {[pins_connected $shapes $trial $pins]} {
        set keep $trial
        dict set removed $j 1
        lappend queue $j
      }
    }
  }
  if {[llength $pins] && ![pins_connected $shapes $keep $pins]} {
    error "[$net getName]: its remaining pins are no longer connected"
  }
  set kept_shapes {}
  set removed_shapes {}
  for {set j 0} {$j < [llength $shapes]} {incr j} {
    if {[dict exists $keep $j]} { lappend kept_shapes [lindex $shapes $j] } else { lappend removed_shapes [lindex $shapes $j] }
  }
  encode_shapes $net $kept_shapes
  if {[shapes_key [wire_shapes $net]] ne [shapes_key $kept_shapes]} {
    error "[$net getName]: the wire encoded again differs from its kept shapes"
  }
  set held_shapes {}
  foreach j [dict keys $held] { lappend held_shapes [lindex $shapes $j] }
  list $removed_shapes $held_shapes
}

# shapes of a net on the held layers, as a sorted list
proc held_shapes {net layers} {
  set found {}
  foreach shape [wire_shapes $net] {
    foreach layer [shape_layers $shape] {
      if {$layer in $layers} { lappend found $shape; break }
    }
  }
  lsort $found
}

proc shape_length {shape} {
  if {[lindex $shape 0] ne "rect"} { return 0 }
  lassign $shape - - x1 y1 x2 y2
  expr {max($x2 - $x1, $y2 - $y1)}
}
