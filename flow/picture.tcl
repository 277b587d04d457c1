# Layout picture

set level $::env(LEVEL)
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "row"}]
if {$level eq "vis_cluster"} {
  read_lef [file join [file dirname $build_dir] vis_tile[expr {$variant eq "row" ? "" : "-$variant"}] vis_tile.lef]
}
read_def $build_dir/$stage.def

# Draw the whole die about 600 pixels wide
set die [[ord::get_db_block] getDieArea]
set microns_per_pixel [expr {[$die dx] / 600.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution $microns_per_pixel $build_dir/$stage.png
puts "picture: wrote $build_dir/$stage.png"
