# Final database, netlist, parasitics and reports

read_db $::env(LAYOUT_IN)

source flow/setup.tcl
source flow/modes.tcl
set reports $::env(REPORTS)
set base [file rootname $::env(LAYOUT_OUT)]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# fill
# The route leaves every row filled. This tops up gaps that an ECO left.
unset_dont_use $fill_cells
filler_placement $fill_cells
global_connect
check_placement

# Written ahead of the extraction, which drops the router's patches from the database.
write_db $::env(LAYOUT_OUT)
write_def $base.def
write_verilog -remove_cells $fill_cells $base.v

# parasitics
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $base.spef
read_spef $base.spef

# reports on the extracted wires
set stage [file tail $base]
report_worst_slack -max -digits 3 > $reports/${stage}_slack.txt
report_worst_slack -min -digits 3 >> $reports/${stage}_slack.txt
report_tns -max -digits 3 >> $reports/${stage}_slack.txt
report_scene_slack $reports/${stage}_slack.txt
report_design_area >> $reports/${stage}_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
report_clock_skew > $reports/${stage}_clocks.txt
report_clock_latency >> $reports/${stage}_clocks.txt
check_antennas -report_file $reports/${stage}_antenna.rpt
