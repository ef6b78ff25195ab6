# ----------------------------------------------------------------------------
# grid_pfr_slice.tcl : slice supply rails, straps and macro feeds
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set regfiles [lsearch -all -inline -exact -index 1 \
  [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] $macro_master]
set regfiles [lmap item $regfiles {lindex $item 0}]

# ---- strap phase ------------------------------------------------------------
# The M5 straps cross the regfiles' M4 supply stripes, or run along them when
# the regfiles lie. Their phase is taken from the first VSS stripe of the
# first regfile.
set first [lindex $regfiles 0]
set transform [odb::dbTransform]
$transform setOrient [$first getOrient]
$transform setOffset [$first getLocation]
set stripe_x {}
foreach mpin [[[$first getMaster] findMTerm VSS] getMPins] {
  foreach shape [$mpin getGeometry] {
    set box [odb::Rect]
    $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    $transform apply $box
    lappend stripe_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set strap_pitch [expr {2 * $macro_stripe_period}]
set strap_offset [expr {fmod([tcl::mathfunc::min {*}$stripe_x] / double($micron), $strap_pitch)}]

# ---- core grid --------------------------------------------------------------
# M5 straps are the slice's supply pins, which the top meets from M6.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$macro_stripe_period / 2 - 0.12}] \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ---- rail pair in the gap ---------------------------------------------------
# A VSS and VDD rail on M4 run below the macro row, in the gap left free of
# rows, and join every strap that crosses them.
set gap [expr {[tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]] / double($micron)}]
add_pdn_stripe -grid core -layer M4 -width 0.6 -spacing 0.24 -pitch [expr {2 * $gap}] \
  -offset 0.54 -number_of_straps 1 -extend_to_boundary
add_pdn_connect -grid core -layers {M4 M5}

# ---- regfile feeds ----------------------------------------------------------
define_pdn_grid -name regfile -macro -cells $macro_master -voltage_domains CORE -halo 0
add_pdn_connect -grid regfile -layers {M4 M5}

# Where the pins face north, the straps must stop short of the regfiles' pin
# edge. An M5 blockage over that edge cuts them while the grid is built, and
# is removed after it.
set pin_edge_blockages {}
foreach inst [expr {$macro_pin_side eq "N" ? $regfiles : {}}] {
  set box [$inst getBBox]
  set top [expr {[$box yMax] / double($micron)}]
  lappend pin_edge_blockages [create_obstruction -layer M5 -region [list \
    [expr {[$box xMin] / double($micron)}] [expr {$top - 0.4}] \
    [expr {[$box xMax] / double($micron)}] [expr {$top + 0.1}]]]
}
