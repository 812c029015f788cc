# Placement and scan stitching

read_db $::env(IN_DB)
source flow/setup.tcl

set results $::env(RESULTS)
set reports $::env(REPORTS)

# The constraints are read with their messages kept, so that a name matching nothing stops
# the flow here rather than leaving a path untimed.
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line -inline {^.*(not found|does nothing).*$} $messages]
if {[llength $unmatched]} {
  error "$::env(SDC): [llength $unmatched] constraints match nothing"
}

# global placement
# Timing-driven placement sizes and buffers the netlist while it spreads it, with the scan
# inputs still open. The chains are stitched once the flops have their places. The outline's file
# may then hold some cells in place and place the rest again (flow/outline/).
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
source $::env(OUTLINE_TCL)
outline_after_global_placement
write_db $results/4_1_global_place.odb
write_def $results/4_1_global_place.def

# scan chains
source flow/scan_stitch.tcl
global_connect
write_db $results/4_2_scan.odb
write_def $results/4_2_scan.def

# checks on the complete netlist
check_setup -verbose > $reports/4_check_setup.txt
set file [open $reports/4_check_setup.txt]
set findings [regexp -all -line -inline {^Warning.*$} [read $file]]
close $file
if {[llength $findings]} {
  error "constraints leave gaps, see $reports/4_check_setup.txt: [join $findings {; }]"
}

set core [[ord::get_db_block] getCoreArea]
set macro_insts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_insts $inst }
}
foreach inst $macro_insts {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    error "macro [$inst getName] is not fixed in place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] reaches outside the core"
  }
  foreach other $macro_insts {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_tie_fanout -separation 2
# scan_en is held by case analysis, so it is buffered only where ports under it are included.
# Nets over 400 um get buffers too: a 570 um net from a size-1 cell read 0.6 ns worse once the
# router put neighbours beside it.
repair_design -case_ports -slew_margin 10 -cap_margin 10 -max_wire_length 400
global_connect
write_db $results/4_3_repair.odb
write_def $results/4_3_repair.def

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Every supply pin, the new buffers' too, reaches the grid once the cells sit in their rows.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $results/4_4_detail_place.odb
write_def $results/4_4_detail_place.def
write_verilog $results/4_4_detail_place.v

# timing at the slow corner, clocks ideal
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/4_place_slack.txt
report_tns -max -digits 3 >> $reports/4_place_slack.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 3 >> $reports/4_place_slack.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/4_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt
report_design_area >> $reports/4_place_slack.txt
