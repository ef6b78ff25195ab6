# ----------------------------------------------------------------------------
# picture.tcl : layout picture of a placed level from its DEF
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

# Cells are drawn only where a row is at least one pixel tall, hence the
# fixed scale of 0.25 um a pixel. Supply nets would hide them.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
