# ----------------------------------------------------------------------------
# 1_2_spares.tcl : spare islands into the synthesized netlist
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

proc json_string {text} {
  return "\"[string map {\" \\\" \\ \\\\} $text]\""
}

proc json_strings {items} {
  return "\[[join [lmap item $items {json_string $item}] ,]\]"
}

# ---- pins of the kit's cells ------------------------------------------------
set pins {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        lappend inputs [$mterm getName]
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        lappend outputs [$mterm getName]
      }
    }
    lappend pins "[json_string [$master getName]]: \{\"inputs\": [json_strings $inputs],\
      \"outputs\": [json_strings $outputs]\}"
  }
}

# ---- islands ----------------------------------------------------------------
# The anchored islands come first, in the order that the spare stage places
# them, so that the register bank's island holds the hclk flops.
set roles [lmap {role patterns} $spare_anchors {set role}]
set facts_file $build_dir/1_2_spares.facts.json
set channel [open $facts_file w]
puts $channel "\{\"level\": [json_string $level], \"islands\": $spare_islands,\
  \"anchor_roles\": [json_strings $roles],\
  \"flop_domains\": \{[join [lmap {role domain} $spare_flop_domains {format {%s: %s} [json_string $role] [json_string $domain]}] {, }]\},\
  \"kinds\": \[[join [lmap {kind base count} $spare_kinds {format {%s, %s, %d} [json_string $kind] [json_string $base] $count}] ,]\],\
  \"extra_kinds\": $spare_extra_kinds, \"common_patterns\": [json_strings $spare_common_patterns],\
  \"physical_patterns\": [json_strings $spare_physical_patterns], \"high_tied\": [json_strings $spare_high_tied],\
  \"flop\": [json_string $spare_flop], \"flop_count\": $spare_flop_count,\
  \"scan_enable_port\": [json_string $scan_enable_port],\
  \"pins\": \{[join $pins ,\n]\}\}"
close $channel

exec $::env(PYTHON) $flow_dir/netlist_spares.py $facts_file $build_dir/1_synth.v \
  $build_dir/1_2_spares.v $build_dir/1_2_spares.json >@ stdout

# ---- the result reads back ----------------------------------------------------
read_verilog $build_dir/1_2_spares.v
link_design $level
set spare_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
  }
}
puts "spares: $spare_count spare cells in the linked netlist"
if {$spare_count == 0} {
  gate_fault "no spare cell in the linked netlist"
}
gate_close spare_netlist
