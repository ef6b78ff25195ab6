# ----------------------------------------------------------------------------
# router_options.tcl : repair settings of the router's own
# ----------------------------------------------------------------------------

# Cell area counts for little next to the period here, and both cores have
# room, so repair may spend area on a near miss, and long late nets get room
# to be widened.
set_opt_config -area_per_period 20 -wide_late_nets 1
