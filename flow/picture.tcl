# ============================================================================
# picture.tcl   Picture of a placed level
# ============================================================================
set level    $::env(FLOW_LEVEL)
set platform $::env(PLATFORM_DIR)
source $::env(FLOW_CONFIG)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $MACRO_MASTERS {
  read_lef $platform/lef/$macro.lef
}
foreach block $BLOCK_VIEWS {
  read_lef $block.lef
}
read_def $::env(FLOW_IN)

# Cells, macros and pins, with the power grid hidden so that the placement
# shows through
save_image -width $PICTURE_WIDTH \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_OUT)/$level.png
