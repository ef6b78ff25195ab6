# ----------------------------------------------------------------------------
# extract.tcl : extraction and routed wire lengths of a layout
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set rc_dir $::env(RC_DIR)
read_db $::env(RC_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---- layers -----------------------------------------------------------------
set metal_layers {}
set cut_layers {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend metal_layers [$layer getName]
    set upper [$layer getUpperLayer]
    if {$upper ne "NULL"} {
      set cut_above([$layer getName]) [$upper getName]
      lappend cut_layers [$upper getName]
    }
  }
}

proc via_cut {via} {
  set bottom [[$via getBottomLayer] getName]
  return $::cut_above($bottom)
}

# ---- wire lengths by layer --------------------------------------------------
# Lengths run along the centre line of each path, from point to point, so
# the end extensions and the router's patches are left out. Virtual wires
# carry no metal and are skipped. This runs ahead of extraction, which
# drops the patches from the database in memory.
set decoder [odb::dbWireDecoder]
set table [open $rc_dir/wires.csv.new w]
puts $table [join [concat net kind rule $metal_layers $cut_layers] ,]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  array unset length
  array unset vias
  set previous {}
  set virtual 0
  $decoder begin $wire
  while {1} {
    set code [$decoder next]
    if {$code == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $code \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT {
        set previous {}
        set virtual 0
      } \
      $odb::dbWireDecoder_VWIRE {
        set previous {}
        set virtual 1
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $previous] == 2 && !$virtual} {
          set name [[$decoder getLayer] getName]
          set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
          set length($name) [expr {[info exists length($name)] ? $length($name) + $step : $step}]
        }
        set previous $point
      } \
      $odb::dbWireDecoder_TECH_VIA {
        incr vias([via_cut [$decoder getTechVia]])
      } \
      $odb::dbWireDecoder_VIA {
        incr vias([via_cut [$decoder getVia]])
      }
  }
  set row [list [$net getName] [string tolower [$net getSigType]] \
    [expr {[$net getNonDefaultRule] eq "NULL" ? "default" : [[$net getNonDefaultRule] getName]}]]
  foreach name $metal_layers {
    lappend row [expr {[info exists length($name)] ? double($length($name)) / $dbu : 0}]
  }
  foreach name $cut_layers {
    lappend row [expr {[info exists vias($name)] ? $vias($name) : 0}]
  }
  puts $table [join $row ,]
}
close $table

# ---- extraction -------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $rc_dir/extracted.spef.new

file rename -force $rc_dir/wires.csv.new $rc_dir/wires.csv
file rename -force $rc_dir/extracted.spef.new $rc_dir/extracted.spef
