# ======================================================================
# corners.tcl: top stages opened at the slow and fast corners
# ======================================================================

source flow/common/corners.tcl

# Each corner reads the kit's libraries and the tile's view of that
# corner, so that hold into the tiles is repaired at FF as well.
proc open_array_stage {name {tree_built 0}} {
  global platform_dir build_dir vt_flavors
  set ::clock_tree_built $tree_built
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_corner_libs {slow fast}
  read_liberty -corner slow $::env(FLOW_TILE_LIB)
  read_liberty -corner fast $::env(FLOW_TILE_LIB_FAST)
  read_db $build_dir/$name.odb
  setup_timing
  if {$tree_built} { set_propagated_clock [all_clocks] }
  setup_routing
}
