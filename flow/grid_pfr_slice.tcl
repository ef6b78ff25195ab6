# ----------------------------------------------------------------------------
# grid_pfr_slice.tcl : slice supply rails, straps and regfile feeds
# ----------------------------------------------------------------------------

# ---- core grid --------------------------------------------------------------
# M5 straps are the slice's supply pins, which the top meets from M6. They
# run over the standing regfiles and cross their M4 supply stripes.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.648 -pitch 3.072 -offset 0.3 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ---- regfile feeds ----------------------------------------------------------
define_pdn_grid -name regfile -macro -cells $macro_master -voltage_domains CORE -halo 0
add_pdn_connect -grid regfile -layers {M4 M5}
