# layout with spares and the faults named in FAULTS (default all); scripts/spare_report.tcl must fail on each

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults [expr {[info exists ::env(FAULTS)] ? $::env(FAULTS) : "tie input clock leaf chain cluster"}]

proc find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "spare_bad: no instance $name" }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# Spare gates and tie nets are dont_touch, which would stop the edits.
proc release {pin} {
  [$pin getInst] setDoNotTouch 0
  if {[$pin getNet] ne "NULL"} { [$pin getNet] setDoNotTouch 0 }
}

proc inputs {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}

# a design register's output, to pull spare pins onto
set design_net "NULL"
foreach inst [$block getInsts] {
  if {[string match u_regs.* [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
    set design_net [[$inst findITerm Q] getNet]
    break
  }
}

foreach fault $faults {
  switch $fault {
    tie {
      # a full tie of regs0 takes one more input from its neighbour
      set full ""
      set other ""
      foreach inst [$block getInsts] {
        if {![string match spare_regs0_tielo_* [$inst getName]]} continue
        set count [llength [inputs [output_net $inst]]]
        if {$count == 8 && $full eq ""} {
          set full $inst
        } elseif {$count > 0 && $other eq ""} {
          set other $inst
        }
      }
      if {$full eq "" || $other eq ""} { error "spare_bad: regs0 has no full tie with a loaded neighbour" }
      set pin [lindex [inputs [output_net $other]] 0]
      release $pin
      [output_net $full] setDoNotTouch 0
      $pin disconnect
      $pin connect [output_net $full]
      puts "tie: [$full getName] now drives 9 inputs"
    }
    input {
      set pin [[find spare_regs1_nand2_1_2] findITerm A]
      release $pin
      $pin disconnect
      $pin connect $design_net
      puts "input: spare_regs1_nand2_1_2/A on [$design_net getName]"
    }
    clock {
      set gated "NULL"
      foreach inst [$block getInsts] {
        if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
          set gated [output_net $inst]
          break
        }
      }
      set pin [[find spare_sched0_flop0] findITerm CLK]
      $pin disconnect
      $pin connect $gated
      puts "clock: spare_sched0_flop0/CLK on [$gated getName]"
    }
    leaf {
      # spare_sched1_flop0 moves to the leaf of a register 300 um or more away
      set flop [find spare_sched1_flop0]
      lassign [$flop getLocation] x y
      set far "NULL"
      foreach inst [$block getInsts] {
        if {![string match u_decoder.* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
        lassign [$inst getLocation] other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) > 300 * $dbu} {
          set far [[$inst findITerm CLK] getNet]
          break
        }
      }
      if {$far eq "NULL"} { error "spare_bad: no decoder register 300 um from spare_sched1_flop0" }
      set pin [$flop findITerm CLK]
      $pin disconnect
      $pin connect $far
      puts "leaf: spare_sched1_flop0/CLK on [$far getName]"
    }
    chain {
      # The next flop of the chain takes this flop's scan input, so the chain skips it.
      set flop [find spare_dec0_flop1]
      set scan_in [[$flop findITerm SCD] getNet]
      set next ""
      foreach pin [inputs [[$flop findITerm Q] getNet]] {
        if {[[$pin getMTerm] getName] eq "SCD"} { set next $pin }
      }
      if {$next eq ""} { error "spare_bad: spare_dec0_flop1 drives no scan input directly" }
      $next disconnect
      $next connect $scan_in
      [$flop findITerm SCD] disconnect
      puts "chain: [[$next getInst] getName] now follows [$scan_in getName]"
    }
    cluster {
      # fuse, the only cluster near the fuse port, goes 400 um north
      foreach inst [$block getInsts] {
        if {![string match spare_fuse_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + 400 * $dbu}]
      }
      puts "cluster: fuse moved 400 um north"
    }
    default { error "spare_bad: unknown fault $fault" }
  }
}

write_db $::env(BAD_ODB)
