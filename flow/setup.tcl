# Libraries, corners and wire values common to every layout stage

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros $::env(MACROS)

set_thread_count $::env(THREADS)

# physical views
# A stage that starts from a saved database already holds them.
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram/lef/$macro.lef
  }
}

# timing views
# All five macros are taken from the PDK's SRAM library. The flow platform's own copy of the
# 512x64 Liberty states max_capacitance in farads in a library counted in picofarads.
define_corners slow typical fast
set corner_suffix {
  slow    {slow_1p08V_125C slow_1p08V_125C}
  typical {typ_1p20V_25C typ_1p20V_25C}
  fast    {fast_1p32V_m40C fast_1p32V_m55C}
}
dict for {corner suffix} $corner_suffix {
  lassign $suffix cell_suffix macro_suffix
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_suffix.lib
  foreach macro $macros {
    read_liberty -corner $corner $sram/lib/${macro}_$macro_suffix.lib
  }
}

# wire values
source $platform/setRC.tcl

# cells
# Scan flops come only from the scan swap, and only sg13g2_sdfrbpq_1 or its larger size. Clock
# gates come only from the RTL. Latches, bus holders and three-state cells have no place in this
# block, and antenna diodes, fill and decap cells are inserted by their own steps.
set_dont_use {
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_dfrbp_*
  sg13g2_dlh* sg13g2_dll*
  sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# hold repair
# A repair call takes one margin for the whole design. The SRAM pins need more, since their
# library hold times are large and the estimates miss more of it there, so their clock pins get
# a larger hold uncertainty for the repair alone (the constraints give every clock 0.05 ns).
proc sram_clock_pins {} {
  global macros
  set pins {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni $macros} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} { lappend pins $pin }
    }
  }
  return $pins
}

# Without -hold_missed_only the repair also pads ends that meet the margin narrowly.
proc repair_hold {margin sram_margin} {
  set pins [sram_clock_pins]
  set_clock_uncertainty -hold [expr {0.05 + $sram_margin}] $pins
  repair_timing -hold -hold_margin $margin -hold_missed_only
  unset_clock_uncertainty -hold $pins
}

# Arrival of the rising clock edge at a pin, midway between early and late: {clock time}
proc rise_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  foreach line [split $text \n] {
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [list $clock [expr {($early + $late) / 2.0}]]
    }
  }
  return {}
}

# {pin {scene advance}}: how far each SRAM clock pin runs ahead of the mean clock arrival of the
# registers that launch into the pins of its port (A_ or B_)
proc sram_advance {} {
  global macros
  set advance {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni $macros} continue
    foreach port {A B} {
      set clock_pins {}
      set data_pins {}
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {![string match ${port}_* $name] || [string match *_DLY $name]} continue
        if {[get_property $pin is_clock]} { lappend clock_pins $pin } else { lappend data_pins $pin }
      }
      if {![llength $clock_pins]} continue
      set launchers {}
      foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
        if {[get_property $start direction] ne "input"} continue
        if {![get_property $start is_clock]} continue
        lappend launchers $start
      }
      foreach scene {func_slow func_fast} {
        set times {}
        foreach start $launchers {
          lassign [rise_arrival $start $scene] clock time
          if {$clock eq "clk"} { lappend times $time }
        }
        if {![llength $times]} continue
        set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        foreach pin $clock_pins {
          lassign [rise_arrival $pin $scene] clock time
          if {$clock eq ""} continue
          dict set advance [get_full_name $pin] $scene [expr {$mean - $time}]
        }
      }
    }
  }
  return $advance
}

# A setup repair can move a load onto an input port's net beside the port's buffer, as it did on the
# square outline's 1,100 um path from axi_rst_n to its synchronizer. Sign-off wants a buffer between
# every port and its logic, so such loads go back behind the buffer.
proc keep_port_buffers {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set buffers {}
    set others {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      } else {
        lappend others $iterm
      }
    }
    if {[llength $buffers] != 1 || ![llength $others]} continue
    set output [[lindex $buffers 0] findITerm X]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect [$output getNet]
    }
    puts "[$bterm getName]: [llength $others] loads moved behind [[lindex $buffers 0] getName]"
  }
}
