# ----------------------------------------------------------------------------
# wires.tcl : wire records, held nets and mask layers
# ----------------------------------------------------------------------------

# ---- wire records -----------------------------------------------------------
# A net's wire as the list of its encoding steps, with layers, vias and pins
# by name, so that it can be compared and written into another session.
proc wire_steps {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {1} {
    set code [$decoder next]
    switch -- $code {
      0  {lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]}
      1  {lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]}
      2  {lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]}
      3  {lappend steps [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]}
      4  {lappend steps [list point {*}[$decoder getPoint]]}
      5  {lappend steps [list point {*}[$decoder getPoint_ext]]}
      6  {lappend steps [list via [[$decoder getVia] getName]]}
      7  {lappend steps [list tech_via [[$decoder getTechVia] getName]]}
      8  {lappend steps [list rect {*}[$decoder getRect]]}
      9  {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {lappend steps [list bterm [[$decoder getBTerm] getName]]}
      11 {lappend steps [list rule [[$decoder getRule] getName]]}
      12 {break}
      default {error "wire of [[$wire getNet] getName]: unknown step $code"}
    }
  }
  return $steps
}

proc net_record {net} {
  if {[$net isSpecial]} {
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set via -
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] eq "NULL" ? [[$box getBlockVia] getName] : [[$box getTechVia] getName]}]
        }
        set layer [expr {[$box getTechLayer] eq "NULL" ? "-" : [[$box getTechLayer] getName]}]
        lappend boxes [list $layer $via [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
    return [list special $boxes]
  }
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? {} : [wire_steps $wire]}]
}

# Every net's record, by name
proc net_records {} {
  set records {}
  foreach net [[ord::get_db_block] getNets] {
    dict set records [$net getName] [net_record $net]
  }
  return $records
}

# Writes a recorded wire onto a net in place of its own.
proc place_wire {net steps} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set count [llength $steps]
  for {set index 0} {$index < $count} {incr index} {
    set step [lindex $steps $index]
    set rule {}
    if {[lindex $steps $index+1 0] eq "rule"} {
      set rule [$block findNonDefaultRule [lindex $steps $index+1 1]]
    }
    switch -- [lindex $step 0] {
      path     {$encoder newPath [$tech findLayer [lindex $step 1]] [lindex $step 2] {*}$rule}
      junction {$encoder newPath [lindex $step 1] [lindex $step 2] {*}$rule}
      short    {$encoder newPathShort [lindex $step 1] [$tech findLayer [lindex $step 2]] [lindex $step 3]}
      virtual  {$encoder newPathVirtualWire [lindex $step 1] [$tech findLayer [lindex $step 2]] [lindex $step 3]}
      point    {$encoder addPoint {*}[lrange $step 1 end]}
      via      {$encoder addVia [$block findVia [lindex $step 1]]}
      tech_via {$encoder addTechVia [$tech findVia [lindex $step 1]]}
      rect     {$encoder addRect {*}[lrange $step 1 end]}
      iterm    {$encoder addITerm [[$block findInst [lindex $step 1]] findITerm [lindex $step 2]]}
      bterm    {$encoder addBTerm [$block findBTerm [lindex $step 1]]}
      rule     {}
    }
  }
  $encoder end
}

# ---- held nets --------------------------------------------------------------
# A held net keeps its shapes as special wiring, which the routers take as
# fixed obstacles and never route.
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# ---- mask layers ------------------------------------------------------------
# The shapes of a net's wire by layer, vias split into their metal and cut
# boxes, as a dict of layer name to a sorted list of boxes.
proc layer_shapes {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      dict lappend layers [[$shape getTechLayer] getName] \
        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      continue
    }
    lassign [$shape getViaXY] x y
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    foreach box [$via getBoxes] {
      dict lappend layers [[$box getTechLayer] getName] \
        [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  dict for {layer boxes} $layers {
    dict set layers $layer [lsort $boxes]
  }
  return $layers
}

# Layers whose boxes differ between two sets of layer_shapes dicts, each a
# dict of net name to its layers, as a dict of layer name to the counts of
# boxes removed and added and the nets that differ there
proc changed_layers {before after} {
  set changed {}
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
    foreach layer [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
      set old_boxes [expr {[dict exists $old $layer] ? [dict get $old $layer] : {}}]
      set new_boxes [expr {[dict exists $new $layer] ? [dict get $new $layer] : {}}]
      if {$old_boxes eq $new_boxes} {
        continue
      }
      if {![dict exists $changed $layer]} {
        dict set changed $layer {0 0 {}}
      }
      lassign [dict get $changed $layer] removed added nets
      incr removed [llength [lmap box $old_boxes {if {$box in $new_boxes} continue; set box}]]
      incr added [llength [lmap box $new_boxes {if {$box in $old_boxes} continue; set box}]]
      dict set changed $layer [list $removed $added [lappend nets $name]]
    }
  }
  return $changed
}
