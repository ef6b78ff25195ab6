# ----------------------------------------------------------------------------
# pfr_slice.change.tcl : metal change that also moves a cell
# ----------------------------------------------------------------------------
# The test change, after which a spare NOR2 of the same island moves one
# site to the right. The instance gate of the metal stage must stop it.

source [file dirname [info script]]/../metal_test/pfr_slice.change.tcl

set moved [$block findInst ${island}_nor2_0]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$moved getLocation] x y
set status [$moved getPlacementStatus]
$moved setDoNotTouch 0
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $site}] $y
$moved setPlacementStatus $status
$moved setDoNotTouch 1
puts "metal change: ${island}_nor2_0 moved by $site to the right"
