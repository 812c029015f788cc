# Clock tree census of one database: the tree's nets, drivers and sinks, with power where an
# activity is given. scripts/clock_census.py reads the tables and prints the census.

proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "clock_census: $name is not set" }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} { error "clock_census: $path is missing or empty" }
  return $path
}

proc given {name} {
  expr {[info exists ::env($name)] && [string trim $::env($name)] ne ""}
}

proc clean {name} {
  string map {\\ {}} $name
}

# The database keeps the netlist's escapes in its names, and the tables do not.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "clock_census: no instance $name" }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { error "clock_census: no net $name" }
  return $net
}

proc elapsed {} {
  expr {[clock seconds] - $::started}
}

# design
set started [clock seconds]
set_thread_count [need THREADS]
foreach lib [need CENSUS_LIBS] { read_liberty [need_file $lib] }
set database [file normalize [need_file [need CENSUS_DB]]]
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "clock_census: $database holds no block" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out_dir [need CENSUS_OUT]
file mkdir $out_dir
foreach table {info nets drivers sinks gates clock_set} { file delete -force $out_dir/$table.tsv }
set info [dict create reading [need CENSUS_READING] database $database]

# parasitics
# Without extracted parasitics the wires are estimated from the placement, which is all that a
# database from the clock tree stage has.
if {[given CENSUS_SPEF]} {
  read_spef [need_file $::env(CENSUS_SPEF)]
  dict set info parasitics [file normalize $::env(CENSUS_SPEF)]
} else {
  source [need_file [need CENSUS_RC]]
  estimate_parasitics -placement
  dict set info parasitics "estimated from the placement"
}
if {[given CENSUS_SDC]} {
  foreach sdc $::env(CENSUS_SDC) { read_sdc [need_file $sdc] }
}

# activity
set with_power [given CENSUS_ACTIVITY]
if {$with_power && ![given CENSUS_SPEF]} {
  error "clock_census: CENSUS_ACTIVITY needs CENSUS_SPEF, since power on estimated wires is no census figure"
}
if {$with_power} {
  source [file join [file dirname [info script]] signoff_activity.tcl]
  set activity [file normalize [need_file $::env(CENSUS_ACTIVITY)]]
  lassign [apply_signoff_activity $activity clock_census] read applied
  puts "clock_census: $read activities read, $applied set on pins and input ports, [elapsed] s"
  dict set info activity $activity
} else {
  dict set info activity none
}
set scene [sta::cmd_scene]

# cell classes
# Buffers, inverters, clock gates and any other combinational cell carry the clock on. Flops and
# macros are sinks. Clock gates are known by the kit's names, since stock OpenROAD does not say
# which Liberty cells are clock gates.
set master_class {}
proc class_of {master} {
  global master_class
  set name [$master getName]
  if {[dict exists $master_class $name]} { return [dict get $master_class $name] }
  if {[$master isBlock]} {
    set class macro
  } else {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq ""} { error "clock_census: $name has no Liberty cell" }
    if {[string match *lgcp* $name]} {
      set class gate
    } elseif {[$master isSequential]} {
      set class flop
    } elseif {[string match *tie* $name]} {
      set class tie
    } elseif {[string match *dlygate* $name]} {
      set class delay
    } elseif {[get_property $cell is_buffer]} {
      set class buffer
    } elseif {[get_property $cell is_inverter]} {
      set class inverter
    } elseif {[string match *mux* $name]} {
      set class mux
    } else {
      set class logic
    }
  }
  dict set master_class $name $class
  return $class
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend found $iterm }
  }
  return $found
}

proc pin_name {iterm} {
  return "[clean [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Unit of a register or gate: its name up to the first u_ instance, as in g_bank[0].u_logger.
# The spare cells are one unit.
proc unit_of {name} {
  if {[string match spare_* $name]} { return spares }
  set parts {}
  foreach part [split [clean $name] .] {
    lappend parts $part
    if {[string match u_* $part]} { return [join $parts .] }
  }
  return [lindex [split [clean $name] .] 0]
}

# tree walk
# Each clock net gets its level (0 for the port's own net) and its driver. Each load is either a
# driver of the next level or a sink. A driver keeps the nearest clock gate above it.
set ports [expr {[given CENSUS_CLOCKS] ? $::env(CENSUS_CLOCKS) : {clk aclk}}]
dict set info clocks $ports
set net_info {}
set driver_info {}
set sink_info {}
set tree_nets {}
foreach port $ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock_census: no clock port $port with a net" }
  set queue [list [list [$bterm getNet] 0 "" $port]]
  set buffered 0
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level gate source
    set name [clean [$net getName]]
    if {[dict exists $net_info $name]} {
      error "clock_census: $name is reached twice, from [dict get $net_info $name driver] and $source"
    }
    set row [dict create port $port level $level driver $source gate $gate sink_loads 0 driver_loads 0]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set class [class_of [$inst getMaster]]
      set pin [pin_name $iterm]
      if {$class in {flop macro}} {
        dict set sink_info $pin [dict create port $port level $level net $name gate $gate kind $class \
          master [[$inst getMaster] getName] clock_pin [get_property [get_pins $pin] is_clock]]
        dict incr row sink_loads
        continue
      }
      # The clock must enter a gate at its clock pin: any other pin is a fault of the tree.
      if {$class eq "gate" && ![get_property [get_pins $pin] is_clock]} {
        error "clock_census: the $port tree reaches $pin, which is no clock pin of the gate"
      }
      if {$class eq "tie"} { error "clock_census: the $port tree reaches the tie cell $pin" }
      set inst_name [clean [$inst getName]]
      set next [output_net $inst]
      if {$next eq "NULL"} { error "clock_census: $inst_name on the $port tree drives no net" }
      dict incr row driver_loads
      if {$class in {buffer inverter}} { incr buffered }
      dict set driver_info $inst_name [dict create port $port level [expr {$level + 1}] class $class \
        master [[$inst getMaster] getName] gate $gate net [clean [$next getName]]]
      lappend queue [list $next [expr {$level + 1}] [expr {$class eq "gate" ? $inst_name : $gate}] $inst_name]
    }
    dict set net_info $name $row
  }
  if {!$buffered} {
    error "clock_census: the $port tree holds no buffer, so $database is no database after the clock tree stage"
  }
}
if {![dict size $sink_info]} { error "clock_census: no sink found on [join $ports {, }]" }
puts "clock_census: [llength $tree_nets] nets, [dict size $driver_info] drivers, [dict size $sink_info] sinks, [elapsed] s"

# wires
# A routed net is measured along its wire paths: a segment on the non-default rule, whose width
# is above its layer's default, is wide, and the rest, pin patches included, is default width.
# A net without routed wire gets a rectilinear spanning tree over its pin centres, on the rule
# that the net carries.
set layer_width {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { dict set layer_width [$layer getName] [$layer getWidth] }
}

proc wire_lengths {wire} {
  global layer_width
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set wide 0
  set default 0
  set previous ""
  set layer ""
  set rule_wide 0
  while 1 {
    set opcode [$decoder next]
    switch -- $opcode {
      0 - 2 - 3 {
        set previous ""
        set layer [[$decoder getLayer] getName]
        set rule_wide 0
      }
      1 {
        set previous [$wire getCoord [$decoder getJunctionValue]]
        set layer [[$decoder getLayer] getName]
        set rule_wide 0
      }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne ""} {
          set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
          if {$rule_wide} { incr wide $length } else { incr default $length }
        }
        set previous $point
      }
      6 - 7 {
        set layer [[$decoder getLayer] getName]
        set rule [$decoder getRule]
        set rule_wide [expr {$rule ne "NULL" && [$rule getWidth] > [dict get $layer_width $layer]}]
      }
      8 {
        # Stock OpenROAD's decoder gives no patch rectangle to Tcl, so there the patches go uncounted.
        if {[catch {$decoder getRect} rect] || [llength $rect] != 4} {
          incr ::unmeasured_patches
        } else {
          lassign $rect x0 y0 x1 y1
          incr default [expr {abs(abs($x1 - $x0) - abs($y1 - $y0))}]
        }
      }
      11 {
        set rule [$decoder getRule]
        set rule_wide [expr {$rule ne "NULL" && [$rule getWidth] > [dict get $layer_width $layer]}]
      }
      12 break
    }
  }
  list $wide $default
}

proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc spanning_length {points} {
  set count [llength $points]
  if {$count < 2} { return 0 }
  set inside [lrepeat $count 0]
  set best [lrepeat $count Inf]
  lset best 0 0
  set total 0
  for {set round 0} {$round < $count} {incr round} {
    set pick -1
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $inside $index]} continue
      if {$pick < 0 || [lindex $best $index] < [lindex $best $pick]} { set pick $index }
    }
    lset inside $pick 1
    set total [expr {$total + [lindex $best $pick]}]
    lassign [lindex $points $pick] px py
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $inside $index]} continue
      lassign [lindex $points $index] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < [lindex $best $index]} { lset best $index $distance }
    }
  }
  return $total
}

# Stock OpenROAD's wire decoder crashed on sign-off's database, so a run there for power alone
# sets CENSUS_WIRES=0, and the wires come from the router's run.
set measure_wires [expr {![info exists ::env(CENSUS_WIRES)] || $::env(CENSUS_WIRES) ne "0"}]
dict set info wires [expr {$measure_wires ? "measured" : "not measured"}]
set routed 0
set unmeasured_patches 0
foreach net $tree_nets {
  set name [clean [$net getName]]
  set wire [$net getWire]
  set ndr [expr {[$net getNonDefaultRule] ne "NULL"}]
  if {!$measure_wires} {
    set source none
    set wide 0
    set default 0
  } elseif {$wire ne "NULL"} {
    set source routed
    incr routed
    lassign [wire_lengths $wire] wide default
  } else {
    set source estimate
    set length [spanning_length [pin_points $net]]
    set wide [expr {$ndr ? $length : 0}]
    set default [expr {$ndr ? 0 : $length}]
  }
  dict set net_info $name wire $source
  dict set net_info $name ndr $ndr
  dict set net_info $name wide_um [format %.3f [expr {$wide / $dbu}]]
  dict set net_info $name default_um [format %.3f [expr {$default / $dbu}]]
  dict set net_info $name cap_f [[get_nets $name] capacitance $scene max]
}
dict set info routed_nets $routed
dict set info unmeasured_patches $unmeasured_patches
puts "clock_census: $routed of [llength $tree_nets] tree nets routed"

# clock gates
set gate_info {}
dict for {name row} $driver_info {
  if {[dict get $row class] ne "gate"} continue
  set inst [find_inst $name]
  set gate_row [dict create unit [unit_of $name] port [dict get $row port] level [dict get $row level] \
    parent [dict get $row gate] flops 0 macro_pins 0 gates 0 drivers 0 enable_duty "" scan_duty ""]
  foreach role {enable scan} pin_name {GATE SCE} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "clock_census: $name has no $pin_name pin with a net" }
    dict set gate_row ${role}_net [clean [[$iterm getNet] getName]]
  }
  dict set gate_info $name $gate_row
}
foreach {table key_of} {sink_info {expr {[dict get $row kind] eq "flop" ? "flops" : "macro_pins"}}
                        driver_info {expr {[dict get $row class] eq "gate" ? "gates" : "drivers"}}} {
  dict for {name row} [set $table] {
    set gate [dict get $row gate]
    if {$gate eq ""} continue
    set key [eval $key_of]
    dict set gate_info $gate $key [expr {[dict get $gate_info $gate $key] + 1}]
  }
}

# power of the drivers
# A driver's own power includes the switching power of the net that it drives. The port's net has
# no driver, so its switching power is its capacitance times the energy per farad and transition
# of the first driver's output net, times the port's transitions.
set port_switching {}
set pin_activity {}
proc activity_of {pin_name} {
  global pin_activity activity
  if {![dict exists $pin_activity $pin_name]} {
    lassign [get_property [get_pins $pin_name] activity] density duty origin
    if {$origin ne "user"} { error "clock_census: $pin_name has no activity of its own in $activity" }
    dict set pin_activity $pin_name [list $density $duty]
  }
  dict get $pin_activity $pin_name
}

if {$with_power} {
  dict for {name row} $driver_info {
    lassign [sta::instance_power [get_cells $name] $scene] internal switching leakage
    dict set driver_info $name power [list $internal $switching $leakage]
  }
  foreach port $ports {
    set root [[$block findBTerm $port] getNet]
    set first ""
    foreach iterm [$root getITerms] {
      if {![$iterm isInputSignal] || ![dict exists $driver_info [clean [[$iterm getInst] getName]]]} continue
      set first [clean [[$iterm getInst] getName]]
      set port_density [lindex [activity_of [pin_name $iterm]] 0]
      break
    }
    if {$first eq ""} { error "clock_census: the $port net drives no tree" }
    set next [dict get $driver_info $first net]
    set next_density [lindex [activity_of [get_full_name [get_pins -of_objects [get_nets $next] -filter "direction == output"]]] 0]
    set next_cap [dict get $net_info $next cap_f]
    set next_switching [lindex [dict get $driver_info $first power] 1]
    if {$next_density <= 0 || $next_cap <= 0} { error "clock_census: cannot scale the switching power of $next" }
    set per_transition [expr {$next_switching / ($next_cap * $next_density)}]
    dict set port_switching [clean [$root getName]] [expr {$per_transition * [dict get $net_info [clean [$root getName]] cap_f] * $port_density}]
  }
  puts "clock_census: drivers measured, [elapsed] s"

  # gate enables
  dict for {name row} $gate_info {
    dict set gate_info $name enable_duty [lindex [activity_of $name/GATE] 1]
    dict set gate_info $name enable_density [lindex [activity_of $name/GATE] 0]
    dict set gate_info $name scan_duty [lindex [activity_of $name/SCE] 1]
  }
}

# held registers
# A register holds when none of its outputs toggles in the workload. Its data cone is walked back
# from D through buffers and inverters freely and through at most cone_depth other cells, and
# stops at registers, macros, ports and tie cells. The cone tells an enable register (its own
# output comes back), a constant (D from a tie cell) and the rest, and whether the port reset
# takes part.
set cone_depth 3

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Nets that carry a net's signal, forward through buffers and inverters: name -> inverted
proc copies {net} {
  set found [dict create [clean [$net getName]] 0]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set class [class_of [[$iterm getInst] getMaster]]
      if {$class ni {buffer inverter delay}} continue
      set next [output_net [$iterm getInst]]
      if {$next eq "NULL" || [dict exists $found [clean [$next getName]]]} continue
      set flip [expr {$class eq "inverter" ? !$inverted : $inverted}]
      dict set found [clean [$next getName]] $flip
      lappend queue [list $next $flip]
    }
  }
  return $found
}

# Source of a net back through buffers and inverters: {name inverted}, the name of a net driven
# by another cell or by a port
proc source_of {net} {
  set inverted 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set class [class_of [[$driver getInst] getMaster]]
    if {$class ni {buffer inverter delay}} break
    if {$class eq "inverter"} { set inverted [expr {!$inverted}] }
    set net [[lindex [input_iterms [$driver getInst]] 0] getNet]
  }
  list [clean [$net getName]] $inverted [expr {$driver ne "NULL" && [class_of [[$driver getInst] getMaster]] eq "tie"}]
}

# Port reset nets: forward from the synchronizer stage that gives port_rst_n, through buffers,
# inverters and the cells that join the scan bypass
set port_reset_nets {}
if {[given CENSUS_PORT_RESET]} {
  set register [find_inst $::env(CENSUS_PORT_RESET)]
  set first [copies [output_net $register]]
  set port_reset_nets $first
  foreach name [dict keys $first] {
    foreach iterm [[find_net $name] getITerms] {
      if {![$iterm isInputSignal] || [class_of [[$iterm getInst] getMaster]] ni {logic mux}} continue
      set port_reset_nets [dict merge $port_reset_nets [copies [output_net [$iterm getInst]]]]
    }
  }
  dict set info port_reset "$::env(CENSUS_PORT_RESET), [dict size $port_reset_nets] nets"
} else {
  dict set info port_reset none
}

# Liberty function of a cell's output as a Tcl expression over truth tables held in a dict
set functions {}
proc function_of {master} {
  global functions
  if {![dict exists $functions $master]} {
    set function ""
    foreach port [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]] {
      if {[get_property $port direction] ne "output"} continue
      if {[catch {$port function} function]} { set function [get_property $port function] }
    }
    if {$function eq "" || ![regexp {^[A-Za-z0-9_ !*+^()]+$} $function]} {
      error "clock_census: cannot read the function of $master ($function)"
    }
    set text [string map {! ~ * & + | ^ ^} $function]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {[dict get $tables &]} text
    dict set functions $master $text
  }
  dict get $functions $master
}

proc popcount {value} {
  string length [string map {0 {}} [format %llb $value]]
}

# Data cone of a register, as truth tables over the nets where the walk stops (at most
# max_inputs of them, the register's own output first), with the port reset's nets at their
# value in the workload. The select of an enable register is a net of the cone, not fed by the
# register itself, at one of whose values D equals the register's output in every input state:
# a clock gate on that net would keep the register as it is. Of several, the nearest to D is
# taken, and at equal depth the one that holds in more states. A counter so shows its carry.
set max_inputs 14
proc data_cone {inst} {
  global cone_depth port_reset_nets max_inputs
  set result [dict create kind other port_reset 0 select "" active "" inputs 0]
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} { return $result }
  if {[lindex [source_of [$data getNet]] 2]} {
    dict set result kind constant
    return $result
  }
  set own {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set own [dict merge $own [copies [$iterm getNet]]] }
  }

  # walk
  set queue [list [list [$data getNet] 0]]
  set cells {}
  set leaves {}
  set order {}
  set seen {}
  set depth_of {}
  set feedback 0
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    set name [clean [$net getName]]
    if {[dict exists $seen $name]} continue
    dict set seen $name $net
    dict set depth_of $name $depth
    lappend order $name
    if {[dict exists $port_reset_nets $name]} { dict set result port_reset 1 }
    if {[dict exists $own $name]} {
      set feedback 1
      continue
    }
    set driver [driver_of $net]
    set class [expr {$driver eq "NULL" ? "port" : [class_of [[$driver getInst] getMaster]]}]
    set next_depth [expr {$class in {buffer inverter delay} ? $depth : $depth + 1}]
    if {$class in {port flop macro gate tie} || $next_depth > $cone_depth} {
      lappend leaves $name
      continue
    }
    set pins {}
    foreach iterm [input_iterms [$driver getInst]] {
      dict set pins [[$iterm getMTerm] getName] [clean [[$iterm getNet] getName]]
      lappend queue [list [$iterm getNet] $next_depth]
    }
    dict set cells $name [list [[[$driver getInst] getMaster] getName] $pins]
  }
  if {!$feedback} { return $result }
  dict set result kind feedback
  set count [expr {[llength $leaves] + 1}]
  dict set result inputs $count
  if {$count > $max_inputs} { return $result }

  # truth tables: input 0 is the register's output, one bit for each of the 2^count states
  set size [expr {1 << $count}]
  set full [expr {(1 << $size) - 1}]
  set variables {}
  for {set index 0} {$index < $count} {incr index} {
    set period [expr {1 << $index}]
    set pattern [expr {((1 << $period) - 1) << $period}]
    for {set width [expr {2 * $period}]} {$width < $size} {set width [expr {2 * $width}]} {
      set pattern [expr {$pattern | ($pattern << $width)}]
    }
    lappend variables $pattern
  }
  set value {}
  foreach name [dict keys $own] {
    set table [lindex $variables 0]
    dict set value $name [expr {[dict get $own $name] ? ~$table & $full : $table}]
  }
  foreach name $leaves index [lsearch -all $leaves *] {
    dict set value $name [lindex $variables [expr {$index + 1}]]
  }
  set pending [lmap name $order { if {[dict exists $value $name]} continue; set name }]
  while {[llength $pending]} {
    set waiting {}
    foreach name $pending {
      lassign [dict get $cells $name] master pins
      set tables {}
      dict for {pin input} $pins {
        if {![dict exists $value $input]} break
        dict set tables $pin [dict get $value $input]
      }
      if {[dict size $tables] < [dict size $pins]} {
        lappend waiting $name
        continue
      }
      dict set value $name [expr "([subst [function_of $master]]) & $full"]
    }
    if {[llength $waiting] == [llength $pending]} { error "clock_census: a loop in the data cone of [$inst getName]" }
    set pending $waiting
  }

  # port reset at its workload value
  set first [lindex $variables 0]
  set valid $full
  foreach name $order {
    if {![dict exists $port_reset_nets $name] || ![dict exists $value $name]} continue
    set duty [duty_of_net $name]
    if {$duty == 0} { set valid [expr {$valid & ~[dict get $value $name]}] }
    if {$duty == 1} { set valid [expr {$valid & [dict get $value $name]}] }
  }

  # states where D differs from the register's output
  set d_table [dict get $value [clean [[$data getNet] getName]]]
  set differs [expr {($d_table ^ $first) & $valid}]
  if {$differs == 0} {
    dict set result kind reset_only
    return $result
  }
  set best ""
  foreach name $order {
    if {[dict exists $own $name] || [dict exists $port_reset_nets $name] || ![dict exists $value $name]} continue
    set table [dict get $value $name]
    if {((($table & $first) >> 1) ^ ($table & ~$first)) & ~$first & $full} continue
    foreach active {1 0} {
      set hold [expr {($active ? ~$table : $table) & $valid & $full}]
      if {$hold == 0 || ($differs & $hold) != 0} continue
      set rank [list [dict get $depth_of $name] [expr {-[popcount $hold]}]]
      if {$best eq "" || [lindex $rank 0] < [lindex $best 2 0]
          || ([lindex $rank 0] == [lindex $best 2 0] && [lindex $rank 1] < [lindex $best 2 1])} {
        set best [list $name $active $rank]
      }
    }
  }
  if {$best ne ""} {
    lassign $best name active
    lassign [source_of [dict get $seen $name]] source inverted
    dict set result kind enable
    dict set result select $source
    dict set result active [expr {$active ^ $inverted}]
  }
  return $result
}

proc duty_of_net {name} {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver ne ""} { return [lindex [activity_of [get_full_name [lindex $driver 0]]] 1] }
  set port [get_ports -quiet $name]
  if {$port eq ""} { error "clock_census: no driver of $name" }
  lassign [get_property $port activity] density duty origin
  return $duty
}

if {$with_power} {
  set held 0
  dict for {pin row} $sink_info {
    set inst_name [join [lrange [split $pin /] 0 end-1] /]
    set inst [find_inst $inst_name]
    set toggles 0.0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set toggles [expr {$toggles + [lindex [activity_of [pin_name $iterm]] 0]}]
      }
    }
    dict set sink_info $pin output_density $toggles
    dict set sink_info $pin clock_density [lindex [activity_of $pin] 0]
    if {[dict get $row kind] ne "flop" || $toggles > 0 || [dict get $row gate] ne ""} continue
    incr held
    set cone [data_cone $inst]
    set enable_duty ""
    if {[dict get $cone kind] eq "enable"} {
      set duty [duty_of_net [dict get $cone select]]
      set enable_duty [expr {[dict get $cone active] ? $duty : 1.0 - $duty}]
    }
    set reset [$inst findITerm RESET_B]
    set reset_kind none
    set reset_source ""
    if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
      lassign [source_of [$reset getNet]] reset_source inverted tied
      if {!$tied} { set reset_kind asynchronous }
    }
    if {[dict get $cone port_reset]} {
      set reset_kind [expr {$reset_kind eq "none" ? "port" : "$reset_kind+port"}]
    }
    if {$reset_kind in {none port}} { set reset_source "" }
    dict set sink_info $pin held [list [unit_of $inst_name] [dict get $cone kind] [dict get $cone select] \
      $enable_duty [dict get $cone inputs] $reset_kind $reset_source]
  }
  puts "clock_census: $held registers hold ungated, [elapsed] s"
}

# power of the sinks' clock pins
# Every other pin of a sink is made quiet, with its duty kept so that the state conditions of
# the clock pin's tables still hold, and the instance is measured again. A macro with several
# clock pins is measured once for each, in turn. Reading an activity after a change propagates
# them all again, so all are read before the first change.
if {$with_power} {
  set sink_pins {}
  dict for {pin row} $sink_info {
    dict lappend sink_pins [join [lrange [split $pin /] 0 end-1] /] $pin
  }
  set rounds 0
  set quiet {}
  dict for {inst_name pins} $sink_pins {
    set rounds [expr {max($rounds, [llength $pins])}]
    foreach pin [get_pins -of_objects [get_cells $inst_name]] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      set full [clean [get_full_name $pin]]
      lappend quiet $pin [activity_of $full] [expr {$full ne [lindex $pins 0]}]
    }
  }
  foreach {pin values silent} $quiet {
    if {$silent} { set_power_activity -pins $pin -density 0 -duty [lindex $values 1] }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    if {$round > 0} {
      dict for {inst_name pins} $sink_pins {
        if {$round >= [llength $pins]} continue
        set before [lindex $pins [expr {$round - 1}]]
        set_power_activity -pins [get_pins $before] -density 0 -duty [lindex [dict get $pin_activity $before] 1]
        set now [lindex $pins $round]
        lassign [dict get $pin_activity $now] density duty
        set_power_activity -pins [get_pins $now] -density [expr {$density * 1e-9}] -duty $duty
      }
    }
    dict for {inst_name pins} $sink_pins {
      if {$round >= [llength $pins]} continue
      lassign [sta::instance_power [get_cells $inst_name] $scene] internal switching leakage
      dict set sink_info [lindex $pins $round] clock_internal $internal
    }
  }
  puts "clock_census: sinks' clock pins measured in $rounds rounds, [elapsed] s"
}

# clock network as sign-off groups it
# With the mode constraints that sign-off wrote, an instance with a clock on an output is on the
# clock network. The SRAMs are cut, as sign-off's clock grouping stops the clock there.
if {[given CENSUS_MODE_SDC]} {
  read_sdc [need_file $::env(CENSUS_MODE_SDC)]
  if {![llength [all_clocks]]} { error "clock_census: $::env(CENSUS_MODE_SDC) defines no clock" }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [get_cells [clean [$inst getName]]] }
  }
  set_disable_timing $macros
  set table [open $out_dir/clock_set.tsv w]
  puts $table "instance\tmaster"
  set listed {}
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {![llength [get_property $pin clocks]]} continue
    set inst [$pin instance]
    set name [clean [get_full_name $inst]]
    if {[dict exists $listed $name]} continue
    dict set listed $name 1
    puts $table "$name\t[get_property $inst ref_name]"
  }
  close $table
  puts "clock_census: [dict size $listed] instances carry a clock, [elapsed] s"
}

# tables
proc write_table {path columns rows} {
  set table [open $path w]
  puts $table [join $columns \t]
  foreach row $rows { puts $table [join $row \t] }
  close $table
}

set rows {}
dict for {name row} $net_info {
  lappend rows [list $name [dict get $row port] [dict get $row level] [dict get $row driver] [dict get $row gate] \
    [dict get $row sink_loads] [dict get $row driver_loads] [dict get $row wire] [dict get $row ndr] \
    [dict get $row wide_um] [dict get $row default_um] [dict get $row cap_f] \
    [expr {[dict exists $port_switching $name] ? [dict get $port_switching $name] : ""}]]
}
write_table $out_dir/nets.tsv {net port level driver gate sink_loads driver_loads wire ndr wide_um default_um cap_f \
  port_switching_w} $rows

set rows {}
dict for {name row} $driver_info {
  set power [expr {[dict exists $row power] ? [dict get $row power] : {{} {} {}}}]
  lappend rows [list $name [dict get $row master] [dict get $row class] [dict get $row port] [dict get $row level] \
    [dict get $row gate] [dict get $row net] {*}$power]
}
write_table $out_dir/drivers.tsv {instance master class port level gate net internal_w switching_w leakage_w} $rows

set rows {}
dict for {pin row} $sink_info {
  set held [expr {[dict exists $row held] ? [dict get $row held] : {{} {} {} {} {} {} {}}}]
  set measured {}
  foreach key {clock_internal clock_density output_density} {
    lappend measured [expr {[dict exists $row $key] ? [dict get $row $key] : ""}]
  }
  lappend rows [list $pin [dict get $row master] [dict get $row kind] [dict get $row clock_pin] [dict get $row port] \
    [dict get $row level] [dict get $row net] [dict get $row gate] {*}$measured [dict exists $row held] {*}$held]
}
write_table $out_dir/sinks.tsv {pin master kind clock_pin port level net gate clock_internal_w clock_density \
  output_density held unit enable_kind enable_net enable_duty cone_inputs reset_kind reset_source} $rows

set rows {}
dict for {name row} $gate_info {
  set extra {}
  foreach key {enable_duty enable_density scan_duty} {
    lappend extra [expr {[dict exists $row $key] ? [dict get $row $key] : ""}]
  }
  lappend rows [list $name [dict get $row unit] [dict get $row port] [dict get $row level] [dict get $row parent] \
    [dict get $row enable_net] [dict get $row scan_net] {*}$extra [dict get $row flops] [dict get $row macro_pins] \
    [dict get $row gates] [dict get $row drivers]]
}
write_table $out_dir/gates.tsv {instance unit port level parent enable_net scan_net enable_duty enable_density \
  scan_duty flops macro_pins gates drivers} $rows

dict set info seconds [elapsed]
set table [open $out_dir/info.tsv w]
dict for {key value} $info { puts $table "$key\t$value" }
close $table
puts "clock_census: tables in $out_dir, [elapsed] s"
