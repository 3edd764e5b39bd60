# Layout picture of a saved stage, drawn by OpenROAD's own viewer

source [file dirname [info script]]/common.tcl

# The stage named by PICTURE_STAGE, else the latest one saved
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
} else {
  foreach stage {finish route cts place floorplan} {
    if {[file exists $build_dir/$stage.def]} {
      break
    }
  }
}

read_kit_lef
set tile_lef $build_dir/../nbic_tile/views/nbic_tile.lef
if {[file tail $build_dir] eq "nbic_top"} {
  read_lef $tile_lef
}
read_def $build_dir/$stage.def

# The viewer leaves out cells smaller than a few pixels, so the picture is drawn at
# 0.15 um a pixel and scaled down afterwards where a small one is wanted.
save_image -resolution 0.15 \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $build_dir/$stage.png
