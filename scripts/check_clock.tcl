# Clock trunk widths and clk against aclk insertion delay, at one corner

source [file join [file dirname [info script]] clock_edges.tcl]

set failed 0
proc check {name ok detail} {
  if {!$ok} { incr ::failed }
  puts [format "%s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Buffers, inverters and clock gates carry the clock on. Every other clock load is a sink.
# The timer does not tell clock gates apart, so they are taken from the Liberty text.
set clock_gates {}
proc read_clock_gates {liberty} {
  set file [open $liberty]
  set cell ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} { set cell $name }
    if {[string match *clock_gating_integrated_cell* $line]} { lappend ::clock_gates $cell }
  }
  close $file
}

proc clock_cell {inst} {
  set master [[$inst getMaster] getName]
  if {$master in $::clock_gates} { return 1 }
  set cell [get_lib_cells -quiet */$master]
  if {$cell eq ""} { return 0 }
  set cell [lindex $cell 0]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

# trunk and leaf nets below a clock port
proc clock_nets {port} {
  set trunk {}
  set leaves {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    set drives_cells 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[clock_cell $inst]} {
        set drives_cells 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend queue [$output getNet] }
        }
      }
    }
    if {$drives_cells} { lappend trunk $net } else { lappend leaves $net }
  }
  list $trunk $leaves
}

# Routed segments of a net as {layer width length} in um. A segment takes the width of the
# rule that its path names, else the layer's default width.
proc net_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set previous {}
  set rule_width 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
      set rule_width 0
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set rule_width [[$decoder getRule] getWidth]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      set layer [$decoder getLayer]
      if {[llength $previous]} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        if {$length > 0} {
          set width [expr {$rule_width > 0 ? $rule_width : [$layer getWidth]}]
          lappend segments [list [$layer getName] [expr {$width / double($dbu)}] [expr {$length / double($dbu)}]]
        }
      }
      set previous $point
    }
  }
  return $segments
}

set status [catch {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set corner $::env(CORNER)
  set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

  # one corner per session
  set suffixes {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
  }
  if {![dict exists $suffixes $corner]} { error "unknown corner $corner" }
  lassign [dict get $suffixes $corner] cell_suffix macro_suffix
  if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
  } else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $::env(MACROS) { read_lef $sram/lef/$macro.lef }
  }
  read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
  read_clock_gates $platform/lib/sg13g2_stdcell_$cell_suffix.lib
  if {![llength $clock_gates]} { error "no clock gate cell found in the Liberty file" }
  foreach macro $::env(MACROS) { read_liberty $sram/lib/${macro}_$macro_suffix.lib }
  if {![info exists ::env(ODB)]} { read_def $::env(DEF) }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # trunk widths
  # Every trunk net must be wide on Metal3 to Metal5. The router tapers to default width at the
  # pins, so a narrow or low segment of up to a few um is taken as pin access.
  set wide_layers {Metal3 Metal4 Metal5}
  set pin_access_um 5.0
  # A layout before routing is checked for the rule alone, and only when ROUTED is 0.
  set routed [expr {[$block findNet clk] ne "NULL" && [[$block findNet clk] getWire] ne "NULL"}]
  set expect_routed [expr {![info exists ::env(ROUTED)] || $::env(ROUTED)}]
  if {$expect_routed && !$routed} { error "the layout is not routed; set ROUTED=0 to check the rule alone" }
  set offenders {}
  foreach port {clk aclk} {
    lassign [clock_nets $port] trunk leaves
    set narrow_rule 0
    set narrow_wire 0
    set low_layers 0
    set unrouted 0
    set wide_length 0.0
    set access_length 0.0
    foreach net $trunk {
      set problems {}
      set rule [$net getNonDefaultRule]
      if {$rule eq "NULL"} {
        set rule_ok 0
      } else {
        set rule_ok 1
        foreach layer_name $wide_layers {
          set layer [$tech findLayer $layer_name]
          set layer_rule [$rule getLayerRule $layer]
          if {$layer_rule eq "NULL" || [$layer_rule getWidth] < 2 * [$layer getWidth]} { set rule_ok 0 }
        }
      }
      if {!$rule_ok} {
        lappend problems "no double-width rule"
        incr narrow_rule
      }
      if {$routed} {
        set segments [net_segments $net]
        if {![llength $segments]} {
          lappend problems "not routed"
          incr unrouted
        }
        set narrow 0.0
        set low 0.0
        foreach segment $segments {
          lassign $segment layer_name width length
          if {$layer_name in $wide_layers} {
            set default [expr {[[$tech findLayer $layer_name] getWidth] / double([$tech getDbUnitsPerMicron])}]
            if {$width >= 2 * $default - 1e-6} {
              set wide_length [expr {$wide_length + $length}]
            } elseif {$length > $pin_access_um} {
              set narrow [expr {$narrow + $length}]
            } else {
              set access_length [expr {$access_length + $length}]
            }
          } elseif {$length > $pin_access_um} {
            set low [expr {$low + $length}]
          } else {
            set access_length [expr {$access_length + $length}]
          }
        }
        if {$narrow > 0} {
          lappend problems [format "%.1f um of narrow wire on Metal3 to Metal5" $narrow]
          incr narrow_wire
        }
        if {$low > 0} {
          lappend problems [format "%.1f um routed below Metal3" $low]
          incr low_layers
        }
      }
      if {[llength $problems]} { lappend offenders "$port [$net getName]: [join $problems {, }]" }
    }
    set detail [format "%s: %d trunk nets, %d leaf nets; %d without the rule" $port [llength $trunk] [llength $leaves] $narrow_rule]
    if {$routed} {
      append detail [format ", %d with narrow wire, %d routed below Metal3, %d unrouted; %.0f um wide, %.0f um of pin access" \
        $narrow_wire $low_layers $unrouted $wide_length $access_length]
    } else {
      append detail ", widths not measured since the layout is not routed"
    }
    check trunk_width_$port [expr {$narrow_rule + $narrow_wire + $low_layers + $unrouted == 0 && [llength $trunk] > 0}] $detail
  }
  foreach offender $offenders { puts "  $offender" }

  # insertion delay
  # The clocks are defined here, propagated, with the functional mode's case values and no
  # derate, so that the figure is the tree's own nominal delay at this corner.
  create_clock -name clk -period 8.695 [get_ports clk]
  create_clock -name aclk -period 17.39 [get_ports aclk]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted, [file tail $::env(SPEF)]"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  set means {}
  foreach clock {clk aclk} {
    set sum 0.0
    set count 0
    set low ""
    set high ""
    set falling 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} continue
      if {[clock_cell $inst]} continue
      if {[falling_only $pin]} {
        incr falling
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} { error "no clock arrival at [get_full_name $pin]" }
      set sum [expr {$sum + $arrival}]
      incr count
      if {$low eq "" || $arrival < $low} { set low $arrival }
      if {$high eq "" || $arrival > $high} { set high $arrival }
    }
    if {$count == 0} { error "no registers on $clock" }
    dict set means $clock [expr {$sum / $count}]
    puts [format "%s at %s: %d registers, insertion delay mean %.3f ns, from %.3f to %.3f ns; %d on the falling edge left out" \
      $clock $corner $count [dict get $means $clock] $low $high $falling]
  }
  set difference [expr {1000.0 * ([dict get $means aclk] - [dict get $means clk])}]
  check insertion_$corner [expr {abs($difference) <= 100.0}] \
    [format "aclk - clk = %.0f ps at the %s corner (limit 100), parasitics %s" $difference $corner $parasitics]
} message]

if {$status} {
  puts "FAIL check_clock could not run: $message"
  exit 2
}
exit [expr {$failed > 0}]
