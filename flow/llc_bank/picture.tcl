# Bank layout picture

set platform $::env(PLATFORM_DIR)
set results [file normalize $::env(FLOW_RESULTS)]

# Read the views and the routed DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt_tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $results/final.def

# Draw the cells, macros, pins and wires, with the supply grid hidden
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/llc_bank_final.png
