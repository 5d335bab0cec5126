# ======================================================================
# picture.tcl: top layout pictures from a DEF
# ======================================================================

source $::env(FLOW_CONFIG)
set platform_dir $::env(FLOW_PLATFORM)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(FLOW_TILE_LEF)
read_def $::env(FLOW_DEF)

set width 1600
if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
  set width $::env(FLOW_IMAGE_WIDTH)
}
set image [file rootname $::env(FLOW_IMAGE)]

# Tiles, cells and the M7 to M9 grid. The small picture leaves out M8 and
# M9, which cover two thirds of the die and hide the rest.
set hidden {M1 M2 M3 M4 M5 M6}
if {[info exists ::env(FLOW_LAYOUT_ONLY)]} {
  lappend hidden M8 M9 V7 V8
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $width {*}$options $::env(FLOW_IMAGE)

# Wire demand estimated from the placed pins
if {![info exists ::env(FLOW_LAYOUT_ONLY)]} {
  save_image -width $width -display_option {Layers/* false} \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} ${image}_rudy.png
}

# Congestion of a global route of the same placement, by the open router,
# because the heat map needs the route in this session
if {[info exists ::env(FLOW_CONGESTION)]} {
  source $platform_dir/openRoad/make_tracks.tcl
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  global_route -allow_congestion
  save_image -width $width -display_option {Layers/* false} \
    -display_option {{Heat Maps/Routing Congestion} true} ${image}_congestion.png
}
