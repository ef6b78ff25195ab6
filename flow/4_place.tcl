# ----------------------------------------------------------------------------
# 4_place.tcl : placement repair and legalization after scan
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/4_2_scan.odb
router_options
read_checked_sdc $build_dir/1_synth.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---- port buffers -----------------------------------------------------------
# Every switching port gets its own buffer, so that the level's boundary
# timing does not depend on the load or driver beyond it.
buffer_ports -inputs -outputs

# Global placement leaves a port's buffer where its wires balance, up to
# 60 um inward at the top, and detailed routing then detours the port's net
# round the crowded edge rows, which cost the top's column inputs 17 ps
# between global and detailed routing. Where the level's settings ask for it,
# each input port's buffer is moved to its port, given the port buffer cell
# and held there. Clock ports are left to the tree, and output buffers to
# repair, which sizes them for the long scan and row-ID outputs.
if {$anchor_port_buffers} {
  set block [ord::get_db_block]
  set port_master [[ord::get_db] findMaster $port_buffer_cell]
  set die [$block getDieArea]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
        || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
      continue
    }
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {[string match $port_buffer_pattern [[$buffer getMaster] getName]]} {
        set box [$bterm getBBox]
        set x [expr {min(max([$box xMin], [$die xMin]), [$die xMax] - [$port_master getWidth])}]
        set y [expr {min(max([$box yMin], [$die yMin]), [$die yMax] - [$port_master getHeight])}]
        $buffer swapMaster $port_master
        $buffer setLocation $x $y
        $buffer setDoNotTouch 1
        break
      }
    }
  }
  detailed_placement
}

# ---- repair -----------------------------------------------------------------
estimate_parasitics -placement
repair_design {*}$wire_length_args
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ---- reports ----------------------------------------------------------------
estimate_parasitics -placement
set report $build_dir/4_place.timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -from [all_registers] -to [all_registers] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area > $build_dir/4_place.area.rpt
report_spare_clocks 4_place

# ---- gates ------------------------------------------------------------------
gate_macros
gate_supplies placed
gate_unconstrained
gate_slvt $slvt_pattern $slvt_cap
gate_setup place $place_setup_guard
gate_close place

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
