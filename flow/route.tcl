# Global routing, antenna repair and detailed routing

read_db $::env(LAYOUT_IN)
source flow/setup.tcl
source flow/modes.tcl
set reports $::env(REPORTS)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# layers
# Signals route on Metal2 to Metal5 and reach the cell pins on Metal1. The clock nets above the
# leaves carry the wide rule and keep to Metal3 to Metal5. TopMetal1 is the grid's and TopMetal2
# the chip's.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

# Capacity is cut most on Metal2, where the cell pins crowd, and least on the two upper layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Trunk nets, which carry the wide rule, keep to Metal3 to Metal5 as far as the router can. The
# router takes a net into clock gates for a leaf, so the clock layer range above misses some of
# them. The way to ask it for a net's layers is the layout tool's own, so it sits in a hook.
set trunk_nets {}
if {[info exists ::env(ROUTE_HOOK)]} {
  foreach net [[[[ord::get_db] getChip] getBlock] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend trunk_nets [$net getName]
    }
  }
  source $::env(ROUTE_HOOK)
}

# global route
# Without -allow_congestion the stage stops on any overflow that is left, so a layout that
# does not route never reaches the detailed router.
global_route -congestion_report_file $reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/6_global_route_slack.txt
report_worst_slack -min -digits 3 >> $reports/6_global_route_slack.txt
report_tns -max -digits 3 >> $reports/6_global_route_slack.txt

# repair on global routes
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
# The setup repair resizes and buffers cells across the design even when no end fails its margin. On
# the square outline, whose cells other than spares stand at their area limit, that took 357 buffers
# and 816 resized cells (3,300 um2), so an outline file that sets setup_repair_failing_only skips it
# unless an end fails.
source $::env(OUTLINE_TCL)
if {![info exists setup_repair_failing_only] || [worst_slack -max] < 0.05} {
  repair_timing -setup -setup_margin 0.05
}
repair_hold 0.02 0.05
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
set file [open $reports/6_global_route_slack.txt a]
puts $file "\nafter repair on global routes"
close $file
report_worst_slack -max -digits 3 >> $reports/6_global_route_slack.txt
report_worst_slack -min -digits 3 >> $reports/6_global_route_slack.txt
report_tns -max -digits 3 >> $reports/6_global_route_slack.txt
report_scene_slack $reports/6_global_route_slack.txt

# antennas
# setup.tcl keeps the diode and fill cells away from the repairs. These steps place them by name.
unset_dont_use sg13g2_antennanp
repair_antennas sg13g2_antennanp -ratio_margin 20
global_connect
check_antennas -report_file $reports/6_antenna_global.rpt

# fill
# Fill goes in before detailed routing, and no decap cell, whose Metal1 breaks the kit's M1.b.
unset_dont_use $fill_cells
filler_placement $fill_cells
global_connect
check_placement

# detailed route
detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# Rerouted long nets can break the antenna rules again. Diodes need room, so the fill comes
# out around each round.
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas -report_file $reports/6_antenna_$round.rpt] == 0} break
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 20
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
}

set file [open $reports/6_route_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
set file [open $reports/6_route_summary.txt w]
puts $file "detailed route: $violations violations, [check_antennas] antenna violations"
close $file

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
