# ----------------------------------------------------------------------------
# 6_final.tcl : fill, final database, netlist and parasitics
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/6_3_eco.odb

# ---- fill -------------------------------------------------------------------
# Decaps carry metal that can come too close to the routes, so only plain
# fillers go in after routing.
filler_placement $final_fill_cells
global_connect
check_placement -verbose

# ---- final views ------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

# The SDC is read once the extraction is, as at the clock tree stage.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef.new
read_spef $build_dir/6_final.spef.new
set ::clock_tree_built 1
read_checked_sdc $build_dir/1_synth.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef.new
write_sdc $build_dir/6_final.sdc
report_stage 6_final
report_clocks 6_final
report_spare_clocks 6_final

# ---- checks -----------------------------------------------------------------
drt::check_drc -output_file $build_dir/6_final.drc.rpt
set violations [detailed_route_violations $build_dir/6_final.drc.rpt]
puts "final violations: $violations"
if {$violations > 0} {
  gate_fault "$violations design rule violation(s)"
}
gate_macros
gate_supplies placed
gate_setup final $final_setup_guard
gate_close final

file rename -force $build_dir/6_final.spef.new $build_dir/6_final.spef
