# ----------------------------------------------------------------------------
# pfr_slice.func.sdc : column slice, functional mode
# ----------------------------------------------------------------------------
set ::pfr_mode func
source [file join [file dirname [info script]] pfr_slice.sdc]
