# ----------------------------------------------------------------------------
# 4_1_spares.tcl : netlist's spare islands placed and locked
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/4_1_global.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc json_list {items} {
  return "\[[join $items ,]\]"
}

proc json_string {text} {
  return "\"[string map {\" \\\" \\ \\\\} $text]\""
}

# ---- islands of the netlist -------------------------------------------------
# The netlist step named every spare spare_NN_<cell>, with the same cells in
# each island. The first island gives the contents that the planner lays out.
set cell_count 0
set island_members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> island cell]} {
    dict lappend island_members $island [list $cell $inst]
    continue
  }
  if {[regexp {^(\w+)_ASAP7_75t_\w+$} [$master getName] -> base] && [lsearch -glob $spare_physical_patterns $base] < 0} {
    incr cell_count
  }
}
set island_names [lsort [dict keys $island_members]]
if {[llength $island_names] == 0} {
  gate_fault "the netlist holds no spare island"
}

proc cell_role {master} {
  switch -glob [$master getName] {
    TIE*    {return tie}
    SDF*    {return flop}
    default {return gate}
  }
}

set island_cells {}
set contents {}
foreach member [lsort -index 0 [dict get $island_members [lindex $island_names 0]]] {
  lassign $member cell inst
  set master [$inst getMaster]
  lappend contents $cell [$master getName]
  lappend island_cells "\{\"name\": [json_string $cell], \"master\": [json_string [$master getName]],\
    \"kind\": [json_string [cell_role $master]], \"type\": [json_string [regsub {_\d+$} $cell {}]],\
    \"width\": [$master getWidth]\}"
}
set flop_domains {}
foreach island $island_names {
  set found {}
  foreach member [lsort -index 0 [dict get $island_members $island]] {
    lassign $member cell inst
    lappend found $cell [[$inst getMaster] getName]
    if {[cell_role [$inst getMaster]] eq "flop"} {
      dict set flop_domains $island [[[$inst findITerm CLK] getNet] getName]
    }
  }
  if {$found ne $contents} {
    gate_fault "island $island holds other cells than [lindex $island_names 0]"
  }
}
puts "spares: [llength $island_names] islands of [llength $island_cells] cells in the netlist, $cell_count standard cells"
gate_close spare_contents

# ---- rows, fixed objects and ports ------------------------------------------
set rows {}
foreach row [$block getRows] {
  lappend rows "\[[join [box_list [$row getBBox]] ,],\"[$row getOrient]\"\]"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set obstacles {}
set blocks {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [box_list [$inst getBBox]]
  if {[$master isBlock]} {
    lassign $box x0 y0 x1 y1
    lappend obstacles [json_list [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]
    if {[info exists block_master] && [$master getName] eq $block_master} {
      lappend blocks $box
    }
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    lappend obstacles [json_list $box]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstacles [json_list [box_list [$blockage getBBox]]]
  }
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || [[$bterm getNet] isSpecial]} {
    continue
  }
  lassign [box_list [$bterm getBBox]] x0 y0 x1 y1
  lappend ports [json_list [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
}

# ---- band and channels ------------------------------------------------------
# At the top the widest gap between the slices is the band, and the others
# are channels. Islands cover the band first and go elsewhere only where the
# distance rule needs them.
set die [box_list [$block getDieArea]]
set band null
set regions {}
if {[llength $blocks] > 1} {
  set blocks [lsort -integer -index 1 $blocks]
  set widest -1
  foreach lower [lrange $blocks 0 end-1] upper [lrange $blocks 1 end] {
    set gap [list [lindex $die 0] [lindex $lower 3] [lindex $die 2] [lindex $upper 1]]
    lappend regions $gap
    if {[lindex $gap 3] - [lindex $gap 1] > $widest} {
      set widest [expr {[lindex $gap 3] - [lindex $gap 1]}]
      set band $gap
    }
  }
}
set region_items {}
foreach region $regions {
  set name [expr {$region eq $band ? "band" : "channel"}]
  lappend region_items "\[[json_string $name],[json_list $region]\]"
}
if {$band ne "null"} {
  set band [json_list $band]
}

# ---- anchors ----------------------------------------------------------------
set anchors {}
foreach {role patterns} $spare_anchors {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [box_list [$inst getBBox]] x0 y0 x1 y1
        set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
        set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    gate_fault "spare anchor $role matches no instance"
    continue
  }
  lappend anchors "\{\"role\": [json_string $role], \"x\": [expr {$sum_x / $count}], \"y\": [expr {$sum_y / $count}]\}"
}

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

# ---- plan -------------------------------------------------------------------
set facts_file $build_dir/4_1_spares.facts.json
set islands_file $build_dir/4_1_spares.islands.json
set channel [open $facts_file w]
puts $channel "\{\"level\": [json_string $level], \"dbu\": $dbu, \"site_width\": $site_width,\
  \"row_height\": $row_height, \"die\": [json_list $die], \"rows\": [json_list $rows], \"obstacles\": [json_list $obstacles],\
  \"ports\": [json_list $ports], \"anchors\": [json_list $anchors], \"band\": $band,\
  \"regions\": [json_list $region_items], \"cells\": [json_list $island_cells],\
  \"cell_count\": $cell_count, \"radius_um\": $spare_radius, \"plan_margin_um\": $spare_plan_margin,\
  \"min_islands\": $spare_min_islands, \"share\": [json_list $spare_share],\
  \"island_count\": [llength $island_names], \"island_rows\": $spare_island_rows,\
  \"gap_sites\": $spare_gap_sites, \"halo_sites\": $spare_halo_sites, \"edge_role\": [json_string $spare_edge_role],\
  \"flop_domains\": \{[join [lmap {island domain} $flop_domains {format {%s: %s} [json_string $island] [json_string $domain]}] {, }]\},\
  \"scan_enable_port\": [json_string $scan_enable_port]\}"
close $channel
exec $::env(PYTHON) $flow_dir/spares.py $facts_file $islands_file $build_dir/4_1_spares.plan.tcl >@ stdout
source $build_dir/4_1_spares.plan.tcl
set plan $spare_plan

# ---- islands ----------------------------------------------------------------
# Every spare is locked where it is placed, so that later legalization of
# clock, hold and repair buffers moves none. Gates, ties and tie nets are
# held against repair; spare flops stay free for the tree builder.
set spare_count 0
foreach island [dict get $plan islands] {
  set name [dict get $island name]
  foreach cell [dict get $island cells] {
    set inst [$block findInst [dict get $cell name]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [dict get $cell master]} {
      gate_fault "spare [dict get $cell name] of the plan is not in the netlist as [dict get $cell master]"
      continue
    }
    $inst setOrient [dict get $cell orient]
    $inst setLocation [expr {round([dict get $cell x] * $dbu)}] [expr {round([dict get $cell y] * $dbu)}]
    $inst setPlacementStatus LOCKED
    dict lappend island_insts $name $cell
    incr spare_count
    if {[dict get $cell kind] in {gate tie}} {
      $inst setDoNotTouch 1
    }
    if {[dict get $cell kind] eq "tie"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
}
foreach island $island_names {
  foreach member [dict get $island_members $island] {
    lassign $member cell inst
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      gate_fault "spare [$inst getName] has no place in the plan"
    }
  }
}

# ---- checks -----------------------------------------------------------------
set flop_count 0
dict for {name cells} $island_insts {
  foreach cell $cells {
    set inst [$block findInst [dict get $cell name]]
    set location [$inst getLocation]
    if {[lindex $location 0] != round([dict get $cell x] * $dbu) || [lindex $location 1] != round([dict get $cell y] * $dbu)
        || [$inst getPlacementStatus] ne "LOCKED"} {
      gate_fault "spare [dict get $cell name] not placed as planned"
    }
    if {[dict get $cell kind] eq "flop"} {
      incr flop_count
    }
  }
}
set share [expr {double($spare_count) / ($cell_count + $spare_count)}]
puts [format "spares: %d islands, %d cells (%d flops), %.2f%% of %d standard cells" \
  [dict size $island_insts] $spare_count $flop_count [expr {100 * $share}] [expr {$cell_count + $spare_count}]]
if {[dict size $island_insts] != [llength $island_names]} {
  gate_fault "[dict size $island_insts] islands placed of the netlist's [llength $island_names]"
}
if {[dict size $island_insts] < $spare_min_islands} {
  gate_fault "[dict size $island_insts] islands, below $spare_min_islands"
}
if {$share < [lindex $spare_share 0] || $share > [lindex $spare_share 1]} {
  gate_fault [format "spare share %.2f%% outside %s" [expr {100 * $share}] $spare_share]
}

# ---- revision ties ----------------------------------------------------------
# The tie cells that the RTL instances for the revision byte keep their
# places, cells and nets through repair, like the spares.
foreach pattern $kept_tie_cells {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    incr found
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  if {$found == 0} {
    gate_fault "kept tie cells $pattern match no instance"
  }
}

global_connect
gate_supplies
gate_close spares

write_db $build_dir/4_1_spares.odb
