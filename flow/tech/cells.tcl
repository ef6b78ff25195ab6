# ----------------------------------------------------------------------------
# cells.tcl : cell lists of the ASAP7 libraries
# ----------------------------------------------------------------------------

# ---- physical cells ---------------------------------------------------------
set tap_cell        TAPCELL_ASAP7_75t_R
set endcap_cell     TAPCELL_ASAP7_75t_R
set tie_high_cell   TIEHIx1_ASAP7_75t_R
set tie_low_cell    TIELOx1_ASAP7_75t_R
set tie_cells       TIE*
set filler_cells    {}
foreach flavour $vt_flavours {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${base}_ASAP7_75t_$flavour
  }
}
set final_fill_cells {}
foreach flavour $vt_flavours {
  lappend final_fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set physical_cells  {TAPCELL* FILLER* DECAP*}

# ---- clock tree -------------------------------------------------------------
set clock_root_buffer  BUFx16f_ASAP7_75t_R
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_tree_buffers {BUFx12_ASAP7_75t_R}
set clock_gate_cell    ICGx1_ASAP7_75t_R
set memory_gate_cell   ICGx4_ASAP7_75t_R

# ---- repair buffers ---------------------------------------------------------
set hold_buffer        BUFx2_ASAP7_75t_R
# The delay cells are fractional drives, barred below, and are let back for
# hold repair from the clock tree on: they need a third of the buffers.
set hold_delay_cells   */HB*xp67_ASAP7_75t_R

# ---- scan -------------------------------------------------------------------
# Plain flops and their scan twins, by drive. SDFHx4 has no plain twin in use.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_flop_pattern SDFH*
set scan_enable_pin   SE
# Lockups hold during the high phase, for chains of rising-edge flops
set lockup_cell       DLLx1_ASAP7_75t_R
set scan_buffer_cell  BUFx2_ASAP7_75t_R
# Repair buffers (BUF, HB), removed with a scan path they served
set repair_buffer_pattern {[BH][UB]*_ASAP7_75t_*}
# Port buffers (hold buffers count too), and the cell that replaces one that
# repair took out
set port_buffer_pattern   {[BH][UB]*_ASAP7_75t_*}
set port_buffer_cell      BUFx4f_ASAP7_75t_R

# ---- barred cells -----------------------------------------------------------
# The fractional drives crowd the pins. DFFHQx4 has no scan twin, and clock
# gates come from the RTL alone.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQ*
  ICG*
}

# ---- threshold flavours -----------------------------------------------------
set slvt_pattern    *_ASAP7_75t_SL
