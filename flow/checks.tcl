proc check_constrained {} {
  # the check sees unconstrained ends only once the timing is found
  sta::worst_slack_cmd max
  with_output_to_variable findings {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  }

  # spare flops have their clocks tied by design; the count line must then name exactly them
  set spare_clocks [spare_flop_clocks]
  set left {}
  set spared 0
  foreach line [split $findings "\n"] {
    if {[string trim $line] in $spare_clocks} {
      incr spared
    } else {
      lappend left $line
    }
  }
  set findings [join $left "\n"]
  if {$spared} {
    regsub "Warning: There are $spared unclocked register/latch pins\\.\n?" $findings "" findings
  }
  if {[string trim $findings] ne ""} {
    puts $findings
    error "the constraints leave ends open or clocks unclear"
  }
  if {$spared != [llength $spare_clocks]} {
    error "[llength $spare_clocks] spare flops are listed, $spared of them unclocked"
  }
}

# clock pins of the spare flops in the spare stage's list (FLOW_SPARES), on a layout that has them
proc spare_flop_clocks {} {
  if {![info exists ::env(FLOW_SPARES)]} {
    return {}
  }
  set pins {}
  set listing [open $::env(FLOW_SPARES)]
  gets $listing
  while {[gets $listing line] >= 0} {
    if {[string match SDF* [lindex $line 1]]} {
      lappend pins [lindex $line 0]/CLK
    }
  }
  close $listing
  if {![llength $pins]} {
    error "$::env(FLOW_SPARES) lists no spare flops"
  }
  return $pins
}

proc check_memories {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "memory [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "memory [$inst getName] lies outside the core"
    }
    foreach {name other} $boxes {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        error "memories [$inst getName] and $name overlap"
      }
    }
    lappend boxes [$inst getName] $box
  }
}

proc check_supplies {} {
  # the grid has no pins, as the bumps feed it from above, so its shapes are checked for one piece
  foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
  }
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins have no net"
  }
}
