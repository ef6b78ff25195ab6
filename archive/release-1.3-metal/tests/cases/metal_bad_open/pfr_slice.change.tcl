# ----------------------------------------------------------------------------
# pfr_slice.change.tcl : metal change that also cuts a kept wire
# ----------------------------------------------------------------------------
# The test change, after which the register's QN net, which only gains a
# pin and so keeps its wire, loses its first segment. The one-piece gate of
# the metal stage must stop it.

source [file dirname [info script]]/../metal_test/pfr_slice.change.tcl

set cut [[$register findITerm QN] getNet]
set pieces [wire_pieces [wire_steps [$cut getWire]]]
foreach piece $pieces {
  if {[lindex [piece_ends $piece] 0] eq "segment"} {
    break
  }
}
place_wire $cut [concat {*}[lmap other $pieces {if {$other eq $piece} continue; set other}]]
puts "metal change: segment [lrange $piece 1 end] of [$cut getName] removed"
