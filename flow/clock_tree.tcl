# Planned lower levels of the clock tree, sourced by cts.tcl
#
# Every register sits two stages below the levels that the tree builder makes: a leaf buffer with up
# to eight registers, and a stage-2 driver, which is a clock gate or a buffer over up to eight free
# leaves. A gate whose leaves spread over 600 um is copied, each copy driving a compact share of
# them, so no gate drives a long net. Copies over 250 um gave 153 copies, whose clock pins and the
# branches to them run while the gates are shut, and MBIST drew 0.5 mW more than release 1.5. The
# SRAM clock pins hang on branches of their own off the trunk end, and a short chain of trunk cells
# sets the registers' tree behind them.

set tree_fanout 8
set gate_direct 4
set direct_span 60.0
set gate_leaves 8
set gate_span 600.0
set leaf_span 400.0
set leaf_cell sg13g2_buf_4
set stage2_cell sg13g2_buf_8
set gate_buffered 2
set macro_cell sg13g2_buf_8

proc tree_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "clock tree: no cell $name" }
  return $master
}

proc iterm_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Splits items {x y payload} into ceil(n / cap) groups of near-equal size by cutting the longer
# side at the count's share, so groups stay compact and fill to the cap.
proc split_groups {items cap} {
  set count [llength $items]
  set groups [expr {($count + $cap - 1) / $cap}]
  if {$groups <= 1} { return [list $items] }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set first_groups [expr {$groups / 2}]
  set first [expr {int(round($count * double($first_groups) / $groups))}]
  set first [expr {min($first, $cap * $first_groups)}]
  set first [expr {max($first, $count - $cap * ($groups - $first_groups))}]
  concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $cap] \
         [split_groups [lrange $sorted $first end] $cap]
}

# split_groups, then groups wider than span (half perimeter, um) cut again
proc split_compact {items cap span} {
  set result {}
  foreach group [split_groups $items $cap] {
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$extent > $span && [llength $group] > 1} {
      set result [concat $result [split_compact $group [expr {([llength $group] + 1) / 2}] $span]]
    } else {
      lappend result $group
    }
  }
  return $result
}

# split_compact, then, where the outline file sets leaf_clear_of_macros, a group with two members on
# opposite sides of a macro cut again. On the square outline a leaf north
# of u_image_lo held one register south of it: its net ran 1,300 um round the macro, and the router
# wrote most of it at default width once the round after routing made it drive a buffer.
proc through_macro {x0 y0 x1 y1} {
  global tree_macro_boxes
  if {![info exists tree_macro_boxes]} {
    set tree_macro_boxes {}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend tree_macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }
  }
  foreach box $tree_macro_boxes {
    lassign $box left bottom right top
    foreach {a0 b0 a1 b1 low high side_low side_high} [list $x0 $y0 $x1 $y1 $left $right $bottom $top $y0 $x0 $y1 $x1 $bottom $top $left $right] {
      # a line from one side of the box (b below side_low) to the other (b above side_high), crossing
      # between low and high
      if {!(($b0 <= $side_low && $b1 >= $side_high) || ($b1 <= $side_low && $b0 >= $side_high))} continue
      set middle [expr {($side_low + $side_high) / 2.0}]
      set a [expr {$a0 + ($a1 - $a0) * ($middle - $b0) / ($b1 - $b0)}]
      if {$a > $low && $a < $high} { return 1 }
    }
  }
  return 0
}

proc split_clear {items cap span} {
  global leaf_clear_of_macros
  set groups [split_compact $items $cap $span]
  if {![info exists leaf_clear_of_macros] || !$leaf_clear_of_macros} { return $groups }
  set result {}
  foreach group $groups {
    set across 0
    foreach first $group {
      foreach second $group {
        if {[through_macro {*}[lrange $first 0 1] {*}[lrange $second 0 1]]} { set across 1 }
      }
    }
    if {$across && [llength $group] > 1} {
      set result [concat $result [split_clear $group [expr {([llength $group] + 1) / 2}] $span]]
    } else {
      lappend result $group
    }
  }
  return $result
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# A cell at x y (um) whose input joins net input (or stays open) and whose new output net is
# returned; the cell stays PLACED for the detailed placement.
proc tree_cell {master_name name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [tree_master $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  if {$input ne ""} { [$inst findITerm A] connect $input }
  set left [expr {int($x * $dbu - [$master getWidth] / 2)}]
  set bottom [expr {int($y * $dbu - [$master getHeight] / 2)}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  return $net
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# A leaf buffer at the centre of a group of sinks {x y iterm}, fed from input (or left open)
proc leaf {name group input} {
  global leaf_cell
  lassign [centroid $group] x y
  set net [tree_cell $leaf_cell $name $x $y $input]
  foreach item $group { move_load [lindex $item 2] $net }
  list $x $y [[[ord::get_db_block] findInst $name] findITerm A]
}

# The levels of one clock below the net root, named by prefix. Returns {stage counts}.
proc build_tree {prefix root} {
  global tree_fanout gate_direct direct_span gate_leaves gate_span leaf_span leaf_cell stage2_cell gate_buffered tree_macro_pins
  set block [ord::get_db_block]
  set flops {}
  set spare_flops {}
  set gates {}
  set inverters {}
  set macro_pins {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macro_pins $iterm
    } elseif {[string match *slgcp* [$master getName]]} {
      lappend gates $inst
    } elseif {[string match sg13g2_inv_* [$master getName]]} {
      lappend inverters [concat [iterm_xy $iterm] [list $iterm]]
    } elseif {[regexp {^spare_([a-z0-9]+)_} [$inst getName]  -> cluster]} {
      dict lappend spare_flops $cluster [concat [iterm_xy $iterm] [list $iterm]]
    } else {
      lappend flops [concat [iterm_xy $iterm] [list $iterm]]
    }
  }
  set counts {}

  # leaves of the free registers
  set leaf_items {}
  set index 0
  foreach group [split_clear $flops $tree_fanout $leaf_span] {
    lappend leaf_items [leaf ${prefix}_leaf_$index $group ""]
    incr index
  }

  # Each spare cluster's flops get a leaf of their own at the cluster. Cut in with the registers,
  # they shared leaves whose drivers lay up to 170 um away in the sparse south strip.
  dict for {cluster group} $spare_flops {
    lappend leaf_items [leaf ${prefix}_leaf_spare_$cluster $group ""]
  }
  dict set counts spare_leaves [dict size $spare_flops]
  dict set counts leaf $index

  # A falling-edge register's clock inverter (the reset notice's) stands in a leaf's place, on a
  # stage-2 net, so that its own output is the leaf net.
  foreach item $inverters {
    set output [[[[lindex $item 2] getInst] findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {![$load isInputSignal]} continue
      set load_master [[$load getInst] getMaster]
      if {[$load_master isBlock] || [string match *slgcp* [$load_master getName]] || [string match sg13g2_inv_* [$load_master getName]]} {
        error "clock tree: inverter [[[lindex $item 2] getInst] getName] drives [[$load getInst] getName], not a register"
      }
    }
    lappend leaf_items $item
  }
  dict set counts inverters [llength $inverters]

  # gates: a small group is driven straight, a larger one through leaves, and a gate with more
  # than eight leaves is copied, each copy driving a compact share of them
  set stage2_items {}
  set copies 0
  set gate_drives 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match *slgcp* [[[$iterm getInst] getMaster] getName]]} {
        error "clock tree: [$gate getName] drives another clock gate"
      }
      lappend sinks [concat [iterm_xy $iterm] [list $iterm]]
    }
    set clock_pin [$gate findITerm CLK]
    set xs [lmap item $sinks {lindex $item 0}]
    set ys [lmap item $sinks {lindex $item 1}]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $gate_direct && $extent <= $direct_span} {
      lappend leaf_items [concat [iterm_xy $clock_pin] [list $clock_pin]]
      continue
    }
    set leaves {}
    foreach group [split_clear $sinks $tree_fanout $leaf_span] {
      lappend leaves [concat [centroid $group] [list $group]]
    }
    set copy 0
    foreach share [split_compact $leaves $gate_leaves $gate_span] {
      if {$copy == 0} {
        set cell $gate
        set gated $output
      } else {
        set cell [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$copy]
        foreach pin {GATE SCE} { [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set gated [odb::dbNet_create $block [$gate getName]_copy${copy}_net]
        $gated setSigType CLOCK
        [$cell findITerm GCLK] connect $gated
        incr copies
      }
      lassign [centroid $share] x y
      set dbu [$block getDbUnitsPerMicron]
      $cell setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
      $cell setPlacementStatus PLACED
      # The kit's clock gates come in one size. A gate that fed three to eight leaves itself read
      # 0.45 to 0.99 ns of slew at the slow corner on sign-off's parasitics, which made its registers
      # 70 to 110 ps later against the clock's mean at slow than at fast, while the tree builder
      # balances one corner. Such a gate drives its leaves through a stage-2 buffer beside it.
      set drive $gated
      if {[llength $share] > $gate_buffered} {
        set drive [tree_cell $stage2_cell [$cell getName]_drive $x $y $gated]
        incr gate_drives
      }
      foreach item $share {
        leaf ${prefix}_leaf_$index [lindex $item 2] $drive
        incr index
      }
      if {$copy > 0} { [$cell findITerm CLK] connect $root }
      lappend stage2_items [list $x $y [$cell findITerm CLK]]
      incr copy
    }
  }
  dict set counts leaf $index
  dict set counts gate_copies $copies
  dict set counts gate_drives $gate_drives

  # stage 2 buffers over the free leaves and the small gates
  set number 0
  foreach group [split_groups $leaf_items $tree_fanout] {
    lassign [centroid $group] x y
    set net [tree_cell $stage2_cell ${prefix}_stage2_$number $x $y ""]
    foreach item $group { move_load [lindex $item 2] $net }
    lappend stage2_items [list $x $y [[$block findInst ${prefix}_stage2_$number] findITerm A]]
    incr number
  }
  dict set counts stage2 [expr {[llength $stage2_items]}]

  set tree_macro_pins($prefix) $macro_pins
  set top {}
  foreach item $stage2_items { lappend top [lindex $item 2] }
  dict set counts top [llength $top]
  list $counts $top
}

# SRAM clock pins on branches of their own off the trunk end: a cell at each macro's pins, and a
# level above those where the trunk end would drive more than seven of them. A cell shared by two
# single-port macros ran its net 800 um, with 0.5 ns of slew at one pin.
proc macro_branches {prefix root pins} {
  global macro_cell tree_fanout
  if {![llength $pins]} { return 0 }
  set block [ord::get_db_block]
  set items {}
  foreach iterm $pins { lappend items [concat [iterm_xy $iterm] [list $iterm]] }
  set number 0
  set inputs {}
  set by_macro {}
  foreach item $items { dict lappend by_macro [[[lindex $item 2] getInst] getName] $item }
  foreach group [dict values $by_macro] {
    lassign [centroid $group] x y
    set name ${prefix}_macro_$number
    set net [tree_cell $macro_cell $name $x $y ""]
    foreach item $group { move_load [lindex $item 2] $net }
    lappend inputs [list $x $y [[$block findInst $name] findITerm A]]
    incr number
  }
  if {[llength $inputs] > $tree_fanout - 1} {
    set upper 0
    set next {}
    foreach group [split_groups $inputs $tree_fanout] {
      lassign [centroid $group] x y
      set name ${prefix}_macro_branch_$upper
      set net [tree_cell sg13g2_buf_16 $name $x $y ""]
      foreach item $group { move_load [lindex $item 2] $net }
      lappend next [list $x $y [[$block findInst $name] findITerm A]]
      incr upper
      incr number
    }
    set inputs $next
  }
  foreach item $inputs { [lindex $item 2] connect $root }
  return $number
}

# Trunk cells between the trunk end and the registers' tree, placed at the trunk end
proc register_chain {prefix root top count} {
  global trunk_cell
  set driver [[$root getFirstOutput] getInst]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$driver getLocation] x y
  set net $root
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [tree_cell $trunk_cell ${prefix}_chain_$stage [expr {$x / double($dbu) + 6 * ($stage + 1)}] \
      [expr {$y / double($dbu)}] $net]
  }
  foreach iterm $top { move_load $iterm $net }
  return $net
}

# Leaf sizing
# Sign-off holds every register's clock pin to 150 ps of slew at the typical corner. A leaf whose
# pins read over leaf_slew on the placement estimate is sized up a step at a time, since routed
# wires come out a little longer than the estimate.
set leaf_slew 0.110
set leaf_steps {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc load_slew {net scene} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    with_output_to_variable text { report_slews -scenes $scene $pin }
    foreach {match rise fall} [regexp -all -inline {([0-9.]+):([0-9.]+)} $text] {
      set worst [expr {max($worst, $rise, $fall)}]
    }
  }
  return $worst
}

proc size_leaves {scene report} {
  global leaf_slew leaf_steps
  set resized 0
  set over 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^a?clk_leaf_} [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    while 1 {
      set slew [load_slew $net $scene]
      set step [lsearch $leaf_steps [[$inst getMaster] getName]]
      if {$slew <= $leaf_slew || $step < 0 || $step == [llength $leaf_steps] - 1} break
      replace_cell [get_cells [$inst getName]] [lindex $leaf_steps [expr {$step + 1}]]
      incr resized
    }
    if {$slew > $leaf_slew} {
      incr over
      puts $report [format "leaf %s: %.3f ns at its pins with %s" [$inst getName] $slew [[$inst getMaster] getName]]
    }
  }
  puts $report "leaf sizing: $resized steps, $over leaves still over [format %.3f $leaf_slew] ns"
}
