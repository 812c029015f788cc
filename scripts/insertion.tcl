# Insertion delay of clk and aclk at one corner (CORNER), or the table of every corner (PARTS)

source [file join [file dirname [info script]] clock_edges.tcl]

set clocks {clk aclk}
set corner_suffix {
  slow    {slow_1p08V_125C slow_1p08V_125C}
  typical {typ_1p20V_25C typ_1p20V_25C}
  fast    {fast_1p32V_m40C fast_1p32V_m55C}
}

proc readable {path what} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    error "cannot read $what, $path"
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc ns {seconds} {
  format %.3f [expr {1e9 * $seconds}]
}

# Arrival of the rising clock edge at a clock pin, midway between early and late: {clock seconds}.
# The clock and its edge are read from the path's tag, which the timer prints as index, scene,
# edge and side, clock, clock edge.
proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \^(?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        dict set found $clock $side [$path arrival]
      }
    }
    $paths finish
  }
  set name [get_full_name $pin]
  if {[dict size $found] != 1} { error "$name has [dict size $found] rising clock edges, not one" }
  dict for {clock sides} $found {
    if {![dict exists $sides min] || ![dict exists $sides max]} { error "$name lacks an early or late arrival" }
    return [list $clock [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]]
  }
}

# one corner
proc measure {} {
  global clocks corner_suffix
  set corner $::env(CORNER)
  if {![dict exists $corner_suffix $corner]} { error "corner $corner is not slow, typical or fast" }
  lassign [dict get $corner_suffix $corner] cell_suffix macro_suffix
  readable $::env(ODB) "the final database"
  set spef $::env(SPEF_DIR)/$cell_suffix.spef
  readable $spef "the parasitics of the $corner corner"
  readable $::env(SDC) "the functional constraints"

  # This corner's libraries alone, since a session that holds several corners mixes their delays.
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  read_db $::env(ODB)
  read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
  foreach macro $::env(MACROS) {
    read_liberty $sram/lib/${macro}_$macro_suffix.lib
  }
  set_thread_count $::env(THREADS)
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $spef

  # SRAM clock pins
  # The timer's register list has each port's CLK but not its BIST_CLK, so the pins are taken
  # from the cells. The timer does not flag the SRAMs as macros, but the database does.
  set sram_pins {}
  foreach cell [get_cells *] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} { dict set sram_pins [get_full_name $pin] $pin }
    }
  }
  if {![dict size $sram_pins]} { error "no SRAM clock pins found" }

  # annotation
  # A SPEF of another layout leaves drivers unannotated or partly annotated. Spare cells and unused
  # SRAM outputs drive nothing and get no parasitics, so only drivers without loads may go without.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot read the parasitic annotation report"
  }
  if {$partial > 0} { error "$partial drivers are partly annotated by $spef, which is not this layout's" }
  set unannotated {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> driver]} continue
    set pin [get_pins -quiet $driver]
    if {$pin eq ""} {
      lappend unannotated $driver
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
      lappend unannotated $driver
    }
  }
  if {[llength $unannotated]} {
    error "[llength $unannotated] drivers with loads are not annotated by $spef, the first [lindex $unannotated 0]"
  }

  # arrivals
  set lines {}
  set sram_times {}
  dict for {name pin} $sram_pins {
    lassign [rise_arrival $pin] clock time
    dict lappend sram_times $clock $time
  }
  foreach clock $clocks {
    set times {}
    set falling 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      if {[dict exists $sram_pins [get_full_name $pin]]} continue
      if {[falling_only $pin]} {
        incr falling
        continue
      }
      lassign [rise_arrival $pin] pin_clock time
      if {$pin_clock ne $clock} { error "[get_full_name $pin] is a register of $clock but takes $pin_clock" }
      lappend times $time
    }
    if {![llength $times]} { error "no registers on $clock at the $corner corner" }
    set srams [expr {[dict exists $sram_times $clock] ? [dict get $sram_times $clock] : {}}]
    lappend lines [format "insertion %s %s registers %d mean %s min %s max %s sram_pins %d sram_mean %s" \
      $clock $corner [llength $times] [ns [mean $times]] [ns [tcl::mathfunc::min {*}$times]] \
      [ns [tcl::mathfunc::max {*}$times]] [llength $srams] [expr {[llength $srams] ? [ns [mean $srams]] : "-"}]]
    lappend lines [format "falling %s %s registers %d" $clock $corner $falling]
  }
  foreach clock [dict keys $sram_times] {
    if {$clock ni $clocks} { error "SRAM clock pins on $clock, which is neither clk nor aclk" }
  }

  set out [open $::env(OUT) w]
  puts $out "layout [file normalize $::env(ODB)]"
  puts $out "parasitics $corner [file normalize $spef]"
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}

# every corner
proc table {} {
  global clocks
  set layouts {}
  set sources {}
  set figures {}
  set corners {}
  set falling_counts {}
  foreach part $::env(PARTS) {
    readable $part "a corner's figures"
    set in [open $part]
    foreach line [split [string trim [read $in]] \n] {
      switch [lindex $line 0] {
        layout { dict set layouts [lindex $line 1] 1 }
        parasitics { lappend sources $line }
        falling {
          if {[llength $line] != 5} { error "cannot read the line '$line' of $part" }
          lassign $line kind clock corner - count
          dict set falling_counts $clock $corner $count
        }
        insertion {
          lassign $line kind clock corner
          set fields [lrange $line 3 end]
          if {[llength $fields] != 12} { error "cannot read the line '$line' of $part" }
          if {$corner ni $corners} { lappend corners $corner }
          dict set figures $clock $corner $fields
        }
        default { error "cannot read the line '$line' of $part" }
      }
    }
    close $in
  }
  if {[dict size $layouts] != 1} { error "the corners were timed on [dict size $layouts] layouts, not one" }
  foreach clock $clocks {
    foreach corner $corners {
      if {![dict exists $figures $clock $corner]} { error "no figures for $clock at the $corner corner" }
      if {![dict exists $falling_counts $clock $corner]} { error "no falling-edge count for $clock at the $corner corner" }
    }
  }

  set out [open $::env(REPORT) w]
  puts $out "Clock insertion delay of clk and aclk (ns)"
  puts $out ""
  puts $out "Each figure is the arrival of the rising clock edge at a clock pin, from the port at time 0, with"
  puts $out "the clocks propagated under the functional constraints (whose driving cell sets the transition at"
  puts $out "the port) and sign-off's parasitics of the corner. It is taken midway between the early and the"
  puts $out "late arrival, which under the constraints' symmetric derate is the nominal delay. registers counts"
  puts $out "the flop clock pins and sram_pins the SRAM clock pins (CLK and BIST_CLK of each port). Each corner"
  puts $out "was timed in a session of its own. Registers clocked on the falling edge have no rising-edge"
  puts $out "arrival and are left out of the figures; the falling lines count them."
  puts $out ""
  puts $out "layout [lindex [dict keys $layouts] 0]"
  puts $out [join $sources \n]
  puts $out ""
  foreach clock $clocks {
    foreach corner $corners {
      puts $out "insertion $clock $corner [dict get $figures $clock $corner]"
    }
  }
  foreach clock $clocks {
    foreach corner $corners {
      puts $out "falling $clock $corner registers [dict get $falling_counts $clock $corner]"
    }
  }
  puts $out ""
  puts $out [format "%-6s %-8s %9s %7s %7s %7s %9s %9s" clock corner registers mean min max sram_pins sram_mean]
  foreach clock $clocks {
    foreach corner $corners {
      set values [dict get $figures $clock $corner]
      puts $out [format "%-6s %-8s %9s %7s %7s %7s %9s %9s" $clock $corner {*}[lmap {key value} $values { set value }]]
    }
  }
  close $out
}

if {[catch {
  if {[info exists ::env(PARTS)]} { table } else { measure }
} message]} {
  puts "insertion: FAIL, $message"
  exit 1
}
exit 0
