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
# A kept net by name, with its new pins
set channel [open $::env(METAL_KEPT)]
set kept {}
foreach line [split [read -nonewline $channel] \n] {
  dict set kept {*}$line
}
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

# ---- branches ---------------------------------------------------------------
# The router routes a net whole and takes no wire of its own as a way to a
# pin, so the new pins of a kept net move to a branch net of their own,
# whose second pin is a port in place of a segment of the kept wire. The
# rest of the kept wire is held.
set tech [ord::get_db_tech]
set branches {}
set ports {}
set whole {}
dict for {name pins} $kept {
  set net [$block findNet $name]
  set units [wire_units [$net getWire]]
  set touched [lsearch -all -inline -exact -not $touched $name]
  if {[llength $pins] == 0} {
    hold_net $net
    incr held
    continue
  }

  set iterms {}
  set centres {}
  foreach pin $pins {
    set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
    set box [$iterm getBBox]
    lappend iterms $iterm
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [branch_port $units $centres] port segment
  if {$port eq {}} {
    puts "metal route: $name has no segment for a port and is routed whole"
    odb::dbWire_destroy [$net getWire]
    lappend touched $name
    lappend whole $name
    continue
  }
  hold_net $net
  incr held
  if {![drop_held_box $net $segment]} {
    error "metal route: the segment under the port of $name is not held"
  }

  # Spares and tie nets are dont_touch, which odb enforces on every
  # connection. Nothing of this session is written back but wires, so the
  # flags stay off.
  set branch [odb::dbNet_create $block metal_branch_[expr {[dict size $branches] + 1}]]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $branch
  }
  set bterm [odb::dbBTerm_create $branch [$branch getName]]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer [lindex $port 0]] {*}[lrange $port 1 end]
  $bpin setPlacementStatus FIRM
  dict set branches [$branch getName] $name
  dict set ports [$branch getName] $port
  lappend touched [$branch getName]
  puts "metal route: $name branches to [llength $pins] pin(s) from [lindex $port 0] at [lrange $port 1 end]"
}
puts "metal route: $held nets held, [llength $touched] to route, [dict size $branches] of them branches"

# Violations that only the split of a kept net into its held wire and its
# branch makes are left out of the report: those between the two, such as a
# short between the port and the held vias at its ends or a small pad left
# beside it, and those of the branch within metal_port_reach of its port,
# whose ends are line ends of the release. Once joined they are one net, and
# the design rule check of the joined design counts everything.
set metal_port_reach 45

proc filter_violations {raw report branches ports reach} {
  set channel [open $raw]
  set text [read $channel]
  close $channel
  set kept {}
  set split 0
  set blocks [regexp -all -inline {violation type:[^\n]*\n(?:[ \t][^\n]*\n?)*} $text]
  foreach block $blocks {
    set sources {}
    regexp -line {srcs:(.*)$} $block -> sources
    set nets [lmap source [split [string trim $sources]] {
      if {![string match net:* $source]} {
        set source
      } else {
        string range $source 4 end
      }
    }]
    set box {}
    regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $block -> \
      x0 y0 x1 y1 layer
    set artifact 0
    dict for {branch name} $branches {
      set others [lmap net $nets {if {$net in [list $branch $name]} continue; set net}]
      if {[llength $nets] > 0 && [llength $others] == 0} {
        set artifact 1
      }
      if {$branch in $nets && [info exists layer]} {
        lassign [dict get $ports $branch] port_layer u0 v0 u1 v1
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        if {$port_layer eq $layer
            && round($x0 * $units) <= $u1 + $reach && round($x1 * $units) >= $u0 - $reach
            && round($y0 * $units) <= $v1 + $reach && round($y1 * $units) >= $v0 - $reach} {
          set artifact 1
        }
      }
    }
    unset -nocomplain layer
    if {$artifact} {
      incr split
    } else {
      append kept $block
    }
  }
  set channel [open $report w]
  puts -nonewline $channel $kept
  close $channel
  return $split
}

proc open_nets {names} {
  set open {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {[net_groups $net] > 1} {
      lappend open $name
    }
  }
  return $open
}

# ---- routes -----------------------------------------------------------------
# The change takes the fewest layers it can: the top layer rises one step
# from the one above the lowest until the route is clean.
lassign [split $signal_layers -] bottom_layer top_layer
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
  file delete -force $report.raw
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top -output_drc $report.raw \
    -no_timing -droute_time_limit $metal_route_limit -verbose 1
  set split [filter_violations $report.raw $report $branches $ports $metal_port_reach]
  set violations [detailed_route_violations $report]
  puts "metal route: $bottom_layer-$top, $split violation(s) of kept wires and their branches at the ports left out"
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
puts $channel [list set metal_whole $whole]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    if {[dict exists $branches $name]} {
      set name [dict get $branches $name]
    }
    puts $channel [list dict set metal_wires $name [wire_steps $wire]]
  }
}
close $channel
file rename -force $::env(METAL_WIRES).new $::env(METAL_WIRES)
