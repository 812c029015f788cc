# Spare cell clusters, inserted below the trunk ends before the tree is planned, and stitched into the
# scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cluster places and kinds of the outline (flow/outline/)
source $::env(OUTLINE_TCL)
set clusters $spare_clusters

# The mix of every cluster, with what each kind adds
set mix {
  sg13g2_mux2_1 2 sg13g2_nand2_1 3 sg13g2_nor2_1 3 sg13g2_and2_1 2 sg13g2_or2_1 2 sg13g2_inv_1 2
  sg13g2_and3_1 1 sg13g2_nor3_1 1 sg13g2_nor4_1 1 sg13g2_nor2b_1 1 sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_buf_4 2 sg13g2_dlygate4sd3_1 1
}
set extra_gates {
  core     {sg13g2_and3_1 1 sg13g2_and4_1 1}
  port     {sg13g2_and2_1 1 sg13g2_mux2_1 1}
  standard {}
  axi      {}
}
set flops_per_cluster 2
set tie_loads 8

# nets the spare flops share with the design
# A spare flop takes its reset and scan enable from the buffered net of a register nearby. On the
# root nets, 50 spare flops gave the core reset 44 loads and 1.2 pF of wire, and the repair after
# the tree started 0.7 ns worse and rebuilt the reset tree. The repairs buffer these nets with
# inverter pairs as well, so the walks count inversions.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc root_of {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![repeater $driver]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
}

# nets below a root with as many inversions as the reference pin's, each with its loads on pin
proc shared_leaves {reference pin} {
  set target [[$reference findITerm $pin] getNet]
  set root [root_of $target]
  set leaves {}
  set queue [list $root 0]
  set target_parity ""
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    if {$net eq $target} { set target_parity $parity }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[repeater $inst]} {
        set output [$inst findITerm Y]
        if {$output eq "NULL"} { set output [$inst findITerm X] }
        set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
        lappend queue [$output getNet] [expr {$parity ^ $flip}]
      } elseif {[[$iterm getMTerm] getName] eq $pin} {
        incr loads
      }
    }
    if {$loads} { dict set leaves $net [list $loads $parity] }
  }
  if {$target_parity eq ""} { error "spares: [$target getName] is not below its root" }
  set same {}
  dict for {net entry} $leaves {
    lassign $entry loads parity
    if {$parity == $target_parity} { dict set same $net $loads }
  }
  return $same
}

proc register {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} { return $inst }
  }
  error "spares: no register $pattern"
}

proc driver_distance {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return 1e9 }
  lassign [$driver getLocation] driver_x driver_y
  expr {abs($driver_x / double($dbu) - $x) + abs($driver_y / double($dbu) - $y)}
}

proc nearest_shared {kind x y} {
  global shared
  set best ""
  set best_distance 0
  dict for {net loads} $shared($kind) {
    if {$loads >= 8} continue
    set distance [driver_distance $net $x $y]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "spares: no $kind net with room" }
  dict incr shared($kind) $best
  return $best
}

set shared(reset_clk) [shared_leaves [register u_regs.test_abort_q*] RESET_B]
set shared(reset_aclk) [shared_leaves [register u_axi.state_q*] RESET_B]
set shared(scan_en) [shared_leaves [register u_regs.test_abort_q*] SCE]
foreach kind {reset_clk reset_aclk scan_en} {
  utl::report "Spares: [dict size $shared($kind)] $kind nets to share"
}

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "spares: no cell $name" }
  return $master
}

# Cells are stacked in a block about 24 um wide around the cluster's place, and the detailed
# placement afterwards moves them to free sites nearby.
proc put {inst x y index} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  $inst setLocation [expr {int(($x - 12 + 6 * $column) * $dbu)}] [expr {int(($y - 15 + 3.78 * $row) * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Tie cells of one level, each with at most tie_loads inputs, named per cluster
proc tie {cluster level pins x y indexvar} {
  upvar $indexvar index
  global tie_loads
  set block [ord::get_db_block]
  set count 0
  for {set first 0} {$first < [llength $pins]} {incr first $tie_loads} {
    set name spare_${cluster}_tie${level}_$count
    set inst [odb::dbInst_create $block [master sg13g2_tie$level] $name]
    # A net named as its cell would clash with it in the Verilog netlist.
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm [expr {$level eq "lo" ? "L_LO" : "L_HI"}]] connect $net
    foreach pin [lrange $pins $first [expr {$first + $tie_loads - 1}]] {
      $pin connect $net
    }
    put $inst $x $y $index
    incr index
    lappend ::spare_ties $inst $net
    incr count
  }
  return $count
}

set spare_ties {}
set spare_flops {}
set gates 0
set flops 0
set ties 0
set flop_master [master sg13g2_sdfrbpq_1]
foreach {cluster x y kind} $clusters {
  set index 0
  set low_pins {}
  set high_pins {}
  set clock [expr {$kind eq "axi" ? "aclk" : "clk"}]

  # flops below the trunk end, which the tree puts on a leaf with their neighbours, in a chain, D low
  set flop_names {}
  for {set number 0} {$number < $flops_per_cluster} {incr number} { lappend flop_names spare_${cluster}_flop$number }
  if {$kind eq "port"} { lappend flop_names spare_${cluster}_port_flop }
  foreach name $flop_names {
    set inst [odb::dbInst_create $block $flop_master $name]
    [$inst findITerm CLK] connect $tree_root($clock)
    [$inst findITerm SCE] connect [nearest_shared scan_en $x $y]
    [$inst findITerm Q] connect [odb::dbNet_create $block ${name}_q]
    lappend low_pins [$inst findITerm D]
    # A port-group register resets synchronously, so its spare keeps the reset pin high.
    if {[string match *port_flop $name]} {
      lappend high_pins [$inst findITerm RESET_B]
    } else {
      [$inst findITerm RESET_B] connect [nearest_shared reset_$clock $x $y]
    }
    put $inst $x $y $index
    incr index 4
    incr flops
    lappend spare_flops $inst $clock
  }

  # gates, every input tied low and the output open
  set spare_gates {}
  set number 0
  foreach {name count} [concat $mix [dict get $extra_gates $kind]] {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [master $name] spare_${cluster}_[string range $name 7 end]_$number]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend low_pins $iterm }
      }
      lappend spare_gates $inst
      put $inst $x $y $index
      incr index
      incr number
      incr gates
    }
  }

  incr ties [tie $cluster lo $low_pins $x $y index]
  if {[llength $high_pins]} { incr ties [tie $cluster hi $high_pins $x $y index] }

  # The placement's tie repair would otherwise give every tied input a tie cell of its own.
  foreach inst $spare_gates { $inst setDoNotTouch 1 }
}
foreach {inst net} $spare_ties {
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
}
utl::report "Spares: [expr {[llength $clusters] / 4}] clusters, $flops flops, $gates gates, $ties tie cells"

# chains
# Each spare flop goes in ahead of a chain flop nearby, never between the two stages of a
# synchronizer, and the clk chains are kept within one flop of each other.
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set load [scan_load [$output getNet]]
        if {$load ne "NULL"} { return $load }
      }
    }
  }
  return NULL
}

proc chain_flops {chain} {
  set block [ord::get_db_block]
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set load [scan_load $net]
    if {$load eq "NULL"} break
    set inst [$load getInst]
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
  }
  return $flops
}

set stitched {}
set file [open $::env(RESULTS)/scan_chains.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\d+) (\S+) (\d+)$} $line -> chain clock length]} { dict set stitched $chain $length }
}
close $file

set chains {}
set chain_clock {}
for {set chain 0} {$chain < 16} {incr chain} {
  set members [chain_flops $chain]
  if {![dict exists $stitched $chain] || [llength $members] != [dict get $stitched $chain]} {
    error "spares: scan chain $chain traces to [llength $members] flops, not as stitched"
  }
  dict set chains $chain $members
  dict set chain_clock $chain [expr {$chain == 15 ? "aclk" : "clk"}]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# every pairing of a spare flop and a chain, by the distance to the chain's nearest flop
set pairs {}
foreach {spare clock} $spare_flops {
  lassign [center $spare] x y
  dict for {chain members} $chains {
    if {[dict get $chain_clock $chain] ne $clock} continue
    set best ""
    foreach inst $members {
      if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm D] getNet]} continue
      lassign [center $inst] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
    }
    if {$best ne ""} { lappend pairs [list $spare $chain {*}$best] }
  }
}

# Lengths the clk chains may reach: the quotient, and one more for the remainder's chains.
set total 0
dict for {chain members} $chains {
  if {[dict get $chain_clock $chain] eq "clk"} { incr total [llength $members] }
}
foreach {spare clock} $spare_flops {
  if {$clock eq "clk"} { incr total }
}
set floor [expr {$total / 15}]
set longer [expr {$total % 15}]
proc longer_chains {} {
  global chains chain_clock floor
  set count 0
  dict for {chain members} $chains {
    if {[dict get $chain_clock $chain] eq "clk" && [llength $members] > $floor} { incr count }
  }
  return $count
}

set placed {}
foreach pair [lsort -real -index 3 $pairs] {
  lassign $pair spare chain next distance
  if {[dict exists $placed $spare]} continue
  set length [llength [dict get $chains $chain]]
  if {[dict get $chain_clock $chain] eq "clk"} {
    if {$length > $floor || ($length == $floor && [longer_chains] >= $longer)} continue
  }
  # A chain flop already taken as the next stage of another spare is passed by.
  set members [dict get $chains $chain]
  set at [lsearch -exact $members $next]
  set previous [[$next findITerm SCD] getNet]
  [$spare findITerm SCD] connect $previous
  [$next findITerm SCD] connect [[$spare findITerm Q] getNet]
  dict set chains $chain [linsert $members $at $spare]
  dict set placed $spare $chain
  puts [format "spare flop %s: chain %d, ahead of %s, %.0f um" [$spare getName] $chain [$next getName] \
    [expr {$distance / double($dbu)}]]
}
foreach {spare clock} $spare_flops {
  if {![dict exists $placed $spare]} { error "spares: no chain takes [$spare getName]" }
}

# listings
set listing [open $::env(RESULTS)/scan_chains_final.txt w]
set order_listing [open $::env(RESULTS)/scan_order_final.txt w]
puts $listing "# chain clock length, from scan_in\[chain\] to scan_out\[chain\]"
puts $order_listing "# chain position instance"
dict for {chain members} $chains {
  set traced [chain_flops $chain]
  if {$traced ne $members} { error "spares: chain $chain does not trace as stitched" }
  puts $listing "$chain [dict get $chain_clock $chain] [llength $members]"
  set position 0
  foreach inst $members {
    puts $order_listing "$chain $position [sta::get_full_name [sta::db_to_sta_inst $inst]]"
    incr position
  }
  utl::report "Scan chain $chain: [llength $members] flops"
}
close $listing
close $order_listing
