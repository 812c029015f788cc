# Hand-off views from the final database, one step a session (HANDOFF_STEP)

read_db $::env(LAYOUT_IN)
set design $::env(DESIGN)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set step $::env(HANDOFF_STEP)

# abstract
# TopMetal2 belongs to the chip, so the keep-out's obstruction on that layer is taken out of this
# session's copy of the database before the abstract is written. The abstract closes the layers below
# over the whole rectangle, and scripts/abstract_outline.py then cuts the keep-out out of it. Shapes
# within 5 um of the edge are kept as drawn, so that the pins can be reached.
if {$step eq "abstract"} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef -edge_detail 5 $work/$design.lef
  exit
}

# constraints of both modes, resolved against sign-off's parasitics
# The session's CLK_PERIOD_NS sets the functional period. HANDOFF_SDC_MODES names the modes to
# write and HANDOFF_SDC_SUFFIX the grade's suffix of their files: the 130 MHz grade's functional
# constraints go to fbist_func_130.sdc, and scan shift, the same at both grades, is written once.
if {$step eq "sdc"} {
  source flow/setup.tcl
  set scene_spef {}
  dict for {corner suffix} $corner_suffix {
    set spef $out/${design}_$corner.spef
    read_spef -name signoff_$corner $spef
    read_spef -corner $corner $spef
    dict set scene_spef $corner signoff_$corner
  }
  source flow/modes.tcl

  # write_sdc names the slow library in every set_driving_cell, which a session at another corner
  # can't read. The library is dropped, so that sg13g2_buf_4 is taken from whichever is loaded.
  set suffix $::env(HANDOFF_SDC_SUFFIX)
  foreach mode $::env(HANDOFF_SDC_MODES) {
    write_sdc -mode $mode -digits 6 $work/${design}_$mode$suffix.sdc
    set in [open $work/${design}_$mode$suffix.sdc]
    set text [read $in]
    close $in
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set sdc_out [open $out/${design}_$mode$suffix.sdc w]
    puts -nonewline $sdc_out $text
    close $sdc_out
  }
  exit
}

# One corner's libraries and parasitics alone, as in the finish stage's views. The macros' fast
# Liberty is at -55 C, the cells' at -40 C, and sign-off pairs them the same way.
set corner $::env(HANDOFF_CORNER)
lassign [dict get {
  slow    {slow_1p08V_125C slow_1p08V_125C}
  typical {typ_1p20V_25C typ_1p20V_25C}
  fast    {fast_1p32V_m40C fast_1p32V_m55C}
} $corner] cell_suffix macro_suffix
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_suffix.lib
foreach macro $::env(MACROS) {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_suffix.lib
}
set_thread_count $::env(THREADS)
read_spef $out/${design}_$corner.spef

# timing view
# The mode's resolved constraints are read without their driving cells, which would count the port
# driver into every arc.
if {$step eq "view"} {
  set mode $::env(HANDOFF_MODE)
  set in [open $out/${design}_$mode.sdc]
  set lines [lmap line [split [read $in] \n] { expr {[regexp {^\s*set_driving_cell} $line] ? [continue] : $line} }]
  close $in
  set view_sdc $work/${design}_${mode}_view.sdc
  set sdc_out [open $view_sdc w]
  puts $sdc_out [join $lines \n]
  close $sdc_out
  read_sdc $view_sdc
  write_timing_model -library_name ${design}_${mode}_$corner $out/${design}_${mode}_$corner.lib
  exit
}

# power with the workload's activity
if {$step eq "power"} {
  read_sdc $out/${design}_func.sdc
  read_saif -scope $design $out/${design}_workload.saif
  report_activity_annotation > $work/power_$corner.txt
  report_power -digits 4 >> $work/power_$corner.txt
  exit
}

error "unknown hand-off step $step"
