# ----------------------------------------------------------------------------
# abstract.tcl : LEF and timing view of the placed slice for one corner
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/4_place.odb

# The view is timed without the port driver, since write_timing_model would
# count the driving cell into every arc of the model.
set source [open $build_dir/1_synth.sdc]
set sdc_file $build_dir/abstract_[string tolower $corner].sdc
set sink [open $sdc_file w]
set command ""
while {[gets $source line] >= 0} {
  append command $line "\n"
  if {![info complete $command] || [string match {*\\} [string trimright $line]]} {
    continue
  }
  if {![regexp {^\s*set_driving_cell\s} $command]} {
    puts -nonewline $sink $command
  }
  set command ""
}
close $source
close $sink
read_sdc $sdc_file

estimate_parasitics -placement
write_timing_model -library_name ${level}_[string tolower $corner] \
  $build_dir/${level}_[string tolower $corner].lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
