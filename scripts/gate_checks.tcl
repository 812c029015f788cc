# Setup and hold at the enable pins of the clock gates (sg13g2_slgcp_1 GATE), worst of each mode and
# corner, with sign-off's parasitics (SPEF_DIR) at the period of CLK_PERIOD_NS

foreach name {ODB SPEF_DIR} {
  if {![info exists ::env($name)]} { error "gate_checks: $name is not set" }
}
read_db $::env(ODB)
source flow/setup.tcl
source scripts/signoff_parasitics.tcl
source flow/modes.tcl

set pins [get_pins -hierarchical -quiet -filter "lib_pin_name == GATE" *]
set pins [lsearch -all -inline -regexp [lmap pin $pins { get_full_name $pin }] {u_cell/GATE$}]
if {![llength $pins]} { error "gate_checks: no clock gate enable pins" }
puts "gate_checks: [llength $pins] clock gate enables, period [get_property [get_clocks clk] period] ns"
foreach scene {func_slow func_fast} {
  foreach kind {max min} {
    set ends [find_timing_paths -path_delay $kind -scenes $scene -to [get_pins $pins] -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} { error "gate_checks: no $kind paths to the clock gates in $scene" }
    set worst [lindex [lsort -real -index 0 [lmap end $ends { list [$end slack] [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] }]] 0]
    puts [format "gate_checks: %s %s %d ends, worst %+.3f ns at %s from %s" $scene [expr {$kind eq "max" ? "setup" : "hold"}] [llength $ends] [expr {1e9 * [lindex $worst 0]}] [lindex $worst 1] [lindex $worst 2]]
  }
}
