# PNG of a placed or routed layout

# Stock OpenROAD stops at the setup's wire values while no design is linked. Only the
# physical views are needed here, so that stop is let pass once the LEFs are in.
if {[catch {source [file join [file dirname [info script]] .. flow setup.tcl]} message]
    && [[ord::get_db] getTech] eq "NULL"} {
  error $message
}

read_def $::env(DEF)

set width 800
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }

# display controls as {control value} pairs, such as {Nets/Signal false}
set display {}
if {[info exists ::env(PICTURE_DISPLAY)]} {
  foreach option $::env(PICTURE_DISPLAY) { lappend display -display_option $option }
}
save_image -width $width {*}$display $::env(PICTURE)
