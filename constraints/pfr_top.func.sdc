# ----------------------------------------------------------------------------
# pfr_top.func.sdc : top level, functional mode
# ----------------------------------------------------------------------------
set ::pfr_mode func
source [file join [file dirname [info script]] pfr_top.sdc]
