# ----------------------------------------------------------------------------
# pfr_slice.change.tcl : metal change that also drops a clock wire
# ----------------------------------------------------------------------------
# The test change, after which the clock leaf net of its register loses its
# wire. The wire gate of the metal stage must stop it.

source [file dirname [info script]]/../metal_test/pfr_slice.change.tcl

set leaf [[$register findITerm CLK] getNet]
odb::dbWire_destroy [$leaf getWire]
puts "metal change: wire of [$leaf getName] removed"
