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
# 15 ps: where an SRAM output sets the worst setup path, as at 130 MHz, this session computes a
# slower edge at the macro's output pin than sign-off (0.136 against 0.100 ns at a 512x64 store's
# A_DOUT, from the same Liberty and SPEF), and the next gate's delay then reads 7 to 10 ps more.
# Hold, which the round repairs to a margin of a few ps, keeps the 5 ps bound.
set file [open [file dirname $::env(ECO_SPEF_DIR)]/report.json]
set report [read $file]
close $file
foreach {figure kind bound} {setup_slack_ns max 0.015 hold_slack_ns min 0.005} {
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
  if {$stronger eq ""} { error "no stronger cell than $master for net $net_name" }
  replace_cell $inst [lindex $stronger 0]
  puts "ECO: $net_name, sign-off's electrical miss: [get_full_name $inst] $master -> [lindex $stronger 0]"
}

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
