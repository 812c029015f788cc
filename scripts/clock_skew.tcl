# Clock skew at the flop endpoints and SRAM clock pins of a routed layout, with sign-off's parasitics

source [file join [file dirname [info script]] clock_edges.tcl]

set corners {slow fast}
set skew_scenes {func_slow func_fast shift_slow shift_fast}
set clk_classes {{scan hop (SCD)} {flop D, clk to clk} {flop D, input port to clk}}

proc mean {values} {
  if {![llength $values]} { return "" }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc ps {value} {
  if {$value eq ""} { return "-" }
  format "%+.0f" [expr {1e12 * $value}]
}

proc share {count total} {
  if {!$total} { return "-" }
  format "%.0f%%" [expr {100.0 * $count / $total}]
}

set cell_kinds {}
proc cell_kind {ref} {
  global cell_kinds
  if {![dict exists $cell_kinds $ref]} {
    set kind other
    if {[string match *lgcp* $ref]} {
      set kind gate
    } else {
      set cell [get_lib_cells -quiet */$ref]
      if {$cell ne "" && ([get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter])} {
        set kind buffer
      }
    }
    dict set cell_kinds $ref $kind
  }
  dict get $cell_kinds $ref
}

# Nearest clock gate above a clock pin, walking up through buffers and inverters; empty when the
# walk reaches a port or another cell first
set net_gate {}
set clock_nets {}
proc gate_above {pin} {
  global net_gate clock_nets
  set walked {}
  set gate ""
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne ""} {
    set name [get_full_name $net]
    if {[dict exists $net_gate $name]} {
      set gate [dict get $net_gate $name]
      break
    }
    lappend walked $name
    dict set clock_nets $name $net
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set inst [get_property $driver instance]
    set kind [cell_kind [get_property $inst ref_name]]
    if {$kind eq "gate"} {
      set gate [get_full_name $inst]
      break
    }
    if {$kind ne "buffer"} break
    set net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  }
  foreach name $walked { dict set net_gate $name $gate }
  return $gate
}

# Early and late arrival of the rising clock edge at a clock pin in every scene:
# {scene {clock NAME min SECONDS max SECONDS}}. The scene and clock are read from the path's tag,
# which the timer prints as index, scene, edge and side, clock, clock edge.
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \^(min|max) (\S+) \^ \(clock prop\)} [$path tag] -> scene -> clock]} continue
      dict set found $scene clock $clock
      dict set found $scene $side [$path arrival]
    }
    $paths finish
  }
  return $found
}

proc pin_arrival {pin scene side} {
  global arrivals
  if {![dict exists $arrivals $pin $scene $side]} { error "no clock arrival at $pin in $scene" }
  dict get $arrivals $pin $scene $side
}

set status [catch {
  set started [clock seconds]

  # limits
  set max_mean_skew ""
  if {[info exists ::env(MAX_MEAN_SKEW_PS)] && $::env(MAX_MEAN_SKEW_PS) ne ""} {
    if {![string is double -strict $::env(MAX_MEAN_SKEW_PS)]} { error "MAX_MEAN_SKEW_PS must be a number of ps" }
    set max_mean_skew [expr {$::env(MAX_MEAN_SKEW_PS) * 1e-12}]
  }
  set advance_range {}
  if {[info exists ::env(SRAM_ADVANCE_PS)] && $::env(SRAM_ADVANCE_PS) ne ""} {
    set advance_range [split $::env(SRAM_ADVANCE_PS) ,]
    if {[llength $advance_range] != 2 || ![string is double -strict [lindex $advance_range 0]]
        || ![string is double -strict [lindex $advance_range 1]]} {
      error "SRAM_ADVANCE_PS must be two numbers of ps, low and high, as in 50,150"
    }
    set advance_range [lmap value $advance_range { expr {$value * 1e-12} }]
  }

  file delete -force $::env(REPORT)
  read_db $::env(ODB)
  source flow/setup.tcl

  # sign-off's parasitics, or with ESTIMATE=placement the placement estimate of a database before
  # routing, whose port classes then count from the session's own reference
  set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : ""}]
  if {$estimate ni {"" placement}} { error "ESTIMATE is $estimate, not placement" }
  if {$estimate eq ""} {
  set scene_spef {}
  dict for {corner suffix} $corner_suffix {
    set spef $::env(SPEF_DIR)/[lindex $suffix 0].spef
    if {![file isfile $spef] || ![file readable $spef] || [file size $spef] == 0} {
      error "cannot read the SPEF of the $corner corner, $spef"
    }
    if {[catch {read_spef -name signoff_$corner $spef} message]} {
      error "cannot read the SPEF of the $corner corner, $spef ($message)"
    }
    dict set scene_spef $corner signoff_$corner
  }
  }
  source flow/modes.tcl
  if {$estimate eq "placement"} { estimate_parasitics -placement }

  # clock pins
  # Flops, clock gates and SRAM clock pins all come from the timer's register list. The SRAMs'
  # BIST clock pins are added from the cells, in case a clock pin does not appear there.
  set macro_cells {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] in $macros} { dict set macro_cells [get_full_name $cell] $cell }
  }
  set macro_cells [lsort -dictionary -stride 2 $macro_cells]
  if {![dict size $macro_cells]} { error "no SRAM macros found" }
  set macro_clock_pins {}
  dict for {cell_name cell} $macro_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} { dict lappend macro_clock_pins $cell_name $pin }
    }
    if {![dict exists $macro_clock_pins $cell_name]} { error "no clock pin found on $cell_name" }
  }
  set clock_pins [all_registers -clock_pins]
  foreach pins [dict values $macro_clock_pins] { lappend clock_pins {*}$pins }

  # clock arrivals
  # mid is halfway between the early and the late arrival, which is how the flow measures the tree.
  set arrivals {}
  set flop_clock_pin {}
  set flop_pins {}
  set falling_cells {}
  foreach pin $clock_pins {
    set name [get_full_name $pin]
    if {[dict exists $arrivals $name]} continue
    set found [clock_arrivals $pin]
    if {![dict size $found] && [falling_only $pin]} {
      dict set falling_cells [get_full_name [get_property $pin instance]] $name
      continue
    }
    dict for {scene times} $found {
      if {![dict exists $times min] || ![dict exists $times max]} continue
      dict set times mid [expr {([dict get $times min] + [dict get $times max]) / 2.0}]
      dict set arrivals $name $scene $times
    }
    set cell [get_property $pin instance]
    if {![dict exists $macro_cells [get_full_name $cell]] && [cell_kind [get_property $cell ref_name]] ne "gate"} {
      dict set flop_clock_pin [get_full_name $cell] $name
      dict set flop_pins $name [gate_above $pin]
    }
  }
  if {![dict size $flop_pins]} { error "no flop clock pins found" }

  # A clock net that the SPEF misses is timed with pin loads alone, so every net of the tree
  # must carry extracted capacitance.
  foreach corner $corners {
    dict for {name net} $clock_nets {
      with_output_to_variable text { report_net -scene func_$corner -digits 6 $net }
      if {![regexp {Wire capacitance: (\S+)} $text -> capacitance] || $capacitance <= 0} {
        error "clock net $name has no extracted capacitance in func_$corner"
      }
    }
  }

  # worst hold path into every endpoint
  set endpoint_rows {}
  set falling_paths {}
  set port_launch {}
  set macro_hold {}
  set macro_capture {}
  set macro_path_advance {}
  foreach scene $skew_scenes {
    set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} { error "no hold paths in $scene" }
    foreach end $ends {
      set endpoint [get_property $end endpoint]
      if {[get_property $endpoint is_port]} continue
      set cell [get_property $endpoint instance]
      set cell_name [get_full_name $cell]
      set pin_name [get_property $endpoint lib_pin_name]
      set slack [$end slack]
      # A path from or to a falling-edge register is a half-cycle path, which sign-off times; its
      # skew against the rising-edge classes means nothing, so it is counted and left out.
      set start [get_property $end startpoint]
      if {[dict exists $falling_cells $cell_name] ||
          (![get_property $start is_port] && [dict exists $falling_cells [get_full_name [get_property $start instance]]])} {
        dict lappend falling_paths $scene [get_full_name $endpoint]
        continue
      }

      if {[dict exists $macro_cells $cell_name]} {
        if {[string match func_* $scene]} {
          set capture [get_full_name [[$end target_clk_path] pin]]
          dict lappend macro_hold [list $scene $cell_name] $slack
          if {$scene eq "func_fast"} { dict lappend macro_capture $capture $endpoint }
          set start [get_property $end startpoint]
          if {![get_property $start is_port]} {
            set start_cell [get_full_name [get_property $start instance]]
            if {[dict exists $flop_clock_pin $start_cell]} {
              dict lappend macro_path_advance [list $scene $capture] \
                [expr {[pin_arrival [dict get $flop_clock_pin $start_cell] $scene min] - [[$end target_clk_path] arrival]}]
            }
          }
        }
        continue
      }
      if {$pin_name ni {D SCD} || ![dict exists $flop_clock_pin $cell_name]} continue

      # The hold check is taken on one edge, so both latencies count from time zero.
      if {abs([$end target_clk_time]) > 1e-15} {
        error "hold check at [get_full_name $endpoint] in $scene is not on one clock edge"
      }
      set capture_pin [get_full_name [[$end target_clk_path] pin]]
      set capture [[$end target_clk_path] arrival]
      if {abs($capture - [pin_arrival $capture_pin $scene max]) > 1e-12} {
        error "capture clock arrival of [get_full_name $endpoint] in $scene is not the late arrival at $capture_pin"
      }
      set capture_mid [pin_arrival $capture_pin $scene mid]
      set end_clock [get_name [get_property $end endpoint_clock]]
      set start_clock [get_name [get_property $end startpoint_clock]]
      set start [get_property $end startpoint]
      set launch_gated 0
      if {[get_property $start is_port]} {
        set launch [[[$end path] start_path] arrival]
        set launch_mid [list $start_clock $scene]
        dict lappend port_launch $launch_mid $launch
        set from_port 1
      } else {
        set start_cell [get_full_name [get_property $start instance]]
        if {![dict exists $flop_clock_pin $start_cell]} { error "cannot find the clock pin of $start_cell" }
        set launch_pin [dict get $flop_clock_pin $start_cell]
        set launch [pin_arrival $launch_pin $scene min]
        set launch_mid [pin_arrival $launch_pin $scene mid]
        set launch_gated [expr {[dict get $flop_pins $launch_pin] ne ""}]
        set from_port 0
      }
      if {$pin_name eq "SCD"} {
        set class [expr {$from_port ? "scan input port to SCD" : "scan hop (SCD)"}]
      } elseif {$from_port} {
        set class "flop D, input port to $end_clock"
      } else {
        set class "flop D, $start_clock to $end_clock"
      }
      dict lappend endpoint_rows [list $scene $class] [list [expr {$capture - $launch}] $capture_mid $launch_mid \
        [$end check_crpr] [expr {[dict get $flop_pins $capture_pin] ne ""}] $launch_gated $slack \
        [get_full_name $endpoint]]
    }
  }

  # port budget references
  # Sign-off times each corner in a session of its own, where the constraints take as every input
  # port's reference the register nearest the clock's mean arrival at that corner. This session
  # holds several corners and read the constraints before its scenes had their parasitics, so its
  # own reference can lie elsewhere: on release 1.3's layout 70 ps (slow) and 40 ps (fast) below
  # the mean. The nominal skew of a port class therefore counts from sign-off's reference for the
  # mode and corner, read from the constraints that sign-off wrote (effective.sdc beside its
  # parasitics). The session's own reference, which its port launch times follow, is the register
  # whose early arrival lies closest below the earliest port, since the timer adds the driving
  # cell's delay into each port's load.
  if {$estimate eq ""} { set signoff_timing [file join [file dirname $::env(SPEF_DIR)] timing] }
  set session_references {}
  set port_references {}
  dict for {key times} $port_launch {
    lassign $key clock scene
    set earliest [tcl::mathfunc::min {*}$times]
    set best ""
    set best_gap ""
    dict for {pin gate} $flop_pins {
      if {![dict exists $arrivals $pin $scene] || [dict get $arrivals $pin $scene clock] ne $clock} continue
      set gap [expr {$earliest - [dict get $arrivals $pin $scene min]}]
      if {$gap >= -1e-15 && ($best_gap eq "" || $gap < $best_gap)} {
        set best $pin
        set best_gap $gap
      }
    }
    # The driving cell's share has reached 2.6 ps on the aclk ports (release 1.3), so the nearest
    # register below may lie up to 5 ps under the earliest port.
    if {$best_gap eq "" || $best_gap > 5e-12} { error "no $clock register arrives with the input ports in $scene (nearest below by [expr {$best_gap eq "" ? "none" : [format %.1f [expr {1e12 * $best_gap}]]}] ps)" }
    dict set session_references $key $best
    if {$estimate eq "placement"} {
      pin_arrival $best $scene mid
      dict set port_references $key $best
      continue
    }

    lassign [split $scene _] mode corner
    set sdc [file join $signoff_timing $mode [lindex [dict get $corner_suffix $corner] 0] effective.sdc]
    if {![file isfile $sdc] || ![file readable $sdc] || [file size $sdc] == 0} {
      error "cannot read sign-off's constraints of $scene, $sdc"
    }
    set file [open $sdc]
    set references {}
    foreach line [split [read $file] \n] {
      if {![string match set_input_delay* $line] || ![string match "*-clock \\\[get_clocks {$clock}\\\]*" $line]} continue
      if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} { dict set references $pin 1 }
    }
    close $file
    if {[dict size $references] != 1} {
      error "sign-off's constraints of $scene give [dict size $references] reference registers for $clock's ports, $sdc"
    }
    set reference [lindex [dict keys $references] 0]
    if {[get_pins -quiet $reference] eq ""} { error "sign-off's $clock reference $reference of $scene is not in the database" }
    set reference [get_full_name [get_pins $reference]]
    pin_arrival $reference $scene mid
    dict set port_references $key $reference
  }

  # skew per class
  # The nominal skew takes both arrivals halfway between early and late, the port budget
  # reference's for a port.
  dict for {key rows} $endpoint_rows {
    dict set endpoint_rows $key [lmap row $rows {
      lassign $row skew capture_mid launch_mid
      if {[llength $launch_mid] == 2} {
        set launch_mid [pin_arrival [dict get $port_references $launch_mid] [lindex $launch_mid 1] mid]
      }
      lreplace $row 1 2 [expr {$capture_mid - $launch_mid}]
    }]
  }
  # with ENDPOINTS set, every endpoint's nominal skew, for reading a class's spread
  if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
    set listing [open $::env(ENDPOINTS) w]
    dict for {key rows} $endpoint_rows {
      foreach row $rows { puts $listing [format "%s\t%s\t%s\t%+.1f" {*}$key [lindex $row end] [expr {1e12 * [lindex $row 1]}]] }
    }
    close $listing
  }
  set classes [lsort -unique [lmap key [dict keys $endpoint_rows] { lindex $key 1 }]]
  set class_figures {}
  foreach key [dict keys $endpoint_rows] {
    set rows [dict get $endpoint_rows $key]
    set skew [lmap row $rows { lindex $row 0 }]
    dict set class_figures $key [list [llength $rows] [mean $skew] [tcl::mathfunc::min {*}$skew] \
      [tcl::mathfunc::max {*}$skew] [mean [lmap row $rows { lindex $row 1 }]] [mean [lmap row $rows { lindex $row 2 }]] \
      [share [tcl::mathop::+ {*}[lmap row $rows { lindex $row 3 }]] [llength $rows]] \
      [share [tcl::mathop::+ {*}[lmap row $rows { lindex $row 4 }]] [llength $rows]] \
      [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 5 }]]]
  }

  set out [open $::env(REPORT) w]
  puts $out "Clock skew of [file normalize $::env(ODB)]"
  puts $out [expr {$estimate eq "placement" ? "Parasitics estimated from the placement; port classes from the session's reference" : "Parasitics of [file normalize $::env(SPEF_DIR)]"}]
  puts $out ""
  puts $out [format "Falling-edge registers, left out of every class: %s" \
    [expr {[dict size $falling_cells] ? [join [dict keys $falling_cells] {, }] : "none"}]]
  foreach scene $skew_scenes {
    set ends [expr {[dict exists $falling_paths $scene] ? [dict get $falling_paths $scene] : {}}]
    puts $out [format "  %s: %d endpoints of their worst hold paths left out%s" $scene [llength $ends] \
      [expr {[llength $ends] ? " ([join [lrange $ends 0 3] {, }])" : ""}]]
  }
  puts $out ""
  puts $out "Skew at the flop endpoints (D and SCD), by the worst hold path into each (ps)"
  puts $out "skew: capture clock arrival at the endpoint's clock pin (late) less launch clock arrival at the"
  puts $out "  launching flop's clock pin (early), as the hold check takes them, before pessimism removal"
  puts $out "nominal: the same with both arrivals halfway between early and late"
  puts $out "crpr: mean pessimism removal of the check; gated: share of endpoints with a clock gate on the"
  puts $out "  capture or the launch clock path"
  puts $out "Shift mode rows are left out where they repeat the functional mode."
  puts $out [format "%-28s %-6s %-5s %6s %6s %6s %6s %8s %6s %8s %8s %8s" class mode corner count mean min max \
    nominal crpr capt_gated launch_gated worst_slack]
  foreach class $classes {
    foreach mode {func shift} {
      foreach corner $corners {
        set key [list ${mode}_$corner $class]
        if {![dict exists $class_figures $key]} continue
        set figures [dict get $class_figures $key]
        if {$mode eq "shift" && [dict exists $class_figures [list func_$corner $class]]} {
          set func [dict get $class_figures [list func_$corner $class]]
          set same [expr {[lindex $func 0] == [lindex $figures 0]}]
          foreach index {1 2 3} {
            if {abs([lindex $func $index] - [lindex $figures $index]) >= 0.5e-12} { set same 0 }
          }
          if {$same} continue
        }
        lassign $figures count average low high nominal crpr capture_share launch_share worst
        puts $out [format "%-28s %-6s %-5s %6d %6s %6s %6s %8s %6s %8s %8s %8s" $class $mode $corner $count \
          [ps $average] [ps $low] [ps $high] [ps $nominal] [ps $crpr] $capture_share $launch_share [ps $worst]]
      }
    }
  }

  puts $out ""
  puts $out "Input port launch and references (ps). early and spread: the arrival at the ports as this"
  puts $out "session times them, from the early clock arrival of the session's own reference register,"
  puts $out "plus the driving cell's delay into each port's load. signoff: halfway arrival of the reference"
  puts $out "register that sign-off's constraints name for the mode and corner, which gives the nominal skew;"
  puts $out "session: the same of this session's reference; mean: mean halfway arrival of the clock's flops."
  puts $out [format "%-6s %-11s %6s %8s %8s %8s %8s %8s  %s" clock scene paths early spread mean signoff session \
    "sign-off reference / session reference"]
  foreach key [lsort [dict keys $port_launch]] {
    lassign $key clock scene
    set times [dict get $port_launch $key]
    set reference [dict get $port_references $key]
    set session [dict get $session_references $key]
    set clock_mids {}
    dict for {pin gate} $flop_pins {
      if {[dict exists $arrivals $pin $scene] && [dict get $arrivals $pin $scene clock] eq $clock} {
        lappend clock_mids [dict get $arrivals $pin $scene mid]
      }
    }
    puts $out [format "%-6s %-11s %6d %8s %8.2f %8s %8s %8s  %s / %s" $clock $scene [llength $times] [ps [mean $times]] \
      [expr {1e12 * ([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}] [ps [mean $clock_mids]] \
      [ps [pin_arrival $reference $scene mid]] [ps [pin_arrival $session $scene mid]] $reference $session]
  }

  # SRAM clock pins against their launchers
  # The launchers of a clock pin are the flops in the fan-in of the input pins that it captures,
  # found from the worst hold path into each input pin.
  set advance_failed {}
  puts $out ""
  puts $out "SRAM clock pins against the flops that launch into the inputs that each captures, functional"
  puts $out "mode (ps). advance: mean halfway arrival of the launching flops less the clock pin's halfway"
  puts $out "arrival. path: mean over the worst hold paths into the inputs of the launching flop's early"
  puts $out "arrival less the clock pin's late arrival, as the hold check takes them."
  puts $out [format "%-28s %-10s %6s %9s %8s %8s %8s %6s %8s %8s %8s %6s" macro pin inputs launchers \
    slow_pin slow_mean advance path fast_pin fast_mean advance path]
  set advances {}
  dict for {cell_name cell} $macro_cells {
    foreach clock_pin [dict get $macro_clock_pins $cell_name] {
      set clock_name [get_full_name $clock_pin]
      set inputs [expr {[dict exists $macro_capture $clock_name] ? [dict get $macro_capture $clock_name] : {}}]
      set launchers {}
      if {[llength $inputs]} {
        foreach launcher [get_fanin -to $inputs -startpoints_only -only_cells] {
          set launcher_name [get_full_name $launcher]
          if {[dict exists $flop_clock_pin $launcher_name]} { lappend launchers [dict get $flop_clock_pin $launcher_name] }
        }
      }
      set row [list [lindex [split $clock_name /] end] [llength $inputs] [llength $launchers]]
      foreach corner $corners {
        set scene func_$corner
        if {![llength $launchers] || ![dict exists $arrivals $clock_name $scene]} {
          lappend row "" "" "" ""
          continue
        }
        set pin_time [pin_arrival $clock_name $scene mid]
        set launcher_mean [mean [lmap pin $launchers { pin_arrival $pin $scene mid }]]
        set advance [expr {$launcher_mean - $pin_time}]
        set path_key [list $scene $clock_name]
        lappend row $pin_time $launcher_mean $advance \
          [expr {[dict exists $macro_path_advance $path_key] ? [mean [dict get $macro_path_advance $path_key]] : ""}]
        dict set advances $clock_name $corner $advance
      }
      puts $out [format "%-28s %-10s %6d %9d %8s %8s %8s %6s %8s %8s %8s %6s" $cell_name {*}[lrange $row 0 2] \
        {*}[lmap value [lrange $row 3 end] { ps $value }]]
      if {[llength $advance_range]} {
        lassign $advance_range low high
        foreach corner $corners {
          if {$corner ne "fast"} continue
          if {![dict exists $advances $clock_name $corner]} {
            lappend advance_failed "$clock_name at $corner (no launcher found)"
            continue
          }
          set advance [dict get $advances $clock_name $corner]
          if {$advance < $low - 0.5e-12 || $advance > $high + 0.5e-12} {
            lappend advance_failed "$clock_name at $corner ([ps $advance] ps)"
          }
        }
      }
    }
  }

  # SRAM slack
  puts $out ""
  puts $out "SRAM slack, functional mode (ps): worst hold and setup slack into the input pins and from"
  puts $out "the outputs"
  puts $out [format "%-34s %-5s %8s %8s %8s %8s" macro corner hold_in setup_in hold_out setup_out]
  dict for {cell_name cell} $macro_cells {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set inputs [lmap pin $inputs { if {[get_property $pin is_clock]} continue else { set pin } }]
    foreach corner $corners {
      set scene func_$corner
      set row {}
      set key [list $scene $cell_name]
      lappend row [expr {[dict exists $macro_hold $key] ? [tcl::mathfunc::min {*}[dict get $macro_hold $key]] : ""}]
      set ends [find_timing_paths -path_delay max -scenes $scene -to $inputs -group_path_count 1 -endpoint_path_count 1]
      lappend row [expr {[llength $ends] ? [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]] : ""}]
      foreach delay {min max} {
        set ends [find_timing_paths -path_delay $delay -scenes $scene -from $cell -group_path_count 1 -endpoint_path_count 1]
        lappend row [expr {[llength $ends] ? [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]] : ""}]
      }
      puts $out [format "%-34s %-5s %8s %8s %8s %8s" $cell_name $corner {*}[lmap value $row { ps $value }]]
    }
  }

  # gated branches of the register file
  set clock_flops {}
  foreach pin [dict keys $flop_pins] {
    if {![dict exists $arrivals $pin func_fast]} continue
    set clock [dict get $arrivals $pin func_fast clock]
    set gate [dict get $flop_pins $pin]
    dict lappend clock_flops [expr {$gate eq "" ? "$clock ungated" : $gate}] $pin
    dict lappend clock_flops "$clock all" $pin
  }
  foreach group {{clk ungated} {aclk all}} {
    if {![dict exists $clock_flops $group]} { error "no flops found for [join $group]" }
  }
  set ungated [dict get $clock_flops {clk ungated}]
  set aclk [dict get $clock_flops {aclk all}]
  set gates [lsort -dictionary [lmap gate [dict keys $clock_flops] { if {[string match u_regs.* $gate]} { set gate } else continue }]]
  set branches [list "clk, ungated flops" $ungated "aclk, every flop" $aclk \
    "every flop behind a u_regs gate" [concat {*}[lmap gate $gates { dict get $clock_flops $gate }]]]
  foreach gate $gates { lappend branches [regsub {\.u_cell$} $gate ""] [dict get $clock_flops $gate] }
  puts $out ""
  puts $out "Clock gates in u_regs against aclk and the ungated clk flops, functional mode, halfway"
  puts $out "arrivals of the flops that each gate clocks (ps)"
  puts $out [format "%-40s %5s %6s %7s %7s %6s %7s %7s" branch flops slow vs_clk vs_aclk fast vs_clk vs_aclk]
  foreach {branch pins} $branches {
    set row {}
    foreach corner $corners {
      set scene func_$corner
      set branch_mean [mean [lmap pin $pins { pin_arrival $pin $scene mid }]]
      lappend row [ps $branch_mean] \
        [ps [expr {$branch_mean - [mean [lmap pin $ungated { pin_arrival $pin $scene mid }]]}]] \
        [ps [expr {$branch_mean - [mean [lmap pin $aclk { pin_arrival $pin $scene mid }]]}]]
    }
    puts $out [format "%-40s %5d %6s %7s %7s %6s %7s %7s" $branch [llength $pins] {*}$row]
  }

  # limits
  set failed {}
  if {$max_mean_skew ne ""} {
    foreach class $clk_classes {
      set found 0
      foreach scene $skew_scenes {
        if {![dict exists $class_figures [list $scene $class]]} continue
        incr found
        set nominal [lindex [dict get $class_figures [list $scene $class]] 4]
        if {abs($nominal) > $max_mean_skew + 0.5e-12} {
          lappend failed "mean nominal skew of $class in $scene is [ps $nominal] ps, beyond +-$::env(MAX_MEAN_SKEW_PS)"
        }
      }
      if {!$found} { lappend failed "no endpoints of $class to hold to MAX_MEAN_SKEW_PS" }
    }
  }
  if {[llength $advance_range]} {
    foreach pin $advance_failed {
      lappend failed "SRAM clock advance of $pin outside $::env(SRAM_ADVANCE_PS)"
    }
  }
  puts $out ""
  if {$max_mean_skew ne "" || [llength $advance_range]} {
    puts $out "Limits: MAX_MEAN_SKEW_PS=[expr {$max_mean_skew eq "" ? "unset" : $::env(MAX_MEAN_SKEW_PS)}],\
      SRAM_ADVANCE_PS=[expr {[llength $advance_range] ? $::env(SRAM_ADVANCE_PS) : "unset"}]"
    foreach line $failed { puts $out "FAIL $line" }
    if {![llength $failed]} { puts $out "PASS every limit" }
  }
  close $out
  puts "clock_skew: report in $::env(REPORT), [expr {[clock seconds] - $started}] s"
  foreach line $failed { puts "clock_skew: FAIL $line" }
  if {[llength $failed]} { error "[llength $failed] limits failed, listed in $::env(REPORT)" }
} message]

if {$status} {
  puts "clock_skew: FAIL, $message"
  exit 1
}
puts "clock_skew: PASS"
exit 0
