# ----------------------------------------------------------------------------
# router_options.tcl : repair settings of the router's own
# ----------------------------------------------------------------------------

# In the slice, cell area counts for little next to the period and the core
# has room, so repair may spend area on a near miss and long late nets get
# room to be widened. At the top the same price let global-route repair
# buffer some 1,900 nets over the slices and left setup at -87 ps, against
# -16 ps without it, so the top keeps the defaults.
if {$::level eq "pfr_slice"} {
  set_opt_config -area_per_period 20 -wide_late_nets 1
}
