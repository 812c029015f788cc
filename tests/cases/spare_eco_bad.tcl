# ECO layout with one used spare's input back on a tie net; the ECO mode of scripts/spare_report.tcl must fail on it alone

read_db $::env(ODB)
set block [ord::get_db_block]
set spare [expr {[info exists ::env(SPARE)] ? $::env(SPARE) : "spare_sched0_xor2_1_20"}]
set pin_name [expr {[info exists ::env(PIN)] ? $::env(PIN) : "A"}]

set inst [$block findInst $spare]
if {$inst eq "NULL"} { error "spare_eco_bad: no instance $spare" }
set pin [$inst findITerm $pin_name]
if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "spare_eco_bad: $spare/$pin_name is not connected" }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

set output [output_net $inst]
if {$output eq "NULL" || [llength [$output getITerms]] < 2} { error "spare_eco_bad: $spare drives nothing, so it is not a used spare" }

# the least loaded tie of the spare's own cluster, so that no tie goes over its load limit
regexp {^spare_([^_]+)_} $spare -> cluster
set tie "NULL"
set tie_loads 0
foreach other [$block getInsts] {
  if {![string match spare_${cluster}_tie* [$other getName]]} continue
  set net [output_net $other]
  if {$net eq "NULL"} continue
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$tie eq "NULL" || $loads < $tie_loads} {
    set tie $net
    set tie_loads $loads
  }
}
if {$tie eq "NULL"} { error "spare_eco_bad: cluster $cluster has no tie net" }
if {$tie_loads >= 8} { error "spare_eco_bad: every tie of $cluster has 8 loads" }

# Spare gates and tie nets are dont_touch, which would stop the edit.
set design_net [$pin getNet]
$inst setDoNotTouch 0
$design_net setDoNotTouch 0
$tie setDoNotTouch 0
$pin disconnect
$pin connect $tie
puts "$spare/$pin_name moved from [$design_net getName] to tie net [$tie getName], now [expr {$tie_loads + 1}] loads"

write_db $::env(BAD_ODB)
