# ----------------------------------------------------------------------------
# islands_picture.tcl : placed level with its spare islands selected
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [concat $platform_dir/lef/fakeregfile_64x64.lef $platform_dir/lef/fakeram7_256x256.lef $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::select Inst [$inst getName] 1
    incr spares
  }
}
puts "picture: $spares spare cells selected"

set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $micron}}]
save_image -area $area -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $::env(PICTURE)
