# The layout of a picture script, read from $DEF with the flow's LEFs

# The setup's timing part fails while no design is linked, which is let pass once the LEFs are in.
if {[catch {source [file join [file dirname [info script]] .. flow setup.tcl]} message]
    && [[ord::get_db] getTech] eq "NULL"} {
  error $message
}

read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
