# ----------------------------------------------------------------------------
# pfr_top.shift.sdc : top level, scan shift mode
# ----------------------------------------------------------------------------
set ::pfr_mode shift
source [file join [file dirname [info script]] pfr_top.sdc]
