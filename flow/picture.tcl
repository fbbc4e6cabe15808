# Picture of fext

source $::env(FLOW_CFG)
set platform $cfg(platform)
set build $::env(FLOW_BUILD)
set stage [expr {[info exists ::env(FLOW_PICTURE_STAGE)] ? $::env(FLOW_PICTURE_STAGE) : "4_place"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cfg(layout_flavours) {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $cfg(macros) {
  read_lef $platform/lef/$macro.lef
}
read_def $build/$stage.def

# Show cells, macros, pins and signal wires, without the power grid
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/$stage.png
