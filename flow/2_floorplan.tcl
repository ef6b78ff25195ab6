# ----------------------------------------------------------------------------
# 2_floorplan.tcl : outline, macros, pins, taps and scan swap
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

# ---- netlist and constraints ------------------------------------------------
read_verilog $build_dir/1_2_spares.v
link_design $level
read_checked_sdc $build_dir/1_synth.sdc
set_dont_use $dont_use_cells

# ---- design facts for the floorplan script ----------------------------------
proc json_value {value} {
  if {[string is double -strict $value]} {
    return $value
  }
  if {[llength $value] != 1} {
    return "\[[join [lmap item $value {json_value $item}] ,]\]"
  }
  return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
set macros {}
# Spares count apart from the logic, so the core is sized without them.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set width [expr {[$master getWidth] / double($micron)}]
  set height [expr {[$master getHeight] / double($micron)}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $width * $height}]
    incr cell_count
    continue
  }
  set box {}
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set shape [$mterm getBBox]
    set corners [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
      expr {$value / double($micron)}
    }]
    lappend pins "[json_value [$mterm getName]]:\[[join $corners ,]\]"
    if {$box eq {}} {
      set box $corners
    } else {
      lassign $box x0 y0 x1 y1
      lassign $corners a0 b0 a1 b1
      set box [list [expr {min($x0,$a0)}] [expr {min($y0,$b0)}] [expr {max($x1,$a1)}] [expr {max($y1,$b1)}]]
    }
  }
  lassign $box x0 y0 x1 y1
  set side [expr {$x1 < 0.1 * $width ? "W" : $x0 > 0.9 * $width ? "E" : $y1 < 0.1 * $height ? "S" : $y0 > 0.9 * $height ? "N" : "-"}]
  lappend macros "{\"name\":[json_value [$inst getName]],\"master\":[json_value [$master getName]],\
\"width\":$width,\"height\":$height,\"pin_side\":\"$side\",\"pins\":{[join $pins ,]}}"
}
set ports [lmap bterm [$block getBTerms] {
  format {{"name":%s,"direction":"%s"}} [json_value [$bterm getName]] [$bterm getIoType]
}]
set pitches [lmap layer {M2 M3 M4 M5 M6 M7} {
  format {"%s":%s} $layer [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double($micron)}]
}]
set masters {}
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} {
    set site $found
  }
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend masters [format {"%s":[%s,%s]} [$master getName] \
        [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
    }
  }
}
set settings [lmap name $setting_names {
  format {"%s":%s} $name [json_value [set $name]]
}]

set facts_file $build_dir/2_floorplan.facts.json
set channel [open $facts_file w]
puts $channel "{\"level\":\"$level\",\"cell_area\":$cell_area,\"cell_count\":$cell_count,"
puts $channel " \"site\":\[[expr {[$site getWidth] / double($micron)}],[expr {[$site getHeight] / double($micron)}]\],"
puts $channel " \"pitches\":{[join $pitches ,]},"
puts $channel " \"masters\":{[join $masters ,]},"
puts $channel " \"settings\":{[join $settings ,]},"
puts $channel " \"ports\":\[[join $ports ,\n]\],"
puts $channel " \"macros\":\[[join $macros ,\n]\]}"
close $channel

set plan_tcl $build_dir/2_floorplan.plan.tcl
exec $::env(PYTHON) $flow_dir/floorplan.py $facts_file $plan_tcl $build_dir/2_floorplan.plan.json
source $plan_tcl

# ---- outline and tracks -----------------------------------------------------
initialize_floorplan -die_area $plan_die -core_area $plan_core -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---- rows -------------------------------------------------------------------
# Rows are taken out of the slice's supply gap, the keep-out, the band's
# macro span and the top's west margins beside the slices, so that no rail
# or cell lands there. The pieces beside a cut stay.
foreach region $plan_row_cuts {
  lassign [lmap value $region {expr {round($value * $micron)}}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set left [expr {($x0 - $origin_x) / $site_width}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $site_width
    }
    set right_x [expr {$origin_x + (($x1 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set right [expr {$sites - ($right_x - $origin_x) / $site_width}]
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL $right $site_width
    }
  }
}

# ---- macros -----------------------------------------------------------------
foreach macro $plan_macros {
  lassign $macro name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# ---- macro ties -------------------------------------------------------------
# Each macro gets its own tie cell for its tied pins, on a net that repair
# keeps whole. Repair would otherwise give every pin a tie of its own, and
# those hundreds of cells crowd the few rows beside the macros.
set tie_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set tied {}
  set tie_master NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match $macro_tied_pins [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match $tie_cells [[[$driver getInst] getMaster] getName]]} {
        lappend tied $iterm
        set tie_master [[$driver getInst] getMaster]
      }
    }
  }
  if {[llength $tied] == 0} {
    continue
  }
  set tie [odb::dbInst_create $block $tie_master macro_tie_$tie_index]
  set tie_net [odb::dbNet_create $block macro_tie_${tie_index}_net]
  foreach output [$tie getITerms] {
    if {[$output isOutputSignal]} {
      $output connect $tie_net
    }
  }
  foreach iterm $tied {
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $tie_net
    if {[llength [$old_net getITerms]] == 1} {
      set old_tie [[lindex [$old_net getITerms] 0] getInst]
      odb::dbNet_destroy $old_net
      odb::dbInst_destroy $old_tie
    }
  }
  $tie_net setDoNotTouch 1
  incr tie_index
}
puts "macro ties: $tie_index"

# ---- blockages --------------------------------------------------------------
foreach region $plan_hard_blockages {
  create_blockage -region $region
}
foreach region $plan_soft_blockages {
  create_blockage -region $region -soft
}
foreach obstruction $plan_obstructions {
  lassign $obstruction layer region
  create_obstruction -region $region -layer $layer
}

# ---- pins -------------------------------------------------------------------
foreach pin $plan_pins {
  lassign $pin name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# ---- taps -------------------------------------------------------------------
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $endcap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---- scan flops -------------------------------------------------------------
source $flow_dir/scan_swap.tcl

# ---- shared macro nets ------------------------------------------------------
# Repair splits a net that feeds the whole macro block into branches that
# each cross the rows above the block. Nets that reach more than one macro
# are kept whole, so each crosses once.
set shared 0
foreach net [$block getNets] {
  set macros_reached 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $macro_master && [$iterm isInputSignal]} {
      incr macros_reached
    }
  }
  if {$macro_keep_shared && $macros_reached > 1 && ![$net isSpecial]} {
    $net setDoNotTouch 1
    incr shared
  }
}
puts "shared macro nets kept whole: $shared"

# ---- supply connections -----------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ---- gates ------------------------------------------------------------------
gate_macros
gate_supplies
gate_unconstrained
gate_slvt $slvt_pattern $slvt_cap
gate_close floorplan

write_db $build_dir/2_floorplan.odb
