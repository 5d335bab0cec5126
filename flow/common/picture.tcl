# ======================================================================
# picture.tcl: layout and congestion pictures from a DEF
# ======================================================================

source $::env(FLOW_CONFIG)
set platform_dir $::env(FLOW_PLATFORM)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_def $::env(FLOW_DEF)

# Cells and the M5 and M6 straps, without the lower metal that hides them
set plain {}
foreach layer {M1 M2 M3 M4} {
  lappend plain -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$plain $::env(FLOW_IMAGE)

# Wire demand estimated from the placed pins alone
save_image -width 1200 -display_option {Layers/* false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  [file rootname $::env(FLOW_IMAGE)]_rudy.png
