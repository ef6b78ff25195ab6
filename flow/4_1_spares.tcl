# ----------------------------------------------------------------------------
# 4_1_spares.tcl : spare-cell islands after global placement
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

# ---- threshold voltage and island contents ----------------------------------
# Spares take the level's most common flavour other than SLVT, and the two
# logic kinds that the level uses most beside the fixed set.
set flavour_count {}
set kind_count {}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(\w+)_ASAP7_75t_(\w+)$} [$master getName] -> base flavour]} {
    continue
  }
  if {[lsearch -glob $spare_physical_patterns $base] >= 0} {
    continue
  }
  incr cell_count
  dict incr flavour_count $flavour
  set common 0
  foreach pattern $spare_common_patterns {
    if {[string match $pattern $base]} {
      set common 1
    }
  }
  if {!$common} {
    dict incr kind_count $base
  }
}
set spare_flavour {}
foreach {flavour count} [lsort -stride 2 -index 1 -integer -decreasing $flavour_count] {
  if {$flavour ne "SL"} {
    set spare_flavour $flavour
    break
  }
}
set extra_kinds [lrange [dict keys [lsort -stride 2 -index 1 -integer -decreasing $kind_count]] 0 [expr {$spare_extra_kinds - 1}]]
puts "spares: flavour $spare_flavour, most used other kinds $extra_kinds, $cell_count standard cells"

set island_cells {}
set contents $spare_kinds
foreach base $extra_kinds {
  lappend contents [string tolower [regsub {x\d+.*$} $base {}]] $base 1
}
lappend contents flop $spare_flop $spare_flop_count tiehi TIEHIx1 1 tielo TIELOx1 1
set kind_index {}
foreach {kind base count} $contents {
  set master [$db findMaster ${base}_ASAP7_75t_$spare_flavour]
  if {$master eq "NULL"} {
    gate_fault "spare master ${base}_ASAP7_75t_$spare_flavour not found"
    continue
  }
  set role [expr {$kind eq "flop" ? "flop" : ($kind in {tiehi tielo} ? "tie" : "gate")}]
  for {set index 0} {$index < $count} {incr index} {
    set name [expr {$role eq "tie" ? $kind : "${kind}_[dict incr kind_index $kind; expr {[dict get $kind_index $kind] - 1}]"}]
    lappend island_cells "\{\"name\": [json_string $name], \"master\": [json_string [$master getName]],\
      \"kind\": [json_string $role], \"type\": [json_string $kind], \"width\": [$master getWidth]\}"
  }
}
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

# ---- clock gates ------------------------------------------------------------
# Each domain's spare flops hang on a clock gate whose enable is the
# released reset of that domain, a live net, since the timer passes no edge
# through a gate whose enable is held at 1.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set gate_items {}
foreach {domain enable} $spare_clocks {
  lassign $enable kind owner pin
  if {$kind eq "port"} {
    set enable_net [[$block findBTerm $owner] getNet]
  } else {
    set enable_net [[[$block findInst $owner] findITerm $pin] getNet]
  }
  if {$enable_net eq "NULL"} {
    gate_fault "spare clock gate of $domain: no enable net at $enable"
    continue
  }
  dict set enable_nets $domain $enable_net
  lappend gate_items "\{\"name\": \"spare_clock_gate_$domain\", \"domain\": [json_string $domain],\
    \"enable_net\": [json_string [$enable_net getName]], \"gated_net\": \"spare_clock_$domain\"\}"
}
gate_close spare_facts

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
  \"share_target\": $spare_share_target, \"island_rows\": $spare_island_rows,\
  \"gap_sites\": $spare_gap_sites, \"halo_sites\": $spare_halo_sites, \"edge_role\": [json_string $spare_edge_role],\
  \"flop_domains\": \{[join [lmap {role domain} $spare_flop_domains {format {%s: %s} [json_string $role] [json_string $domain]}] {, }]\},\
  \"scan_enable_port\": [json_string $scan_enable_port], \"clock_gates\": [json_list $gate_items]\}"
close $channel
exec $::env(PYTHON) $flow_dir/spares.py $facts_file $islands_file $build_dir/4_1_spares.plan.tcl >@ stdout
source $build_dir/4_1_spares.plan.tcl
set plan $spare_plan

# ---- clock gates ------------------------------------------------------------
set gated_nets {}
foreach item [dict get $plan clock_gates] {
  set domain [dict get $item domain]
  set gate [odb::dbInst_create $block [$db findMaster ${spare_clock_gate}_ASAP7_75t_$spare_flavour] [dict get $item name]]
  set gated [odb::dbNet_create $block [dict get $item gated_net]]
  [$gate findITerm CLK] connect [[$block findBTerm $domain] getNet]
  [$gate findITerm ENA] connect [dict get $enable_nets $domain]
  [$gate findITerm SE] connect $scan_enable_net
  [$gate findITerm GCLK] connect $gated
  dict set gated_nets $domain $gated
  dict set gate_points $domain {}
  dict set gate_insts $domain $gate
}

# ---- islands ----------------------------------------------------------------
# Every spare is locked where it is placed, so that later legalization of
# clock, hold and repair buffers moves none. Gate inputs are tied through the
# island's own tie cells and gate outputs stay open. Spare flops load a low
# D, take the scan enable, and start with SI on their own QN until the chain
# stage stitches them with the rest of their domain.
set spare_count 0
foreach island [dict get $plan islands] {
  set name [dict get $island name]
  set ties {}
  foreach cell [dict get $island cells] {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] [dict get $cell name]]
    $inst setOrient [dict get $cell orient]
    $inst setLocation [expr {round([dict get $cell x] * $dbu)}] [expr {round([dict get $cell y] * $dbu)}]
    $inst setPlacementStatus LOCKED
    dict set cell inst $inst
    dict lappend island_insts $name $cell
    incr spare_count
    if {[dict get $cell kind] eq "tie"} {
      set net [odb::dbNet_create $block [dict get $cell name]_net]
      [$inst findITerm [expr {[dict get $cell type] eq "tiehi" ? "H" : "L"}]] connect $net
      dict set ties [dict get $cell type] $net
    }
  }
  foreach cell [dict get $island_insts $name] {
    set inst [dict get $cell inst]
    switch [dict get $cell kind] {
      gate {
        set tie [expr {[dict get $cell type] in $spare_high_tied ? "tiehi" : "tielo"}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [dict get $ties $tie]
          }
        }
        $inst setDoNotTouch 1
      }
      tie {
        $inst setDoNotTouch 1
      }
      flop {
        set domain [dict get $cell domain]
        set output [odb::dbNet_create $block [dict get $cell name]_QN]
        [$inst findITerm QN] connect $output
        [$inst findITerm SI] connect $output
        [$inst findITerm D] connect [dict get $ties tielo]
        [$inst findITerm SE] connect $scan_enable_net
        [$inst findITerm CLK] connect [dict get $gated_nets $domain]
        dict lappend gate_points $domain [dict get $cell x] [dict get $cell y]
      }
    }
  }
  dict for {type net} $ties {
    $net setDoNotTouch 1
  }
}

# Each clock gate starts at the mean of its flops; legalization places it.
dict for {domain points} $gate_points {
  set sum_x 0
  set sum_y 0
  foreach {x y} $points {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $points] / 2}]
  if {$count == 0} {
    gate_fault "spare clock gate of $domain has no flops"
    continue
  }
  set gate [dict get $gate_insts $domain]
  $gate setLocation [expr {round($sum_x / $count * $dbu)}] [expr {round($sum_y / $count * $dbu)}]
  $gate setPlacementStatus PLACED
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
