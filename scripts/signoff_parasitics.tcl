# Sign-off's parasitics for each corner of flow/setup.tcl, from the folder SPEF_DIR (one file a corner,
# named after the corner's Liberty), read under a name that flow/modes.tcl gives to the corner's scenes
# and once more for the plain corner. Sourced after flow/setup.tcl and before flow/modes.tcl.

set scene_spef {}
dict for {corner suffix} $corner_suffix {
  set spef [file join $::env(SPEF_DIR) [lindex $suffix 0].spef]
  if {![file exists $spef]} { error "no sign-off parasitics $spef" }
  read_spef -name signoff_$corner $spef
  read_spef -corner $corner $spef
  dict set scene_spef $corner signoff_$corner
}
