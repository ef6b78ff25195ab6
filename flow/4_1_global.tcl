# ----------------------------------------------------------------------------
# 4_1_global.tcl : first timing-driven global placement
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/3_pdn.odb
router_options
read_checked_sdc $build_dir/1_synth.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

# ---- gates ------------------------------------------------------------------
gate_macros
gate_close global_place

write_db $build_dir/4_1_global.odb
