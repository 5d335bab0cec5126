# ======================================================================
# corners.tcl: slow, typical and fast library sets
# ======================================================================

# Liberty suffix of each corner, and the release of each family. Files are
# named in full because the kit's FF SIMPLE file is a link to a later
# release that stands beside it, and a glob reads that library twice.
set corner_libs     {slow SS typical TT fast FF}
set family_releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

proc read_corner_libs {corners} {
  global platform_dir vt_flavors corner_libs family_releases
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $corner_libs $corner]
    foreach flavor $vt_flavors {
      dict for {family release} $family_releases {
        set stem $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${tag}_nldm_$release
        read_liberty -corner $corner [lindex [glob $stem.lib $stem.lib.gz] 0]
      }
    }
  }
}

# Stage database with the given corners loaded in place of the slow one
# alone. Behind the clock tree the SDC must see clock_tree_built before it
# is read, or the port budgets count from the ideal edge.
proc open_stage_corners {name corners {tree_built 0}} {
  global platform_dir build_dir vt_flavors
  set ::clock_tree_built $tree_built
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_corner_libs $corners
  read_db $build_dir/$name.odb
  setup_timing
  if {$tree_built} { set_propagated_clock [all_clocks] }
  setup_routing
}
