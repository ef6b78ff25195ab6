# ----------------------------------------------------------------------------
# spare_nand.tcl : test change through one spare island
# ----------------------------------------------------------------------------
# A spare NAND2 of the island nearest test_register takes the QN nets of
# that register and of the register nearest the island, and drives a spare
# buffer into a spare flop of the same island.

set block [ord::get_db_block]

proc box_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Spare cells and tie nets are dont_touch, so each edit lifts the flag and
# sets it again.
proc reconnect {inst_name pin net} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [list $inst $net]
  if {$old ne "NULL"} {
    lappend held $old
    lappend ::metal_touched_nets [$old getName]
  }
  set flags [lmap object $held {$object isDoNotTouch}]
  foreach object $held {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held flag $flags {
    $object setDoNotTouch $flag
  }
  lappend ::metal_touched_nets [$net getName]
  puts "metal change: $inst_name/$pin from [expr {$old eq "NULL" ? "-" : [$old getName]}] to [$net getName]"
}

# ---- objects ----------------------------------------------------------------
set register [$block findInst $test_register]
set register_centre [box_centre $register]

set island {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_nand2_0$} [$inst getName] -> name]} {
    set gap [distance [box_centre $inst] $register_centre]
    if {$island eq {} || $gap < $best} {
      set island $name
      set best $gap
    }
  }
}
set island_centre [box_centre [$block findInst ${island}_nand2_0]]

set neighbour {}
foreach inst [$block getInsts] {
  if {$inst eq $register || [string match spare_* [$inst getName]]
      || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set gap [distance [box_centre $inst] $island_centre]
  if {$neighbour eq {} || $gap < $best} {
    set neighbour $inst
    set best $gap
  }
}

# ---- connections ------------------------------------------------------------
set metal_touched_nets {}
set metal_used_spares [list ${island}_nand2_0 ${island}_buf_0 ${island}_flop_0]

set nand_net [odb::dbNet_create $block metal13_test_nand]
set buf_net  [odb::dbNet_create $block metal13_test_buf]

reconnect ${island}_nand2_0 A [[$register findITerm QN] getNet]
reconnect ${island}_nand2_0 B [[$neighbour findITerm QN] getNet]
reconnect ${island}_nand2_0 Y $nand_net
reconnect ${island}_buf_0   A $nand_net
reconnect ${island}_buf_0   Y $buf_net
reconnect ${island}_flop_0  D $buf_net

set metal_touched_nets [lsort -unique $metal_touched_nets]
