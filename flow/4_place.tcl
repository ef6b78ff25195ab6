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

# ---- repair -----------------------------------------------------------------
estimate_parasitics -placement
repair_design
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

# ---- gates ------------------------------------------------------------------
gate_macros
gate_supplies placed
gate_unconstrained
gate_slvt $slvt_pattern $slvt_cap
gate_close place

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
