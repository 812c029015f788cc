# Clock tree: a trunk from each clock port, the spare cells, the planned tree below the trunk, the
# wide rule on the trunk nets, then the SRAM advance and the balance of the two clocks

read_db $::env(LAYOUT_IN)
source flow/setup.tcl
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set reports $::env(REPORTS)
source flow/clock_tree.tcl

# clock network
# Buffers, inverters and clock gates carry the clock on. Every other clock load is a sink.
proc clock_cell {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq ""} { return 0 }
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# {trunk nets, leaf nets, sink pins} below a net. A trunk net drives clock cells alone, a leaf
# net at least one sink. The router reads its clock layers the same way.
proc clock_network {net} {
  set trunk {}
  set leaves {}
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[clock_cell $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend queue $next }
      } else {
        lappend sinks $iterm
        set leaf 1
      }
    }
    if {$leaf} { lappend leaves $net } else { lappend trunk $net }
  }
  list $trunk $leaves $sinks
}

# A trunk buffer stays in the core and clear of the macros and their halo: a spot inside a
# macro moves to its nearest side.
set macro_halo 10.0
proc clear_spot {x y} {
  global block dbu core macro_halo
  set x [expr {min(max($x, [$core xMin] / double($dbu) + 5), [$core xMax] / double($dbu) - 5)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + 5), [$core yMax] / double($dbu) - 5)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - $macro_halo}]
    set y0 [expr {[$box yMin] / double($dbu) - $macro_halo}]
    set x1 [expr {[$box xMax] / double($dbu) + $macro_halo}]
    set y1 [expr {[$box yMax] / double($dbu) + $macro_halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set sides [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $sides] 0] gap x y
  }
  list $x $y
}

# A trunk is a chain of equal buffers at most trunk_step apart, from the port south and then
# across to its end, where the tree builder takes over. The buffers are dont_touch, so that
# neither the tree builder nor the repairs move or resize them. Returns the root net.
set trunk_cell sg13g2_buf_16
set trunk_step 400.0
source $::env(OUTLINE_TCL)
proc build_trunk {port end_x end_y} {
  global block dbu trunk_cell trunk_step
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set drop [expr {abs($port_y - $end_y)}]
  set length [expr {$drop + abs($port_x - $end_x)}]
  set stages [expr {max(1, int(ceil($length / $trunk_step)))}]
  set net $::port_root($port)
  set buffers {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= $drop} {
      set x $port_x
      set y [expr {$port_y + ($end_y > $port_y ? $along : -$along)}]
    } else {
      set x [expr {$port_x + ($end_x > $port_x ? 1 : -1) * ($along - $drop)}]
      set y $end_y
    }
    set spot [clear_spot $x $y]
    set buffer [insert_buffer -buffer_cell $trunk_cell -net [$net getName] -location $spot \
      -buffer_name ${port}_trunk -net_name ${port}_trunk]
    set inst [$block findInst [get_full_name $buffer]]
    lappend buffers [$inst getName]
    set net [output_net $inst]
    puts [format "trunk %s: %s at (%.1f, %.1f)" $port [$inst getName] {*}$spot]
  }
  set_dont_touch $buffers
  puts [format "trunk %s: %d x %s over %.0f um, root net %s" $port $stages $trunk_cell $length [$net getName]]
  return $net
}

# port buffers
# A buffer under each clock pin, two rows in, so that the port net is a short drop: the router
# keeps default width near a port pin, and a port net run along the edge stayed narrow for up to
# 90 um.
set core_top [[$block getCoreArea] yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach port {clk aclk} {
  set box [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {($core_top - 2.5 * $row_height) / double($dbu)}]
  set port_net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set net [tree_cell $trunk_cell ${port}_port $pin_x $pin_y $port_net]
  foreach iterm $loads { move_load $iterm $net }
  set port_root($port) $net
}

# clk trunk
# clk enters near the middle of the north edge and runs south to the outline's trunk end, the die
# centre unless the outline's file says otherwise.
lassign [outline_clock_trunk_end] centre_x centre_y
set clk_root [build_trunk clk $centre_x $centre_y]

# aclk trunk
# aclk runs from the west end of the north span to the middle of its registers in the AXI slave.
lassign [clock_network [[$block findBTerm aclk] getNet]] trunk leaves sinks
set sum_x 0.0
set sum_y 0.0
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set count [llength $sinks]
set aclk_root [build_trunk aclk [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
set_dont_touch {clk_port aclk_port}
detailed_placement
global_connect

# spare cells
# The spare flops join the registers below the trunk ends before the tree is planned, so that
# each lands on a leaf with its neighbours. The chain listings of the finished layout are written
# here, with the spare flops in them.
set tree_root(clk) $clk_root
set tree_root(aclk) $aclk_root
if {$::env(SPARES)} {
  source flow/spares.tcl
} else {
  file copy -force $::env(RESULTS)/scan_chains.txt $::env(RESULTS)/scan_chains_final.txt
  file copy -force $::env(RESULTS)/scan_order.txt $::env(RESULTS)/scan_order_final.txt
}
detailed_placement
global_connect

# tree
# The registers' trees and the SRAM branches are planned in clock_tree.tcl. The SRAM pins sit on
# branches of their own off the trunk end, ahead of the registers on purpose: that lowers the
# macros' hold need, and the read paths gain the same time. repair_post_cts.tcl trims each pin
# into its window.
set tree_report [open $reports/5_cts_levels.txt w]
foreach port {clk aclk} {
  lassign [build_tree $port $tree_root($port)] counts top
  set macros_built [macro_branches $port $tree_root($port) $tree_macro_pins($port)]
  set register_root($port) [register_chain $port $tree_root($port) $top 1]
  puts $tree_report "$port: $counts macro_branches $macros_built"
  puts "clock tree $port: $counts macro_branches $macros_built"
}
close $tree_report
detailed_placement
global_connect

# flash read capture
# The flash inputs' budgets count from the clock's mean arrival, while the lane registers that
# capture them sit behind the lane clock gates, which a balanced tree still ends after the mean: on
# the first placement of the planned tree the class read +74 ps at slow and +52 ps at fast. These
# registers are built earlier as a latency on their clock pins: 70 ps took the class to -22 ps with
# copies of spread gates over 250 um, and to -42 ps with copies over 600 um, so the lead was 45 ps.
# The class moves with the tree, so each outline's file sets its own lead (flash_capture_lead).
set capture_lead $flash_capture_lead
set capture_clocks {}
foreach pin [get_fanout -from [get_ports flash*_rdata*] -endpoints_only] {
  set inst [get_property $pin instance]
  foreach clock_pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $clock_pin is_clock]} { dict set capture_clocks [get_full_name $clock_pin] 1 }
  }
}
foreach name [dict keys $capture_clocks] {
  set_clock_latency -$capture_lead [get_pins $name]
}
puts "flash read capture: [dict size $capture_clocks] registers built $capture_lead ns early"

# The tree builder makes the levels above the stage-2 drivers, from each register root. It sees
# the planned levels below as they stand and balances the branches to the registers.
clock_tree_synthesis -clk_nets [list [$register_root(clk) getName] [$register_root(aclk) getName]] \
  -root_buf $trunk_cell -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_size 8 \
  -apply_ndr none -max_skew 0.03 -latency_as_skew
detailed_placement
global_connect
check_placement

# wide rule
# Double width and double spacing for every net from the port to the last buffer level. Leaf
# nets, which reach registers or macros, keep the default rule. The router keeps trunk nets on
# Metal3 to Metal5, but takes a net into clock gates for a leaf and may run it a few tracks on
# Metal2 between the gates, so the rule covers Metal2 as well.
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
set rule [$block findNonDefaultRule clock_trunk]
set summary [open $reports/5_cts_nets.txt w]
foreach port {clk aclk} {
  lassign [clock_network [[$block findBTerm $port] getNet]] trunk leaves sinks
  foreach net $trunk {
    $net setNonDefaultRule $rule
  }
  foreach net $leaves {
    $net setNonDefaultRule NULL
  }
  puts $summary "$port: [llength $trunk] trunk nets with clock_trunk, [llength $leaves] leaf nets, [llength $sinks] sinks"
}
close $summary

# timing against the tree
source flow/modes.tcl
estimate_parasitics -placement
set leaf_report [open $reports/5_cts_leaves.txt w]
size_leaves func_typical $leaf_report
close $leaf_report
detailed_placement
global_connect
estimate_parasitics -placement
report_cts -out_file $reports/5_cts_tree.txt
report_clock_skew > $reports/5_cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.txt

# insertion delay
# aclk's tree must end within 100 ps of clk's at the slow and the fast corner. Both use the same
# cells, and the difference is mostly a matter of buffer levels, which scale alike between the
# corners, so the earlier tree gets more trunk buffers at its root: one first, to measure a
# buffer's delay, and then as many as the rest of the gap takes. The estimates before routing
# read clk's larger tree about 75 ps short at the slow corner against the extracted wires, so the
# trees are left with aclk up to one buffer late (0 to 100 ps at the slow corner), never early.
proc insertion_gaps {} {
  set gaps {}
  foreach corner {slow fast} {
    set clk_latency [mean_clock_arrival clk func_$corner]
    set aclk_latency [mean_clock_arrival aclk func_$corner]
    lappend gaps [list $corner $clk_latency $aclk_latency [expr {$aclk_latency - $clk_latency}]]
  }
  return $gaps
}

proc delay_root {root count} {
  global block dbu trunk_cell rule
  set driver [[$root getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set spot [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    set loads [get_pins -of_objects [get_nets [$root getName]] -filter "direction == input"]
    set inst [insert_buffer -buffer_cell $trunk_cell -load_pins $loads -location $spot \
      -buffer_name [$root getName]_delay -net_name [$root getName]_delay]
    set inst [$block findInst [get_full_name $inst]]
    set_dont_touch [$inst getName]
    set root [output_net $inst]
    $root setNonDefaultRule $rule
  }
  detailed_placement
  global_connect
  estimate_parasitics -placement
  return $root
}

# SRAM advance
# The registers' tree starts behind a chain of trunk cells, lengthened until every SRAM clock pin
# runs at least advance_low ahead of its launchers at the fast corner, 20 ps inside the window, since
# the repairs after the tree took up to 24 ps off it. Pins further ahead than the window are trimmed
# in repair_post_cts.tcl.
set advance_low 0.32
proc lowest_advance {} {
  set lowest ""
  dict for {pin scenes} [sram_advance] {
    if {![dict exists $scenes func_fast]} continue
    set value [dict get $scenes func_fast]
    if {$lowest eq "" || $value < $lowest} { set lowest $value }
  }
  if {$lowest eq ""} { error "no SRAM clock pin has launchers on clk" }
  return $lowest
}
set chain_report [open $reports/5_cts_chain.txt w]
puts $chain_report "chain cells added  lowest SRAM advance at fast (ns)"
set chain_added 0
set lowest [lowest_advance]
puts $chain_report [format "%17d  %.3f" $chain_added $lowest]
while {$lowest < $advance_low && $chain_added < 16} {
  if {$chain_added == 0} {
    set count 1
    set first_lowest $lowest
  } else {
    set step [expr {max(0.005, ($lowest - $first_lowest) / $chain_added)}]
    set count [expr {max(1, int(ceil(($advance_low - $lowest) / $step)))}]
  }
  set register_root(clk) [delay_root $register_root(clk) $count]
  incr chain_added $count
  set lowest [lowest_advance]
  puts $chain_report [format "%17d  %.3f" $chain_added $lowest]
}
close $chain_report

set balance [open $reports/5_cts_insertion.txt w]
puts $balance "buffers added  corner  clk (ns)  aclk (ns)  aclk - clk (ns)"
set added 0
set delay ""
while 1 {
  set gaps [insertion_gaps]
  foreach gap $gaps {
    puts $balance [format "%13d  %-6s  %8.3f  %9.3f  %15.3f" $added {*}$gap]
  }
  set slow_gap [lindex $gaps 0 3]
  if {$added == 1} {
    set delay [expr {max(0.01, abs($slow_gap - $first_gap))}]
  }
  if {($slow_gap >= 0 && $slow_gap < 0.1) || $added >= 16} break
  if {$added == 0} {
    set count 1
    set first_gap $slow_gap
  } elseif {$slow_gap < 0} {
    set count [expr {int(ceil(-$slow_gap / $delay))}]
  } else {
    set count [expr {max(1, int(floor($slow_gap / $delay)))}]
  }
  if {$slow_gap < 0} {
    set aclk_root [delay_root $aclk_root $count]
  } else {
    set clk_root [delay_root $clk_root $count]
  }
  incr added $count
}
close $balance

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
