# The square layout with u_image_hi moved down to face the fuse keep-out, on which
# scripts/check_floorplan.tcl must fail macro_pins.

read_db $::env(IN_DB)
set block [ord::get_db_block]
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# pin edge 5 um above the keep-out's top (378.00 um), x kept
set image [$block findInst u_image_hi.u_macro]
if {$image eq "NULL"} { error "no u_image_hi.u_macro" }
$image setPlacementStatus PLACED
$image setLocation [lindex [$image getLocation] 0] [dbu 383.0]
$image setPlacementStatus FIRM

# Rows are cut again around the new place, as the floorplan cuts them.
cut_rows -halo_width_x 15 -halo_width_y 15
puts "macro_faces_keepout: u_image_hi.u_macro at [lindex [$image getLocation] 0] [lindex [$image getLocation] 1], [llength [$block getRows]] rows"

write_db $::env(OUT_DB)
