# ----------------------------------------------------------------------------
# metal.tcl : pin moves shared by the metal change scripts
# ----------------------------------------------------------------------------

set ::metal_touched_nets {}
set ::metal_used_spares  {}

# ---- queries ----------------------------------------------------------------
proc metal_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal change: no instance $name"
  }
  return $inst
}

proc metal_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal change: no net $name"
  }
  return $net
}

proc metal_pin_net {inst_name pin} {
  set iterm [[metal_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "metal change: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc metal_new_net {purpose} {
  set name metal13_$purpose
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "metal change: net $name exists already"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# ---- spares -----------------------------------------------------------------
# A spare is taken only while every input still sits on a tie net of its own
# island and a gate's output is free, so a second run or a clash with another
# change stops here. A spare flop's output already feeds its scan chain.
proc metal_spare {name master} {
  set inst [metal_inst $name]
  if {![regexp {^(spare_\d+)_} $name -> island]} {
    error "metal change: $name is no spare"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "metal change: $name is [[$inst getMaster] getName], not $master"
  }
  set ties {}
  foreach {tie pin} {tielo L tiehi H} {
    lappend ties [[[metal_inst ${island}_$tie] findITerm $pin] getNet]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {![string match SDF* $master]} {
        error "metal change: output of $name is in use"
      }
    } elseif {$net ni $ties} {
      error "metal change: $name/[[$iterm getMTerm] getName] is on [$net getName], not a tie of $island"
    }
  }
  lappend ::metal_used_spares $name
  return $inst
}

proc metal_tie_net {island polarity} {
  set pin [dict get {lo L hi H} $polarity]
  return [[[metal_inst ${island}_tie$polarity] findITerm $pin] getNet]
}

# ---- connections ------------------------------------------------------------
# Spares, their tie nets and the revision ties are dont_touch, which odb
# enforces on every connection. The flags are lifted for the one move and
# put back, so repair keeps away from the changed cells as before.
proc metal_connect {inst_name pin net} {
  set inst [metal_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal change: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      lappend held $object
      $object setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  foreach name [list $old_name [$net getName]] {
    if {$name ne "-" && $name ni $::metal_touched_nets} {
      lappend ::metal_touched_nets $name
    }
  }
  puts [format "metal13: %-40s %-24s -> %s" $inst_name/$pin $old_name [$net getName]]
}
