# ECO 1 picture

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Highlight the new gates in the part of the spine that holds them, cells only
gui::select Inst eco1_* "" "" true 0
save_image -resolution $::env(RESOLUTION) -area $::env(AREA) \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE)
