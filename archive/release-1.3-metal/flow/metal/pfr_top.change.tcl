# ----------------------------------------------------------------------------
# pfr_top.change.tcl : release 1.3 RO_WRITE flag and revision 0x04
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] metal.tcl]

# ---- release 1.2 nets -------------------------------------------------------
# Nets of the register bank that carry the terms, named by function (low
# words are 0 to 3 of page 0, high words 4 to 7). The address nets sit in the
# decoder beside the register bank, and the reset net is the inverted
# hresetn branch that ends next to island spare_00.
set address_0      [metal_net _05660_]
set address_1      [metal_net _05669_]
set address_1_n    [metal_pin_net "u_regs.data_addr\[1\]\$_SDFFE_PP0P_" QN]
set low_words      [metal_net _05712_]
set high_words     [metal_net _05716_]
set error_word_n   [metal_net _05735_]
set write_phase    [metal_net _08052_]
set read_phase_n   [metal_net net21106]
set start_cmd      [metal_net _08533_]
set hwdata_1       [metal_net net26055]
set hresetn_n      [metal_net net2432]
set read_bit_3_n   [metal_net net10529]
set read_bit_3     [metal_net net8585]

# Bit 3 of the read multiplexer goes to the port through the slew buffer
# load_slew29715, which takes the new bit instead. The inverter that drove
# it (_15178_) is left without a load.
set read_buffer load_slew29715
if {[[[metal_inst $read_buffer] findITerm A] getNet] ne $read_bit_3} {
  error "metal change: $read_buffer is not on [$read_bit_3 getName]"
}

# ---- spares -----------------------------------------------------------------
# Island spare_00 holds the register bank's hclk flops. The read gate is in
# spare_33, next to the hrdata[3] slew buffer.
set island      spare_00
set read_island spare_33
set flag        ${island}_flop_0
metal_spare $flag                  SDFHx1_ASAP7_75t_R
metal_spare ${island}_inv_0        INVx1_ASAP7_75t_R
metal_spare ${island}_nand2_0      NAND2x1_ASAP7_75t_R
metal_spare ${island}_ao32_0       AO32x1_ASAP7_75t_R
metal_spare ${island}_aoi22_0      AOI22x1_ASAP7_75t_R
metal_spare ${island}_oa222_0      OA222x2_ASAP7_75t_R
metal_spare ${island}_nor2_0       NOR2x1_ASAP7_75t_R
metal_spare ${island}_nand2_1      NAND2x1_ASAP7_75t_R
metal_spare ${read_island}_nand2_0 NAND2x1_ASAP7_75t_R
if {![string match *hclk [[metal_pin_net $flag CLK] getName]]} {
  error "metal change: $flag is not clocked by hclk"
}
set tie_high [metal_tie_net $island hi]

# ---- flag state -------------------------------------------------------------
# The flop has QN only, so its true value comes from an inverter.
set flag_net [metal_new_net ro_write]
metal_connect ${island}_inv_0 A [metal_pin_net $flag QN]
metal_connect ${island}_inv_0 Y $flag_net

# ---- read-only words --------------------------------------------------------
# Words 0, 2, 3 and 7: below word 4 every word but 1, above it only 7.
set not_word_1 [metal_new_net ro_not_word_1]
metal_connect ${island}_nand2_0 A $address_0
metal_connect ${island}_nand2_0 B $address_1_n
metal_connect ${island}_nand2_0 Y $not_word_1

set read_only_hit [metal_new_net ro_hit]
metal_connect ${island}_ao32_0 A1 $high_words
metal_connect ${island}_ao32_0 A2 $address_1
metal_connect ${island}_ao32_0 A3 $address_0
metal_connect ${island}_ao32_0 B1 $low_words
metal_connect ${island}_ao32_0 B2 $not_word_1
metal_connect ${island}_ao32_0 Y  $read_only_hit

# ---- clear and reset --------------------------------------------------------
# One AOI22 gives ~(start_cmd & hwdata[1] | ~hresetn), B2 tied high.
set keep [metal_new_net ro_keep]
metal_connect ${island}_aoi22_0 A1 $start_cmd
metal_connect ${island}_aoi22_0 A2 $hwdata_1
metal_connect ${island}_aoi22_0 B1 $hresetn_n
metal_connect ${island}_aoi22_0 B2 $tie_high
metal_connect ${island}_aoi22_0 Y  $keep

# ---- next state -------------------------------------------------------------
# (write | q) & (hit | q) & keep is (write & hit | q) & keep, with write the
# data phase of a write. C2 stays on the island's low tie.
set next_net [metal_new_net ro_write_next]
metal_connect ${island}_oa222_0 A1 $write_phase
metal_connect ${island}_oa222_0 A2 $flag_net
metal_connect ${island}_oa222_0 B1 $read_only_hit
metal_connect ${island}_oa222_0 B2 $flag_net
metal_connect ${island}_oa222_0 C1 $keep
metal_connect ${island}_oa222_0 Y  $next_net
metal_connect $flag D $next_net

# ---- read path --------------------------------------------------------------
# ERROR bit 3 is 0 in release 1.2, so the flag is ORed into the old bit:
# hrdata[3] = ~(~bit & ~(read of ERROR & q)).
set error_read [metal_new_net ro_error_read]
metal_connect ${island}_nor2_0 A $read_phase_n
metal_connect ${island}_nor2_0 B $error_word_n
metal_connect ${island}_nor2_0 Y $error_read

set flag_read_n [metal_new_net ro_read_n]
metal_connect ${island}_nand2_1 A $error_read
metal_connect ${island}_nand2_1 B $flag_net
metal_connect ${island}_nand2_1 Y $flag_read_n

set read_net [metal_new_net ro_hrdata_3]
metal_connect ${read_island}_nand2_0 A $read_bit_3_n
metal_connect ${read_island}_nand2_0 B $flag_read_n
metal_connect ${read_island}_nand2_0 Y $read_net
metal_connect $read_buffer A $read_net

# ---- revision ---------------------------------------------------------------
# Bits 0 and 1 go low and bit 2 high, each to the nearest revision tie of
# the other polarity. The loads are listed before any moves, because bits 0
# and 2 trade nets.
proc revision_tie {bit polarity} {
  set inst [metal_inst "u_regs.u_revision.u_tie$bit"]
  set master [dict get {hi TIEHIx1_ASAP7_75t_R lo TIELOx1_ASAP7_75t_R} $polarity]
  if {[[$inst getMaster] getName] ne $master} {
    error "metal change: u_tie$bit is [[$inst getMaster] getName], not $master"
  }
  return [metal_pin_net [$inst getName] [dict get {hi H lo L} $polarity]]
}

set moves [list \
  [revision_tie 0 hi] [revision_tie 2 lo] \
  [revision_tie 1 hi] [revision_tie 4 lo] \
  [revision_tie 2 lo] [revision_tie 0 hi]]
set loads {}
foreach {from to} $moves {
  set pins {}
  foreach iterm [$from getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  lappend loads $pins $to
}
foreach {pins to} $loads {
  foreach pin $pins {
    metal_connect {*}$pin $to
  }
}
