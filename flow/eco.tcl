# ECO round on the routed database: setup, hold and slew repairs, then a local reroute

read_db $::env(LAYOUT_IN)
source flow/setup.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS)
set base [file rootname $::env(LAYOUT_OUT)]
set stage [file tail $base]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# parasitics
# The round reads sign-off's own extraction of the routed database, one SPEF per corner named
# after the corner's Liberty (slow_1p08V_125C.spef and so on), so that it repairs what sign-off
# reports. Each is read under a name that its corner's scenes take, and once more for the plain
# corner of setup.tcl, whose scene the repairs time too.
if {![info exists ::env(ECO_SPEF_DIR)]} {
  error "ECO_SPEF_DIR must name the folder of sign-off's SPEF files of the routed database"
}
set scene_spef {}
dict for {corner suffix} $corner_suffix {
  set spef [glob -nocomplain $::env(ECO_SPEF_DIR)/[lindex $suffix 0].spef]
  if {[llength $spef] != 1 || [file size [lindex $spef 0]] == 0} {
    error "no SPEF for corner $corner in $::env(ECO_SPEF_DIR)"
  }
  read_spef -name signoff_$corner [lindex $spef 0]
  read_spef -corner $corner [lindex $spef 0]
  dict set scene_spef $corner signoff_$corner
}
source flow/modes.tcl

# The round must read the slack that sign-off read, or it would repair another timing. The two
# differ by a few ps where the port budgets' reference register differs. Setup may differ by up to
# 20 ps: where an SRAM output sets the worst setup path, as at 130 MHz, this session computes a
# slower edge at the macro's output pin than sign-off (0.136 against 0.100 ns at a 512x64 store's
# A_DOUT, from the same Liberty and SPEF), and the next gate's delay then reads 7 to 16 ps more
# (16 ps on release 1.6's read of u_image_lo).
# Hold, which the round repairs to a margin of a few ps, keeps the 5 ps bound.
set file [open [file dirname $::env(ECO_SPEF_DIR)]/report.json]
set report [read $file]
close $file
foreach {figure kind bound} {setup_slack_ns max 0.020 hold_slack_ns min 0.005} {
  if {![regexp "\"$figure\": (\[-0-9.eE+\]+)" $report -> signoff]} {
    error "no $figure in sign-off's report of the routed database"
  }
  set read [worst_slack -$kind]
  if {abs($read - $signoff) > $bound} {
    error "the round reads $figure [format %.4f $read] ns, sign-off [format %.4f $signoff] ns"
  }
}

report_worst_slack -max -digits 3 > $reports/${stage}_slack.txt
report_worst_slack -min -digits 3 >> $reports/${stage}_slack.txt
report_tns -max -digits 3 >> $reports/${stage}_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical_start.txt

# Each net's pins with their cells and places, so that only the nets whose pins change or
# move are routed again.
proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [list [$iterm getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repairs
# Setup and hold are repaired only where they fail, since the repair also pads ends that meet
# hold narrowly, and a clean database should come out of the round unchanged.
global_route -start_incremental

# SRAM clock pins
# The tree stage trims each SRAM clock pin into its window at the fast corner on placement
# estimates (repair_post_cts.tcl), which on release 1.3's layout read a store's launchers 60 ps
# later and its clock pin 36 ps earlier than sign-off's extraction: a pin behind a trim buffer came
# out 0.271 ns ahead and another 0.408 ns. The round sets the pins right on sign-off's parasitics,
# with the advance as make check_skew takes it: the mean halfway arrival of the flops that launch
# into the inputs that a pin captures (from the worst hold path into each input) less the pin's
# halfway arrival, at the fast corner. A pin further ahead than the window's top gets an
# sg13g2_buf_2 in front of it, placed at the pin, with the store's other clock pins on its net. A
# pin behind the window's bottom that a trim buffer of the tree stage drives, with other SRAM clock
# pins at most, loses that buffer. A pin that neither step can bring into the window is listed and
# left. The new wires are not in the SPEF, so a step is taken only where the buffer's delay at the
# fast corner, read in this session, keeps every pin that it moves inside the window.
set advance_low 0.30
set advance_high 0.40
set dbu [$block getDbUnitsPerMicron]
proc halfway_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 5 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}
proc sram_clock_advance {} {
  global macros
  set cells {}
  foreach clock_pin [sram_clock_pins] {
    dict set cells [get_full_name [get_property $clock_pin instance]] [get_property $clock_pin instance]
  }
  set macro_inputs [lmap pin [get_pins -of_objects [dict values $cells] -filter "direction == input"] {
    expr {[get_property $pin is_clock] ? [continue] : $pin}
  }]
  set captured {}
  foreach end [find_timing_paths -path_delay min -scenes func_fast -to $macro_inputs -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict lappend captured [get_full_name [[$end target_clk_path] pin]] [get_property $end endpoint]
  }
  set advance {}
  dict for {clock_pin inputs} $captured {
    set times {}
    foreach launcher [get_fanin -to $inputs -startpoints_only -only_cells] {
      set ref [get_property $launcher ref_name]
      if {$ref in $macros || [string match *lgcp* $ref]} continue
      foreach pin [get_pins -of_objects $launcher -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        set time [halfway_arrival $pin func_fast]
        if {$time ne ""} { lappend times $time }
      }
    }
    set pin_time [halfway_arrival [get_pins $clock_pin] func_fast]
    if {![llength $times] || $pin_time eq ""} continue
    dict set advance $clock_pin [expr {[tcl::mathop::+ {*}$times] / double([llength $times]) - $pin_time}]
  }
  return $advance
}
# A buffer taken out: its loads go back to its input net. That net keeps the wide rule only where
# it still drives a buffer, as the trunk check counts it.
proc take_out_buffer {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no buffer $name to take out" }
  set input_net NULL
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set output_net [$iterm getNet] }
  }
  if {$input_net eq "NULL" || $output_net eq "NULL"} { error "buffer $name is not connected" }
  unset_dont_touch $name
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  set drives_buffer 0
  foreach pin [get_pins -of_objects [get_nets [$input_net getName]] -filter "direction == input"] {
    set cell [lindex [get_lib_cells */[get_property [get_property $pin instance] ref_name]] 0]
    if {[get_property $cell is_buffer]} { set drives_buffer 1 }
  }
  if {!$drives_buffer} { $input_net setNonDefaultRule NULL }
}
proc cell_delay {inst scene} {
  set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
  expr {[halfway_arrival $output $scene] - [halfway_arrival $input $scene]}
}

set sram_steps [open $reports/${stage}_sram_clock.txt w]
puts $sram_steps "SRAM clock pins ahead of their launchers at the fast corner, sign-off's parasitics (ns)"
puts $sram_steps "window $advance_low to $advance_high"
set advances [sram_clock_advance]
set handled {}
dict for {clock_pin advance} $advances {
  set line [format "%-40s %7.3f" $clock_pin $advance]
  set net [get_nets -of_objects [get_pins $clock_pin]]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  if {[dict exists $handled $clock_pin]} {
    append line "  [dict get $handled $clock_pin]"
  } elseif {$advance > $advance_high} {
    # The buffer takes the macro's other clock pins on the net along, so that the trunk, which now
    # drives a buffer and takes the wide rule, ends at the buffer and not at the macro's edge: run
    # into the store's clock pins beside a default-width net, the wide net came out narrow for 15 um.
    set macro [get_property [get_pins $clock_pin] instance]
    set group [lmap pin [get_pins -of_objects $net -filter "direction == input"] {
      expr {[get_full_name [get_property $pin instance]] eq [get_full_name $macro] ? $pin : [continue]}
    }]
    # A store whose pins lie more than 50 ps apart splits them: the pins within 30 ps of this one take
    # a chain of their own, and the others theirs when the round reaches them, or stay where they are
    # inside the window. On the square outline bank 2's column store read 0.447 ns at A_CLK and 0.505
    # to 0.508 ns at its other three pins, more than one chain can bring inside the window; on the
    # main outline bank 3's read 0.344 and 0.372 ns at its port clocks and 0.413 ns at its BIST clocks.
    set group_advances [lmap pin $group {
      expr {[dict exists $advances [get_full_name $pin]] ? [dict get $advances [get_full_name $pin]] : $advance}
    }]
    if {[tcl::mathfunc::max {*}$group_advances] - [tcl::mathfunc::min {*}$group_advances] > 0.05} {
      set group [lmap pin $group value $group_advances { expr {abs($value - $advance) <= 0.03 ? $pin : [continue]} }]
    }
    lassign [[sta::sta_to_db_pin [get_pins $clock_pin]] getAvgXY] found x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $group -buffer_name sram_clock_eco \
      -net_name sram_clock_eco -location $location]
    set delay [cell_delay $buffer func_fast]
    set least [tcl::mathfunc::min {*}[lmap pin $group {
      expr {[dict exists $advances [get_full_name $pin]] ? [dict get $advances [get_full_name $pin]] : $advance}
    }]]
    # A store further ahead than one buffer can mend gets a chain, as many buffers as bring the middle
    # of its pins' advances nearest the window's middle: on the square outline the stores in the
    # columns ran up to 0.50 ns ahead.
    set most [tcl::mathfunc::max {*}[lmap pin $group {
      expr {[dict exists $advances [get_full_name $pin]] ? [dict get $advances [get_full_name $pin]] : $advance}
    }]]
    set count [expr {max(1, round((($least + $most) / 2.0 - ($advance_low + $advance_high) / 2.0) / $delay))}]
    while {$count > 1 && $least - $count * $delay < $advance_low} { incr count -1 }
    set buffers [list $buffer]
    for {set step 1} {$step < $count} {incr step} {
      lappend buffers [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $group -buffer_name sram_clock_eco \
        -net_name sram_clock_eco -location $location]
    }
    set delay [tcl::mathop::+ {*}[lmap cell $buffers { cell_delay $cell func_fast }]]
    # A chain that leaves the store's furthest pin over the window's top, with room under its nearest
    # pin, takes a slower cell in its last place, sg13g2_buf_1 or sg13g2_dlygate4sd1_1: of those that
    # bring every pin of the store inside, the one that puts the middle of its pins' advances nearest
    # the window's middle. On the square outline a store's four pins spread by 61 ps, one
    # sg13g2_buf_2 of 98 ps left three of them 10 to 18 ps over the top, and an sg13g2_buf_1 of 110 ps,
    # which fits on this session's reading, left them 3 to 6 ps over on the reading after the steps.
    set slower ""
    if {$most - $delay > $advance_high && $least - $delay >= $advance_low} {
      set last [lindex $buffers end]
      set best_gap ""
      set tried {}
      foreach master {sg13g2_buf_1 sg13g2_dlygate4sd1_1} {
        replace_cell $last $master
        set trial [tcl::mathop::+ {*}[lmap cell $buffers { cell_delay $cell func_fast }]]
        lappend tried [format "%s %.3f" $master $trial]
        set gap [expr {abs(($least + $most) / 2.0 - $trial - ($advance_low + $advance_high) / 2.0)}]
        if {$most - $trial <= $advance_high && $least - $trial >= $advance_low && ($best_gap eq "" || $gap < $best_gap)} {
          set best_gap $gap
          set slower $master
        }
      }
      replace_cell $last [expr {$slower eq "" ? "sg13g2_buf_2" : $slower}]
      set delay [tcl::mathop::+ {*}[lmap cell $buffers { cell_delay $cell func_fast }]]
      set slower [format " (last %s; tried %s)" [expr {$slower eq "" ? "sg13g2_buf_2" : $slower}] [join $tried {, }]]
    }
    if {$least - $delay < $advance_low} {
      foreach cell [lreverse $buffers] { take_out_buffer [get_full_name $cell] }
      append line "  ahead; a buffer's [format %.3f $delay] ns would end a pin of the store behind, left"
    } else {
      set names [lmap cell $buffers { get_full_name $cell }]
      set_dont_touch $names
      set driver_net [sta::sta_to_db_net $net]
      if {[$driver_net getNonDefaultRule] eq "NULL"} { $driver_net setNonDefaultRule [$block findNonDefaultRule clock_trunk] }
      foreach name [lrange $names 0 end-1] {
        set chain_net [[[$block findInst $name] findITerm X] getNet]
        $chain_net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
      }
      append line [format "  ahead; %s in front%s (%.3f ns), about %.3f" [join $names {, }] $slower $delay [expr {$advance - $delay}]]
      foreach pin $group {
        if {[get_full_name $pin] ne $clock_pin} {
          dict set handled [get_full_name $pin] [format "behind %s with %s (%.3f ns)" [join $names {, }] $clock_pin $delay]
        }
      }
    }
  } elseif {$advance < $advance_low} {
    # Buffers that drive SRAM clock pins alone come out one at a time, a trim buffer first and then,
    # where the pin is still behind, a leaf buffer of the tree: one buffer of 45 ps left release 1.4's
    # u_image_hi A_CLK at 0.288 ns.
    set steps 0
    while {$advance < $advance_low && $steps < 3} {
      set net [get_nets -of_objects [get_pins $clock_pin]]
      set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set sram_loads [lmap pin $loads { expr {[get_property [get_property $pin instance] ref_name] in $macros ? $pin : [continue]} }]
      if {![string match sg13g2_buf_* [get_property $driver ref_name]] || [llength $sram_loads] != [llength $loads]} {
        append line "  behind; no buffer drives it alone, left"
        break
      }
      set delay [cell_delay $driver func_fast]
      set furthest [tcl::mathfunc::max {*}[lmap pin $loads {
        expr {[dict exists $advances [get_full_name $pin]] ? [dict get $advances [get_full_name $pin]] : $advance}
      }]]
      if {$furthest + $delay > $advance_high} {
        append line "  behind; taking out [get_full_name $driver] ([format %.3f $delay] ns) would end a pin of its net ahead, left"
        break
      }
      set name [get_full_name $driver]
      take_out_buffer $name
      set advance [expr {$advance + $delay}]
      foreach pin $loads { dict set advances [get_full_name $pin] [expr {[dict exists $advances [get_full_name $pin]] ? [dict get $advances [get_full_name $pin]] + $delay : $advance}] }
      append line [format "  behind; %s taken out (%.3f ns), about %.3f" $name $delay $advance]
      incr steps
    }
  }
  puts $sram_steps $line
}
puts $sram_steps "\nafter the steps (new wires without parasitics)"
dict for {clock_pin advance} [sram_clock_advance] {
  puts $sram_steps [format "%-40s %7.3f" $clock_pin $advance]
}
close $sram_steps

# flash read capture trim
# The tree builder delivers the capture lead of cts.tcl unevenly between the lanes. On the square
# outline's first tree of release 1.10 sign-off's parasitics read the lanes' capture registers 21 to
# 117 ps ahead of the clk mean at the slow corner and the class 65 ps (slow) and 25 ps (fast) ahead,
# and 40 ps of lead in place of 57 moved the class by 2 ps. Where the outline file sets
# capture_floor (ns), the lane gate whose capture registers run earliest gets an sg13g2_buf_2 in
# front of its clock pin, one gate at a time, until the class's mean at the slow corner reaches the
# floor. This is done here, on sign-off's parasitics, since on the tree stage's estimate the route
# stage then padded 292 hold ends into the delayed registers, against 17 without the trim. The
# buffer's input net and its output net both drive cells, so both take the trunk's wide rule.
source $::env(OUTLINE_TCL)
proc capture_gate {pin} {
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match *slgcp* $master]} { return $cell }
    if {![string match sg13g2_buf_* $master]} { return "" }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}
proc capture_offsets {pins} {
  set mean [mean_clock_arrival clk func_slow]
  set offsets {}
  foreach pin $pins {
    lassign [rise_arrival $pin func_slow] clock time
    if {$clock ne "clk"} { error "capture trim: no clk arrival at [get_full_name $pin]" }
    set gate [capture_gate $pin]
    dict lappend offsets [expr {$gate eq "" ? "" : [$gate getName]}] [expr {$time - $mean}]
  }
  return $offsets
}
if {[info exists capture_floor]} {
  set capture_pins {}
  foreach pin [get_fanout -from [get_ports flash*_rdata*] -endpoints_only] {
    foreach clock_pin [get_pins -of_objects [get_property $pin instance] -filter "direction == input"] {
      if {[get_property $clock_pin is_clock]} { dict set capture_pins [get_full_name $clock_pin] $clock_pin }
    }
  }
  set capture_pins [dict values $capture_pins]
  set trunk_rule [$block findNonDefaultRule clock_trunk]
  set trim_report [open $reports/${stage}_capture_trim.txt w]
  puts $trim_report "Flash read capture trim: class mean against the clk mean at the slow corner, sign-off's parasitics (ps), floor [expr {1e3 * $capture_floor}]"
  for {set added 0} {1} {incr added} {
    set offsets [capture_offsets $capture_pins]
    set all [concat {*}[dict values $offsets]]
    set class_mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
    set earliest ""
    dict for {gate values} $offsets {
      if {$gate eq ""} continue
      set gate_mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
      if {$earliest eq "" || $gate_mean < [lindex $earliest 1]} { set earliest [list $gate $gate_mean [llength $values]] }
    }
    puts $trim_report [format "buffers %2d  class %+.1f  earliest gate %s %+.1f (%d registers)" $added \
      [expr {1e3 * $class_mean}] [lindex $earliest 0] [expr {1e3 * [lindex $earliest 1]}] [lindex $earliest 2]]
    if {$class_mean >= $capture_floor} break
    if {$earliest eq "" || $added >= 40} {
      close $trim_report
      error "capture trim: the class stays [format %.1f [expr {1e3 * $class_mean}]] ps behind the clk mean after $added buffers"
    }
    set clock_pin [[$block findInst [lindex $earliest 0]] findITerm CLK]
    set upper [$clock_pin getNet]
    lassign [$clock_pin getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [lindex $earliest 0]/CLK] \
      -buffer_name capture_clock -net_name capture_clock -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    set_dont_touch [get_full_name $buffer]
    $upper setNonDefaultRule $trunk_rule
    [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setNonDefaultRule $trunk_rule
  }
  close $trim_report
}

# register clock pins
# Sign-off's clocks check holds every register's clock pin to 150 ps of slew at the typical corner,
# and the timing folders below do not list it. A leaf whose routed net detours round a macro can pass
# the tree stage's estimate and still miss it: clk_leaf_573 read 0.21 ns on 1,193 um of wire where its
# pins span 240 um. The leaves are sized up as in the tree stage, here to 140 ps on sign-off's
# parasitics, before the repairs below time the new clock arrivals.
source flow/clock_tree.tcl
set leaf_slew 0.140
set leaf_report [open $reports/${stage}_leaves.txt w]
size_leaves func_typical $leaf_report

# A leaf still over at the largest size hands the loads beyond the widest gap along their longer
# axis, which is where the macro lies, to a buffer of their own at their centroid. A copy of the
# leaf beside it would add a load to a stage-2 driver that already drives eight. The leaf's net then
# drives a buffer and takes the trunk's wide rule.
foreach inst [$block getInsts] {
  if {![regexp {^a?clk_leaf_\d+$} [$inst getName]]} continue
  set leaf_net [[$inst findITerm X] getNet]
  if {[load_slew $leaf_net func_typical] <= $leaf_slew} continue
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$leaf_net getName]] -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $pin]
  }
  if {[llength $loads] < 2} { error "leaf [$inst getName] has [llength $loads] loads" }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $loads]
  set cut 1
  for {set index 2} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    set widest [expr {[lindex $sorted $cut $axis] - [lindex $sorted [expr {$cut - 1}] $axis]}]
    if {$gap > $widest} { set cut $index }
  }
  set low [lrange $sorted 0 [expr {$cut - 1}]]
  set high [lrange $sorted $cut end]
  set place [expr {[lindex [$inst getLocation] $axis] / double($dbu)}]
  set far [expr {abs($place - [lindex $low end $axis]) > abs($place - [lindex $high 0 $axis]) ? $low : $high}]
  set spot [list [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 0}]] / [llength $far]}] \
    [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]]
  set buffer [insert_buffer -buffer_cell $leaf_cell -load_pins [lmap load $far {lindex $load 2}] \
    -buffer_name [$inst getName]_far -net_name [$inst getName]_far -location $spot]
  set buffer [$block findInst [get_full_name $buffer]]
  set_dont_touch [$buffer getName]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  $leaf_net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
  puts $leaf_report "leaf [$inst getName]: [llength $far] of [llength $loads] loads behind [$buffer getName] across the gap"
}
close $leaf_report

# Sign-off times the slow corner with 12% more wire capacitance than the nominal rules of the
# estimates, so slew and capacitance keep a margin of 15% here.
repair_design -slew_margin 15 -cap_margin 15
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0.02
}
# The new cells' own wires are not in the SPEF, so a hold miss is repaired with a small margin. The
# round may read hold up to 5 ps above sign-off (the bound checked above), so it repairs once its worst
# end is under 5 ps: at 130 MHz sign-off read -0.9 ps where this round read +0.3 ps.
if {[worst_slack -min] < 0.005} {
  repair_hold 0.01 0.0
}

# Sign-off's timing folders of the routed database list its slew and capacitance misses. Fifteen nets
# whose names in sign-off's SPEF differ from the database's are read without parasitics here, so
# repair_design can miss what sign-off finds: at 130 MHz an inverter driving six pins read 2.512 ns of
# slew at an and2's input (limit 2.507 ns) at sign-off and none here. Each listed net's driver is sized
# up by one step of its own function.
set signoff_timing [file join [file dirname $::env(ECO_SPEF_DIR)] timing]
set missed_nets {}
foreach report [glob -nocomplain $signoff_timing/*/*/max_slew.rpt $signoff_timing/*/*/max_capacitance.rpt] {
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s+[-0-9.eE+]+\s+[-0-9.eE+]+\s+[-0-9.eE+]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { error "sign-off's $report names $pin_name, which the database lacks" }
    set net [get_nets -of_objects $pin]
    if {[lsearch -exact $missed_nets [get_full_name $net]] < 0} { lappend missed_nets [get_full_name $net] }
  }
  close $file
}
foreach net_name $missed_nets {
  set drivers [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
  if {[llength $drivers] != 1} { error "net $net_name has [llength $drivers] drivers" }
  set inst [get_cells -of_objects $drivers]
  set master [get_property $inst ref_name]
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> family drive]} { error "cannot size $master up" }
  set stronger {}
  foreach cell [get_lib_cells */${family}_*] {
    set name [get_name $cell]
    if {[regexp "^${family}_(\\d+)\$" $name -> other] && $other > $drive && [get_property $cell dont_use] == 0} {
      if {$stronger eq "" || $other < [lindex $stronger 1]} { set stronger [list $name $other] }
    }
  }
  if {$stronger ne ""} {
    replace_cell $inst [lindex $stronger 0]
    puts "ECO: $net_name, sign-off's electrical miss: [get_full_name $inst] $master -> [lindex $stronger 0]"
    continue
  }
  # The kit has one size of clock gate. A gate over its load is copied instead, and the copy, fed
  # and enabled as the gate, takes the loads on the far side of the longer axis.
  if {![string match *slgcp* $master]} { error "no stronger cell than $master for net $net_name" }
  set gate [$block findInst [get_full_name $inst]]
  set gated [$gate findITerm GCLK]
  set loads {}
  foreach iterm [[$gated getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
  }
  if {[llength $loads] < 2} { error "clock gate [$gate getName] on net $net_name has [llength $loads] loads" }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set far [lrange [lsort -real -index $axis $loads] [expr {[llength $loads] / 2}] end]
  set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_split]
  foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
  set copy_net [odb::dbNet_create $block [$gate getName]_split_net]
  $copy_net setSigType CLOCK
  if {[[$gated getNet] getNonDefaultRule] ne "NULL"} { $copy_net setNonDefaultRule [[$gated getNet] getNonDefaultRule] }
  [$copy findITerm GCLK] connect $copy_net
  set sum_x 0.0
  set sum_y 0.0
  foreach load $far {
    lassign $load x y iterm
    $iterm disconnect
    $iterm connect $copy_net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $copy setLocation [expr {int($sum_x / [llength $far])}] [expr {int($sum_y / [llength $far])}]
  $copy setPlacementStatus PLACED
  puts "ECO: $net_name, sign-off's electrical miss: [$gate getName] has no stronger size, [llength $far] of [llength $loads] loads moved to [$copy getName]"
}

keep_port_buffers

# The cells that kept their master are locked while legalizing, so that only the new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# reroute
# Wires of the changed nets are removed, and the router starts them afresh from new guides.
set changed 0
set after [net_pins]
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
}
puts "ECO: $changed nets to route again"

# A net that the trim turned into a trunk net keeps to Metal3 to Metal5 like the others, by the
# route stage's hook. Without it, a 20 um trunk net between two trim buffers ran on Metal1.
if {[info exists ::env(ROUTE_HOOK)]} {
  set trunk_nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { lappend trunk_nets [$net getName] }
  }
  source $::env(ROUTE_HOOK)
}
global_route -end_incremental
detailed_route -output_drc $reports/${stage}_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# antennas and fill
# setup.tcl keeps the diode and fill cells away from the repairs. These steps place them by name.
unset_dont_use sg13g2_antennanp
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas -report_file $reports/${stage}_antenna_$round.rpt] == 0} break
  repair_antennas sg13g2_antennanp -ratio_margin 20
  global_connect
  detailed_route -output_drc $reports/${stage}_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
}
unset_dont_use $fill_cells
filler_placement $fill_cells
global_connect
check_placement

write_db $::env(LAYOUT_OUT)
write_def $base.def

set file [open $reports/${stage}_slack.txt a]
puts $file "\nthe round changed $changed nets; the final stage and sign-off time the result"
close $file
