# Timing repair behind the clock tree, in both modes

read_db $::env(LAYOUT_IN)
source flow/setup.tcl
source flow/modes.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set reports $::env(REPORTS)

# SRAM clocks
# The tree is built with the macro clock pins ahead of the registers (cts.tcl), which lowers the
# SRAMs' hold need and lengthens their read paths. Hold binds at the fast corner, where the advance
# over the pins' own launchers is trimmed into a window: a clock pin further ahead than its top
# gets a buffer in front of it, placed at the pin, and another in each later round while it stays
# ahead. A net that now drives a buffer has become part of the trunk and takes the wide rule, as the
# trunk check counts it, even where it also reaches registers (on the 130 MHz layout a leaf net that
# fed registers and an SRAM's new buffer kept the default rule and ran 38 um below Metal3). The buffer
# is a buf_4, since a macro branch can hand it the four clock pins of a two-port SRAM: a buf_2 there
# gave 0.69 ns of slew at the slow corner against the pins' 0.595 ns limit.
set advance_low 0.30
set advance_high 0.40
proc drives_a_buffer {net} {
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set cell [lindex [get_lib_cells */[get_property [get_property $pin instance] ref_name]] 0]
    if {[get_property $cell is_buffer]} { return 1 }
  }
  return 0
}

set dbu [$block getDbUnitsPerMicron]
set rule [$block findNonDefaultRule clock_trunk]
for {set round 1} {$round <= 6} {incr round} {
  set groups {}
  dict for {pin scenes} [sram_advance] {
    if {[dict exists $scenes func_fast] && [dict get $scenes func_fast] > $advance_high} {
      dict lappend groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
  }
  if {![dict size $groups]} break
  dict for {net loads} $groups {
    lassign [[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name sram_clock \
      -net_name sram_clock -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    set_dont_touch [get_full_name $buffer]
    if {[drives_a_buffer $net]} {
      [sta::sta_to_db_net [get_nets $net]] setNonDefaultRule $rule
    }
    puts "SRAM clock, round $round: [get_full_name $buffer] ahead of [join $loads {, }]"
  }
  detailed_placement
  global_connect
  estimate_parasitics -placement
}

set table [open $reports/5_sram_clock.txt w]
puts $table "How far each SRAM clock pin runs ahead of the mean arrival of its launchers (ns)"
puts $table "window at the fast corner: $advance_low to $advance_high"
puts $table [format "%-40s %8s %8s" pin slow fast]
dict for {pin scenes} [sram_advance] {
  puts $table [format "%-40s %8.3f %8.3f" $pin [dict get $scenes func_slow] [dict get $scenes func_fast]]
}
close $table

puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# setup and hold
# Setup binds at the slow corner and hold at the fast one, in both modes. The hold margins come
# from the gap between this stage's estimate and sign-off's extraction (doc/flow.rst).
set hold_margin 0.02
set sram_hold_margin 0.05
repair_timing -setup -setup_margin 0.05
repair_hold $hold_margin $sram_hold_margin

# rebuffer chains
# Setup repair can string long chains of rebuffer cells on a side path and still fail it.
# Chains of six or more are taken out again, and the repair runs once more without them.
proc cell_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc rebuffer_chains {} {
  global block
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [cell_net $inst 0]
    if {$input ne "NULL" && [$input getFirstOutput] ne "NULL"
        && [string match rebuffer* [[[$input getFirstOutput] getInst] getName]]} continue
    set chain {}
    while {$inst ne "NULL" && [string match rebuffer* [$inst getName]]} {
      lappend chain [$inst getName]
      set loads {}
      set output [cell_net $inst 1]
      if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
      }
      set inst [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
    }
    if {[llength $chain] >= 6} { lappend chains $chain }
  }
  return $chains
}

set chains [rebuffer_chains]
if {[llength $chains] && [worst_slack -max] < 0} {
  set names [concat {*}$chains]
  puts "removing [llength $chains] rebuffer chains, [llength $names] cells"
  remove_buffers {*}$names
  repair_timing -setup -setup_margin 0.05 -skip_buffering
  repair_hold $hold_margin $sram_hold_margin
}

keep_port_buffers
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/5_cts_repair_slack.txt
report_worst_slack -min -digits 3 >> $reports/5_cts_repair_slack.txt
report_tns -max -digits 3 >> $reports/5_cts_repair_slack.txt
report_scene_slack $reports/5_cts_repair_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_repair_electrical.txt
report_design_area >> $reports/5_cts_repair_slack.txt

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
