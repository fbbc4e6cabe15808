# Picture of the placed fext

source $::env(FLOW_CFG)
set platform $cfg(platform)
set build $::env(FLOW_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cfg(flavours) {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $cfg(macros) {
  read_lef $platform/lef/$macro.lef
}
read_def $build/4_place.def

# Show cells, macros and pins, without the power grid
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/4_place.png
