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
# fixed obstacles and never route. A net that is not made special is still
# routed, and its held shapes count as its own.
proc hold_net {net {special 1}} {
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
  if {$special} {
    $net setSpecial
  }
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

# ---- connectivity -----------------------------------------------------------
# Shapes of a net's wire, one list of {layer xMin yMin xMax yMax} boxes for
# each segment, via or patch
proc wire_units {wire} {
  set units {}
  if {$wire eq "NULL"} {
    return $units
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend units [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      continue
    }
    lassign [$shape getViaXY] x y
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                       [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    lappend units $boxes
  }
  return $units
}

# Shapes of each pin of a net, one list of boxes a pin
proc pin_units {net} {
  set units {}
  foreach iterm [$net getITerms] {
    set transform [[$iterm getInst] getTransform]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    lappend units $boxes
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend units $boxes
  }
  return $units
}

# Number of groups that the units fall into, two units being joined where
# boxes of theirs on one layer overlap or abut
proc unit_groups {units} {
  set count [llength $units]
  set parent {}
  for {set index 0} {$index < $count} {incr index} {
    lappend parent $index
  }
  set by_layer {}
  set index 0
  foreach unit $units {
    foreach box $unit {
      dict lappend by_layer [lindex $box 0] [list $index {*}[lrange $box 1 end]]
    }
    incr index
  }
  dict for {layer boxes} $by_layer {
    set boxes [lsort -integer -index 1 $boxes]
    set total [llength $boxes]
    for {set first 0} {$first < $total} {incr first} {
      lassign [lindex $boxes $first] unit x0 y0 x1 y1
      for {set second [expr {$first + 1}]} {$second < $total} {incr second} {
        lassign [lindex $boxes $second] other u0 v0 u1 v1
        if {$u0 > $x1} {
          break
        }
        if {$v0 <= $y1 && $y0 <= $v1} {
          set root [find_root $parent $unit]
          set other_root [find_root $parent $other]
          if {$root != $other_root} {
            lset parent $root $other_root
          }
        }
      }
    }
  }
  set roots {}
  for {set index 0} {$index < $count} {incr index} {
    dict set roots [find_root $parent $index] 1
  }
  return [dict size $roots]
}

proc find_root {parent index} {
  while {[lindex $parent $index] != $index} {
    set index [lindex $parent $index]
  }
  return $index
}

# Groups that a net's pins and wire form, with extra units such as held
# wiring of the same net. One group is a connected net.
proc net_groups {net {extra {}}} {
  set units [concat [pin_units $net] [wire_units [$net getWire]] $extra]
  if {[llength $units] == 0} {
    return 0
  }
  return [unit_groups $units]
}

# The port of a branch and the segment under it: the segment on M2 or M3
# nearest to the new pins
proc branch_port {units centres} {
  set best {}
  set best_distance {}
  foreach unit $units {
    if {[llength $unit] != 1 || [lindex $unit 0 0] ni {M2 M3}} {
      continue
    }
    lassign [lindex $unit 0] layer x0 y0 x1 y1
    set distance 0
    foreach centre $centres {
      lassign $centre x y
      incr distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    }
    if {$best eq {} || $distance < $best_distance} {
      set best [lindex $unit 0]
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    return {}
  }

  # The port takes in the pads of the vias at the segment's ends, so that
  # its ends are those of the kept metal and the rules at line ends see
  # the same shape as in the release.
  lassign $best layer x0 y0 x1 y1
  set port $best
  set horizontal [expr {$x1 - $x0 > $y1 - $y0}]
  foreach unit $units {
    if {[llength $unit] == 1} {
      continue
    }
    foreach box $unit {
      lassign $box box_layer u0 v0 u1 v1
      if {$box_layer ne $layer || $u0 > $x1 || $u1 < $x0 || $v0 > $y1 || $v1 < $y0} {
        continue
      }
      if {$horizontal && $v0 >= $y0 && $v1 <= $y1} {
        lset port 1 [expr {min([lindex $port 1], $u0)}]
        lset port 3 [expr {max([lindex $port 3], $u1)}]
      } elseif {!$horizontal && $u0 >= $x0 && $u1 <= $x1} {
        lset port 2 [expr {min([lindex $port 2], $v0)}]
        lset port 4 [expr {max([lindex $port 4], $v1)}]
      }
    }
  }
  return [list $port $best]
}

# Removes a box of a held net's special wiring.
proc drop_held_box {net box} {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] eq $box} {
        odb::dbSBox_destroy $sbox
        return 1
      }
    }
  }
  return 0
}

# ---- stubs ------------------------------------------------------------------
# The router writes each segment, via and patch as a path of its own, so a
# wire splits into pieces at every path step. A junction in the encoding
# stops the split.
proc wire_pieces {steps} {
  set pieces {}
  set piece {}
  foreach step $steps {
    switch -- [lindex $step 0] {
      path {
        if {$piece ne {}} {
          lappend pieces $piece
        }
        set piece [list $step]
      }
      junction - short - virtual {
        error "wire pieces: junction steps are not split"
      }
      default {
        lappend piece $step
      }
    }
  }
  if {$piece ne {}} {
    lappend pieces $piece
  }
  return $pieces
}

# The ends of a piece as {kind ends point}: a segment's two ends, a via's
# ends on its two layers, a patch's point. A piece of several segments or
# vias is of kind other and never trimmed.
proc piece_ends {piece} {
  set tech [ord::get_db_tech]
  set layer [lindex $piece 0 1]
  set points {}
  set vias {}
  set patch 0
  foreach step [lrange $piece 1 end] {
    switch -- [lindex $step 0] {
      point    {lappend points [lrange $step 1 2]}
      tech_via {lappend vias [$tech findVia [lindex $step 1]]}
      rect     {set patch 1}
    }
  }
  if {$patch && [llength $points] == 1 && [llength $vias] == 0} {
    return [list patch [list [list $layer {*}[lindex $points 0]]]]
  }
  if {!$patch && [llength $points] == 2 && [llength $vias] == 0} {
    return [list segment [lmap point $points {list $layer {*}$point}]]
  }
  if {!$patch && [llength $points] == 1 && [llength $vias] == 1} {
    set via [lindex $vias 0]
    set point [lindex $points 0]
    return [list via [list [list [[$via getBottomLayer] getName] {*}$point] \
                           [list [[$via getTopLayer] getName] {*}$point]]]
  }
  return [list other {}]
}

proc point_on_segment {end segment} {
  lassign $end layer x y
  lassign $segment kind ends
  lassign [lindex $ends 0] segment_layer x0 y0
  lassign [lindex $ends 1] - x1 y1
  if {$layer ne $segment_layer} {
    return 0
  }
  return [expr {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)}]
}

# Removes the stubs of a wire, such as those left by pins that moved to
# other nets: a segment or via with an end that meets neither another piece
# nor a pin goes, until none is left, and a patch goes with the piece it
# sits on. Returns the kept
# steps and the count of pieces removed.
proc trim_wire {net steps} {
  set pieces [wire_pieces $steps]
  set shapes [lmap piece $pieces {piece_ends $piece}]
  set pins [concat {*}[pin_units $net]]
  set alive [lrepeat [llength $pieces] 1]

  set changed 1
  while {$changed} {
    set changed 0
    set index 0
    foreach shape $shapes {
      lassign $shape kind ends
      if {[lindex $alive $index] && $kind in {segment via}} {
        foreach end $ends {
          if {![end_held $end $index $shapes $alive $pins]} {
            lset alive $index 0
            set changed 1
            break
          }
        }
      }
      incr index
    }
  }

  set index 0
  foreach shape $shapes {
    lassign $shape kind ends
    if {$kind eq "patch" && ![end_held [lindex $ends 0] $index $shapes $alive {}]} {
      lset alive $index 0
    }
    incr index
  }

  set kept {}
  set removed 0
  foreach piece $pieces state $alive {
    if {$state} {
      lappend kept {*}$piece
    } else {
      incr removed
    }
  }
  return [list $kept $removed]
}

# Whether an end meets a pin or a live piece other than its own
proc end_held {end own shapes alive pins} {
  lassign $end layer x y
  foreach box $pins {
    lassign $box pin_layer x0 y0 x1 y1
    if {$pin_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  set index 0
  foreach shape $shapes {
    if {$index != $own && [lindex $alive $index]} {
      lassign $shape kind ends
      if {$kind eq "segment" && [point_on_segment $end $shape]} {
        return 1
      }
      if {$kind in {via other} && $end in $ends} {
        return 1
      }
    }
    incr index
  }
  return 0
}

# ---- branches ---------------------------------------------------------------
# Joins a branch to its kept wire. The router draws a port's metal over
# again, which the kept segment already holds, so branch metal that lies on
# a kept segment and vias that repeat kept ones are left out, and so are
# the stubs that this leaves. A kept segment is split where the branch lands
# inside it, as the router itself splits segments at every via and joint.
proc join_branch {net kept_steps branch_steps} {
  set tech [ord::get_db_tech]
  set kept_pieces [wire_pieces $kept_steps]
  set kept_segments {}
  set kept_boxes {}
  foreach piece $kept_pieces {
    lassign [piece_ends $piece] kind ends
    if {$kind eq "segment"} {
      lappend kept_segments $ends
    }
    lappend kept_boxes {*}[piece_boxes $piece]
  }

  set branch {}
  set landings {}
  foreach piece [wire_pieces $branch_steps] {
    lassign [piece_ends $piece] kind ends
    switch -- $kind {
      segment {
        foreach part [clip_segment $ends $kept_segments] {
          lassign $part first second
          lappend branch [list [lindex $piece 0] [list point {*}[lrange $first 1 2]] [list point {*}[lrange $second 1 2]]]
          lappend landings {*}$part
        }
        continue
      }
      via {
        if {$piece in $kept_pieces} {
          continue
        }
        lappend landings {*}$ends
      }
      patch {
        lassign [lindex $ends 0] layer x y
        lassign [lrange [lindex $piece end] 1 4] x0 y0 x1 y1
        set corners [list [list $layer [expr {$x + $x0}] [expr {$y + $y0}]] [list $layer [expr {$x + $x1}] [expr {$y + $y1}]]]
        if {[inside_one_box $corners $kept_boxes]} {
          continue
        }
      }
    }
    lappend branch $piece
  }

  set kept {}
  foreach piece $kept_pieces {
    lassign [piece_ends $piece] kind ends
    if {$kind ne "segment"} {
      lappend kept $piece
      continue
    }
    set points [list [lindex $ends 0]]
    foreach landing $landings {
      if {$landing ni $ends && [point_on_segment $landing [list segment $ends]] && $landing ni $points} {
        lappend points $landing
      }
    }
    lappend points [lindex $ends 1]
    if {[llength $points] == 2} {
      lappend kept $piece
      continue
    }
    lassign [lindex $ends 0] layer x y
    set points [lsort -integer -index [expr {[lindex $ends 1 1] == $x ? 2 : 1}] $points]
    for {set index 1} {$index < [llength $points]} {incr index} {
      lappend kept [list [lindex $piece 0] [list point {*}[lrange [lindex $points $index-1] 1 2]] \
                      [list point {*}[lrange [lindex $points $index] 1 2]]]
    }
  }
  return [lindex [trim_wire $net [concat {*}$kept {*}$branch]] 0]
}

# Metal boxes of a segment or via piece, as {layer xMin yMin xMax yMax}
proc piece_boxes {piece} {
  set tech [ord::get_db_tech]
  lassign [piece_ends $piece] kind ends
  set boxes {}
  if {$kind eq "segment"} {
    lassign $ends first second
    lassign $first layer x0 y0
    lassign $second - x1 y1
    set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
    lappend boxes [list $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                     [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
  } elseif {$kind eq "via"} {
    lassign [lindex $ends 0] - x y
    foreach box [[$tech findVia [lindex $piece end 1]] getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                       [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# Whether both ends of a segment lie in one box on their layer
proc inside_one_box {ends boxes} {
  lassign $ends first second
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set inside 1
    foreach end [list $first $second] {
      lassign $end end_layer x y
      if {$end_layer ne $layer || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        set inside 0
      }
    }
    if {$inside} {
      return 1
    }
  }
  return 0
}

# The parts of a segment off every collinear kept segment, each as its two
# ends
proc clip_segment {ends kept_segments} {
  lassign $ends first second
  lassign $first layer x0 y0
  lassign $second - x1 y1
  set vertical [expr {$x0 == $x1}]
  set line [expr {$vertical ? $x0 : $y0}]
  set parts [list [list [expr {$vertical ? min($y0, $y1) : min($x0, $x1)}] [expr {$vertical ? max($y0, $y1) : max($x0, $x1)}]]]
  foreach segment $kept_segments {
    lassign $segment start end
    lassign $start segment_layer u0 v0
    lassign $end - u1 v1
    if {$segment_layer ne $layer || ($vertical ? $u0 != $u1 || $u0 != $line : $v0 != $v1 || $v0 != $line)} {
      continue
    }
    set kept_low  [expr {$vertical ? min($v0, $v1) : min($u0, $u1)}]
    set kept_high [expr {$vertical ? max($v0, $v1) : max($u0, $u1)}]
    set remaining {}
    foreach part $parts {
      lassign $part low high
      if {$kept_high <= $low || $kept_low >= $high} {
        lappend remaining $part
        continue
      }
      if {$low < $kept_low} {
        lappend remaining [list $low $kept_low]
      }
      if {$high > $kept_high} {
        lappend remaining [list $kept_high $high]
      }
    }
    set parts $remaining
  }
  return [lmap part $parts {
    lassign $part low high
    if {$vertical} {
      list [list $layer $line $low] [list $layer $line $high]
    } else {
      list [list $layer $low $line] [list $layer $high $line]
    }
  }]
}
