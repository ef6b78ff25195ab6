# ----------------------------------------------------------------------------
# handoff_sdc.tcl : self-contained constraints of a level for one mode
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set mode        $::env(VIEW_MODE)
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# The mode's constraints place the port budgets at the routed tree's mean
# arrival, so they are read behind the tree and written out resolved.
set ::clock_tree_built 1
read_sdc $constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $build_dir/handoff/${level}_$mode.sdc
