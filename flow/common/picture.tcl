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

set width 1200
if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
  set width $::env(FLOW_IMAGE_WIDTH)
}

# Cells and the M5 and M6 straps, without the lower metal that hides them.
# A small picture also leaves out the straps, which would cover the cells.
set hidden {M1 M2 M3 M4}
set plain {}
if {$width < 800} {
  lappend hidden M5 M6
  lappend plain -display_option {{Heat Maps/Placement Density} true}
}
foreach layer $hidden {
  lappend plain -display_option [list Layers/$layer false]
}
save_image -width $width {*}$plain $::env(FLOW_IMAGE)

# Wire demand estimated from the placed pins alone
save_image -width $width -display_option {Layers/* false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  [file rootname $::env(FLOW_IMAGE)]_rudy.png
