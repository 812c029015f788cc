# Sign-off's power of one corner, split into hold cells, clock network, SRAMs, spare cells and the rest

proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "power_split: $name is not set" }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} { error "power_split: $path is missing or empty" }
  return $path
}

# sign-off's figures
set folder [need SIGNOFF_DIR]
set corner [need CORNER]
set handle [open [need_file $folder/report.json]]
set report [read $handle]
close $handle
set figure_keys {power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw macro_power_mw}
foreach key $figure_keys {
  if {![regexp "\"$key\":\\s*(-?\[0-9.\]+(?:\[eE\]\[-+\]?\[0-9\]+)?)\\s*," $report -> value]} {
    error "power_split: no figure $key in $folder/report.json"
  }
  set signoff($key) $value
}

# design and parasitics
set_thread_count [need THREADS]
foreach lib [need POWER_LIBS] { read_liberty [need_file $lib] }
read_db [need_file $folder/layout/final.odb]
read_spef [need_file $folder/parasitics/$corner.spef]

# port loads and drivers, no clocks
read_sdc [need_file $folder/power/ports.sdc]

# activity
source [file join [file dirname [info script]] signoff_activity.tcl]
set activity [need_file $folder/activity/activity.tcl]
lassign [apply_signoff_activity $activity power_split] read applied
puts "power_split: $read activities read, $applied set on pins and input ports"

# power of every leaf instance
set scene [sta::cmd_scene]
set instances [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set srams {}
set unannotated 0
foreach inst $instances {
  set name [get_full_name $inst]
  set power($name) [sta::instance_power $inst $scene]
  set is_sram($name) [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
  if {$is_sram($name)} { lappend srams $inst }
  if {[$inst liberty_cell] eq "NULL"} {
    error "power_split: $name ([get_property $inst ref_name]) has no Liberty cell"
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[lindex [get_property $pin activity] 2] ne "user"} { incr unannotated }
  }
}
puts "power_split: [llength $instances] instances, $unannotated connected pins without an activity from sign-off"

# Clocks come in only now, from the mode constraints that sign-off wrote, because every power
# figure is already taken. An instance with an output that carries a clock is on the clock
# network, which is how the clock_power_mw figure groups instances.
read_sdc [need_file $folder/power/mode.sdc]
if {![llength [all_clocks]]} { error "power_split: $folder/power/mode.sdc defines no clock" }

# The SRAM models that sign-off's power run reads make clock-to-read-data a combinational arc, so
# the clock would run on through the read data into the logic. Its clock grouping uses the kit's
# models, where the clock stops at the SRAM, and the SRAMs are cut here to do the same.
set_disable_timing $srams
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  if {[llength [get_property $pin clocks]]} { set on_clock([get_full_name [$pin instance]]) 1 }
}

# parts
set parts {hold clock sram spare rest}
foreach part [concat $parts total] {
  set count($part) 0
  set internal($part) 0.0
  set switching($part) 0.0
  set leakage($part) 0.0
}
set hold_on_clock 0
foreach inst $instances {
  set name [get_full_name $inst]
  if {$is_sram($name)} {
    set part sram
  } elseif {[info exists on_clock($name)]} {
    set part clock
    if {[string match hold* $name]} { incr hold_on_clock }
  } elseif {[string match hold* $name]} {
    set part hold
  } elseif {[string match spare_* $name]} {
    set part spare
  } else {
    set part rest
  }
  lassign $power($name) own_internal own_switching own_leakage
  foreach key [list $part total] {
    incr count($key)
    set internal($key) [expr {$internal($key) + $own_internal}]
    set switching($key) [expr {$switching($key) + $own_switching}]
    set leakage($key) [expr {$leakage($key) + $own_leakage}]
  }
}
if {!$count(sram) || !$count(clock)} {
  error "power_split: $count(sram) SRAMs and $count(clock) clock network cells found"
}
foreach part [concat $parts total] {
  set overall($part) [expr {$internal($part) + $switching($part) + $leakage($part)}]
}

# table
set table [open [need SPLIT_OUT] w]
puts $table "# [file normalize $folder], corner $corner, mW"
puts $table [join {part instances internal switching leakage total} \t]
foreach part [concat $parts total] {
  set row [list $part $count($part)]
  foreach value [list $internal($part) $switching($part) $leakage($part) $overall($part)] {
    lappend row [format %.4f [expr {$value * 1e3}]]
  }
  puts $table [join $row \t]
}
puts $table "# hold cells on the clock network, counted there: $hold_on_clock"

# against sign-off, 0.1% at most
set here(power_mw) [expr {$overall(total) * 1e3}]
set here(internal_power_mw) [expr {$internal(total) * 1e3}]
set here(switching_power_mw) [expr {$switching(total) * 1e3}]
set here(leakage_power_mw) [expr {$leakage(total) * 1e3}]
set here(clock_power_mw) [expr {$overall(clock) * 1e3}]
set here(macro_power_mw) [expr {$overall(sram) * 1e3}]

puts $table [join {figure signoff here difference_pct result} \t]
set failed {}
foreach key $figure_keys {
  set difference [expr {$signoff($key) == 0 ? ($here($key) == 0 ? 0.0 : 100.0)
    : 100.0 * ($here($key) - $signoff($key)) / $signoff($key)}]
  set result [expr {abs($difference) <= 0.1 ? "pass" : "FAIL"}]
  if {$result ne "pass"} { lappend failed $key }
  set line [format "%s\t%.4f\t%.4f\t%+.4f\t%s" $key $signoff($key) $here($key) $difference $result]
  puts $table $line
  puts "power_split: $line"
}

# The release's power aims, judged in sign-off's reading. A missed aim is printed as MISS and does
# not fail the split, since the aims are not mission targets. AIMS holds triples of a figure, its
# bound and its aim, in mW.
if {[info exists ::env(AIMS)] && [string trim $::env(AIMS)] ne ""} {
  if {[llength $::env(AIMS)] % 3} { error "power_split: AIMS holds [llength $::env(AIMS)] words, not triples" }
  foreach {key bound aim} $::env(AIMS) {
    if {![info exists here($key)]} { error "power_split: no figure $key to judge" }
    set value $here($key)
    set result [expr {$value <= $bound ? ($value <= $aim ? "met" : "bound met, aim MISS") : "MISS"}]
    set line [format "aim %s %.3f mW, at most %.1f (aim %.1f): %s" $key $value $bound $aim $result]
    puts $table "# $line"
    puts "power_split: $line"
  }
}
close $table

if {[llength $failed]} {
  puts "power_split: FAIL, not within 0.1% of sign-off: $failed"
  exit 1
}
puts "power_split: PASS, [need SPLIT_OUT]"
