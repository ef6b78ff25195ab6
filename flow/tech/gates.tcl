# ----------------------------------------------------------------------------
# gates.tcl : checks that stop a stage
# ----------------------------------------------------------------------------

set gate_faults {}

proc gate_fault {text} {
  lappend ::gate_faults $text
  puts "GATE FAIL: $text"
}

proc gate_close {stage} {
  if {[llength $::gate_faults] > 0} {
    error "$stage stopped by [llength $::gate_faults] failed gate(s)"
  }
  puts "GATE PASS: $stage"
  puts [format "%s took %.1f s" $stage [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}

# ---- constraints that match nothing -----------------------------------------
# Each pattern of an object query is tried alone while the SDC is read, so a
# list that matches only in part is caught too.
proc gate_query {command args} {
  set result [::gate_original_$command {*}$args]
  if {"-quiet" in $args || "-of_objects" in $args} {
    return $result
  }
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-hsc -filter}} {
      lappend options $word [lindex $args [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if {[llength [::gate_original_$command -quiet {*}$options $pattern]] == 0} {
      gate_fault "constraint matches nothing: $command $pattern"
    }
  }
  return $result
}

proc read_checked_sdc {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach command $queries {
    rename ::$command ::gate_original_$command
    interp alias {} ::$command {} gate_query $command
  }
  try {
    read_sdc $file
  } finally {
    foreach command $queries {
      interp alias {} ::$command {}
      rename ::gate_original_$command ::$command
    }
  }
}

# ---- unconstrained endpoints ------------------------------------------------
# An endpoint counts here if it is an output port or a pin with a setup or
# recovery check in its cell. The timer also ends paths at outputs that drive
# nothing, at inputs whose arcs a constant cuts and at block inputs that the
# block's view leaves without arcs (scan inputs before stitching). None of
# those can take a constraint, so they are left out. An input port that reads
# nothing is listed as an endpoint once its delay names a reference pin,
# behind the clock tree, and is left out too.
proc gate_unconstrained {} {
  set count 0
  set checked_ports {}
  foreach pin [sta::endpoints] {
    if {[$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
      continue
    }
    if {![$pin is_top_level_port]} {
      set lib_port [$pin liberty_port]
      set lib_cell [[$pin instance] liberty_cell]
      if {$lib_port eq "NULL" || $lib_cell eq "NULL"} {
        continue
      }
      set cell_name [$lib_cell name]
      if {![dict exists $checked_ports $cell_name]} {
        dict set checked_ports $cell_name {}
        foreach arc_set [$lib_cell timing_arc_sets] {
          if {[$arc_set role] in {setup recovery}} {
            dict lappend checked_ports $cell_name [[$arc_set to] name]
          }
        }
      }
      if {[$lib_port name] ni [dict get $checked_ports $cell_name]} {
        continue
      }
      # Scan enable pins carry scan enable alone, whose paths the layout's
      # constraints may leave untimed.
      if {[$lib_port name] eq $::scan_enable_pin} {
        continue
      }
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e20} {
      if {[incr count] <= 10} {
        puts "  unconstrained endpoint [get_full_name $pin]"
      }
    }
  }
  if {$count > 0} {
    gate_fault "$count unconstrained endpoint(s)"
  }
}

# ---- macros -----------------------------------------------------------------
proc gate_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      gate_fault "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      gate_fault "macro $name lies outside the die"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
      gate_fault "macro $name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    set turned [expr {$orient in {R90 R270 MXR90 MYR90}}]
    if {$turned && ![$master getSymmetryR90]} {
      gate_fault "macro $name is turned ($orient) but its master has no R90 symmetry"
    }
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
        continue
      }
      set area [$blockage getBBox]
      if {[$area xMin] < [$box xMax] && [$box xMin] < [$area xMax]
          && [$area yMin] < [$box yMax] && [$box yMin] < [$area yMax]} {
        gate_fault "macro $name overlaps a placement blockage"
      }
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        gate_fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
}

# ---- supplies ---------------------------------------------------------------
# grid: none before the grid, floorplan before placement, placed after it
proc gate_supplies {{grid none}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {[incr open] <= 10} {
          puts "  unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    gate_fault "$open unconnected supply pin(s)"
  }
  if {$grid ne "none"} {
    set options [expr {$grid eq "floorplan" ? "-floorplanning" : ""}]
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {POWER GROUND}
          && [catch {check_power_grid -net [$net getName] {*}$options} message]} {
        gate_fault "supply net [$net getName] fails the grid check: $message"
      }
    }
  }
}

# ---- threshold mix ----------------------------------------------------------
proc gate_slvt {pattern cap} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match $pattern [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$cells ? double($slvt) / $cells : 0.0}]
  puts [format "SLVT share %.1f%% of %d cells" [expr {100 * $share}] $cells]
  if {$share > $cap} {
    gate_fault [format "SLVT share %.1f%% over the cap of %.0f%%" [expr {100 * $share}] [expr {100 * $cap}]]
  }
}

# ---- setup guard ------------------------------------------------------------
# The worst setup slack over the session's corners must reach the stage's
# guard. FLOW_EXPLORE=1 marks an exploratory run, whose stages log a miss
# and go on, so that a later stage can be judged.
proc gate_setup {stage guard} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set line [format "setup guard: %-14s worst %8.1f ps, guard %6.1f ps" $stage $slack $guard]
  if {$slack >= $guard} {
    puts "$line, met"
    return
  }
  if {[info exists ::env(FLOW_EXPLORE)] && $::env(FLOW_EXPLORE) eq "1"} {
    puts "$line, MISSED in an exploratory run"
  } else {
    puts "$line, missed"
    gate_fault "worst setup slack [format %.1f $slack] ps is under the $stage guard of $guard ps"
  }
}

# ---- global-route overflow --------------------------------------------------
# The router writes its congestion report only where gcell edges overflow,
# one entry per edge with its excess, so a missing report is a clean route.
# Detailed routing starts only from a route with no overflow.
proc gate_overflow {stage report} {
  set excess 0
  set edges 0
  if {[file exists $report]} {
    set channel [open $report]
    while {[gets $channel line] >= 0} {
      if {[regexp {congestion:(\d+)} $line -> count]} {
        incr excess $count
        incr edges
      }
    }
    close $channel
  }
  puts "overflow: $stage $excess track(s) on $edges gcell edge(s)"
  if {$excess == 0} {
    return
  }
  if {[info exists ::env(FLOW_EXPLORE)] && $::env(FLOW_EXPLORE) eq "1"} {
    puts "overflow: $stage MISSED in an exploratory run"
  } else {
    gate_fault "$stage left $excess track(s) of overflow on $edges gcell edge(s), see $report"
  }
}
