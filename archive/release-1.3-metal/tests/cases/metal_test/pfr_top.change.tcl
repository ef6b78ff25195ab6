# ----------------------------------------------------------------------------
# pfr_top.change.tcl : test change of the top's metal stage
# ----------------------------------------------------------------------------

set test_register {u_align1.read_lap$_SDFFE_PP0P_}
source [file dirname [info script]]/spare_nand.tcl
