# ----------------------------------------------------------------------------
# 3_pdn.tcl : power grid
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/2_floorplan.odb
read_checked_sdc $build_dir/1_synth.sdc

set grid_blockages {}
source $flow_dir/grid_$level.tcl
file delete $build_dir/3_pdn.failed_vias.rpt
pdngen -failed_via_report $build_dir/3_pdn.failed_vias.rpt
foreach obstruction $grid_blockages {
  odb::dbObstruction_destroy $obstruction
}

# ---- gates ------------------------------------------------------------------
gate_macros
gate_supplies floorplan
gate_close pdn

write_db $build_dir/3_pdn.odb
