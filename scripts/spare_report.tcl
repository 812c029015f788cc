# Spare cell clusters: places, reach to the control registers, area, and the wiring they must keep

set reach_limit 300.0
set reach_aim 250.0
set tie_load_limit 8
set other_area_limit 731000.0
set spare_area_limit 11000.0
set area_tolerance 1.0

# The ECO mode reports on the spares that an ECO used and left free. Reach and complete clusters
# judge the base layout, so that mode only lists them.
set mode [expr {[info exists ::env(SPARE_MODE)] ? $::env(SPARE_MODE) : "base"}]
set eco [expr {$mode eq "eco"}]

# control units and the registers of each
set units {
  regs      {^u_regs\.}
  scheduler {^u_scheduler\.}
  decoder   {^u_decoder\.}
  logger0   {^g_bank\[0\]\.u_logger\.}
  logger1   {^g_bank\[1\]\.u_logger\.}
  logger2   {^g_bank\[2\]\.u_logger\.}
  logger3   {^g_bank\[3\]\.u_logger\.}
  fuse      {^u_fuse\.}
  lane0     {^g_lane\[0\]\.u_lane\.(read_d|banks_d|group_fail_d|fail_banks)}
  lane1     {^g_lane\[1\]\.u_lane\.(read_d|banks_d|group_fail_d|fail_banks)}
  lane2     {^g_lane\[2\]\.u_lane\.(read_d|banks_d|group_fail_d|fail_banks)}
  lane3     {^g_lane\[3\]\.u_lane\.(read_d|banks_d|group_fail_d|fail_banks)}
}

set failures {}
proc fail {message} { lappend ::failures $message }

set lines {}
proc say {line} {
  lappend ::lines $line
  puts $line
}

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# An instance's point is its place plus half its master, in um.
proc center {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  list [um [expr {$x + [$master getWidth] / 2.0}]] [um [expr {$y + [$master getHeight] / 2.0}]]
}

proc plain {name} { return [string map {\\ ""} $name] }

proc pin_name {iterm} { return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" }

proc loads {net} {
  if {$net eq "NULL"} { return 0 }
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# SCD pins and scan outputs reached from a net through buffers, inverters and delay cells, then the
# other loads so reached
proc fanout {net} {
  set targets {}
  set loads {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend targets $bterm
      } elseif {[$bterm getIoType] ne "INPUT"} {
        lappend loads "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend targets $iterm
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]]} {
        lappend queue [output_net $inst]
      } else {
        lappend loads [pin_name $iterm]
      }
    }
  }
  return [list $targets $loads]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

# A spare flop sits on a leaf of registers alone, near its driver, so that it arrives with them.
set leaf_reach 60.0

proc scan_targets {net} { return [lindex [fanout $net] 0] }

# The clock of a spare flop must come from its port through buffers and inverters alone.
proc clock_source {net} {
  for {set step 0} {$step < 100} {incr step} {
    if {$net eq "NULL"} { return "no net" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "undriven net [plain [$net getName]]" }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { return "[plain [$driver getName]] ($master)" }
    set net [[$driver findITerm A] getNet]
  }
  return "a loop of buffers"
}

set status [catch {
  if {$mode ni {base eco}} { error "SPARE_MODE is $mode, not base or eco" }
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set report_path [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$::env(REPORTS)/spare_report.txt"}]
  set tsv_path [expr {[info exists ::env(SPARES_TSV)] ? $::env(SPARES_TSV) : "$::env(REPORTS)/spares.tsv"}]

  # clusters of the outline's file and mix as the insertion script defines them
  set spares_script [file join [file dirname [info script]] .. flow spares.tcl]
  set handle [open $spares_script]
  set text [read $handle]
  close $handle
  set handle [open $::env(OUTLINE_TCL)]
  set outline_text [read $handle]
  close $handle
  if {![regexp {\nset spare_clusters \{([^\}]*)\}} $outline_text -> clusters]
      || ![regexp {\nset mix \{([^\}]*)\}} $text -> mix]
      || ![regexp {\nset flops_per_cluster (\d+)} $text -> flops_per_cluster]} {
    error "no clusters in $::env(OUTLINE_TCL), or no mix or flop count in $spares_script"
  }
  set cluster_kind {}
  foreach {cluster x y kind} $clusters { dict set cluster_kind $cluster $kind }

  # instances
  set spare_area 0.0
  set other_area 0.0
  set members {}
  set registers {}
  foreach {unit pattern} $units { dict set registers $unit {} }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set counted [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
                       && ![regexp {_(fill|decap)_} [$master getName]]}]
    if {[string match spare_* $name]} {
      if {$counted} { set spare_area [expr {$spare_area + $area}] }
      if {![regexp {^spare_([^_]+)_} $name -> cluster] || ![dict exists $cluster_kind $cluster]} {
        fail "spare cell $name belongs to no cluster of $spares_script"
        continue
      }
      dict lappend members $cluster $inst
      continue
    }
    if {$counted} { set other_area [expr {$other_area + $area}] }
    if {![regexp {df} [$master getName]] || ![$inst isPlaced]} continue
    foreach {unit pattern} $units {
      if {[regexp $pattern [plain $name]]} { dict lappend registers $unit $inst }
    }
  }
  set spare_count 0
  dict for {cluster cells} $members { incr spare_count [llength $cells] }
  if {$spare_count == 0} { fail "no spare cell in the layout" }

  # tie nets
  set tie_cluster {}
  foreach cluster [dict keys $members] {
    foreach inst [dict get $members $cluster] {
      if {[regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} {
        set net [output_net $inst]
        if {$net ne "NULL"} { dict set tie_cluster $net $cluster }
      }
    }
  }

  # scan chains
  set in_chain {}
  set chain_length {}
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    incr chains
    set net [$bterm getNet]
    set flops {}
    set last "scan_in\[$chain\]"
    while 1 {
      set targets [scan_targets $net]
      if {[llength $targets] != 1} {
        fail "scan chain $chain: [llength $targets] scan inputs or outputs after $last"
        break
      }
      set target [lindex $targets 0]
      if {[string match *dbBTerm* $target]} {
        if {[$target getName] ne "scan_out\[$chain\]"} {
          fail "scan chain $chain ends at [$target getName]"
          break
        }
        foreach inst $flops { dict set in_chain $inst $chain }
        dict set chain_length $chain [llength $flops]
        break
      }
      set inst [$target getInst]
      if {[lsearch -exact $flops $inst] >= 0} {
        fail "scan chain $chain loops back to $last"
        break
      }
      lappend flops $inst
      set last [plain [$inst getName]]
      set net [[$inst findITerm Q] getNet]
    }
  }

  # spare cells, free or used
  set spares {}
  set free_count {}
  set used_count {}
  foreach cluster [dict keys $members] {
    set clock_port [expr {[dict get $cluster_kind $cluster] eq "axi" ? "aclk" : "clk"}]
    foreach inst [dict get $members $cluster] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_tie(lo|hi)$} $master]} {
        set free [expr {[loads [output_net $inst]] == 0}]
      } elseif {[regexp {df} $master]} {
        set free [dict exists $tie_cluster [[$inst findITerm D] getNet]]
        set source [clock_source [[$inst findITerm CLK] getNet]]
        if {$source ne "port $clock_port"} { fail "spare flop $name takes its clock from $source, not from port $clock_port" }
        set leaf [[$inst findITerm CLK] getNet]
        foreach iterm [$leaf getITerms] {
          if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
          set load [[[$iterm getInst] getMaster] getName]
          if {![regexp {^sg13g2_s?df} $load]} {
            fail "spare flop $name shares leaf [plain [$leaf getName]] with $load [plain [[$iterm getInst] getName]]"
          }
        }
        set driver [driver_of $leaf]
        if {$driver ne "NULL"} {
          lassign [center $inst] flop_x flop_y
          lassign [center $driver] driver_x driver_y
          set reach [expr {abs($flop_x - $driver_x) + abs($flop_y - $driver_y)}]
          if {$reach > $leaf_reach} {
            fail [format "spare flop %s is %.0f um from its leaf driver %s, over %.0f um" $name $reach \
              [plain [$driver getName]] $leaf_reach]
          }
        }
        if {![dict exists $in_chain $inst]} { fail "spare flop $name is in no scan chain" }
      } else {
        set open [expr {[loads [output_net $inst]] == 0}]
        set tied 1
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          set net [$iterm getNet]
          set pin [[$iterm getMTerm] getName]
          if {![dict exists $tie_cluster $net]} {
            set tied 0
            if {$open} {
              set detail [expr {$net eq "NULL" ? "open" : "on [plain [$net getName]]"}]
              fail "spare gate $name has an open output, but input $pin is $detail, not on a tie net of $cluster"
            }
          } elseif {$open && [dict get $tie_cluster $net] ne $cluster} {
            fail "spare gate $name input $pin is on [$net getName], a tie net of another cluster"
          }
        }
        set free [expr {$open && $tied}]
      }
      dict incr [expr {$free ? "free_count" : "used_count"}] $master
      dict set spares $inst [list $cluster $master {*}[center $inst] $free]
    }
  }

  # clusters
  say "Spare clusters"
  say [format "%-8s %16s %30s %5s %6s %5s %9s %9s" cluster "place (um)" "box (um)" cells flops ties "tie loads" complete]
  set complete {}
  set cluster_place {}
  foreach {cluster x y kind} $clusters {
    if {![dict exists $members $cluster]} {
      if {$spare_count > 0} { fail "cluster $cluster has no cells" }
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set box {}
    set types {}
    set free_types {}
    set flops 0
    set free_flops 0
    set ties 0
    set worst_tie 0
    set worst_tie_name ""
    foreach inst [dict get $members $cluster] {
      lassign [dict get $spares $inst] - master cx cy free
      set sum_x [expr {$sum_x + $cx}]
      set sum_y [expr {$sum_y + $cy}]
      set inst_box [$inst getBBox]
      set edges [list [um [$inst_box xMin]] [um [$inst_box yMin]] [um [$inst_box xMax]] [um [$inst_box yMax]]]
      if {$box eq {}} {
        set box $edges
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                      [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
      }
      if {[regexp {^sg13g2_tie(lo|hi)$} $master]} {
        incr ties
        set tie_loads [loads [output_net $inst]]
        if {$tie_loads > $worst_tie} {
          set worst_tie $tie_loads
          set worst_tie_name [$inst getName]
        }
        continue
      }
      if {[regexp {df} $master]} {
        incr flops
        incr free_flops $free
        continue
      }
      dict incr types [regsub {^sg13g2_} $master ""]
      if {$free} { dict incr free_types $master }
    }
    set count [llength [dict get $members $cluster]]
    set centroid [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    dict set cluster_place $cluster $centroid
    set whole [expr {$free_flops >= $flops_per_cluster}]
    foreach {master needed} $mix {
      if {![dict exists $free_types $master] || [dict get $free_types $master] < $needed} { set whole 0 }
    }
    if {$whole} { lappend complete $cluster }
    if {$ties == 0} { fail "cluster $cluster has no tie cell" }
    if {$worst_tie > $tie_load_limit} { fail "tie cell $worst_tie_name of $cluster drives $worst_tie loads, over $tie_load_limit" }
    say [format "%-8s %7.1f, %6.1f  %6.1f %6.1f %6.1f %6.1f %5d %3d/%-2d %5d %9d %9s" $cluster {*}$centroid {*}$box \
      $count $free_flops $flops $ties $worst_tie [expr {$whole ? "yes" : "no"}]]
    set type_list {}
    foreach type [lsort [dict keys $types]] { lappend type_list "$type [dict get $types $type]" }
    say "         [join $type_list {, }]"
  }
  say [format "%d clusters, %d complete (%d free flops and the standard mix, all free), %d spare cells" \
    [dict size $members] [llength $complete] $flops_per_cluster $spare_count]

  # reach
  say ""
  say "Reach from each control register to the nearest complete cluster"
  say [format "%-10s %9s %10s %-8s  %s" unit registers "worst (um)" cluster register]
  set worst_reach 0.0
  set worst_where ""
  set unit_place {}
  if {![llength $complete] && !$eco} { fail "no complete cluster, so no register has a spare within reach" }
  foreach {unit pattern} $units {
    set insts [dict get $registers $unit]
    if {![llength $insts]} {
      fail "unit $unit: no placed register matches $pattern"
      continue
    }
    set unit_worst -1.0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      lassign [center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set nearest ""
      set distance 0.0
      foreach cluster $complete {
        lassign [dict get $cluster_place $cluster] cx cy
        set reach [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$nearest eq "" || $reach < $distance} {
          set nearest $cluster
          set distance $reach
        }
      }
      if {$nearest eq ""} { set distance Inf }
      if {$distance > $unit_worst} {
        set unit_worst $distance
        set unit_register [plain [$inst getName]]
        set unit_cluster $nearest
      }
    }
    dict set unit_place $unit [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
    say [format "%-10s %9d %10.1f %-8s  %s" $unit [llength $insts] $unit_worst $unit_cluster $unit_register]
    if {$unit_worst > $worst_reach} {
      set worst_reach $unit_worst
      set worst_where "$unit_register ($unit) to $unit_cluster"
    }
    if {![llength $complete] || $eco} continue
    if {$unit_worst > $reach_limit} {
      fail [format "unit %s: %s is %.1f um from the nearest complete cluster %s, over %.0f um" \
        $unit $unit_register $unit_worst $unit_cluster $reach_limit]
    } elseif {$unit_worst > $reach_aim} {
      say [format "note: %s reaches %.1f um, over the aim of %.0f um" $unit $unit_worst $reach_aim]
    }
  }
  if {[llength $complete]} { say [format "worst reach %.1f um, %s" $worst_reach $worst_where] }

  # area
  # check_utilization's cell area, read from its report, must be the sum of the two parts.
  say ""
  say [format "spare cell area %.1f um2 (limit %.0f), other cell area %.1f um2 (limit %.0f)" \
    $spare_area $spare_area_limit $other_area $other_area_limit]
  if {$spare_area > $spare_area_limit} { fail [format "spare cell area %.1f um2 is over %.0f um2" $spare_area $spare_area_limit] }
  if {$other_area > $other_area_limit} { fail [format "other cell area %.1f um2 is over %.0f um2" $other_area $other_area_limit] }
  set handle [open $::env(UTILIZATION)]
  set utilization [read $handle]
  close $handle
  if {![regexp {cells (\d+) um2} $utilization -> utilization_cells]} {
    error "no cell area in $::env(UTILIZATION)"
  }
  set sum [expr {$spare_area + $other_area}]
  say [format "spare and other together %.1f um2, cell area of check_utilization %s um2" $sum $utilization_cells]
  if {abs($sum - $utilization_cells) > $area_tolerance} {
    fail [format "spare and other cell area add up to %.1f um2, not the %s um2 of check_utilization" $sum $utilization_cells]
  }

  # free spares by type
  say ""
  say "Spare cells by type over the block"
  say [format "%-22s %5s %5s" master free used]
  foreach master [lsort -unique [concat [dict keys $free_count] [dict keys $used_count]]] {
    say [format "%-22s %5d %5d" $master [expr {[dict exists $free_count $master] ? [dict get $free_count $master] : 0}] \
      [expr {[dict exists $used_count $master] ? [dict get $used_count $master] : 0}]]
  }
  say "$chains scan chains traced from scan_in to scan_out, [dict size $in_chain] flops on them"

  # The clk chains, 0 to 14, stay within one flop of each other with the spares in them.
  set clk_lengths {}
  for {set chain 0} {$chain < 15} {incr chain} {
    if {![dict exists $chain_length $chain]} {
      fail "clk chain $chain does not trace to its scan output"
      continue
    }
    lappend clk_lengths [dict get $chain_length $chain]
  }
  if {[llength $clk_lengths]} {
    set shortest [tcl::mathfunc::min {*}$clk_lengths]
    set longest [tcl::mathfunc::max {*}$clk_lengths]
    say "clk chains $shortest to $longest flops"
    if {$longest - $shortest > 1} { fail "clk chains differ by [expr {$longest - $shortest}] flops, more than one" }
  }

  # ECO: used spares
  # A used spare must leave every tie net, and a free one must stay on its ties. A spare flop's Q
  # always drives its scan path, so only its other loads count as use.
  set used_spares 0
  if {$eco} {
    say ""
    say "Used spares and what they drive"
    say [format "%-26s %-8s %-18s %s" spare cluster master "inputs, then loads"]
    set free_at {}
    dict for {inst row} $spares {
      lassign $row cluster master x y free
      if {[regexp {^sg13g2_tie(lo|hi)$} $master]} continue
      set flop [regexp {df} $master]
      if {$flop} {
        set loads [lindex [fanout [[$inst findITerm Q] getNet]] 1]
        if {$free && [llength $loads]} { set free 0 }
      }
      if {$free} {
        dict incr free_at [list $master $cluster]
        continue
      }
      incr used_spares
      set name [$inst getName]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$flop && $pin ne "D"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend inputs "$pin open"
          fail "used spare $name has input $pin open"
        } elseif {[dict exists $tie_cluster $net]} {
          lappend inputs "$pin tie"
          fail "used spare $name has input $pin still on tie net [plain [$net getName]]"
        } else {
          lappend inputs "$pin [plain [$net getName]]"
        }
      }
      if {$flop} {
        if {![llength $loads]} { fail "used spare flop $name drives only its scan path" }
      } else {
        set loads {}
        set net [output_net $inst]
        if {$net ne "NULL"} {
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [pin_name $iterm] }
          }
          foreach bterm [$net getBTerms] { lappend loads "port [$bterm getName]" }
        }
      }
      say [format "%-26s %-8s %-18s %s -> %s" $name $cluster $master [join $inputs ", "] [join $loads ", "]]
    }
    if {!$used_spares} { say "none" }

    # ECO: free spares by type and cluster
    set gate_masters {}
    foreach master [lsort -unique [concat [dict keys $free_count] [dict keys $used_count]]] {
      if {![regexp {^sg13g2_tie(lo|hi)$} $master]} { lappend gate_masters $master }
    }
    say ""
    say "Free spares by type and cluster"
    say [format "%-22s %5s  %s" master free clusters]
    set holders {}
    foreach master $gate_masters {
      set total 0
      set where {}
      dict set holders $master {}
      foreach {cluster x y kind} $clusters {
        if {![dict exists $free_at [list $master $cluster]]} continue
        set count [dict get $free_at [list $master $cluster]]
        incr total $count
        lappend where "$cluster $count"
        dict lappend holders $master $cluster
      }
      say [format "%-22s %5d  %s" $master $total [join $where ", "]]
    }

    # ECO: reach by type
    say ""
    say "Reach in um from the registers of each unit (worst) to the nearest cluster with a free spare of the type"
    say [format "%-22s %s" master [join [lmap {unit pattern} $units { format %10s $unit }] ""]]
    foreach master $gate_masters {
      set row {}
      foreach {unit pattern} $units {
        set unit_worst -1.0
        foreach inst [dict get $registers $unit] {
          lassign [center $inst] x y
          set distance Inf
          foreach cluster [dict get $holders $master] {
            lassign [dict get $cluster_place $cluster] cx cy
            set distance [expr {min($distance, abs($cx - $x) + abs($cy - $y))}]
          }
          set unit_worst [expr {max($unit_worst, $distance)}]
        }
        if {$unit_worst < 0 || $unit_worst == Inf} {
          lappend row [format %10s -]
        } else {
          lappend row [format %10.1f $unit_worst]
        }
      }
      say [format "%-22s %s" $master [join $row ""]]
    }
  }

  # listing for the mapping of a change
  file mkdir [file dirname $tsv_path]
  set handle [open $tsv_path w]
  puts $handle "# spare cells, then the register centroid of each control unit from the line starting with unit"
  puts $handle [join {instance cluster master x y free} \t]
  dict for {inst row} $spares {
    lassign $row cluster master x y free
    puts $handle [join [list [$inst getName] $cluster $master [format %.2f $x] [format %.2f $y] $free] \t]
  }
  puts $handle [join {unit x y} \t]
  dict for {unit place} $unit_place {
    puts $handle [join [list $unit {*}[lmap value $place { format %.2f $value }]] \t]
  }
  close $handle
} message]

if {$status} {
  puts "FAIL spare_report could not run: $message"
  exit 2
}
say ""
foreach failure $failures { say "FAIL $failure" }
if {![llength $failures] && $eco} {
  say [format "PASS spare_report (ECO): %d spare cells, %d used, none on a tie net" $spare_count $used_spares]
} elseif {![llength $failures]} {
  say [format "PASS spare_report: %d spare cells, worst reach %.1f um, spare area %.0f um2" $spare_count $worst_reach $spare_area]
}
file mkdir [file dirname $report_path]
set handle [open $report_path w]
puts $handle [join $lines \n]
close $handle
exit [expr {[llength $failures] > 0}]
