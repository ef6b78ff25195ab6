# ----------------------------------------------------------------------------
# pfr_slice.change.tcl : test change of the slice's metal stage
# ----------------------------------------------------------------------------

set test_register {select_last$_DFF_P_}
source [file dirname [info script]]/spare_nand.tcl
