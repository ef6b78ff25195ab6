# ----------------------------------------------------------------------------
# 7_metal.tcl : metal-only change of a routed release
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/metal/wires.tcl

set base_dir $::env(METAL_BASE)
read_db $base_dir/6_final.odb
set block [ord::get_db_block]

# ---- release 1.2 ------------------------------------------------------------
# Instances by name, with the die and the ports' shapes under names that
# no instance can take
proc instance_records {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set records [dict create "die area" [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set records "port [$bterm getName]" $boxes
  }
  foreach inst [[ord::get_db_block] getInsts] {
    dict set records [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $records
}

# Instances added, removed, resized or moved against the release
proc gate_instances {stage before} {
  set after [instance_records]
  set faults {}
  dict for {name record} $before {
    if {![dict exists $after $name]} {
      lappend faults "$name removed"
    } elseif {[dict get $after $name] ne $record} {
      lappend faults "$name changed from {$record} to {[dict get $after $name]}"
    }
  }
  dict for {name record} $after {
    if {![dict exists $before $name]} {
      lappend faults "$name added"
    }
  }
  foreach fault [lrange $faults 0 9] {
    puts "  $stage: $fault"
  }
  if {[llength $faults] > 0} {
    gate_fault "$stage: [llength $faults] cell(s) or port(s) added, removed, resized or moved"
  }
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]]
  }
  return $pins
}

set instances_before [instance_records]
set pins_before [net_pins]
set records_before [net_records]
puts "metal: [llength [$block getInsts]] instances and [dict size $records_before] nets in the release"

# ---- change -----------------------------------------------------------------
set metal_touched_nets {}
set metal_used_spares {}
source $::env(METAL_CHANGE)

set touched [lsort -unique $metal_touched_nets]
puts "metal: [llength $touched] touched nets, spares used: [join $metal_used_spares {, }]"
if {[llength $touched] == 0} {
  gate_fault "the change names no touched net"
}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    gate_fault "touched net $name is not in the design"
  } elseif {[$net isSpecial]} {
    gate_fault "touched net $name is a supply or special net"
  }
}

# Every net whose pins changed must be on the list, since only those are
# routed again.
set pins_after [net_pins]
dict for {name pins} $pins_after {
  if {$name ni $touched && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins)} {
    gate_fault "the pins of net $name changed, but it is not on the touched list"
  }
}
gate_instances change $instances_before
gate_close metal_change

# ---- release wires of the touched nets ---------------------------------------
# A touched net of the release keeps its wire and gets only branches to its
# new pins. The stubs to pins that left it are cut first, because each ends
# on a pin that another net now takes. A net whose wire was all stub is
# routed whole, as new nets are.
set shapes_before {}
set kept_wires {}
foreach name $touched {
  set net [$block findNet $name]
  dict set shapes_before $name [layer_shapes $net]
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set steps [wire_steps [$net getWire]]
  set lost [lmap pin [dict get $pins_before $name] {
    if {$pin in [dict get $pins_after $name]} continue
    set pin
  }]
  if {[llength $lost] > 0} {
    lassign [trim_wire $net $steps] steps removed
    puts "metal: $name lost [llength $lost] pin(s), $removed wire piece(s) cut"
    if {$steps eq {}} {
      odb::dbWire_destroy [$net getWire]
      continue
    }
    place_wire $net $steps
  }
  dict set kept_wires $name $steps
}
puts "metal: [dict size $kept_wires] touched nets keep their wire"

# ---- isolated route ---------------------------------------------------------
# The touched nets are routed in a session of their own, in which every
# other net is held, and only their new wires come back.
set ::env(METAL_DEF)     $build_dir/7_metal.change.def
set ::env(METAL_TOUCHED) $build_dir/7_metal.touched.txt
set ::env(METAL_KEPT)    $build_dir/7_metal.kept.txt
set ::env(METAL_WIRES)   $build_dir/7_metal.wires.tcl
write_def $::env(METAL_DEF)
set channel [open $::env(METAL_TOUCHED) w]
puts $channel [join $touched \n]
close $channel
set channel [open $::env(METAL_KEPT) w]
foreach name [dict keys $kept_wires] {
  set new_pins [lmap pin [dict get $pins_after $name] {
    if {$pin in [dict get $pins_before $name]} continue
    set pin
  }]
  puts $channel [list $name $new_pins]
}
close $channel
set channel [open $build_dir/7_metal.spares.txt w]
puts $channel [join $metal_used_spares \n]
close $channel
file delete -force $::env(METAL_WIRES)

set route_start [clock milliseconds]
if {[catch {exec {*}$::env(METAL_ROUTER) -exit $flow_dir/metal/7_metal_route.tcl \
              > $build_dir/7_metal_route.log 2>@1} message]} {
  puts [exec tail -30 $build_dir/7_metal_route.log]
  error "metal: the isolated route failed, see $build_dir/7_metal_route.log"
}
puts [format "metal: isolated route took %.1f s" [expr {([clock milliseconds] - $route_start) / 1000.0}]]

# A kept wire takes its branches behind its own steps. The encoding has no
# junctions, so the steps need no renumbering.
set metal_wires {}
source $::env(METAL_WIRES)
foreach name $metal_whole {
  puts "metal: $name had no segment for a branch and is routed whole"
  dict unset kept_wires $name
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
dict for {name steps} $metal_wires {
  if {[dict exists $kept_wires $name]} {
    if {[lsearch -index 0 -regexp $steps {^(junction|short|virtual)$}] >= 0} {
      gate_fault "the branches of $name have junctions and cannot join its wire"
    }
    set steps [join_branch [$block findNet $name] [dict get $kept_wires $name] $steps]
    dict set metal_wires $name $steps
  }
  place_wire [$block findNet $name] $steps
}
puts "metal: [dict size $metal_wires] wires joined, routed up to $metal_routed_top"

# ---- gates ------------------------------------------------------------------
gate_instances join $instances_before

set records_after [net_records]
set held_changed {}
dict for {name record} $records_before {
  if {$name ni $touched && [dict get $records_after $name] ne $record} {
    lappend held_changed $name
  }
}
if {[llength $held_changed] > 0} {
  gate_fault "[llength $held_changed] untouched net(s) differ from the release, such as [lindex $held_changed 0]"
}
dict for {name steps} $metal_wires {
  if {[dict get $records_after $name] ne $steps} {
    gate_fault "the joined wire of $name differs from its route"
  }
}
foreach name $touched {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    gate_fault "touched net $name has $pins pins and no wire"
  }
}
dict for {name steps} $kept_wires {
  if {![dict exists $metal_wires $name] && [net_record [$block findNet $name]] ne $steps} {
    gate_fault "the kept wire of $name differs from the one routed around"
  }
}

# Each touched net must be one piece of metal, pins included, since kept
# wires and branches are joined by their shapes alone.
set split_nets {}
foreach name $touched {
  set groups [net_groups [$block findNet $name]]
  if {$groups > 1} {
    lappend split_nets "$name ($groups parts)"
  }
}
puts "metal: [expr {[llength $touched] - [llength $split_nets]}] of [llength $touched] touched nets in one piece"
if {[llength $split_nets] > 0} {
  gate_fault "[llength $split_nets] touched net(s) not in one piece, such as [lindex $split_nets 0]"
}

set route_report $build_dir/7_metal_route.$metal_routed_top.drc.rpt
set violations [detailed_route_violations $route_report]
puts "metal: router violations $violations"
if {$violations > 0} {
  gate_fault "$violations router violation(s), see $route_report"
}

set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  gate_fault "$wiring_faults wiring fault(s)"
}

drt::check_drc -output_file $build_dir/7_metal.drc.rpt
set violations [detailed_route_violations $build_dir/7_metal.drc.rpt]
puts "metal: design rule violations $violations"
if {$violations > 0} {
  gate_fault "$violations design rule violation(s), see $build_dir/7_metal.drc.rpt"
}

# ---- changed layers ---------------------------------------------------------
set shapes_after {}
foreach name $touched {
  dict set shapes_after $name [layer_shapes [$block findNet $name]]
}
set changed [changed_layers $shapes_before $shapes_after]
set changed_names {}
set channel [open $build_dir/7_metal.layers.rpt w]
puts $channel "# layer, boxes removed and added against the release, touched nets that differ there"
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[dict exists $changed $name]} {
    lassign [dict get $changed $name] removed added nets
    lappend changed_names $name
    puts $channel [format "%-4s %6d %6d  %s" $name $removed $added [join $nets { }]]
  }
}
close $channel
puts "metal: changed layers [join $changed_names { }]"
gate_close metal_join

# ---- final views ------------------------------------------------------------
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

# The SDC is read once the extraction is, as at the clock tree stage.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef.new
read_spef $build_dir/6_final.spef.new
set ::clock_tree_built 1
file copy -force $base_dir/1_synth.sdc $build_dir/1_synth.sdc
read_checked_sdc $build_dir/1_synth.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef.new
write_sdc $build_dir/6_final.sdc
report_stage 6_final
report_clocks 6_final
report_spare_clocks 6_final

# ---- new paths --------------------------------------------------------------
# The worst late and early path through each touched signal net, by corner
set path_report $build_dir/7_metal.paths.rpt
set lines {}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
    continue
  }
  foreach scene [sta::scenes] {
    set slacks {}
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -scenes [$scene name] -through [get_nets $name] \
                   -group_path_count 1 -endpoint_path_count 1]
      lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
    }
    if {$slacks ne {- -}} {
      lappend lines [format "new path: %-4s %-36s setup %8s hold %8s" [$scene name] $name {*}$slacks]
    }
  }
}
set channel [open $path_report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
foreach name $touched {
  foreach scene [sta::scenes] {
    report_checks -path_delay min_max -scenes [$scene name] -through [get_nets $name] \
      -format full_clock_expanded -digits 1 >> $path_report
  }
}

gate_setup metal $final_setup_guard
gate_close metal

file rename -force $build_dir/6_final.spef.new $build_dir/6_final.spef
