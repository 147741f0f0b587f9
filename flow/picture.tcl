set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view [split [string trim $::env(FLOW_MACRO_VIEWS)]] {
  if {[file extension $view] eq ".lef"} {
    read_lef $view
  }
}
read_def $::env(FLOW_INPUT)
save_image -width 2400 $::env(FLOW_IMAGE)
