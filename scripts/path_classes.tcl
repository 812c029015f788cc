# Setup paths of a layout at one period, by endpoint, for scripts/path_classes.py
#
# ODB names the database and OUT the folder for one JSON report a scene. With SPEF_DIR the
# parasitics are sign-off's (one file a corner, named as sign-off names them); without it they are
# the placement estimate, as the repair stages see them. SLACK_MAX (ns) bounds the paths reported,
# one a endpoint. CLK_PERIOD_NS gives the functional period, as in the flow.

foreach name {ODB OUT SLACK_MAX} {
  if {![info exists ::env($name)]} { error "path_classes: $name is not set" }
}
read_db $::env(ODB)
source flow/setup.tcl
if {[info exists ::env(SPEF_DIR)]} {
  source scripts/signoff_parasitics.tcl
}
source flow/modes.tcl
if {![info exists scene_spef]} {
  estimate_parasitics -placement
}

file mkdir $::env(OUT)
foreach scene {func_slow func_fast shift_slow shift_fast} {
  set file [file join $::env(OUT) $scene.json]
  report_checks -scenes $scene -path_delay max -format json -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $::env(SLACK_MAX) -fields {fanout cap} > $file
  puts "path_classes: $scene written to $file"
}
