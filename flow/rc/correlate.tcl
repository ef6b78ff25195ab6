# ----------------------------------------------------------------------------
# correlate.tcl : endpoint slack from estimates and from extraction
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(RC_DB)
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_LAYER_RC)

proc endpoint_slacks {} {
  set slacks [dict create]
  foreach vertex [sta::endpoints] {
    set pin [$vertex pin]
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      dict set slacks [get_full_name $pin] $slack
    }
  }
  return $slacks
}

# ---- estimates from the global routes ---------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
set estimated [endpoint_slacks]

# ---- extraction -------------------------------------------------------------
# Every routed net is in the SPEF, which replaces all of the estimates.
read_spef $::env(RC_SPEF)
report_worst_slack -max -digits 1
set extracted [endpoint_slacks]

# ---- endpoint table ---------------------------------------------------------
set table [open $::env(RC_SLACKS).new w]
puts $table "endpoint,extracted,estimated"
dict for {pin slack} $extracted {
  if {[dict exists $estimated $pin]} {
    puts $table [format "%s,%.2f,%.2f" $pin $slack [dict get $estimated $pin]]
  }
}
close $table
file rename -force $::env(RC_SLACKS).new $::env(RC_SLACKS)
