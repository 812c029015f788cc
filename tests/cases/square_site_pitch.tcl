# The square outline with the main outline's south pins, at a pitch rounded down to whole sites.
# scripts/check_floorplan.tcl must fail south_pins on its floorplan.

source [file join [file dirname [info script]] .. .. flow outline square.tcl]

# The square's own pins first, then the flash pins placed again as the main outline places them:
# the span's average pitch (about 1.8 um) rounded down to 1.44 um and centred in the span.
rename outline_pins square_outline_pins
proc outline_pins {} {
  square_outline_pins
  uplevel #0 {
    south_pins_on_sites
    puts [format "square_site_pitch: %d south pins from %.2f at %.2f um" [llength [south_pins]] $first $pitch]
  }
}
