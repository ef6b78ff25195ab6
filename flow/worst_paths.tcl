# ----------------------------------------------------------------------------
# worst_paths.tcl : worst setup and hold endpoints of a level by class
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set mode        $::env(PATHS_MODE)
set spef        $::env(PATHS_SPEF)
set paths_dir   $::env(PATHS_DIR)
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
set count       20
read_db $build_dir/6_final.odb

read_spef $spef
set ::clock_tree_built 1
read_sdc $constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ---- classes ----------------------------------------------------------------
# The first class whose pattern matches the start or end point names a path.
set classes {
  scan        {scan_* *scan_lockup* */SI *SE}
  group       {*u_group_result.*}
  crossing    {*u_regs.stage_* *u_regs.g_column* *_sync.* *u_cmd_sync.* hresetn *cfg_data*}
  macro       {*u_macro* *u_ram* *fakeram* *fakeregfile*}
  packer      {*u_packer.* *u_rid_packer.*}
  spine       {*sel_* *pred_* *u_prefix.* *u_combiner.* *last_mismatch* *cfg_load* *cfg_bank*}
  port        {in* out* rid_* bmp_* ahb_* rst_n u_slice*/*}
}

proc path_class {points} {
  foreach {class patterns} $::classes {
    foreach point $points {
      foreach pattern $patterns {
        if {[string match $pattern $point]} {
          return $class
        }
      }
    }
  }
  return logic
}

set stream [open $paths_dir/worst_paths_${mode}_$corner.rpt w]
puts $stream "worst endpoints of $level, mode $mode, corner $corner, parasitics [file tail $spef]"
foreach {side label} {max setup min hold} {
  foreach scene [sta::scenes] {
    set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
      -sort_by_slack -scenes [$scene name]]
    puts $stream "\n$label, corner [$scene name]"
    puts $stream [format "%-9s %9s  %-50s %s" class "slack ps" endpoint startpoint]
    set rows {}
    foreach end $ends {
      set start [get_full_name [get_property $end startpoint]]
      set stop  [get_full_name [get_property $end endpoint]]
      lappend rows [list [get_property $end slack] $stop $start]
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
      lassign $row slack stop start
      puts $stream [format "%-9s %9.1f  %-50s %s" [path_class [list $stop $start]] $slack $stop $start]
    }
  }
}

# ---- packer loop ------------------------------------------------------------
# The fill pointer updates itself and steers every slot write in one cycle.
foreach pattern {u_packer.fill* u_rid_packer.fill*} {
  set fill [get_cells -quiet $pattern]
  if {[llength $fill] == 0} {
    continue
  }
  puts $stream "\npacker fill pointer [string range $pattern 0 end-6], worst setup by corner"
  foreach scene [sta::scenes] {
    set end [lindex [find_timing_paths -from $fill -path_delay max -scenes [$scene name]] 0]
    puts $stream [format "  %-4s %9.1f ps  to %s" [$scene name] [get_property $end slack] \
      [get_full_name [get_property $end endpoint]]]
  }
}

# ---- group result -----------------------------------------------------------
# The group result registers stay far from the worst endpoints of the level,
# so the worst paths into and out of them are listed apart.
set group {}
foreach cell [all_registers -cells] {
  if {[string match u_group_result.* [get_full_name $cell]]} {
    lappend group $cell
  }
}
set group_count 10
if {[llength $group] > 0} {
  foreach {side label} {max setup min hold} {
    foreach scene [sta::scenes] {
      set rows {}
      foreach direction {-to -from} {
        set ends [find_timing_paths $direction $group -path_delay $side \
          -group_path_count $group_count -endpoint_path_count 1 -sort_by_slack -scenes [$scene name]]
        foreach end $ends {
          lappend rows [list [get_property $end slack] [get_full_name [get_property $end endpoint]] \
            [get_full_name [get_property $end startpoint]]]
        }
      }
      puts $stream "\ngroup result registers, $label, corner [$scene name]"
      puts $stream [format "%-9s %9s  %-50s %s" class "slack ps" endpoint startpoint]
      foreach row [lrange [lsort -real -index 0 [lsort -unique $rows]] 0 [expr {$group_count - 1}]] {
        lassign $row slack stop start
        puts $stream [format "%-9s %9.1f  %-50s %s" [path_class [list $stop $start]] $slack $stop $start]
      }
    }
  }
}
close $stream
