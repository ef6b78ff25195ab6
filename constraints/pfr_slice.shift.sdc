# ----------------------------------------------------------------------------
# pfr_slice.shift.sdc : column slice, scan shift mode
# ----------------------------------------------------------------------------
set ::pfr_mode shift
source [file join [file dirname [info script]] pfr_slice.sdc]
