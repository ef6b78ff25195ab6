# ----------------------------------------------------------------------------
# synth.tcl : gatesyn script for one level on ASAP7
# ----------------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl, with the SYNTH_* variables of tools.mk set.

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells come first because the first library sets ps and fF.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count 4

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Registers keep their RTL names and polarity, and constant or equal ones are
# not merged, so that the scan swap and the register-by-register checks find
# every one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs $::env(SYNTH_RESETS)

set rtl_options {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $module
}
read_rtl -top $top -unit_per_file {*}$rtl_options $::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Cells that the RTL instances for a later metal change (the revision tie
# cells) stay as cells, and their output nets stay as nets with their loads,
# so that no constant is folded into the logic that reads them.
if {[info exists ::env(SYNTH_KEEP_CELLS)] && $::env(SYNTH_KEEP_CELLS) ne ""} {
    foreach pattern $::env(SYNTH_KEEP_CELLS) {
        set cells [get_cells $pattern]
        if {[llength $cells] == 0} {
            error "kept cells $pattern match no instance"
        }
        set_dont_touch $cells
        set_dont_touch [get_nets -of_objects [get_pins $pattern/*]]
    }
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
report_results                > $out_dir/synth_results.txt
report_cell_usage             > $out_dir/synth_cells.txt
report_checks -path_count 10  > $out_dir/synth_paths.txt
report_estimate               > $out_dir/synth_estimate.txt
report_check_types -violators > $out_dir/synth_electrical.txt

write_netlist $out_dir/1_synth.v
