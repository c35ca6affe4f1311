# ----------------------------------------------------------------------------
# picture.tcl  Small layout picture from a DEF
# ----------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply grid would cover the cells, so it is left out.
save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Instances/StdCells/* true} \
  -display_option {Misc/Instances/Pins false} \
  $::env(PICTURE_OUT)
