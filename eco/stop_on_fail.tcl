# Stop on fail, made on release 1.0's final database
#
# The gates below are the patch of eco/stop_on_fail.patch, mapped by hand onto the nets of the
# routed netlist: three new registers, the decode of STOP_ON_FAIL and STATUS bit 7, and a gate in
# front of the D pin of each of the five registers whose next state changes. Every start cell keeps
# its place, master and wiring, but for the pins that the patch takes over. Only the changed nets
# are routed again.

read_db $::env(LAYOUT_IN)
source flow/setup.tcl
source flow/modes.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS)
set base [file rootname $::env(LAYOUT_OUT)]
set stage [file tail $base]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
file mkdir $reports

# start state
set start_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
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
  if {[llength $found] != 1} {
    error "register $name: [llength $found] matches"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

set touched {}
proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# existing signals
# Register outputs by RTL name, and the present D input of each register whose next state changes.
set net {}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set net addr$bit [pin_net [register "u_axi.req_addr\[$bit\]"] Q]
}
dict set net write [pin_net [register u_axi.req_write] Q]
dict set net wdata0 [pin_net [register "u_axi.req_wdata\[0\]"] Q]
dict set net wstrb0 [pin_net [register "u_axi.req_wstrb\[0\]"] Q]
dict set net toggle [pin_net [register u_axi.toggle_q] Q]
dict set net seen [pin_net [register u_regs.req_seen_q] Q]
for {set bit 0} {$bit < 4} {incr bit} {
  dict set net wait$bit [pin_net [register "u_regs.read_wait_q\[$bit\]"] Q]
  dict set net fail$bit [pin_net [register "g_lane\[$bit\].u_lane.fail_banks"] Q]
}
dict set net test_busy [pin_net [register u_scheduler.busy] Q]
dict set net test_pending [pin_net [register u_regs.test_pending_q] Q]
dict set net mbist_busy [pin_net [register u_mbist.busy_q] Q]
dict set net mbist_pending [pin_net [register u_regs.mbist_pending_q] Q]
dict set net start_taken [pin_net [register u_regs.test_start_q] D]

set changed {
  abort_next    u_regs.test_abort_q
  error1_next   u_regs.resp_error_q\[1\]
  error0_next   u_regs.resp_error_q\[0\]
  rdata0_next   u_regs.resp_rdata_q\[0\]
  rdata7_next   u_regs.resp_rdata_q\[7\]
}
foreach {signal name} $changed {
  dict set net old_$signal [pin_net [register $name] D]
}

# The new registers sit with the register file, beside test_abort_q, and take their clock and
# reset from leaves near it that come from the same root as test_abort_q's (the ungated clock and
# the core reset) and have room under the kit's fanout limit of 8.
set anchor [register u_regs.test_abort_q]
set max_fanout 8

proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# the net's root: the first driver that is not a buffer, or the port
proc root_of {net} {
  for {set step 0} {$step < 40} {incr step} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc free_leaf {pin x y} {
  global anchor max_fanout block
  set root [root_of [pin_net $anchor $pin]]
  set best ""
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lassign [center $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance > 100000 || ($best ne "" && $distance >= [lindex $best 0])} continue
    set leaf [$iterm getNet]
    if {[sinks $leaf] >= $max_fanout || [root_of $leaf] ne $root} continue
    set best [list $distance $leaf]
  }
  if {$best eq ""} {
    error "no $pin leaf from $root with room for another sink within 100 um"
  }
  return [lindex $best 1]
}

# patch
# cell, instance, pins (output last), and the places whose mean it starts from
set patch {
  sg13g2_nor4_1   eco_addr_high0   {A addr15 B addr14 C addr13 D addr12 Y addr_high0}          {addr15 addr14 addr13 addr12}
  sg13g2_nor4_1   eco_addr_high1   {A addr11 B addr10 C addr9 D addr8 Y addr_high1}            {addr11 addr10 addr9 addr8}
  sg13g2_nor2_1   eco_addr_high2   {A addr7 B addr6 Y addr_high2}                              {addr7 addr6}
  sg13g2_and3_1   eco_addr_high    {A addr_high0 B addr_high1 C addr_high2 X addr_high_zero}   {addr_high0 addr_high1 addr_high2}
  sg13g2_nor2_1   eco_addr_aligned {A addr1 B addr0 Y aligned}                                 {addr1 addr0}
  sg13g2_nor2_1   eco_addr_stop    {A addr4 B addr2 Y addr_stop_low}                           {addr4 addr2}
  sg13g2_and4_1   eco_sel_stop     {A addr_high_zero B addr5 C addr3 D addr_stop_low X sel_stop} {addr_high_zero addr5 addr3}
  sg13g2_nor3_1   eco_addr_status  {A addr5 B addr4 C addr3 Y addr_status_low}                 {addr5 addr4 addr3}
  sg13g2_and3_1   eco_sel_status   {A addr_high_zero B addr2 C addr_status_low X sel_status}   {addr_high_zero addr2}
  sg13g2_xor2_1   eco_request_new  {A toggle B seen X request_new}                            {toggle seen}
  sg13g2_nor4_1   eco_window_idle  {A wait0 B wait1 C wait2 D wait3 Y window_idle}            {wait0 wait1 wait2 wait3}
  sg13g2_and2_1   eco_request      {A request_new B window_idle X request}                    {request_new window_idle}
  sg13g2_or4_1    eco_active       {A test_busy B test_pending C mbist_busy D mbist_pending X active} {test_busy test_pending mbist_busy mbist_pending}
  sg13g2_inv_1    eco_idle         {A active Y idle}                                           {active}
  sg13g2_inv_1    eco_no_window    {A wait3 Y no_window}                                       {wait3}
  sg13g2_inv_1    eco_read         {A write Y read}                                            {write}
  sg13g2_and2_1   eco_stop_answer  {A sel_stop B no_window X stop_answer}                     {sel_stop no_window old_error1_next}
  sg13g2_nand2_1  eco_write_busy   {A write B active Y write_busy_n}                           {write active}
  sg13g2_nand2_1  eco_stop_error   {A aligned B write_busy_n Y stop_error}                     {aligned write_busy_n old_error1_next}
  sg13g2_mux2_1   eco_error1       {A0 old_error1_next A1 stop_error S stop_answer X error1_next} {old_error1_next}
  sg13g2_nor2b_1  eco_error0       {A stop_answer B_N old_error0_next Y error0_next}          {old_error0_next}
  sg13g2_and3_1   eco_stop_value   {A aligned B read C stop_enable X stop_value}               {aligned read old_rdata0_next}
  sg13g2_mux2_1   eco_rdata0       {A0 old_rdata0_next A1 stop_value S stop_answer X rdata0_next} {old_rdata0_next}
  sg13g2_and3_1   eco_stopped_value {A sel_status B aligned C stopped X stopped_value}         {sel_status aligned old_rdata7_next}
  sg13g2_nor2_1   eco_status_answer {A write B wait3 Y status_answer}                          {write wait3 old_rdata7_next}
  sg13g2_and2_1   eco_status_stopped {A stopped_value B status_answer X status_stopped}        {stopped_value status_answer}
  sg13g2_or2_1    eco_rdata7       {A old_rdata7_next B status_stopped X rdata7_next}         {old_rdata7_next}
  sg13g2_and4_1   eco_stop_access  {A request B write C sel_stop D aligned X stop_access}      {request write sel_stop aligned}
  sg13g2_and2_1   eco_stop_allowed {A wstrb0 B idle X stop_allowed}                            {wstrb0 idle}
  sg13g2_and2_1   eco_stop_write   {A stop_access B stop_allowed X stop_write}                 {stop_access stop_allowed}
  sg13g2_mux2_1   eco_stop_next    {A0 stop_enable A1 wdata0 S stop_write X stop_enable_next}  {stop_write wdata0}
  sg13g2_or2_1    eco_fail_low     {A fail0 B fail1 X fail_low}                                {fail0 fail1}
  sg13g2_or2_1    eco_fail_high    {A fail2 B fail3 X fail_high}                               {fail2 fail3}
  sg13g2_or2_1    eco_fail_any     {A fail_low B fail_high X fail_any}                         {start_taken}
  sg13g2_inv_1    eco_not_stopped  {A stopped Y not_stopped}                                   {start_taken}
  sg13g2_and3_1   eco_stop_request {A stop_enable B fail_seen C not_stopped X stop_request}    {start_taken old_abort_next}
  sg13g2_or2_1    eco_abort        {A old_abort_next B stop_request X abort_next}              {old_abort_next}
  sg13g2_inv_1    eco_no_start     {A start_taken Y no_start}                                  {start_taken}
  sg13g2_or2_1    eco_stopped_hold {A stop_request B stopped X stopped_hold}                   {start_taken}
  sg13g2_and2_1   eco_stopped_next {A stopped_hold B no_start X stopped_next}                  {start_taken}
}

# New registers, as synthesis names them, with the signal on their D and Q pins
set registers {
  {u_regs.stop_enable_q$_DFFE_PP0P_} stop_enable_next stop_enable
  {u_regs.fail_seen_q$_DFF_PP0_}     fail_any         fail_seen
  {u_regs.stopped_q$_DFFE_PP0P_}     stopped_next     stopped
}

# Signals named by their RTL register become nets of that name.
set net_names {stop_enable u_regs.stop_enable_q fail_seen u_regs.fail_seen_q stopped u_regs.stopped_q}

proc signal_net {signal} {
  global net block net_names
  if {![dict exists $net $signal]} {
    set name eco_net_$signal
    if {[dict exists $net_names $signal]} { set name [dict get $net_names $signal] }
    dict set net $signal [odb::dbNet_create $block $name]
  }
  return [dict get $net $signal]
}

# Each signal's place: an existing net at its driver, a new one at the cell that drives it.
proc signal_place {signal} {
  global net place
  if {[dict exists $place $signal]} { return [dict get $place $signal] }
  set driver [[dict get $net $signal] getFirstOutput]
  if {$driver eq "NULL"} {
    error "signal $signal has no driver to place by"
  }
  return [center [$driver getInst]]
}

remove_fillers
set start_nets [get_nets *]
set start_insts [get_cells *]
global_route -start_incremental

set place {}
set new_cells {}
foreach {master name pins near} $patch {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_cells $inst
  foreach {pin signal} $pins {
    set signal_net [signal_net $signal]
    [$inst findITerm $pin] connect $signal_net
    touch $signal_net
  }
  set sum_x 0
  set sum_y 0
  foreach signal $near {
    lassign [signal_place $signal] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $near]}]
  set y [expr {$sum_y / [llength $near]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set place [lindex $pins end] [list $x $y]
}

# registers of the patch, next to test_abort_q
lassign [center $anchor] anchor_x anchor_y
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set new_flops {}
foreach {name d q} $registers {
  set inst [odb::dbInst_create $block $flop_master $name]
  lappend new_cells $inst
  lappend new_flops $inst
  set pins [list D [signal_net $d] Q [signal_net $q] CLK [free_leaf CLK $anchor_x $anchor_y] \
    RESET_B [free_leaf RESET_B $anchor_x $anchor_y]]
  foreach {pin signal_net} $pins {
    [$inst findITerm $pin] connect $signal_net
    touch $signal_net
  }
  $inst setLocation $anchor_x $anchor_y
  $inst setPlacementStatus PLACED
}

# the five changed registers take their new D inputs
foreach {signal name} $changed {
  set iterm [[register $name] findITerm D]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [signal_net $signal]
}

# taps
# A start net that feeds several gates of the patch feeds them through one buffer of its own,
# so that it gains one sink at most.
foreach signal [dict keys $net] {
  set signal_net [dict get $net $signal]
  if {[string match eco_* [$signal_net getName]] || [string match u_regs.stop* [$signal_net getName]]
      || [string match u_regs.fail_seen* [$signal_net getName]]} continue
  set loads {}
  foreach iterm [$signal_net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $new_cells [$iterm getInst]] >= 0} { lappend loads $iterm }
  }
  if {[llength $loads] > 1} {
    set tap [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] eco_tap_$signal]
    lappend new_cells $tap
    set tap_net [odb::dbNet_create $block eco_net_${signal}_tap]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $tap_net
    }
    [$tap findITerm A] connect $signal_net
    [$tap findITerm X] connect $tap_net
    touch $tap_net
    $tap setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $tap setPlacementStatus PLACED
  }
  if {[sinks $signal_net] > $max_fanout} {
    error "$signal ([$signal_net getName]) would drive [sinks $signal_net] sinks"
  }
}

# placement
# Start cells are locked, so that the legalizer moves only the patch into free sites.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement

# scan
# Each new register joins the clk chain of the nearest chain flop, just ahead of it, and takes that
# flop's scan enable. No new register joins the aclk chain.
proc read_rows {path} {
  set rows {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lappend rows $line
  }
  close $file
  return $rows
}
set chain_clock {}
foreach row [read_rows $::env(SCAN_CHAINS_IN)] {
  lassign $row chain clock length
  dict set chain_clock $chain $clock
}
set order {}
foreach row [read_rows $::env(SCAN_ORDER_IN)] {
  lassign $row chain position name
  dict lappend order $chain $name
}

foreach flop $new_flops {
  lassign [center $flop] x y
  set best ""
  dict for {chain names} $order {
    if {[dict get $chain_clock $chain] ne "clk"} continue
    set position 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan order names $name, which is not in the database"
      }
      lassign [center $inst] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $position $inst]
      }
      incr position
    }
  }
  lassign $best distance chain position next
  set scan_data [[$next findITerm SCD] getNet]
  touch $scan_data
  [$next findITerm SCD] disconnect
  [$flop findITerm SCD] connect $scan_data
  [$next findITerm SCD] connect [pin_net $flop Q]
  [$flop findITerm SCE] connect [pin_net $next SCE]
  touch [pin_net $next SCE]
  dict set order $chain [linsert [dict get $order $chain] $position [$flop getName]]
  puts [format "scan: %s joins chain %d at position %d, ahead of %s, %.1f um away" [$flop getName] \
    $chain $position [$next getName] [expr {$distance / 1000.0}]]
}

set file [open $::env(SCAN_CHAINS_OUT) w]
puts $file "# chain clock length, from scan_in\[chain\] to scan_out\[chain\]"
dict for {chain names} $order {
  puts $file "$chain [dict get $chain_clock $chain] [llength $names]"
}
close $file
set file [open $::env(SCAN_ORDER_OUT) w]
puts $file "# chain position instance"
dict for {chain names} $order {
  set position 0
  foreach name $names {
    puts $file "$chain $position $name"
    incr position
  }
}
close $file

# electrical repair of the new nets
# Every start cell and net is dont_touch here, so the repairs can only buffer and size the patch.
set_dont_touch $start_insts
set_dont_touch $start_nets
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 15
detailed_placement
check_placement

# hold and setup of the paths through the patch
# The scan hop out of each new register is new, and scan hops set hold at the fast corner in
# release 1.0. Hold is repaired on the patch's own nets only, and only where it is under 50 ps.
set patch_pins {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend patch_pins [$inst getName]/[[$iterm getMTerm] getName] }
  }
}
proc patch_slack {kind} {
  global patch_pins
  set worst 1e9
  foreach pin $patch_pins {
    set slack [get_property [get_pins $pin] [expr {$kind eq "hold" ? "slack_min" : "slack_max"}]]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
puts [format "patch, before repair: setup %.3f ns, hold %.3f ns" [patch_slack setup] [patch_slack hold]]
if {[patch_slack hold] < 0.05} {
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  check_placement
}
if {[patch_slack setup] < 0.1} {
  repair_timing -setup -setup_margin 0.1
  detailed_placement
  check_placement
}
puts [format "patch, after repair: setup %.3f ns, hold %.3f ns" [patch_slack setup] [patch_slack hold]]
unset_dont_touch $start_insts
unset_dont_touch $start_nets
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# route
# Only the nets whose pins changed lose their wires. The router is free to move a neighbour's
# wire where it must.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { touch [$iterm getNet] }
  }
}
global_connect
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/${stage}_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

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

# what changed
set added 0
set moved 0
set resized 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} continue
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] start_master x y orient
  if {$start_master ne $master} { incr resized }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
}
set removed [expr {[dict size $start_cells] - ([dict size $present] - $added)}]
set file [open $reports/${stage}_changes.txt w]
puts $file "cells added $added"
puts $file "cells removed $removed"
puts $file "cells resized $resized"
puts $file "cells moved $moved"
puts $file "nets routed again [dict size $touched]"
close $file

write_db $::env(LAYOUT_OUT)
write_def $base.def
write_verilog -remove_cells $fill_cells $base.v

# result on the extracted wires
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $base.spef
read_spef $base.spef
report_worst_slack -max -digits 3 > $reports/${stage}_slack.txt
report_worst_slack -min -digits 3 >> $reports/${stage}_slack.txt
report_tns -max -digits 3 >> $reports/${stage}_slack.txt
report_scene_slack $reports/${stage}_slack.txt
report_design_area >> $reports/${stage}_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
foreach kind {max min} {
  report_checks -path_delay $kind -through [get_pins $patch_pins] -group_path_count 5 -digits 3 \
    -fields {slew cap} > $reports/${stage}_patch_$kind.txt
}
puts [format "patch, extracted: setup %.3f ns, hold %.3f ns" [patch_slack setup] [patch_slack hold]]
check_antennas -report_file $reports/${stage}_antenna.rpt
