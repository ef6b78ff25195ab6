# ----------------------------------------------------------------------------
# 7_metal_route.tcl : changed nets routed among held wiring
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/metal/wires.tcl

# The session starts from the DEF, since holding nets in a session read
# from the database crashes the router.
read_def $::env(METAL_DEF)
set block [ord::get_db_block]

# One name a line, split so that escaped brackets in names stay as they are
set channel [open $::env(METAL_TOUCHED)]
set touched [split [read -nonewline $channel] \n]
close $channel

# ---- held nets --------------------------------------------------------------
# The router moves neighbouring wires and clock trunks to make way, and
# neither FIXED wires nor dont_touch stop it, so every net but the changed
# ones becomes special wiring.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} {
    continue
  }
  hold_net $net
  incr held
}
puts "metal route: $held nets held, [llength $touched] to route"

proc open_nets {names} {
  set open {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
      lappend open $name
    }
  }
  return $open
}

# ---- routes -----------------------------------------------------------------
# The change takes the fewest layers it can: the top layer rises one step
# from the one above the lowest until the route is clean.
lassign [split $signal_layers -] bottom_layer top_layer
set tech [ord::get_db_tech]
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set tops {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level > $bottom_level && $level <= $top_level} {
    lappend tops [$layer getName]
  }
}

# A layer range that cannot close gives up after this many seconds, so that
# the next one is tried.
set metal_route_limit 600

set routed_top {}
foreach top $tops {
  set report $build_dir/7_metal_route.$top.drc.rpt
  file delete -force $report
  set_routing_layers -signal $bottom_layer-$top
  if {[catch {global_route -critical_nets_percentage 0} message]} {
    puts "metal route: $bottom_layer-$top, global route failed: $message"
    continue
  }
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top -output_drc $report \
    -no_timing -droute_time_limit $metal_route_limit -verbose 1
  set violations [detailed_route_violations $report]
  set open [open_nets $touched]
  puts "metal route: $bottom_layer-$top, $violations violation(s), [llength $open] open net(s)"
  if {$violations == 0 && [llength $open] == 0} {
    set routed_top $top
    break
  }
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
if {$routed_top eq {}} {
  gate_fault "the changed nets route clean on no layer range up to $top_layer"
}
gate_close metal_route

# ---- wires ------------------------------------------------------------------
set channel [open $::env(METAL_WIRES).new w]
puts $channel [list set metal_routed_top $routed_top]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    puts $channel [list dict set metal_wires $name [wire_steps $wire]]
  }
}
close $channel
file rename -force $::env(METAL_WIRES).new $::env(METAL_WIRES)
