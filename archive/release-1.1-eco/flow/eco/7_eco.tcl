# ----------------------------------------------------------------------------
# 7_eco.tcl : group result register added to the routed 1.0 top
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set start_dir $::env(START_DIR)
read_db $start_dir/6_final.odb
router_options
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

source $build_dir/eco_cells.tcl

# ---- 1.0 state --------------------------------------------------------------
# Places and statuses of every 1.0 cell, fill aside, to prove at the end that
# none moved or went, and to hold them while the new cells are legalized.
proc is_physical {inst} {
  foreach pattern $::physical_cells {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set start_cells {}
foreach inst [$block getInsts] {
  if {![is_physical $inst]} {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] [[$inst getMaster] getName]]
  }
}

# Each net is described by its pins with their cells' masters and places, so
# a net that the change reconnected reads differently after.
proc net_states {} {
  set states {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list PIN [$bterm getName]]
    }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

set start_nets [net_states]
puts "eco: [dict size $start_cells] cells in the 1.0 top, fill and taps aside"

# ---- 1.0 nets that the change reads -----------------------------------------
# Registers are found by their RTL names, whatever suffix synthesis gave.
# The database escapes the brackets of bit names.
proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set dollar [string first {$} $name]
  if {$dollar > 0} {
    dict set registers [string range $name 0 [expr {$dollar - 1}]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: register $name is not in the 1.0 top"
  }
  return [dict get $::registers $name]
}

proc register_qn {name} {
  [[register $name] findITerm QN] getNet
}

proc named_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is not in the 1.0 top"
  }
  return $net
}

# An input port's logic hangs behind its port buffer
proc buffered_input {port} {
  set net [[$::block findBTerm $port] getNet]
  set loads [$net getITerms]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match $::port_buffer_pattern [[$buffer getMaster] getName]]} {
    error "eco: input $port has no single port buffer"
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# The read data leaves through one output buffer a bit
proc output_buffer {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: output $port has no driver"
}

set port_nets [dict create \
  hresetn         [buffered_input hresetn] \
  scan_mode       [buffered_input scan_mode] \
  core_sync_qn    [register_qn u_core_reset.u_sync.stage2] \
  core_bypass_n   [named_net u_core_reset.bypass_n] \
  hreset_sync_qn  [register_qn u_hreset_core.u_sync.stage2] \
  hreset_bypass_n [named_net u_hreset_core.bypass_n] \
  core_reset      [register_qn {u_status_sync.g_bit[3].u_sync.stage2}] \
  rid_valid_qn    [register_qn u_rid_gen.rid_valid] \
  rid_last_qn     [register_qn u_rid_gen.rid_last] \
  data_valid_qn   [register_qn u_regs.data_valid] \
  data_write_qn   [register_qn u_regs.data_write]]
for {set bit 0} {$bit < 4} {incr bit} {
  dict set port_nets "rid_total_qn\[$bit\]" [register_qn "u_rid_gen.rid_total\[$bit\]"]
}
for {set bit 0} {$bit < 10} {incr bit} {
  dict set port_nets "data_addr_qn\[$bit\]" [register_qn "u_regs.data_addr\[$bit\]"]
}

# Each changed read bit gets the new gate between the 1.0 mux and the output
# buffer, which stays where it is.
set read_buffers {}
for {set bit 0} {$bit < 32} {incr bit} {
  set buffer [output_buffer "ahb_hrdata\[$bit\]"]
  dict set port_nets "read_in\[$bit\]" [[$buffer findITerm A] getNet]
  if {$bit <= 16} {
    dict set read_buffers "read_out_low\[$bit\]" $buffer
  } elseif {$bit >= 23} {
    dict set read_buffers "read_out_high\[[expr {$bit - 23}]\]" $buffer
  }
}
foreach {port direction} $eco_ports {
  if {$direction eq "output"} {
    set net [odb::dbNet_create $block [odb_name "eco_$port"]]
    [[dict get $read_buffers $port] findITerm A] disconnect
    [[dict get $read_buffers $port] findITerm A] connect $net
    dict set port_nets $port $net
  }
}

# ---- new cells --------------------------------------------------------------
# Registers keep their synthesized names, which match the resynthesized
# top. Gates and nets of the change take a prefix.
set clock_ports {clk hclk}
set new_cells {}
set clock_pins {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst_name [odb_name [expr {[string match u_group_result.* $name] ? $name : "eco$name"}]]
  set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
  if {$inst eq "NULL"} {
    error "eco: could not create $inst_name ($master)"
  }
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$net_name in $clock_ports} {
      dict set clock_pins $inst_name $net_name
      continue
    }
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
    } else {
      set net [$block findNet "eco$net_name"]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco$net_name"]
      }
    }
    $iterm connect $net
  }
  lappend new_cells $inst
}
puts "eco: [llength $new_cells] cells of the change created"

# ---- scan twins ---------------------------------------------------------------
# As in the flow's own swap: synchronizer stages stay plain and off the
# chains, every other new flop takes its scan twin.
proc scan_swap {inst} {
  set name [$inst getName]
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return $inst
    }
  }
  regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> plain flavour
  set twin [$::db findMaster [dict get $::scan_twins $plain]_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $::block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  return $flop
}

set swapped {}
foreach inst $new_cells {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    set inst [scan_swap $inst]
  }
  lappend swapped $inst
}
set new_cells $swapped

proc domain_of {inst} {
  dict get $::clock_pins [$inst getName]
}

set new_flops {}
foreach inst $new_cells {
  if {[dict exists $clock_pins [$inst getName]]} {
    lappend new_flops $inst
  }
}

# ---- places -----------------------------------------------------------------
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre [$inst getBBox]] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# The core side sits in the central band by the existing clock-domain
# crossing logic, with clk leaves around it, and the bus side by the
# register bank's address flops. Only the registered copy of the row-ID
# stage comes from afar. Each read gate sits by the 1.0 driver of the read
# data net that it now follows, so the wire to the output buffer stays the
# 1.0 one.
set core_anchor [mean_point [list [register u_cmd_sync.u_request_sync.stage1] \
  [register u_regs.u_acknowledge_sync.stage1] [register {u_status_sync.g_bit[3].u_sync.stage2}]]]
set bus_anchor [mean_point [lmap bit {0 1 2 3 4 5 6 7 8 9} {register "u_regs.data_addr\[$bit\]"}]]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driver"
}

# A gate belongs to the core side when it feeds a clk register. The rest are
# the bus side's.
proc fanout_domains {inst} {
  set domains {}
  set queue [list $inst]
  set seen {}
  while {[llength $queue] > 0} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[string match eco_read_out* [$net getName]]} {
        lappend domains read
      }
      foreach load [$net getITerms] {
        set next [$load getInst]
        if {[dict exists $::clock_pins [$next getName]]} {
          lappend domains [domain_of $next]
        } elseif {[string match eco* [$next getName]] && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return [lsort -unique $domains]
}

# The read gate of a bit is the new cell that drives its read_out net
set read_gates {}
foreach {port direction} $eco_ports {
  if {$direction eq "output"} {
    set bit [expr {[string match read_out_low* $port] ? [string trim [string range $port 13 end] {[]}] \
      : 23 + [string trim [string range $port 14 end] {[]}]}]
    set gate [driver_of [dict get $port_nets $port]]
    dict set read_gates [$gate getName] [centre [[driver_of [dict get $port_nets "read_in\[$bit\]"]] getBBox]]
  }
}

set sides {}
foreach inst $new_cells {
  if {[dict exists $clock_pins [$inst getName]]} {
    set side [domain_of $inst]
  } elseif {"clk" in [fanout_domains $inst]} {
    set side clk
  } else {
    set side hclk
  }
  dict lappend sides $side $inst
  set anchor [expr {$side eq "clk" ? $core_anchor : $bus_anchor}]
  if {[dict exists $read_gates [$inst getName]]} {
    set anchor [dict get $read_gates [$inst getName]]
  }
  $inst setLocation {*}$anchor
  $inst setPlacementStatus PLACED
}
puts "eco: [llength [dict get $sides clk]] cells of the core side, [llength [dict get $sides hclk]] of the bus side"

# ---- legal sites ------------------------------------------------------------
# Fill gives way and the 1.0 cells are fixed where they are. Legalization
# then takes the new cells from their anchors into the nearest free sites.
proc hold_start_cells {status} {
  foreach name [dict keys $::start_cells] {
    [$::block findInst $name] setPlacementStatus $status
  }
}

proc release_start_cells {} {
  dict for {name state} $::start_cells {
    [$::block findInst $name] setPlacementStatus [lindex $state 2]
  }
}

proc moved_start_cells {} {
  set moved {}
  dict for {name state} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne [lindex $state 0] || [$inst getOrient] ne [lindex $state 1]} {
      lappend moved $name
    }
  }
  return $moved
}

remove_fillers
hold_start_cells FIRM
detailed_placement -max_displacement {60 30}
release_start_cells
puts "eco: after placement, [llength [moved_start_cells]] 1.0 cells off their places"

# ---- clock pins ---------------------------------------------------------------
# The new flops get leaf buffers of their own among them, behind one trunk
# buffer for each clock that is driven from the net feeding the nearest 1.0
# leaf buffer. Hanging the flops on 1.0 leaf nets stretched those nets by up
# to 190 um, and driving the new leaves straight from that net loaded it
# with five buffers, and both broke the clock slew limit at TT. The trunk
# adds one buffer's delay to the new flops, which talk to the 1.0 registers
# only across a clock crossing, through the row-ID stage copy's full cycle,
# along the scan chains and through the read path to the output ports.
proc leaf_buffers {clock_port} {
  set buffers {}
  set queue [list [[$::block findBTerm $clock_port] getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set has_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match $::scan_flop_pattern $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set has_flops 1
      } elseif {[regexp {^(BUF|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$has_flops} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          lappend buffers [$iterm getInst]
        }
      }
    }
  }
  return $buffers
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Flops are taken in groups of at most this many, ordered along x, as the
# 1.0 tree's leaves drive about 20 registers each.
set leaf_sinks 20
set clock_buffers {}
foreach port $clock_ports {
  set flops {}
  foreach flop $new_flops {
    if {[domain_of $flop] eq $port} {
      lappend flops [list [lindex [centre [$flop getBBox]] 0] $flop]
    }
  }
  set flops [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}]
  set groups [expr {([llength $flops] + $leaf_sinks - 1) / $leaf_sinks}]
  set leaves [leaf_buffers $port]
  set point [mean_point $flops]
  set nearest {}
  foreach leaf $leaves {
    set cost [distance $point [centre [$leaf getBBox]]]
    if {$nearest eq {} || $cost < [lindex $nearest 1]} {
      set nearest [list $leaf $cost]
    }
  }
  set leaf [lindex $nearest 0]
  set trunk [odb::dbInst_create $block [$leaf getMaster] "eco_clkbuf_${port}_trunk"]
  $trunk setLocation {*}$point
  $trunk setPlacementStatus PLACED
  [$trunk findITerm A] connect [[$leaf findITerm A] getNet]
  set trunk_net [odb::dbNet_create $block "eco_clock_${port}_trunk"]
  $trunk_net setSigType CLOCK
  [$trunk findITerm Y] connect $trunk_net
  lappend clock_buffers $trunk
  puts "eco: $port trunk beside [$leaf getName], [format %.1f [expr {[lindex $nearest 1] / double($micron)}]] um away"
  for {set index 0} {$index < $groups} {incr index} {
    set group [lrange $flops [expr {$index * [llength $flops] / $groups}] \
      [expr {($index + 1) * [llength $flops] / $groups - 1}]]
    set buffer [odb::dbInst_create $block [$leaf getMaster] "eco_clkbuf_${port}_$index"]
    $buffer setLocation {*}[mean_point $group]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $trunk_net
    set net [odb::dbNet_create $block "eco_clock_${port}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach flop $group {
      [$flop findITerm CLK] connect $net
    }
    lappend clock_buffers $buffer
    puts "eco: [llength $group] $port flops on a new leaf"
  }
}

# ---- scan chains ------------------------------------------------------------
# The new core flops join the clk chain whose last top flop lies nearest,
# between that flop and the lockup latch into the first slice. The new bus
# flops join the hclk chain ahead of its scan_out buffer. Within a segment
# the flops follow one another by nearest neighbour.
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [[$iterm getInst] getBBox]]
    }
  }
  error "eco: net [$net getName] has no driver"
}

# The scan flop behind a link, through any hold buffers on it
proc chain_flop {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      error "eco: chain net [$net getName] has no driver"
    }
    if {[string match $::scan_flop_pattern [[$driver getMaster] getName]]} {
      return $driver
    }
    set input {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
  }
}

proc order_by_neighbour {flops start} {
  set ordered {}
  set point $start
  while {[llength $flops] > 0} {
    set best 0
    set best_cost {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set cost [distance $point [centre [[lindex $flops $index] getBBox]]]
      if {$best_cost eq {} || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
    }
    set flop [lindex $flops $best]
    lappend ordered $flop
    set point [centre [$flop getBBox]]
    set flops [lreplace $flops $best $best]
  }
  return $ordered
}

# Links the segment into the chain ahead of the pin, and returns its last flop
proc insert_segment {flops entry_pin} {
  set entry_net [$entry_pin getNet]
  set previous [chain_flop $entry_net]
  set scan_enable [[$previous findITerm SE] getNet]
  set ordered [order_by_neighbour $flops [centre [$previous getBBox]]]
  set net $entry_net
  foreach flop $ordered {
    [$flop findITerm SI] connect $net
    [$flop findITerm SE] connect $scan_enable
    set net [[$flop findITerm QN] getNet]
  }
  $entry_pin disconnect
  $entry_pin connect $net
  return [lindex $ordered end]
}

set chained_core {}
set chained_bus {}
foreach flop $new_flops {
  if {[$flop findITerm SI] eq "NULL"} {
    continue
  }
  if {[domain_of $flop] eq "clk"} {
    lappend chained_core $flop
  } else {
    lappend chained_bus $flop
  }
}

set core_chain {}
set core_cost {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set latch [$block findInst "scan_lockup_${chain}_[lindex $scan_blocks 0]"]
  set cost [distance [centre [[chain_flop [[$latch findITerm D] getNet]] getBBox]] [mean_point $chained_core]]
  if {$core_cost eq {} || $cost < $core_cost} {
    set core_chain $chain
    set core_cost $cost
  }
}
set core_latch [$block findInst "scan_lockup_${core_chain}_[lindex $scan_blocks 0]"]
set core_last [insert_segment $chained_core [$core_latch findITerm D]]

set bus_chain $scan_chain_count
set bus_buffer [output_buffer "scan_out\[$bus_chain\]"]
set bus_last [insert_segment $chained_bus [$bus_buffer findITerm A]]
puts "eco: [llength $chained_core] flops on chain $core_chain, [llength $chained_bus] on chain $bus_chain"

# The chain report takes the new lengths and last flops
set source [open $start_dir/4_2_scan.chains.rpt]
set sink [open $build_dir/4_2_scan.chains.rpt w]
puts $sink [gets $source]
while {[gets $source line] >= 0} {
  regexp {^(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\S+) / (\S+)$} $line -> chain clock flops blocks length first last
  set added 0
  if {$chain == $core_chain} {
    set added [llength $chained_core]
    set last [$core_last getName]
  } elseif {$chain == $bus_chain} {
    set added [llength $chained_bus]
    set last [$bus_last getName]
  }
  puts $sink [format "%-6s %-6s %8d %8d %8d  %s / %s" $chain $clock [expr {$flops + $added}] $blocks \
    [expr {$length + $added}] $first $last]
}
close $source
close $sink

# ---- repair -----------------------------------------------------------------
# Only the change's cells and the nets it touched may be repaired. Every other
# 1.0 cell and net is held.
set held_cells 0
dict for {name state} $start_cells {
  [$block findInst $name] setDoNotTouch 1
  incr held_cells
}
set touched_by_change {}
set now [net_states]
dict for {name pins} $now {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
    lappend touched_by_change $name
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getName] ni $touched_by_change} {
    $net setDoNotTouch 1
  }
}
puts "eco: [llength $touched_by_change] nets touched by the change, $held_cells 1.0 cells held"

# The repair before routing times every net on its global route, since the
# reconnected 1.0 nets have new pins that the 1.0 extraction lacks.
set ::clock_tree_built 1
read_checked_sdc $build_dir/1_synth.sdc
set_propagated_clock [all_clocks]
global_route -end_incremental
global_route -start_incremental
estimate_parasitics -global_routing
slack_lines eco_placed

# The same margins as the 1.0 routed repair. A second round on the routed
# wires takes what the global routes did not show.
set eco_hold_margin 5
set eco_setup_margin 10

# The 1.0 flow buffers every 50 um for its 909 ps paths. The change's long
# nets are the crossing into hclk, bounded by a full hclk period, and its
# gates sit by the registers they serve, so here slew and load alone decide.
hold_start_cells LOCKED
repair_design
puts "eco: after design repair, [llength [moved_start_cells]] 1.0 cells off their places"
repair_timing -setup -setup_margin $eco_setup_margin
puts "eco: after setup repair, [llength [moved_start_cells]] 1.0 cells off their places"
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
puts "eco: after hold repair, [llength [moved_start_cells]] 1.0 cells off their places"
release_start_cells
hold_start_cells FIRM
detailed_placement -max_displacement {60 30}
release_start_cells
puts "eco: after repair, [llength [moved_start_cells]] 1.0 cells off their places"

# ---- routes -----------------------------------------------------------------
# Only the touched nets lose their wires. Detailed routing can still shift
# the wires of a few untouched neighbours where it needs room, and the
# sign-off run counts every net whose wires differ from the 1.0 layout.
set touched {}
dict for {name pins} [net_states] {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
    lappend touched $name
  }
}
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [llength $touched] nets rerouted"

lassign [split $signal_layers -] bottom_layer top_layer
proc route_touched {label} {
  set touched {}
  dict for {name pins} [net_states] {
    if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne $pins} {
      lappend touched $name
    }
  }
  detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
    -output_drc $::build_dir/7_eco_$label.drc.rpt -verbose 1
  set violations [detailed_route_violations $::build_dir/7_eco_$label.drc.rpt]
  puts "router violations after $label: $violations"
  return $violations
}
route_touched first

# ---- repair on the routed wires ---------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco_first.spef
read_spef $build_dir/7_eco_first.spef
slack_lines eco_routed

global_route -start_incremental
set before_second [net_states]
hold_start_cells LOCKED
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
hold_start_cells FIRM
detailed_placement -max_displacement {60 30}
release_start_cells
set second {}
dict for {name pins} [net_states] {
  if {![dict exists $before_second $name] || [dict get $before_second $name] ne $pins} {
    lappend second $name
  }
}
foreach name $second {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [llength $second] nets rerouted after the routed repair"
set violations 0
if {[llength $second] > 0} {
  set violations [route_touched second]
}
if {$violations > 0} {
  gate_fault "$violations router violation(s)"
}

# ---- fill -------------------------------------------------------------------
filler_placement $final_fill_cells
global_connect
check_placement -verbose

# ---- 1.0 cells --------------------------------------------------------------
set moved 0
set removed 0
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    puts "  1.0 cell removed: $name"
    continue
  }
  $inst setDoNotTouch 0
  if {[$inst getLocation] ne [lindex $state 0] || [$inst getOrient] ne [lindex $state 1]} {
    incr moved
    puts "  1.0 cell moved: $name"
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set added 0
foreach inst [$block getInsts] {
  if {![is_physical $inst] && ![dict exists $start_cells [$inst getName]]} {
    incr added
  }
}
puts "eco: cells added $added, moved $moved, removed $removed"
if {$moved > 0 || $removed > 0} {
  gate_fault "$moved 1.0 cell(s) moved and $removed removed"
}

# ---- names -------------------------------------------------------------------
# A netlist cannot give a cell and a net one name, so the sign-off run would
# not read such a netlist.
set clashes 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    incr clashes
    puts "  cell and net of one name: [$inst getName]"
  }
}
if {$clashes > 0} {
  gate_fault "$clashes cell(s) share a name with a net"
}

# ---- final views ------------------------------------------------------------
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef.new
read_spef $build_dir/6_final.spef.new
read_checked_sdc $build_dir/1_synth.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef.new
write_sdc $build_dir/6_final.sdc
report_stage 7_eco
report_clocks 7_eco

# ---- checks -----------------------------------------------------------------
drt::check_drc -output_file $build_dir/6_final.drc.rpt
set violations [detailed_route_violations $build_dir/6_final.drc.rpt]
puts "final violations: $violations"
if {$violations > 0} {
  gate_fault "$violations design rule violation(s)"
}
gate_macros
gate_supplies placed
gate_close eco

file rename -force $build_dir/6_final.spef.new $build_dir/6_final.spef
