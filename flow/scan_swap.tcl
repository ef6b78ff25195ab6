# ----------------------------------------------------------------------------
# scan_swap.tcl : plain flops replaced by their scan twins
# ----------------------------------------------------------------------------

# Each flop is rebuilt under its own name, since the scan twin has two more
# pins and odb swaps only masters with the same pins. SI is tied to the
# flop's own QN until the chains are stitched, so capture is unchanged.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

set swapped 0
set excluded 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master_name -> plain flavour]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
    continue
  }

  set twin [$db findMaster [dict get $scan_twins $plain]_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable_net
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set plain_left 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DLL|DHL)} [[$inst getMaster] getName]]} {
    incr plain_left
  }
}
puts "scan swap: $swapped flops swapped, $excluded excluded, $plain_left plain flops and latches left"
