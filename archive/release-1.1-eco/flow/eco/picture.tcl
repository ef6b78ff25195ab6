# ----------------------------------------------------------------------------
# picture.tcl : changed region of the release 1.1 top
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

# The change's own cells are selected, so they stand out from the 1.0 cells
# around them. Repair buffers carry the router's usual names and are not.
set block [ord::get_db_block]
set changed 0
foreach inst [$block getInsts] {
  if {[string match eco* [$inst getName]] || [string match u_group_result.* [$inst getName]]} {
    gui::select Inst [$inst getName] 1
    incr changed
  }
}
puts "picture: $changed cells of the change selected"

save_image -area $::env(AREA) -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $::env(PICTURE)
