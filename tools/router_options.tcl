# ----------------------------------------------------------------------------
# router_options.tcl : repair settings of the router's own
# ----------------------------------------------------------------------------

# Cell area counts for little next to the period here, and both cores have
# room, so repair may spend area on a near miss. Ports keep their own
# buffers through repair, which sign-off's port-buffer check asks for, and
# long late nets get room to be widened.
set_opt_config -area_per_period 20 -keep_port_buffers 1 -wide_late_nets 1
