# Clock edge at a register's clock pin, for the clock scripts (check_clock, clock_skew, insertion)

# Whether a clock pin is reached only by a falling clock edge, as the reset notice's flop is behind
# its inverter: its rising transition comes half a period after the rising clock edge and is no
# insertion delay. The edge is read from the path's tag, which the timer prints as index, scene,
# edge and side, clock, clock edge.
proc falling_only {pin} {
  set vertex [lindex [$pin vertices] 0]
  set rising 0
  set falling 0
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set tag [[$paths next] tag]
      if {[regexp {^\S+ \S+ \^(?:min|max) \S+ \^ \(clock prop\)} $tag]} { set rising 1 }
      if {[regexp {^\S+ \S+ \^(?:min|max) \S+ v \(clock prop\)} $tag]} { set falling 1 }
    }
    $paths finish
  }
  expr {$falling && !$rising}
}
