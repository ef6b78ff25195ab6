# ----------------------------------------------------------------------------
# report.tcl : slack, clock and area reports of a stage
# ----------------------------------------------------------------------------

# ---- slack by corner --------------------------------------------------------
# One line per corner, in ps, also printed to the log as "slack:".
proc slack_lines {stage} {
  set lines {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    set values {}
    foreach side {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    lassign $values setup_wns setup_tns hold_wns hold_tns
    set line [format "slack: %-14s %-4s setup %8.1f tns %10.1f  hold %8.1f tns %10.1f" \
      $stage $name $setup_wns $setup_tns $hold_wns $hold_tns]
    puts $line
    lappend lines $line
  }
  return $lines
}

# ---- column paths -----------------------------------------------------------
# At a level that holds blocks, the worst setup slack by corner of the paths
# into the blocks' inputs and of those out of their outputs, in ps with the
# endpoint, and where each block's clock pin stands against the arrival that
# its view asks for. Also printed to the log as "column:" and "block clock:".
proc worst_setup {scene args} {
  set worst {}
  foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1 \
                  -endpoint_path_count 1 {*}$args] {
    if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq {}} {
    return [format "%8s %-28s" - -]
  }
  return [format "%8.1f %-28s" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}

proc column_lines {stage} {
  if {![info exists ::block_master]} {
    return {}
  }
  set blocks [get_cells -filter "ref_name == $::block_master" *]
  set inputs [get_pins -of_objects $blocks -filter "direction == input"]
  set outputs [get_pins -of_objects $blocks -filter "direction == output"]
  set lines {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    lappend lines [format "column: %-14s %-4s in %s out %s" $stage $name \
      [worst_setup $name -to $inputs] [worst_setup $name -through $outputs]]
  }

  source $::block_dir/$::view_dir/$::block_master.clock
  set target [expr {[register_clock_mean $::block_clock_pin] - $block_clock_latency}]
  foreach block $blocks {
    set arrival [get_property [get_pins [get_full_name $block]/$::block_clock_pin] arrival_max_rise]
    lappend lines [format "block clock: %-14s %-8s at %6.1f ps, target %6.1f ps, %+5.1f ps" \
      $stage [get_full_name $block] $arrival $target [expr {$arrival - $target}]]
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}

proc report_stage {stage} {
  set report $::build_dir/$stage.timing.rpt
  set channel [open $report w]
  puts $channel [join [concat [slack_lines $stage] [column_lines $stage]] \n]
  close $channel
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay max -group_path_count 20 -format end >> $report
  report_checks -path_delay min -group_path_count 20 -format end >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area > $::build_dir/$stage.area.rpt
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set physical 0
    foreach pattern $::physical_cells {
      set physical [expr {$physical || [string match $pattern [$master getName]]}]
    }
    if {![$master isBlock] && !$physical} {
      incr cells
    }
  }
  puts "cells: $cells, taps, fill and macros aside"
}

# ---- clock tree -------------------------------------------------------------
proc report_clocks {stage} {
  set report $::build_dir/$stage.clock.rpt
  report_clock_latency -digits 1 > $report
  report_clock_skew -setup -digits 1 >> $report
  report_clock_skew -hold -digits 1 >> $report
  foreach scene [sta::scenes] {
    report_clock_latency -scenes [$scene name] -digits 1 >> $report
    report_clock_skew -scenes [$scene name] -digits 1 >> $report
  }
  report_check_types -max_slew -violators -scenes [lindex [sta::scenes] 0] >> $report
}

# ---- router violations ------------------------------------------------------
# The router's report holds one block per violation, each opening with the
# rule's name on a line of its own.
proc detailed_route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# ---- register clock arrival -------------------------------------------------
# Mean late arrival in ps of the clock at the registers of the level, blocks
# and macros aside
proc register_clock_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [$master getName] in [list $::clock_gate_cell $::memory_gate_cell]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $late]} {
      set total [expr {$total + $late}]
      incr count
    }
  }
  if {$count == 0} {
    error "no register of $clock has a clock arrival"
  }
  return [expr {$total / $count}]
}

# ---- spare flops ------------------------------------------------------------
# One line per spare flop with the clocks that the timing finds at its clock
# pin, or '-' for none. The island check reads it.
proc report_spare_clocks {stage} {
  set channel [open $::build_dir/$stage.spares.rpt w]
  puts $channel "# spare flop, clocks at its clock pin"
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || ![string match $::scan_flop_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] {get_name $clock}]
    puts $channel "$name [expr {[llength $clocks] ? [join [lsort -unique $clocks] ,] : "-"}]"
  }
  close $channel
}

# Spare flops stay free for the tree builder and are held once it is built,
# so that repair neither moves nor sizes them.
proc hold_spare_flops {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match $::scan_flop_pattern [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
