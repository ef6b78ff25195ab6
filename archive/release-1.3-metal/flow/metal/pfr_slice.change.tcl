# ----------------------------------------------------------------------------
# pfr_slice.change.tcl : release 1.3 INVERT mask at the banks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] metal.tcl]

# ---- bank inputs ------------------------------------------------------------
# Both banks load the same net for a bit, at the end of its port and hold
# buffers.
proc bank_input {bit} {
  set nets {}
  foreach bank {0 1} {
    lappend nets [metal_pin_net "u_config.g_bank\[$bank\].word\[$bit\]\$_DFF_P_" D]
  }
  if {[lindex $nets 0] ne [lindex $nets 1]} {
    error "metal change: the banks load bit $bit from different nets"
  }
  return [lindex $nets 0]
}

# Output of the first buffer behind the port
proc port_tap {bit} {
  set port_net [[[ord::get_db_block] findBTerm "cfg_data\[$bit\]"] getNet]
  set iterms [$port_net getITerms]
  if {[llength $iterms] != 1} {
    error "metal change: cfg_data\[$bit\] has [llength $iterms] loads"
  }
  set inst [[lindex $iterms 0] getInst]
  return [metal_pin_net [$inst getName] Y]
}

# Inputs that pass two gates are taken one buffer behind the port, which
# leaves setup slack, and those that pass one gate behind all hold buffers,
# so the banks keep their hold slack.
set range_net  [port_tap 149]
set equal0_net [port_tap 150]
set equal1_net [port_tap 151]
set dict_net   [bank_input 152]
set invert_net [bank_input 153]

# ---- spares -----------------------------------------------------------------
# Island spare_12 is the nearest to the bank registers.
set island spare_12
metal_spare ${island}_oa332_0 OA332x1_ASAP7_75t_R
metal_spare ${island}_ao32_0  AO32x1_ASAP7_75t_R

# ---- mask -------------------------------------------------------------------
# OA332 gives RANGE | EQ0 | EQ1, with its B and C groups tied high, and
# AO32 makes (RANGE | EQ0 | EQ1) & INVERT | DICT & INVERT. Its spare A3
# is tied high as well.
set tie_high [metal_tie_net $island hi]

set early_net [metal_new_net invert_early_tests]
metal_connect ${island}_oa332_0 A1 $range_net
metal_connect ${island}_oa332_0 A2 $equal0_net
metal_connect ${island}_oa332_0 A3 $equal1_net
metal_connect ${island}_oa332_0 B1 $tie_high
metal_connect ${island}_oa332_0 C1 $tie_high
metal_connect ${island}_oa332_0 Y  $early_net

set load_net [metal_new_net invert_load]
metal_connect ${island}_ao32_0 A1 $early_net
metal_connect ${island}_ao32_0 A2 $invert_net
metal_connect ${island}_ao32_0 A3 $tie_high
metal_connect ${island}_ao32_0 B1 $invert_net
metal_connect ${island}_ao32_0 B2 $dict_net
metal_connect ${island}_ao32_0 Y  $load_net

# ---- bank registers ---------------------------------------------------------
foreach bank {0 1} {
  metal_connect "u_config.g_bank\[$bank\].word\[153\]\$_DFF_P_" D $load_net
}
